import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_vt_mix.py"


def write_def(folder, masters):
    lines = ["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(masters)} ;"]
    for index, master in enumerate(masters):
        lines.append(f"    - cell_{index} {master} + PLACED ( {index * 540} 0 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    path = folder / "small.def"
    path.write_text("\n".join(lines))
    return path


def run_check(path):
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True, check=False)


def last_line(result):
    return result.stdout.strip().splitlines()[-1]


def test_slvt_over_the_limit_fails(tmp_path):
    # 4 SLVT of 10 counted cells is 40%; the taps, fillers and the macro are left out.
    masters = ["INVx1_ASAP7_75t_SL"] * 4 + ["NAND2x1_ASAP7_75t_L"] * 5 + ["BUFx2_ASAP7_75t_R"]
    masters += ["TAPCELL_ASAP7_75t_L"] * 6 + ["FILLERxp5_ASAP7_75t_L"] * 3 + ["DECAPx2_ASAP7_75t_SL"] * 4
    masters += ["fakeram_256x64"]
    result = run_check(write_def(tmp_path, masters))
    assert result.returncode == 1, result.stdout
    assert last_line(result).startswith("CHECK vt_mix FAIL 40.0% SLVT")


def test_slvt_under_the_limit_passes(tmp_path):
    masters = ["INVx1_ASAP7_75t_SL"] * 3 + ["NAND2x1_ASAP7_75t_L"] * 7 + ["DECAPx2_ASAP7_75t_SL"] * 20
    result = run_check(write_def(tmp_path, masters))
    assert result.returncode == 0, result.stdout
    assert last_line(result).startswith("CHECK vt_mix PASS 30.0% SLVT")


def test_def_without_components_fails(tmp_path):
    path = tmp_path / "empty.def"
    path.write_text("VERSION 5.8 ;\nDESIGN small ;\nEND DESIGN\n")
    result = run_check(path)
    assert result.returncode == 1
    assert last_line(result).startswith("CHECK vt_mix FAIL none")


def test_unknown_threshold_voltage_fails(tmp_path):
    result = run_check(write_def(tmp_path, ["INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_Q"]))
    assert result.returncode == 1
    assert "no threshold voltage in the cell name INVx1_ASAP7_75t_Q" in result.stdout
