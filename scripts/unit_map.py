#!/usr/bin/env python3
import argparse
import pathlib
import re
import struct
import sys
import zlib

import numpy

# UNITS
# The first pattern that matches a cell's name gives its unit; cells that synthesis did not make
# (clock tree, repair and hold buffers, taps, fill) have none of these prefixes.
UNITS = (
    ("ingest", r"u_ingest\.", (230, 25, 75)),
    ("sequencer", r"u_sequencer\.", (245, 130, 48)),
    ("expand", r"u_expand\.", (255, 225, 25)),
    ("lane 0", r"g_lane\[0\]\.", (60, 180, 75)),
    ("lane 1", r"g_lane\[1\]\.", (70, 240, 240)),
    ("lane 2", r"g_lane\[2\]\.", (0, 130, 200)),
    ("lane 3", r"g_lane\[3\]\.", (0, 80, 120)),
    ("solver", r"u_(solver|gate_solver)\.", (145, 30, 180)),
    ("reciprocal", r"u_(recip|gate_recip)\.", (240, 50, 230)),
    ("sinr", r"u_sinr\.", (250, 190, 212)),
    ("search", r"u_search\.", (170, 110, 40)),
    ("report", r"u_report\.", (128, 0, 0)),
    ("memory ports", r"u_(pc[0-9]|bd|hd|ld[0-9])\.", (128, 128, 0)),
    ("top", r"(_[0-9]+_|eco_[0-9]+|reset\$.*|u_gate_[a-z]+)$", (90, 90, 90)),
)
ADDED = ("added", (200, 200, 200))
# Cells that the back end adds, by the names that the layout steps give them.
ADDED_KINDS = (
    ("clock tree", r"(clkbuf_|clkload|eco_clock_buffer|.*_clock_tap$)"),
    ("hold buffers", r"(eco_)?hold[0-9]*$"),
    ("port buffers", r"(input_buffer|output)[0-9]+$"),
    ("repair buffers and remapped logic", r"(rebuffer|remap|split|wire|gain|max_cap|load_slew)[0-9]+"),
)
MACRO = (40, 40, 40)
START = (215, 215, 215)     # cells of the start layout, where added cells are shown
NEW = (220, 0, 0)
GATE = (220, 0, 0)
SPARE = (0, 90, 220)
BACKGROUND = (255, 255, 255)
SKIPPED_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")

# A 3x5 font for the legend, one string a row.
GLYPHS = {
    "a": ("000", "011", "101", "101", "011"), "b": ("100", "110", "101", "101", "110"),
    "c": ("000", "011", "100", "100", "011"), "d": ("001", "011", "101", "101", "011"),
    "e": ("010", "101", "111", "100", "011"), "g": ("011", "101", "011", "001", "110"),
    "h": ("100", "110", "101", "101", "101"), "i": ("010", "000", "010", "010", "010"),
    "k": ("100", "101", "110", "101", "101"),
    "l": ("010", "010", "010", "010", "010"), "m": ("000", "110", "111", "101", "101"),
    "n": ("000", "110", "101", "101", "101"), "o": ("000", "010", "101", "101", "010"),
    "p": ("000", "110", "101", "110", "100"), "q": ("000", "011", "101", "011", "001"),
    "r": ("000", "101", "110", "100", "100"), "s": ("000", "011", "110", "011", "110"),
    "t": ("010", "111", "010", "010", "001"), "u": ("000", "101", "101", "101", "011"),
    "v": ("000", "101", "101", "101", "010"), "x": ("000", "101", "010", "101", "101"),
    "y": ("000", "101", "011", "001", "110"),
    "0": ("111", "101", "101", "101", "111"), "1": ("010", "110", "010", "010", "111"),
    "2": ("110", "001", "010", "100", "111"), "3": ("110", "001", "010", "001", "110"),
    " ": ("000", "000", "000", "000", "000"),
}


def unit_of(name, patterns):
    for unit, pattern, _ in patterns:
        if pattern.match(name):
            return unit
    return ADDED[0]


