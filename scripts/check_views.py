#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = ("lef", "liberty", "arcs", "sdc", "gds")

# The specification's port budgets in ps, by mode and port prefix. Other ports in functional mode
# get half the period.
PORT_BUDGETS = {
    "func": {"s_axis_": 460.0, "m_axis_": 410.0},
    "shift": {"": 3000.0},
}

# Arcs are read at the port environment of the budgets: a 4 fF load, and slews up to the clock
# tree's limit of 60 ps, which also bounds a BUFx4 driver's slew at these loads.
PORT_LOAD_FF = 4.0
PORT_SLEW_PS = 60.0

# The model's clock tree paths must give the clock check's insertion at the clk pin without a driver.
# The two come from different timers (the clock check reads the DEF, the model the layout tool's
# database), which put them 0.1 ps apart on run 10. Tree paths without the OCV derates fall 13 ps
# short at SS, and a driving cell counted on either side adds about 80 ps.
TREE_PATH_TOLERANCE_PS = 2.0

# Hold is held at the slow and the fast corner, like the sign-off's.
HOLD_CORNERS = ("SS", "FF")

# The sign-off drives every input through the constraints' BUFx4 and counts the delay that the
# port's load adds to it, which the models leave out. Its reports give 14.8 ps on clk's 8.2 fF at
# SS and 8.7 ps on 8.7 fF at FF for the early path, 0.6 to 1.3 ps on a port buffer's 0.7 fF, and
# up to 20 ps on the derivative's rst_n, which carries 10 fF.
DRIVER_PS_PER_FF = {"SS": 1.8, "FF": 0.9}

# After the input driver, a model may read this much more hold slack at a port than the sign-off.
# Both time the same parasitics, but the sign-off counts from its own reference register, which
# moved ports by up to 2 ps against the early mean. 3 ps is well under the 8.7 ps hold margin, so
# an arc 5 ps optimistic fails wherever the sign-off agrees within 2 ps.
HOLD_OPTIMISM_PS = 3.0

# A model may read up to this much less hold slack than the sign-off. The models read
# s_axis_tuser[10] and [11] up to 13.7 ps below the sign-off's worst path from those ports at SS
# (run 15), and a model timed from the late insertion reads 21.7 ps or more below it.
HOLD_PESSIMISM_PS = 16.0

SIGNAL_EDGES = ("west", "east", "south", "north")


class ParseError(Exception):
    pass


# GEOMETRY
def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def edge_of(rect, width, height):
    edges = []
    if rect[0] == 0:
        edges.append("west")
    if rect[2] == width:
        edges.append("east")
    if rect[1] == 0:
        edges.append("south")
    if rect[3] == height:
        edges.append("north")
    return edges


def orient(x, y, orientation):
    turns = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orientation not in turns:
        raise ParseError(f"unknown orientation {orientation}")
    return turns[orientation]


def place_rect(rect, origin, orientation):
    x1, y1 = orient(rect[0], rect[1], orientation)
    x2, y2 = orient(rect[2], rect[3], orientation)
    return (min(x1, x2) + origin[0], min(y1, y2) + origin[1], max(x1, x2) + origin[0], max(y1, y2) + origin[1])


# LEF
def read_block_lef(path, units):
    """Macro name, size, pins {name: {direction, use, shapes}} and obstructions {layer: rects}, in DEF units."""
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    scale = lambda value: round(float(value) * units)
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    words = text.split()
    position = 0
    context = []
    pin = None
    layer = None

    def statement():
        nonlocal position
        end = position
        while words[end] != ";":
            end += 1
            if end == len(words):
                raise ParseError(f"{path}: statement without ';' at '{' '.join(words[position:position + 6])}'")
        found = words[position:end]
        position = end + 1
        return found

    while position < len(words):
        word = words[position]
        where = context[-1] if context else "top"
        if word == "END":
            if where in ("PORT", "OBS"):
                position += 1
            elif where in ("UNITS", "PIN", "MACRO", "PROPERTYDEFINITIONS"):
                position += 2
            elif where == "top" and words[position + 1] == "LIBRARY":
                position += 2
                break
            else:
                raise ParseError(f"{path}: END in {where}")
            context.pop()
            layer = None
        elif where == "top" and word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement()
        elif where == "top" and word in ("UNITS", "PROPERTYDEFINITIONS"):
            context.append(word)
            position += 1
        elif where in ("UNITS", "PROPERTYDEFINITIONS"):
            statement()
        elif where == "top" and word == "MACRO":
            if macro["name"] is not None:
                raise ParseError(f"{path}: more than one MACRO")
            macro["name"] = words[position + 1]
            context.append("MACRO")
            position += 2
        elif where == "MACRO" and word == "SIZE":
            found = statement()
            if len(found) != 4 or found[2] != "BY":
                raise ParseError(f"{path}: SIZE {' '.join(found[1:])}")
            macro["size"] = (scale(found[1]), scale(found[3]))
        elif where == "MACRO" and word == "ORIGIN":
            found = statement()
            if scale(found[1]) != 0 or scale(found[2]) != 0:
                raise ParseError(f"{path}: ORIGIN {' '.join(found[1:])} is not at 0 0")
        elif where == "MACRO" and word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
            found = statement()
            if word == "CLASS":
                macro["class"] = " ".join(found[1:])
        elif where == "MACRO" and word == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[position + 1]] = pin
            context.append("PIN")
            position += 2
        elif where == "MACRO" and word == "OBS":
            context.append("OBS")
            position += 1
        elif where == "PIN" and word == "DIRECTION":
            pin["direction"] = statement()[1]
        elif where == "PIN" and word == "USE":
            pin["use"] = statement()[1]
        elif where == "PIN" and (word == "SHAPE" or word.startswith("ANTENNA")):
            statement()
        elif where == "PIN" and word == "PORT":
            context.append("PORT")
            position += 1
        elif where in ("PORT", "OBS") and word == "LAYER":
            layer = statement()[1]
        elif where in ("PORT", "OBS") and word == "RECT":
            found = statement()[1:]
            if found[0] == "MASK":
                found = found[2:]
            if layer is None or len(found) != 4:
                raise ParseError(f"{path}: RECT {' '.join(found)}")
            rect = tuple(scale(value) for value in found)
            if where == "PORT":
                pin["shapes"].append((layer, rect))
            else:
                macro["obstructions"].setdefault(layer, []).append(rect)
        else:
            raise ParseError(f"{path}: unread statement '{' '.join(words[position:position + 6])}' in {where}")
    if context:
        raise ParseError(f"{path}: ends inside {context[-1]}")
    if macro["name"] is None or macro["size"] is None:
        raise ParseError(f"{path}: no MACRO with a SIZE")
    return macro


