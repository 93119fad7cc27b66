#!/usr/bin/env python3
"""Checks behind the three mutants that no input reaches (Testbench, Mutants that no input reaches)."""
import argparse
import json
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.arith import recip  # noqa: E402

PARTS = ("reciprocal", "cones", "diagonal", "decode", "reset")
RUN_SECONDS = 600

# RECIPROCAL RANGE
# With denominator_sum[32] held at 1 the denominator becomes 2^31 to 2^31 + 65535 where it
# saturates to 2^31 - 1.
SATURATED = (1 << 31) - 1
FAULT_VALUES = range(1 << 31, (1 << 31) + 65536)

# DIAGONAL FAULT
# The mutant holds bit 1 of the leading-one search's value ahead of bit 13 at 1.
DIAGONAL_SEARCH = """    for (int n = 0; n < 34; n++) begin
      if (diag_union[n]) begin
        diag_bits = 6'(n + 1);
      end
    end
"""

SEQUENTIAL_CELLS = ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
                    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$memwr", "$memwr_v2", "$mem",
                    "$mem_v2")


class Problems(list):
    def add(self, text):
        print(f"  FAIL: {text}")
        self.append(text)


def run(command, log, cwd=ROOT, timeout=RUN_SECONDS):
    """Runs a command with its output in a log; returns the exit status and the output."""
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout, check=False)
    except (OSError, subprocess.TimeoutExpired) as error:
        log.write_text(f"{shlex.join(command)}\n{error}\n")
        return None, str(error)
    output = result.stdout + result.stderr
    log.write_text(f"{shlex.join(command)}\n{output}")
    return result.returncode, output


def bench_verdict(status, output, label, problems):
    if status is None:
        problems.add(f"{label}: the simulator did not finish ({output.strip()})")
        return False
    failure = [line for line in output.splitlines() if line.startswith("BENCH FAIL")]
    if failure:
        problems.add(f"{label}: {failure[0]}")
        return False
    if not any(line.startswith("BENCH PASS") for line in output.splitlines()):
        problems.add(f"{label}: no BENCH line in the simulator's output")
        return False
    if status != 0:
        problems.add(f"{label}: the simulator exited with {status} after BENCH PASS")
        return False
    return True


def figure(output, name):
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[:2] == ["FIGURE", name]:
            return int(fields[2])
    return None


def four_state_command(top):
    simulator = os.environ.get("SIM_FOURSTATE_TOP", "").strip()
    if not simulator or "{top}" not in simulator:
        return None
    return shlex.split(simulator.replace("{top}", top))


def yosys_prove(script_text, build, name, problems, success_lines=()):
    """Runs a Yosys script whose commands stop it on a failed or open proof."""
    script = build / f"{name}.ys"
    script.write_text(script_text)
    status, output = run(["yosys", "-s", str(script)], build / f"{name}.log")
    if status is None:
        problems.add(f"{name}: Yosys did not finish ({output.strip()})")
        return None
    errors = [line for line in output.splitlines() if line.startswith("ERROR")]
    if status != 0 or errors:
        problems.add(f"{name}: {errors[0] if errors else f'Yosys exited with {status}'} ({build / f'{name}.log'})")
        return None
    for line in success_lines:
        if line not in output:
            problems.add(f"{name}: no '{line}' in the log ({build / f'{name}.log'})")
            return None
    return output


def slang_read(files, top, defines=(), parameters=()):
    options = ["-D SYNTHESIS"] + [f"-D {item}" for item in defines] + [f"-G {item}" for item in parameters]
    tops = " ".join(f"--top {name}" for name in top)
    return f"read_slang {' '.join(options)} {' '.join(str(path) for path in files)} {tops}\n"


