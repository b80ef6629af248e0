"""Step budgets and the round count are counts: no decision depends on the time a step took, and the runaway
guard, when it binds, marks the result as not reproducible."""

from types import SimpleNamespace

import pytest

from isonzo import coordinator
from isonzo.config import Budget, Guard
from isonzo.coordinator import RepairRun, RoundResult, ViewState

VIEWS = ("func_slow", "func_fast", "div_slow", "div_fast")
SLOW = ("func_slow", "div_slow")
HOLD_MISS = "u_eg.rd_q[2]$_DFF_PN0_/D"


class SlowClock:
    """A monotonic clock on which every read is step seconds after the one before."""

    def __init__(self, step):
        self.step = step
        self.now = 0.0

    def monotonic(self):
        self.now += self.step
        return self.now


def state(tns, hold=None):
    """Every view's figures, with a slow setup TNS of tns per slow view and the hold misses at the fast views."""
    hold = hold or {}
    views = {}
    for name in VIEWS:
        misses = dict(hold) if name.endswith("fast") else {}
        summary = {"setup_wns": -0.1 if name in SLOW else 0.0, "setup_tns": tns if name in SLOW else 0.0,
                   "setup_count": 3, "max_slew": 0, "max_capacitance": 0, "max_fanout": 0,
                   "hold_wns": min(misses.values(), default=0.0), "hold_tns": sum(misses.values()),
                   "hold_count": len(misses)}
        views[name] = ViewState(summary, {}, misses)
    return views


def counting_run(tmp_path, monkeypatch, states, rounds=3, minutes=120.0, clock=None, cut=None, round_seconds=0.0):
    """A repair run whose rounds return the given states without any OpenROAD, each taking round_seconds.
    cut names a round in which the runaway guard is consulted, as a repair step does."""
    monkeypatch.setattr(coordinator, "clock", clock or SlowClock(0.0))
    run = RepairRun.__new__(RepairRun)
    run.config = SimpleNamespace(guard=Guard(), budget=Budget(rounds=rounds, minutes=minutes),
                                 views=[SimpleNamespace(name=name, corner=SimpleNamespace(
                                     role="slow" if name.endswith("slow") else "fast")) for name in VIEWS])
    run.began = coordinator.clock.monotonic()
    run.deadline, run.guard_cut = run.began + minutes * 60, None
    run.reasons, run.macro_pins, run.rounds = {}, set(), []
    run.hold_limit, run.near = 0.02, 0.9
    run.kept_db_nets = set()
    run.start_db = tmp_path / "start.odb"
    run.start_spefs = lambda: ({}, 0.0)
    run.pool = lambda db, spefs, number: SimpleNamespace(stop=lambda: None)
    run.mark_unreachable = lambda pool, figures: None
    run.fanout = lambda pool, figures: 8
    run.area = lambda pool: 1000.0
    monkeypatch.setattr(coordinator, "judge", lambda pool, hold_limit, near: states[0])
    monkeypatch.setattr(coordinator, "setup_endpoints", lambda pool, views: {})
    run.started = []

    def one_round(number, pool, last):
        run.started.append((number, last))
        coordinator.clock.now += round_seconds
        if cut == number:
            run.guard_stops(f"round {number} setup")
        return RoundResult(number, tmp_path / f"round{number}.odb", None, None, {}, states[number]), pool

    run.one_round = one_round
    run.finish = lambda: 0
    return run


# the round count

def test_third_round_starts_for_fixable_misses(tmp_path, monkeypatch):
    run = counting_run(tmp_path, monkeypatch, {0: state(-2.0), 1: state(-1.0), 2: state(-0.9, {HOLD_MISS: -0.01}),
                                               3: state(-0.9)})
    run.execute()
    assert run.started == [(1, False), (2, False), (3, True)]
    assert run.guard_cut is None


def test_third_round_waits_for_no_setup_gain(tmp_path, monkeypatch):
    """Round 2 gained a fifth of the start's TNS, which would keep the stop rule going, but nothing fixable is
    left, so round 3 is not started."""
    run = counting_run(tmp_path, monkeypatch, {0: state(-2.0), 1: state(-1.5), 2: state(-1.0), 3: state(-0.5)})
    run.execute()
    assert run.started == [(1, False), (2, False)]


def test_a_miss_with_a_final_reason_starts_no_third_round(tmp_path, monkeypatch):
    run = counting_run(tmp_path, monkeypatch, {0: state(-2.0), 1: state(-1.5), 2: state(-1.0, {HOLD_MISS: -0.01}),
                                               3: state(-1.0)})
    run.reasons[("endpoint", HOLD_MISS)] = ("hold_setup_conflict", "hold slack -0.010 ns, setup room 0.001 ns")
    run.execute()
    assert run.started == [(1, False), (2, False)]


def test_second_round_needs_no_fixable_miss(tmp_path, monkeypatch):
    run = counting_run(tmp_path, monkeypatch, {0: state(-2.0), 1: state(-1.5), 2: state(-1.4)}, rounds=2)
    run.execute()
    assert run.started == [(1, False), (2, True)]


