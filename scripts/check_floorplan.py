#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import collections
import gzip
import re
import sys

Component = collections.namedtuple("Component", "name master x y orient status")
Pin = collections.namedtuple("Pin", "name net layers x y")

# Planned orientation of each SRAM, by the wrapper instance that holds it.
MACRO_ORIENT = {
    "u_pc0": "N", "u_pc1": "FN", "u_hd": "FN", "u_bd": "N",
    "u_ld0": "N", "u_ld1": "N", "u_ld2": "FN", "u_ld3": "FN",
}
LEGAL_ORIENTS = {"N", "FN"}  # R0 and MY
SIGNAL_LAYER_LIMIT = 7
POWER_ONLY_LAYERS = {"M8", "M9"}
EDGE_TOLERANCE_UM = 1.0
SETTINGS_KEYS = (
    "cell_vts", "macros", "core_utilization", "core_size", "die_aspect", "utilization_band", "core_margin",
    "stack_align", "bay_min_width", "pin_channel", "macro_halo", "west_pin_span", "east_pin_span",
    "stream_pin_layer", "control_pin_layer", "port_strip", "scan_chains", "signal_layers", "clock_layers",
    "power_layers",
)


# Later files override earlier ones, as the flow reads them.
def read_settings(paths):
    settings = {}
    pattern = re.compile(r"^set settings\((\w+)\)\s+(\{[^}]*\}|\S+)")
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise SystemExit(f"settings file {path} can't be read: {error.strerror}")
        with handle:
            for line in handle:
                match = pattern.match(line.strip())
                if not match:
                    continue
                key, value = match.groups()
                if value.startswith("{"):
                    settings[key] = value.strip("{}").split()
                else:
                    try:
                        settings[key] = float(value)
                    except ValueError:
                        settings[key] = value
    return settings


def require_settings(settings, keys, paths):
    missing = [key for key in keys if key not in settings]
    if missing:
        raise SystemExit(f"settings {', '.join(missing)} set in none of {', '.join(map(str, paths))}")


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            name = None
            pin = None
            site = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and not name and site:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters, sites


def unescape(name):
    return name.replace("\\", "")