# PART 1: THE RECIPROCAL OVER THE FAULT'S RANGE
def check_reciprocal(files, build, jobs, problems):
    reference = recip(SATURATED)
    print(f"  model: rm {reference[0]}, p {reference[1]} for 2^31 - 1")
    differing = [value for value in FAULT_VALUES if recip(value) != reference]
    if differing:
        problems.add(f"the model gives {recip(differing[0])} for {differing[0]:#x}, not {reference}, "
                     f"and differs at {len(differing)} values")
    else:
        print(f"  model: the same for all {len(FAULT_VALUES)} values from 2^31 to 2^31 + 65535")

    values = [SATURATED, *FAULT_VALUES]
    cases = build / "recip_cases.hex"
    lines = [f"{value:08x}{recip(value)[0]:04x}{recip(value)[1]:04x}" for value in values]
    cases.write_text("\n".join(lines + ["f" * 16]) + "\n")

    sources = [files["csi_recip.sv"], ROOT / "tests" / "recip_range_tb.sv"]
    objects = build / "recip_verilator"
    shutil.rmtree(objects, ignore_errors=True)
    status, output = run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-j", str(jobs),
                          "--top-module", "recip_range_tb", "-Mdir", str(objects), "-o", "sim", *map(str, sources)],
                         build / "recip_verilator_build.log")
    def judge(label, status, output):
        if bench_verdict(status, output, label, problems):
            checked = figure(output, "cases")
            if checked != len(values):
                problems.add(f"{label}: {checked} of {len(values)} values checked")
            else:
                print(f"  {label}: csi_recip equals the model at all {checked} values")

    if status != 0:
        problems.add(f"Verilator did not build the reciprocal bench ({build / 'recip_verilator_build.log'})")
    else:
        judge("Verilator", *run([str(objects / "sim"), f"+cases={cases}"], build / "recip_verilator.log"))

    command = four_state_command("recip_range_tb")
    if command is None:
        problems.add("SIM_FOURSTATE_TOP is not set or has no {top} (see tools/tools.mk)")
        return
    judge("four-state simulator",
          *run(command + [*map(str, sources), f"+cases={cases}"], build / "recip_four_state.log"))


# PARTS 1 AND 3: WHAT THE FAULTY SIGNALS DRIVE
def cone_endpoints(module, start):
    """Registers, memories, instances and output ports that a wire reaches through logic alone."""
    names = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            for bit in net["bits"]:
                if isinstance(bit, int):
                    names.setdefault(bit, set()).add(name)
    readers = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port, "input") == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        readers.setdefault(bit, []).append((cell_name, port))
    outputs = {}
    for port_name, port in module["ports"].items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    outputs[bit] = port_name

    if start not in module["netnames"]:
        return None
    frontier = [bit for bit in module["netnames"][start]["bits"] if isinstance(bit, int)]
    seen = set(frontier)
    endpoints = set()
    while frontier:
        bit = frontier.pop()
        if bit in outputs:
            endpoints.add(("output", frozenset([outputs[bit]])))
        for cell_name, port in readers.get(bit, []):
            cell = module["cells"][cell_name]
            if cell["type"] in SEQUENTIAL_CELLS or not cell["type"].startswith("$"):
                driven = cell["connections"].get("Q", [])
                label = names.get(driven[0], {cell_name}) if driven and isinstance(driven[0], int) else {cell_name}
                endpoints.add((cell["type"], frozenset(label)))
                continue
            directions = cell.get("port_directions", {})
            for out_port, bits in cell["connections"].items():
                if directions.get(out_port) == "output":
                    for out_bit in bits:
                        if isinstance(out_bit, int) and out_bit not in seen:
                            seen.add(out_bit)
                            frontier.append(out_bit)
    return endpoints


def check_cones(files, build, problems):
    models = sorted((ROOT / "tb" / "models").glob("*.sv"))
    design = build / "design.json"
    script = slang_read(list(files.values()) + models, ["crombec_csi"])
    script += f"proc\nopt_clean\nwrite_json {design}\n"
    if yosys_prove(script, build, "design_read", problems) is None:
        return
    module = json.loads(design.read_text())["modules"]["crombec_csi"]

    # Each wire and the registers it may reach through logic alone.
    expected = {
        "u_sinr.denominator_sum": {"u_sinr.denominator"},
        "u_sinr.denominator": {"u_recip.normal_mantissa", "u_recip.normal_exponent"},
        "g_lane[0].u_lane.o_valid": {"g_lane[0].u_lane.m1_valid"},
        "g_lane[0].u_lane.m1_valid": {"g_lane[0].u_lane.p_valid"},
        "g_lane[0].u_lane.p_valid": {"g_lane[0].u_lane.a_valid", "g_lane[0].u_lane.rn_load"},
    }
    for start, allowed in expected.items():
        endpoints = cone_endpoints(module, start)
        if endpoints is None:
            problems.add(f"no wire {start} in the design")
            continue
        # An endpoint is named by every wire on its output, so it passes if one of them is allowed.
        reached = set()
        others = []
        for kind, labels in sorted(endpoints, key=lambda endpoint: sorted(endpoint[1])):
            matched = labels & allowed
            if kind == "$dff" and matched:
                reached |= matched
            else:
                others.append(f"{kind} {' = '.join(sorted(labels))}")
        if others:
            problems.add(f"{start} reaches {'; '.join(others)}, beside the registers {', '.join(sorted(allowed))}")
        elif reached != allowed:
            problems.add(f"{start} reaches {', '.join(sorted(reached)) or 'no register'}, "
                         f"not {', '.join(sorted(allowed))}")
        else:
            print(f"  {start} reaches only the registers {', '.join(sorted(reached))}")


