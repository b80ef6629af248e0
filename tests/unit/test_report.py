import json
import re

import pytest

from isonzo.model import REASONS
from isonzo.report import (Report, ReportError, TreeRecord, ViewFigures, ViewReport, Violation, load_report,
                           write_report)

# The fixed list of the specification's Reasons table
SPECIFIED_REASONS = ["dont_touch", "macro_pin", "clock_net", "no_room", "crowded_channel", "hold_setup_conflict",
                     "area_budget", "port_constraint", "not_converged"]

VIEWS = ["func_slow", "func_fast", "div_slow", "div_fast"]


def make_report(reason):
    views = {view: ViewReport(before=ViewFigures(max_slew=3, hold_count=2), after=ViewFigures(max_slew=1))
             for view in VIEWS}
    violation = Violation(view="func_fast", kind="hold", object="u_capture/D", value=-0.04, limit=0.0,
                          reason=reason, detail="hold slack -0.04 ns, setup room 0.01 ns")
    return Report(config="run.toml", start_sha256="0" * 64, views=views,
                  trees=[TreeRecord(net="rst_n", sinks=2000, buffers=300, lower_bound=286, depth=3)],
                  remaining=[violation], runtime_s=12.5)


def test_reason_list_is_the_specified_one():
    assert sorted(REASONS) == sorted(SPECIFIED_REASONS)


@pytest.mark.parametrize("reason", SPECIFIED_REASONS)
def test_every_specified_reason_is_written(tmp_path, reason):
    json_path, text_path = write_report(make_report(reason), tmp_path)
    data = json.loads(json_path.read_text())
    assert [item["reason"] for item in data["remaining"]] == [reason]
    assert reason in text_path.read_text()


@pytest.mark.parametrize("reason", ["", None, "unknown", "setup", "no room", "DONT_TOUCH"])
def test_violation_without_a_listed_reason_is_a_tool_error(tmp_path, reason):
    with pytest.raises(ReportError):
        write_report(make_report(reason), tmp_path)
    assert not (tmp_path / "report.json").exists()


def test_report_fields(tmp_path):
    json_path, _ = write_report(make_report("no_room"), tmp_path)
    data = json.loads(json_path.read_text())
    for name in ("start", "views", "cells", "area", "rounds", "trees", "remaining", "runtime_s"):
        assert name in data, f"report.json lacks {name}"
    figures = data["views"]["func_slow"]["before"]
    for name in ("max_slew", "max_capacitance", "max_fanout", "hold_wns", "hold_tns", "hold_count", "setup_wns",
                 "setup_tns", "setup_count"):
        assert name in figures
    tree = data["trees"][0]
    assert (tree["sinks"], tree["buffers"], tree["lower_bound"], tree["depth"]) == (2000, 300, 286, 3)
    violation = data["remaining"][0]
    for name in ("view", "kind", "object", "value", "limit", "reason", "detail"):
        assert name in violation


def test_reproducible_run_says_so(tmp_path):
    json_path, text_path = write_report(make_report("no_room"), tmp_path)
    data = json.loads(json_path.read_text())
    assert data["reproducible"] is True and data["guard"] is None
    assert re.search(r"^reproducible +yes$", text_path.read_text(), re.M)


def test_guarded_run_names_the_step_cut(tmp_path):
    report = make_report("not_converged")
    report.reproducible, report.guard = False, "round 2 setup"
    json_path, text_path = write_report(report, tmp_path)
    data = json.loads(json_path.read_text())
    assert data["reproducible"] is False and data["guard"] == "round 2 setup"
    assert "no: the runaway guard stopped round 2 setup" in text_path.read_text()
    assert load_report(json_path).guard == "round 2 setup"


@pytest.mark.parametrize("reproducible, guard", [(False, None), (True, "round 1 hold")])
def test_guard_and_reproducible_must_agree(tmp_path, reproducible, guard):
    report = make_report("no_room")
    report.reproducible, report.guard = reproducible, guard
    with pytest.raises(ReportError):
        write_report(report, tmp_path)