def read_technology(path, units):
    """Routing layers in order, and the vias {name: [(layer, rect)]} in DEF units."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    routing = []
    vias = {}
    layer = None
    via = None
    via_layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
        elif words[0] == "TYPE" and layer is not None and words[1] == "ROUTING" and layer not in routing:
            routing.append(layer)
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2 and layer is None:
            via = words[1]
            vias[via] = []
        elif via is not None and words[0] == "LAYER":
            via_layer = words[1]
        elif via is not None and words[0] == "RECT":
            values = [round(float(value) * units) for value in words[1:5]]
            vias[via].append((via_layer, tuple(values)))
        elif via is not None and words[0] == "END" and words[1:] == [via]:
            via = None
    if not routing:
        raise ParseError(f"{path}: no routing layers")
    return routing, vias


# DEF
def def_sections(path):
    """Header values and the raw text of the sections that the checks read."""
    wanted = ("PINS", "VIAS", "SPECIALNETS", "NETS")
    header = {}
    sections = {}
    current = None
    collected = []
    with open(path) as handle:
        for line in handle:
            if current is not None:
                if line.startswith(f"END {current}"):
                    sections[current] = "".join(collected)
                    current = None
                    collected = []
                else:
                    collected.append(line)
                continue
            words = line.split()
            if not words:
                continue
            if words[0] in wanted and len(words) >= 2:
                current = words[0]
            elif words[0] == "DESIGN":
                header["design"] = words[1]
            elif words[0] == "UNITS":
                header["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise ParseError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                header["die"] = tuple(numbers)
    for key in ("design", "units", "die"):
        if key not in header:
            raise ParseError(f"{path}: no {key.upper()}")
    for name in wanted:
        if name not in sections:
            raise ParseError(f"{path}: no {name} section")
    return header, sections


def entries(section):
    for entry in section.split(";"):
        words = entry.split()
        if words:
            if words[0] != "-":
                raise ParseError(f"DEF entry without '-': {' '.join(words[:8])}")
            yield words


def read_def_pins(section):
    pins = {}
    for words in entries(section):
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = []
        shapes = []
        position = 2
        while position < len(words):
            word = words[position]
            if word != "+":
                raise ParseError(f"pin {name}: unread '{word}'")
            key = words[position + 1]
            position += 2
            if key == "NET":
                position += 1
            elif key in ("SPECIAL",):
                pass
            elif key == "DIRECTION":
                pin["direction"] = words[position]
                position += 1
            elif key == "USE":
                pin["use"] = words[position]
                position += 1
            elif key == "PORT":
                if shapes:
                    raise ParseError(f"pin {name}: port without placement")
            elif key == "LAYER":
                layer = words[position]
                position += 1
                while words[position] != "(":
                    position += 2
                numbers = [int(words[position + offset]) for offset in (1, 2, 5, 6)]
                if words[position + 3] != ")" or words[position + 4] != "(" or words[position + 7] != ")":
                    raise ParseError(f"pin {name}: unread LAYER shape")
                shapes.append((layer, tuple(numbers)))
                position += 8
            elif key in ("PLACED", "FIXED", "COVER"):
                origin = (int(words[position + 1]), int(words[position + 2]))
                orientation = words[position + 4]
                ports.append([(layer, place_rect(rect, origin, orientation)) for layer, rect in shapes])
                shapes = []
                position += 5
            else:
                raise ParseError(f"pin {name}: unread '+ {key}'")
        if shapes:
            raise ParseError(f"pin {name}: shapes without placement")
        pin["shapes"] = [shape for port in ports for shape in port]
        pins[name] = pin
    return pins


def via_rule_shapes(words, name):
    """Shapes of a via generated from a via rule, at the origin."""
    values = {}
    position = 0
    while position < len(words):
        if words[position] != "+":
            raise ParseError(f"via {name}: unread '{words[position]}'")
        key = words[position + 1]
        counts = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                  "ORIGIN": 2, "OFFSET": 4}
        if key not in counts:
            raise ParseError(f"via {name}: unread '+ {key}'")
        values[key] = words[position + 2:position + 2 + counts[key]]
        position += 2 + counts[key]
    number = lambda key, default: [int(value) for value in values.get(key, default)]
    cut_x, cut_y = number("CUTSIZE", None)
    spacing_x, spacing_y = number("CUTSPACING", None)
    bottom_x, bottom_y, top_x, top_y = number("ENCLOSURE", None)
    rows, columns = number("ROWCOL", ["1", "1"])
    origin_x, origin_y = number("ORIGIN", ["0", "0"])
    offsets = number("OFFSET", ["0", "0", "0", "0"])
    bottom, _, top = values["LAYERS"]
    half_x = (columns * cut_x + (columns - 1) * spacing_x) / 2
    half_y = (rows * cut_y + (rows - 1) * spacing_y) / 2
    shapes = []
    for layer, enclosure_x, enclosure_y, offset_x, offset_y in (
            (bottom, bottom_x, bottom_y, offsets[0], offsets[1]), (top, top_x, top_y, offsets[2], offsets[3])):
        center_x = origin_x + offset_x
        center_y = origin_y + offset_y
        shapes.append((layer, (round(center_x - half_x - enclosure_x), round(center_y - half_y - enclosure_y),
                               round(center_x + half_x + enclosure_x), round(center_y + half_y + enclosure_y))))
    return shapes


def read_def_vias(section):
    vias = {}
    for words in entries(section):
        name = words[1]
        if len(words) > 3 and words[3] == "VIARULE":
            vias[name] = via_rule_shapes(words[2:], name)
            continue
        shapes = []
        position = 2
        while position < len(words):
            if words[position:position + 2] != ["+", "RECT"]:
                raise ParseError(f"via {name}: unread '{' '.join(words[position:position + 3])}'")
            layer = words[position + 2]
            numbers = [int(words[position + offset]) for offset in (4, 5, 8, 9)]
            shapes.append((layer, tuple(numbers)))
            position += 11
        vias[name] = shapes
    return vias


def read_special_shapes(section, vias):
    """Every wire, rectangle and via shape of the supply nets, by layer."""
    shapes = {}
    for words in entries(section):
        position = 2
        layer = None
        width = 0
        last = None
        while position < len(words):
            word = words[position]
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer = words[position + 1]
                width = int(words[position + 2])
                last = None
                position += 3
            elif word == "SHIELD":
                layer = words[position + 2]
                width = int(words[position + 3])
                last = None
                position += 4
            elif word == "+":
                key = words[position + 1]
                if key in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN"):
                    position += 3
                elif key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    position += 1
                elif key == "RECT":
                    numbers = [int(words[position + offset]) for offset in (4, 5, 8, 9)]
                    shapes.setdefault(words[position + 2], []).append(tuple(numbers))
                    position += 11
                else:
                    raise ParseError(f"special net {words[1]}: unread '+ {key}'")
            elif word == "(":
                if layer is None:
                    # The connection list comes before the wiring.
                    close = words.index(")", position)
                    position = close + 1
                    continue
                close = words.index(")", position)
                values = words[position + 1:close]
                if len(values) != 2:
                    raise ParseError(f"special net {words[1]}: point '{' '.join(values)}'")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    half = width // 2
                    if x == last[0]:
                        rect = (x - half, min(y, last[1]), x + half, max(y, last[1]))
                    elif y == last[1]:
                        rect = (min(x, last[0]), y - half, max(x, last[0]), y + half)
                    else:
                        raise ParseError(f"special net {words[1]}: diagonal wire")
                    shapes.setdefault(layer, []).append(rect)
                last = (x, y)
                position = close + 1
            elif layer is not None and last is not None and word in vias:
                for via_layer, rect in vias[word]:
                    shapes.setdefault(via_layer, []).append(
                        (rect[0] + last[0], rect[1] + last[1], rect[2] + last[0], rect[3] + last[1]))
                position += 1
            else:
                raise ParseError(f"special net {words[1]}: unread '{word}'")
    return shapes


def signal_layers(section):
    return set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", section))


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def liberty_tokens(text, path):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        tokens.append(token)
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ParseError(f"{path}: unread text at line {line}")
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') and token.endswith('"') else token


def read_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read(), path)
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "arguments": arguments, "attributes": {}, "groups": []}
        while True:
            if position >= len(tokens):
                raise ParseError(f"{path}: {kind} group not closed")
            name = tokens[position]
            if name == "}":
                position += 1
                return node
            following = tokens[position + 1]
            if following == ":":
                end = position + 2
                while tokens[end] not in (";", "}"):
                    end += 1
                node["attributes"][name] = " ".join(unquote(token) for token in tokens[position + 2:end])
                position = end + 1 if tokens[end] == ";" else end
            elif following == "(":
                end = tokens.index(")", position)
                values = [unquote(token) for token in tokens[position + 2:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attributes"][name] = values
            else:
                raise ParseError(f"{path}: unread '{name} {following}'")

    if tokens[:2] != ["library", "("]:
        raise ParseError(f"{path}: no library group")
    end = tokens.index(")")
    name = unquote(tokens[2])
    position = end + 2
    library = group("library", [name])
    return library


def liberty_cell(library, path):
    cells = [node for node in library["groups"] if node["kind"] == "cell"]
    if len(cells) != 1:
        raise ParseError(f"{path}: {len(cells)} cells, expected one")
    cell = cells[0]
    pins = {}
    for node in cell["groups"]:
        members = [node]
        if node["kind"] == "bus":
            members = [member for member in node["groups"] if member["kind"] == "pin"]
            bus_direction = node["attributes"].get("direction")
            for member in members:
                member["attributes"].setdefault("direction", bus_direction)
        for member in members:
            if member["kind"] != "pin":
                continue
            for name in member["arguments"]:
                pins[name] = member
    return cell["arguments"][0], pins


def numbers(text):
    return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]


def table_samples(table, templates, path, ideal_clock=False):
    """Values of a table at the port environment: every grid point and the limit, up to the slew limit.
    With ideal_clock, the clock pin's transition is taken as 0, where the clock hand-off is measured."""
    template_name = table["arguments"][0] if table["arguments"] else "scalar"
    values = [numbers(row) for row in table["attributes"].get("values", [])]
    if not values:
        raise ParseError(f"{path}: {table['kind']} without values")
    if template_name == "scalar":
        return [values[0][0]]
    template = templates.get(template_name)
    if template is None:
        raise ParseError(f"{path}: no lu_table_template {template_name}")
    variables = [template["attributes"].get(f"variable_{number}") for number in (1, 2)]
    axes = []
    for number, variable in enumerate(variables, 1):
        if variable is None:
            continue
        index = table["attributes"].get(f"index_{number}") or template["attributes"].get(f"index_{number}")
        axis = numbers(index[0])
        if "capacitance" in variable:
            points = [PORT_LOAD_FF]
        elif ideal_clock and variable in ("related_pin_transition", "input_net_transition"):
            points = [0.0]
        elif "transition" in variable:
            points = sorted({value for value in axis if value <= PORT_SLEW_PS} | {PORT_SLEW_PS})
        else:
            raise ParseError(f"{path}: table variable {variable}")
        axes.append((axis, points))
    if len(axes) == 1:
        flat = values[0] if len(values) == 1 else [row[0] for row in values]
        return [interpolate(axes[0][0], flat, point) for point in axes[0][1]]
    samples = []
    for first in axes[0][1]:
        for second in axes[1][1]:
            across = [interpolate(axes[1][0], row, second) for row in values]
            samples.append(interpolate(axes[0][0], across, first))
    return samples


