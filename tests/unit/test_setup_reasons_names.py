"""Setup reasons for endpoints whose database name escapes the brackets of a hierarchy level."""

import time
from types import SimpleNamespace

import pytest

from isonzo import coordinator
from isonzo.changes import ChangeList
from isonzo.config import Budget, Guard
from isonzo.coordinator import RepairRun, Run

# the setup repair names pins as the database does, the endpoint list as the timer does
DATABASE = "u_port\\[1\\].u_egress.crc[5]$_DFFE_PN0P_/D"
TIMER = "u_port[1].u_egress.crc[5]$_DFFE_PN0P_/D"
OTHER = "u_port[0].u_ingress.len_q[3]$_DFF_PN0_/D"
SETUP = {"func_slow": {TIMER: -0.12, OTHER: -0.03}, "div_slow": {TIMER: -0.08}}


def classifier(worked):
    run = Run.__new__(Run)
    run.setup_worked = dict(worked)
    run.setup_limits = []
    return run


def by_place(violations):
    return {(violation.view, violation.object): violation for violation in violations}


def round_run(tmp_path, monkeypatch, worked):
    """A repair run that reaches the end of one round's repairs, with the setup repair replaced by one that
    reports worked as the pins it planned moves for. No edit is kept, so the round ends before the reroute."""
    run = RepairRun.__new__(RepairRun)
    run.config = SimpleNamespace(guard=Guard(), budget=Budget(rounds=3))
    run.out = tmp_path
    run.deadline, run.guard_cut = time.monotonic() + 3600, None
    run.rounds = [SimpleNamespace(state={})]
    run.gap = {}
    run.setup_record = {}
    run.setup_worked = {}
    run.setup_limits = []
    run.used_by_round, run.cells_by_round, run.trees_by_round = {}, {}, {}
    run.budget, run.reserve = 100.0, 10.0
    run.changes = ChangeList(tmp_path / "changes.tcl", "0" * 64)
    for step in ("observe_hold_band", "electrical_step", "hold_step", "setup_step"):
        setattr(run, step, lambda: None)

    monkeypatch.setattr(coordinator, "Context",
                        lambda run, pool, number, guard: SimpleNamespace(wire_detail="", electrical=None))
    monkeypatch.setattr(coordinator, "HoldRepair", lambda context: None)
    monkeypatch.setattr(coordinator, "SetupRepair",
                        lambda context, record: SimpleNamespace(worked=list(worked), passed_over=0))
    return run


def test_database_name_of_a_worked_endpoint_is_recognised():
    found = by_place(classifier({TIMER: [1]}).classify_setup(SETUP))
    for view in SETUP:
        detail = found[(view, TIMER)].detail
        assert "worst path" in detail and "round 1" in detail and "not reached" not in detail
    assert "not reached" in found[("func_slow", OTHER)].detail


def test_worked_names_are_kept_as_the_timer_spells_them(tmp_path, monkeypatch):
    run = round_run(tmp_path, monkeypatch, [DATABASE])
    pool = SimpleNamespace(stop=lambda: None)
    assert run.one_round(1, pool, False) == (None, None)
    assert run.setup_worked == {TIMER: [1]}


def test_mixed_naming_gives_the_worked_reason(tmp_path, monkeypatch):
    run = round_run(tmp_path, monkeypatch, [DATABASE])
    run.one_round(1, SimpleNamespace(stop=lambda: None), False)

    found = by_place(run.classify_setup(SETUP))
    assert len(found) == 3
    for view in SETUP:
        detail = found[(view, TIMER)].detail
        assert found[(view, TIMER)].reason == "not_converged"
        assert "worst path" in detail and "round 1" in detail, detail
        assert "not reached" not in detail
    other = found[("func_slow", OTHER)].detail
    assert "not reached" in other and "worst path" not in other


def test_endpoint_list_in_database_spelling_is_recognised_too():
    found = by_place(classifier({TIMER: [2]}).classify_setup({"func_slow": {DATABASE: -0.12}}))
    detail = found[("func_slow", DATABASE)].detail
    assert "worst path" in detail and "round 2" in detail


def test_last_round_records_no_setup_work(tmp_path, monkeypatch):
    run = round_run(tmp_path, monkeypatch, [DATABASE])
    run.one_round(1, SimpleNamespace(stop=lambda: None), True)
    assert run.setup_worked == {}
    assert "not reached" in by_place(run.classify_setup(SETUP))[("func_slow", TIMER)].detail


@pytest.mark.parametrize("name", [TIMER, DATABASE])
def test_a_name_the_repair_did_not_work_on_is_not_matched(name):
    found = by_place(classifier({"u_port[1].u_egress.crc[4]$_DFFE_PN0P_/D": [1]}).classify_setup(
        {"func_slow": {name: -0.1}}))
    assert "not reached" in found[("func_slow", name)].detail
