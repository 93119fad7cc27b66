"""The floorplan check passes each placed layout and fails copies of it that are broken on purpose.

The broken copies are made from the placed DEFs at test time, so the test needs `make place` and
`make LAYOUT=compact place` first.
"""

import os
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
MAIN_SETTINGS = [ROOT / "flow" / "settings.tcl"]
COMPACT_SETTINGS = MAIN_SETTINGS + [ROOT / "flow" / "settings_compact.tcl"]


# Make exports FLOW_DIR for the layout that it builds, so each layout has its own variable here.
def placed_def(variable, default):
    folder = pathlib.Path(os.environ.get(variable, default))
    return (folder if folder.is_absolute() else ROOT / folder) / "5_place.def"


PLACED_DEF = placed_def("MAIN_FLOW_DIR", ROOT / "build" / "flow")
COMPACT_DEF = placed_def("COMPACT_FLOW_DIR", ROOT / "build" / "compact" / "flow")


def run_check(def_file, settings=MAIN_SETTINGS):
    options = [word for path in settings for word in ("--settings", str(path))]
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--def", str(def_file),
         *options, "--platform", PLATFORM_DIR],
        capture_output=True, text=True, check=False)


def read_placed(path, layout):
    if not path.exists():
        pytest.fail(f"{path} is missing: run make LAYOUT={layout} place first")
    return path.read_text()


@pytest.fixture(scope="module")
def placed_text():
    return read_placed(PLACED_DEF, "main")


@pytest.fixture(scope="module")
def compact_text():
    return read_placed(COMPACT_DEF, "compact")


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


def test_missing_setting_fails(tmp_path):
    settings = tmp_path / "settings.tcl"
    settings.write_text(re.sub(r"^set settings\(stack_align\).*\n", "", MAIN_SETTINGS[0].read_text(), flags=re.M))
    result = run_check(tmp_path / "unread.def", [settings])
    assert result.returncode == 1
    assert "stack_align set in none of" in result.stderr


def test_main_layout_fails_derivative_settings(placed_text):
    # The derivative's settings stand the stacks on the south edge and set a smaller core.
    result = run_check(PLACED_DEF, COMPACT_SETTINGS)
    assert result.returncode == 1
    assert "u_pc0 is +" in result.stdout and "off the core's south edge" in result.stdout
    assert re.search(r"FAIL: core [\d.]+ x [\d.]+ um, set at", result.stdout)
    assert re.search(r"FAIL: utilization [\d.]+% outside", result.stdout)


def test_compact_layout_passes(compact_text):
    result = run_check(COMPACT_DEF, COMPACT_SETTINGS)
    assert result.returncode == 0, result.stdout + result.stderr
    assert f"settings read from {COMPACT_SETTINGS[0]}, {COMPACT_SETTINGS[1]}" in result.stdout
    assert "floorplan check: PASS" in result.stdout


def test_compact_macro_off_south_edge_fails(tmp_path, compact_text):
    # u_ld1 lifted 5 um off the south edge.
    path = broken_copy(tmp_path, compact_text, r"^(\s*- u_ld1\S* fakeram_256x64 \+ FIXED \( -?\d+ )(-?\d+)( \) N ;)",
                       lambda match: f"{match[1]}{int(match[2]) + 5000}{match[3]}")
    result = run_check(path, COMPACT_SETTINGS)
    assert result.returncode == 1
    assert "u_ld1 is +5.00 um off the core's south edge" in result.stdout
