#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


# The outline, and for each pin its direction, use and shapes by layer.
def read_abstract(path):
    outline = None
    pins = {}
    pin = None
    layer = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            outline = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            pins[pin]["shapes"].append((layer, *(round(float(value), 4) for value in words[1:5])))
    if outline is None or not pins:
        raise SystemExit(f"compare_abstracts: {path} has no SIZE or no PIN")
    for entry in pins.values():
        entry["shapes"].sort()
    return outline, pins


def main():
    parser = argparse.ArgumentParser(description="Outline and pins of two abstracts of one block.")
    parser.add_argument("before", type=pathlib.Path)
    parser.add_argument("after", type=pathlib.Path)
    args = parser.parse_args()

    outline_before, pins_before = read_abstract(args.before)
    outline_after, pins_after = read_abstract(args.after)
    differences = []
    if outline_before != outline_after:
        differences.append(f"outline {outline_before} against {outline_after}")
    for name in sorted(set(pins_before) | set(pins_after)):
        if name not in pins_after:
            differences.append(f"pin {name} is gone")
        elif name not in pins_before:
            differences.append(f"pin {name} is new")
        elif pins_before[name] != pins_after[name]:
            differences.append(f"pin {name} differs")
    for line in differences:
        print(f"compare_abstracts: {line}")
    shapes = sum(len(entry["shapes"]) for entry in pins_after.values())
    print(f"compare_abstracts: outline {outline_after[0]} x {outline_after[1]} um, {len(pins_after)} pins, "
          f"{shapes} pin shapes, {len(differences)} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
