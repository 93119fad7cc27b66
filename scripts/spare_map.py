#!/usr/bin/env python3
"""Maps the changed cones of a metal-only ECO onto spare cells and proves each cone."""
import argparse
import collections
import itertools
import json
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import eco_route  # noqa: E402
from eco_netlist import (CONSTANTS, MASK, Netlist, informative, read_functions, read_outputs,  # noqa: E402
                         simulate, verilog_name, write_cones)

# SPARE TYPES
# The gates that a group offers, as the mapper sees them. An AOI22 or OAI22 with one term's two
# inputs on one net serves as an AOI21 or OAI21, and with both terms doubled as a NOR2 or NAND2.
GENLIB = """GATE ZERO    99 Y=CONST0;
GATE ONE     99 Y=CONST1;
GATE INV     1  Y=!A;                    PIN * INV 1 999 1 0 1 0
GATE NAND2   2  Y=!(A*B);                PIN * INV 1 999 1 0 1 0
GATE NOR2    2  Y=!(A+B);                PIN * INV 1 999 1 0 1 0
GATE XOR2    3  Y=A*!B+!A*B;             PIN * UNKNOWN 1 999 1 0 1 0
GATE AOI21   3  Y=!(A1*A2+B);            PIN * INV 1 999 1 0 1 0
GATE OAI21   3  Y=!((A1+A2)*B);          PIN * INV 1 999 1 0 1 0
GATE AOI22   3  Y=!(A1*A2+B1*B2);        PIN * INV 1 999 1 0 1 0
GATE OAI22   3  Y=!((A1+A2)*(B1+B2));    PIN * INV 1 999 1 0 1 0
"""

