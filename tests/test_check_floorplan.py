"""The floorplan check passes the placed design and fails copies of it that are broken on purpose.

The broken copies are made from the placed DEF at test time, so the test needs `make place` first.
"""

import os
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
FLOW_DIR = pathlib.Path(os.environ.get("FLOW_DIR", ROOT / "build" / "flow"))
PLACED_DEF = FLOW_DIR / "5_place.def"
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")


def run_check(def_file):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--def", str(def_file),
         "--settings", str(ROOT / "flow" / "settings.tcl"), "--platform", PLATFORM_DIR],
        capture_output=True, text=True, check=False)


@pytest.fixture(scope="module")
def placed_text():
    if not PLACED_DEF.exists():
        pytest.fail(f"{PLACED_DEF} is missing: run make place first")
    return PLACED_DEF.read_text()


def broken_copy(tmp_path, text, pattern, replacement):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    assert count == 1, f"the placed DEF has no line that matches {pattern}"
    path = tmp_path / "broken.def"
    path.write_text(changed)
    return path


def test_placed_design_passes(placed_text):
    result = run_check(PLACED_DEF)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "floorplan check: PASS" in result.stdout


def test_mirrored_macro_fails(tmp_path, placed_text):
    # u_pc1 turned back to R0 would put its pins against u_pc0.
    path = broken_copy(tmp_path, placed_text, r"^(\s*- u_pc1\S* fakeram_256x128 .*\)) FN ;", r"\1 N ;")
    result = run_check(path)
    assert result.returncode == 1
    assert "u_pc1: orientation N, planned FN" in result.stdout


def test_stream_pin_on_wrong_edge_fails(tmp_path, placed_text):
    # s_axis_tdata[0] moved from the west edge to the middle of the die.
    path = broken_copy(tmp_path, placed_text,
                       r"(- s_axis_tdata\[0\] [^;]*?\+ (?:FIXED|PLACED) \( )-?\d+ -?\d+( \))",
                       r"\g<1>100000 100000\2")
    result = run_check(path)
    assert result.returncode == 1
    assert "pin s_axis_tdata[0] is not on the west edge" in result.stdout


def test_broken_scan_chain_fails(tmp_path, placed_text):
    # The first flop of chain 0 loses its scan input, so the chain is cut.
    path = broken_copy(tmp_path, placed_text, r"^(\s*- scan_in\[0\] \( PIN scan_in\[0\] \)) \( \S+ SI \)", r"\1")
    result = run_check(path)
    assert result.returncode == 1
    assert "chain 0: 0 flops on scan_in[0]" in result.stdout