# PART 2: THE DIAGONAL'S LEADING-ONE SEARCH
def diagonal_mutant(lane_file, position, target):
    text = pathlib.Path(lane_file).read_text()
    if text.count(DIAGONAL_SEARCH) != 1 or text.count("module csi_lane\n") != 1:
        return False
    faulty = (DIAGONAL_SEARCH.replace("n < 34", f"n < {position}")
              + "    diag_bits[1] = 1'b1;\n"
              + DIAGONAL_SEARCH.replace("int n = 0", f"int n = {position}"))
    text = text.replace(DIAGONAL_SEARCH, faulty).replace("module csi_lane\n", "module csi_lane_mutant\n")
    target.write_text(text)
    return True


def check_diagonal(files, build, position, problems):
    mutant = build / "csi_lane_mutant.sv"
    if not diagonal_mutant(files["csi_lane.sv"], position, mutant):
        problems.add(f"the leading-one search of diag_bits is not found as expected in {files['csi_lane.sv']}")
        return
    blacklist = build / "diagonal_blacklist.txt"
    blacklist.write_text("diag_bits\n")
    sources = [files["csi_pkg.sv"], files["csi_clock_gate.sv"], ROOT / "tb" / "models" / "ICGx2_ASAP7_75t_L.sv",
               files["csi_lane.sv"], mutant]
    # Every register of the two lanes is paired by name, so the proof holds for any register state.
    script = slang_read(sources, ["csi_lane", "csi_lane_mutant"], parameters=["LANE=1"])
    script += "proc\nmemory\nasync2sync\nopt_clean\n"
    script += f"equiv_make -blacklist {blacklist} csi_lane csi_lane_mutant equiv\n"
    script += "hierarchy -top equiv\nequiv_struct\nequiv_simple\nequiv_induct\nequiv_status -assert\n"
    output = yosys_prove(script, build, "diagonal", problems, ["Equivalence successfully proven!"])
    if output is not None:
        print(f"  lane 1 with bit 1 held at 1 ahead of bit {position} is equal to csi_lane, "
              f"rn_exponent included, for any register state")


# PART 3: THE SEQUENCER'S DECODE
def check_decode(files, build, lanes, problems):
    sources = [files["csi_pkg.sv"], files["csi_clock_gate.sv"], ROOT / "tb" / "models" / "ICGx2_ASAP7_75t_L.sv",
               files["csi_sequencer_fetch.sv"], files["csi_sequencer.sv"], ROOT / "tests" / "decode_last_check.sv"]
    # Registers on a gated clock take a free value in every step, so that no proof depends on
    # when their gate opens.
    prepare = "proc\nflatten\nmemory\nopt_clean\n"
    prepare += "select -set on_clk w:clk %co:+[CLK]\n"
    prepare += "select -set gated t:*dff* t:*latch* %u @on_clk %d\n"
    prepare += "select -count @on_clk t:*dff* %i\nselect -count @gated\n"
    prepare += "delete @gated\nsetundef -undriven -anyseq\nopt_clean\n"
    proofs = {
        "decode": ("sat -seq 1 -prove \\u_decode_last_check.decode_ok 1 -verify",
                   "every operation decoded with last is valid and includes lane 0, for any register state"),
        "reset": ("sat -seq 2 -set-at 1 reset 1 -prove-skip 1 -prove \\u_decode_last_check.reset_ok 1 -verify",
                  "one edge of reset clears last at issue and opens every lane gate, from any register state"),
        "issue": ("sat -tempinduct -seq 1 -set-at 1 reset 1 -prove \\u_decode_last_check.issue_ok 1 "
                  "-maxsteps 8 -verify",
                  "after an edge of reset, last at issue always comes with lane 0's valid bit"),
    }
    for count in lanes:
        read = slang_read(sources, ["csi_sequencer"], defines=[f"CSI_LANES={count}"])
        for name, (command, claim) in proofs.items():
            output = yosys_prove(read + prepare + command + "\n", build, f"decode_{name}_{count}", problems,
                                 ["SUCCESS!"])
            if output is None:
                continue
            counts = re.findall(r"^(\d+) objects\.$", output, re.M)
            if name == "decode" and len(counts) == 2:
                claim += f" ({counts[0]} registers on clk, {counts[1]} registers and latches of gated clocks free)"
            print(f"  {count} lanes: {claim}")


