import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_bench_runs.py"


def fake_simulator(folder, text, status):
    # A stand-in for the simulator that prints a fixed output and exits with a fixed status.
    output = folder / "output.txt"
    output.write_text(text)
    script = folder / "simulator.py"
    script.write_text(f"import sys\nsys.stdout.write(open({str(output)!r}).read())\nsys.exit({status})\n")
    return f"{sys.executable} {script}"


def run_check(folder, simulator):
    design = json.loads((ROOT / "design.json").read_text())
    design["bench"]["plusargs"] = ["+test=small", "+test=workload"]
    design_file = folder / "design.json"
    design_file.write_text(json.dumps(design))
    environment = {key: value for key, value in os.environ.items() if key != "SIM_FOURSTATE"}
    if simulator is not None:
        environment["SIM_FOURSTATE"] = simulator
    return subprocess.run([sys.executable, str(SCRIPT), "--build", str(folder / "build"),
                           "--design", str(design_file)],
                          capture_output=True, text=True, env=environment, check=False)


def last_line(result):
    return result.stdout.strip().splitlines()[-1]


def test_passing_runs_pass(tmp_path):
    result = run_check(tmp_path, fake_simulator(tmp_path, "BENCH PASS test small\n", 0))
    assert result.returncode == 0, result.stdout
    assert last_line(result) == "CHECK bench_runs PASS 2 of 2 runs"


def test_failed_assertion_after_bench_pass_fails(tmp_path):
    text = "ERROR: rtl/crombec_csi.sv:717: [ProcAssertFail] concurrent assertion failed\nBENCH PASS test small\n"
    result = run_check(tmp_path, fake_simulator(tmp_path, text, 1))
    assert result.returncode == 1
    assert "the simulator exited with 1 after BENCH PASS" in result.stdout
    assert last_line(result) == "CHECK bench_runs FAIL 0 of 2 runs"


def test_missing_simulator_fails(tmp_path):
    result = run_check(tmp_path, None)
    assert result.returncode == 1
    assert last_line(result) == "CHECK bench_runs FAIL 0 runs"