def interpolate(axis, values, point):
    if len(axis) != len(values):
        raise ParseError("table index and values differ in length")
    if len(axis) == 1:
        return values[0]
    segment = 0
    while segment < len(axis) - 2 and point > axis[segment + 1]:
        segment += 1
    low, high = axis[segment], axis[segment + 1]
    fraction = (point - low) / (high - low)
    return values[segment] + fraction * (values[segment + 1] - values[segment])


def pin_arcs(pin, templates, path):
    """{timing_type: [sampled values of every delay or constraint table]} of one pin."""
    arcs = {}
    for timing in pin["groups"]:
        if timing["kind"] != "timing":
            continue
        kind = timing["attributes"].get("timing_type", "combinational")
        values = arcs.setdefault(kind, [])
        for table in timing["groups"]:
            if table["kind"] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                values.extend(table_samples(table, templates, path))
        related = timing["attributes"].get("related_pin")
        arcs.setdefault("related", set()).add(related)
    return arcs


# NETLIST
def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
    if module is None:
        raise ParseError(f"{path}: no module {top}")
    body = module.group(2)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (part.strip() for part in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    connections = {}
    instances = {}
    for statement in body.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if match is None or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            if re.match(r"\s*assign\b", statement):
                for name in re.findall(r"[\w\\][^\s=]*", statement)[1:]:
                    connections.setdefault(name, []).append(("assign", "", ""))
            continue
        cell, instance, pins = match.groups()
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)\s*\)", pins):
            connections.setdefault(net, []).append((cell, instance, pin))
            instances.setdefault(instance, {})[pin] = net
    return ports, connections, instances


def drives_nothing(port, connections, instances):
    """True if an input port reaches no cell but a chain of buffers whose last output is unloaded."""
    nets = [port]
    while nets:
        net = nets.pop()
        for cell, instance, pin in connections.get(net, []):
            if cell.startswith("BUF") and pin == "A":
                nets.append(instances[instance].get("Y"))
            elif not (cell.startswith("BUF") and pin == "Y"):
                return False
    return True


