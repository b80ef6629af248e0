"""Setup endpoints left below zero get a reason in the report, like every other violation."""

import json

from isonzo.coordinator import Run
from isonzo.report import Report, ViewFigures, ViewReport, check, load_report, write_report

VIEWS = ["func_slow", "func_fast", "div_slow", "div_fast"]
TIME_CAP = "round 1: the setup step's time cap"
ATTEMPTS = "round 2: 400 attempts"

SETUP = {"func_slow": {"u_sched/grant_q_reg[3]/D": -0.21, "u_eg/count_q_reg[0]/D": -0.04},
         "div_slow": {"u_sched/grant_q_reg[3]/D": -0.11, "u_ing/ptr_q_reg[5]/D": -0.02}}


def classifier(worked=None, limits=()):
    run = Run.__new__(Run)
    run.setup_worked = dict(worked or {})
    # limits are kept as (round, text) and shown as "round N: text"
    run.setup_limits = [(int(limit.split(":")[0].split()[1]), limit.split(": ", 1)[1]) for limit in limits]
    return run


def by_place(violations):
    return {(violation.view, violation.object): violation for violation in violations}


def test_every_endpoint_gets_one_violation():
    remaining = classifier().classify_setup(SETUP)
    assert len(remaining) == sum(len(endpoints) for endpoints in SETUP.values())
    found = by_place(remaining)
    assert set(found) == {(view, pin) for view, endpoints in SETUP.items() for pin in endpoints}
    for (view, pin), violation in found.items():
        assert violation.kind == "setup"
        assert violation.reason == "not_converged"
        assert violation.value == SETUP[view][pin]
        assert violation.detail
    assert classifier().classify_setup({}) == []
    assert classifier().classify_setup({"func_slow": {}}) == []


def test_worked_endpoint_names_its_rounds():
    run = classifier(worked={"u_sched/grant_q_reg[3]/D": [1, 2], "u_eg/count_q_reg[0]/D": [1]}, limits=[TIME_CAP])
    found = by_place(run.classify_setup(SETUP))
    both = found[("func_slow", "u_sched/grant_q_reg[3]/D")].detail
    assert "worst path" in both and "1" in both and "2" in both
    assert "not reached" not in both
    once = found[("func_slow", "u_eg/count_q_reg[0]/D")].detail
    assert "worst path" in once and "round 1" in once and "2" not in once
    assert found[("div_slow", "u_sched/grant_q_reg[3]/D")].detail == both


def test_endpoint_not_reached_names_the_limits():
    worked = {"u_sched/grant_q_reg[3]/D": [1]}
    plain = by_place(classifier(worked=worked).classify_setup(SETUP))[("div_slow", "u_ing/ptr_q_reg[5]/D")].detail
    assert "not reached" in plain and "worst path" not in plain
    assert TIME_CAP not in plain and ATTEMPTS not in plain

    limited = by_place(classifier(worked=worked, limits=[TIME_CAP, ATTEMPTS]).classify_setup(SETUP))
    detail = limited[("div_slow", "u_ing/ptr_q_reg[5]/D")].detail
    assert "not reached" in detail and TIME_CAP in detail and ATTEMPTS in detail


def test_report_takes_the_setup_reasons(tmp_path):
    run = classifier(worked={"u_sched/grant_q_reg[3]/D": [1]}, limits=[TIME_CAP])
    remaining = run.classify_setup(SETUP)
    views = {view: ViewReport(before=ViewFigures(setup_wns=-0.3, setup_tns=-4.0, setup_count=12),
                              after=ViewFigures(setup_wns=-0.21, setup_tns=-0.38, setup_count=4)) for view in VIEWS}
    report = Report(config="run.toml", start_sha256="0" * 64, views=views, remaining=remaining, runtime_s=30.0)
    check(report)

    json_path, text_path = write_report(report, tmp_path)
    data = json.loads(json_path.read_text())
    assert len(data["remaining"]) == len(remaining)
    assert {item["reason"] for item in data["remaining"]} == {"not_converged"}
    assert load_report(json_path).remaining == remaining

    text = text_path.read_text()
    assert f"not_converged ({len(remaining)})" in text
    for violation in remaining:
        line = next((line for line in text.splitlines() if violation.object in line and violation.view in line),
                    None)
        assert line is not None, f"{violation.view} {violation.object} is not in report.txt"
        assert "setup" in line and violation.detail in line