# Which spare cell can play each mapped gate, in order of preference, and how its pins are fed.
PLAYERS = {
    "INV": [("inv", {"A": "A"}), ("nand2", {"A": "A", "B": "A"}), ("nor2", {"A": "A", "B": "A"})],
    "NAND2": [("nand2", {"A": "A", "B": "B"}), ("oai22", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"})],
    "NOR2": [("nor2", {"A": "A", "B": "B"}), ("aoi22", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"})],
    "XOR2": [("xor2", {"A": "A", "B": "B"})],
    "AOI21": [("aoi22", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B"})],
    "OAI21": [("oai22", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B"})],
    "AOI22": [("aoi22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})],
    "OAI22": [("oai22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})],
}
OUTPUT = {"inv": "Y", "nand2": "Y", "nor2": "Y", "xor2": "Y", "aoi22": "Y", "oai22": "Y", "buf": "Y"}
SPARE = re.compile(r"^(spare_\d+_\d+)_(inv0|inv1|buf|nand2|nor2|flop|aoi22|oai22|xor2|tie0|tie1)$")


# DEF
# Component places and the nets' pins, enough to pick the nearest spares.
def read_places(path):
    places = {}
    text = pathlib.Path(path).read_text()
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^    - (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section, re.M):
        places[match.group(1)] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# CONES

class Cone:
    """The logic of one changed register: its gates in the new netlist down to nets of the final one."""

    def __init__(self, register, root, invert=False):
        self.register = register
        self.root = root
        self.invert = invert
        self.gates = []
        self.leaves = {}


def find_cut(new, new_values, final_index, root, register, banned, invert=False):
    cone = Cone(register, root, invert)
    seen = set()

    def visit(net, is_root):
        if net in seen:
            return
        seen.add(net)
        if net in CONSTANTS:
            cone.leaves[net] = ("const", CONSTANTS[net])
            return
        value = new_values[net]
        if not (is_root and invert) and informative(value):
            for polarity, key in ((True, value), (False, ~value & MASK)):
                if is_root and not polarity:
                    continue
                if key in final_index and (net, polarity) not in banned:
                    cone.leaves[net] = ("net", final_index[key], polarity)
                    return
        driver = new.driver.get(net)
        if driver is None or new.is_register(driver[0]):
            raise SystemExit(f"spare_map: {net} of {register} is a register or port output with no net in the final netlist")
        inst, pin = driver
        cone.gates.append((inst, pin, net))
        for input_net in new.inputs(inst).values():
            visit(input_net, False)

    visit(root, True)
    return cone


def cone_blif(cone, new, functions, name):
    lines = [f".model {name}", ".inputs " + " ".join(f"n_{i}" for i in range(len(cone.leaves))), ".outputs y"]
    index = {net: i for i, net in enumerate(cone.leaves)}

    def signal(net):
        if net in index:
            leaf = cone.leaves[net]
            if leaf[0] == "const":
                return f"c_{leaf[1]}"
            return f"n_{index[net]}" if leaf[2] else f"i_{index[net]}"
        return "w_" + re.sub(r"\W", "_", net)

    for net, leaf in cone.leaves.items():
        if leaf[0] == "net" and not leaf[2]:
            lines += [f".names n_{index[net]} i_{index[net]}", "0 1"]
    lines += [".names c_0", ".names c_1", " 1"]
    for inst, pin, net in cone.gates:
        cell = new.instances[inst][0]
        inputs = sorted(new.inputs(inst).items())
        lines.append(".names " + " ".join(signal(n) for _, n in inputs) + " " + signal(net))
        for row in range(1 << len(inputs)):
            values = {p: (row >> k) & 1 for k, (p, _) in enumerate(inputs)}
            if eval(functions[(cell, pin)], {}, values) & 1:
                lines.append("".join(str(values[p]) for p, _ in inputs) + " 1")
    lines += [f".names {signal(cone.root)} y", "0 1" if cone.invert else "1 1", ".end"]
    return "\n".join(lines) + "\n", index


def map_cone(blif, folder, name):
    (folder / "spare.genlib").write_text(GENLIB)
    (folder / f"{name}.blif").write_text(blif)
    script = f"read_genlib spare.genlib; read_blif {name}.blif; strash; dch; map -a; write_blif {name}_mapped.blif"
    result = subprocess.run(["yosys-abc", "-c", script], cwd=folder, capture_output=True, text=True, timeout=300)
    mapped = folder / f"{name}_mapped.blif"
    if result.returncode != 0 or not mapped.exists():
        raise SystemExit(f"spare_map: mapping {name} failed: {(result.stdout + result.stderr)[-400:]}")
    gates = []
    lines = mapped.read_text().replace("\\\n", " ").splitlines()
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == [".gate"]:
            pins = dict(word.split("=") for word in words[2:])
            gates.append((words[1], pins))
        elif words[:1] == [".barbuf"] or (words[:1] == [".names"] and len(words) == 3
                                             and lines[number + 1].split() == ["1", "1"]):
            gates.append(("WIRE", {"A": words[1], "Y": words[2]}))
        elif words[:1] == [".names"]:
            raise SystemExit(f"spare_map: mapping {name} left logic outside the spare types: {line}")
    return gates


# ALLOCATION

def allocate(gates, cone, place_near, spares, used):
    """Gives each mapped gate the nearest free spare cell that can play it."""
    chosen = []
    for gate, pins in gates:
        if gate in ("ZERO", "ONE"):
            raise SystemExit(f"spare_map: the cone of {cone.register} maps to a constant")
        best = None
        for kind, feeds in PLAYERS[gate]:
            for name, (group, cell_kind, place) in spares.items():
                if cell_kind.rstrip("01") != kind or name in used:
                    continue
                cost = distance(place, place_near)
                if best is None or cost < best[0] - 1e-9:
                    best = (cost, name, kind, feeds)
            if best is not None:
                break
        if best is None:
            raise SystemExit(f"spare_map: no spare left for a {gate} of {cone.register}")
        used.add(best[1])
        chosen.append((gate, pins, best[1], best[3]))
    return chosen


# PROOF
# Each changed register's cone in the patched final netlist against the new netlist's, down to
# registers and ports of equal names, by ABC's combinational equivalence check.
def prove(patched, new, patched_root, new_root, functions, folder, name):
    leaves = {}
    outputs, old_lines = write_cones(None, patched, [patched_root], "eco", functions, leaves)
    _, new_lines = write_cones(None, new, [new_root], "rtl", functions, leaves)
    inputs = " ".join(sorted(leaves.values()))
    for side, body in (("eco", old_lines), ("rtl", new_lines)):
        text = f".model {side}\n.inputs {inputs}\n.outputs {' '.join(outputs)}\n" + "\n".join(body) + "\n.end\n"
        (folder / f"{name}_{side}.blif").write_text(text)
    result = subprocess.run(["yosys-abc", "-c", f"cec {name}_eco.blif {name}_rtl.blif"], cwd=folder,
                            capture_output=True, text=True, timeout=600)
    text = result.stdout + result.stderr
    (folder / f"{name}_cec.log").write_text(text)
    if result.returncode != 0 or "Networks are equivalent" not in text:
        return False, text.strip().splitlines()[-1] if text.strip() else "no output"
    gates = sum(1 for line in old_lines if line.startswith(".names")) - len(outputs)
    return True, f"{len(leaves)} inputs, {gates} gates"


# PATCHED NETLISTS

def patched_copy(netlist, renames, pins_by_instance, added):
    """A copy of a netlist with instances renamed, pins reconnected and instances added."""
    copy = object.__new__(Netlist)
    copy.outputs = netlist.outputs
    copy.instances = {}
    for name, (cell, pins) in netlist.instances.items():
        pins = dict(pins)
        pins.update(pins_by_instance.get(name, {}))
        copy.instances[renames.get(name, name)] = (cell, pins)
    for name, (cell, pins) in added.items():
        copy.instances[name] = (cell, dict(pins))
    copy.driver = {}
    for name, (cell, pins) in copy.instances.items():
        for pin, net in pins.items():
            if pin in copy.outputs[cell]:
                copy.driver[net] = (name, pin)
    copy.memo = {}
    return copy


def write_start_netlist(path, start_path, rewire, added, nets):
    text = start_path.read_text()
    for name, pin, net in rewire:
        pattern = re.compile(r"(^\s*\w+\s+" + re.escape(verilog_name(name).strip()) + r"\s*\((?:.*?))(\." + pin
                             + r"\()([^()]*?)(\))", re.M | re.S)
        text, count = pattern.subn(lambda m: m.group(1) + m.group(2) + verilog_name(net) + m.group(4), text, count=1)
        if count != 1:
            raise SystemExit(f"spare_map: pin {pin} of {name} not found in {start_path}")
    declarations = "".join(f"  wire {verilog_name(net)};\n" for net in sorted(nets))
    first_cell = re.search(r"^\s*(?!wire\b|input\b|output\b|inout\b|assign\b|module\b)\w+\s+\S+\s*\(", text, re.M)
    text = text[:first_cell.start()] + declarations + text[first_cell.start():]
    cells = []
    for name in sorted(added):
        cell, pins = added[name]
        body = ",\n".join(f"    .{pin}({verilog_name(net)})" for pin, net in sorted(pins.items()))
        cells.append(f"  {cell} {verilog_name(name)} (\n{body}\n  );")
    end = text.rindex("endmodule")
    path.write_text("// Generated by scripts/spare_map.py from the synthesized netlist of the start.\n"
                    + text[:end] + "\n".join(cells) + "\n" + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", type=pathlib.Path, required=True, help="final netlist of the routed start")
    parser.add_argument("--start", type=pathlib.Path, required=True, help="synthesized netlist of the start")
    parser.add_argument("--new", type=pathlib.Path, required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True, help="routed start, for places")
    parser.add_argument("--tech-lef", type=pathlib.Path, required=True)
    parser.add_argument("--lef", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--top-layer", default="M5", help="highest layer whose wiring a pin move may trim")
    parser.add_argument("--liberty", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--changed", action="append", default=[], help="register of the new netlist whose D changes")
    parser.add_argument("--new-register", required=True, help="register of the new netlist that a spare flop takes")
    parser.add_argument("--flop-near", required=True, help="register beside which the spare flop is taken")
    parser.add_argument("--start-flop", default="DFFHQNx1_ASAP7_75t_L", help="cell of the new register in the start")
    parser.add_argument("--folder", type=pathlib.Path, required=True, help="work folder for the mapper and the proofs")
    parser.add_argument("--edits", type=pathlib.Path, required=True, help="JSON list of [instance, pin, net]")
    parser.add_argument("--table", type=pathlib.Path, required=True, help="spares used and left (reStructuredText)")
    parser.add_argument("--netlist", type=pathlib.Path, required=True, help="the start's synthesized netlist with the patch")
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)

    outputs = read_outputs(args.lef)
    functions = read_functions(args.liberty)
    final = Netlist(args.final, outputs)
    start = Netlist(args.start, outputs)
    new = Netlist(args.new, outputs)
    places = read_places(args.def_file)

    # WIRING
    # A pin that leaves a net takes with it the wires that served only that pin, and none of those
    # may lie above the top layer of the ECO.
    library = eco_route.Library([args.tech_lef, *args.lef])
    layout = eco_route.Design(args.def_file)

    def movable(instance, pin):
        name = layout.pin_of.get((instance, pin))
        if name is None or not layout.nets[name].elements:
            return True
        net = layout.nets[name]
        trial = eco_route.Net(net.original)
        trial.pins.remove((instance, pin))
        try:
            eco_route.trim(trial, [(instance, pin)], layout, library, args.top_layer)
        except SystemExit as error:
            refused.append(f"{instance}/{pin} on {name}: {error}")
            return False
        return True

    refused = []
    unproved = []

    # SPARE CELLS
    spares = {}
    for name in final.instances:
        match = SPARE.match(name)
        if match and match.group(2) not in ("tie0", "tie1"):
            spares[name] = (match.group(1), match.group(2), places[name])
    flops = [name for name, (_, kind, _) in spares.items() if kind == "flop"]
    near = places[args.flop_near]
    flop = min(flops, key=lambda name: distance(places[name], near))
    group = spares[flop][0]
    for name in [n for n in spares if n == flop]:
        del spares[name]
    renames = {flop: args.new_register}

    # SIGNATURES
    # The spare flop takes the new register's name, so that both carry the same random values.
    aliased = patched_copy(final, renames, {}, {})
    final_values = simulate(aliased, functions)
    new_values = simulate(new, functions)
    start_values = simulate(start, functions)
    spare_nets = {net for name in final.instances if SPARE.match(name) for net in final.instances[name][1].values()}
    tapped_scan = final.instances[flop][1]["QN"]
    candidates = collections.defaultdict(list)
    for net, (inst, pin) in aliased.driver.items():
        if (net in spare_nets and net != tapped_scan) or net.startswith("clknet") or final.instances.get(inst, ("",))[0].startswith("ICG"):
            continue
        if informative(final_values[net]):
            candidates[final_values[net]].append(net)
    start_index = {}
    for net in start.driver:
        if informative(start_values[net]):
            start_index.setdefault(start_values[net], net)

    renames_back = {v: k for k, v in renames.items()}
    members = collections.defaultdict(list)
    for inst, (cell, pins) in final.instances.items():
        for net in pins.values():
            members[net].append(inst)
    net_places = {}
    for net, instances in members.items():
        points = [places[inst] for inst in instances if inst in places]
        if points:
            net_places[net] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    used = set()
    edits = []
    final_pins = collections.defaultdict(dict)
    start_rewire = []
    start_added = {}
    start_nets = set()
    report = []
    table_rows = []

    # THE FLAG'S OWN FLOP
    # Only its D changes: clock, scan enable, scan input and its place in the chain stay.
    flop_clock = start.instances[args.flop_near][1]["CLK"]
    start_added[flop] = (args.start_flop, {"CLK": flop_clock, "QN": tapped_scan})
    start_nets.add(tapped_scan)

    fanout = collections.Counter(net for inst, (cell, pins) in final.instances.items()
                                 for pin, net in pins.items() if pin not in final.outputs[cell])

    def connect(chosen, wires, signal_net, register):
        """Each spare's pins on the nets of the mapped gate that it plays; the output net."""
        for gate, pins, spare, feeds in chosen:
            signal_net[pins["Y"]] = f"{spare}_y"
        for source, sink in wires:
            signal_net[sink] = signal_net[source]
        if "y" not in signal_net:
            raise SystemExit(f"spare_map: the mapped cone of {register} has no driving gate")
        pins_here = collections.defaultdict(dict)
        for gate, pins, spare, feeds in chosen:
            for spare_pin, gate_pin in feeds.items():
                pins_here[spare][spare_pin] = signal_net[pins[gate_pin]]
            pins_here[spare]["Y"] = signal_net[pins["Y"]]
        return chosen, pins_here, signal_net["y"]

    def realize(net, invert, register, index, near, banned, trial_used, tag):
        """Spare gates that drive the new netlist's net, or its inverse, from nets of the final one."""
        cone = find_cut(new, new_values, index, net, register, banned, invert)
        if not cone.gates and not invert:
            leaf = cone.leaves[net]
            return [], {}, leaf[1] if leaf[0] == "net" else net, cone
        blif, leaf_index = cone_blif(cone, new, functions, "cone")
        gates = map_cone(blif, args.folder, tag)
        wires = [(pins["A"], pins["Y"]) for gate, pins in gates if gate == "WIRE"]
        chosen = allocate([gate for gate in gates if gate[0] != "WIRE"], cone, near, spares, trial_used)
        signal_net = {}
        for leaf_net, i in leaf_index.items():
            leaf = cone.leaves[leaf_net]
            signal_net[f"n_{i}"] = leaf[1] if leaf[0] == "net" else leaf_net
        return connect(chosen, wires, signal_net, register) + (cone,)

    def realize_table(table, nets, register, near, trial_used, tag):
        """Spare gates for a function of nets of the final netlist, given by its truth table."""
        size = len(nets)
        names = " ".join(f"n_{k}" for k in range(size))
        rows = ["".join(str((row >> k) & 1) for k in range(size)) + " 1" for row in range(1 << size) if table[row]]
        blif = f".model table\n.inputs {names}\n.outputs y\n.names {names} y\n" + "\n".join(rows) + "\n.end\n"
        gates = map_cone(blif, args.folder, tag)
        wires = [(pins["A"], pins["Y"]) for gate, pins in gates if gate == "WIRE"]
        cone = Cone(register, None)
        cone.leaves = {net: ("net", net, True) for net in nets}
        chosen = allocate([gate for gate in gates if gate[0] != "WIRE"], cone, near, spares, trial_used)
        signal_net = {f"n_{k}": net for k, net in enumerate(nets)}
        return connect(chosen, wires, signal_net, register) + (cone,)

    # An existing gate that drives only the register's D may serve with one or two of its inputs
    # moved, to nets that exist or that a few spares make.
    def rewire_options(target, root, index, leaf_nets):
        d_net = final.instances[target][1]["D"]
        want = new_values[root]

        # Gates whose output reaches the D pin alone, each with the path of gates on to it.
        paths = []
        stack = [(d_net, [])]
        while stack:
            net, path = stack.pop()
            driver = aliased.driver.get(net)
            if driver is None or aliased.is_register(driver[0]) or SPARE.match(driver[0]) or fanout[net] != 1:
                continue
            gate, gate_pin = driver
            paths.append((gate, gate_pin, path))
            if len(path) < 3:
                for pin, input_net in aliased.inputs(gate).items():
                    stack.append((input_net, [(gate, gate_pin, pin)] + path))

        def value_at_d(gate, gate_pin, path, trial):
            value = eval(functions[(final.instances[gate][0], gate_pin)], {}, trial) & MASK
            for upper, upper_pin, fed_pin in path:
                inputs = {pin: final_values[net] for pin, net in aliased.inputs(upper).items()}
                inputs[fed_pin] = value
                value = eval(functions[(final.instances[upper][0], upper_pin)], {}, inputs) & MASK
            return value

        values = []
        frontier = [root]
        seen = {root}
        for depth in range(6):
            following = []
            for net in frontier:
                driver_new = new.driver.get(net)
                if driver_new is None or new.is_register(driver_new[0]):
                    continue
                for input_net in new.inputs(driver_new[0]).values():
                    if input_net not in seen and input_net not in CONSTANTS:
                        seen.add(input_net)
                        following.append(input_net)
            frontier = following
        for net in seen - {root}:
            if informative(new_values[net]):
                values.append((net, True, new_values[net]))
                values.append((net, False, ~new_values[net] & MASK))
        options = []
        for gate, gate_pin, path in paths:
            inputs = aliased.inputs(gate)
            base = {pin: final_values[net] for pin, net in inputs.items()}
            pins = sorted(inputs)
            leaf_values = [(net, final_values[net]) for net in sorted(set(leaf_nets) | set(inputs.values()))
                           if net in final_values]

            # The nets two gates behind each input, for functions that rebuild part of the old logic.
            local = set(inputs.values())
            for net in list(local):
                driver_old = aliased.driver.get(net)
                if driver_old and not aliased.is_register(driver_old[0]):
                    for inner in aliased.inputs(driver_old[0]).values():
                        local.add(inner)
                        inner_driver = aliased.driver.get(inner)
                        if inner_driver and not aliased.is_register(inner_driver[0]):
                            local.update(aliased.inputs(inner_driver[0]).values())
            local |= {net for net in leaf_nets}
            local_values = []
            local_seen = set()
            for net in sorted(local):
                value = final_values.get(net)
                if value is None or value in (0, MASK) or value in local_seen or (~value & MASK) in local_seen:
                    continue
                local_seen.add(value)
                local_values.append((net, value))
            # The value that a pin needs where it matters, from the pin held at 0 and at 1.
            for pin in pins:
                trial = dict(base)
                trial[pin] = 0
                at_zero = value_at_d(gate, gate_pin, path, trial)
                trial[pin] = MASK
                at_one = value_at_d(gate, gate_pin, path, trial)
                good_zero = ~(at_zero ^ want) & MASK
                good_one = ~(at_one ^ want) & MASK
                if (good_zero | good_one) != MASK:
                    continue
                care = good_zero ^ good_one
                need = good_one & ~good_zero & MASK
                for key in index:
                    if (key ^ need) & care == 0:
                        options.append((gate, {pin: ("final", index[key])}))
                for net, polarity, value in values:
                    if (value ^ need) & care == 0:
                        options.append((gate, {pin: ("new", net, polarity)}))
                for i, (net_a, value_a) in enumerate(leaf_values):
                    for net_b, value_b in leaf_values[i + 1:]:
                        terms = [~value_a & ~value_b, value_a & ~value_b, ~value_a & value_b, value_a & value_b]
                        for table in range(1, 15):
                            value = 0
                            for row in range(4):
                                if (table >> row) & 1:
                                    value |= terms[row]
                            if (value ^ need) & care & MASK == 0:
                                options.append((gate, {pin: ("pair", table, net_a, net_b)}))
                # Functions of three or four of those nets, where the pin's need is consistent.
                found = len(options)
                for size in (3, 4, 5):
                    if len(path) > 1:
                        break
                    pool = leaf_values if size < 5 else local_values
                    if size == 5 and len(pool) > 30:
                        print(f"spare_map: {gate}/{pin}: {len(pool)} nets are too many for functions of five")
                        break
                    for group in itertools.combinations(range(len(pool)), size):
                        ones = 0
                        zeros = 0
                        table = []
                        for row in range(1 << size):
                            minterm = MASK
                            for bit, member in enumerate(group):
                                value = pool[member][1]
                                minterm &= value if (row >> bit) & 1 else ~value
                            hit_one = minterm & care & need
                            hit_zero = minterm & care & ~need
                            if hit_one and hit_zero:
                                break
                            table.append(1 if hit_one else 0 if hit_zero else None)
                        else:
                            # Rows that no pattern reached are open: both fills are tried, and the
                            # proof decides.
                            for fill in (0, 1):
                                options.append((gate, {pin: ("table", tuple(fill if v is None else v for v in table),
                                                             tuple(pool[m][0] for m in group))}))
            for first in range(len(pins)):
                for second in range(first + 1, len(pins)):
                    trial = dict(base)
                    for net_a, polarity_a, value_a in values:
                        trial[pins[first]] = value_a
                        for net_b, polarity_b, value_b in (values if not path else [(net_a, polarity_a, value_a)]):
                            trial[pins[second]] = value_b
                            if value_at_d(gate, gate_pin, path, trial) == want:
                                options.append((gate, {pins[first]: ("new", net_a, polarity_a),
                                                       pins[second]: ("new", net_b, polarity_b)}))

        rank = {"final": 0, "new": 1, "pair": 2, "table": 3}
        options.sort(key=lambda option: sum(rank[move[0]] + (len(move[2]) if move[0] == "table" else 0)
                                            for move in option[1].values()))
        # A few of each kind and size at each pin, so that larger functions are tried as well.
        kept = []
        count = collections.Counter()
        for gate, moves in options:
            kind = (gate, tuple(sorted((pin, move[0], len(move[2]) if move[0] == "table" else 0)
                                       for pin, move in moves.items())))
            count[kind] += 1
            if count[kind] <= 12:
                kept.append((gate, moves))
        return kept[:600]

    for register in args.changed:
        if register not in new.instances:
            raise SystemExit(f"spare_map: no register {register} in the new netlist")
        target = renames_back.get(register, register)
        if target not in final.instances:
            raise SystemExit(f"spare_map: no register {target} in the final netlist")
        root = new.instances[register][1]["D"]
        near = places[target]
        index = {}
        for key, nets in candidates.items():
            index[key] = min(nets, key=lambda n: distance(net_places.get(n, (1e9, 1e9)), near))
        tag = re.sub(r"\W", "_", register)
        banned = set()
        for attempt in range(8):
            # The whole cone on spares, and each way of moving inputs of the existing gate.
            plans = []
            trial_used = set(used)
            chosen, pins_here, out, cone = realize(root, False, register, index, near, banned, trial_used, tag)
            pins_here[target]["D"] = out
            if all(movable(inst, pin) for inst, pins in pins_here.items() for pin in pins
                   if not SPARE.match(inst) or pin != "Y"):
                plans.append((len(chosen), "cone", chosen, pins_here, trial_used, [cone]))
            leaf_nets = [leaf[1] for leaf in cone.leaves.values() if leaf[0] == "net"]
            for gate, moves in rewire_options(target, root, index, leaf_nets):
                trial_used = set(used)
                pins_here = collections.defaultdict(dict)
                chosen = []
                cones = []
                for pin, move in moves.items():
                    if move[0] == "final":
                        pins_here[gate][pin] = move[1]
                        continue
                    if move[0] in ("pair", "table"):
                        table, nets = ((tuple((move[1] >> row) & 1 for row in range(4)), (move[2], move[3]))
                                       if move[0] == "pair" else (move[1], move[2]))
                        part, part_pins, out, cone = realize_table(table, nets, register, near, trial_used,
                                                                   f"{tag}_{pin}")
                    else:
                        part, part_pins, out, cone = realize(move[1], not move[2], register, index, near, banned,
                                                             trial_used, f"{tag}_{pin}")
                    chosen += part
                    cones.append(cone)
                    for inst, pins in part_pins.items():
                        pins_here[inst].update(pins)
                    pins_here[gate][pin] = out
                if all(movable(inst, pin) for inst, pins in pins_here.items() for pin in pins
                       if not SPARE.match(inst) or pin != "Y"):
                    plans.append((len(chosen), f"rewire {gate}", chosen, pins_here, trial_used, cones))
            if not plans:
                raise SystemExit(f"spare_map: every way to patch {register} moves wiring above {args.top_layer}: "
                                 + "; ".join(refused[-3:]))
            plans.sort(key=lambda plan: (plan[0], sum(len(p) for p in plan[3].values())))
            for size, how, chosen, pins_here, trial_used, cones in plans:
                trial_pins = collections.defaultdict(dict, {k: dict(v) for k, v in final_pins.items()})
                for inst, pins in pins_here.items():
                    trial_pins[inst].update(pins)
                patched = patched_copy(final, renames, trial_pins, {})
                proved, note = prove(patched, new, patched.instances[register][1]["D"], root, functions,
                                     args.folder, tag)
                if proved:
                    break
                unproved.append(f"{register}: {how} with {size} gates ({note})")
            if proved:
                break
            # A leaf whose signature matched by chance is found by proving the leaves one by one.
            wrong = set()
            for cone in plans[0][5]:
                for net, leaf in cone.leaves.items():
                    if leaf[0] == "net" and leaf[2] is True and net in new.driver and \
                            not prove(aliased, new, leaf[1], net, functions, args.folder, "leaf")[0]:
                        wrong.add((net, leaf[2]))
            if not wrong:
                raise SystemExit(f"spare_map: no way to patch {register} is proved")
            banned |= wrong
        else:
            raise SystemExit(f"spare_map: the cone of {register} is not proved after 8 attempts")

        used = trial_used
        for inst, pins in pins_here.items():
            final_pins[inst].update(pins)
            for pin, net in pins.items():
                edits.append([inst, pin, net])

        # The same patch on the start's synthesized netlist, whose nets are found by signature.
        def start_net(net):
            if net.endswith("_y") and SPARE.match(net[:-2]) or net == tapped_scan:
                return net
            value = final_values[net]
            if value in start_index:
                return start_index[value]
            raise SystemExit(f"spare_map: no net of the start equals {net}")

        for gate, pins, spare, feeds in chosen:
            cell = final.instances[spare][0]
            start_added[spare] = (cell, {pin: start_net(net) for pin, net in pins_here[spare].items()})
            start_nets.add(f"{spare}_y")
            table_rows.append((spare, cell, gate, register,
                               ", ".join(f"{p}={n}" for p, n in sorted(pins_here[spare].items()))))
        for inst, pins in pins_here.items():
            if SPARE.match(inst) and inst != flop:
                continue
            for pin, net in pins.items():
                if inst == flop:
                    start_added[flop][1][pin] = start_net(net)
                else:
                    start_rewire.append((inst, pin, start_net(net)))
                    if inst != target:
                        table_rows.append((inst, final.instances[inst][0], "rewired", register, f"{pin}={net}"))
        taps = sorted({leaf[1] for cone in cones for leaf in cone.leaves.values() if leaf[0] == "net"})
        report.append(f"spare_map: {register}: {how}, {len(chosen)} spare gates, taps {' '.join(taps) or 'none'}; "
                      f"cone proved ({note})")

    # PROOF OF THE START'S PATCH
    rewired = collections.defaultdict(dict)
    for name, pin, net in start_rewire:
        rewired[name][pin] = net
    start_patched = patched_copy(start, {}, rewired, start_added)
    start_patched = patched_copy(start_patched, {flop: args.new_register}, {}, {})
    for register in args.changed:
        ok, note = prove(start_patched, new, start_patched.instances[register][1]["D"], new.instances[register][1]["D"],
                         functions, args.folder, "start_" + re.sub(r"\W", "_", register))
        if not ok:
            raise SystemExit(f"spare_map: the start's patch of {register} is not proved ({note})")
    write_start_netlist(args.netlist, args.start, start_rewire, start_added, start_nets)

    # OUTPUTS
    args.edits.write_text(json.dumps(edits, indent=1) + "\n")
    left = collections.Counter(kind.rstrip("01") for name, (g, kind, p) in spares.items()
                               if name not in used and kind != "flop")
    lines = [f".. Generated by scripts/spare_map.py from {args.final}; do not edit.", "",
             "Spare cells used", "----------------", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Spare", "     - Cell", "     - Plays", "     - Cone of", "     - Pins"]
    lines += ["   * - " + f"``{flop}``", "     - " + final.instances[flop][0], "     - register",
              "     - " + f"``{args.new_register}``", "     - D from its tie to the cone, QN also read by the cone"]
    for spare, cell, gate, register, pins in table_rows:
        lines += [f"   * - ``{spare}``", f"     - {cell}", f"     - {gate}", f"     - ``{register}``", f"     - {pins}"]
    lines += ["", "Spare cells left", "----------------", "",
              ".. list-table::", "   :header-rows: 1", "", "   * - Kind", "     - Left"]
    flops_left = len(flops) - 1
    for kind, count in sorted(left.items()):
        lines += [f"   * - {kind}", f"     - {count}"]
    lines += ["   * - flop", f"     - {flops_left}"]
    args.table.write_text("\n".join(lines) + "\n")
    for line in report:
        print(line)
    for line in sorted(set(refused)):
        print(f"spare_map: refused {line}")
    for line in unproved:
        print(f"spare_map: not proved, so not taken: {line}")
    print(f"spare_map: flop {flop} ({group}) takes {args.new_register}; {len(used)} spare gates used, "
          f"{sum(left.values())} gates and {flops_left} flops left")


if __name__ == "__main__":
    sys.exit(main())
