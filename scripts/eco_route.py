#!/usr/bin/env python3
"""Metal-only ECO wiring on a routed DEF: pin moves, wire trims and routed branches."""
import argparse
import json
import pathlib
import re
import sys

# LEF

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Library:
    def __init__(self, paths):
        self.widths = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(pathlib.Path(path))

    def read(self, path):
        lines = path.read_text().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", layer]:
                    inner = lines[index].split()
                    if inner[:1] == ["WIDTH"] and layer not in self.widths:
                        self.widths[layer] = round(float(inner[1]) * 1000)
                    index += 1
            elif words[:1] == ["VIA"] and len(words) >= 2:
                name = words[1]
                shapes = []
                layer = None
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"]:
                        shapes.append((layer, *(round(float(v) * 1000) for v in inner[1:5])))
                    index += 1
                self.vias[name] = shapes
            elif words[:1] == ["MACRO"] and len(words) == 2:
                name = words[1]
                size = None
                pins = {}
                pin = None
                layer = None
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["SIZE"]:
                        size = (round(float(inner[1]) * 1000), round(float(inner[3]) * 1000))
                    elif inner[:1] == ["PIN"]:
                        pin = inner[1]
                        pins[pin] = []
                    elif inner[:1] == ["OBS"]:
                        pin = None
                    elif inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"] and pin is not None:
                        pins[pin].append((layer, *(round(float(v) * 1000) for v in inner[1:5])))
                    elif inner[:1] == ["POLYGON"] and pin is not None:
                        raise SystemExit(f"eco_route: polygon pin {name}/{pin} is not handled")
                    index += 1
                self.macros[name] = (size, pins)
            index += 1