# SDC
def read_sdc(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    found = {"period": None, "clock_port": None, "setup_uncertainty": 0.0, "hold_uncertainty": None, "held": {},
             "min_delays": {}}
    for line in lines:
        if line.startswith("create_clock"):
            match = re.search(r"-period\s+([\d.]+).*\[get_ports \{?([^}\]]+)\}?\]", line)
            if match is None:
                raise ParseError(f"{path}: unread clock '{line[:80]}'")
            found["period"] = float(match.group(1))
            found["clock_port"] = match.group(2).strip()
        elif line.startswith("set_clock_uncertainty") and "-setup" in line:
            match = re.search(r"-setup\s+([\d.]+)", line)
            if match is None:
                raise ParseError(f"{path}: unread uncertainty '{line[:80]}'")
            found["setup_uncertainty"] = float(match.group(1))
        elif line.startswith("set_clock_uncertainty") and "-hold" in line:
            match = re.search(r"-hold\s+([\d.]+)", line)
            if match is None:
                raise ParseError(f"{path}: unread uncertainty '{line[:80]}'")
            found["hold_uncertainty"] = float(match.group(1))
        elif line.startswith(("set_input_delay", "set_output_delay")):
            match = re.match(r"set_(?:input|output)_delay\s+(-?[\d.]+)\s+(.*)"
                             r"\[get_ports (?:\{([^}]*)\}|([^\]\s]+))\]\s*$", line)
            if match is None:
                raise ParseError(f"{path}: unread port delay '{line[:80]}'")
            if "-max" not in match.group(2).split() or "-min" in match.group(2).split():
                for name in (match.group(3) or match.group(4)).split():
                    found["min_delays"][name] = float(match.group(1))
        elif line.startswith("set_case_analysis"):
            match = re.match(r"set_case_analysis\s+(\S+)\s+\[get_ports \{?([^}\]]+)\}?\]\s*$", line)
            if match is None:
                raise ParseError(f"{path}: unread case analysis '{line[:80]}'")
            found["held"][match.group(2).strip()] = match.group(1)
    if found["period"] is None:
        raise ParseError(f"{path}: no create_clock")
    return found


# CHECKS
def check_lef(views, arguments):
    header, sections = def_sections(arguments.def_file)
    units = header["units"]
    routing, technology_vias = read_technology(arguments.tech_lef, units)
    macro = read_block_lef(views["lef"], units)
    die = header["die"]
    problems = []
    if die[:2] != (0, 0):
        problems.append(f"DEF die starts at {die[:2]}, not at 0 0")
    width, height = die[2] - die[0], die[3] - die[1]
    if macro["name"] != header["design"]:
        problems.append(f"MACRO {macro['name']} is not the DEF's design {header['design']}")
    if macro.get("class") != "BLOCK":
        problems.append(f"CLASS {macro.get('class')}, not BLOCK")
    if macro["size"] != (width, height):
        problems.append(f"SIZE {macro['size'][0] / units} x {macro['size'][1] / units} against the DEF's "
                        f"{width / units} x {height / units}")

    # PINS
    def_pins = read_def_pins(sections["PINS"])
    for name in sorted(set(def_pins) - set(macro["pins"])):
        problems.append(f"pin {name} is in the DEF only")
    for name in sorted(set(macro["pins"]) - set(def_pins)):
        problems.append(f"pin {name} is in the LEF only")
    edges = {}
    for name in sorted(set(def_pins) & set(macro["pins"])):
        placed = def_pins[name]
        abstract = macro["pins"][name]
        if (abstract["direction"] or "").upper() != (placed["direction"] or "").upper():
            problems.append(f"pin {name} is {abstract['direction']} in the LEF, {placed['direction']} in the DEF")
        if abstract["use"] != placed["use"]:
            problems.append(f"pin {name} has USE {abstract['use']} in the LEF, {placed['use']} in the DEF")
        if sorted(abstract["shapes"]) != sorted(placed["shapes"]):
            def_edges = sorted({edge for _, rect in placed["shapes"] for edge in edge_of(rect, width, height)})
            lef_edges = sorted({edge for _, rect in abstract["shapes"] for edge in edge_of(rect, width, height)})
            problems.append(f"pin {name} differs: LEF {layers_and_edges(abstract['shapes'], width, height)}, "
                            f"DEF {layers_and_edges(placed['shapes'], width, height)}"
                            + (f" (edge {'/'.join(lef_edges) or 'none'} for {'/'.join(def_edges) or 'none'})"
                               if def_edges != lef_edges else ""))
        if abstract["use"] == "SIGNAL":
            for layer, rect in abstract["shapes"]:
                touched = edge_of(rect, width, height)
                if not touched:
                    problems.append(f"signal pin {name} lies off the block's edges")
                for edge in touched:
                    edges.setdefault((edge, layer), 0)
                    edges[(edge, layer)] += 1
    supplies = sorted({f"{name} {layer}" for name, pin in macro["pins"].items() if pin["use"] != "SIGNAL"
                       for layer, _ in pin["shapes"]})

    # OBSTRUCTIONS
    # A layer with signal wiring must be blocked over the whole block. A layer that carries only the
    # supply grid must be blocked where the grid is, and nowhere else, so that the top can route there.
    vias = dict(technology_vias)
    vias.update(read_def_vias(sections["VIAS"]))
    grid = read_special_shapes(sections["SPECIALNETS"], vias)
    wired = signal_layers(sections["NETS"])
    outline = (0, 0, width, height)
    blocked_layers = []
    for layer in routing:
        obstructions = macro["obstructions"].get(layer, [])
        pin_rects = [rect for pin in macro["pins"].values() for shape_layer, rect in pin["shapes"]
                     if shape_layer == layer]
        if layer in wired:
            if not any(inside(outline, rect) for rect in obstructions):
                problems.append(f"{layer} carries signal wiring but is not blocked over the whole block")
            else:
                blocked_layers.append(layer)
            continue
        shapes = grid.get(layer, [])
        uncovered = [rect for rect in shapes if not any(inside(rect, cover) for cover in obstructions + pin_rects)]
        if uncovered:
            rect = uncovered[0]
            problems.append(f"{layer}: {len(uncovered)} supply shapes not blocked, such as "
                            f"({rect[0] / units} {rect[1] / units} {rect[2] / units} {rect[3] / units})")
        excess = [rect for rect in obstructions if not any(inside(rect, shape) for shape in shapes)]
        if excess:
            rect = excess[0]
            problems.append(f"{layer}: {len(excess)} obstructions beyond the supply grid, such as "
                            f"({rect[0] / units} {rect[1] / units} {rect[2] / units} {rect[3] / units})")
        if obstructions:
            blocked_layers.append(f"{layer} in {len(obstructions)} rectangles")
        elif shapes:
            blocked_layers.append(f"{layer} pins only")
    pin_summary = ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in
                            sorted(edges.items(), key=lambda item: (SIGNAL_EDGES.index(item[0][0]), item[0][1])))
    summary = (f"{macro['name']} {width / units:.3f} x {height / units:.3f} um; "
               f"{sum(edges.values())} signal pins ({pin_summary}); {', '.join(supplies)}; "
               f"blocked {', '.join(blocked_layers)}")
    return problems, summary


def layers_and_edges(shapes, width, height):
    return ", ".join(f"{layer} {'/'.join(edge_of(rect, width, height)) or 'inside'}" for layer, rect in sorted(shapes))


def model_path(views, mode, corner):
    return views["dir"] / f"{views['top']}_{mode}_{corner}.lib"


