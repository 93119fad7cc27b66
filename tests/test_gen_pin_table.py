import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "gen_pin_table.py"

LEF = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
MACRO block
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN data[0]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 2.988 0.084 3.012 ;
    END
  END data[0]
  PIN data[1]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 {second} 0.084 {second_top} ;
    END
  END data[1]
  PIN data[2]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 4.188 0.084 4.212 ;
    END
  END data[2]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 1 1 2.6 9 ;
        RECT 11 1 12.6 9 ;
    END
  END VDD
END block
END LIBRARY
"""


def run(tmp_path, second, *options):
    lef = tmp_path / "block.lef"
    lef.write_text(LEF.format(second=f"{second - 0.012:.3f}", second_top=f"{second + 0.012:.3f}"))
    document = tmp_path / "notes.rst"
    if not document.exists():
        document.write_text("Notes\n=====\n\n.. PIN TABLE\n.. END OF PIN TABLE\n")
    return subprocess.run([sys.executable, str(SCRIPT), "--lef", str(lef), "--document", str(document), *options],
                          capture_output=True, text=True)


def test_writes_one_row_per_bus(tmp_path):
    assert run(tmp_path, 3.6).returncode == 0
    text = (tmp_path / "notes.rst").read_text()
    assert "   * - ``data``\n     - in\n     - 3\n     - west\n     - M4\n     - 0.084 x 0.024\n     - 3.000\n     - 4.200\n     - 0.600\n" in text
    assert "   * - ``VDD``\n     - M9\n     - 2\n     - north to south\n     - 1.600\n     - 1.800\n     - 11.800\n     - 10.000\n" in text
    assert run(tmp_path, 3.6, "--check").returncode == 0


def test_check_fails_on_a_moved_pin(tmp_path):
    assert run(tmp_path, 3.6).returncode == 0
    result = run(tmp_path, 3.624, "--check")
    assert result.returncode == 1
    assert "out of date" in result.stdout


def test_fails_on_bits_out_of_order(tmp_path):
    result = run(tmp_path, 5.0)
    assert result.returncode == 1
    assert "not in order" in result.stdout


def test_fails_without_markers(tmp_path):
    (tmp_path / "notes.rst").write_text("Notes\n=====\n")
    result = run(tmp_path, 3.6, "--check")
    assert result.returncode == 1
    assert "PIN TABLE" in result.stdout
