"""The run says why it returns the round it does, in the terms of the best-round rule."""

from types import SimpleNamespace

from isonzo.config import Budget, Guard
from isonzo.coordinator import RepairRun

VIEWS = ("func_slow", "func_fast")


def state(wns, tns):
    return {view: SimpleNamespace(summary={"setup_wns": wns if view.endswith("slow") else 0.0,
                                           "setup_tns": tns if view.endswith("slow") else 0.0}) for view in VIEWS}


def run_of(rounds, violations):
    run = RepairRun.__new__(RepairRun)
    run.config = SimpleNamespace(guard=Guard(), budget=Budget(), views=[SimpleNamespace(name=name, corner=SimpleNamespace(
        role="slow" if name.endswith("slow") else "fast")) for name in VIEWS])
    run.start_area = 100.0
    run.rounds = [SimpleNamespace(number=number, markers=markers, state=figures, area=100.0)
                  for number, (markers, figures) in enumerate(rounds)]
    run.violations = lambda figures: violations[id(figures)]
    return run


def test_an_earlier_round_with_a_better_tns_names_both_figures():
    start, first, second = state(-0.3, -10.0), state(-0.2, -4.0), state(-0.2, -4.2)
    run = run_of([(0, start), (0, first), (0, second)], {id(start): 5, id(first): 0, id(second): 0})
    best = run.best()
    assert best.number == 1
    assert run.best_reason(best) == ("slow setup TNS -4.000 ns against -4.200 ns in round 2, "
                                     "with as many bars met")


def test_markers_and_violations_come_first():
    start, first, second = state(-0.3, -10.0), state(-0.2, -4.0), state(-0.2, -3.0)
    run = run_of([(0, start), (0, first), (3, second)], {id(start): 5, id(first): 0, id(second): 0})
    assert run.best_reason(run.best()) == "round 2 has 3 router markers"
    run = run_of([(0, start), (0, first), (0, second)], {id(start): 5, id(first): 0, id(second): 2})
    assert run.best_reason(run.best()) == "0 electrical and hold violations against 2 in round 2"


def test_the_last_round_says_so():
    start, first = state(-0.3, -10.0), state(-0.2, -4.0)
    run = run_of([(0, start), (0, first)], {id(start): 5, id(first): 0})
    assert run.best_reason(run.best()) == "the last round is the best"