def read_def(path, sites):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set(),
              "net_layers": {}, "dbu": 1000}
    with open(path) as handle:
        text = handle.read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site = row.group(1)
        if site not in sites:
            raise SystemExit(f"{path}: rows of site {site}, which no LEF file defines")
        width, height = (round(value * design["dbu"]) for value in sites[site])
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups()[1:])
        design["rows"].append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))

    design["soft_blockages"] = [tuple(int(value) for value in box) for box in re.findall(
        r"- PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        status = next((word for word in words if word in ("PLACED", "FIXED", "FIRM", "COVER", "UNPLACED")), "UNPLACED")
        x = y = 0
        orient = "N"
        if status != "UNPLACED":
            at = words.index(status)
            x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
        name = unescape(words[1])
        design["components"][name] = Component(name, words[2], x, y, orient, status)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        net = unescape(words[words.index("NET") + 1]) if "NET" in words else name
        layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
        x = y = None
        for status in ("FIXED", "PLACED"):
            if status in words:
                at = words.index(status)
                x, y = int(words[at + 2]), int(words[at + 3])
        design["pins"][name] = Pin(name, net, layers, x, y)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        # Only wires count here; a via stack names its lowest layer too, and patches its middle layers.
        wire = r"(?:ROUTED|NEW) (M\d+) \d+ (?:\+ \w+ (?!DRCFILL)\w+ )*\( -?\d+ -?\d+ \) \( [-\d* ]+\)"
        design["special_layers"] = set(re.findall(wire, section.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in re.split(r";\s*\n", section):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        name = unescape(head.group(1))
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        design["nets"][name] = connections
        design["net_layers"][name] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
    return design


class Checker:
    def __init__(self, design, masters, settings):
        self.design = design
        self.masters = masters
        self.settings = settings
        self.dbu = design["dbu"]
        self.failures = []

    def fail(self, message):
        self.failures.append(message)

    def um(self, value):
        return value / self.dbu

    def box(self, component):
        width, height = self.masters[component.master]["size"]
        x, y = self.um(component.x), self.um(component.y)
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def core(self):
        rows = self.design["rows"]
        return (self.um(min(row[0] for row in rows)), self.um(min(row[1] for row in rows)),
                self.um(max(row[2] for row in rows)), self.um(max(row[3] for row in rows)))

    def macros(self):
        found = {}
        for component in self.design["components"].values():
            if self.masters.get(component.master, {}).get("class") != "BLOCK":
                continue
            wrapper = next((part for part in re.split(r"[./]", component.name) if part in MACRO_ORIENT), None)
            if wrapper is None:
                self.fail(f"macro {component.name} sits in no known wrapper")
                continue
            found[wrapper] = component
        missing = sorted(set(MACRO_ORIENT) - set(found))
        if missing:
            self.fail(f"macros missing: {', '.join(missing)}")
        return found

    def check_macros(self):
        macros = self.macros()
        core = self.core()
        boxes = {}
        for wrapper, component in sorted(macros.items()):
            box = self.box(component)
            boxes[wrapper] = box
            if component.orient not in LEGAL_ORIENTS:
                self.fail(f"{wrapper}: orientation {component.orient} is neither R0 nor MY")
            elif component.orient != MACRO_ORIENT[wrapper]:
                self.fail(f"{wrapper}: orientation {component.orient}, planned {MACRO_ORIENT[wrapper]}")
            if component.status not in ("FIXED", "FIRM"):
                self.fail(f"{wrapper}: placement status {component.status}, not fixed")
            if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
                self.fail(f"{wrapper}: outside the core")
        names = sorted(boxes)
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                a, b = boxes[first], boxes[second]
                if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                    self.fail(f"{first} overlaps {second}")
        if len(boxes) == len(MACRO_ORIENT):
            self.check_arrangement(boxes, core)
            self.check_channels(boxes, macros, core)
        return boxes

    def check_arrangement(self, boxes, core):
        def west_of(a, b):
            return boxes[a][2] <= boxes[b][0] + 1e-6

        def above(a, b):
            return boxes[a][1] >= boxes[b][3] - 1e-6

        order = [("u_pc0", "u_pc1", west_of), ("u_pc1", "u_bd", west_of), ("u_ld0", "u_ld2", west_of),
                 ("u_ld1", "u_ld3", west_of), ("u_hd", "u_pc1", above), ("u_ld0", "u_bd", above),
                 ("u_ld2", "u_bd", above), ("u_bd", "u_ld1", above), ("u_bd", "u_ld3", above)]
        for first, second, relation in order:
            if not relation(first, second):
                self.fail(f"{first} is not {'west of' if relation is west_of else 'above'} {second}")
        if self.settings["stack_align"] == "south":
            for wrapper in ("u_pc0", "u_pc1", "u_ld1", "u_ld3"):
                offset = boxes[wrapper][1] - core[1]
                if abs(offset) > 1.0:
                    self.fail(f"{wrapper} is {offset:+.2f} um off the core's south edge")
        else:
            middle = (core[1] + core[3]) / 2
            for wrapper in ("u_pc0", "u_bd"):
                centre = (boxes[wrapper][1] + boxes[wrapper][3]) / 2
                if abs(centre - middle) > 1.0:
                    self.fail(f"{wrapper} is {centre - middle:+.2f} um off the core's middle")
        ingest = boxes["u_pc0"][0] - core[0]
        column_west = min(boxes[name][0] for name in ("u_bd", "u_ld0", "u_ld1"))
        column_east = max(boxes[name][2] for name in ("u_bd", "u_ld2", "u_ld3"))
        lane_bay = column_west - boxes["u_pc1"][2]
        east_bay = core[2] - column_east
        widths = [ingest, boxes["u_pc1"][2] - boxes["u_pc0"][0], lane_bay, column_east - column_west, east_bay]
        print("widths west to east: " + ", ".join(f"{width:.2f}" for width in widths)
              + f" um, sum {sum(widths):.2f} of {core[2] - core[0]:.2f} um")
        if sum(widths) > core[2] - core[0] + 1e-3:
            self.fail("the macro rows are wider than the core")
        for label, width in (("lane bay", lane_bay), ("east bay", east_bay)):
            if width < self.settings["bay_min_width"]:
                self.fail(f"{label} is {width:.2f} um, under {self.settings['bay_min_width']:.2f}")

    def check_channels(self, boxes, macros, core):
        channel = self.settings["pin_channel"]
        for wrapper, box in boxes.items():
            pins_west = macros[wrapper].orient == "N"
            face = box[0] if pins_west else box[2]
            clear = face - core[0] if pins_west else core[2] - face
            for other, other_box in boxes.items():
                if other == wrapper or other_box[1] >= box[3] or other_box[3] <= box[1]:
                    continue
                if pins_west and other_box[2] <= face + 1e-6:
                    clear = min(clear, face - other_box[2])
                if not pins_west and other_box[0] >= face - 1e-6:
                    clear = min(clear, other_box[0] - face)
            if clear < channel - 1e-6:
                self.fail(f"{wrapper}: {clear:.2f} um in front of its pins, under the channel of {channel:.2f}")
            wanted = (face - channel, box[1], face) if pins_west else (face, box[1], face + channel)
            held = any(abs(self.um(blockage[0]) - wanted[0]) < 0.01 and abs(self.um(blockage[2]) - wanted[2]) < 0.01
                       and self.um(blockage[1]) <= box[1] + 0.01 and self.um(blockage[3]) >= box[3] - 0.01
                       for blockage in self.design["soft_blockages"])
            if not held:
                self.fail(f"{wrapper}: no soft blockage keeps its pin channel")

    def check_cells(self, boxes):
        halo = self.settings["macro_halo"]
        core = self.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cell_area = macro_area = 0.0
        in_halo = 0
        unplaced = 0
        grown = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
        for component in self.design["components"].values():
            master = self.masters.get(component.master)
            if master is None:
                self.fail(f"{component.name}: master {component.master} not in the LEF files")
                continue
            width, height = master["size"]
            if master["class"] == "BLOCK":
                macro_area += width * height
                continue
            if component.status == "UNPLACED":
                unplaced += 1
                continue
            cell_area += width * height
            x0, y0, x1, y1 = self.box(component)
            if any(x0 < box[2] - 1e-6 and box[0] < x1 - 1e-6 and y0 < box[3] - 1e-6 and box[1] < y1 - 1e-6
                   for box in grown):
                in_halo += 1
        if unplaced:
            self.fail(f"{unplaced} cells are not placed")
        if in_halo:
            self.fail(f"{in_halo} cells inside a macro keep-out")
        utilization = (cell_area + macro_area) / core_area
        print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, cells {cell_area:.1f} um2, "
              f"macros {macro_area:.1f} um2, utilization {100 * utilization:.1f}%")
        if self.settings["core_size"]:
            width, height = (float(value) for value in self.settings["core_size"])
            if abs(core[2] - core[0] - width) > 0.01 or abs(core[3] - core[1] - height) > 0.01:
                self.fail(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
                          f"set at {width:.3f} x {height:.3f}")
        target = self.settings["core_utilization"]
        low, high = (float(value) for value in self.settings["utilization_band"])
        if not target + low <= utilization <= target + high:
            self.fail(f"utilization {100 * utilization:.1f}% outside {100 * (target + low):.0f} to "
                      f"{100 * (target + high):.0f}%")
        die = [self.um(value) for value in self.design["die"]]
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, aspect {aspect:.3f}")
        if abs(aspect - self.settings["die_aspect"]) > 0.01:
            self.fail(f"die aspect {aspect:.3f}, planned {self.settings['die_aspect']}")

    def check_pins(self):
        x0, y0, x1, y1 = (self.um(value) for value in self.design["die"])
        stream = self.settings["stream_pin_layer"]
        control = self.settings["control_pin_layer"]
        rules = [
            ("s_axis_", "west", stream, self.settings["west_pin_span"]),
            ("m_axis_", "east", stream, self.settings["east_pin_span"]),
            ("clk", "north", control, 0.25), ("scan_en", "north", control, None),
            ("scan_in", "north", control, None),
            ("rst_n", "south", control, 0.25), ("scan_out", "south", control, None),
        ]
        counted = 0
        for name, pin in self.design["pins"].items():
            if name in ("VDD", "VSS"):
                if set(pin.layers) != {"M9"}:
                    self.fail(f"supply pin {name} on {sorted(set(pin.layers))}, not M9")
                continue
            rule = next((rule for rule in rules if name == rule[0] or name.startswith(rule[0] + "[")
                         or (rule[0].endswith("_") and name.startswith(rule[0]))), None)
            if rule is None:
                self.fail(f"pin {name} has no planned edge")
                continue
            counted += 1
            prefix, edge, layer, share = rule
            if pin.x is None:
                self.fail(f"pin {name} is not placed")
                continue
            x, y = self.um(pin.x), self.um(pin.y)
            sides = {"west": abs(x - x0), "east": abs(x - x1), "south": abs(y - y0), "north": abs(y - y1)}
            if sides[edge] > EDGE_TOLERANCE_UM:
                self.fail(f"pin {name} is not on the {edge} edge")
            if pin.layers != [layer]:
                self.fail(f"pin {name} on {pin.layers}, not {layer}")
            if share is not None:
                along, low, high = (y, y0, y1) if edge in ("west", "east") else (x, x0, x1)
                middle = (low + high) / 2
                if abs(along - middle) > share * (high - low) / 2 + EDGE_TOLERANCE_UM:
                    self.fail(f"pin {name} lies outside the middle {100 * share:.0f}% of the {edge} edge")
        print(f"{counted} signal pins on their edges")

    def check_layers(self):
        def number(layer):
            return int(layer[1:])

        low, high = self.settings["signal_layers"].split("-")
        if number(low) < 1 or number(high) > SIGNAL_LAYER_LIMIT:
            self.fail(f"signal layers {self.settings['signal_layers']} leave M1 to M{SIGNAL_LAYER_LIMIT}")
        low, high = self.settings["clock_layers"].split("-")
        if number(low) < 1 or number(high) > SIGNAL_LAYER_LIMIT:
            self.fail(f"clock layers {self.settings['clock_layers']} leave M1 to M{SIGNAL_LAYER_LIMIT}")
        extra = self.design["special_layers"] - set(self.settings["power_layers"])
        if extra:
            self.fail(f"supply wires on {sorted(extra)}, outside the planned power layers")
        if not POWER_ONLY_LAYERS <= self.design["special_layers"]:
            self.fail("no M8/M9 supply mesh")
        for net, layers in self.design["net_layers"].items():
            high_layers = {layer for layer in layers if number(layer) > SIGNAL_LAYER_LIMIT}
            if high_layers:
                self.fail(f"signal net {net} routed on {sorted(high_layers)}")
        for pin in self.design["pins"].values():
            if pin.name not in ("VDD", "VSS") and any(number(layer) > SIGNAL_LAYER_LIMIT for layer in pin.layers):
                self.fail(f"signal pin {pin.name} on {pin.layers}")

    def check_port_registers(self):
        components = self.design["components"]
        strip = self.settings["port_strip"]
        x0, _, x1, _ = (self.um(value) for value in self.design["die"])
        margin = self.settings["core_margin"]
        readers = collections.defaultdict(list)
        drivers = {}
        for net, connections in self.design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN" or inst not in components:
                    continue
                direction = self.masters.get(components[inst].master, {}).get("pins", {}).get(pin)
                if direction == "OUTPUT":
                    drivers[net] = inst
                else:
                    readers[net].append(inst)
        net_of_pin = {}
        outputs_of = collections.defaultdict(list)
        inputs_of = collections.defaultdict(list)
        for net, connections in self.design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    net_of_pin[pin] = net
                elif inst in components:
                    direction = self.masters.get(components[inst].master, {}).get("pins", {}).get(pin)
                    (outputs_of if direction == "OUTPUT" else inputs_of)[inst].append(net)

        def registers(net, toward_inputs, gates):
            found, front = set(), [(net, 0)]
            for _ in range(6):
                following = []
                for current, passed in front:
                    cells = [drivers[current]] if toward_inputs and current in drivers else []
                    if not toward_inputs:
                        cells = readers.get(current, [])
                    for inst in cells:
                        master = components[inst].master
                        if master.startswith("SDFH"):
                            found.add(inst)
                            continue
                        cost = 0 if re.match(r"(BUF|INV)", master) else 1
                        if passed + cost > gates:
                            continue
                        for other in (inputs_of if toward_inputs else outputs_of)[inst]:
                            following.append((other, passed + cost))
                front = following
            return found

        far = 0
        unused = []
        for name, pin in self.design["pins"].items():
            edge = "west" if name.startswith("s_axis_") else "east" if name.startswith("m_axis_") else None
            if edge is None:
                continue
            if name not in net_of_pin or len(self.design["nets"][net_of_pin[name]]) < 2:
                unused.append(name)
                continue
            is_input = name in ("m_axis_tready",) or (edge == "west" and name != "s_axis_tready")
            found = registers(net_of_pin[name], not is_input, 2 if is_input else 0)
            if not found:
                self.fail(f"port {name} reaches no register")
                continue
            for inst in found:
                x = self.um(components[inst].x)
                distance = x - x0 - margin if edge == "west" else x1 - margin - x
                if distance > strip + 1.0:
                    far += 1
        if unused:
            print(f"stream ports that drive nothing: {', '.join(unused)}")
        if far:
            self.fail(f"{far} stream port registers lie over {strip:.1f} um from their edge")
        else:
            print(f"stream port registers within {strip:.1f} um of their edges")

    def check_scan(self):
        components = self.design["components"]
        flops = {name for name, component in components.items() if component.master.startswith("SDFH")}
        plain = [name for name, component in components.items()
                 if re.match(r"(DFF|DHL|DLL|SDFL)", component.master)]
        if plain:
            self.fail(f"{len(plain)} registers are not scan flops, such as {plain[0]}")
        if not flops:
            self.fail("no scan flops")
            return

        driver = {}
        pin_of_net = {}
        readers = collections.defaultdict(list)
        for net, connections in self.design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    pin_of_net.setdefault(net, []).append(pin)
                    continue
                master = self.masters.get(components[inst].master) if inst in components else None
                direction = master["pins"].get(pin) if master else None
                if direction == "OUTPUT":
                    driver[net] = (inst, pin)
                else:
                    readers[net].append((inst, pin))
        net_of = {}
        for net, connections in self.design["nets"].items():
            for inst, pin in connections:
                net_of[(inst, pin)] = net

        def source(net):
            # Trace back through buffers and inverters to a scan flop's QN or an input port; the
            # repairs may hang a scan input behind either, so only an even count of inverters passes.
            inversions = 0
            for _ in range(64):
                if net in driver:
                    inst, pin = driver[net]
                    master = components[inst].master
                    if inst in flops and pin == "QN":
                        return ("flop", inst) if inversions % 2 == 0 else ("inverted", inst)
                    if re.match(r"(BUF|INV)", master) and (inst, "A") in net_of:
                        inversions += master.startswith("INV")
                        net = net_of[(inst, "A")]
                        continue
                    return ("cell", inst)
                ports = pin_of_net.get(net, [])
                if not ports:
                    return ("open", net)
                return ("port", ports[0]) if inversions % 2 == 0 else ("inverted", ports[0])
            return ("open", net)

        chains = int(self.settings["scan_chains"])
        previous = {}
        for flop in flops:
            si = net_of.get((flop, "SI"))
            if si is None:
                self.fail(f"{flop}: SI is open")
                continue
            previous[flop] = source(si)
            se = net_of.get((flop, "SE"))
            if se is None or source(se) != ("port", "scan_en"):
                self.fail(f"{flop}: SE does not come from scan_en")
                break

        following = {}
        for flop, (kind, name) in previous.items():
            if kind == "flop":
                if name in following:
                    self.fail(f"{name} feeds two scan inputs")
                following[name] = flop
            elif kind != "port" or not name.startswith("scan_in["):
                self.fail(f"{flop}: scan input comes from {kind} {name}")
        lengths = []
        seen = set()
        for chain in range(chains):
            head = [flop for flop, origin in previous.items() if origin == ("port", f"scan_in[{chain}]")]
            if len(head) != 1:
                self.fail(f"chain {chain}: {len(head)} flops on scan_in[{chain}]")
                continue
            flop, length = head[0], 0
            while flop is not None and flop not in seen:
                seen.add(flop)
                length += 1
                last = flop
                flop = following.get(flop)
            lengths.append(length)
            out_net = net_of.get(("PIN", f"scan_out[{chain}]"))
            if out_net is None or source(out_net) != ("flop", last):
                self.fail(f"chain {chain}: scan_out[{chain}] is not driven by its last flop")
        if len(seen) != len(flops):
            self.fail(f"{len(flops) - len(seen)} scan flops are on no chain")
        if lengths:
            print(f"{len(flops)} scan flops in {len(lengths)} chains of {min(lengths)} to {max(lengths)}")
            if max(lengths) - min(lengths) > 1:
                self.fail(f"chains differ by {max(lengths) - min(lengths)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append", required=True,
                        help="settings file; given again, each file overrides the ones before it")
    parser.add_argument("--platform", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    require_settings(settings, SETTINGS_KEYS, arguments.settings)
    problems = []
    if len(settings["core_size"]) not in (0, 2):
        problems.append(f"core_size is {settings['core_size']}, not empty or a width and a height")
    if len(settings["utilization_band"]) != 2:
        problems.append(f"utilization_band is {settings['utilization_band']}, not a low and a high bound")
    if settings["stack_align"] not in ("middle", "south"):
        problems.append(f"stack_align is {settings['stack_align']}, not middle or south")
    if problems:
        raise SystemExit("settings: " + "; ".join(problems))
    print(f"settings read from {', '.join(arguments.settings)}")

    lefs = [f"{arguments.platform}/lef/asap7_tech_1x_201209.lef"]
    lefs += [f"{arguments.platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in settings["cell_vts"]]
    lefs += [f"{arguments.platform}/lef/{macro}.lef" for macro in settings["macros"]]
    masters, sites = read_lef(lefs)
    checker = Checker(read_def(arguments.def_file, sites), masters, settings)

    boxes = checker.check_macros()
    checker.check_cells(boxes)
    checker.check_pins()
    checker.check_layers()
    checker.check_port_registers()
    checker.check_scan()

    for failure in checker.failures:
        print(f"FAIL: {failure}")
    print("floorplan check: " + ("FAIL" if checker.failures else "PASS"))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
