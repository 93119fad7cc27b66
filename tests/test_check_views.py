import os
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_views.py"
BACKEND_DIR = pathlib.Path(os.environ.get("BACKEND_DIR", ROOT / "build" / "backend"))
BACKEND_DIR = BACKEND_DIR if BACKEND_DIR.is_absolute() else ROOT / BACKEND_DIR
VIEWS = BACKEND_DIR / "final"
FINAL_DEF = BACKEND_DIR / "9_final.def"
TECH_LEF = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "lef" / "asap7_tech_1x_201209.lef"
TOP = "crombec_csi"


def run_check(views, checks):
    return subprocess.run([sys.executable, str(SCRIPT), "--views", str(views), "--top", TOP, "--def", str(FINAL_DEF),
                           "--tech-lef", str(TECH_LEF), "--only", checks],
                          capture_output=True, text=True, check=False)


@pytest.fixture(scope="module")
def built_views():
    for path in (FINAL_DEF, VIEWS / f"{TOP}.lef", VIEWS / f"{TOP}.v", VIEWS / f"{TOP}_func_SS.lib"):
        if not path.exists():
            pytest.fail(f"{path} is missing: run make views first")
    return VIEWS


def damaged_copy(tmp_path, views, name, changes):
    """A views folder that links every view but one, which is a changed copy."""
    folder = tmp_path / "views"
    folder.mkdir()
    for path in views.iterdir():
        (folder / path.name).symlink_to(path.resolve())
    source = views / name
    text = source.read_text()
    for pattern, replacement in changes:
        text, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
        assert count == 1, f"{source} has no match for {pattern}"
    (folder / name).unlink(missing_ok=True)
    (folder / name).write_text(text)
    return folder


def test_built_views_pass(built_views):
    result = run_check(built_views, "lef,liberty,arcs")
    assert result.returncode == 2, result.stdout
    assert "FAIL" not in result.stdout
    assert result.stdout.strip().splitlines()[-1] == "CHECK views INCOMPLETE: only lef, liberty, arcs ran"


def test_pin_on_the_wrong_edge_fails(tmp_path, built_views):
    # s_axis_tdata[0] moves from the west edge to the east edge at the same height.
    width = re.search(r"SIZE ([\d.]+) BY", (built_views / f"{TOP}.lef").read_text()).group(1)
    views = damaged_copy(tmp_path, built_views, f"{TOP}.lef", [
        (r"(PIN s_axis_tdata\[0\].*?RECT\s+)0 ([\d.]+) [\d.]+ ([\d.]+) ;",
         lambda match: f"{match.group(1)}{float(width) - 0.084:.3f} {match.group(2)} {width} {match.group(3)} ;"),
    ])
    result = run_check(views, "lef")
    assert result.returncode == 1, result.stdout
    assert "check lef: FAIL" in result.stdout
    assert "pin s_axis_tdata[0] differs: LEF M4 east, DEF M4 west (edge east for west)" in result.stdout


def test_liberty_without_a_pin_fails(tmp_path, built_views):
    views = damaged_copy(tmp_path, built_views, f"{TOP}_func_SS.lib", [
        (r'\n    pin\("m_axis_tlast"\) \{.*?\n    \}', ""),
    ])
    result = run_check(views, "liberty")
    assert result.returncode == 1, result.stdout
    assert "check liberty func_SS: FAIL" in result.stdout
    assert "port m_axis_tlast of the netlist has no pin" in result.stdout


def test_shift_model_with_scan_enable_held_fails(tmp_path, built_views):
    # The functional model holds scan_en low and has no arc for it, so it can't stand for shift.
    views = damaged_copy(tmp_path, built_views, f"{TOP}_func_SS.lib", [])
    (views / f"{TOP}_shift_SS.lib").unlink()
    (views / f"{TOP}_func_SS.lib").rename(views / f"{TOP}_shift_SS.lib")
    (views / f"{TOP}_func_SS.lib").symlink_to((built_views / f"{TOP}_func_SS.lib").resolve())
    result = run_check(views, "arcs")
    assert result.returncode == 1, result.stdout
    assert "check arcs shift_SS: FAIL" in result.stdout
    assert "scan_en has no setup_rising or hold_rising arc" in result.stdout
    assert "check arcs func_SS: PASS" in result.stdout


def test_setup_arc_over_its_share_fails(tmp_path, built_views):
    # 900 ps of setup at the smallest slews, plus the insertion and the 460 ps budget, overruns the period.
    views = damaged_copy(tmp_path, built_views, f"{TOP}_func_SS.lib", [
        (r'(pin\("s_axis_tvalid"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\(")-?[\d.]+',
         r"\g<1>900"),
    ])
    result = run_check(views, "arcs")
    assert result.returncode == 1, result.stdout
    assert "check arcs func_SS: FAIL" in result.stdout
    assert re.search(r"s_axis_tvalid: [\d.]+ \+ budget 460\.0 exceeds 987\.2 by [\d.]+ ps", result.stdout)