def check_liberty(views, arguments, mode, corner, netlist):
    path = model_path(views, mode, corner)
    library = read_liberty(path)
    problems = []
    expected = path.stem
    if library["arguments"][0] != expected:
        problems.append(f"library {library['arguments'][0]}, not {expected}")
    cell, pins = liberty_cell(library, path)
    if cell != views["top"]:
        problems.append(f"cell {cell}, not {views['top']}")
    ports = netlist[0]
    for name in sorted(set(ports) - set(pins)):
        problems.append(f"port {name} of the netlist has no pin")
    for name in sorted(set(pins) - set(ports)):
        problems.append(f"pin {name} is not a port of the netlist")
    for name in sorted(set(pins) & set(ports)):
        direction = pins[name]["attributes"].get("direction")
        if direction != ports[name]:
            problems.append(f"pin {name} is {direction}, the port {ports[name]}")
    return problems, f"{len(pins)} pins against {len(ports)} ports of the netlist"


def read_handoff(path):
    """Register and SRAM insertion at the clk pin without a driver, {(mode, corner): figures}, from the clock check."""
    if path is None:
        raise ParseError("no clock hand-off file given (--clock-handoff)")
    if not path.is_file():
        raise ParseError(f"clock hand-off file {path} is missing")
    try:
        handoff = json.loads(path.read_text())
        figures = {}
        for mode, corners in handoff["modes"].items():
            for corner, entry in corners.items():
                registers = entry["registers"]
                srams = entry["srams"]
                figures[(mode, corner)] = {
                    "mean": float(registers["late"]["mean"]),
                    "early_mean": float(registers["early"]["mean"]),
                    "latest": max([float(registers["late"]["latest"])] +
                                  [float(sram["late"]) for sram in srams.values()]),
                    "earliest": min([float(registers["early"]["earliest"])] +
                                    [float(sram["early"]) for sram in srams.values()]),
                }
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        raise ParseError(f"{path}: unread clock hand-off ({type(error).__name__}: {error})")
    if not figures:
        raise ParseError(f"{path}: no mode in the clock hand-off")
    return figures


def rising_at_ideal_edge(pin, kind, templates, path):
    """The cell_rise of a clock tree path at an input transition of 0, where the clock check measures."""
    for timing in pin["groups"]:
        if timing["kind"] != "timing" or timing["attributes"].get("timing_type") != kind:
            continue
        for table in timing["groups"]:
            if table["kind"] != "cell_rise":
                continue
            values = numbers(table["attributes"]["values"][0])
            template_name = table["arguments"][0] if table["arguments"] else "scalar"
            if template_name == "scalar" or len(values) == 1:
                return values[0]
            template = templates.get(template_name)
            index = table["attributes"].get("index_1") or (template and template["attributes"].get("index_1"))
            if not index:
                raise ParseError(f"{path}: {kind} table without an index")
            return interpolate(numbers(index[0]), values, 0.0)
    return None


def check_arcs(views, arguments, mode, corner, netlist, constraints, handoff, slack_rows, hold_figures):
    path = model_path(views, mode, corner)
    library = read_liberty(path)
    units = library["attributes"]
    if units.get("time_unit") != "1ps" or library["attributes"].get("capacitive_load_unit") != ["1", "fF"]:
        raise ParseError(f"{path}: units {units.get('time_unit')} and "
                         f"{library['attributes'].get('capacitive_load_unit')}, expected 1ps and 1 fF")
    templates = {node["arguments"][0]: node for node in library["groups"] if node["kind"] == "lu_table_template"}
    _, pins = liberty_cell(library, path)
    ports, connections, instances = netlist
    sdc = constraints[mode]
    clock_port = sdc["clock_port"]
    problems = []
    notes = []

    # USED PORTS
    # A port is used in a mode unless the mode holds it at 0 (scan_en in functional mode) or it drives
    # no cell. A used input needs setup and hold arcs, a used output a clock-to-output arc.
    unused = {name: f"held at {value}" for name, value in sdc["held"].items() if value in ("0", "zero")}
    for name, direction in ports.items():
        if direction == "input" and name != clock_port and drives_nothing(name, connections, instances):
            unused[name] = "drives no cell"
    notes.extend(f"{name} {reason}" for name, reason in sorted(unused.items()))

    clock = pins.get(clock_port)
    if clock is None:
        raise ParseError(f"{path}: no pin {clock_port}")
    if clock["attributes"].get("clock") != "true":
        problems.append(f"{clock_port} is not a clock pin")

    # CLOCK TREE PATHS
    # The model's paths run from the clk pin to every register and SRAM clock pin: the longest late,
    # the shortest early. They must give the clock check's figures at the clk pin without a driver.
    if (mode, corner) not in handoff:
        problems.append(f"the clock hand-off has no {mode} {corner} figures")
        return problems, ""
    insertion = handoff[(mode, corner)]
    tree = {kind: rising_at_ideal_edge(clock, kind, templates, path)
            for kind in ("min_clock_tree_path", "max_clock_tree_path")}
    for kind, expected, what in (("max_clock_tree_path", insertion["latest"], "latest late"),
                                 ("min_clock_tree_path", insertion["earliest"], "earliest early")):
        if tree[kind] is None:
            problems.append(f"{clock_port} has no {kind}")
        elif abs(tree[kind] - expected) > TREE_PATH_TOLERANCE_PS:
            problems.append(f"{clock_port} {kind} {tree[kind]:.1f} ps against the clock check's {what} arrival "
                            f"{expected:.1f} ps without a driver (tolerance {TREE_PATH_TOLERANCE_PS:g})")
    if any(value is None for value in tree.values()):
        return problems, ""

    # HOLD
    # An input's data leaves at the early register insertion plus its minimum input delay and must
    # come after the model's hold constraint and the hold uncertainty. An output's shortest
    # clock-to-output plus its minimum output delay must come after the early insertion and the
    # uncertainty. The sign-off's output hold check also takes the reference register's early
    # arrival: with the late insertion the models would read about 35 ps less slack than the
    # sign-off at the derivative's outputs at SS. The arcs are read at an ideal clock edge, where
    # the insertion is measured, since a slower edge delays the reference and the registers alike.
    hold = corner in HOLD_CORNERS
    early = insertion["early_mean"]
    figures = hold_figures.setdefault((mode, corner), {}) if hold else {}
    if hold and sdc["hold_uncertainty"] is None:
        problems.append("the constraints have no set_clock_uncertainty -hold")
        hold = False
    hold_worst = {}

    # BUDGETS
    # Budgets count from the mean late register arrival, as the clock check hands it off, and arcs
    # from the clk pin. A path fits if the block's share plus the budget leaves the period less the
    # setup uncertainty: for an input setup + mean insertion, for an output clock-to-output - mean
    # insertion. The arcs do not depend on the period, so each further period only moves the
    # budgets.
    mean = insertion["mean"]
    periods = [sdc["period"]] + [period for period in arguments.period.get(mode, []) if period != sdc["period"]]
    worst = {}
    for name, pin in sorted(pins.items()):
        if name == clock_port:
            continue
        arcs = pin_arcs(pin, templates, path)
        direction = ports.get(name)
        if direction not in ("input", "output"):
            problems.append(f"pin {name} is no input or output of the netlist")
            continue
        related = arcs.pop("related", set())
        if related - {clock_port}:
            problems.append(f"{name} has arcs related to {', '.join(sorted(map(str, related - {clock_port})))}")
        known = {"input": ("setup_rising", "hold_rising"), "output": ("rising_edge",)}.get(direction, ())
        for kind in sorted(set(arcs) - set(known)):
            problems.append(f"{name} has a {kind} arc, which no budget covers")
        if name in unused:
            continue
        missing = [kind for kind in known if not arcs.get(kind)]
        if missing:
            problems.append(f"{name} has no {' or '.join(missing)} arc")
            continue
        if hold:
            problems.extend(hold_slack(name, direction, pin, templates, path, sdc, early, figures, slack_rows,
                                       mode, corner))
            if name in figures and (direction not in hold_worst or figures[name]["slack"] < hold_worst[direction][0]):
                hold_worst[direction] = (figures[name]["slack"], name)
        if corner != "SS":
            continue
        if direction == "input":
            share = max(arcs["setup_rising"]) + mean
        else:
            share = max(arcs["rising_edge"]) - mean
        for period in periods:
            available = period - sdc["setup_uncertainty"]
            budget = port_budget(name, mode, period)
            slack = available - share - budget
            slack_rows.append((mode, corner, "setup", period, name, direction, share, budget, available, slack))
            if slack < 0:
                at = "" if period == sdc["period"] else f" at {period:g} ps"
                problems.append(f"{name}{at}: {share:.1f} + budget {budget:.1f} exceeds {available:.1f} "
                                f"by {-slack:.1f} ps")
            key = (period, direction)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, name, share, budget, available)
    summary = f"{len(set(pins) & set(ports)) - len(unused)} ports used"
    if notes:
        summary += f" ({'; '.join(notes)})"
    summary += (f"; clock tree paths {tree['min_clock_tree_path']:.1f} to {tree['max_clock_tree_path']:.1f} ps "
                f"against {insertion['earliest']:.1f} to {insertion['latest']:.1f}")
    if hold_worst:
        summary += f"; hold from the early insertion {early:.1f} ps"
        for direction in ("input", "output"):
            if direction in hold_worst:
                summary += f", worst {direction} {hold_worst[direction][1]} {hold_worst[direction][0]:.1f}"
    if corner == "SS":
        summary += f"; mean insertion {mean:.1f} ps"
        for period in periods:
            for direction in ("input", "output"):
                if (period, direction) in worst:
                    slack, name, share, budget, available = worst[(period, direction)]
                    summary += (f"; at {period:g} ps worst {direction} {name}: {share:.1f} + {budget:.1f} "
                                f"of {available:.1f} ps, slack {slack:.1f}")
    return problems, summary


