#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SLVT_LIMIT_PERCENT = 35.0

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def newest_def():
    flow = pathlib.Path(os.environ.get("FLOW_DIR", ROOT / "build" / "flow"))
    if not flow.is_absolute():
        flow = ROOT / flow
    candidates = sorted(flow.glob("*.def"), key=lambda path: path.stat().st_mtime)
    return candidates[-1] if candidates else None


def read_masters(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS (\d+) ;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
    if section is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))
    masters = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"unreadable component entry: {' '.join(words)[:80]}")
        masters.append(words[2])
    if len(masters) != declared:
        raise ValueError(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def count(masters):
    counts = collections.Counter()
    for master in masters:
        if PHYSICAL.match(master):
            counts["physical"] += 1
            continue
        match = VT_SUFFIX.search(master)
        if match:
            counts[VT_NAMES[match.group(1)]] += 1
        elif "_ASAP7_" in master:
            raise ValueError(f"no threshold voltage in the cell name {master}")
        else:
            counts["macro"] += 1
    return counts


def judge(counts, limit):
    counted = sum(counts[name] for name in VT_NAMES.values())
    if counted == 0:
        return None, ["no standard cells counted"]
    share = 100.0 * counts["SLVT"] / counted
    if share > limit:
        return share, [f"SLVT is {share:.1f}% of {counted} cells, over {limit:.0f}%"]
    return share, []


def main():
    parser = argparse.ArgumentParser(description="Threshold-voltage mix of a placed or routed DEF.")
    parser.add_argument("def_file", nargs="?", type=pathlib.Path)
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PERCENT, help="SLVT share in percent")
    arguments = parser.parse_args()

    path = arguments.def_file or newest_def()
    problems = []
    share = None
    if path is None:
        problems.append("no DEF given and none in the flow folder")
    else:
        try:
            counts = count(read_masters(path))
        except (OSError, ValueError) as error:
            problems.append(str(error))
        else:
            counted = sum(counts[name] for name in VT_NAMES.values())
            print(f"{path}: {counted} cells counted, "
                  + ", ".join(f"{name} {counts[name]}" for name in VT_NAMES.values())
                  + f"; {counts['physical']} tap, fill and decap cells and {counts['macro']} macros left out")
            share, problems = judge(counts, arguments.limit)

    for problem in problems:
        print(f"FAIL: {problem}")
    figure = f"{share:.1f}% SLVT" if share is not None else "none"
    print(f"CHECK vt_mix {'FAIL' if problems else 'PASS'} {figure}, limit {arguments.limit:.0f}%")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
