import os
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
import eco_route  # noqa: E402
import spare_map  # noqa: E402
from eco_netlist import Netlist, read_functions, read_outputs  # noqa: E402

PLATFORM = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
CELL_LEF = PLATFORM / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef"

# Three inverters in a row; n1 runs on M2 from the first one's output to the inputs of the other two.
DEF = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 1000 ) ;
COMPONENTS 3 ;
    - inv0 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - inv1 INVx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - inv2 INVx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
BLOCKAGES 0 ;
END BLOCKAGES
SPECIALNETS 0 ;
END SPECIALNETS
NETS 1 ;
    - n1 ( inv0 Y ) ( inv1 A ) ( inv2 A ) + USE SIGNAL
      + ROUTED M2 ( 135 135 ) ( 1027 * )
      NEW M2 ( 1027 135 ) ( 2027 * )
      NEW M1 ( 135 135 ) VIA12
      NEW M1 ( 1027 135 ) VIA12
      NEW M1 ( 2027 135 ) VIA12 ;
END NETS
END DESIGN
"""


@pytest.fixture
def layout(tmp_path):
    (tmp_path / "top.def").write_text(DEF)
    return eco_route.Design(tmp_path / "top.def"), eco_route.Library([TECH_LEF, CELL_LEF])


def test_trim_removes_only_the_branch_of_the_moved_pin(layout):
    design, library = layout
    net = design.nets["n1"]
    net.pins.remove(("inv2", "A"))
    gone = eco_route.trim(net, [("inv2", "A")], design, library, "M5")
    assert gone == ["M2 ( 1027 135 ) ( 2027 * )", "M1 ( 2027 135 ) VIA12"]
    assert net.elements == ["M2 ( 135 135 ) ( 1027 * )", "M1 ( 135 135 ) VIA12", "M1 ( 1027 135 ) VIA12"]


def test_trim_refuses_wiring_above_the_top_layer(layout):
    design, library = layout
    net = design.nets["n1"]
    net.pins.remove(("inv2", "A"))
    with pytest.raises(SystemExit, match="would change wiring on M2"):
        eco_route.trim(net, [("inv2", "A")], design, library, "M1")


def test_branch_via_beside_an_old_via_is_merged(layout):
    design, library = layout
    old = design.nets["n1"].elements
    new = ["M1 ( 1009 135 ) VIA12", "M2 ( 1009 135 ) ( 1009 * )", "M2 ( 600 135 ) ( 1009 * )"]
    merged = eco_route.merge_vias(new, old, library)
    assert "M1 ( 1009 135 ) VIA12" not in merged
    assert "M2 ( 1009 135 ) ( 1027 * )" in merged
    assert eco_route.clip_collinear(["M2 ( 600 135 ) ( 1200 * )"], old) == []


def test_markers_without_a_branch_stop_the_round(tmp_path):
    report = tmp_path / "drc.rpt"
    report.write_text("violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1.0, 2.0) - (1.5, 2.5) on Layer M2\n")
    assert eco_route.read_markers(report, {"a": []}, 60) == [("M2", 940, 1940, 1560, 2560)]
    with pytest.raises(SystemExit, match="involves no branch"):
        eco_route.read_markers(report, {"c": []}, 60)


# A cone on spare types against the new netlist's: NAND2 and INV equal AND2, and not OR2.
NETLIST = """module top(a, b, y);
  input a;
  input b;
  output y;
  wire n;
  {body}
endmodule
"""


@pytest.mark.parametrize("cell, proved", [("AND2x2_ASAP7_75t_L", True), ("OR2x2_ASAP7_75t_L", False)])
def test_cone_proof(tmp_path, cell, proved):
    outputs = read_outputs([CELL_LEF])
    functions = read_functions(sorted((PLATFORM / "lib" / "NLDM").glob("asap7sc7p5t_*_LVT_SS_nldm_2*.lib*")))
    (tmp_path / "eco.v").write_text(NETLIST.format(body="NAND2x1_ASAP7_75t_L g (.A(a), .B(b), .Y(n));\n"
                                                        "  INVx1_ASAP7_75t_L i (.A(n), .Y(y));"))
    (tmp_path / "rtl.v").write_text(NETLIST.format(body=f"{cell} g (.A(a), .B(b), .Y(y));"))
    eco = Netlist(tmp_path / "eco.v", outputs)
    rtl = Netlist(tmp_path / "rtl.v", outputs)
    ok, note = spare_map.prove(eco, rtl, "y", "y", functions, tmp_path, "cone")
    assert ok is proved, note