def test_slow_rounds_start_as_fast_ones(tmp_path, monkeypatch):
    """Each clock read an hour after the last: the old rule would not have started round 2, whose predecessor
    took longer than the time left. Only the runaway guard looks at the clock now."""
    states = {0: state(-2.0), 1: state(-1.0), 2: state(-0.9, {HOLD_MISS: -0.01}), 3: state(-0.9)}
    run = counting_run(tmp_path, monkeypatch, states, minutes=1e6, clock=SlowClock(3600.0))
    run.execute()
    assert run.started == [(1, False), (2, False), (3, True)]
    assert run.guard_cut is None


# the runaway guard

def test_guard_past_between_rounds_starts_no_further_round(tmp_path, monkeypatch):
    states = {0: state(-2.0), 1: state(-1.0, {HOLD_MISS: -0.01}), 2: state(-0.9)}
    run = counting_run(tmp_path, monkeypatch, states, minutes=1.0, round_seconds=90.0)
    run.execute()
    assert run.started == [(1, False)]
    assert run.guard_cut == "round 2"


def test_guard_that_cuts_a_step_ends_the_run_after_its_round(tmp_path, monkeypatch):
    states = {0: state(-2.0), 1: state(-1.0, {HOLD_MISS: -0.01}), 2: state(-0.9)}
    run = counting_run(tmp_path, monkeypatch, states, minutes=1.0, round_seconds=90.0, cut=1)
    run.execute()
    assert run.started == [(1, False)]
    assert run.guard_cut == "round 1 setup"


def test_guard_keeps_the_first_step_it_cut(tmp_path, monkeypatch):
    run = counting_run(tmp_path, monkeypatch, {0: state(-2.0)}, minutes=1.0, clock=SlowClock(100.0))
    assert run.guard_stops("round 1 electrical")
    assert run.guard_stops("round 1 hold")
    assert run.guard_cut == "round 1 electrical"


# setup trials

class Moves:
    """Setup moves without end, each a fix that the judgement refuses."""

    def __init__(self):
        self.planned = 0

    def moves(self, view):
        while True:
            yield self.plan

    def plan(self):
        self.planned += 1
        return SimpleNamespace(area=0.0)


def setup_run(tmp_path, monkeypatch, trials, clock, minutes=120.0):
    run = counting_run(tmp_path, monkeypatch, {0: state(-2.0)}, minutes=minutes, clock=clock)
    run.config.budget.setup_trials = trials
    run.context = SimpleNamespace(round=1)
    run.setup = Moves()
    run.critical_step = lambda: None
    run.setup_limits = []
    run.round_limit, run.round_used = 1e6, {}
    run.electrical = SimpleNamespace(release=lambda fix: None)
    run.tried = []
    run.attempt = lambda fixes, purpose, view=None: (run.tried.append(view), (False, "refused"))[1]
    return run


@pytest.mark.parametrize("step", [0.0, 1.0, 600.0])
def test_setup_stops_at_its_trial_count_however_long_trials_take(tmp_path, monkeypatch, step):
    run = setup_run(tmp_path, monkeypatch, 7, SlowClock(step), minutes=1e6)
    run.setup_step()
    assert len(run.tried) == 7
    assert run.setup_limits == [(1, "7 trials")]
    assert run.guard_cut is None


def test_setup_stops_where_the_guard_finds_it(tmp_path, monkeypatch):
    clock = SlowClock(1.0)
    run = setup_run(tmp_path, monkeypatch, 800, clock, minutes=0.5)
    run.setup_step()
    assert 0 < len(run.tried) < 800
    assert run.setup_limits == [(1, "the runaway guard")]
    assert run.guard_cut == "round 1 setup"


# electrical fixes that the guard finds planned but not judged

class Planned:
    """Electrical planning that gives every net a fix, and remembers what it releases."""

    def __init__(self):
        self.released = []
        # no buffer tree among these nets
        self.trees = {}
        self.root_of = {}

    def read_forest(self):
        pass

    def alternatives(self, net, records):
        return [lambda: SimpleNamespace(target=net, area=0.0, kind="electrical")]

    def release(self, fix):
        self.released.append(fix.target)


def test_guard_drops_planned_electrical_fixes_untried(tmp_path, monkeypatch):
    nets = ["u_sched.sel_bcast", "u_eg.rd_addr[4]", "u_ing.wr_en"]
    figures = state(-2.0)
    for name in VIEWS:
        figures[name].electrical = {("max_slew", f"{net}_load/A"): {"kind": "max_slew", "pin": f"{net}_load/A",
                                                                   "net": net, "value": 0.7, "limit": 0.6}
                                    for net in nets}
    clock = SlowClock(1.0)
    run = counting_run(tmp_path, monkeypatch, {0: figures}, clock=clock)
    # the guard passes after two nets, planned in the order of their names, have their fixes
    run.deadline = clock.now + 2.5
    run.state = figures
    run.context = SimpleNamespace(round=1)
    run.electrical = Planned()
    run.round_limit, run.round_used = 1e6, {}
    run.attempt_many = lambda fixes, purpose: pytest.fail("a fix was judged after the guard had passed")
    run.electrical_step()
    assert run.guard_cut == "round 1 electrical"
    assert run.electrical.released == sorted(nets)[:2]
    for net in nets:
        reason, detail = run.reasons[("net", net)]
        assert reason == "not_converged" and "runaway guard stopped the step" in detail
