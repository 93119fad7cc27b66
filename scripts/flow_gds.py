"""Stream the final DEF to GDS with the kit's cell layouts merged in as instances."""

import argparse
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed and filled DEF")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts to merge")
    parser.add_argument("--black-box", action="append", default=[], help="macro kept as its LEF view (no layout)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # READ THE DEF
    # The technology's layer map and options, with the LEF files named in full: its own LEF
    # paths count from the DEF's folder, and a GDS streamed elsewhere would lose its vias.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = arguments.lef
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"flow_gds: {arguments.def_file} has no cell {arguments.top}")

    # MERGE THE CELL LAYOUTS
    libraries = []
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    # The reader makes a cell for each via too; only the LEF's macros need a layout.
    macros = set()
    for path in arguments.lef:
        with open(path) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))

    missing = []
    merged = 0
    for cell in layout.each_cell():
        name = cell.name
        if name not in macros:
            continue
        source = next((library.cell(name) for library in libraries if library.has_cell(name)), None)
        if source is None:
            if name not in arguments.black_box:
                missing.append(name)
            continue
        cell.clear()
        cell.copy_tree(source)
        merged += 1
    if missing:
        sys.exit(f"flow_gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    # WRITE
    layout.write(arguments.out)
    print(f"flow_gds: {arguments.out}: {merged} cells merged, {len(arguments.black_box)} black boxes, "
          f"{sum(1 for _ in top.each_inst())} instances in {arguments.top}")


if __name__ == "__main__":
    main()
