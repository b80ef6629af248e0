"""Details of not_converged: a miss seen only at the last extraction, and one that the runaway guard stopped
the step before reaching."""

from types import SimpleNamespace

from isonzo import coordinator
from isonzo.config import Budget, Guard
from isonzo.coordinator import RepairRun, ViewState
from isonzo.holdfix import Failure
from isonzo.model import PlanError

VIEWS = ("func_slow", "func_fast", "div_slow", "div_fast")
FAST = ("func_fast", "div_fast")
DEADLINE = 1000.0
# nets with slew misses, the first the busiest so that it is reached first
NETS = {"u_sched.sel_bcast": ["u_sched.u_q0._51_/A", "u_sched.u_q1._51_/A", "u_sched.u_q2._51_/A"],
        "u_eg.rd_addr[4]": ["u_eg.u_ram0._9_/B", "u_eg.u_ram1._9_/B"],
        "u_ing.wr_en": ["u_ing._322_/C"]}
ENDPOINTS = {"u_eg.rd_q[2]$_DFF_PN0_/D": -0.031, "u_eg.rd_q[3]$_DFF_PN0_/D": -0.018,
             "u_ing.hdr_q[7]$_DFF_PN0_/D": -0.006}
LAST_EXTRACTION = "extraction after the last round"
GUARDED = "runaway guard stopped the step"


class Clock:
    """A monotonic clock that reads before the guard's deadline the first early times, then after it."""

    def __init__(self, early=0):
        self.early = early
        self.reads = 0

    def monotonic(self):
        self.reads += 1
        return DEADLINE - 1.0 if self.reads <= self.early else DEADLINE + 1.0


def state(nets=NETS, endpoints=ENDPOINTS):
    views = {}
    for name in VIEWS:
        electrical = {("max_slew", pin): {"kind": "max_slew", "pin": pin, "net": net, "master": "sg13g2_nand2_1",
                                          "value": 0.71, "limit": 0.6} for net, pins in nets.items() for pin in pins}
        hold = dict(endpoints) if name in FAST else {}
        summary = {"setup_wns": -0.2, "setup_tns": -3.0, "max_slew": len(electrical), "max_capacitance": 0,
                   "max_fanout": 0, "hold_wns": min(hold.values(), default=0.0), "hold_tns": sum(hold.values()),
                   "hold_count": len(hold), "setup_count": 4}
        views[name] = ViewState(summary, electrical, hold)
    return views


class Planner:
    """Hold planning: fails the test if any plan is made."""

    def failures(self, slacks):
        worst = {}
        for view, pins in slacks.items():
            for pin, slack in pins.items():
                if pin not in worst or slack < worst[pin][0]:
                    worst[pin] = (slack, view)
        return sorted((Failure(pin, slack, view, 0.04 - slack) for pin, (slack, view) in worst.items()),
                      key=lambda failure: failure.slack)

    def plan(self, failures, undone=None):
        raise AssertionError("planned after the runaway guard stopped the step")


class Electrical:
    """Electrical planning: the nets planned, each refused for want of room."""

    def __init__(self):
        self.planned = []
        self.trees = {}
        self.root_of = {}

    def read_forest(self):
        return self.trees

    def alternatives(self, net, records):
        self.planned.append(net)
        raise PlanError("no_room", f"no free site near the driver of {net}")


def repair_run(monkeypatch, clock, start=None):
    monkeypatch.setattr(coordinator, "clock", clock)
    run = RepairRun.__new__(RepairRun)
    run.kept_db_nets, run.hold_targeted, run.hold_low, run.loading_seen = set(), set(), {}, {}
    run.macro_pins = set()
    run.config = SimpleNamespace(guard=Guard(), budget=Budget(), views=[SimpleNamespace(name=name, corner=SimpleNamespace(
        role="slow" if name.endswith("slow") else "fast")) for name in VIEWS])
    run.reasons = {}
    run.hold_limit = 0.01
    run.deadline, run.guard_cut = DEADLINE, None
    run.round_limit = 1e6
    run.round_used = {}
    run.context = SimpleNamespace(guard=Guard(), round=2)
    run.hold = Planner()
    run.electrical = Electrical()
    run.state = state() if start is None else start
    return run


def details(violations, kind):
    return {violation.object: (violation.reason, violation.detail) for violation in violations
            if violation.kind == kind and violation.view == ("func_fast" if kind == "hold" else "func_slow")}


