import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "compare_abstracts.py"
ABSTRACT = """MACRO block
  SIZE 20.000 BY 10.000 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.000 0.100 1.050 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.900 2.000 20.000 2.050 ;
    END
  END data_out
END block
"""


def compare(tmp_path, after):
    (tmp_path / "before.lef").write_text(ABSTRACT)
    (tmp_path / "after.lef").write_text(after)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "before.lef"), str(tmp_path / "after.lef")],
                          capture_output=True, text=True, check=False)


def test_equal_abstracts_pass(tmp_path):
    result = compare(tmp_path, ABSTRACT)
    assert result.returncode == 0, result.stdout
    assert "2 pins, 2 pin shapes, 0 differences" in result.stdout


@pytest.mark.parametrize("before, after, message", [
    ("RECT 0.000 1.000 0.100 1.050", "RECT 0.000 1.200 0.100 1.250", "pin data_in differs"),
    ("SIZE 20.000 BY 10.000", "SIZE 20.000 BY 10.200", "outline"),
    ("PIN data_out", "PIN data_next", "pin data_out is gone"),
    ("DIRECTION OUTPUT", "DIRECTION INOUT", "pin data_out differs"),
])
def test_changed_abstract_fails(tmp_path, before, after, message):
    changed = ABSTRACT.replace(before, after).replace("END data_out", "END data_next" if after == "PIN data_next" else "END data_out")
    result = compare(tmp_path, changed)
    assert result.returncode == 1, result.stdout
    assert message in result.stdout


def test_abstract_without_pins_fails(tmp_path):
    result = compare(tmp_path, re.sub(r"  PIN .*?END data_out\n", "", ABSTRACT, flags=re.S))
    assert result.returncode != 0


# ARRANGEMENT AGAINST THE SETTINGS
REFERENCE = ROOT / "signoff" / "reference" / "crombec_csi_1.1.lef"
MAIN_SETTINGS = ROOT / "flow" / "settings.tcl"
CORE_SETTINGS = "set settings(core_size)          {218.376 154.98}\nset settings(core_margin)        2.16\n"
DERIVATIVE_SETTINGS = "set settings(core_size)          {203.20 144.72}\n"
DERIVATIVE_DIE = (207.522, 149.04)  # core snapped to sites and rows, plus two margins


def arrange(tmp_path, after, *settings):
    (tmp_path / "after.lef").write_text(after)
    return subprocess.run([sys.executable, str(SCRIPT), str(REFERENCE), str(tmp_path / "after.lef"),
                           "--outline-from", *map(str, settings)],
                          capture_output=True, text=True, check=False)


def derivative_settings(tmp_path):
    (tmp_path / "core.tcl").write_text(CORE_SETTINGS)
    (tmp_path / "derivative.tcl").write_text(DERIVATIVE_SETTINGS)
    return tmp_path / "core.tcl", tmp_path / "derivative.tcl"


# The reference drawn into the derivative's outline: every shape scaled with the die, so each pin
# keeps its edge and its place in the order along it.
@pytest.fixture(scope="module")
def derivative_text():
    text = REFERENCE.read_text()
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    scale_x, scale_y = DERIVATIVE_DIE[0] / width, DERIVATIVE_DIE[1] / height

    def scaled(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT {x0 * scale_x:.3f} {y0 * scale_y:.3f} {x1 * scale_x:.3f} {y1 * scale_y:.3f} ;"

    text = re.sub(r"SIZE \S+ BY \S+ ;", f"SIZE {DERIVATIVE_DIE[0]} BY {DERIVATIVE_DIE[1]} ;", text, count=1)
    return re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", scaled, text)


def pin_rect(text, name):
    return re.search(rf"  PIN {re.escape(name)}\n.*?(RECT [^;]*;)", text, re.S).group(1)


def with_rect(text, name, rect):
    return re.sub(rf"(  PIN {re.escape(name)}\n.*?)RECT [^;]*;", lambda match: match.group(1) + rect, text,
                  count=1, flags=re.S)


def test_reference_matches_main_settings(tmp_path):
    result = arrange(tmp_path, REFERENCE.read_text(), MAIN_SETTINGS)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 differences" in result.stdout


def test_derivative_arrangement_passes(tmp_path, derivative_text):
    result = arrange(tmp_path, derivative_text, *derivative_settings(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "outline 207.522 x 149.040 um from" in result.stdout
    assert "pins by edge west 143, east 67, south 9, north 10, 0 differences" in result.stdout


def test_derivative_positions_differ_without_option(tmp_path, derivative_text):
    (tmp_path / "after.lef").write_text(derivative_text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(REFERENCE), str(tmp_path / "after.lef")],
                            capture_output=True, text=True, check=False)
    assert result.returncode == 1
    assert "outline (222.696, 159.3) against (207.522, 149.04)" in result.stdout
    assert "pin s_axis_tdata[0] differs" in result.stdout


def test_swapped_pins_fail(tmp_path, derivative_text):
    first, second = pin_rect(derivative_text, "s_axis_tdata[0]"), pin_rect(derivative_text, "s_axis_tdata[1]")
    swapped = with_rect(with_rect(derivative_text, "s_axis_tdata[0]", second), "s_axis_tdata[1]", first)
    result = arrange(tmp_path, swapped, *derivative_settings(tmp_path))
    assert result.returncode == 1
    assert "west edge: pin 1 from the south is s_axis_tdata[1], the reference's s_axis_tdata[0]" in result.stdout


def test_pin_on_other_edge_fails(tmp_path, derivative_text):
    # m_axis_tlast taken from the east edge to the north edge's middle.
    north = f"RECT 100.000 {DERIVATIVE_DIE[1] - 0.084:.3f} 100.024 {DERIVATIVE_DIE[1]:.3f} ;"
    result = arrange(tmp_path, with_rect(derivative_text, "m_axis_tlast", north), *derivative_settings(tmp_path))
    assert result.returncode == 1
    assert "pin m_axis_tlast on north edge, the reference's on east edge" in result.stdout


def test_wrong_outline_fails(tmp_path, derivative_text):
    # The derivative's abstract against the main layout's settings.
    result = arrange(tmp_path, derivative_text, MAIN_SETTINGS)
    assert result.returncode == 1
    assert "outline 207.522 x 149.04 um, the settings give 222.696 x 159.300" in result.stdout


def test_changed_pin_kind_fails(tmp_path, derivative_text):
    changed = re.sub(r"(  PIN rst_n\n\s+DIRECTION) INPUT", r"\1 OUTPUT", derivative_text)
    result = arrange(tmp_path, changed, *derivative_settings(tmp_path))
    assert result.returncode == 1
    assert "pin rst_n direction OUTPUT, the reference's INPUT" in result.stdout


def test_settings_without_core_size_fail(tmp_path, derivative_text):
    (tmp_path / "empty.tcl").write_text("set settings(core_size)          {}\nset settings(core_margin)        2.16\n")
    result = arrange(tmp_path, derivative_text, tmp_path / "empty.tcl")
    assert result.returncode == 1
    assert "core_size is [] in" in result.stderr
