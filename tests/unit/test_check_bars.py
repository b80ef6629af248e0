"""The timing bars of CI: a result against its start, by the per-view figures and sign-off's items."""
import copy
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_bars.py"
CASES = ROOT / "tests" / "cases" / "signoff"
START = json.loads((CASES / "reduced_start_views.json").read_text())
REPORT = json.loads((CASES / "reduced_start_timing.json").read_text())

sys.path.insert(0, str(SCRIPT.parent))
from check_bars import bars  # noqa: E402


def clean_result():
    """The start with every count at zero and func TNS and WNS cut, and sign-off's items passed but setup."""
    views = copy.deepcopy(START)
    for figures in views.values():
        figures.update(max_slew=0, max_capacitance=0, hold_count=0, hold_wns=0.01, hold_tns=0)
    views["func_slow"].update(setup_tns=-0.4, setup_wns=-0.05)
    report = copy.deepcopy(REPORT)
    for check in report["checks"].values():
        for item in check["items"]:
            if not item["name"].startswith("setup/"):
                item["status"] = "pass"
    return views, report


def item(report, check, name):
    return next(entry for entry in report["checks"][check]["items"] if entry["name"] == name)


def test_start_taken_as_its_own_result_fails():
    faults = bars(START, START, REPORT)
    assert "func_slow: max_capacitance 2 (start 2)" in faults
    assert "func_fast: hold_count 6 (start 6)" in faults
    assert any(fault.startswith("func_slow: setup TNS") for fault in faults)
    assert any("sign-off: hold/func/fast_1p32V_m40C fail" in fault for fault in faults)


def test_clean_result_passes():
    views, report = clean_result()
    assert bars(START, views, report) == []


@pytest.mark.parametrize("tns, met", [(-0.9003, True), (-0.9004, False), (0.0, True)])
def test_tns_must_be_cut_by_half(tns, met):
    views, report = clean_result()
    views["func_slow"]["setup_tns"] = tns
    assert (bars(START, views, report) == []) == met


@pytest.mark.parametrize("wns, met", [(-0.1575, True), (-0.1585, False)])
def test_wns_no_worse_within_a_picosecond(wns, met):
    views, report = clean_result()
    views["func_slow"]["setup_wns"] = wns
    assert (bars(START, views, report) == []) == met


def test_mode_without_setup_misses_keeps_wns_positive():
    views, report = clean_result()
    views["div_slow"]["setup_wns"] = 0.01
    assert bars(START, views, report) == []
    views["div_slow"]["setup_wns"] = -0.01
    assert bars(START, views, report) == ["div_slow: setup WNS 0.3944 to -0.01 ns, worse"]


def test_load_miss_below_one_femtofarad_fails_though_signoff_passes():
    views, report = clean_result()
    views["div_slow"]["max_capacitance"] = 1
    assert bars(START, views, report) == ["div_slow: max_capacitance 1 (start 2)"]


@pytest.mark.parametrize("name", ["fanout/div/fast_1p32V_m40C", "slew/func/slow_1p08V_125C"])
def test_signoff_electrical_miss_fails(name):
    views, report = clean_result()
    item(report, "electrical", name)["status"] = "fail"
    assert any(name in fault for fault in bars(START, views, report))


def test_signoff_item_missing_fails():
    views, report = clean_result()
    report["checks"]["slack"]["items"] = [entry for entry in report["checks"]["slack"]["items"]
                                          if entry["name"] != "hold/div/slow_1p08V_125C"]
    assert bars(START, views, report) == ["sign-off: 0 items hold/div/slow_*"]


def test_signoff_check_missing_fails():
    views, report = clean_result()
    del report["checks"]["electrical"]
    assert bars(START, views, report) == ["sign-off: no electrical check in the report"]


def test_missing_figure_or_view_fails():
    views, report = clean_result()
    del views["func_fast"]["hold_count"]
    assert bars(START, views, report) == ["result: func_fast has no hold_count"]
    views, report = clean_result()
    del views["div_fast"]
    assert bars(START, views, report)[0].startswith("views differ")
    assert bars(START, {}, report) == ["result: no views"]


def test_command_fails_on_the_start_and_on_a_missing_file(tmp_path):
    start = CASES / "reduced_start_views.json"
    run = subprocess.run([sys.executable, str(SCRIPT), start, start, "--signoff", CASES / "reduced_start_timing.json",
                          "--no-area", "timing only"],
                         capture_output=True, text=True)
    assert run.returncode == 1 and "not cut by half" in run.stdout
    run = subprocess.run([sys.executable, str(SCRIPT), start, tmp_path / "none.json", "--signoff", tmp_path / "x",
                          "--no-area", "timing only"],
                         capture_output=True, text=True)
    assert run.returncode == 1


def test_command_passes_a_clean_result(tmp_path):
    views, report = clean_result()
    (tmp_path / "views.json").write_text(json.dumps(views))
    (tmp_path / "report.json").write_text(json.dumps(report))
    run = subprocess.run([sys.executable, str(SCRIPT), CASES / "reduced_start_views.json", tmp_path / "views.json",
                          "--signoff", tmp_path / "report.json", "--no-area", "timing only"], capture_output=True, text=True)
    assert run.returncode == 0, run.stdout


def run_listed(tmp_path, views, report, *listed):
    (tmp_path / "views.json").write_text(json.dumps(views))
    (tmp_path / "report.json").write_text(json.dumps(report))
    extra = [word for pair in listed for word in ("--listed-miss", *pair)]
    return subprocess.run([sys.executable, str(SCRIPT), CASES / "reduced_start_views.json", tmp_path / "views.json",
                           "--signoff", tmp_path / "report.json", "--no-area", "timing only", *extra],
                          capture_output=True, text=True)


def test_listed_miss_is_printed_and_not_counted(tmp_path):
    views, report = clean_result()
    views["func_slow"]["setup_tns"] = START["func_slow"]["setup_tns"] * 0.8
    run = run_listed(tmp_path, views, report, ("func_slow: setup TNS", "a known miss"))
    assert run.returncode == 0, run.stdout
    assert "listed miss: func_slow: setup TNS" in run.stdout and "(a known miss)" in run.stdout


def test_listed_miss_leaves_other_misses_counted(tmp_path):
    views, report = clean_result()
    views["func_slow"]["setup_tns"] = START["func_slow"]["setup_tns"] * 0.8
    views["func_fast"]["hold_count"] = 1
    run = run_listed(tmp_path, views, report, ("func_slow: setup TNS", "a known miss"))
    assert run.returncode == 1 and "missed: func_fast: hold_count 1" in run.stdout


def test_listed_miss_that_does_not_occur_fails(tmp_path):
    views, report = clean_result()
    run = run_listed(tmp_path, views, report, ("func_slow: setup TNS", "a known miss"))
    assert run.returncode == 1 and "listed miss did not occur: func_slow: setup TNS" in run.stdout


def test_listed_miss_needs_a_reason(tmp_path):
    views, report = clean_result()
    run = run_listed(tmp_path, views, report, ("func_slow: setup TNS", " "))
    assert run.returncode == 2
