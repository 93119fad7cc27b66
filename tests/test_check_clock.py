import os
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_clock.py"
BACKEND_DIR = pathlib.Path(os.environ.get("BACKEND_DIR", ROOT / "build" / "backend"))
FINAL_DEF = (BACKEND_DIR if BACKEND_DIR.is_absolute() else ROOT / BACKEND_DIR) / "9_final.def"
FINAL_SPEF = FINAL_DEF.parent / "final" / "crombec_csi.spef"

# Two flops behind a clock buffer and a clock gate, and a third whose clock pin is left on its own net,
# placed in a few rows of the kit's site.
DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 150 BY 1 STEP 54 0 ;
COMPONENTS {component_count} ;
    - clock_buffer BUFx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - clock_gate ICGx2_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - first DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - second DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
{stray_component}END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 5400 10788 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 5400 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 4320 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 3240 ) N ;
END PINS
NETS {net_count} ;
    - clk ( PIN clk ) ( clock_buffer A ) ;
    - clock_root ( clock_buffer Y ) ( clock_gate CLK ) ;
    - clock_leaf ( clock_gate GCLK ) ( first CLK ) ( second CLK ) ;
    - enable ( PIN enable ) ( clock_gate ENA ) ;
    - scan_en ( PIN scan_en ) ( clock_gate SE ) ;
    - d ( PIN d ) ( first D ) ;
    - middle ( first QN ) ( second D ) ;
{stray_net}END NETS
END DESIGN
"""

SPEF = """*SPEF "IEEE 1481-1998"
*DESIGN "small"
*DATE "0"
*VENDOR "tests"
*PROGRAM "tests"
*VERSION "1"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk I
d I

*D_NET clk 20.0
*CONN
*P clk I
*I clock_buffer:A I
*CAP
1 clk 20.0
*END

*D_NET clock_root 1.0
*CONN
*I clock_buffer:Y O
*I clock_gate:CLK I
*CAP
1 clock_root 1.0
*END

*D_NET clock_leaf 2.0
*CONN
*I clock_gate:GCLK O
*I first:CLK I
*I second:CLK I
*CAP
1 clock_leaf 2.0
*END

*D_NET d 1.0
*CONN
*P d I
*I first:D I
*CAP
1 d 1.0
*END

*D_NET middle 1.0
*CONN
*I first:QN O
*I second:D I
*CAP
1 middle 1.0
*END
"""


def write_design(folder, slew_limit, scan_enable=0, unclocked_flop=False):
    stray = {"component_count": 4, "net_count": 7, "stray_component": "", "stray_net": ""}
    if unclocked_flop:
        stray = {"component_count": 5, "net_count": 8,
                 "stray_component": "    - third DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;\n",
                 "stray_net": "    - stray_clock ( third CLK ) ;\n"}
    (folder / "small.def").write_text(DEF.format(**stray))
    (folder / "small.spef").write_text(SPEF)
    lines = ["create_clock -name clk -period 1000 [get_ports clk]",
             "set_input_delay 100 -clock clk [get_ports {d enable}]",
             f"set_case_analysis {scan_enable} [get_ports scan_en]"]
    if slew_limit is not None:
        lines.append(f"set_max_transition {slew_limit} -clock_path [get_clocks clk]")
    (folder / "small.sdc").write_text("\n".join(lines) + "\n")


def run_check(folder, spef="small.spef", design="small.def", mode="small", sdc=None, corner="SS"):
    command = [sys.executable, str(SCRIPT), "--def", str(folder / design), "--spef", str(folder / spef),
               "--sdc", f"{mode}={sdc or folder / 'small.sdc'}", "--corner", corner, "--timeout", "1200"]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def last_line(result):
    return result.stdout.strip().splitlines()[-1]


def test_clock_slew_over_the_limit_fails(tmp_path):
    # A limit of 1 ps lies below any edge the buffer can make, so every pin of the tree is over it.
    write_design(tmp_path, 1)
    result = run_check(tmp_path)
    assert result.returncode == 1, result.stdout
    assert "clock slew" in result.stdout and "ps at clock_buffer/Y, over 1" in result.stdout
    assert last_line(result).startswith("CHECK clock FAIL skew at most")


def test_clock_slew_under_the_limit_passes(tmp_path):
    write_design(tmp_path, 500)
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "small SS: registers 2 of 2 measured, SRAMs 0 of 0, insertion" in result.stdout
    assert last_line(result).startswith("CHECK clock PASS skew at most")


def test_registers_behind_a_gate_held_open_by_scan_enable_are_measured(tmp_path):
    write_design(tmp_path, 500, scan_enable=1)
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "small SS: registers 2 of 2 measured" in result.stdout
    assert last_line(result).startswith("CHECK clock PASS skew at most")


def test_register_off_the_clock_fails(tmp_path):
    write_design(tmp_path, 500, unclocked_flop=True)
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "small SS: registers 2 of 3 measured" in result.stdout
    assert "FAIL: small SS: 1 of 3 register clock pins have no clock arrival: third/CLK" in result.stdout
    assert last_line(result).startswith("CHECK clock FAIL skew at most")


def test_missing_parasitics_fail(tmp_path):
    write_design(tmp_path, 500)
    result = run_check(tmp_path, spef="absent.spef")
    assert result.returncode == 1
    assert "missing file" in result.stdout
    assert last_line(result) == "CHECK clock FAIL none"


def test_unparsed_slew_limit_fails(tmp_path):
    write_design(tmp_path, "$limit")
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "unparsed set_max_transition line" in result.stdout
    assert last_line(result) == "CHECK clock FAIL none"


def test_final_layout_register_cut_from_the_clock_fails(tmp_path):
    # One register of the final layout gets its clock pin on a net of its own, and shift mode, where the
    # clock gates are held open, must still measure every other register and name this one.
    if not (FINAL_DEF.exists() and FINAL_SPEF.exists()):
        pytest.fail(f"{FINAL_DEF} or {FINAL_SPEF} is missing: run the back end through the final stage first")
    text = FINAL_DEF.read_text()
    name = re.search(r"^\s*- (\S+) (?:SDF|DFF)\S+ ", text, re.M).group(1)
    connection = f"( {name} CLK )"
    assert text.count(connection) == 1, connection
    text = text.replace(connection, "")
    nets = int(re.search(r"^NETS ([0-9]+) ;$", text, re.M).group(1))
    text = text.replace(f"\nNETS {nets} ;\n", f"\nNETS {nets + 1} ;\n", 1)
    text = text.replace("\nEND NETS\n", f"\n    - stray_clock {connection} ;\nEND NETS\n", 1)
    (tmp_path / "cut.def").write_text(text)
    (tmp_path / "cut.spef").symlink_to(FINAL_SPEF.resolve())

    result = run_check(tmp_path, spef="cut.spef", design="cut.def", mode="shift",
                       sdc=ROOT / "constraints" / "shift.sdc", corner="TT")
    assert result.returncode == 1, result.stdout + result.stderr
    pin = name.replace("\\", "") + "/CLK"
    counts = re.search(r"^shift TT: registers ([0-9]+) of ([0-9]+) measured, SRAMs ([0-9]+) of ([0-9]+),",
                       result.stdout, re.M)
    assert counts, result.stdout
    measured, total, srams, sram_total = map(int, counts.groups())
    assert measured == total - 1 and srams == sram_total == 8, counts.group(0)
    assert f"FAIL: shift TT: 1 of {total} register clock pins have no clock arrival: {pin}" in result.stdout
    assert last_line(result).startswith("CHECK clock FAIL skew at most")
