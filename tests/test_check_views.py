import csv
import json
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
PLATFORM = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
TOP = "crombec_csi"
HANDOFF = VIEWS / f"{TOP}_clock.json"
SIGNOFF_RUN = os.environ.get("SIGNOFF_RUN")
SIGNOFF_RUN = None if SIGNOFF_RUN is None else pathlib.Path(SIGNOFF_RUN).resolve()

sys.path.insert(0, str(ROOT / "scripts"))
import check_views  # noqa: E402


def run_check(views, checks, handoff=HANDOFF, options=(), signoff=None):
    """Without sign-off runs the hold comparison is declined; an empty list leaves the option out."""
    command = [sys.executable, str(SCRIPT), "--views", str(views), "--top", TOP, "--def", str(FINAL_DEF),
               "--tech-lef", str(TECH_LEF), "--only", checks, *options]
    if handoff is not None:
        command += ["--clock-handoff", str(handoff)]
    if signoff is None:
        command.append("--no-signoff-comparison")
    for folder in signoff or ():
        command += ["--signoff", str(folder)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


@pytest.fixture(scope="module")
def built_views():
    for path in (FINAL_DEF, VIEWS / f"{TOP}.lef", VIEWS / f"{TOP}.v", VIEWS / f"{TOP}_func_SS.lib", HANDOFF):
        if not path.exists():
            pytest.fail(f"{path} is missing: run make views first")
    return VIEWS


@pytest.fixture(scope="module")
def signoff_run():
    if SIGNOFF_RUN is None:
        pytest.fail("SIGNOFF_RUN is not set: give the folder of the sign-off run of these views")
    if not (SIGNOFF_RUN / "timing").is_dir():
        pytest.fail(f"{SIGNOFF_RUN} holds no sign-off timing")
    return SIGNOFF_RUN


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
    assert re.search(r"s_axis_tvalid: [\d.]+ \+ budget 460\.0 exceeds [\d.]+ by [\d.]+ ps", result.stdout)


def test_budget_at_a_further_period(built_views):
    # At a period of 700 ps the west inputs keep their 460 ps budget and have 90 ps less for the block.
    result = run_check(built_views, "arcs", options=("--period", "func=700"))
    assert result.returncode == 1, result.stdout
    assert re.search(r"s_axis_\w+(\[\d+\])? at 700 ps: [\d.]+ \+ budget 460\.0 exceeds 670\.0 by [\d.]+ ps",
                     result.stdout)
    assert re.search(r"at 700 ps worst input s_axis_\S+: [\d.]+ \+ 460\.0 of 670\.0 ps, slack -[\d.]+", result.stdout), \
        result.stdout
    assert "check arcs shift_SS: PASS" in result.stdout


@pytest.fixture(scope="module")
def due_periods():
    periods = {name: os.environ.get(variable) for name, variable in (("func", "LIMITS_PERIOD"),
                                                                   ("func_1228", "SPEED_PERIOD"))}
    missing = [variable for variable, value in zip(("LIMITS_PERIOD", "SPEED_PERIOD"), periods.values()) if not value]
    if missing:
        pytest.fail(f"{' and '.join(missing)} not set: give the periods that the functional constraints carry")
    return {name: float(value) for name, value in periods.items()}


def test_handed_off_constraints_carry_their_periods(built_views, due_periods):
    views = {"dir": built_views, "top": TOP}
    for name, period in due_periods.items():
        assert check_views.check_sdc_period(views, name, period) == ([], f"clock period {period:g} ps")


def test_functional_constraints_at_the_speed_grade_period_fail(tmp_path, built_views, due_periods):
    # The functional file written at the speed grade's period in place of the configuration's own.
    folder = damaged_copy(tmp_path, built_views, f"{TOP}_func.sdc", [
        (r"(create_clock [^\n]*-period )[\d.]+", rf"\g<1>{due_periods['func_1228']:g}"),
    ])
    problems, _ = check_views.check_sdc_period({"dir": folder, "top": TOP}, "func", due_periods["func"])
    assert problems == [f"clock period {due_periods['func_1228']:g} ps, where {due_periods['func']:g} ps is due"]


def test_functional_constraints_without_a_due_period_fail(built_views):
    problems, _ = check_views.check_sdc_period({"dir": built_views, "top": TOP}, "func", None)
    assert len(problems) == 1 and "no period is given for func " in problems[0]


def test_missing_clock_handoff_fails(tmp_path, built_views):
    result = run_check(built_views, "arcs", handoff=tmp_path / "absent.json")
    assert result.returncode == 1, result.stdout
    assert f"check arcs: FAIL clock hand-off file {tmp_path / 'absent.json'} is missing" in result.stdout
    result = run_check(built_views, "arcs", handoff=None)
    assert result.returncode == 1, result.stdout
    assert "check arcs: FAIL no clock hand-off file given" in result.stdout


def test_garbled_clock_handoff_fails(tmp_path, built_views):
    handoff = json.loads(HANDOFF.read_text())
    del handoff["modes"]["func"]["SS"]["registers"]["late"]["mean"]
    (tmp_path / "clock.json").write_text(json.dumps(handoff))
    result = run_check(built_views, "arcs", handoff=tmp_path / "clock.json")
    assert result.returncode == 1, result.stdout
    assert "unread clock hand-off (KeyError: 'mean')" in result.stdout


def test_hand_off_measured_with_the_driver_fails(tmp_path, built_views):
    # Figures taken with the constraints' BUFx4 on clk, as the clock check reported them before, hold the
    # driver's delay, which the model's clock tree paths do not.
    handoff = json.loads(HANDOFF.read_text())
    for corner in handoff["modes"]["func"].values():
        for group in [corner["registers"]["late"], corner["registers"]["early"], *corner["srams"].values()]:
            for key in ("earliest", "latest", "mean", "late", "early"):
                if key in group:
                    group[key] += 82.4
    (tmp_path / "clock.json").write_text(json.dumps(handoff))
    result = run_check(built_views, "arcs", handoff=tmp_path / "clock.json")
    assert result.returncode == 1, result.stdout
    assert "check arcs func_SS: FAIL" in result.stdout and "check arcs shift_SS: PASS" in result.stdout
    assert re.search(r"clk max_clock_tree_path [\d.]+ ps against the clock check's latest late arrival", result.stdout)


# Written in OpenROAD from the final layout with the functional constraints as they stand, so with the
# BUFx4 on every input, clk included.
DRIVEN_MODEL = r"""
foreach lef $::env(MODEL_LEFS) { read_lef $lef }
foreach liberty $::env(MODEL_LIBERTY) { read_liberty $liberty }
read_def $::env(MODEL_DEF)
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MODEL_SPEF)
write_timing_model -library_name crombec_csi_func_SS $::env(MODEL_LIB)
"""


def test_model_written_with_the_driver_left_in_fails(tmp_path, built_views):
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_clock
    lefs = check_clock.lef_files()
    liberty = check_clock.liberty_files("SS")
    (tmp_path / "model.tcl").write_text(DRIVEN_MODEL)
    model = tmp_path / f"{TOP}_func_SS.lib"
    environment = dict(os.environ, MODEL_LEFS=" ".join(map(str, lefs)), MODEL_LIBERTY=" ".join(map(str, liberty)),
                       MODEL_DEF=str(FINAL_DEF), MODEL_SDC=str(ROOT / "constraints" / "func.sdc"),
                       MODEL_SPEF=str(VIEWS / f"{TOP}.spef"), MODEL_LIB=str(model))
    session = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(tmp_path / "model.tcl")],
                             capture_output=True, text=True, env=environment, cwd=ROOT, timeout=1800, check=False)
    assert session.returncode == 0 and model.is_file(), session.stdout[-2000:] + session.stderr[-2000:]

    views = damaged_copy(tmp_path, built_views, f"{TOP}_func_SS.lib", [])
    (views / f"{TOP}_func_SS.lib").write_text(model.read_text())
    result = run_check(views, "arcs")
    assert result.returncode == 1, result.stdout
    assert "check arcs func_SS: FAIL" in result.stdout
    found = re.search(r"clk max_clock_tree_path ([\d.]+) ps against the clock check's latest late arrival ([\d.]+) ps",
                      result.stdout)
    assert found, result.stdout
    # Such a model leaves the 5% late derate out of its clock tree paths and puts the driver in, so the
    # driver shows against the hand-off's latest arrival taken back to nominal delay.
    assert float(found.group(1)) - float(found.group(2)) > 2, found.group(0)
    assert float(found.group(1)) - float(found.group(2)) / 1.05 > 10, found.group(0)