def added_kind(name, master, kind, scan_tree):
    if kind == "CORE_WELLTAP":
        return "taps"
    if master.startswith("TIE"):
        return "tie cells"
    if name in scan_tree:
        return "scan enable tree"
    for label, pattern in ADDED_KINDS:
        if re.match(pattern, name):
            return label
    return "other added"


def scan_enable_tree(text, masters):
    """Buffers and inverters reached from the scan_en port, read from the DEF's nets."""
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError("no NETS section")
    pins_of_net, nets_of_inst = {}, {}
    for record in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", record)
        if not head:
            continue
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record)]
        pins_of_net[head.group(1)] = pins
        for inst, pin in pins:
            nets_of_inst.setdefault(inst, []).append((pin, head.group(1)))
    front = [net for net, pins in pins_of_net.items() if ("PIN", "scan_en") in pins]
    tree, seen = set(), set(front)
    while front:
        following = []
        for net in front:
            for inst, pin in pins_of_net[net]:
                if inst == "PIN" or pin != "A" or not re.match(r"(BUF|INV)", masters.get(inst, "")):
                    continue
                tree.add(inst)
                for other_pin, other_net in nets_of_inst[inst]:
                    if other_pin == "Y" and other_net not in seen:
                        seen.add(other_net)
                        following.append(other_net)
        front = following
    return tree


def read_sizes(lefs):
    sizes, types = {}, {}
    for lef in lefs:
        master = None
        for line in pathlib.Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and len(words) >= 2 and words[0] == "CLASS":
                types[master] = "_".join(words[1:]).rstrip(";_").upper()
    return sizes, types


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    cells = []
    for record in section.group(2).split(";"):
        words = record.split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"{path}: unparsed component: {record.strip()[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
        if not place:
            raise ValueError(f"{path}: unplaced component {words[1]}")
        name = words[1].replace("\\", "")
        cells.append((name, words[2], float(place.group(2)) / units, float(place.group(3)) / units, place.group(4)))
    if len(cells) != int(section.group(1)):
        raise ValueError(f"{path}: {len(cells)} components read, {section.group(1)} declared")
    return die, cells, text


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    pathlib.Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                                   + chunk(b"IEND", b""))


def draw_text(image, text, left, top, scale):
    for index, char in enumerate(text):
        glyph = GLYPHS.get(char, GLYPHS[" "])
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    x = left + (index * 4 + column) * scale
                    y = top + row * scale
                    image[y:y + scale, x:x + scale] = (0, 0, 0)