def hold_slack(name, direction, pin, templates, path, sdc, early, figures, slack_rows, mode, corner):
    """The model's hold slack at one used port, into figures and the slack rows; the problems found."""
    if name not in sdc["min_delays"]:
        return [f"{name} has no minimum {direction} delay in the constraints"]
    delay = sdc["min_delays"][name]
    uncertainty = sdc["hold_uncertainty"]
    if direction == "input":
        constraint = max(value for timing in pin["groups"] if timing["kind"] == "timing"
                         and timing["attributes"].get("timing_type") == "hold_rising"
                         for table in timing["groups"] if table["kind"] in ("rise_constraint", "fall_constraint")
                         for value in table_samples(table, templates, path, ideal_clock=True))
        arc = constraint
        slack = early + delay - constraint - uncertainty
    else:
        # The model holds an output's shortest paths in one rising_edge group and its longest in another.
        groups = []
        for timing in pin["groups"]:
            if timing["kind"] == "timing" and timing["attributes"].get("timing_type") == "rising_edge":
                groups.append({table["kind"]: table_samples(table, templates, path, ideal_clock=True)
                               for table in timing["groups"] if table["kind"] in ("cell_rise", "cell_fall")})
        if len(groups) != 2 or any(set(group) != {"cell_rise", "cell_fall"} for group in groups):
            return [f"{name} has {len(groups)} rising_edge arcs, not a shortest and a longest with rise and fall"]
        shortest, longest = sorted(groups, key=lambda group: min(min(values) for values in group.values()))
        if any(low > high for kind in shortest for low, high in zip(shortest[kind], longest[kind])):
            return [f"{name}: its two rising_edge arcs cross, so neither holds the shortest paths"]
        arc = min(min(values) for values in shortest.values())
        slack = arc + delay - early - uncertainty
    capacitance = pin["attributes"].get("capacitance")
    figures[name] = {"direction": direction, "slack": slack, "arc": arc,
                     "capacitance": None if capacitance is None else float(capacitance)}
    slack_rows.append((mode, corner, "hold", sdc["period"], name, direction, arc, delay, early, slack))
    if slack < 0:
        what = "hold constraint" if direction == "input" else "shortest clock-to-output"
        return [f"{name}: {what} {arc:.1f} ps leaves {slack:.1f} ps of hold slack from the early insertion "
                f"{early:.1f} ps"]
    return []


def port_budget(name, mode, period):
    for prefix, budget in PORT_BUDGETS[mode].items():
        if name.startswith(prefix):
            return budget
    return period / 2


# SIGN-OFF HOLD
def signoff_hold(folder, mode, corner):
    """Hold slack in ps at each port from a sign-off run's timing table of one mode and corner.

    The table holds each endpoint's worst path: an output port is its own endpoint, and an input port
    has the worst slack of the endpoints whose worst path starts at it."""
    path = folder / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        raise ParseError(f"{path} is missing")
    slacks = {}
    constraints = None
    endpoints = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "call" and len(fields) > 2 and fields[1] == "create_clock":
                constraints = pathlib.Path(fields[2].rsplit(":", 1)[0]).stem
            if fields[0] != "slack" or len(fields) < 2 or fields[1] != "min":
                continue
            if len(fields) < 7:
                raise ParseError(f"{path}:{number}: unread slack line")
            kind = fields[2]
            if kind not in ("hold", "output hold"):
                raise ParseError(f"{path}:{number}: unknown hold path kind {kind}")
            try:
                slack = float(fields[4]) * 1000
            except ValueError:
                raise ParseError(f"{path}:{number}: unread slack {fields[4]}")
            endpoints += 1
            port = fields[5] if kind == "output hold" else fields[6]
            if "/" not in port:
                slacks[port] = min(slack, slacks.get(port, slack))
    if constraints != mode:
        raise ParseError(f"{path}: timed with {constraints or 'no'} constraints, not {mode}'s")
    if not endpoints:
        raise ParseError(f"{path}: no hold slack")
    return slacks


