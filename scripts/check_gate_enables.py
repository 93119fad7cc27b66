#!/usr/bin/env python3
"""Every clock gate's enable comes straight from a register, through buffers and inverters only."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w.$\[\]]+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PASSING = re.compile(r"^(INV|BUF|HB)")
REGISTER = re.compile(r"^(SDFH|DFFH|DFFL|SDFL)")
GATE = re.compile(r"^ICG")
KEYWORDS = {"module", "input", "output", "wire", "inout", "assign", "endmodule"}


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        pins = dict(CONNECTION.findall(body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = name
    return cells, drivers


def enable_source(net, cells, drivers):
    """The register that drives the net, or a description of the first other driver."""
    path = []
    for _ in range(16):
        name = drivers.get(net)
        if name is None:
            return None, f"net {net} has no cell driver"
        master, pins = cells[name]
        if REGISTER.match(master):
            return name, ""
        if not PASSING.match(master) or "A" not in pins:
            return None, f"{master} {name}" + (f" after {' '.join(path)}" if path else "")
        path.append(master)
        net = pins["A"]
    return None, f"a chain of more than 16 buffers from {net}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    gates = sorted(name for name, (master, _) in cells.items() if GATE.match(master))
    if not gates:
        print(f"CHECK gate_enables FAIL no clock gate found in {args.netlist}")
        return 1
    misses = []
    for gate in gates:
        enable = cells[gate][1].get("ENA")
        if not enable:
            misses.append(f"{gate}: enable unconnected")
            continue
        register, reason = enable_source(enable, cells, drivers)
        if register is None:
            misses.append(f"{gate}: enable from {reason}")
    for miss in misses:
        print(miss)
    verdict = "FAIL" if misses else "PASS"
    print(f"CHECK gate_enables {verdict} {len(gates) - len(misses)} of {len(gates)} gates enabled straight from a register")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
