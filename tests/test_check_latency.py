import importlib.util
import pathlib

ROOT = pathlib.Path(__file__).resolve().parents[1]


def load_check():
    spec = importlib.util.spec_from_file_location("check_latency", ROOT / "scripts" / "check_latency.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


check = load_check()


def test_figure_that_differs_from_the_model_fails():
    problems = check.compare(4, 44360, 44359, 70000)
    assert problems == ["4 lanes: measured 44360 cycles, the model gives 44359"]


def test_three_lanes_over_the_bound_fails():
    problems = check.compare(3, 70001, 70001, 70000)
    assert problems == ["3 lanes: 70001 cycles exceed the bound of 70000"]


def test_bound_applies_only_at_three_lanes():
    assert check.compare(4, 71000, 71000, 70000) == []


def test_matching_figures_pass():
    assert check.compare(3, 64327, 64327, 70000) == []


def test_output_without_figure_fails():
    measured, problems = check.parse_run("case workload: 1 processed occasions\nBENCH PASS\n")
    assert measured is None
    assert "0 report latency figures in the output, not one" in problems


def test_failed_bench_fails_even_with_a_figure():
    output = "FIGURE report_latency_cycles 64327\nBENCH FAIL: report beat 3 differs\n"
    measured, problems = check.parse_run(output)
    assert measured == 64327
    assert problems == ["the bench did not end with BENCH PASS"]


def test_passing_output_gives_the_figure():
    output = "FIGURE report_latency_cycles 64327\nFIGURE cycles 70123\nBENCH PASS\n"
    assert check.parse_run(output) == (64327, [])


def test_bound_is_read_from_the_goals():
    assert check.latency_bound(ROOT / "signoff" / "crombec_csi.toml") == 70000
