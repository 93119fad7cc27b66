#!/usr/bin/env python3
"""Write a copy of a flat Verilog netlist with instances renamed and outputs made internal."""

import argparse
import re
import sys

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
INSTANCE = re.compile(r"^(\s*[A-Za-z_][A-Za-z0-9_$]*\s+)(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)(\s*\()")
OUTPUT = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)([A-Za-z_][A-Za-z0-9_$]*)\s*;")


def written(name):
    if PLAIN_NAME.fullmatch(name):
        return name
    return "\\" + name + " "


def parse_renames(pairs):
    renames = {}
    for pair in pairs:
        old, separator, new = pair.partition("=")
        if not separator or not old or not new:
            sys.exit(f"netlist_rename: bad pair {pair!r}, expected OLD=NEW")
        renames[old] = new
    return renames


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                        help="instance to rename, both names without escapes")
    parser.add_argument("--remove-output", action="append", default=[], metavar="PORT",
                        help="output port of the top that becomes a wire")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    renames = parse_renames(args.rename)
    new_names = set(renames.values())
    removed = set(args.remove_output)
    renamed = set()
    unported = set()

    with open(args.netlist) as source:
        text = source.read()

    # Port list of the module header
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if header and removed:
        ports = [port.strip() for port in header.group(1).split(",")]
        kept = ", ".join(port for port in ports if port not in removed)
        text = text[:header.start(1)] + kept + text[header.end(1):]

    with open(args.output, "w") as target:
        for line in text.splitlines(keepends=True):
            match = OUTPUT.match(line)
            if match and match.group(3) in removed:
                line = f"{match.group(1)}wire{match.group(2)}{match.group(3)};\n"
                unported.add(match.group(3))

            match = INSTANCE.match(line)
            if match and match.group(1).split()[0] not in ("module", "input", "output", "wire", "assign"):
                name = match.group(2).strip().lstrip("\\")
                if name in new_names and name not in renames:
                    sys.exit(f"netlist_rename: {name} is already an instance of the netlist")
                if name in renames:
                    line = match.group(1) + written(renames[name]) + match.group(3).lstrip() + line[match.end():]
                    renamed.add(name)
            target.write(line)

    missing = sorted(set(renames) - renamed) + sorted(removed - unported)
    if missing:
        sys.exit("netlist_rename: not found in the netlist: " + ", ".join(missing))
    for old in sorted(renamed):
        print(f"netlist_rename: {old} -> {renames[old]}")
    for port in sorted(unported):
        print(f"netlist_rename: output {port} is a wire")


if __name__ == "__main__":
    main()
