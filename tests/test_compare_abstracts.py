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
