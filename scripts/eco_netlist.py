#!/usr/bin/env python3
import argparse
import collections
import gzip
import hashlib
import pathlib
import random
import re
import subprocess
import sys
import tempfile

# NETLISTS

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
KEYWORDS = {"module", "input", "output", "wire", "assign", "inout", "reg"}
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)(?:,|\s*$)", re.S)
CONSTANTS = {"1'h0": "0", "1'h1": "1", "1'b0": "0", "1'b1": "1"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")


# Names as the layout database keeps them: an escaped identifier keeps its brackets escaped, so that
# they are not read as a bus index.
def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return name


def read_netlist(path):
    instances = {}
    for match in INSTANCE.finditer(path.read_text()):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins = {pin: unescape(net) for pin, net in CONNECTION.findall(body)}
        instances[unescape(name)] = (cell, pins)
    if not instances:
        raise SystemExit(f"eco_netlist: no instances read from {path}")
    return instances


def read_outputs(lef_files):
    outputs = collections.defaultdict(set)
    for path in lef_files:
        macro = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro and pin:
                outputs[macro].add(pin)
    return outputs


# Inputs that a cell's function treats alike are sorted: every input of AND, OR, XOR and the
# majority and adder cells, and in AND-OR and OR-AND cells the inputs of one term and the terms.
def symmetric_terms(function, keys):
    if re.match(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|FA)\d*$", function):
        return ",".join(sorted(keys.values()))
    if re.match(r"^(AO|OA|AOI|OAI)\d+$", function):
        groups = collections.defaultdict(list)
        for pin, key in keys.items():
            groups[pin.rstrip("0123456789")].append(key)
        return ",".join(sorted("(" + ",".join(sorted(group)) + ")" for group in groups.values()))
    return ",".join(f"{pin}={key}" for pin, key in sorted(keys.items()))


def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as file:
            cell = None
            pin = None
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = "-1" if text.strip() == "1" else text
                    functions[(cell, pin)] = compile(text, f"{cell}.{pin}", "eval")
    return functions


class Netlist:
    def __init__(self, path, outputs):
        self.instances = read_netlist(path)
        self.outputs = outputs
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in outputs:
                raise SystemExit(f"eco_netlist: cell {cell} of {name} is in no LEF")
            for pin, net in pins.items():
                if pin in outputs[cell]:
                    self.driver[net] = (name, pin)
        self.memo = {}

    def inputs(self, name):
        cell, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if pin not in self.outputs[cell]}

    def is_register(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    # A net's key describes the logic that drives it down to registers, macros and ports, with
    # buffers taken out and drive strength and threshold voltage ignored, so that equal keys in two
    # netlists mean equal functions of equally named registers.
    def key(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            if top in CONSTANTS:
                self.memo[top] = "const:" + CONSTANTS[top]
                stack.pop()
                continue
            if top not in self.driver:
                self.memo[top] = "port:" + top
                stack.pop()
                continue
            name, pin = self.driver[top]
            cell = self.instances[name][0]
            if self.is_register(name):
                self.memo[top] = f"register:{name}:{pin}"
                stack.pop()
                continue
            inputs = self.inputs(name)
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if cell.startswith("BUF") and len(inputs) == 1:
                self.memo[top] = self.memo[next(iter(inputs.values()))]
            else:
                function = re.sub(r"x\d+(p\d+)?f?_ASAP7_75t_\w+$", "", cell)
                text = f"{function}.{pin}(" + symmetric_terms(function, {p: self.memo[n] for p, n in inputs.items()}) + ")"
                self.memo[top] = "logic:" + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


# SIGNATURES
# Random values on registers, macro outputs and ports, the same for equal names in both netlists,
# give each net a signature. The new logic reuses a net of the start whose signature it shares,
# and the equivalence check of the patched layout then proves every reuse.
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def leaf_value(text):
    return random.Random(text).getrandbits(PATTERNS)


def simulate(netlist, functions):
    values = {"1'h0": 0, "1'b0": 0, "1'h1": MASK, "1'b1": MASK}
    order = []
    pending = {}
    readers = collections.defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        if netlist.is_register(name):
            for pin, net in pins.items():
                if pin in netlist.outputs[cell]:
                    values[net] = leaf_value(f"{name}/{pin}")
            continue
        inputs = netlist.inputs(name)
        pending[name] = len(inputs)
        for net in inputs.values():
            readers[net].append(name)
    for name, (cell, pins) in netlist.instances.items():
        for net in netlist.inputs(name).values():
            if net not in netlist.driver and net not in values:
                values[net] = leaf_value(f"port/{net}")
    ready = [name for name, count in pending.items() if count == 0]
    for net in list(values):
        for reader in readers.get(net, ()):
            pending[reader] -= 1
            if pending[reader] == 0:
                ready.append(reader)
    while ready:
        name = ready.pop()
        cell, pins = netlist.instances[name]
        inputs = {pin: values[net] for pin, net in netlist.inputs(name).items()}
        for pin, net in pins.items():
            if pin not in netlist.outputs[cell]:
                continue
            if (cell, pin) not in functions:
                raise SystemExit(f"eco_netlist: no function for {cell}/{pin}")
            values[net] = eval(functions[(cell, pin)], {}, inputs) & MASK
            for reader in readers.get(net, ()):
                pending[reader] -= 1
                if pending[reader] == 0:
                    ready.append(reader)
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        raise SystemExit(f"eco_netlist: {len(stuck)} cells not reached, a loop or an undriven net ({stuck[0]})")
    return values


def informative(value):
    ones = bin(value).count("1")
    return PATTERNS // 64 <= ones <= PATTERNS - PATTERNS // 64


# PATCH

def unit_of(name):
    return name.rsplit(".", 1)[0] + "." if "." in name else ""


def build_patch(start, final, new, changed, start_values, new_values, rejected):
    final_nets = set()
    for cell, pins in final.instances.values():
        final_nets.update(pins.values())

    # Nets of the start that the new logic may reuse, by key and by signature
    reusable = {}
    by_signature = {}
    for net in start.driver:
        if net in final_nets:
            reusable.setdefault(start.key(net), net)
            if informative(start_values[net]):
                by_signature.setdefault(start_values[net], net)
    reused_count = {"structure": set(), "signature": set()}
    signature_uses = {}

    new_registers = sorted(n for n in new.instances if new.is_register(n) and n not in start.instances)
    for name in changed:
        if name not in new.instances or name not in final.instances:
            raise SystemExit(f"eco_netlist: changed register {name} is not in both netlists")
    targets = new_registers + list(changed)

    cells = {}
    nets = {}
    connections = []
    rewire = []

    def reused(net):
        key = new.key(net)
        if key in reusable:
            reused_count["structure"].add(net)
            return reusable[key]
        if new_values[net] in by_signature and net not in rejected:
            reused_count["signature"].add(net)
            signature_uses[net] = by_signature[new_values[net]]
            return signature_uses[net]
        return None

    def new_net(net):
        if net not in nets:
            name = new.driver[net][0]
            nets[net] = f"{unit_of(name)}eco_net_{len(nets)}"
        return nets[net]

    def net_for(net):
        if net in CONSTANTS:
            return net
        if net in nets:
            return nets[net]
        old = reused(net)
        if old is not None:
            return old
        if net not in new.driver:
            if net not in final_nets:
                raise SystemExit(f"eco_netlist: port net {net} has no counterpart")
            return net
        name, pin = new.driver[net]
        if new.is_register(name) and name not in new_registers:
            raise SystemExit(f"eco_netlist: register output {name}/{pin} has no counterpart")
        target = new_net(net)
        if not new.is_register(name) and name not in cells:
            copy_cell(name)
        return target

    # An output of a copied cell whose signal the start already has is left open, so that no net of
    # the start gets a second driver (a full adder copied for its carry, say, keeps its sum open).
    def copy_cell(name):
        cell, pins = new.instances[name]
        local = name.rsplit(".", 1)[-1].strip("_")
        cells[name] = (f"{unit_of(name)}eco_{local}", cell)
        for pin, net in pins.items():
            if pin in new.outputs[cell]:
                if net in nets or reused(net) is None:
                    connections.append((cells[name][0], pin, new_net(net)))
            else:
                connections.append((cells[name][0], pin, net_for(net)))

    for name in new_registers:
        cell, pins = new.instances[name]
        cells[name] = (name, cell)
    for name in targets:
        for pin, net in new.inputs(name).items():
            if pin == "CLK":
                continue
            target = net_for(net)
            if name in new_registers:
                connections.append((name, pin, target))
            else:
                rewire.append((name, pin, target))
        if name in new_registers:
            for pin in new.outputs[new.instances[name][0]]:
                if pin in new.instances[name][1]:
                    connections.append((name, pin, net_for(new.instances[name][1][pin])))

    # Registers of the start on the same clock as each new register, from the same gate
    by_clock = collections.defaultdict(list)
    for name, (cell, pins) in new.instances.items():
        if "CLK" in pins and new.is_register(name) and name in final.instances:
            by_clock[new.key(pins["CLK"])].append(name)
    siblings = {}
    for name in new_registers:
        siblings[name] = sorted(by_clock[new.key(new.instances[name][1]["CLK"])])
        if not siblings[name]:
            raise SystemExit(f"eco_netlist: no register of release 1.0 shares the clock of {name}")
    print("eco_netlist: nets reused by structure {structure}, by signature {signature}".format(
        structure=len(reused_count["structure"]), signature=len(reused_count["signature"] - reused_count["structure"])))
    return new_registers, cells, nets, connections, rewire, siblings, signature_uses


# PROOF OF THE REUSED NETS
# Random values rarely reach the corners where two functions part, such as a sum of exactly
# -32768, so each net reused by its signature is proved equal to the new one by ABC's cec, on the
# two cones down to registers, macros and ports. A pair that is not proved is not reused.
def write_cones(path, netlist, pairs, side, functions, leaves):
    lines = []
    names = {}
    cells = []
    seen = set()
    stack = [net for net in pairs]

    def name_of(net):
        if net in CONSTANTS:
            return f"const_{CONSTANTS[net]}"
        driver = netlist.driver.get(net)
        if driver is None or netlist.is_register(driver[0]):
            key = f"{driver[0]}/{driver[1]}" if driver else f"port/{net}"
            return leaves.setdefault(key, f"leaf_{len(leaves)}")
        return names.setdefault(net, f"{side}_{len(names)}")

    while stack:
        net = stack.pop()
        if net in seen or net in CONSTANTS:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or netlist.is_register(driver[0]):
            name_of(net)
            continue
        inst, pin = driver
        cells.append((inst, pin, net))
        stack.extend(netlist.inputs(inst).values())

    for inst, pin, net in cells:
        cell = netlist.instances[inst][0]
        inputs = sorted(netlist.inputs(inst).items())
        rows = []
        for row in range(1 << len(inputs)):
            values = {p: (row >> k) & 1 for k, (p, _) in enumerate(inputs)}
            if eval(functions[(cell, pin)], {}, values) & 1:
                rows.append("".join(str(values[p]) for p, _ in inputs) + " 1")
        lines.append(".names " + " ".join(name_of(n) for _, n in inputs) + " " + name_of(net))
        lines.extend(rows)
    outputs = [f"out_{index}" for index in range(len(pairs))]
    for index, net in enumerate(pairs):
        lines.append(f".names {name_of(net)} {outputs[index]}")
        lines.append("1 1")
    lines.append(".names const_0")
    lines.append(".names const_1")
    lines.append(" 1")
    return outputs, lines


def prove_pairs(start, new, uses, functions, folder):
    if not uses:
        return set()
    pending = sorted(uses)
    failed = set()
    while pending:
        leaves = {}
        outputs, old_lines = write_cones(None, start, [uses[net] for net in pending], "old", functions, leaves)
        _, new_lines = write_cones(None, new, pending, "new", functions, leaves)
        inputs = " ".join(sorted(leaves.values()))
        for side, body in (("old", old_lines), ("new", new_lines)):
            (folder / f"{side}.blif").write_text(
                f".model {side}\n.inputs {inputs}\n.outputs {' '.join(outputs)}\n" + "\n".join(body) + "\n.end\n")
        result = subprocess.run(["yosys-abc", "-c", "cec old.blif new.blif"], cwd=folder, capture_output=True,
                                text=True, timeout=600, check=False)
        text = result.stdout + result.stderr
        if "Networks are equivalent" in text:
            break
        found = re.search(r"Verification failed for at least \d+ outputs:\s*(.*)", text)
        if result.returncode != 0 or "NOT EQUIVALENT" not in text or not found:
            raise SystemExit(f"eco_netlist: the proof of the reused nets did not end: {text.strip()[-300:]}")
        wrong = {pending[int(name[4:])] for name in found.group(1).split() if name.startswith("out_")}
        if not wrong:
            raise SystemExit(f"eco_netlist: unparsed proof result: {found.group(0)}")
        failed |= wrong
        pending = [net for net in pending if net not in wrong]
    return failed


# OUTPUT

def braced(items):
    return "{" + " ".join("{" + " ".join("{" + str(i) + "}" for i in item) + "}" for item in items) + "}"


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", name) or name in CONSTANTS:
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


# The start's synthesized netlist with the same new cells and connections: the reference that the
# patched layout is proved against, and that is proved against the changed RTL.
def write_netlist(path, start_path, start, new, new_registers, cells, nets, connections, rewire):
    text = start_path.read_text()
    start_nets = {}
    for net in start.driver:
        start_nets.setdefault(start.key(net), net)
    for name, pin, net in rewire:
        pattern = re.compile(r"(^\s*\w+\s+" + re.escape(verilog_name(name).strip()) + r"\s*\((?:.*?))(\.%s\()([^()]*?)(\))" % pin,
                             re.M | re.S)
        text, count = pattern.subn(lambda match: match.group(1) + match.group(2) + verilog_name(net) + match.group(4),
                                   text, count=1)
        if count != 1:
            raise SystemExit(f"eco_netlist: pin {pin} of {name} not found in {start_path}")
    pins_of = collections.defaultdict(list)
    for inst, pin, net in connections:
        pins_of[inst].append((pin, net))
    for name in new_registers:
        clock_net = new.instances[name][1]["CLK"]
        clock = start_nets.get(new.key(clock_net), None if clock_net in new.driver else clock_net)
        if clock is None:
            raise SystemExit(f"eco_netlist: no clock of the start for {name}")
        pins_of[name].append(("CLK", clock))
    # Wires are declared ahead of the cells, where the start declares its own.
    declarations = "".join(f"  wire {verilog_name(net)};\n" for net in sorted(nets.values()))
    first_cell = re.search(r"^\s*(?!wire\b|input\b|output\b|inout\b|assign\b|module\b)\w+\s+\S+\s*\(", text, re.M)
    text = text[:first_cell.start()] + declarations + text[first_cell.start():]
    added = []
    for source in sorted(cells):
        inst, cell = cells[source]
        connections_text = ",\n".join(f"    .{pin}({verilog_name(net)})" for pin, net in pins_of[inst])
        added.append(f"  {cell} {verilog_name(inst)} (\n{connections_text}\n  );")
    end = text.rindex("endmodule")
    path.write_text(text[:end] + "\n".join(added) + "\n" + text[end:])


def write_tcl(path, new_registers, cells, nets, connections, rewire, siblings):
    lines = ["# Generated by scripts/eco_netlist.py; do not edit."]
    lines.append("set eco_registers " + braced([(n, cells[n][1]) for n in new_registers]))
    lines.append("set eco_cells " + braced([cells[n] for n in sorted(cells) if n not in new_registers]))
    lines.append("set eco_nets " + braced([(n,) for n in sorted(nets.values())]))
    lines.append("set eco_connections " + braced(connections))
    lines.append("set eco_rewire " + braced(rewire))
    lines.append("set eco_clock_siblings " + braced([(n, *siblings[n]) for n in new_registers]))
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="New cells and connections that take a placed netlist to a resynthesized one.")
    parser.add_argument("--start", type=pathlib.Path, required=True, help="synthesized netlist of the start")
    parser.add_argument("--final", type=pathlib.Path, required=True, help="final netlist of the start")
    parser.add_argument("--new", type=pathlib.Path, required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--liberty", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--changed", action="append", default=[], help="register whose function changes")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="Tcl lists for the layout's ECO stage")
    parser.add_argument("--netlist", type=pathlib.Path, help="also write the start's synthesized netlist with the patch")
    args = parser.parse_args()

    outputs = read_outputs(args.lef)
    start = Netlist(args.start, outputs)
    final = Netlist(args.final, outputs)
    new = Netlist(args.new, outputs)
    functions = read_functions(args.liberty)
    start_values = simulate(start, functions)
    new_values = simulate(new, functions)
    rejected = set()
    with tempfile.TemporaryDirectory() as folder:
        while True:
            new_registers, cells, nets, connections, rewire, siblings, uses = build_patch(
                start, final, new, args.changed, start_values, new_values, rejected)
            failed = prove_pairs(start, new, uses, functions, pathlib.Path(folder))
            if not failed:
                break
            rejected |= failed
            print(f"eco_netlist: {len(failed)} nets with equal signatures differ, built anew")
    write_tcl(args.out, new_registers, cells, nets, connections, rewire, siblings)
    if args.netlist:
        write_netlist(args.netlist, args.start, start, new, new_registers, cells, nets, connections, rewire)

    kinds = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", cells[n][1]) for n in cells)
    units = collections.Counter(unit_of(n).rstrip(".") or "top" for n in cells)
    print(f"eco_netlist: {len(cells)} cells ({len(new_registers)} registers), {len(nets)} nets, "
          f"{len(rewire)} pins rewired")
    print("eco_netlist: by unit " + ", ".join(f"{u} {c}" for u, c in sorted(units.items())))
    print("eco_netlist: by kind " + ", ".join(f"{k} {c}" for k, c in sorted(kinds.items())))


if __name__ == "__main__":
    sys.exit(main())