# PART 3: THE LANE PIPELINE THROUGH A RESET
def check_reset(files, build, seeds, problems):
    command = four_state_command("lane_last_reset_tb")
    random_start = os.environ.get("SIM_RANDOM_START", "").strip()
    if command is None:
        problems.add("SIM_FOURSTATE_TOP is not set or has no {top} (see tools/tools.mk)")
        return
    if "{seed}" not in random_start:
        problems.add("SIM_RANDOM_START is not set or has no {seed} (see tools/tools.mk)")
        return
    models = sorted((ROOT / "tb" / "models").glob("*.sv"))
    sources = [*map(str, files.values()), *map(str, models), str(ROOT / "tests" / "lane_last_reset_tb.sv")]
    runs = [("unknown start", [])]
    runs += [(f"random start {seed}", shlex.split(random_start.replace("{seed}", str(seed)))) for seed in seeds]
    passed = 0
    set_at_start = 0
    for index, (label, options) in enumerate(runs):
        status, output = run(command + options + sources, build / f"reset_{index}.log")
        if bench_verdict(status, output, label, problems):
            passed += 1
            if options:
                set_at_start += figure(output, "start_last_bits") or 0
    if passed == len(runs) and set_at_start == 0:
        problems.add("no random start set a last bit, so the reset was not tested")
    elif passed == len(runs):
        print(f"  {len(runs)} runs: every last and valid bit clear from the sixth edge of the reset, "
              f"{set_at_start} last bits set at the random starts")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "checks" / "survivors")
    parser.add_argument("--design", default="design.json", help="design description, from the repository root")
    parser.add_argument("--rtl", action="append", default=[], metavar="NAME=FILE",
                        help="take FILE in place of the design file NAME (a damaged copy, in the tests)")
    parser.add_argument("--parts", nargs="+", choices=PARTS, default=list(PARTS))
    parser.add_argument("--diagonal-position", type=int, default=13,
                        help="the bit of the leading-one search ahead of which bit 1 is held at 1")
    parser.add_argument("--lanes", type=int, nargs="+", default=[3, 4, 5, 6], help="lane counts of the decode proofs")
    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 17)))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    problems = Problems()
    design = json.loads((ROOT / arguments.design).read_text())
    files = {pathlib.Path(name).name: ROOT / name for name in design["files"]}
    for item in arguments.rtl:
        name, _, path = item.partition("=")
        if name not in files or not pathlib.Path(path).is_file():
            problems.add(f"--rtl {item}: no design file {name}, or no file {path}")
        else:
            files[name] = pathlib.Path(path).resolve()
    for command in ("yosys", "verilator"):
        if shutil.which(command) is None:
            problems.add(f"missing command: {command}")
    if problems:
        print("CHECK survivors FAIL")
        return 1

    arguments.build.mkdir(parents=True, exist_ok=True)
    build = arguments.build.resolve()
    checks = {
        "reciprocal": lambda found: check_reciprocal(files, build, arguments.jobs, found),
        "cones": lambda found: check_cones(files, build, found),
        "diagonal": lambda found: check_diagonal(files, build, arguments.diagonal_position, found),
        "decode": lambda found: check_decode(files, build, arguments.lanes, found),
        "reset": lambda found: check_reset(files, build, arguments.seeds, found),
    }
    failed = []
    for part in arguments.parts:
        print(f"{part}:")
        found = Problems()
        start = time.monotonic()
        checks[part](found)
        verdict = "FAIL" if found else "PASS"
        print(f"PART {part} {verdict} ({time.monotonic() - start:.1f} s)")
        if found:
            failed.append(part)
    print(f"CHECK survivors {'FAIL ' + ', '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
