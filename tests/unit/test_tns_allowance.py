"""Slow setup TNS that electrical, clock-net and hold fixes may spend."""

from types import SimpleNamespace

import pytest

from isonzo.config import Guard
from isonzo.coordinator import TNS_SPEND_PER_FIX, TNS_SPEND_PER_ROUND, RepairRun, ViewState
from isonzo.electrical import Fix

VIEWS = ("func_slow", "func_fast", "div_slow", "div_fast")
SLOW = ("func_slow", "div_slow")
SLOW_TNS = -10.0
FAST_TNS = -0.4
WNS = -0.5
NOISE = Guard().setup_noise_ns

# the start holds 20 ns of slow TNS over both modes, so 0.2 ns a fix and 2 ns a round
START_TNS = SLOW_TNS * len(SLOW)
PER_FIX = 0.2
PER_ROUND = 2.0
SPENDING = ["electrical", "clock", "hold"]


def state(tns=None, wns=None, slew=(), hold=None):
    """Every view alike except for the setup figures given by view."""
    views = {}
    for name in VIEWS:
        electrical = {("max_slew", pin): {"kind": "max_slew", "pin": pin, "net": net, "master": "sg13g2_nand2_1",
                                          "value": 1.2, "limit": 1.0} for pin, net in slew}
        summary = {"setup_wns": (wns or {}).get(name, WNS),
                   "setup_tns": (tns or {}).get(name, SLOW_TNS if name in SLOW else FAST_TNS),
                   "max_slew": len(slew), "max_capacitance": 0, "max_fanout": 0, "hold_wns": 0.0,
                   "hold_tns": 0.0, "hold_count": len(hold or {}), "setup_count": 3}
        views[name] = ViewState(summary, electrical, dict(hold or {}))
    return views


def coordinator(start_tns=START_TNS, spent=0.0):
    run = RepairRun.__new__(RepairRun)
    run.kept_db_nets, run.hold_targeted, run.hold_low, run.loading_seen = set(), set(), {}, {}
    run.context = SimpleNamespace(guard=Guard())
    run.macro_pins = set()
    run.config = SimpleNamespace(guard=Guard(), views=[SimpleNamespace(name=name, corner=SimpleNamespace(
        role="slow" if name.endswith("slow") else "fast")) for name in VIEWS])
    run.reasons = {}
    run.hold_limit = 0.01
    run.start_tns = start_tns
    run.round_tns_spent = spent
    return run


def transaction(purpose, count=1):
    """count fixes of one purpose, each clearing its own target, and the states around them."""
    if purpose == "hold":
        endpoints = [f"r{i}/D" for i in range(count)]
        fixes = [Fix(kind="hold", target=pin, endpoints=[pin]) for pin in endpoints]
        return fixes, {"hold": {pin: -0.05 for pin in endpoints}}, {}
    slew = [(f"u{i}/A", f"n{i}") for i in range(count)]
    fixes = [Fix(kind=purpose, target=net, violations=[("max_slew", pin)]) for pin, net in slew]
    return fixes, {"slew": slew}, {}


def verdict(run, purpose, count=1, tns=None, wns=None):
    fixes, before, after = transaction(purpose, count)
    ok, problems, _ = run.verdict(state(**before), state(tns=tns, wns=wns, **after), fixes, purpose, None)
    return ok, problems


def slow_loss(loss, views=("func_slow",)):
    """Slow TNS with loss (ns) shared evenly over the named views."""
    return {name: SLOW_TNS - loss / len(views) for name in views}


def names_tns(problems):
    return any("TNS" in problem for problem in problems)


def test_allowance_figures():
    assert TNS_SPEND_PER_FIX == pytest.approx(0.01)
    assert TNS_SPEND_PER_ROUND == pytest.approx(0.10)
    run = coordinator()
    assert run.tns_allowance(1) == pytest.approx(PER_FIX)
    assert run.tns_allowance(3) == pytest.approx(3 * PER_FIX)
    assert run.tns_allowance(30) == pytest.approx(PER_ROUND)
    assert coordinator(spent=1.9).tns_allowance(1) == pytest.approx(0.1)
    assert coordinator(spent=2.5).tns_allowance(1) == 0.0


def test_spend_sums_the_slow_views_only():
    run = coordinator()
    after = state(tns={"func_slow": -10.1, "div_slow": -10.05, "func_fast": -3.0, "div_fast": -3.0})
    assert run.tns_spend(state(), after) == pytest.approx(0.15)
    assert run.tns_spend(state(), state()) == 0.0


@pytest.mark.parametrize("purpose", SPENDING)
def test_loss_within_the_fix_allowance_is_kept(purpose):
    run = coordinator()
    ok, problems = verdict(run, purpose, tns=slow_loss(0.15))
    assert ok, problems
    ok, problems = verdict(run, purpose, tns=slow_loss(0.18, SLOW))
    assert ok, problems


@pytest.mark.parametrize("purpose", SPENDING)
def test_loss_beyond_the_fix_allowance_is_rejected(purpose):
    run = coordinator()
    ok, problems = verdict(run, purpose, tns=slow_loss(0.3))
    assert not ok and names_tns(problems), problems

    # 0.12 ns in each mode is within the allowance alone, but not summed
    ok, problems = verdict(run, purpose, tns=slow_loss(0.24, SLOW))
    assert not ok and names_tns(problems), problems


