import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "eco_netlist.py"
PLATFORM = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))

# In the start, w6 is a XOR with a 16-input AND, so it equals input a on all but one input in 2^16
# and random values see the same signature. The new register reads a itself through two inverters.
START = """module top(clk, a, b, y);
  input clk;
  input a;
  input [15:0] b;
  output y;
  wire w1, w2, w3, w4, w5, w6, q1;
  AND4x1_ASAP7_75t_L u1 (.Y(w1), .A(b[0]), .B(b[1]), .C(b[2]), .D(b[3]));
  AND4x1_ASAP7_75t_L u2 (.Y(w2), .A(b[4]), .B(b[5]), .C(b[6]), .D(b[7]));
  AND4x1_ASAP7_75t_L u3 (.Y(w3), .A(b[8]), .B(b[9]), .C(b[10]), .D(b[11]));
  AND4x1_ASAP7_75t_L u4 (.Y(w4), .A(b[12]), .B(b[13]), .C(b[14]), .D(b[15]));
  AND4x1_ASAP7_75t_L u5 (.Y(w5), .A(w1), .B(w2), .C(w3), .D(w4));
  XOR2x2_ASAP7_75t_L u6 (.Y(w6), .A(a), .B(w5));
  DFFHQNx1_ASAP7_75t_L \\old_reg$_DFF_P_  (.QN(q1), .CLK(clk), .D(w6));
  BUFx2_ASAP7_75t_L u7 (.Y(y), .A(q1));
endmodule
"""
ADDED = """  INVx1_ASAP7_75t_L n1 (.Y(na), .A(a));
  INVx1_ASAP7_75t_L n2 (.Y(wp), .A(na));
  DFFHQNx1_ASAP7_75t_L \\new_reg$_DFF_P_  (.QN(q2), .CLK(clk), .D(wp));
endmodule
"""


def run_patch(tmp_path, new_text):
    (tmp_path / "start.v").write_text(START)
    (tmp_path / "new.v").write_text(new_text)
    liberty = sorted((PLATFORM / "lib" / "NLDM").glob("asap7sc7p5t_*_LVT_SS_nldm_2*.lib*"))
    command = [sys.executable, str(SCRIPT), "--start", str(tmp_path / "start.v"), "--final", str(tmp_path / "start.v"),
               "--new", str(tmp_path / "new.v"), "--lef", str(PLATFORM / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef"),
               "--out", str(tmp_path / "patch.tcl"), "--netlist", str(tmp_path / "patched.v")]
    for path in liberty:
        command += ["--liberty", str(path)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_net_with_equal_signature_and_other_function_is_not_reused(tmp_path):
    new_text = START.replace("w6, q1;", "w6, q1, na, wp, q2;").replace("endmodule\n", ADDED)
    result = run_patch(tmp_path, new_text)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "nets with equal signatures differ" in result.stdout
    patch = (tmp_path / "patch.tcl").read_text()
    assert "{eco_n1} {INVx1_ASAP7_75t_L}" in patch and "{eco_n2} {INVx1_ASAP7_75t_L}" in patch
    assert "{{new_reg$_DFF_P_} {D} {w6}}" not in patch
    patched = (tmp_path / "patched.v").read_text()
    assert "\\new_reg$_DFF_P_" in patched and ".CLK(clk)" in patched


def test_net_of_equal_structure_is_reused(tmp_path):
    new_text = START.replace("w6, q1;", "w6, q1, q2;").replace(
        "endmodule\n", "  DFFHQNx1_ASAP7_75t_L \\new_reg$_DFF_P_  (.QN(q2), .CLK(clk), .D(w6));\nendmodule\n")
    result = run_patch(tmp_path, new_text)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 cells (1 registers)" in result.stdout
    assert "{{new_reg$_DFF_P_} {D} {w6}}" in (tmp_path / "patch.tcl").read_text()