# nothing planned on it: the miss showed only at the last extraction

def test_unplanned_electrical_miss_names_the_last_extraction(monkeypatch):
    run = repair_run(monkeypatch, Clock())
    for net, pins in NETS.items():
        reason, detail = run.reason_for_net({"pin": pins[0], "net": net, "kind": "max_slew", "master": ""})
        assert reason == "not_converged"
        assert LAST_EXTRACTION in detail and GUARDED not in detail


def test_unplanned_hold_miss_names_the_last_extraction(monkeypatch):
    run = repair_run(monkeypatch, Clock())
    found = details(run.classify(state(nets={})), "hold")
    assert set(found) == set(ENDPOINTS)
    for pin, (reason, detail) in found.items():
        assert reason == "not_converged"
        assert LAST_EXTRACTION in detail and GUARDED not in detail
        assert f"{ENDPOINTS[pin]:.3f}" in detail


# the runaway guard stopped the step first

def test_electrical_step_past_the_runaway_guard(monkeypatch):
    run = repair_run(monkeypatch, Clock())
    run.electrical_step()
    assert run.electrical.planned == []
    assert run.guard_cut == "round 2 electrical"
    found = details(run.classify(run.state), "max_slew")
    assert set(found) == {pin for pins in NETS.values() for pin in pins}
    for reason, detail in found.values():
        assert reason == "not_converged"
        assert GUARDED in detail and LAST_EXTRACTION not in detail


def test_electrical_step_reaching_the_runaway_guard_after_one_net(monkeypatch):
    run = repair_run(monkeypatch, Clock(early=1))
    run.electrical_step()
    first, *others = NETS
    assert run.electrical.planned == [first]
    found = details(run.classify(run.state), "max_slew")
    for pin in NETS[first]:
        assert found[pin][0] == "no_room"
    for net in others:
        for pin in NETS[net]:
            reason, detail = found[pin]
            assert reason == "not_converged" and GUARDED in detail


def test_hold_step_past_the_runaway_guard(monkeypatch):
    run = repair_run(monkeypatch, Clock())
    run.hold_step()
    assert run.guard_cut == "round 2 hold"
    found = details(run.classify(run.state), "hold")
    assert set(found) == set(ENDPOINTS)
    for reason, detail in found.values():
        assert reason == "not_converged"
        assert GUARDED in detail and LAST_EXTRACTION not in detail


def test_hold_step_past_the_runaway_guard_keeps_an_earlier_reason(monkeypatch):
    run = repair_run(monkeypatch, Clock())
    conflict = "u_ing.hdr_q[7]$_DFF_PN0_/D"
    run.remember(("endpoint", conflict), "hold_setup_conflict", "hold slack -0.006 ns, setup room 0.002 ns")
    run.hold_step()
    found = details(run.classify(run.state), "hold")
    assert found[conflict] == ("hold_setup_conflict", "hold slack -0.006 ns, setup room 0.002 ns")
    for pin in set(ENDPOINTS) - {conflict}:
        assert GUARDED in found[pin][1]


def test_both_details_in_one_report(monkeypatch):
    """Misses that the guard kept the steps from reaching keep that detail, and a miss that appears after the
    round gets the extraction's."""
    run = repair_run(monkeypatch, Clock())
    run.electrical_step()
    run.hold_step()
    # the first step cut is the one reported
    assert run.guard_cut == "round 2 electrical"
    later = state(nets={**NETS, "u_eg.tx_valid": ["u_eg._77_/A"]},
                  endpoints={**ENDPOINTS, "u_eg.tx_q[0]$_DFF_PN0_/D": -0.012})
    remaining = run.classify(later)
    slews = details(remaining, "max_slew")
    holds = details(remaining, "hold")
    assert LAST_EXTRACTION in slews["u_eg._77_/A"][1]
    assert LAST_EXTRACTION in holds["u_eg.tx_q[0]$_DFF_PN0_/D"][1]
    assert all(GUARDED in detail for pin, (_, detail) in slews.items() if pin != "u_eg._77_/A")
    assert all(GUARDED in detail for pin, (_, detail) in holds.items() if pin != "u_eg.tx_q[0]$_DFF_PN0_/D")


def test_steps_before_the_guard_leave_the_run_reproducible(monkeypatch):
    run = repair_run(monkeypatch, Clock(early=100))
    assert not run.guard_stops("round 2 electrical")
    assert run.guard_cut is None
