#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import os
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
DEFAULT_PLATFORM = "/opt/orfs/flow/platforms/asap7"
SCAN_ENABLE = "scan_en"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_DATA_PIN = "SI"
SCAN_ENABLE_PIN = "SE"
EXTRA_CYCLES = 16
HALF_PERIOD_NS = 5          # shift runs at 100 MHz
PATTERN_SEED = 1
BUILD_SECONDS = 1800
RUN_SECONDS = 600

VT_LIBRARIES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


class CheckError(Exception):
    pass


# LIBERTY

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(text):
    return TOKEN.findall(text.replace("\\\r\n", " ").replace("\\\n", " "))


def parse_group(tokens, position):
    # The position is just past the opening brace; returns the group body and the position past its end.
    body = {"attributes": {}, "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return body, position + 1
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[position + 2].strip('"')
            body["attributes"][name] = value
            position += 3
        elif following == "(":
            end = tokens.index(")", position + 2)
            arguments = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group, position = parse_group(tokens, position + 1)
                group["type"] = name
                group["arguments"] = arguments
                body["groups"].append(group)
            else:
                body["attributes"][name] = arguments
        else:
            raise CheckError(f"unreadable Liberty text near '{name} {following}'")
    raise CheckError("a Liberty group is not closed")


def braced_block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise CheckError("a Liberty cell is not closed")


def liberty_files(platform, masters):
    files = []
    for vt in sorted({match.group(1) for match in
                      (re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master) for master in masters) if match}):
        found = sorted(pathlib.Path(platform, "lib", "NLDM").glob(f"asap7sc7p5t_*_{VT_LIBRARIES[vt]}_SS_nldm_*.lib*"))
        if not found:
            raise CheckError(f"no {VT_LIBRARIES[vt]} Liberty files in {platform}/lib/NLDM")
        files += found
    return files


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            block = braced_block(text, match.end() - 1)
            body, _ = parse_group(liberty_tokens(block) + ["}"], 0)
            cells[name] = body
    return cells


# EXPRESSIONS
# Liberty order of binding: inversion, then XOR, then AND, then OR.

EXPRESSION_TOKEN = re.compile(r"[A-Za-z_]\w*|[01]|[()!'^*&+|]")


def parse_expression(text):
    tokens = EXPRESSION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"unreadable Liberty function '{text}'")

    def operand_starts(index):
        return index < len(tokens) and (tokens[index] in ("(", "!", "0", "1") or re.match(r"[A-Za-z_]", tokens[index]))

    def parse_or(index):
        node, index = parse_and(index)
        while index < len(tokens) and tokens[index] in ("+", "|"):
            right, index = parse_and(index + 1)
            node = ("or", node, right)
        return node, index

    def parse_and(index):
        node, index = parse_xor(index)
        while index < len(tokens):
            if tokens[index] in ("*", "&"):
                right, index = parse_xor(index + 1)
            elif operand_starts(index):
                right, index = parse_xor(index)
            else:
                break
            node = ("and", node, right)
        return node, index

    def parse_xor(index):
        node, index = parse_unary(index)
        while index < len(tokens) and tokens[index] == "^":
            right, index = parse_unary(index + 1)
            node = ("xor", node, right)
        return node, index

    def parse_unary(index):
        if index >= len(tokens):
            raise CheckError(f"Liberty function '{text}' ends early")
        token = tokens[index]
        if token == "!":
            node, index = parse_unary(index + 1)
            node = ("not", node)
        elif token == "(":
            node, index = parse_or(index + 1)
            if index >= len(tokens) or tokens[index] != ")":
                raise CheckError(f"unbalanced Liberty function '{text}'")
            index += 1
        elif token in ("0", "1"):
            node, index = ("const", int(token)), index + 1
        elif re.match(r"[A-Za-z_]", token):
            node, index = ("pin", token), index + 1
        else:
            raise CheckError(f"unexpected '{token}' in Liberty function '{text}'")
        while index < len(tokens) and tokens[index] == "'":
            node, index = ("not", node), index + 1
        return node, index

    node, index = parse_or(0)
    if index != len(tokens):
        raise CheckError(f"unreadable Liberty function '{text}'")
    return node


