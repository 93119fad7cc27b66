import json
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

# Two flops behind a clock buffer and a clock gate, and a third whose clock pin is left on its own net
# or fed through a chain of buffers, placed in a few rows of the kit's site.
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
    - clock_root ( clock_buffer Y ) ( clock_gate CLK ){chain_root} ;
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


CHAIN = 6
CHAIN_COMPONENTS = "".join(f"    - chain_{index} BUFx2_ASAP7_75t_L + PLACED ( {5400 + 540 * index} 1080 ) N ;\n"
                           for index in range(CHAIN))
CHAIN_NETS = ("".join(f"    - chain_{index} ( chain_{index} Y ) ( chain_{index + 1} A ) ;\n" for index in range(CHAIN - 1))
            + f"    - chain_out ( chain_{CHAIN - 1} Y ) ( third CLK ) ;\n")


def write_design(folder, slew_limit, scan_enable=0, unclocked_flop=False, chained_flop=False):
    stray = {"component_count": 4, "net_count": 7, "stray_component": "", "stray_net": "", "chain_root": ""}
    if unclocked_flop:
        stray = {"component_count": 5, "net_count": 8,
                 "stray_component": "    - third DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;\n",
                 "stray_net": "    - stray_clock ( third CLK ) ;\n", "chain_root": ""}
    if chained_flop:
        stray = {"component_count": 5 + CHAIN, "net_count": 7 + CHAIN,
                 "stray_component": "    - third DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 1350 ) FS ;\n" + CHAIN_COMPONENTS,
                 "stray_net": CHAIN_NETS, "chain_root": " ( chain_0 A )"}
    (folder / "small.def").write_text(DEF.format(**stray))
    (folder / "small.spef").write_text(SPEF)
    lines = ["create_clock -name clk -period 1000 [get_ports clk]",
             "set_input_delay 100 -clock clk [get_ports {d enable}]",
             f"set_case_analysis {scan_enable} [get_ports scan_en]"]
    if slew_limit is not None:
        lines.append(f"set_max_transition {slew_limit} -clock_path [get_clocks clk]")
    (folder / "small.sdc").write_text("\n".join(lines) + "\n")


def run_check(folder, spef="small.spef", design="small.def", mode="small", sdc=None, corner="SS", options=()):
    command = [sys.executable, str(SCRIPT), "--def", str(folder / design), "--spef", str(folder / spef),
               "--sdc", f"{mode}={sdc or folder / 'small.sdc'}", "--corner", corner, "--timeout", "1200", *options]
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


def test_register_skew_over_the_limit_fails(tmp_path):
    # The third flop's clock passes six more buffers than the other two, far beyond 41 ps at SS.
    write_design(tmp_path, 500, chained_flop=True)
    result = run_check(tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "small SS: registers 3 of 3 measured" in result.stdout
    skew = re.search(r"^FAIL: small SS: register skew ([0-9.]+) ps, over 41$", result.stdout, re.M)
    assert skew and float(skew.group(1)) > 41, result.stdout
    assert "without driver: registers 3 of 3 measured" in result.stdout
    assert last_line(result).startswith("CHECK clock FAIL skew at most")


def test_garbled_layout_fails(tmp_path):
    # The DEF ends in the middle of its components, so the timer can't read it.
    write_design(tmp_path, 500)
    text = (tmp_path / "small.def").read_text()
    (tmp_path / "small.def").write_text(text[:text.index("    - second")])
    result = run_check(tmp_path, options=("--handoff", str(tmp_path / "clock.json")))
    assert result.returncode == 1
    assert "FAIL: small SS: openroad ended with" in result.stdout
    assert "FAIL: small SS without driver: openroad ended with" in result.stdout
    assert f"FAIL: hand-off file {tmp_path / 'clock.json'} not written" in result.stdout
    assert not (tmp_path / "clock.json").exists()
    assert last_line(result) == "CHECK clock FAIL none"


def test_hand_off_leaves_the_driving_cell_out(tmp_path):
    # A driving cell on clk delays every register alike, which the hand-off file must not hold.
    write_design(tmp_path, 500)
    with open(tmp_path / "small.sdc", "a") as sdc:
        sdc.write("set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]\n")
    result = run_check(tmp_path, options=("--handoff", str(tmp_path / "clock.json")))
    assert result.returncode == 0, result.stdout + result.stderr
    handoff = json.loads((tmp_path / "clock.json").read_text())
    registers = handoff["modes"]["small"]["SS"]["registers"]
    assert registers["count"] == 2 and handoff["unit"] == "ps"
    driven = re.search(r"^small SS: .*insertion ([0-9.]+) to", result.stdout, re.M)
    bare = re.search(r"^small SS without driver: .*insertion ([0-9.]+) to", result.stdout, re.M)
    assert driven and bare, result.stdout
    assert abs(float(bare.group(1)) - registers["late"]["earliest"]) < 0.1
    assert float(driven.group(1)) > registers["late"]["earliest"] + 5


def final_layout():
    if not (FINAL_DEF.exists() and FINAL_SPEF.exists()):
        pytest.fail(f"{FINAL_DEF} or {FINAL_SPEF} is missing: run the back end through the final stage first")


def test_final_layout_sram_lead_out_of_bounds_fails(tmp_path):
    # Run 10's fault rebuilt on the final layout: every SRAM tap moves onto the clock port's net, so
    # the SRAM clock pins lead the mean register arrival by far more than the 20 to 60 ps window
    # (run 10 itself: 118 to 139 ps at SS).
    final_layout()
    text = FINAL_DEF.read_text()
    taps = re.findall(r"\( (\S+_clock_tap) A \)", text)
    assert len(taps) == 8, taps
    for tap in taps:
        text = text.replace(f"( {tap} A )", "", 1)
    text, count = re.subn(r"(^\s*- clk \( PIN clk \))", r"\1 " + " ".join(f"( {tap} A )" for tap in taps), text,
                          count=1, flags=re.M)
    assert count == 1
    (tmp_path / "taps.def").write_text(text)
    handoff = tmp_path / "clock.json"
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "taps.def"), "--spef", str(FINAL_SPEF),
                             "--sdc", f"func={ROOT / 'constraints' / 'func.sdc'}", "--corner", "SS",
                             "--handoff", str(handoff), "--jobs", "2"],
                            capture_output=True, text=True, check=False)
    assert result.returncode == 1, result.stdout + result.stderr
    leads = re.findall(r"^FAIL: func SS: SRAM lead (-?[0-9.]+) ps at (\S+), outside 20 to 60$", result.stdout, re.M)
    assert len(leads) == 8, result.stdout
    assert all(float(lead) > 60 for lead, _ in leads), leads
    figures = json.loads(handoff.read_text())["modes"]["func"]["SS"]
    assert sorted(macro for _, macro in leads) == sorted(figures["srams"])
    assert last_line(result).startswith("CHECK clock FAIL skew at most")


def test_final_layout_sram_leads_within_bounds(tmp_path):
    final_layout()
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(FINAL_DEF), "--spef", str(FINAL_SPEF),
                             "--sdc", f"func={ROOT / 'constraints' / 'func.sdc'}", "--corner", "SS", "--jobs", "2"],
                            capture_output=True, text=True, check=False)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "(bound 20 to 60)" in result.stdout


def test_final_layout_register_cut_from_the_clock_fails(tmp_path):
    # One register of the final layout gets its clock pin on a net of its own, and shift mode, where the
    # clock gates are held open, must still measure every other register and name this one.
    final_layout()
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