@pytest.mark.parametrize("purpose", SPENDING)
def test_n_fixes_get_n_allowances(purpose):
    run = coordinator()
    ok, problems = verdict(run, purpose, count=3, tns=slow_loss(0.5, SLOW))
    assert ok, problems
    ok, problems = verdict(run, purpose, count=1, tns=slow_loss(0.5, SLOW))
    assert not ok and names_tns(problems), problems
    ok, problems = verdict(run, purpose, count=3, tns=slow_loss(0.7, SLOW))
    assert not ok and names_tns(problems), problems


def test_round_budget_caps_the_fixes():
    run = coordinator(spent=1.9)
    ok, problems = verdict(run, "electrical", tns=slow_loss(0.08))
    assert ok, problems
    ok, problems = verdict(run, "electrical", tns=slow_loss(0.15))
    assert not ok and names_tns(problems), problems

    run = coordinator(spent=PER_ROUND)
    ok, problems = verdict(run, "hold", tns=slow_loss(0.05))
    assert not ok and names_tns(problems), problems

    # 20 fixes would be given 4 ns alone, the round only 2 ns
    run = coordinator()
    ok, problems = verdict(run, "electrical", count=20, tns=slow_loss(1.9, SLOW))
    assert ok, problems
    ok, problems = verdict(run, "electrical", count=20, tns=slow_loss(2.5, SLOW))
    assert not ok and names_tns(problems), problems


@pytest.mark.parametrize("view", VIEWS)
def test_wns_loss_rejects_within_the_allowance(view):
    run = coordinator()
    ok, problems = verdict(run, "electrical", tns=slow_loss(0.05), wns={view: WNS - 0.02})
    assert not ok and any("WNS" in problem and view in problem for problem in problems), problems


def test_setup_move_keeps_the_strict_rule():
    run = coordinator()
    fix = Fix(kind="setup", target="n1")
    ok, problems, _ = run.verdict(state(), state(tns={"func_slow": -9.5}), [fix], "setup", "func_slow")
    assert ok, problems

    # the other mode loses 0.1 ns, well within what an electrical fix may spend
    ok, problems, _ = run.verdict(state(), state(tns={"func_slow": -9.5, "div_slow": -10.1}), [fix], "setup",
                                  "func_slow")
    assert not ok and any("TNS" in problem and "div_slow" in problem for problem in problems), problems


@pytest.mark.parametrize("purpose", SPENDING)
def test_fast_view_keeps_the_noise_rule(purpose):
    run = coordinator()
    ok, problems = verdict(run, purpose, tns={"func_fast": FAST_TNS - NOISE / 2})
    assert ok, problems
    ok, problems = verdict(run, purpose, tns={"func_fast": FAST_TNS - 0.02})
    assert not ok and any("TNS" in problem and "func_fast" in problem for problem in problems), problems


def test_start_without_tns_gives_no_allowance():
    run = coordinator(start_tns=0.0)
    assert run.tns_allowance(5) == 0.0
    ok, problems = verdict(run, "electrical", count=5, tns=slow_loss(0.05))
    assert not ok and names_tns(problems), problems
    ok, problems = verdict(run, "electrical", count=5)
    assert ok, problems


# Kept transactions through attempt(), on a stand-in for the view servers

class FakePool:
    """Answers each judge with the next of the given states."""

    def __init__(self, states):
        self.states = list(states)
        self.servers = {}
        self.stores = {}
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
            views = self.states.pop(0)
            return {name: {"summary": view.summary, "electrical": list(view.electrical.values()),
                           "hold": [{"pin": pin, "slack": slack} for pin, slack in view.hold.items()]}
                    for name, view in views.items()}
        if command == "isonzo::transaction_nets":
            return {name: [] for name in VIEWS}
        return {name: {} for name in VIEWS}


def attempting(tmp_path, states):
    run = coordinator()
    run.context = SimpleNamespace(guard=Guard(), pool=FakePool(states), round=1)
    run.out = tmp_path
    (tmp_path / "round1").mkdir()
    run.near = None
    run.changes = SimpleNamespace(add_all=lambda lines: None)
    run.round_cells, run.round_used, run.round_trees, run.round_fixes = {}, {}, [], []
    run.kept_estimates, run.kept_nets = {}, set()
    return run


def test_kept_transactions_add_up_to_the_round_budget(tmp_path):
    first = state(slew=[("u0/A", "n0"), ("u1/A", "n1"), ("u2/A", "n2")])
    second = state(slew=[("u1/A", "n1"), ("u2/A", "n2")], tns=slow_loss(0.15))
    refused = state(slew=[("u2/A", "n2")], tns=slow_loss(0.15 + 0.3))
    third = state(slew=[("u2/A", "n2")], tns=slow_loss(0.30))
    run = attempting(tmp_path, [second, refused, third])
    run.state = first

    ok, why = run.attempt([Fix(kind="electrical", target="n0", violations=[("max_slew", "u0/A")])], "electrical")
    assert ok, why
    assert run.round_tns_spent == pytest.approx(0.15)

    ok, why = run.attempt([Fix(kind="electrical", target="n1", violations=[("max_slew", "u1/A")])], "electrical")
    assert not ok and "TNS" in why
    assert run.round_tns_spent == pytest.approx(0.15)

    ok, why = run.attempt([Fix(kind="electrical", target="n1", violations=[("max_slew", "u1/A")])], "electrical")
    assert ok, why
    assert run.round_tns_spent == pytest.approx(0.30)
    assert run.tns_allowance(1) == pytest.approx(PER_FIX)