def compare_hold(figures, folder, mode, corner):
    if not figures:
        return [f"no model hold slack of {mode} at {corner} to compare"], ""
    signoff = signoff_hold(folder, mode, corner)
    problems = []
    beyond = []
    differences = {"input": [], "output": []}
    without = []
    for name, figure in sorted(figures.items()):
        own = signoff.get(name)
        if own is None:
            without.append(name)
            continue
        driver = 0.0
        if figure["direction"] == "input":
            if figure["capacitance"] is None:
                problems.append(f"{name} has no pin capacitance in the model, so its driver's delay is unknown")
                continue
            driver = DRIVER_PS_PER_FF[corner] * figure["capacitance"]
        difference = own - figure["slack"]
        differences[figure["direction"]].append((difference, name))
        off = difference - driver
        if off < -HOLD_OPTIMISM_PS or off > HOLD_PESSIMISM_PS:
            side, allowance = ("optimistic", HOLD_OPTIMISM_PS) if off < 0 else ("pessimistic", HOLD_PESSIMISM_PS)
            beyond.append((-abs(off), f"{name}: sign-off hold slack {own:.1f} ps, the model's {figure['slack']:.1f}"
                           + (f" with {driver:.1f} ps of driver" if driver else "")
                           + f", so the model is {abs(off):.1f} ps {side} (allowance {allowance:g})"))
    problems.extend(text for _, text in sorted(beyond))
    for name in sorted(set(signoff) - set(figures)):
        problems.append(f"the sign-off times hold at {name}, which the model leaves unused")
    summary = f"{len(figures) - len(without)} ports against {folder}"
    for direction in ("input", "output"):
        if differences[direction]:
            low, high = min(differences[direction]), max(differences[direction])
            summary += (f"; {direction}s sign-off less model {low[0]:.1f} ({low[1]}) to {high[0]:.1f} ps "
                        f"({high[1]})")
    summary += f"; {len(without)} without a sign-off slack of their own"
    if without:
        summary += f" ({', '.join(without)})"
    return problems, summary


SDC_SESSION = r"""
foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}
puts "views: link"
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
puts "views: sdc"
read_sdc $::env(CHECK_SDC)
puts "views: read [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
"""


