"""scripts/hold_conflicts.py on the synthetic runs of tests/cases/hold_conflicts, and the decisions log reader."""

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

from isonzo import decisions

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "hold_conflicts.py"
CASES = ROOT / "tests" / "cases" / "hold_conflicts"


def run(folder):
    done = subprocess.run([sys.executable, str(SCRIPT), str(folder)], capture_output=True, text=True, timeout=60)
    return done.returncode, done.stdout + done.stderr


def table(output):
    """{kind: [cells]} from the script's table."""
    lines = output.splitlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("kind "))
    rows = {}
    for line in lines[start + 1:]:
        if not line.strip():
            break
        text, cells = line[:52].rstrip(), line[52:].split()
        rows[text] = cells
    return lines[start].split()[1:], rows


def test_structured_log_gives_every_kind_per_mode():
    code, output = run(CASES / "structured")
    assert code == 0, output
    modes, rows = table(output)
    assert modes == ["div", "func"]
    assert rows == {
        "hold trials undone for slow-corner setup": ["1", "0"],
        "hold pins passed over for slow-corner setup room": ["1", "2"],
        "hold fixes kept upstream of a pin without setup room": ["1", "1"],
        "electrical fixes kept with companion delay cells": ["1", "0"],
        "setup moves undone for opening hold": ["0", "1"],
        "hold_setup_conflict left in the report": ["0", "1"],
    }
    assert "did not occur" not in output
    assert "took 1 sg13g2_dlygate4sd3_1 at u_far/A, 2 stages up, past u_capture/D (func_slow 0.100 ns), " \
           "u_near/A (div_slow 0.200 ns)" in output
    assert "path u_port\\[1\\].u_y/Q -> u_port\\[1\\].u_x/D" in output


def test_a_kind_with_no_case_says_so(tmp_path):
    folder = tmp_path / "run"
    shutil.copytree(CASES / "structured", folder)
    log = folder / "round1" / "decisions.log"
    log.write_text("".join(line for line in log.read_text().splitlines(keepends=True)
                           if not line.startswith(("setup ", "trial {\"purpose\": \"setup\""))))
    code, output = run(folder)
    assert code == 0, output
    assert "setup moves undone for opening hold: did not occur" in output


def test_plain_log_says_what_it_cannot_give():
    code, output = run(CASES / "plain")
    assert code == 0, output
    _, rows = table(output)
    assert rows["hold pins passed over for slow-corner setup room"] == ["not", "logged"] * 3
    assert rows["electrical fixes kept with companion delay cells"] == ["0", "0", "1"]
    assert rows["setup moves undone for opening hold"] == ["0", "1", "0"]
    assert "hold fixes kept upstream of a pin without setup room: cannot tell" in output


def test_malformed_line_fails():
    code, output = run(CASES / "malformed")
    assert code == 1
    assert "decisions.log:6: hold-plan line without a JSON object" in output


@pytest.mark.parametrize("change", ["unknown line", "missing report", "no logs", "missing field"])
def test_unreadable_runs_fail(tmp_path, change):
    folder = tmp_path / "run"
    shutil.copytree(CASES / "structured", folder)
    log = folder / "round1" / "decisions.log"
    if change == "unknown line":
        log.write_text(log.read_text() + "tree rebuild of net_reset kept\n")
    elif change == "missing report":
        (folder / "report.json").unlink()
    elif change == "no logs":
        shutil.rmtree(folder / "round1")
    else:
        log.write_text(log.read_text() + 'trial {"purpose": "hold", "verdict": "undone"}\n')
    code, output = run(folder)
    assert code == 1, output
    assert output.startswith("hold conflicts: ")


@pytest.mark.parametrize("text, expected", [
    ("hold: func_fast u_a/D at -0.012 ns", [("hold", "func_fast", "u_a/D")]),
    ("setup: div_slow WNS -0.250 to -0.260", [("setup", "div_slow", None)]),
    ("setup: func_slow TNS -1.000 to -1.100", [("setup", "func_slow", None)]),
    ("setup: slow TNS cost 0.200 ns over the allowance of 0.100 ns (func_slow 0.150, div_slow 0.050)",
     [("setup", "func_slow", None), ("setup", "div_slow", None)]),
    ("electrical: func_fast new max_slew at u_b/A", [("electrical", "func_fast", "u_b/A")]),
    ("guard: div_slow max_capacitance at u_c/X 0.09 of 0.1 (was new)", [("guard", "div_slow", "u_c/X")]),
    ("progress: 2 of 2 targeted violations remain", [("progress", None, None)]),
    ("refused: instance u_d is dont_touch", [("refused", None, None)]),
    ("a problem worded otherwise", [("other", None, None)]),
])
def test_problems_are_read_by_kind_and_view(text, expected):
    assert [(item["kind"], item["view"], item["pin"]) for item in decisions.problem(text)] == expected


def test_structured_lines_read_back():
    record = {"endpoint": "u_port\\[0\\].u_x/D", "passed": [], "chosen": None}
    tag, read = decisions.parse(decisions.line("hold-plan", record).rstrip("\n"))
    assert tag == "hold-plan" and read == record
    with pytest.raises(ValueError):
        decisions.line("note", {})
    with pytest.raises(decisions.LogError):
        decisions.parse("trial [1, 2]")
