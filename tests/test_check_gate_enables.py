import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_gate_enables.py"

NETLIST = """module small (clk, a, b, scan_en);
  input clk;
  input a;
  input b;
  input scan_en;
  wire enable_n;
  wire enable;
  wire gated;
  wire q;
  SDFHx1_ASAP7_75t_L \\u_unit.run$_DFF_P_  (.CLK(clk), .D(a), .SE(scan_en), .SI(b), .QN(enable_n));
  INVx1_ASAP7_75t_L _01_ (.A(enable_n), .Y(enable));
  ICGx2_ASAP7_75t_L \\u_unit.u_gate.u_icg  (.CLK(clk), .ENA(ENABLE_NET), .SE(scan_en), .GCLK(gated));
  NAND2x1_ASAP7_75t_L _02_ (.A(a), .B(enable_n), .Y(decoded));
  SDFHx1_ASAP7_75t_L \\u_unit.value$_DFF_P_  (.CLK(gated), .D(b), .SE(scan_en), .SI(a), .QN(q));
endmodule
"""


def run_check(tmp_path, enable_net):
    path = tmp_path / "small.v"
    path.write_text(NETLIST.replace("ENABLE_NET", enable_net))
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True, check=False)


def test_registered_enable_passes(tmp_path):
    result = run_check(tmp_path, "enable")
    assert result.returncode == 0, result.stdout
    assert "PASS 1 of 1" in result.stdout


def test_decoded_enable_fails(tmp_path):
    result = run_check(tmp_path, "decoded")
    assert result.returncode == 1
    assert "NAND2x1_ASAP7_75t_L _02_" in result.stdout
    assert "FAIL 0 of 1" in result.stdout


def test_netlist_without_gates_fails(tmp_path):
    path = tmp_path / "empty.v"
    path.write_text("module empty (a);\n  input a;\nendmodule\n")
    result = subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True, check=False)
    assert result.returncode == 1
