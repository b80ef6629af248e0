"""The area bar of check_bars.py from sign-off's layout reports, and a run that skips it on purpose."""
import json
import re
import subprocess
import sys

import pytest

from test_check_bars import CASES, SCRIPT, clean_result

START_VIEWS = CASES / "reduced_start_views.json"
START_AREA = 694848.0672
SKIP_REASON = "CI judges only the timing group"
AREA = r"area: (?P<start>[\d.]+) um2 to (?P<result>[\d.]+) um2 \(\+(?P<growth>[\d.]+)%\)"
AREA_LINE = re.compile(f"^{AREA}$", re.M)


def layout(folder, name, area):
    path = folder / name
    path.write_text(json.dumps({"checks": {"placement": {"figures": {"cell_area_um2": {"value": area}}}}}))
    return path


def timing(folder, passed=True):
    """views.json and sign-off's timing report of a result that meets the timing bars, or of the start itself."""
    if not passed:
        return START_VIEWS, CASES / "reduced_start_timing.json"
    views, report = clean_result()
    (folder / "views.json").write_text(json.dumps(views))
    (folder / "timing.json").write_text(json.dumps(report))
    return folder / "views.json", folder / "timing.json"


def check(folder, *options, passed=True):
    views, report = timing(folder, passed)
    return subprocess.run([sys.executable, str(SCRIPT), START_VIEWS, views, "--signoff", report, *map(str, options)],
                          capture_output=True, text=True)


def area(folder, start, result, passed=True):
    return check(folder, "--area", layout(folder, "start_layout.json", start),
                 layout(folder, "result_layout.json", result), passed=passed)


def last_line(run):
    return run.stdout.rstrip("\n").splitlines()[-1]


# Growth

@pytest.mark.parametrize("start, result", [
    (START_AREA, 700000.0),
    (105021.1, 105431.2),
    (START_AREA, START_AREA),
    (START_AREA, 690000.0),
], ids=["below_one_percent", "user_guide_example", "no_growth", "shrunk"])
def test_growth_under_three_percent_passes(tmp_path, start, result):
    run = area(tmp_path, start, result)
    assert run.returncode == 0, run.stdout + run.stderr
    assert "cell area skipped" not in run.stdout and "skipped:" not in run.stdout


def test_growth_of_exactly_three_percent_passes(tmp_path):
    # both areas and their ratio are exact in binary, so the growth is exactly 3.0%
    run = area(tmp_path, 100000.0, 103000.0)
    assert run.returncode == 0, run.stdout + run.stderr


@pytest.mark.parametrize("result", [103001.0, 103100.0, 110000.0])
def test_growth_above_three_percent_fails(tmp_path, result):
    assert area(tmp_path, 100000.0, 103000.0).returncode == 0
    run = area(tmp_path, 100000.0, result)
    assert run.returncode == 1, run.stdout + run.stderr
    growth = 100 * (result - 100000.0) / 100000.0
    shown = re.search(AREA, run.stdout)
    assert shown and float(shown["growth"]) == pytest.approx(growth, abs=0.01)


def test_area_line_gives_both_figures_and_the_growth(tmp_path):
    run = area(tmp_path, 105021.1, 105431.2)
    assert run.returncode == 0, run.stdout + run.stderr
    lines = AREA_LINE.findall(run.stdout)
    assert len(lines) == 1, run.stdout
    start, result, growth = map(float, lines[0])
    assert start == pytest.approx(105021.1, abs=0.5)
    assert result == pytest.approx(105431.2, abs=0.5)
    assert growth == pytest.approx(0.3905, abs=0.01)


def test_timing_miss_fails_though_the_area_is_met(tmp_path):
    run = area(tmp_path, START_AREA, 700000.0, passed=False)
    assert run.returncode == 1
    assert AREA_LINE.search(run.stdout)


# Reports that cannot be judged

MISSING_FIGURE = {
    "no_checks": {},
    "no_placement": {"checks": {"timing": {}}},
    "no_figures": {"checks": {"placement": {"items": []}}},
    "no_cell_area": {"checks": {"placement": {"figures": {"utilization": {"value": 0.65}}}}},
    "no_value": {"checks": {"placement": {"figures": {"cell_area_um2": {"unit": "um2"}}}}},
    "null_value": {"checks": {"placement": {"figures": {"cell_area_um2": {"value": None}}}}},
    "not_an_object": [],
}


@pytest.mark.parametrize("side", ["start", "result"])
def test_missing_report_is_a_missed_bar(tmp_path, side):
    assert area(tmp_path, START_AREA, 700000.0).returncode == 0
    good = layout(tmp_path, "good.json", START_AREA)
    absent = tmp_path / "absent" / "report.json"
    reports = (absent, good) if side == "start" else (good, absent)
    run = check(tmp_path, "--area", *reports)
    assert run.returncode != 0, run.stdout


@pytest.mark.parametrize("side", ["start", "result"])
def test_unreadable_report_is_a_missed_bar(tmp_path, side):
    assert area(tmp_path, START_AREA, 700000.0).returncode == 0
    good = layout(tmp_path, "good.json", START_AREA)
    broken = tmp_path / "broken.json"
    broken.write_text('{"checks": {"placement": ')
    reports = (broken, good) if side == "start" else (good, broken)
    run = check(tmp_path, "--area", *reports)
    assert run.returncode != 0, run.stdout


@pytest.mark.parametrize("side", ["start", "result"])
@pytest.mark.parametrize("content", MISSING_FIGURE.values(), ids=MISSING_FIGURE.keys())
def test_report_without_the_figure_is_a_missed_bar(tmp_path, side, content):
    assert area(tmp_path, START_AREA, 700000.0).returncode == 0
    good = layout(tmp_path, "good.json", START_AREA)
    lacking = tmp_path / "lacking.json"
    lacking.write_text(json.dumps(content))
    reports = (lacking, good) if side == "start" else (good, lacking)
    run = check(tmp_path, "--area", *reports)
    assert run.returncode != 0, run.stdout


@pytest.mark.parametrize("start", [0.0, -1.0])
def test_start_area_not_above_zero_is_a_missed_bar(tmp_path, start):
    assert area(tmp_path, START_AREA, 700000.0).returncode == 0
    run = area(tmp_path, start, 700000.0)
    assert run.returncode != 0, run.stdout


# Options

def test_area_and_no_area_together_is_an_error(tmp_path):
    reports = layout(tmp_path, "start_layout.json", START_AREA), layout(tmp_path, "result_layout.json", 700000.0)
    assert check(tmp_path, "--area", *reports).returncode == 0
    assert check(tmp_path, "--no-area", SKIP_REASON).returncode == 0
    run = check(tmp_path, "--area", *reports, "--no-area", SKIP_REASON)
    assert run.returncode != 0, run.stdout


def test_neither_area_option_is_an_error(tmp_path):
    assert check(tmp_path, "--no-area", SKIP_REASON).returncode == 0
    run = check(tmp_path)
    assert run.returncode != 0, run.stdout


@pytest.mark.parametrize("passed, code", [(True, 0), (False, 1)], ids=["timing_met", "timing_missed"])
def test_skipped_area_is_said_plainly(tmp_path, passed, code):
    run = check(tmp_path, "--no-area", SKIP_REASON, passed=passed)
    assert run.returncode == code, run.stdout + run.stderr
    assert f"skipped: cell area ({SKIP_REASON})" in run.stdout
    assert last_line(run).endswith("; cell area skipped")