def to_verilog(node):
    kind = node[0]
    if kind == "pin":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{to_verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(node[1])} {operator} {to_verilog(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# CELL MODELS

class Cell:
    def __init__(self, name, body):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.internal = {}
        self.flop = None
        self.table = None
        for group in body["groups"]:
            if group["type"] == "pin":
                pin = group["arguments"][0]
                direction = group["attributes"].get("direction")
                function = group["attributes"].get("function") or group["attributes"].get("state_function")
                if direction == "input":
                    self.inputs.append(pin)
                elif direction == "output":
                    if function is None:
                        raise CheckError(f"{name}: output {pin} has no function")
                    self.outputs[pin] = parse_expression(function)
                elif direction == "internal":
                    self.internal[pin] = group["attributes"].get("internal_node", pin)
                else:
                    raise CheckError(f"{name}: pin {pin} has direction {direction}")
            elif group["type"] == "ff":
                if self.flop is not None:
                    raise CheckError(f"{name}: more than one ff group")
                attributes = group["attributes"]
                if "clear" in attributes or "preset" in attributes:
                    raise CheckError(f"{name}: flops with clear or preset are not modelled")
                state, inverse = (group["arguments"] + [None])[:2]
                self.flop = {"state": state, "inverse": inverse,
                             "clock": parse_expression(attributes["clocked_on"]),
                             "next": parse_expression(attributes["next_state"])}
            elif group["type"] == "statetable":
                self.table = {"inputs": group["arguments"][0].split(), "states": group["arguments"][1].split(),
                              "rows": [row.split(":") for row in group["attributes"]["table"].split(",")]}
            elif group["type"] in ("latch", "latch_bank", "ff_bank", "bus", "bundle"):
                raise CheckError(f"{name}: {group['type']} groups are not modelled")

    def is_scan_flop(self):
        return self.flop is not None and SCAN_DATA_PIN in self.inputs and SCAN_ENABLE_PIN in self.inputs

    def transfer(self):
        # 0 for a buffer, 1 for an inverter, None for any other cell.
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.flop or self.table:
            return None
        pin = self.inputs[0]
        output = next(iter(self.outputs.values()))
        values = [evaluate(output, {pin: value}) for value in (0, 1)]
        return {(0, 1): 0, (1, 0): 1}.get(tuple(values))

    def shift_inversion(self, output):
        # The flop's output against its scan input, with the scan enable high and any D.
        inversions = set()
        for data in (0, 1):
            for scan in (0, 1):
                values = {pin: 0 for pin in self.inputs}
                values.update({SCAN_ENABLE_PIN: 1, SCAN_DATA_PIN: scan, "D": data})
                state = evaluate(self.flop["next"], values)
                values[self.flop["state"]] = state
                if self.flop["inverse"]:
                    values[self.flop["inverse"]] = 1 - state
                inversions.add(evaluate(self.outputs[output], values) ^ scan)
        if len(inversions) != 1:
            raise CheckError(f"{self.name}: {output} does not follow {SCAN_DATA_PIN} in shift mode")
        return inversions.pop()

    def model(self):
        ports = [f"  input  logic {pin}" for pin in self.inputs] + [f"  output logic {pin}" for pin in self.outputs]
        lines = [f"module {self.name} (", ",\n".join(ports), ");"]
        if self.flop:
            clock = self.flop["clock"]
            if clock[0] == "pin":
                event = f"posedge {clock[1]}"
            elif clock[0] == "not" and clock[1][0] == "pin":
                event = f"negedge {clock[1][1]}"
            else:
                raise CheckError(f"{self.name}: clocked_on {to_verilog(clock)} is not modelled")
            state, inverse = self.flop["state"], self.flop["inverse"]
            lines.append(f"  logic {state};")
            if inverse:
                lines += [f"  logic {inverse};", f"  assign {inverse} = ~{state};"]
            lines.append(f"  always_ff @({event}) {state} <= {to_verilog(self.flop['next'])};")
        if self.table:
            lines += self.table_model()
        for pin, function in self.outputs.items():
            lines.append(f"  assign {pin} = {to_verilog(function)};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def table_model(self):
        # Level-sensitive tables only, as in the clock gates: each row sets the state or keeps it.
        inputs, states = self.table["inputs"], self.table["states"]
        if len(states) != 1:
            raise CheckError(f"{self.name}: statetable with {len(states)} states is not modelled")
        state = states[0]
        lines = [f"  logic {state};", "  always_latch begin"]
        keyword = "if"
        for row in self.table["rows"]:
            if len(row) != 3:
                raise CheckError(f"{self.name}: unreadable statetable row {':'.join(row)}")
            levels, current, following = (part.split() for part in row)
            if len(levels) != len(inputs) or current != ["-"] or len(following) != 1:
                raise CheckError(f"{self.name}: statetable row {':'.join(row)} is not modelled")
            terms = []
            for pin, level in zip(inputs, levels):
                if level in ("L", "H"):
                    terms.append(f"{pin} == 1'b{int(level == 'H')}")
                elif level != "-":
                    raise CheckError(f"{self.name}: statetable level {level} is not modelled")
            condition = " && ".join(terms) or "1'b1"
            if following[0] in ("L", "H"):
                lines.append(f"    {keyword} ({condition}) {state} = 1'b{int(following[0] == 'H')};")
            elif following[0] == "N":
                lines.append(f"    {keyword} ({condition}) begin")
                lines.append("    end")
            else:
                raise CheckError(f"{self.name}: statetable value {following[0]} is not modelled")
            keyword = "else if"
        lines.append("  end")
        return lines


# NETLIST

NAME = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?"


def split_nets(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        return [part.strip() for part in text.strip("{}").split(",")]
    return [text]


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if module is None:
        raise CheckError(f"{path} has no module {top}")
    ports = {}
    instances = []
    aliases = []
    statements = module.group(1).split(";")[1:]
    connection = re.compile(rf"\.(\w+)\s*\(\s*(\{{[^}}]*\}}|{NAME}|[^()]*?)\s*\)")
    for statement in statements:
        words = statement.split()
        if not words or words[0] == "wire":
            continue
        if words[0] in ("input", "output", "inout"):
            declaration = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            width = abs(int(declaration.group(2)) - int(declaration.group(3))) + 1 if declaration.group(2) else 0
            for name in declaration.group(4).split(","):
                ports[name.strip()] = (declaration.group(1), width)
            continue
        if words[0] == "assign":
            assignment = re.match(rf"\s*assign\s+({NAME})\s*=\s*({NAME}|\d+'b[01])\s*$", statement)
            if assignment is None:
                raise CheckError(f"unreadable assignment: {statement.strip()[:80]}")
            aliases.append((assignment.group(1), assignment.group(2)))
            continue
        instance = re.match(rf"\s*(\w+)\s+({NAME})\s*\((.*)\)\s*$", statement, re.S)
        if instance is None:
            raise CheckError(f"unreadable netlist statement: {' '.join(words)[:80]}")
        master, name, body = instance.groups()
        pins = {pin: split_nets(nets) for pin, nets in connection.findall(body)}
        if not pins and body.strip():
            raise CheckError(f"unreadable connections of {name}")
        instances.append((master, name, pins, statement.strip()))
    return ports, instances, aliases


# CHAINS

def macro_outputs(model):
    return set(re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", model.read_text()))


class Design:
    def __init__(self, ports, instances, aliases, cells, macro_models):
        self.ports = ports
        self.aliases = aliases
        self.cells = cells
        self.masters = {}
        self.pins = {}
        self.buses = {}
        self.statements = {}
        self.inputs = {}
        self.drivers = {}
        self.readers = collections.defaultdict(list)
        outputs_of = {master: macro_outputs(model) for master, model in macro_models.items()}
        for master, name, pins, statement in instances:
            self.masters[name] = master
            self.buses[name] = pins
            self.pins[name] = {pin: nets[0] for pin, nets in pins.items() if len(nets) == 1}
            self.statements[name] = statement
            cell = cells.get(master)
            outputs = set(cell.outputs) if cell else outputs_of[master]
            self.inputs[name] = {pin: nets for pin, nets in pins.items() if pin not in outputs}
            for pin in outputs:
                for net in pins.get(pin, []):
                    self.drivers[net] = name
            if cell is None:
                continue
            for pin in cell.inputs:
                if len(pins.get(pin, [])) == 1:
                    self.readers[pins[pin][0]].append((name, pin))
        for target, source in aliases:
            self.readers[source].append(("port", target))

    def flops(self):
        return {name for name, master in self.masters.items()
                if master in self.cells and self.cells[master].flop is not None}

    def endpoints(self, net):
        # Scan inputs and scan outputs reached from a net through buffers and inverters.
        found = []
        waiting = [(net, 0)]
        seen = set()
        while waiting:
            net, inversions = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(rf"{SCAN_OUT}\[\d+\]", net):
                found.append(("port", net, inversions))
            for name, pin in self.readers.get(net, []):
                if name == "port":
                    if pin.startswith(f"{SCAN_OUT}["):
                        found.append(("port", pin, inversions))
                    continue
                cell = self.cells[self.masters[name]]
                if cell.is_scan_flop() and pin == SCAN_DATA_PIN:
                    found.append(("flop", name, inversions))
                    continue
                transfer = cell.transfer()
                output = self.pins[name].get(next(iter(cell.outputs))) if transfer is not None else None
                if output is not None:
                    waiting.append((output, inversions + transfer))
        return found

    def trace(self, chain):
        flops = []
        inversions = 0
        start = f"{SCAN_IN}[{chain}]"
        reached = self.endpoints(start)
        while True:
            if len(reached) != 1:
                where = flops[-1] if flops else start
                raise CheckError(f"chain {chain}: {where} reaches {len(reached)} scan inputs or outputs, not one")
            kind, name, path_inversions = reached[0]
            inversions += path_inversions
            if kind == "port":
                if name != f"{SCAN_OUT}[{chain}]":
                    raise CheckError(f"chain {chain} ends at {name}")
                return flops, inversions
            if name in flops:
                raise CheckError(f"chain {chain} loops at {name}")
            flops.append(name)
            cell = self.cells[self.masters[name]]
            reached = []
            for output in cell.outputs:
                net = self.pins[name].get(output)
                if net is None:
                    continue
                stage = cell.shift_inversion(output)
                reached += [(target_kind, target, count + stage)
                            for target_kind, target, count in self.endpoints(net)]

    def shift_cone(self):
        # Every cell that drives a clock, scan input or scan enable of a flop, or a scan output. The
        # other inputs of the scan flops matter only when their scan enable is low, and are tied low.
        flops = self.flops()
        kept = set(flops)
        # A scan output is driven by a cell (a port buffer) or through an assignment.
        waiting = [f"{SCAN_OUT}[{bit}]" for bit in range(self.ports[SCAN_OUT][1])]
        waiting += [source for target, source in self.aliases if target.startswith(f"{SCAN_OUT}[")]
        tied = {}
        for flop in flops:
            cell = self.cells[self.masters[flop]]
            wanted = set(cell.inputs)
            if cell.is_scan_flop():
                wanted = self.clock_pins(cell) | {SCAN_DATA_PIN, SCAN_ENABLE_PIN}
                tied[flop] = [pin for pin in cell.inputs if pin not in wanted]
            for pin in wanted:
                waiting += self.inputs[flop].get(pin, [])
        seen = set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None or driver in kept:
                continue
            kept.add(driver)
            for nets in self.inputs[driver].values():
                waiting += nets
        return kept, tied

    def clock_pins(self, cell):
        clock = cell.flop["clock"]
        while clock[0] == "not":
            clock = clock[1]
        if clock[0] != "pin":
            raise CheckError(f"{cell.name}: clocked_on {to_verilog(cell.flop['clock'])} is not modelled")
        return {clock[1]}

    def write(self, path, top, kept, tied):
        port_bits = re.compile(rf"({'|'.join(re.escape(name) for name in self.ports)})(\[\d+\])?$")
        nets = set()
        lines = []
        for name in sorted(kept):
            statement = self.statements[name]
            for pin in tied.get(name, []):
                statement = re.sub(rf"\.{pin}\s*\([^()]*\)", f".{pin}(1'b0)", statement)
            lines.append(f"  {statement};")
            for pin, connected in self.buses[name].items():
                if pin not in tied.get(name, []):
                    nets.update(connected)
        for target, source in self.aliases:
            lines.append(f"  assign {target} = {source} ;")
            nets.add(source)
        declarations = [f"  {direction}{f' [{width - 1}:0]' if width else ''} {name};"
                        for name, (direction, width) in self.ports.items()]
        wires = [f"  wire {net} ;" for net in sorted(nets)
                 if net and not port_bits.match(net) and not re.match(r"\d+'b", net)]
        header = f"module {top} ({', '.join(self.ports)});"
        path.write_text("\n".join([header] + declarations + wires + lines + ["endmodule", ""]))


# SIMULATION

def bench_text(ports, top, clock, reset, reset_active_low, pattern_file, cycles, chains):
    lines = ["module scan_shift_bench;", ""]
    for name, (direction, width) in ports.items():
        vector = f" [{width - 1}:0]" if width else ""
        lines.append(f"  logic{vector} {name};")
    lines += ["", f"  logic [{chains - 1}:0] pattern [{cycles}];", "", f"  {top} dut (.*);", "",
              "  initial begin"]
    for name, (direction, width) in ports.items():
        if direction != "input" or name == SCAN_IN:
            continue
        if name == SCAN_ENABLE:
            value = "'1"
        elif name == reset:
            value = "'1" if reset_active_low else "'0"
        else:
            value = "'0"
        lines.append(f"    {name} = {value};")
    lines += [
        f"    $readmemh(\"{pattern_file}\", pattern);",
        f"    for (int k = 0; k < {cycles}; k++) begin",
        f"      {SCAN_IN} = pattern[k];",
        f"      #{HALF_PERIOD_NS - 1};",
        f"      $display(\"SHIFT %0d %h %h\", k, {SCAN_IN}, {SCAN_OUT});",
        f"      #1 {clock} = 1'b1;",
        f"      #{HALF_PERIOD_NS} {clock} = 1'b0;",
        "    end",
        "    $display(\"SHIFT END\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def make_pattern(chains, cycles):
    generator = random.Random(PATTERN_SEED)
    while True:
        pattern = [generator.getrandbits(chains) for _ in range(cycles)]
        # Each chain gets both values within the cycles that are compared, so a stuck output cannot pass.
        if all(len({(word >> chain) & 1 for word in pattern[:EXTRA_CYCLES]}) == 2 for chain in range(chains)):
            return pattern


def simulate(folder, sources, pattern, jobs):
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique",
               "-j", str(jobs), "--top-module", "scan_shift_bench", "-Mdir", str(folder / "obj"),
               "-o", "shift", "-CFLAGS", "-O1"] + [str(source) for source in sources]
    with open(folder / "build.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS, check=False)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CheckError(f"the simulation did not build: {error}")
    if result.returncode != 0:
        tail = (folder / "build.log").read_text().splitlines()[-5:]
        raise CheckError("the simulation did not build: " + " | ".join(tail))
    try:
        result = subprocess.run([str(folder / "obj" / "shift"), "+verilator+rand+reset+2", "+verilator+seed+1"],
                                capture_output=True, text=True, timeout=RUN_SECONDS, check=False)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"the simulation did not finish: {error}")
    (folder / "shift.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"the simulation exited with {result.returncode}")
    samples = {}
    for line in result.stdout.splitlines():
        match = re.match(r"SHIFT (\d+) ([0-9a-fA-F]+) ([0-9a-fA-F]+)$", line.strip())
        if match:
            samples[int(match.group(1))] = (int(match.group(2), 16), int(match.group(3), 16))
    if "SHIFT END" not in result.stdout or sorted(samples) != list(range(len(pattern))):
        raise CheckError(f"the simulation gave {len(samples)} of {len(pattern)} samples")
    for cycle, word in enumerate(pattern):
        if samples[cycle][0] != word:
            raise CheckError(f"cycle {cycle}: the bench drove {samples[cycle][0]:x}, not {word:x}")
    return [samples[cycle][1] for cycle in range(len(pattern))]


def compare(chain, length, inversions, pattern, outputs):
    def wrong_bits(delay):
        return sum(((outputs[cycle + delay] >> chain) & 1) != (((pattern[cycle] >> chain) & 1) ^ (inversions & 1))
                   for cycle in range(len(pattern) - delay))

    wrong = wrong_bits(length)
    if wrong == 0:
        return None
    seen = [delay for delay in range(1, len(pattern) - EXTRA_CYCLES + 1) if wrong_bits(delay) == 0]
    returned = f"it returns after {seen[0]} cycles" if seen else "it never returns"
    return (f"chain {chain}: {wrong} of {len(pattern) - length} bits differ after {length} cycles, "
            f"{returned}")


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of the stitched netlist.")
    parser.add_argument("netlist", nargs="?", type=pathlib.Path)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "checks" / "scan_shift")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", DEFAULT_PLATFORM))
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    netlist = arguments.netlist
    if netlist is None:
        flow = pathlib.Path(os.environ.get("FLOW_DIR", ROOT / "build" / "flow"))
        netlist = (flow if flow.is_absolute() else ROOT / flow) / "5_place.v"

    problems = []
    lengths = []
    try:
        design_file = json.loads((ROOT / "design.json").read_text())
        top = design_file["top"]
        clock = design_file["clocks"][0]["port"]
        reset = design_file["reset"]["port"]
        reset_active_low = design_file["reset"]["active"] == "low"
        if not netlist.is_file():
            raise CheckError(f"no netlist {netlist}")

        # NETLIST AND CELLS
        ports, instances, aliases = read_netlist(netlist, top)
        chains = ports.get(SCAN_IN, (None, 0))[1]
        if chains == 0 or ports.get(SCAN_OUT, (None, 0))[1] != chains:
            raise CheckError(f"{SCAN_IN} and {SCAN_OUT} are not buses of equal width")
        masters = {instance[0] for instance in instances}
        # The bench's own clock-gate model stays out, so that every standard cell follows its Liberty.
        macro_models = {master: ROOT / "tb" / "models" / f"{master}.sv" for master in masters
                        if (ROOT / "tb" / "models" / f"{master}.sv").is_file() and "_ASAP7_" not in master}
        standard = masters - set(macro_models)
        bodies = read_liberty(liberty_files(arguments.platform, standard), standard)
        missing = sorted(standard - set(bodies))
        if missing:
            raise CheckError(f"no model for {', '.join(missing[:5])}")
        cells = {name: Cell(name, body) for name, body in bodies.items()}
        design = Design(ports, instances, aliases, cells, macro_models)

        # TRACE
        traced = []
        for chain in range(chains):
            flops, inversions = design.trace(chain)
            traced.append((flops, inversions))
            lengths.append(len(flops))
            print(f"chain {chain}: {len(flops)} flops, {inversions} inverting stages "
                  f"({'odd' if inversions % 2 else 'even'})")
        on_chains = collections.Counter(flop for flops, _ in traced for flop in flops)
        all_flops = design.flops()
        plain = sorted(flop for flop in all_flops if not cells[design.masters[flop]].is_scan_flop())
        if plain:
            problems.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
        off_chain = sorted(all_flops - set(on_chains))
        if off_chain:
            problems.append(f"{len(off_chain)} flops are on no chain, such as {off_chain[0]}")
        if max(lengths) - min(lengths) > 1:
            problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")

        # SIMULATION
        folder = arguments.build
        folder.mkdir(parents=True, exist_ok=True)
        cycles = max(lengths) + EXTRA_CYCLES
        pattern = make_pattern(chains, cycles)
        (folder / "pattern.hex").write_text("".join(f"{word:0{(chains + 3) // 4}x}\n" for word in pattern))
        kept, tied = design.shift_cone()
        used = {design.masters[name] for name in kept}
        print(f"simulating {len(kept)} of {len(instances)} cells: the flops and all that drives their clocks, "
              f"scan inputs and scan enables")
        design.write(folder / "shift_netlist.v", top, kept, tied)
        (folder / "cells.sv").write_text("".join(cells[name].model() for name in sorted(used & set(cells))))
        (folder / "bench.sv").write_text(bench_text(ports, top, clock, reset, reset_active_low,
                                                    (folder / "pattern.hex").resolve(), cycles, chains))
        sources = ([folder / "cells.sv"] + [macro_models[name] for name in sorted(used & set(macro_models))]
                   + [folder / "shift_netlist.v", folder / "bench.sv"])
        outputs = simulate(folder, sources, pattern, arguments.jobs)
        for chain, (flops, inversions) in enumerate(traced):
            difference = compare(chain, len(flops), inversions, pattern, outputs)
            if difference:
                problems.append(difference)
    except (OSError, KeyError, ValueError, CheckError) as error:
        problems.append(str(error))

    for problem in problems:
        print(f"FAIL: {problem}")
    figure = f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops" if lengths else "no chains"
    print(f"CHECK scan_shift {'FAIL' if problems else 'PASS'} {figure}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