def main():
    parser = argparse.ArgumentParser(description="Placed cells coloured by unit, and where each unit lies.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--table", action="store_true", help="also print cells and area by unit and by kind of added cell")
    parser.add_argument("--start", help="DEF of an earlier layout: draw only the cells added since, by unit and kind")
    parser.add_argument("--mark", action="store_true", help="draw the clock gates and the spare cells over the others")
    arguments = parser.parse_args()

    patterns = [(unit, re.compile(pattern), colour) for unit, pattern, colour in UNITS]
    colours = {unit: colour for unit, _, colour in UNITS}
    colours[ADDED[0]] = ADDED[1]
    sizes, types = read_sizes(arguments.lef)
    die, cells, text = read_def(arguments.def_file)
    scan_tree = scan_enable_tree(text, {name: master for name, master, *_ in cells})
    start_names = None
    added = {}
    if arguments.start:
        start_names = {name for name, *_ in read_def(arguments.start)[1]}
    scale = arguments.scale
    width, height = int(die[2] * scale) + 1, int(die[3] * scale) + 1
    legend_width = 200
    image = numpy.full((height, width + legend_width, 3), BACKGROUND, dtype=numpy.uint8)

    missing = sorted({master for _, master, *_ in cells if master not in sizes})
    if missing:
        print(f"FAIL: no LEF size for {len(missing)} masters, such as {missing[0]}")
        return 1
    figures = {}
    sizes_by_kind = {}
    marks = []
    for name, master, x, y, orient in cells:
        kind = types.get(master, "")
        if kind not in ("CORE_SPACER",) and not kind.startswith("BLOCK"):
            unit = unit_of(name, patterns) if kind != "CORE_WELLTAP" else ADDED[0]
            if unit == ADDED[0]:
                unit = added_kind(name, master, kind, scan_tree)
            entry = sizes_by_kind.setdefault(unit, [0, 0.0])
            entry[0] += 1
            entry[1] += sizes[master][0] * sizes[master][1]
        if kind in SKIPPED_TYPES:
            continue
        cell_width, cell_height = sizes[master]
        if orient.endswith(("90", "270")) or orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if kind.startswith("BLOCK"):
            colour, unit = MACRO, None
        else:
            unit = unit_of(name, patterns)
            colour = colours[unit]
        left, right = int(x * scale), max(int((x + cell_width) * scale), int(x * scale) + 1)
        bottom, top = int(y * scale), max(int((y + cell_height) * scale), int(y * scale) + 1)
        if arguments.mark and unit:
            marked = GATE if master.startswith("ICG") else SPARE if name.startswith("spare_") else None
            if marked is None:
                colour = START
            else:
                marks.append((marked, left, right, bottom, top))
        if start_names is not None and unit:
            if name in start_names:
                colour = START
            else:
                label = unit if unit != ADDED[0] else added_kind(name, master, kind, scan_tree)
                kinds = added.setdefault(label, {})
                function = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
                kinds[function] = kinds.get(function, 0) + 1
                image[height - top - 2:height - bottom + 2, left - 2:right + 2] = NEW
                continue
        image[height - top:height - bottom, left:right] = colour
        if unit:
            entry = figures.setdefault(unit, {"cells": 0, "area": 0.0, "x": [], "y": []})
            entry["cells"] += 1
            entry["area"] += cell_width * cell_height
            entry["x"].append(x + cell_width / 2)
            entry["y"].append(y + cell_height / 2)

    for colour, left, right, bottom, top in marks:
        image[height - top - 2:height - bottom + 2, left - 2:right + 2] = colour

    # LEGEND
    legend = [(unit, colours[unit]) for unit, *_ in UNITS] + [ADDED]
    if start_names is not None:
        legend = [("start", START), ("added", NEW)]
    if arguments.mark:
        legend = [("cells", START), ("clock gates", GATE), ("spare cells", SPARE)]
    for row, (unit, colour) in enumerate(legend):
        top = 10 + row * 24
        image[top:top + 15, width + 10:width + 25] = colour
        draw_text(image, unit, width + 32, top, 3)
    write_png(arguments.out, image)

    if start_names is not None:
        print(f"{'added cells':<36}{'cells':>8}  kinds")
        for label in sorted(added):
            kinds = added[label]
            text = ", ".join(f"{function} {count}" for function, count in sorted(kinds.items()))
            print(f"{label:<36}{sum(kinds.values()):>8}  {text}")
        print(f"{'total':<36}{sum(sum(kinds.values()) for kinds in added.values()):>8}")
        return 0

    print(f"{'unit':<14}{'cells':>8}{'area um2':>10}{'x mean':>8}{'y mean':>8}{'x 10-90%':>14}{'y 10-90%':>14}")
    for unit in [unit for unit, *_ in UNITS] + [ADDED[0]]:
        if unit not in figures:
            continue
        entry = figures[unit]
        xs, ys = numpy.array(entry["x"]), numpy.array(entry["y"])
        print(f"{unit:<14}{entry['cells']:>8}{entry['area']:>10.1f}{xs.mean():>8.1f}{ys.mean():>8.1f}"
              f"{numpy.percentile(xs, 10):>7.1f}-{numpy.percentile(xs, 90):<6.1f}"
              f"{numpy.percentile(ys, 10):>7.1f}-{numpy.percentile(ys, 90):<6.1f}")
    if arguments.table:
        print()
        total = [0, 0.0]
        for unit in [unit for unit, *_ in UNITS] + ["scan enable tree", "clock tree", "hold buffers", "port buffers",
                                                   "repair buffers and remapped logic", "tie cells", "taps",
                                                   "other added"]:
            if unit in sizes_by_kind:
                count, area = sizes_by_kind[unit]
                total[0] += count
                total[1] += area
                print(f"{unit:<36}{count:>8,}{area:>10.0f}")
        print(f"{'placed cells':<36}{total[0]:>8,}{total[1]:>10.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
