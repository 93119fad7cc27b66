#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
RUN_SECONDS = 600
PLUSARGS = ["+test=reset_min", "+period_ns=1.01725"]


def source_files(design_file):
    design = json.loads((ROOT / design_file).read_text())
    rtl = design["files"]
    package = [name for name in rtl if name.endswith("csi_pkg.sv")]
    if len(package) != 1:
        raise ValueError(f"{design_file} lists no csi_pkg.sv")
    ordered = package + [name for name in rtl if name not in package]
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb" / "models").glob("*.sv"))
    return ordered + models + design["bench"]["files"]


def judge(output, returncode):
    lines = re.findall(r"^BENCH (PASS|FAIL).*$", output, re.M)
    if not lines:
        return ["no BENCH line in the simulator output"]
    if "FAIL" in lines:
        reason = re.search(r"^BENCH FAIL.*$", output, re.M).group(0)
        return [reason]
    if returncode != 0:
        return [f"the simulator exited with {returncode} after BENCH PASS"]
    return []


def simulate(command, log):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                timeout=RUN_SECONDS, check=False)
    except (OSError, subprocess.TimeoutExpired) as error:
        log.write_text(f"{shlex.join(command)}\n{error}\n")
        return [f"the simulator did not finish: {error}"]
    output = result.stdout + result.stderr
    log.write_text(f"{shlex.join(command)}\n{output}")
    return judge(output, result.returncode)


def run_all(name, runs, build, problems):
    """Each (label, command) in turn, with its log in the build folder, then the check's verdict."""
    build.mkdir(parents=True, exist_ok=True)
    passed = 0
    for index, (label, command) in enumerate(runs):
        log = build / f"run{index}.log"
        found = simulate(command, log)
        print(f"{label}: {'FAIL' if found else 'PASS'} ({log})")
        problems += [f"{label}: {problem}" for problem in found]
        passed += not found

    for problem in problems:
        print(f"FAIL: {problem}")
    print(f"CHECK {name} {'FAIL' if problems else 'PASS'} {passed} of {len(runs)} runs")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Four-state reset runs with no unknown control output after reset.")
    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 17)))
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "checks" / "reset_x")
    parser.add_argument("--design", default="design.json", help="design description, from the repository root")
    arguments = parser.parse_args()

    # The simulator's command and its random-start options come from the tool settings. The
    # random start is given with a {seed} field; an empty value says the simulator has none.
    simulator = os.environ.get("SIM_FOURSTATE", "").strip()
    random_start = os.environ.get("SIM_RANDOM_START")
    problems = []
    if not simulator:
        problems.append("SIM_FOURSTATE is not set")
    if random_start is None:
        problems.append("SIM_RANDOM_START is not set")
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        print("CHECK reset_x FAIL 0 runs")
        return 1

    runs = [("unknown start", [], 1)]
    if random_start.strip():
        for seed in arguments.seeds:
            options = shlex.split(random_start.replace("{seed}", str(seed)))
            runs.append((f"random start, seed {seed}", options, seed))
    else:
        print("the simulator offers no random start, so only the unknown start is run")

    commands = [(label, shlex.split(simulator) + options + source_files(arguments.design) + PLUSARGS + [f"+seed={seed}"])
                for label, options, seed in runs]
    return run_all("reset_x", commands, arguments.build, problems)


if __name__ == "__main__":
    sys.exit(main())