def check_sdc(views, arguments, name):
    path = views["dir"] / f"{views['top']}_{name}.sdc"
    if not path.is_file():
        raise ParseError(f"{path} is missing")
    with tempfile.TemporaryDirectory() as folder:
        script = pathlib.Path(folder) / "read_sdc.tcl"
        script.write_text(SDC_SESSION)
        environment = dict(os.environ, CHECK_LIBERTY=" ".join(arguments.liberty), CHECK_NETLIST=str(views["netlist"]),
                           CHECK_TOP=views["top"], CHECK_SDC=str(path))
        try:
            result = subprocess.run([arguments.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=environment,
                                    timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            return [f"timing session did not run: {error}"], ""
    output = result.stdout.splitlines()
    problems = []
    if result.returncode != 0:
        problems.append(f"timing session exited with {result.returncode}: {' | '.join(output[-3:])}")
    if "views: link" not in output:
        problems.append("timing session never linked the netlist")
        return problems, ""
    after_link = output[output.index("views: link"):]
    warnings = [line for line in after_link if re.match(r"\s*(\[?WARNING|\[?ERROR|Warning|Error)", line, re.I)]
    if warnings:
        problems.append(f"{len(warnings)} warnings or errors, such as: {' | '.join(warnings[:3])}")
    read = [line for line in output if line.startswith("views: read")]
    if not read:
        problems.append("the session stopped before the end of the constraints")
        return problems, ""
    summary = f"read on the final netlist: {read[0][len('views: read '):]}"
    return problems, summary if problems else summary + ", no unmatched name"


def check_sdc_period(views, name, expected):
    found = read_sdc(views["dir"] / f"{views['top']}_{name}.sdc")["period"]
    if expected is None:
        return [f"clock period {found:g} ps, and no period is given for {name} (--sdc-period)"], ""
    if abs(found - expected) > 0.001:
        return [f"clock period {found:g} ps, where {expected:g} ps is due"], ""
    return [], f"clock period {found:g} ps"


def check_gds(views, arguments):
    header = def_header(arguments.def_file)
    try:
        import klayout.db as db
    except ImportError as error:
        return [f"no klayout module in {sys.executable}: {error}"], ""
    with open(arguments.tech) as handle:
        technology = handle.read()
    name = re.search(r"<cell-outline-layer>(\w+)</cell-outline-layer>", technology)
    layer = name and re.search(rf"'{name.group(1)}\s*:\s*(\d+)/(\d+)'", technology)
    if not layer:
        raise ParseError(f"{arguments.tech}: no cell outline layer in its layer map")
    number, datatype = int(layer.group(1)), int(layer.group(2))

    # Only the outline layer is read: the rest of the file is skipped over.
    options = db.LoadLayoutOptions()
    layers = db.LayerMap()
    layers.map(db.LayerInfo(number, datatype), 0)
    options.layer_map = layers
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(str(views["gds"]), options)
    tops = [cell.name for cell in layout.top_cells()]
    problems = []
    if tops != [views["top"]]:
        problems.append(f"top cells {', '.join(tops) or 'none'}, expected {views['top']}")
        return problems, ""
    top = layout.cell(views["top"])
    units = header["units"]
    die = tuple(value / units for value in header["die"])
    outlines = [shape.dbox for shape in top.shapes(layout.layer(number, datatype)).each() if shape.is_box()]
    if len(outlines) != 1:
        problems.append(f"{len(outlines)} outline boxes on {number}/{datatype} in {views['top']}")
        return problems, ""
    outline = outlines[0]
    found = (outline.left, outline.bottom, outline.right, outline.top)
    if any(abs(a - b) > layout.dbu / 2 for a, b in zip(found, die)):
        problems.append(f"outline {found} against the DEF's die {die}")
    box = top.dbbox()
    if box != outline:
        problems.append(f"cell extent {box} reaches beyond its outline {outline}")
    return problems, f"top cell {views['top']}, outline {outline.width():.3f} x {outline.height():.3f} um as the DEF"


def def_header(path):
    header = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["UNITS"]:
                header["units"] = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                header["die"] = tuple(int(value) for value in re.findall(r"-?\d+", line))
            elif words[:1] in (["COMPONENTS"], ["ROW"]):
                break
    if "units" not in header or len(header.get("die", ())) != 4:
        raise ParseError(f"{path}: no UNITS or rectangular DIEAREA before the rows")
    return header


def run_check(label, function, *parameters, shown=20):
    try:
        problems, summary = function(*parameters)
    except Exception as error:
        problems, summary = [f"{type(error).__name__}: {error}"], ""
    verdict = "FAIL" if problems else "PASS"
    print(f"check {label}: {verdict}{' ' + summary if summary else ''}")
    shown = len(problems) if shown is None else shown
    for problem in problems[:shown]:
        print(f"  {problem}")
    if len(problems) > shown:
        print(f"  and {len(problems) - shown} more")
    sys.stdout.flush()
    return not problems


def main():
    parser = argparse.ArgumentParser(description="Hand-off views held to the final layout.")
    parser.add_argument("--views", required=True, type=pathlib.Path, help="folder of the hand-off views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--tech", help="KLayout technology (.lyt) of the GDS")
    parser.add_argument("--liberty", action="append", default=[], help="cell and macro Liberty for the SDC check")
    parser.add_argument("--sta", default="sta", help="timer for the SDC check")
    parser.add_argument("--only", help=f"comma-separated subset of {', '.join(CHECKS)}; the run is then incomplete")
    parser.add_argument("--clock-handoff", type=pathlib.Path,
                        help="the clock check's insertion at the clk pin without a driver (JSON), for the arcs")
    parser.add_argument("--period", action="append", default=[], metavar="MODE=PS",
                        help="a further clock period of a mode at which its port budgets are held, besides the SDC's")
    parser.add_argument("--extra-sdc", action="append", default=[], metavar="NAME",
                        help="a further constraints file TOP_NAME.sdc of the views for the SDC check")
    parser.add_argument("--sdc-period", action="append", default=[], metavar="NAME=PS",
                        help="the clock period that the constraints file TOP_NAME.sdc must carry; every functional "
                             "file needs one")
    parser.add_argument("--slack-table", type=pathlib.Path,
                        help="file for each port's setup slack at SS and hold slack at SS and FF (tab-separated)")
    parser.add_argument("--signoff", action="append", default=[], type=pathlib.Path,
                        help="a sign-off run's folder, whose hold slack at each port the models' must match")
    parser.add_argument("--no-signoff-comparison", action="store_true",
                        help="leave the models' hold slack uncompared with a sign-off; the run is then incomplete")
    arguments = parser.parse_args()

    periods = {}
    for entry in arguments.period:
        mode, _, value = entry.partition("=")
        if mode not in MODES or not re.fullmatch(r"[0-9]+(\.[0-9]*)?", value):
            parser.error(f"--period {entry}: expected MODE=PS with a mode of {', '.join(MODES)}")
        periods.setdefault(mode, []).append(float(value))
    arguments.period = periods
    sdc_periods = {}
    for entry in arguments.sdc_period:
        name, _, value = entry.partition("=")
        if not name or not re.fullmatch(r"[0-9]+(\.[0-9]*)?", value):
            parser.error(f"--sdc-period {entry}: expected NAME=PS")
        sdc_periods[name] = float(value)
    arguments.sdc_period = sdc_periods
    if arguments.signoff and arguments.no_signoff_comparison:
        parser.error("--signoff and --no-signoff-comparison exclude each other")
    selected = CHECKS if arguments.only is None else tuple(arguments.only.split(","))
    unknown = set(selected) - set(CHECKS)
    if unknown:
        parser.error(f"unknown checks {', '.join(sorted(unknown))}")
    top = arguments.top
    views = {"dir": arguments.views, "top": top, "lef": arguments.views / f"{top}.lef",
             "netlist": arguments.views / f"{top}.v", "gds": arguments.views / f"{top}.gds"}
    passed = True

    if "lef" in selected:
        passed &= run_check("lef", check_lef, views, arguments)

    netlist = None
    if {"liberty", "arcs"} & set(selected):
        try:
            netlist = read_netlist(views["netlist"], top)
        except (ParseError, OSError) as error:
            print(f"check netlist: FAIL {error}")
            passed = False
    if netlist is not None and "liberty" in selected:
        for mode in MODES:
            for corner in CORNERS:
                passed &= run_check(f"liberty {mode}_{corner}", check_liberty, views, arguments, mode, corner, netlist)
    compared = True
    if netlist is not None and "arcs" in selected:
        constraints = {}
        handoff = None
        try:
            for mode in MODES:
                constraints[mode] = read_sdc(views["dir"] / f"{top}_{mode}.sdc")
            handoff = read_handoff(arguments.clock_handoff)
        except (ParseError, OSError) as error:
            print(f"check arcs: FAIL {error}")
            passed = False
        if len(constraints) == len(MODES) and handoff is not None:
            slack_rows = []
            hold_figures = {}
            for mode in MODES:
                for corner in CORNERS:
                    passed &= run_check(f"arcs {mode}_{corner}", check_arcs, views, arguments, mode, corner,
                                        netlist, constraints, handoff, slack_rows, hold_figures)
            if arguments.slack_table:
                # Hold rows give the model's hold constraint or shortest clock-to-output as the share, the
                # minimum port delay as the budget and the early insertion as the available time.
                with open(arguments.slack_table, "w") as table:
                    table.write("mode\tcorner\tside\tperiod_ps\tport\tdirection\tshare_ps\tbudget_ps\t"
                                "available_ps\tslack_ps\n")
                    for mode, corner, side, period, name, direction, share, budget, available, slack in slack_rows:
                        table.write(f"{mode}\t{corner}\t{side}\t{period:g}\t{name}\t{direction}\t{share:.2f}\t"
                                    f"{budget:.2f}\t{available:.2f}\t{slack:.2f}\n")

            # HOLD AGAINST THE SIGN-OFF
            for folder in arguments.signoff:
                for mode in MODES:
                    for corner in HOLD_CORNERS:
                        passed &= run_check(f"hold {mode}_{corner} against {folder.name}", compare_hold,
                                            hold_figures.get((mode, corner), {}), folder, mode, corner, shown=None)
        if not arguments.signoff and arguments.no_signoff_comparison:
            print("check hold against the sign-off: not compared (--no-signoff-comparison)")
            compared = False
        elif not arguments.signoff:
            print("check hold against the sign-off: FAIL no sign-off run given (--signoff), so the models' hold "
                  "slack was not compared")
            passed = False

    if "sdc" in selected:
        if not arguments.liberty:
            parser.error("the SDC check needs --liberty")
        names = list(MODES) + arguments.extra_sdc
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            futures = {name: pool.submit(check_sdc, views, arguments, name) for name in names}
            for name in names:
                passed &= run_check(f"sdc {name}", futures[name].result)
        for name in names:
            if name.split("_")[0] == "func" or name in arguments.sdc_period:
                passed &= run_check(f"sdc {name} period", check_sdc_period, views, name,
                                    arguments.sdc_period.get(name))

    if "gds" in selected:
        if arguments.tech is None:
            parser.error("the GDS check needs --tech")
        passed &= run_check("gds", check_gds, views, arguments)

    if not passed:
        print("CHECK views FAIL")
        return 1
    if len(selected) < len(CHECKS):
        print(f"CHECK views INCOMPLETE: only {', '.join(selected)} ran")
        return 2
    if not compared:
        print("CHECK views INCOMPLETE: the models' hold slack was not compared with a sign-off run")
        return 2
    print("CHECK views PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
