import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_survivors.py"


def damaged_copy(folder, name, old, new):
    # A copy of one RTL file with one line changed, which must be found exactly once.
    text = (ROOT / "rtl" / name).read_text()
    assert text.count(old) == 1, f"{old!r} is not found once in rtl/{name}"
    copy = folder / name
    copy.write_text(text.replace(old, new))
    return copy


def run_check(folder, *options, environment=None):
    return subprocess.run([sys.executable, str(SCRIPT), "--build", str(folder / "build"), "--jobs", "2", *options],
                          capture_output=True, text=True, env=environment, check=False)


def part_line(result, part):
    return next(line for line in result.stdout.splitlines() if line.startswith(f"PART {part} "))


def test_reciprocal_with_another_exponent_fails(tmp_path):
    copy = damaged_copy(tmp_path, "csi_recip.sv", "normal_exponent <= 6'd32 - 6'(leading_zeros);",
                        "normal_exponent <= 6'd33 - 6'(leading_zeros);")
    result = run_check(tmp_path, "--parts", "reciprocal", "--rtl", f"csi_recip.sv={copy}")
    assert result.returncode == 1, result.stdout
    assert part_line(result, "reciprocal").startswith("PART reciprocal FAIL")
    assert "Verilator: BENCH FAIL: value 7fffffff gives rm 32767 and p 33, the model 32767 and 32" in result.stdout
    assert "four-state simulator: BENCH FAIL: value 7fffffff gives rm 32767 and p 33" in result.stdout


def test_denominator_that_drives_a_code_fails(tmp_path):
    copy = damaged_copy(tmp_path, "csi_sinr.sv", "code_floor   <= slot_floor;",
                        "code_floor   <= slot_floor ^ denominator[0];")
    result = run_check(tmp_path, "--parts", "cones", "--rtl", f"csi_sinr.sv={copy}")
    assert result.returncode == 1, result.stdout
    assert re.search(r"FAIL: u_sinr.denominator reaches \$dff [^;]*u_sinr.code_floor, beside the registers",
                     result.stdout)
    assert "g_lane[0].u_lane.o_valid reaches only the registers g_lane[0].u_lane.m1_valid" in result.stdout
    assert "CHECK survivors FAIL cones" in result.stdout


def test_diagonal_fault_ahead_of_bit_16_fails(tmp_path):
    # Ahead of bit 16 the kept value can be 16, which the fault makes 18, so the exponent moves.
    result = run_check(tmp_path, "--parts", "diagonal", "--diagonal-position", "16")
    assert result.returncode == 1, result.stdout
    assert "Unproven" in (tmp_path / "build" / "diagonal.log").read_text()
    assert "rn_exponent_gold" in (tmp_path / "build" / "diagonal.log").read_text()
    assert part_line(result, "diagonal").startswith("PART diagonal FAIL")


def test_decode_with_last_outside_lane_0_fails(tmp_path):
    # The whitening operations then leave lane 0 out, their last included.
    copy = damaged_copy(tmp_path, "csi_sequencer.sv",
                        "      decode_op.a_index = {1'b0, prev_bank, whiten_column, whiten_term};\n",
                        "      decode_op.a_index = {1'b0, prev_bank, whiten_column, whiten_term};\n"
                        "      decode_op.lanes[0] = 1'b0;\n")
    result = run_check(tmp_path, "--parts", "decode", "--lanes", "3", "--rtl", f"csi_sequencer.sv={copy}")
    assert result.returncode == 1, result.stdout
    assert "decode_decode_3: ERROR: Called with -verify and proof did fail!" in result.stdout
    assert "decode_issue_3: ERROR" in result.stdout
    assert "3 lanes: one edge of reset clears last at issue" in result.stdout


def test_sticky_last_in_the_lane_fails(tmp_path):
    copy = damaged_copy(tmp_path, "csi_lane.sv", "    m1_last <= o_last;\n", "    m1_last <= o_last | m1_last;\n")
    result = run_check(tmp_path, "--parts", "reset", "--seeds", "1", "2", "3", "4", "--rtl", f"csi_lane.sv={copy}")
    assert result.returncode == 1, result.stdout
    assert "unknown start: BENCH FAIL: last bits xxx at stage 2 after edge 6 of the reset" in result.stdout
    assert re.search(r"random start \d: BENCH FAIL: last bits \d+ at stage [23] after edge 6", result.stdout)


def test_missing_simulator_settings_fail(tmp_path):
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("SIM_FOURSTATE_TOP", "SIM_RANDOM_START")}
    result = run_check(tmp_path, "--parts", "reset", environment=environment)
    assert result.returncode == 1
    assert "SIM_FOURSTATE_TOP is not set" in result.stdout
    assert "CHECK survivors FAIL reset" in result.stdout
