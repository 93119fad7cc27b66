#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

from check_floorplan import read_settings, require_settings

ROW_HEIGHT_UM = 0.27  # asap7sc7p5t site
SITE_WIDTH_UM = 0.054
OUTLINE_TOLERANCE_UM = 0.01
EDGE_TOLERANCE_UM = 0.001
SIDES = ("west", "east", "south", "north")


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


# The die that the floorplan makes of a frozen core, snapped to sites and rows as it does there.
def settings_outline(paths):
    settings = read_settings(paths)
    require_settings(settings, ("core_size", "core_margin"), paths)
    if len(settings["core_size"]) != 2:
        raise SystemExit(f"compare_abstracts: core_size is {settings['core_size']} in {', '.join(map(str, paths))}, "
                         "not a width and a height")

    def snap(value, step):
        return math.floor(value / step + 0.5) * step

    width, height = (float(value) for value in settings["core_size"])
    margin = snap(float(settings["core_margin"]), ROW_HEIGHT_UM)
    return snap(width, SITE_WIDTH_UM) + 2 * margin, snap(height, 2 * ROW_HEIGHT_UM) + 2 * margin


# Each edge that a pin's shapes touch, with the least position of its shapes along that edge.
def pin_sides(entry, outline):
    width, height = outline
    sides = {}
    for _, x0, y0, x1, y1 in entry["shapes"]:
        touched = (("west", x0 <= EDGE_TOLERANCE_UM, (y0 + y1) / 2),
                   ("east", x1 >= width - EDGE_TOLERANCE_UM, (y0 + y1) / 2),
                   ("south", y0 <= EDGE_TOLERANCE_UM, (x0 + x1) / 2),
                   ("north", y1 >= height - EDGE_TOLERANCE_UM, (x0 + x1) / 2))
        for side, touches, along in touched:
            if touches:
                sides[side] = min(sides.get(side, along), along)
    return sides


def edge_orders(pins, outline):
    placed = {side: [] for side in SIDES}
    for name, entry in pins.items():
        for side, along in pin_sides(entry, outline).items():
            placed[side].append((along, name))
    return {side: [name for _, name in sorted(entries)] for side, entries in placed.items()}


# The outline against the settings, and against the reference every pin's kind, layers and edges
# and the order of the pins along each edge, but not where they lie on it.
def compare_arrangement(outline_before, pins_before, outline_after, pins_after, expected):
    differences = []
    if any(abs(size - wanted) > OUTLINE_TOLERANCE_UM for size, wanted in zip(outline_after, expected)):
        differences.append(f"outline {outline_after[0]} x {outline_after[1]} um, "
                           f"the settings give {expected[0]:.3f} x {expected[1]:.3f}")
    for name in sorted(set(pins_before) | set(pins_after)):
        if name not in pins_after:
            differences.append(f"pin {name} is gone")
            continue
        if name not in pins_before:
            differences.append(f"pin {name} is new")
            continue
        before, after = pins_before[name], pins_after[name]
        for field in ("direction", "use"):
            if before[field] != after[field]:
                differences.append(f"pin {name} {field} {after[field]}, the reference's {before[field]}")
        layers_before = sorted({shape[0] for shape in before["shapes"]})
        layers_after = sorted({shape[0] for shape in after["shapes"]})
        if layers_before != layers_after:
            differences.append(f"pin {name} on {' '.join(layers_after)}, the reference's on {' '.join(layers_before)}")
        sides_before = " and ".join(sorted(pin_sides(before, outline_before))) or "no"
        sides_after = " and ".join(sorted(pin_sides(after, outline_after))) or "no"
        if sides_before != sides_after:
            differences.append(f"pin {name} on {sides_after} edge, the reference's on {sides_before} edge")
    orders_before = edge_orders(pins_before, outline_before)
    orders_after = edge_orders(pins_after, outline_after)
    for side in SIDES:
        before, after = orders_before[side], orders_after[side]
        if before != after:
            index = next((index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1]),
                         min(len(before), len(after)))
            found = after[index] if index < len(after) else "the end"
            wanted = before[index] if index < len(before) else "the end"
            start = "south" if side in ("west", "east") else "west"
            differences.append(f"{side} edge: pin {index + 1} from the {start} is {found}, the reference's {wanted}")
    counts = ", ".join(f"{side} {len(orders_after[side])}" for side in SIDES)
    return differences, f"pins by edge {counts}"


def main():
    parser = argparse.ArgumentParser(description="Outline and pins of two abstracts of one block.")
    parser.add_argument("before", type=pathlib.Path)
    parser.add_argument("after", type=pathlib.Path)
    parser.add_argument("--outline-from", nargs="+", metavar="SETTINGS",
                        help="take the outline from these settings files, later ones overriding earlier ones, "
                             "and compare each pin's edge and order along it rather than its position")
    args = parser.parse_args()

    outline_before, pins_before = read_abstract(args.before)
    outline_after, pins_after = read_abstract(args.after)
    if args.outline_from:
        expected = settings_outline(args.outline_from)
        print(f"compare_abstracts: outline {expected[0]:.3f} x {expected[1]:.3f} um "
              f"from {', '.join(args.outline_from)}")
        differences, summary = compare_arrangement(outline_before, pins_before, outline_after, pins_after, expected)
        for line in differences:
            print(f"compare_abstracts: {line}")
        print(f"compare_abstracts: outline {outline_after[0]} x {outline_after[1]} um, {len(pins_after)} pins, "
              f"{summary}, {len(differences)} differences")
        return 1 if differences else 0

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
