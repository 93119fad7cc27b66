import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_reset_x.py"


def fake_simulator(folder, text, status=0):
    # A stand-in for the simulator that prints a fixed output, so the check is judged on it.
    output = folder / "output.txt"
    output.write_text(text)
    script = folder / "simulator.py"
    script.write_text(f"import sys\nsys.stdout.write(open({str(output)!r}).read())\nsys.exit({status})\n")
    return f"{sys.executable} {script}"


def run_check(folder, simulator, random_start="--start={seed}"):
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("SIM_FOURSTATE", "SIM_RANDOM_START")}
    if simulator is not None:
        environment["SIM_FOURSTATE"] = simulator
    if random_start is not None:
        environment["SIM_RANDOM_START"] = random_start
    return subprocess.run([sys.executable, str(SCRIPT), "--build", str(folder / "build"), "--seeds", "1", "2"],
                          capture_output=True, text=True, env=environment, check=False)


def last_line(result):
    return result.stdout.strip().splitlines()[-1]


def test_output_without_bench_line_fails(tmp_path):
    simulator = fake_simulator(tmp_path, "test reset_min, case small\ncase small: 2725 input beats\n")
    result = run_check(tmp_path, simulator)
    assert result.returncode == 1
    assert "no BENCH line in the simulator output" in result.stdout
    assert last_line(result) == "CHECK reset_x FAIL 0 of 3 runs"


def test_bench_failure_fails(tmp_path):
    simulator = fake_simulator(tmp_path, "BENCH FAIL: a control output is unknown (test reset_min, edge 9)\n", 1)
    result = run_check(tmp_path, simulator)
    assert result.returncode == 1
    assert "BENCH FAIL: a control output is unknown" in result.stdout


def test_failing_exit_after_pass_fails(tmp_path):
    simulator = fake_simulator(tmp_path, "BENCH PASS\n", 1)
    result = run_check(tmp_path, simulator)
    assert result.returncode == 1
    assert "exited with 1 after BENCH PASS" in result.stdout


def test_unset_simulator_fails(tmp_path):
    result = run_check(tmp_path, None)
    assert result.returncode == 1
    assert "SIM_FOURSTATE is not set" in result.stdout


def test_unset_random_start_fails(tmp_path):
    result = run_check(tmp_path, fake_simulator(tmp_path, "BENCH PASS\n"), random_start=None)
    assert result.returncode == 1
    assert "SIM_RANDOM_START is not set" in result.stdout


def test_passing_runs_pass(tmp_path):
    result = run_check(tmp_path, fake_simulator(tmp_path, "BENCH PASS\n"))
    assert result.returncode == 0, result.stdout
    assert last_line(result) == "CHECK reset_x PASS 3 of 3 runs"
    assert "--start=2" in (tmp_path / "build" / "run2.log").read_text().splitlines()[0]
