"""The CI comparison of sign-off's per-view figures, start against result."""
import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "compare_views.py"
START = {"max_slew": 3, "max_capacitance": 2, "hold_count": 7, "hold_wns": -0.05, "setup_wns": -0.8,
         "setup_tns": -14.0}


def compare(tmp_path, result):
    (tmp_path / "start.json").write_text(json.dumps({"func_slow": START}))
    (tmp_path / "result.json").write_text(json.dumps({"func_slow": result}))
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "start.json"), str(tmp_path / "result.json")],
                          capture_output=True, text=True)


def test_better_result_passes(tmp_path):
    run = compare(tmp_path, dict(START, max_slew=0, hold_count=0, setup_tns=-6.0))
    assert run.returncode == 0, run.stdout


def test_new_hold_violation_fails(tmp_path):
    run = compare(tmp_path, dict(START, hold_count=8))
    assert run.returncode == 1 and "hold_count" in run.stdout


def test_worse_wns_fails(tmp_path):
    run = compare(tmp_path, dict(START, setup_wns=-0.85))
    assert run.returncode == 1 and "setup_wns" in run.stdout


def test_missing_view_fails(tmp_path):
    (tmp_path / "start.json").write_text(json.dumps({"func_slow": START}))
    (tmp_path / "result.json").write_text(json.dumps({}))
    run = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "start.json"), str(tmp_path / "result.json")],
                         capture_output=True, text=True)
    assert run.returncode == 1
