import os
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_scan_shift.py"
FLOW_DIR = pathlib.Path(os.environ.get("FLOW_DIR", ROOT / "build" / "flow"))
PLACED_NETLIST = (FLOW_DIR if FLOW_DIR.is_absolute() else ROOT / FLOW_DIR) / "5_place.v"


def run_check(tmp_path, netlist):
    return subprocess.run([sys.executable, str(SCRIPT), str(netlist), "--build", str(tmp_path / "build")],
                          capture_output=True, text=True, check=False)


def last_line(result):
    return result.stdout.strip().splitlines()[-1]


@pytest.fixture(scope="module")
def placed_text():
    if not PLACED_NETLIST.exists():
        pytest.fail(f"{PLACED_NETLIST} is missing: run the flow through placement first")
    return PLACED_NETLIST.read_text()


def broken_copy(tmp_path, text, changes):
    for pattern, replacement in changes:
        text, count = re.subn(pattern, replacement, text, count=1)
        assert count == 1, f"the placed netlist has no match for {pattern}"
    path = tmp_path / "broken.v"
    path.write_text(text)
    return path


def test_placed_netlist_passes(tmp_path, placed_text):
    result = run_check(tmp_path, PLACED_NETLIST)
    assert result.returncode == 0, result.stdout + result.stderr
    assert last_line(result).startswith("CHECK scan_shift PASS 8 chains")


def test_cut_scan_input_fails(tmp_path, placed_text):
    path = broken_copy(tmp_path, placed_text, [(r"\.SI\(scan_in\[3\]\)", ".SI()")])
    result = run_check(tmp_path, path)
    assert result.returncode == 1
    assert "FAIL: chain 3: scan_in[3] reaches 0 scan inputs or outputs, not one" in result.stdout
    assert last_line(result).startswith("CHECK scan_shift FAIL")


def test_swapped_scan_inputs_fail(tmp_path, placed_text):
    # The first flops of chains 2 and 5 trade scan inputs, so chain 2 runs on into chain 5.
    path = broken_copy(tmp_path, placed_text, [(r"\.SI\(scan_in\[2\]\)", ".SI(swap_mark)"),
                                               (r"\.SI\(scan_in\[5\]\)", ".SI(scan_in[2])"),
                                               (r"\.SI\(swap_mark\)", ".SI(scan_in[5])")])
    result = run_check(tmp_path, path)
    assert result.returncode == 1
    assert "FAIL: chain 2 ends at scan_out[5]" in result.stdout


def test_flop_without_clock_fails(tmp_path, placed_text):
    # The chain is whole in the netlist, so only the simulation can see that one flop never loads.
    flops = list(re.finditer(r"SDFHx1_ASAP7_75t_L \S+ +\(\.CLK\(([^)]*)\)", placed_text))
    assert len(flops) > 5000
    clock = flops[5000].span(1)
    path = tmp_path / "broken.v"
    path.write_text(placed_text[:clock[0]] + "1'b0" + placed_text[clock[1]:])
    result = run_check(tmp_path, path)
    assert result.returncode == 1
    assert re.search(r"FAIL: chain \d: \d+ of \d+ bits differ after \d+ cycles", result.stdout), result.stdout


def test_missing_netlist_fails(tmp_path):
    result = run_check(tmp_path, tmp_path / "none.v")
    assert result.returncode == 1
    assert last_line(result) == "CHECK scan_shift FAIL no chains"


def test_port_buffer_on_scan_output_is_simulated():
    # After the back end a port buffer, not an assignment, drives each scan output; it must stay in the cone.
    sys.path.insert(0, str(SCRIPT.parent))
    import check_scan_shift as check

    def pin(name, direction, function=None):
        attributes = {"direction": direction, **({"function": function} if function else {})}
        return {"type": "pin", "arguments": [name], "attributes": attributes}

    flop = {"attributes": {}, "groups": [pin("CLK", "input"), pin("D", "input"), pin("SE", "input"),
                                         pin("SI", "input"), pin("QN", "output", "IQN"),
                                         {"type": "ff", "arguments": ["IQN", "IQNN"], "groups": [],
                                          "attributes": {"clocked_on": "CLK",
                                                         "next_state": "(!D * !SE) + (!D * !SI) + (SE * !SI)"}}]}
    buffer = {"attributes": {}, "groups": [pin("A", "input"), pin("Y", "output", "A")]}
    cells = {"FLOP": check.Cell("FLOP", flop), "BUF": check.Cell("BUF", buffer)}
    ports = {"clk": ("input", 0), "scan_en": ("input", 0), "scan_in": ("input", 1), "scan_out": ("output", 1)}
    instances = [("FLOP", "f", {"CLK": ["clk"], "D": ["1'b0"], "SE": ["scan_en"], "SI": ["scan_in[0]"],
                                "QN": ["q"]}, "FLOP f ()"),
                 ("BUF", "out", {"A": ["q"], "Y": ["scan_out[0]"]}, "BUF out ()")]
    design = check.Design(ports, instances, [], cells, {})
    assert design.trace(0) == (["f"], 1)
    kept, _ = design.shift_cone()
    assert kept == {"f", "out"}
