"""Timing state after a fix undone for an electrical violation, and the fix judged after it."""

from types import SimpleNamespace

from isonzo.config import Guard
from isonzo.coordinator import RepairRun, ViewState
from isonzo.electrical import Fix

VIEWS = ("func_slow", "func_fast", "div_slow", "div_fast")
SLOW_TNS = -10.0
FAST_TNS = -0.4
WNS = -0.5
TARGET = ("u_eg/_311_/A", "u_eg/_n311")
# a slew miss that shows up in the state after an undo, in one view only
DRIFT = ("u_ing/_87_/A", "u_ing/_n87")
OPENED = ("u_ing/_90_/B", "u_ing/_n90")


def state(slew=(), only=None, tns=None):
    """Every view alike, with the given slew misses; only = {view: extra misses} adds misses to one view."""
    views = {}
    for name in VIEWS:
        misses = list(slew) + list((only or {}).get(name, ()))
        electrical = {("max_slew", pin): {"kind": "max_slew", "pin": pin, "net": net, "master": "sg13g2_nand2_1",
                                          "value": 1.2, "limit": 1.0} for pin, net in misses}
        summary = {"setup_wns": WNS, "setup_tns": (tns or {}).get(name, SLOW_TNS if name.endswith("slow")
                                                                  else FAST_TNS),
                   "max_slew": len(misses), "max_capacitance": 0, "max_fanout": 0, "hold_wns": 0.0,
                   "hold_tns": 0.0, "hold_count": 0, "setup_count": 3}
        views[name] = ViewState(summary, electrical, {})
    return views


class FakePool:
    """Answers each judge with the next of the given states and counts the judges."""

    def __init__(self, states):
        self.states = list(states)
        self.servers = {}
        self.stores = {}
        self.judged = 0
        self.commits = 0
        self.rollbacks = 0

    def begin(self):
        pass

    def commit(self):
        self.commits += 1

    def rollback(self, nets=()):
        self.rollbacks += 1

    def call_all(self, command, timeout=600):
        # the guard on changed nets' loading and the hold band: nothing near a limit or disturbed here
        if command.split()[0] in ("isonzo::nets_loading", "isonzo::failing"):
            return {view: [] for view in VIEWS}
        if command.split()[0] == "isonzo::net_pins":
            return {view: {} for view in VIEWS}
        if command.startswith("isonzo::judge"):
            assert self.states, "judged more often than expected"
            self.judged += 1
            views = self.states.pop(0)
            return {name: {"summary": view.summary, "electrical": list(view.electrical.values()),
                           "hold": [{"pin": pin, "slack": slack} for pin, slack in view.hold.items()]}
                    for name, view in views.items()}
        if command == "isonzo::transaction_nets":
            return {name: [] for name in VIEWS}
        return {name: {} for name in VIEWS}


def repair_run(tmp_path, start, states):
    run = RepairRun.__new__(RepairRun)
    run.kept_db_nets, run.hold_targeted, run.hold_low, run.loading_seen = set(), set(), {}, {}
    run.macro_pins = set()
    run.config = SimpleNamespace(guard=Guard(), views=[SimpleNamespace(name=name, corner=SimpleNamespace(
        role="slow" if name.endswith("slow") else "fast")) for name in VIEWS])
    run.reasons = {}
    run.hold_limit = 0.01
    run.near = 0.8
    run.start_tns = 2 * SLOW_TNS
    run.round_tns_spent = 0.0
    run.context = SimpleNamespace(guard=Guard(), pool=FakePool(states), round=1)
    run.out = tmp_path
    (tmp_path / "round1").mkdir(parents=True)
    run.changes = SimpleNamespace(add_all=lambda lines: None)
    run.round_cells, run.round_used, run.round_trees, run.round_fixes = {}, {}, [], []
    run.kept_estimates, run.kept_nets = {}, set()
    run.state = start
    return run


def slew_fix():
    return Fix(kind="electrical", target=TARGET[1], violations=[("max_slew", TARGET[0])], note="sg13g2_buf_2")