# HOLD
def agreeing_port(tmp_path, views, signoff, direction):
    """The used port of a direction where the sign-off's hold slack and the functional SS model's agree
    best, after the input driver; close enough that an arc 5 ps off must fail there."""
    table = tmp_path / "slack.tsv"
    result = run_check(views, "arcs", options=("--slack-table", str(table)))
    assert table.is_file(), result.stdout
    _, pins = check_views.liberty_cell(check_views.read_liberty(views / f"{TOP}_func_SS.lib"), views)
    own = check_views.signoff_hold(signoff, "func", "SS")
    offsets = []
    with open(table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if (row["side"], row["mode"], row["corner"], row["direction"]) != ("hold", "func", "SS", direction):
                continue
            if row["port"] not in own:
                continue
            driver = 0.0
            if direction == "input":
                driver = check_views.DRIVER_PS_PER_FF["SS"] * float(pins[row["port"]]["attributes"]["capacitance"])
            offsets.append((abs(own[row["port"]] - float(row["slack_ps"]) - driver), row["port"]))
    offset, port = min(offsets)
    assert offset < 5 - check_views.HOLD_OPTIMISM_PS, \
        f"no {direction} where the sign-off and the model agree within {5 - check_views.HOLD_OPTIMISM_PS:g} ps"
    return port


def shifted_arc(port, timing_type, tables, shift):
    """A damaged_copy change: every value of the pin's first timing_type group in the named tables moved by shift."""
    pattern = rf'(pin\("{re.escape(port)}"\) \{{(?:(?!pin\().)*?timing_type : {timing_type};.*?\n      \}})'

    def moved(match):
        def table(found):
            values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + shift:.2f}", found.group(2))
            return found.group(1) + values + found.group(3)
        return re.sub(rf"((?:{'|'.join(tables)})\(\w+\) \{{\s*values\()(.*?)(\);)", table, match.group(1), flags=re.S)
    return pattern, moved


