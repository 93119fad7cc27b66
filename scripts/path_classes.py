#!/usr/bin/env python3
"""Setup endpoints under a margin, grouped by start and end unit or register group."""
import argparse
import re
import sys
from collections import defaultdict

BIT = re.compile(r"\[\d+\]")


def group(pin):
    cell = pin.rsplit("/", 1)[0]
    cell = cell.replace("$_DFFE_PP_", "").replace("$_DFF_P_", "").replace("$_DFFE_PN_", "")
    cell = BIT.sub("", cell) if not cell.startswith("g_lane") else BIT.sub("", cell[:6]) + BIT.sub("", cell[6:])
    return cell


def unit(pin):
    name = pin.rsplit("/", 1)[0]
    head = name.split(".")[0]
    if head.startswith("g_lane"):
        return "lanes"
    if re.match(r"u_(pc|bd|hd|ld)\d?$", head):
        return "sram " + re.sub(r"\d$", "", head)
    return head.split("$")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="lines of slack, start pin and end pin, worst first")
    parser.add_argument("--by", choices=["unit", "group"], default="unit")
    parser.add_argument("--top", type=int, default=40)
    parser.add_argument("--period", type=float, required=True, help="ps, for the share of the period")
    args = parser.parse_args()

    classes = defaultdict(lambda: [float("inf"), 0, set()])
    total = 0
    failing = 0
    with open(args.paths) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{args.paths}:{number}: expected slack, start and end: {line.rstrip()}")
            slack = float(fields[0])
            key = (unit(fields[1]), unit(fields[2])) if args.by == "unit" else (group(fields[1]), group(fields[2]))
            entry = classes[key]
            entry[0] = min(entry[0], slack)
            entry[1] += 1
            entry[2].add(group(fields[2]))
            total += 1
            failing += slack < 0
    if total == 0:
        sys.exit(f"{args.paths}: no endpoint listed")

    print(f"{'start':32} {'end':32} {'worst ps':>9} {'% period':>8} {'endpoints':>9}")
    for (start, end), (worst, count, _) in sorted(classes.items(), key=lambda item: item[1][0])[:args.top]:
        print(f"{start[:32]:32} {end[:32]:32} {worst:9.1f} {100 * worst / args.period:8.1f} {count:9d}")
    print(f"{total} endpoints in {len(classes)} classes, {failing} of them failing")


if __name__ == "__main__":
    main()
