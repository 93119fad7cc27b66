import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "power_table.py"
ROWS = (
    ("u_bd.g_bd.u_macro", "fakeram7_64x256", 2.6e-3, 1.0e-4, 1.3e-4),
    ("g_lane[0].u_lane.value[3]$_DFFE_PP_", "SDFHx1_ASAP7_75t_L", 1.2e-6, 0.0, 1.0e-9),
    ("g_lane[0].u_lane._1234_", "NAND2xp5_ASAP7_75t_L", 1.0e-7, 2.0e-7, 1.0e-9),
    ("clkbuf_0_clk", "BUFx16f_ASAP7_75t_L", 3.0e-4, 6.0e-4, 1.0e-8),
    ("FILLER_0_1", "DECAPx10_ASAP7_75t_L", 0.0, 0.0, 0.0),
)


def make_run(folder, rows, extra_mw=0.0):
    (folder / "power").mkdir(parents=True)
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, cell, internal, switching, leakage in rows:
        lines.append(f"{name}\t{cell}\t{internal}\t{switching}\t{leakage}\t{internal + switching + leakage}")
    (folder / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
    cells_mw = sum(internal + switching + leakage for _, _, internal, switching, leakage in rows) * 1e3
    macro_mw = (2.6e-3 + 1.0e-4 + 1.3e-4) * 1e3 + 2.5
    figures = {"power_mw": cells_mw + 2.5 + extra_mw, "macro_power_mw": macro_mw, "sequential_power_mw": 0.0012,
               "clock_power_mw": 0.9, "combinational_power_mw": 0.0003, "leakage_power_mw": 0.13}
    (folder / "report.json").write_text(json.dumps({"figures": figures}))


def run(folder, out):
    return subprocess.run([sys.executable, str(SCRIPT), "--run", str(folder), "--out", str(out)],
                          capture_output=True, text=True)


def test_table_accounts_for_the_whole_figure(tmp_path):
    make_run(tmp_path / "run", ROWS)
    result = run(tmp_path / "run", tmp_path / "table.rst")
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "table.rst").read_text()
    assert '"clock tree", 0.00, 0.00, 0.00, 0.00, 0.90' in text
    assert '"lane 0", 0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 1, 1' in text


def test_missing_rows_fail(tmp_path):
    make_run(tmp_path / "run", ROWS, extra_mw=1.0)
    result = run(tmp_path / "run", tmp_path / "table.rst")
    assert result.returncode != 0
    assert "sign-off reports" in result.stderr


def test_missing_power_report_fails(tmp_path):
    make_run(tmp_path / "run", ROWS)
    (tmp_path / "run" / "power" / "instances.tsv").unlink()
    assert run(tmp_path / "run", tmp_path / "table.rst").returncode != 0
