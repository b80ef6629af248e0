"""Judging a sign-off group from its report.json, for a start and for a result."""
import copy
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "signoff_verdict.py"
START = json.loads((ROOT / "tests" / "cases" / "signoff" / "reduced_start_timing.json").read_text())
TIMING = ["corners", "parasitics", "slack", "clocks", "electrical", "sdc", "constrained", "exceptions"]

sys.path.insert(0, str(SCRIPT.parent))
from signoff_verdict import judge  # noqa: E402


def repaired(report, keep_failing=("setup/",)):
    """The report with every failing item passed but those whose names start as given."""
    report = copy.deepcopy(report)
    for check in report["checks"].values():
        for item in check["items"]:
            if item["status"] == "fail" and not item["name"].startswith(keep_failing):
                item["status"] = "pass"
        check["status"] = "fail" if any(item["status"] == "fail" for item in check["items"]) else "pass"
    return report


def item(report, check, name):
    return next(entry for entry in report["checks"][check]["items"] if entry["name"] == name)


def test_recorded_start_passes_as_a_start():
    assert judge(START, TIMING, "start", exit_status=1) == []


def test_recorded_start_fails_as_a_result_on_hold_and_load():
    faults = judge(START, TIMING, "result", exit_status=1)
    assert any("hold/func/fast_1p32V_m40C" in fault for fault in faults)
    assert any("capacitance/func/slow_1p08V_125C" in fault for fault in faults)
    assert not any("setup/" in fault for fault in faults)


def test_result_with_setup_misses_only_passes():
    report = repaired(START)
    assert item(report, "slack", "setup/func/slow_1p08V_125C")["status"] == "fail"
    assert judge(report, TIMING, "result", exit_status=1) == []


def test_output_setup_may_fail_on_a_result():
    report = repaired(START)
    item(report, "slack", "output_setup/func/slow_1p08V_125C")["status"] = "fail"
    assert judge(report, TIMING, "result") == []


@pytest.mark.parametrize("name", ["pulse_width/func/slow_1p08V_125C", "recovery/div/fast_1p32V_m40C"])
def test_other_slack_misses_fail_a_result(name):
    report = repaired(START)
    item(report, "slack", name)["status"] = "fail"
    assert any(name in fault for fault in judge(report, TIMING, "result"))


def test_pulse_width_miss_fails_a_start():
    report = copy.deepcopy(START)
    item(report, "slack", "pulse_width/func/slow_1p08V_125C")["status"] = "fail"
    assert judge(report, TIMING, "start")


def test_port_buffers_fail_a_start():
    report = copy.deepcopy(START)
    item(report, "electrical", "port_buffers")["status"] = "fail"
    assert any("port_buffers" in fault for fault in judge(report, TIMING, "start"))


def test_failed_sdc_check_fails_a_start():
    report = copy.deepcopy(START)
    report["checks"]["sdc"]["status"] = "fail"
    report["checks"]["sdc"]["items"][0]["status"] = "fail"
    assert any(fault.startswith("sdc:") for fault in judge(report, TIMING, "start"))


def test_check_not_run_fails():
    report = copy.deepcopy(START)
    del report["checks"]["electrical"]
    report["not_run"].append("electrical")
    assert "electrical: not run" in judge(report, TIMING, "start")


@pytest.mark.parametrize("status", ["error", "n/a", "crashed", None])
def test_check_that_did_not_judge_fails(status):
    report = copy.deepcopy(START)
    report["checks"]["slack"]["status"] = status
    assert any(fault.startswith("slack:") for fault in judge(report, TIMING, "start"))


def test_check_without_items_fails():
    report = copy.deepcopy(START)
    report["checks"]["clocks"]["items"] = []
    assert judge(report, TIMING, "start") == ["clocks: no status or no items"]


def test_unparsed_item_name_fails():
    report = repaired(START)
    entry = item(report, "slack", "setup/func/slow_1p08V_125C")
    entry["name"] = "setup"
    assert any("setup fail" in fault for fault in judge(report, TIMING, "result"))


def test_unreadable_item_fails():
    report = copy.deepcopy(START)
    report["checks"]["sdc"]["items"].append({"status": "pass"})
    assert any("unreadable item" in fault for fault in judge(report, TIMING, "start"))


def test_failed_check_without_a_failed_item_fails():
    report = repaired(START, keep_failing=())
    report["checks"]["exceptions"]["status"] = "fail"
    assert judge(report, TIMING, "result") == ["exceptions: status fail with 0 failed items"]


@pytest.mark.parametrize("status", [2, 124, -9])
def test_signoff_error_or_crash_fails(status):
    assert judge(repaired(START), TIMING, "result", exit_status=status)


def test_error_verdict_fails():
    report = repaired(START)
    report["verdict"] = "ERROR"
    assert judge(report, TIMING, "result")


def test_report_without_checks_fails():
    assert judge({"verdict": "FAIL"}, TIMING, "start") == ["report has no checks section"]


def run(*words):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, words)], capture_output=True, text=True)


def test_command_passes_and_fails(tmp_path):
    path = tmp_path / "report.json"
    path.write_text(json.dumps(START))
    checks = ",".join(TIMING)
    assert run(path, "--checks", checks, "--role", "start", "--exit", 1).returncode == 0
    failed = run(path, "--checks", checks, "--exit", 1)
    assert failed.returncode == 1 and "hold/" in failed.stdout


def test_command_fails_on_a_missing_or_broken_report(tmp_path):
    assert run(tmp_path / "report.json", "--checks", "slack").returncode == 1
    (tmp_path / "report.json").write_text('{"checks": {')
    assert run(tmp_path / "report.json", "--checks", "slack").returncode == 1


def layout_checks(block):
    """The checks that `make judge-layout` hands to the verdict for a block's full configuration."""
    done = subprocess.run(["make", "-s", "-n", "judge-layout", f"BLOCK={block}", "CONFIG=full"], cwd=ROOT,
                          capture_output=True, text=True, check=True)
    found = [word for line in done.stdout.splitlines() if "signoff_verdict.py" in line
             for word in line.split("--checks ")[1:]]
    assert len(found) == 1, done.stdout
    return found[0].split()[0].split(",")


@pytest.mark.parametrize("block", ["pktbuf", "hdrparse", "imgfilt"])
def test_layout_verdict_judges_power_and_ir(block):
    checks = layout_checks(block)
    assert {"placement", "grid", "routing", "antenna", "power", "ir"} <= set(checks)
    passing = {"verdict": "PARTIAL", "not_run": [],
               "checks": {name: {"status": "pass", "items": [{"name": f"{name}/all", "status": "pass"}]}
                          for name in checks}}
    assert judge(passing, checks, "result", exit_status=0) == []

    report = copy.deepcopy(passing)
    report["checks"]["ir"] = {"status": "fail", "items": [{"name": "ir/VDD", "status": "fail",
                                                           "text": "drop 6.1% over 5%"}]}
    report["checks"]["power"] = {"status": "error", "items": [{"name": "power/workload", "status": "error"}]}
    faults = judge(report, checks, "result", exit_status=1)
    assert any(fault.startswith("ir:") for fault in faults)
    assert any(fault.startswith("power:") for fault in faults)
