#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.schedule import LANES_RANGE, LARGEST, report_latency

BOUND_LANES = 3
PERIOD_NS = 1.01725
BUILD_SECONDS = 1800
RUN_SECONDS = 900


def latency_bound(config):
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    goals = list(settings.get("goal", []))
    if "include" in settings:
        with open(ROOT / settings["include"], "rb") as handle:
            goals += tomllib.load(handle).get("goal", [])
    for goal in goals:
        if goal.get("figure") == "bench_report_latency_cycles" and "max" in goal:
            return int(goal["max"])
    raise ValueError(f"{config} has no latency goal with a max")


def source_files(design_file):
    design = json.loads((ROOT / design_file).read_text())
    rtl = design["files"]
    package = [name for name in rtl if name.endswith("csi_pkg.sv")]
    if len(package) != 1:
        raise ValueError(f"{design_file} lists no csi_pkg.sv")
    ordered = package + [name for name in rtl if name not in package]
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb" / "models").glob("*.sv"))
    return ordered + models + design["bench"]["files"], design["bench"]["top"]


def build(lanes, folder, jobs, design_file):
    files, top = source_files(design_file)
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-j", str(jobs), "--top-module", top, "-Mdir", str(folder), "-o", "bench",
               f"-DCSI_LANES={lanes}"] + files
    log = folder / "build.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=BUILD_SECONDS, check=False)
        except (OSError, subprocess.TimeoutExpired) as error:
            return f"build failed: {error}"
    if result.returncode != 0:
        tail = log.read_text().splitlines()[-5:]
        return "build failed: " + " | ".join(tail)
    return None


def run(folder):
    command = [str(folder / "bench"), "+test=workload", f"+period_ns={PERIOD_NS}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                timeout=RUN_SECONDS, check=False)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"run failed: {error}"
    output = result.stdout + result.stderr
    (folder / "workload.log").write_text(output)
    return output, None if result.returncode == 0 else f"run exited with {result.returncode}"


def parse_run(output):
    figures = re.findall(r"^FIGURE report_latency_cycles (\d+)\s*$", output, re.M)
    passed = re.search(r"^BENCH PASS\s*$", output, re.M) is not None
    failed = re.search(r"^BENCH FAIL", output, re.M) is not None
    problems = []
    if failed or not passed:
        problems.append("the bench did not end with BENCH PASS")
    if len(figures) != 1:
        problems.append(f"{len(figures)} report latency figures in the output, not one")
        return None, problems
    return int(figures[0]), problems


def compare(lanes, measured, model, bound):
    problems = []
    if measured != model:
        problems.append(f"{lanes} lanes: measured {measured} cycles, the model gives {model}")
    if lanes == BOUND_LANES and measured > bound:
        problems.append(f"{lanes} lanes: {measured} cycles exceed the bound of {bound}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Report latency of the workload against the model and the bound.")
    parser.add_argument("--lanes", type=int, nargs="+", default=[3, 4], choices=list(LANES_RANGE))
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "checks" / "latency")
    parser.add_argument("--config", type=pathlib.Path, default=ROOT / "signoff" / "crombec_csi.toml")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--design", default="design.json", help="design description, from the repository root")
    arguments = parser.parse_args()

    problems = []
    try:
        bound = latency_bound(arguments.config)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        bound = None
        problems.append(str(error))
    if BOUND_LANES not in arguments.lanes:
        problems.append(f"the bound holds at {BOUND_LANES} lanes, which were not run")

    figures = {}
    for lanes in arguments.lanes:
        folder = arguments.build / f"lanes{lanes}"
        model = report_latency(lanes=lanes, **LARGEST)

        # BUILD AND RUN
        output = None
        error = build(lanes, folder, arguments.jobs, arguments.design)
        if error is None:
            output, error = run(folder)
        if error is not None:
            problems.append(f"{lanes} lanes: {error}")
        if output is None:
            print(f"{lanes} lanes: model {model}, measured none")
            continue

        # COMPARE
        measured, found = parse_run(output)
        problems += [f"{lanes} lanes: {problem}" for problem in found]
        print(f"{lanes} lanes: model {model}, measured {measured if measured is not None else 'none'}")
        if measured is None:
            continue
        figures[lanes] = measured
        if bound is not None:
            problems += compare(lanes, measured, model, bound)

    for problem in problems:
        print(f"FAIL: {problem}")
    status = "FAIL" if problems else "PASS"
    figure = figures.get(BOUND_LANES, "none")
    print(f"CHECK latency {status} {figure} cycles at {BOUND_LANES} lanes, bound {bound}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