def check_damaged_arc(tmp_path, views, signoff, direction, shift):
    """The port and the check's output for a copy of the functional SS model in which the hold side of
    the best agreeing port of a direction is moved by shift: an input's hold constraint, or an
    output's shortest clock-to-output, which its first rising_edge group holds."""
    port = agreeing_port(tmp_path, views, signoff, direction)
    arc = ("hold_rising", ("rise_constraint", "fall_constraint")) if direction == "input" else \
        ("rising_edge", ("cell_rise", "cell_fall"))
    (tmp_path / "damaged").mkdir()
    damaged = damaged_copy(tmp_path / "damaged", views, f"{TOP}_func_SS.lib", [shifted_arc(port, *arc, shift)])
    result = run_check(damaged, "arcs", signoff=[signoff])
    assert result.returncode == 1, result.stdout
    assert f"check hold func_SS against {signoff.name}: FAIL" in result.stdout
    return port, result.stdout


def test_hold_of_built_views_matches_the_signoff(built_views, signoff_run):
    result = run_check(built_views, "arcs", signoff=[signoff_run])
    assert result.returncode == 2, result.stdout
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            assert re.search(rf"check arcs {mode}_{corner}: PASS .*hold from the early insertion", result.stdout)
            assert f"check hold {mode}_{corner} against {signoff_run.name}: PASS" in result.stdout


def test_hold_constraint_past_the_early_insertion_fails(tmp_path, built_views):
    # 200 ps more of hold constraint at FF asks the data to stay beyond the early insertion.
    views = damaged_copy(tmp_path, built_views, f"{TOP}_func_FF.lib", [
        shifted_arc("s_axis_tvalid", "hold_rising", ("rise_constraint", "fall_constraint"), 200),
    ])
    result = run_check(views, "arcs")
    assert result.returncode == 1, result.stdout
    assert "check arcs func_FF: FAIL" in result.stdout and "check arcs func_SS: PASS" in result.stdout
    assert re.search(r"s_axis_tvalid: hold constraint [\d.]+ ps leaves -[\d.]+ ps of hold slack from the early "
                     r"insertion [\d.]+ ps", result.stdout), result.stdout


@pytest.mark.parametrize("shift, side", [(-5, "optimistic"), (20, "pessimistic")])
def test_input_hold_arc_off_fails(tmp_path, built_views, signoff_run, shift, side):
    # A hold constraint 5 ps smaller lets the model promise 5 ps more hold slack than the block has.
    # The pessimistic side allows more, and fails at 20 ps.
    port, output = check_damaged_arc(tmp_path, built_views, signoff_run, "input", shift)
    assert re.search(rf"  {re.escape(port)}: sign-off hold slack .* so the model is [\d.]+ ps {side}", output), output


def test_output_shortest_clock_to_output_5_ps_long_fails(tmp_path, built_views, signoff_run):
    port, output = check_damaged_arc(tmp_path, built_views, signoff_run, "output", 5)
    assert re.search(rf"  {re.escape(port)}: sign-off hold slack .* so the model is [\d.]+ ps optimistic", output), \
        output


def test_missing_signoff_table_fails(tmp_path, built_views, signoff_run):
    folder = tmp_path / "run"
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            if (mode, corner) != ("shift", "FF"):
                (folder / "timing" / mode / corner).mkdir(parents=True)
                table = pathlib.Path("timing", mode, corner, "sta.tsv")
                (folder / table).symlink_to(signoff_run / table)
    result = run_check(built_views, "arcs", signoff=[folder])
    assert result.returncode == 1, result.stdout
    assert f"check hold shift_FF against run: FAIL\n  ParseError: {folder}/timing/shift/FF/sta.tsv is missing" \
        in result.stdout

    # Without a sign-off run the comparison fails, unless it is declined.
    result = run_check(built_views, "arcs", signoff=[])
    assert result.returncode == 1, result.stdout
    assert "check hold against the sign-off: FAIL no sign-off run given (--signoff)" in result.stdout
    result = run_check(built_views, "arcs")
    assert "check hold against the sign-off: not compared (--no-signoff-comparison)" in result.stdout
    assert "FAIL" not in result.stdout