def place_rect(rect, origin, orient, size):
    layer, x0, y0, x1, y1 = rect
    x, y = origin
    width, height = size
    if orient == "N":
        box = (x + x0, y + y0, x + x1, y + y1)
    elif orient == "FS":
        box = (x + x0, y + height - y1, x + x1, y + height - y0)
    elif orient == "S":
        box = (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    elif orient == "FN":
        box = (x + width - x1, y + y0, x + width - x0, y + y1)
    else:
        raise SystemExit(f"eco_route: orientation {orient} is not handled")
    return (layer, *box)


# DEF

class Design:
    def __init__(self, path):
        self.text = pathlib.Path(path).read_text()
        start = self.text.index("\nNETS ")
        self.nets_line = self.text.index("\n", start + 1) + 1
        end = self.text.index("\nEND NETS", self.nets_line)
        self.head = self.text[:start + 1]
        self.tail = self.text[end + 1:]
        self.order = []
        self.nets = {}
        for block in re.split(r"(?m)^(?=    - )", self.text[self.nets_line:end + 1]):
            if block.strip():
                net = Net(block)
                self.order.append(net.name)
                self.nets[net.name] = net
        self.components = {}
        section = self.text[self.text.index("\nCOMPONENTS "):self.text.index("\nEND COMPONENTS")]
        for match in re.finditer(r"^    - (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                                 section, re.M):
            name, master, x, y, orient = match.groups()
            self.components[name] = (master, (int(x), int(y)), orient)
        self.pin_of = {}
        for net in self.nets.values():
            for pin in net.pins:
                self.pin_of[pin] = net.name

    def pin_shapes(self, library, pin):
        instance, terminal = pin
        if instance == "PIN":
            raise SystemExit(f"eco_route: port {terminal} is not handled")
        master, origin, orient = self.components[defname(instance)]
        size, pins = library.macros[master]
        return [place_rect(rect, origin, orient, size) for rect in pins[terminal]]

    def write(self, path, nets, extra_head=""):
        with open(path, "w") as file:
            file.write(self.head)
            file.write(f"NETS {len(nets)} ;\n")
            for net in nets:
                file.write(net.text())
            file.write(self.tail)


def defname(name):
    return name


PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


class Net:
    def __init__(self, block):
        self.original = block
        self.dirty = False
        self.name = block.split()[1]
        routed = block.find("+ ROUTED")
        end = block.rstrip().rfind(";")
        head = block[:routed] if routed >= 0 else block[:end]
        attributes = head.find(" + ")
        pin_text = head[:attributes] if attributes >= 0 else head
        self.attributes = head[attributes:].strip() if attributes >= 0 else ""
        self.pins = [(a, b) for a, b in PIN.findall(pin_text.split(None, 2)[2] if len(pin_text.split(None, 2)) > 2 else "")]
        self.elements = []
        if routed >= 0:
            routing = block[routed + len("+ ROUTED"):end]
            if "+" in routing:
                raise SystemExit(f"eco_route: net {self.name} has attributes after its routing")
            self.elements = [element.strip() for element in re.split(r"\bNEW\b", routing) if element.strip()]

    def text(self):
        if not self.dirty:
            return self.original
        lines = []
        line = f"    - {self.name}"
        for instance, terminal in self.pins:
            item = f" ( {instance} {terminal} )"
            if len(line) + len(item) > 150:
                lines.append(line)
                line = "     "
            line += item
        if self.attributes:
            line += " " + self.attributes
        lines.append(line)
        if self.elements:
            lines.append("      + ROUTED " + self.elements[0])
            lines.extend("      NEW " + element for element in self.elements[1:])
        lines[-1] += " ;"
        return "\n".join(lines) + "\n"


def points_of(element):
    points = []
    last = (None, None)
    for match in POINT.finditer(element.split("RECT")[0]):
        x = last[0] if match.group(1) == "*" else int(match.group(1))
        y = last[1] if match.group(2) == "*" else int(match.group(2))
        extension = match.group(3)
        points.append((x, y, None if extension is None else int(extension)))
        last = (x, y)
    return points


def normal(element):
    words = element.split()
    return (words[0], tuple(points_of(element)), words[-1], "RECT" in words)


def element_shapes(element, library, width_override=None):
    """The rectangles of one routing element, as (layer, x0, y0, x1, y1)."""
    words = element.split()
    layer = words[0]
    if "VIRTUAL" in words or "MASK" in words:
        raise SystemExit(f"eco_route: routing element '{element}' is not handled")
    points = points_of(element)
    shapes = []
    if "RECT" in words:
        rect = [int(value) for value in re.findall(r"-?\d+", element.split("RECT")[1])[:4]]
        x, y, _ = points[0]
        shapes.append((layer, x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
        return "patch", shapes
    width = width_override or library.widths[layer]
    for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
        ea = width // 2 if ea is None else ea
        eb = width // 2 if eb is None else eb
        if ya == yb:
            low, high = (xa, ea), (xb, eb)
            if xb < xa:
                low, high = high, low
            shapes.append((layer, low[0] - low[1], ya - width // 2, high[0] + high[1], ya + width // 2))
        elif xa == xb:
            low, high = (ya, ea), (yb, eb)
            if yb < ya:
                low, high = high, low
            shapes.append((layer, xa - width // 2, low[0] - low[1], xa + width // 2, high[0] + high[1]))
        else:
            raise SystemExit(f"eco_route: diagonal wire in '{element}'")
    via = words[-1] if words[-1] in library.vias else None
    if via:
        x, y, _ = points[-1]
        shapes.extend((via_layer, x + x0, y + y0, x + x1, y + y1) for via_layer, x0, y0, x1, y1 in library.vias[via])
        return ("via" if len(points) == 1 else "wire"), shapes
    if words[-1] not in (")",) and not words[-1].endswith(")"):
        raise SystemExit(f"eco_route: unknown via {words[-1]} in '{element}'")
    return "wire", shapes


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def overlap(a, b):
    return a[0] == b[0] and a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]


def layer_index(layer):
    return ROUTING_LAYERS.index(layer) + 1 if layer in ROUTING_LAYERS else 0


def trim(net, removed, design, library, top_layer):
    """Removes the wiring that served only the removed pins; returns the removed elements."""
    remaining = [pin for pin in net.pins if pin not in removed]
    if len(remaining) < 2:
        gone = net.elements
        net.elements = []
        return gone
    kinds = []
    shapes = []
    for element in net.elements:
        kind, rects = element_shapes(element, library)
        kinds.append(kind)
        shapes.append(rects)
    pin_rects = [rect for pin in remaining for rect in design.pin_shapes(library, pin)]
    removed_rects = [rect for pin in removed for rect in design.pin_shapes(library, pin)]
    count = len(net.elements)
    neighbours = [set() for _ in range(count)]
    for i in range(count):
        for j in range(i + 1, count):
            if any(touch(a, b) for a in shapes[i] for b in shapes[j]):
                neighbours[i].add(j)
                neighbours[j].add(i)
    on_pin = [any(touch(a, b) for a in shapes[i] for b in pin_rects) for i in range(count)]
    gone = set(i for i in range(count)
               if kinds[i] != "patch" and not on_pin[i] and any(touch(a, b) for a in shapes[i] for b in removed_rects))
    # A via whose upper or lower metal touches nothing alive is a stub too.
    def loose_via(i):
        if kinds[i] != "via":
            return False
        for layer in {rect[0] for rect in shapes[i] if rect[0] in ROUTING_LAYERS}:
            mine = [rect for rect in shapes[i] if rect[0] == layer]
            others = [rect for j in neighbours[i] if j not in gone and kinds[j] != "patch" for rect in shapes[j]]
            if not any(touch(a, b) for a in mine for b in others + pin_rects):
                return True
        return False

    changed = True
    while changed:
        changed = False
        for i in range(count):
            if i in gone or on_pin[i] or kinds[i] == "patch":
                continue
            alive = [j for j in neighbours[i] if j not in gone and kinds[j] != "patch"]
            if (len(alive) <= 1 or loose_via(i)) and any(j in gone for j in neighbours[i]):
                gone.add(i)
                changed = True
    for i in range(count):
        if kinds[i] == "patch" and neighbours[i] and all(j in gone for j in neighbours[i]):
            gone.add(i)

    # A wire that lost what it led to is cut back to the last point that still touches something.
    shortened = {}
    for i in range(count):
        if i in gone or kinds[i] != "wire" or not any(j in gone for j in neighbours[i]):
            continue
        line = straight(net.elements[i])
        if not line:
            continue
        layer, axis, track, low, high = line
        centres = []
        for rect in [r for j in neighbours[i] if j not in gone for r in shapes[j]]:
            if rect[0] != layer or not touch(rect, shapes[i][0]):
                continue
            centre = (rect[1] + rect[3]) // 2 if axis == "x" else (rect[2] + rect[4]) // 2
            centres.append(max(low, min(high, centre)))
        if len(set(centres)) < 2:
            if not any(touch(a, b) for a in shapes[i] for b in pin_rects):
                gone.add(i)
            continue
        new_low, new_high = min(centres), max(centres)
        if (new_low, new_high) != (low, high):
            shortened[i] = (f"{layer} ( {new_low} {track} ) ( {new_high} * )" if axis == "x"
                            else f"{layer} ( {track} {new_low} ) ( * {new_high} )")

    for i in range(count):
        if i in gone:
            continue
        for a in shapes[i]:
            for b in removed_rects:
                if overlap(a, b):
                    raise SystemExit(f"eco_route: {net.name} keeps wiring on the removed pin ({net.elements[i]})")
    for i in gone | set(shortened):
        for rect in shapes[i]:
            if layer_index(rect[0]) > layer_index(top_layer):
                raise SystemExit(f"eco_route: trimming {net.name} would change wiring on {rect[0]}")

    removed_elements = [net.elements[i] for i in sorted(gone)] + [net.elements[i] for i in sorted(shortened)]
    net.elements = [shortened.get(i, net.elements[i]) for i in range(count) if i not in gone]
    return removed_elements


# EDITS

def center(rects):
    xs = [(rect[1] + rect[3]) / 2 for rect in rects]
    ys = [(rect[2] + rect[4]) / 2 for rect in rects]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def apply_edits(design, library, edits, top_layer):
    """Moves pins between nets; returns the nets that gain pins, with their new pins."""
    removed = {}
    gained = {}
    for instance, terminal, net_name in edits:
        pin = (instance, terminal)
        if defname(instance) not in design.components:
            raise SystemExit(f"eco_route: no instance {instance}")
        old = design.pin_of.get(pin)
        if old == net_name:
            raise SystemExit(f"eco_route: {instance}/{terminal} is already on {net_name}")
        if old is not None:
            design.nets[old].pins.remove(pin)
            design.nets[old].dirty = True
            removed.setdefault(old, []).append(pin)
        if net_name not in design.nets:
            net = Net(f"    - {net_name} + USE SIGNAL ;\n")
            net.dirty = True
            design.nets[net_name] = net
            design.order.append(net_name)
        design.nets[net_name].pins.append(pin)
        design.nets[net_name].dirty = True
        design.pin_of[pin] = net_name
        gained.setdefault(net_name, []).append(pin)
    trims = {}
    for name, pins in removed.items():
        trims[name] = trim(design.nets[name], pins, design, library, top_layer)
    return gained, trims


def branch_nets(design, library, gained):
    """Each net that gains pins is routed from its new pins to the nearest pin it already had."""
    branches = {}
    for name, new_pins in gained.items():
        net = design.nets[name]
        old_pins = [pin for pin in net.pins if pin not in new_pins]
        pins = list(new_pins)
        if old_pins and net.elements:
            target = center([rect for pin in new_pins for rect in design.pin_shapes(library, pin)])
            anchor = min(old_pins, key=lambda pin: sum(abs(a - b) for a, b in zip(
                center(design.pin_shapes(library, pin)), target)))
            pins.append(anchor)
        elif old_pins:
            pins.extend(old_pins)
        branches[name] = pins
    return branches, {}


# SCRATCH DESIGN
# The branches are routed in a design of their own, in which every net near them is special, so
# that the router can neither move nor reroute it. Nets far from the branches are left out.

def special_block(net, library):
    pins = "".join(f" ( {instance} {terminal} )" for instance, terminal in net.pins)
    lines = [f"    - {net.name}{pins}" + (" + USE SIGNAL" if pins else "")]

    def add(text):
        lines.append(f"      {'+ ROUTED' if len(lines) == 1 else 'NEW'} {text}")

    for element in net.elements:
        kind, rects = element_shapes(element, library)
        words = element.split()
        via = words[-1] if words[-1] in library.vias else None
        if kind != "via":
            for layer, x0, y0, x1, y1 in rects:
                if layer != words[0] or (via and kind == "wire" and rects.index((layer, x0, y0, x1, y1)) >= len(rects) - len(library.vias[via])):
                    continue
                # A special wire lies half its width to each side of its points, so an odd side
                # is widened by one unit, which only makes the obstacle larger.
                if x1 - x0 >= y1 - y0:
                    width = (y1 - y0 + 1) // 2 * 2
                    add(f"{layer} {width} ( {x0} {y0 + width // 2} ) ( {x1} * )")
                else:
                    width = (x1 - x0 + 1) // 2 * 2
                    add(f"{layer} {width} ( {x0 + width // 2} {y0} ) ( * {y1} )")
        if via:
            x, y, _ = points_of(element)[-1]
            add(f"{words[0]} 0 ( {x} {y} ) {via}")
    lines[-1] += " ;"
    return "\n".join(lines) + "\n"


def in_window(net, library, window):
    for element in net.elements:
        for rect in element_shapes(element, library)[1]:
            if rect[1] <= window[2] and window[0] <= rect[3] and rect[2] <= window[3] and window[1] <= rect[4]:
                return True
    return False


# Markers of the router's check that a branch took part in, from an earlier round; the next round
# keeps the branches out of them.
MARKER = re.compile(r"violation type: (.+)\n\s*srcs: (.*)\n\s*bbox = \(\s*(\S+), (\S+)\s*\) - \(\s*(\S+), (\S+)\s*\) on Layer (\S+)")


def read_markers(path, branches, clearance):
    markers = []
    for kind, sources, x0, y0, x1, y1, layer in MARKER.findall(pathlib.Path(path).read_text()):
        nets = re.findall(r"net:(\S+)", sources)
        if not any(net in branches for net in nets):
            raise SystemExit(f"eco_route: a {kind} marker on {layer} involves no branch ({sources})")
        if layer not in ROUTING_LAYERS:
            continue
        box = [round(float(v) * 1000) for v in (x0, y0, x1, y1)]
        markers.append((layer, box[0] - clearance, box[1] - clearance, box[2] + clearance, box[3] + clearance))
    return markers


def write_scratch(design, library, branches, taps, path, margin, markers=()):
    points = [center(design.pin_shapes(library, pin)) for pins in branches.values() for pin in pins]
    points += [tap[1] for tap in taps.values()]
    window = tuple(round(v) for v in (min(p[0] for p in points) - margin, min(p[1] for p in points) - margin,
              max(p[0] for p in points) + margin, max(p[1] for p in points) + margin))
    held = [design.nets[name] for name in design.order
            if name not in branches and design.nets[name].elements and in_window(design.nets[name], library, window)]
    # A net that gains a branch keeps its old wires as special wires of its own, so that other
    # branches keep clear of them while its own branch may end on them.
    own = []
    for name in branches:
        net = design.nets[name]
        if net.elements:
            copy = Net(net.original)
            copy.pins = []
            own.append(copy)
    head = design.head
    start = head.index("\nSPECIALNETS ")
    count_end = head.index("\n", start + 1)
    count = int(head[start:count_end].split()[1])
    end = head.index("\nEND SPECIALNETS", count_end)
    head = (head[:start] + f"\nSPECIALNETS {count + len(held) + len(own)} ;" + head[count_end:end + 1]
            + "".join(special_block(net, library) for net in held + own) + head[end + 1:])
    if markers:
        start = head.index("\nBLOCKAGES ")
        count_end = head.index("\n", start + 1)
        count = int(head[start:count_end].split()[1])
        end = head.index("\nEND BLOCKAGES", count_end)
        text = "".join(f"    - LAYER {layer} RECT ( {x0} {y0} ) ( {x1} {y1} ) ;\n" for layer, x0, y0, x1, y1 in markers)
        head = head[:start] + f"\nBLOCKAGES {count + len(markers)} ;" + head[count_end:end + 1] + text + head[end + 1:]

    # Each tap is a block pin on the old wire, which the branch must reach.
    start = head.index("\nPINS ")
    count_end = head.index("\n", start + 1)
    count = int(head[start:count_end].split()[1])
    end = head.index("\nEND PINS", count_end)
    pins_text = ""
    for name, (layer, (x, y)) in taps.items():
        half = library.widths[layer] // 2
        pins_text += (f"    - {name}__tap + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                      f"      + PORT + LAYER {layer} ( {-half} {-half} ) ( {half} {half} ) + FIXED ( {x} {y} ) N ;\n")
    head = (head[:start] + f"\nPINS {count + len(taps)} ;" + head[count_end:end + 1] + pins_text + head[end + 1:])
    with open(path, "w") as file:
        file.write(head)
        file.write(f"NETS {len(branches)} ;\n")
        for name, pins in branches.items():
            tap = f" ( PIN {name}__tap )" if name in taps else ""
            branch = Net(f"    - {name}" + "".join(f" ( {a} {b} )" for a, b in pins) + tap + " + USE SIGNAL ;\n")
            branch.dirty = True
            file.write(branch.text())
        file.write(design.tail)
    pathlib.Path(path).with_suffix(".branches").write_text("\n".join(branches) + "\n")
    return window, len(held)


# SPLICE

# The router often lands a branch on the tapped pin beside the via that the net already has there,
# and two cuts side by side are a short. The branch's via then goes, and a piece of the via's upper
# metal joins the branch to the old via; a first-metal stub between the two goes as well.
def merge_vias(new, old, library):
    old_vias = []
    for element in old:
        kind, rects = element_shapes(element, library)
        if kind == "via":
            x, y, _ = points_of(element)[0]
            old_vias.append((element.split()[-1], x, y, [r for r in rects if r[0] not in ROUTING_LAYERS]))
    moved = {}
    result = []
    for element in new:
        kind, rects = element_shapes(element, library)
        if kind != "via":
            result.append(element)
            continue
        via = element.split()[-1]
        x, y, _ = points_of(element)[0]
        cuts = [r for r in rects if r[0] not in ROUTING_LAYERS]
        partner = next(((ox, oy) for name, ox, oy, old_cuts in old_vias if name == via and (ox == x or oy == y)
                        and any(touch(a, b) for a in cuts for b in old_cuts)), None)
        if partner is None:
            result.append(element)
            continue
        upper = "M" + via[-1]
        lower = element.split()[0]
        moved[(lower, x, y)] = partner
        if partner[1] == y:
            result.append(f"{upper} ( {min(x, partner[0])} {y} ) ( {max(x, partner[0])} * )")
        else:
            result.append(f"{upper} ( {x} {min(y, partner[1])} ) ( * {max(y, partner[1])} )")
    kept = []
    for element in result:
        line = straight(element)
        if line and element.split()[0] in {key[0] for key in moved}:
            ends = [(line[2], line[3]), (line[2], line[4])] if line[1] == "y" else [(line[3], line[2]), (line[4], line[2])]
            for (layer, x, y), partner in moved.items():
                if layer == line[0] and set(ends) == {(x, y), partner}:
                    break
            else:
                kept.append(element)
            continue
        kept.append(element)
    return kept


def straight(element):
    """Layer, axis, track and span of a plain two-point wire, or None."""
    words = element.split()
    points = points_of(element)
    if len(points) != 2 or "RECT" in words or words[-1] != ")" or any(p[2] is not None for p in points):
        return None
    (xa, ya, _), (xb, yb, _) = points
    if ya == yb:
        return words[0], "x", ya, min(xa, xb), max(xa, xb)
    if xa == xb:
        return words[0], "y", xa, min(ya, yb), max(ya, yb)
    return None


# A branch wire that runs along a wire of its own net on the same track keeps only the part beyond
# it, since the router's check reads two copies of a segment as an overlap.
def clip_collinear(new, old):
    covered = {}
    for element in old:
        line = straight(element)
        if line:
            covered.setdefault(line[:3], []).append(line[3:])
    result = []
    for element in new:
        line = straight(element)
        if not line or line[:3] not in covered:
            result.append(element)
            continue
        layer, axis, track = line[:3]
        pieces = [line[3:]]
        for low, high in covered[line[:3]]:
            pieces = [part for a, b in pieces for part in ((a, min(b, low)), (max(a, high), b)) if part[1] > part[0]]
        for a, b in pieces:
            if axis == "x":
                result.append(f"{layer} ( {a} {track} ) ( {b} * )")
            else:
                result.append(f"{layer} ( {track} {a} ) ( * {b} )")
    return result


def routed_elements(path, names):
    design = Design(path)
    return {name: design.nets[name].elements for name in names if name in design.nets}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["scratch", "splice"])
    parser.add_argument("--def", dest="def_file", required=True, help="routed design to change")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--edits", required=True, help="JSON list of [instance, pin, net]")
    parser.add_argument("--scratch", required=True, help="scratch design for the router")
    parser.add_argument("--routed", help="the scratch design after routing (splice)")
    parser.add_argument("--out", help="changed design (splice)")
    parser.add_argument("--top-layer", default="M5")
    parser.add_argument("--avoid", action="append", default=[],
                        help="router check of an earlier round, whose markers the branches avoid")
    parser.add_argument("--margin", type=float, default=10.0, help="um around the branches")
    args = parser.parse_args()

    library = Library(args.lef)
    design = Design(args.def_file)
    edits = json.loads(pathlib.Path(args.edits).read_text())
    gained, trims = apply_edits(design, library, edits, args.top_layer)
    branches, taps = branch_nets(design, library, gained)
    if args.command == "scratch":
        markers = [marker for path in args.avoid for marker in read_markers(path, branches, 60)]
        window, held = write_scratch(design, library, branches, taps, args.scratch, round(args.margin * 1000),
                                     markers)
        if markers:
            print(f"eco_route: {len(markers)} markers of the last round kept free of branches")
        print(f"eco_route: {len(branches)} branch nets, {held} held nets in window {window}")
        for name, gone in trims.items():
            print(f"eco_route: trimmed {name}: {len(gone)} elements")
        return
    routed = routed_elements(args.routed, branches)
    lengths = {}
    vias = {}
    for name in branches:
        elements = routed.get(name, [])
        if not elements:
            raise SystemExit(f"eco_route: branch {name} was not routed")
        net = design.nets[name]
        # The branch ends on a pin that the net already reaches, often through the very via that
        # the net has there, and a second copy of a via is a cut short.
        existing = {normal(element) for element in net.elements}
        kept = [element for element in elements if normal(element) not in existing]
        added = clip_collinear(merge_vias(kept, net.elements, library), net.elements)
        net.elements.extend(added)
        net.dirty = True
        for element in added:
            line = straight(element)
            if line:
                lengths[line[0]] = lengths.get(line[0], 0) + line[4] - line[3]
            elif element.split()[-1] in library.vias:
                vias[element.split()[-1]] = vias.get(element.split()[-1], 0) + 1
    design.write(args.out, [design.nets[name] for name in design.order])
    print(f"eco_route: {len(branches)} branches spliced into {args.out}")
    print("eco_route: new wire " + ", ".join(f"{layer} {length / 1000:.1f} um" for layer, length in sorted(lengths.items()))
          + "; new vias " + ", ".join(f"{via} {count}" for via, count in sorted(vias.items())))
    high = [layer for layer in list(lengths) + [via[-1] for via in vias] if layer_index(
        layer if layer.startswith("M") else f"M{layer}") > layer_index(args.top_layer)]
    if high:
        raise SystemExit(f"eco_route: a branch uses {', '.join(sorted(set(high)))}, above {args.top_layer}")


if __name__ == "__main__":
    main()
