#!/usr/bin/env python3
"""Every bench run of the design description in the four-state simulator, with its assertions on."""
import argparse
import json
import os
import pathlib
import shlex
import sys

from check_reset_x import ROOT, run_all, source_files

PERIOD = "+period_ns=1.01725"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "checks" / "bench_runs")
    parser.add_argument("--design", default="design.json", help="design description, from the repository root")
    arguments = parser.parse_args()

    simulator = os.environ.get("SIM_FOURSTATE", "").strip()
    if not simulator:
        print("FAIL: SIM_FOURSTATE is not set")
        print("CHECK bench_runs FAIL 0 runs")
        return 1
    runs = json.loads((ROOT / arguments.design).read_text())["bench"]["plusargs"]
    if not runs:
        print(f"FAIL: {arguments.design} lists no bench run")
        print("CHECK bench_runs FAIL 0 runs")
        return 1

    commands = [(plusargs, shlex.split(simulator) + source_files(arguments.design) + shlex.split(plusargs) + [PERIOD])
                for plusargs in runs]
    return run_all("bench_runs", commands, arguments.build, [])


if __name__ == "__main__":
    sys.exit(main())