def misses(views):
    return {name: sorted(key[1] for key in figures.electrical_violations()) for name, figures in views.items()}


def log(tmp_path):
    return (tmp_path / "round1" / "decisions.log").read_text()


def test_undo_for_an_electrical_violation_times_the_views_again(tmp_path):
    start = state([TARGET])
    opened = state([OPENED])
    refreshed = state([TARGET], only={"func_slow": [DRIFT]})
    run = repair_run(tmp_path, start, [opened, refreshed])

    ok, why = run.attempt([slew_fix()], "electrical")
    assert not ok and "electrical:" in why and OPENED[0] in why
    assert run.context.pool.judged == 2 and run.context.pool.rollbacks == 1
    assert run.state is not start
    assert misses(run.state) == misses(refreshed)


def test_next_fix_is_judged_against_the_fresh_state(tmp_path):
    start = state([TARGET])
    refreshed = state([TARGET], only={"func_slow": [DRIFT]})
    # the second fix clears its target, and the drift is still there
    cleared = state(only={"func_slow": [DRIFT]})
    run = repair_run(tmp_path, start, [state([OPENED]), refreshed, cleared])

    ok, _ = run.attempt([slew_fix()], "electrical")
    assert not ok
    ok, why = run.attempt([slew_fix()], "electrical")
    assert ok, why
    assert run.context.pool.commits == 1
    assert misses(run.state) == misses(cleared)


def test_without_the_fresh_state_the_drift_is_blamed_on_the_next_fix(tmp_path):
    start = state([TARGET])
    cleared = state(only={"func_slow": [DRIFT]})
    # judged against the state before the drift, the same result is refused
    run = repair_run(tmp_path, start, [cleared, state([TARGET], only={"func_slow": [DRIFT]})])
    ok, why = run.attempt([slew_fix()], "electrical")
    assert not ok and f"new max_slew at {DRIFT[0]}" in why


def test_fix_rejected_for_other_reasons_keeps_the_judged_state(tmp_path):
    start = state([TARGET])
    # the target stays, so the fix makes no progress; no new electrical violation
    run = repair_run(tmp_path, start, [state([TARGET])])
    ok, why = run.attempt([slew_fix()], "electrical")
    assert not ok and "progress" in why and "electrical:" not in why
    assert run.context.pool.judged == 1
    assert run.state is start
    assert "state after the undo" not in log(tmp_path)

    # a setup move that loses TNS is undone without a new timing of the views
    run = repair_run(tmp_path / "setup", start, [state([TARGET], tns={"func_slow": SLOW_TNS - 0.5})])
    ok, why = run.attempt([Fix(kind="setup", target="u_eg/_n12")], "setup", "func_slow")
    assert not ok and "TNS" in why
    assert run.context.pool.judged == 1 and run.state is start


def test_drift_is_written_to_the_decisions_log(tmp_path):
    start = state([TARGET])
    refreshed = state([TARGET], only={"func_slow": [DRIFT]})
    run = repair_run(tmp_path, start, [state([OPENED]), refreshed])
    run.attempt([slew_fix()], "electrical")

    lines = log(tmp_path).splitlines()
    assert lines[0].startswith(f"electrical {TARGET[1]} sg13g2_buf_2") and "undone" in lines[0]
    drift = [line for line in lines if "state after the undo" in line]
    assert len(drift) == 1, lines
    assert "1 electrical violations" in drift[0]
    assert f"func_slow max_slew at {DRIFT[0]}" in drift[0]
    assert TARGET[0] not in drift[0] and OPENED[0] not in drift[0]


def test_no_drift_line_when_the_undo_restores_the_state(tmp_path):
    start = state([TARGET])
    run = repair_run(tmp_path, start, [state([OPENED]), state([TARGET])])
    ok, _ = run.attempt([slew_fix()], "electrical")
    assert not ok and run.context.pool.judged == 2
    assert "state after the undo" not in log(tmp_path)
