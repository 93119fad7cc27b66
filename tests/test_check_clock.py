import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_clock.py"

# Two flops behind one clock buffer, placed in a few rows of the kit's site.
DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 150 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - clock_buffer BUFx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - first DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - second DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 5400 10788 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 5400 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( clock_buffer A ) ;
    - clock_leaf ( clock_buffer Y ) ( first CLK ) ( second CLK ) ;
    - d ( PIN d ) ( first D ) ;
    - middle ( first QN ) ( second D ) ;
END NETS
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

*D_NET clock_leaf 2.0
*CONN
*I clock_buffer:Y O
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


def write_design(folder, slew_limit):
    (folder / "small.def").write_text(DEF)
    (folder / "small.spef").write_text(SPEF)
    lines = ["create_clock -name clk -period 1000 [get_ports clk]",
             "set_input_delay 100 -clock clk [get_ports d]"]
    if slew_limit is not None:
        lines.append(f"set_max_transition {slew_limit} -clock_path [get_clocks clk]")
    (folder / "small.sdc").write_text("\n".join(lines) + "\n")


def run_check(folder, spef="small.spef"):
    command = [sys.executable, str(SCRIPT), "--def", str(folder / "small.def"), "--spef", str(folder / spef),
               "--sdc", f"small={folder / 'small.sdc'}", "--corner", "SS", "--timeout", "600"]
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
    assert "small SS: 2 registers" in result.stdout
    assert last_line(result).startswith("CHECK clock PASS skew at most")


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
