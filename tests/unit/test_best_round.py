"""The round that a run returns, on hand-made round results."""

from types import SimpleNamespace

from isonzo.config import Budget, Guard
from isonzo.coordinator import RepairRun, RoundResult, ViewState

VIEWS = ("func_slow", "func_fast", "div_slow", "div_fast")


def state(slew=(), hold=None, wns=-0.5, tns=-10.0):
    """Every view alike: max-slew violations at the named pins, hold slacks and setup figures."""
    views = {}
    for name in VIEWS:
        electrical = {("max_slew", pin): {"kind": "max_slew", "pin": pin, "net": net, "master": "sg13g2_nand2_1",
                                          "value": 1.2, "limit": 1.0} for pin, net in slew}
        summary = {"setup_wns": wns, "setup_tns": tns, "max_slew": len(slew), "max_capacitance": 0,
                   "max_fanout": 0, "hold_wns": 0.0, "hold_tns": 0.0, "hold_count": len(hold or {}),
                   "setup_count": 3}
        views[name] = ViewState(summary, electrical, dict(hold or {}))
    return views


def run_of(*rounds):
    run = RepairRun.__new__(RepairRun)
    run.kept_db_nets, run.hold_targeted, run.hold_low, run.loading_seen = set(), set(), {}, {}
    run.macro_pins = set()
    run.config = SimpleNamespace(guard=Guard(), budget=Budget(), views=[SimpleNamespace(name=name, corner=SimpleNamespace(
        role="slow" if name.endswith("slow") else "fast")) for name in VIEWS])
    run.start_area = 100.0
    run.rounds = [RoundResult(number, None, None, None, {}, figures, markers=markers, area=100.0)
                  for number, (figures, markers) in enumerate(rounds)]
    return run


SLEW = [("u1/A", "n1")]
HOLD = {"r1/D": -0.02}


# Bars met come first: no router marker, no electrical or hold violation, slow TNS halved in every mode, no
# slow WNS worse and area within the budget each count once

def test_a_round_with_markers_that_meets_more_bars_wins():
    # the start misses the violation and TNS bars, the round only the marker bar
    run = run_of((state(SLEW, HOLD, tns=-10.0), 0),
                 (state(tns=-3.0), 4))
    assert run.best().number == 1


def test_a_clean_round_wins_over_markers_with_the_other_bars_equal():
    run = run_of((state(SLEW, HOLD, tns=-10.0), 0),
                 (state(tns=-4.0), 0),
                 (state(tns=-3.0), 2))
    assert run.best().number == 1


def test_rounds_missing_as_many_bars_go_by_violations_then_tns():
    run = run_of((state(SLEW, HOLD, tns=-10.0), 0),
                 (state(tns=-1.0, wns=-0.2), 1),
                 (state(SLEW, tns=-12.0, wns=-0.7), 0),
                 (state(tns=-2.0), 150))
    assert run.best().number == 1


def test_a_clean_round_missing_more_bars_loses():
    run = run_of((state(tns=-10.0, wns=-0.5), 2),
                 (state(SLEW, HOLD, tns=-11.0, wns=-0.8), 0),
                 (state(tns=-1.0, wns=-0.1), 1))
    assert run.best().number == 2


def test_with_markers_in_every_round_the_other_rules_decide():
    run = run_of((state(SLEW, tns=-10.0), 5),
                 (state(tns=-8.0), 40),
                 (state(SLEW, tns=-1.0), 3))
    assert run.best().number == 1


def test_hold_margin_above_the_band_does_not_rank():
    # baseline TNS -40 ns: round 1 holds more hold margin but misses the TNS bar, round 2 meets it
    run = run_of((state(SLEW, tns=-40.0), 0),
                 (state(hold={"r1/D": 0.030}, tns=-26.0), 0),
                 (state(hold={"r1/D": 0.008}, tns=-18.0), 0))
    assert run.best().number == 2


# The order among clean rounds

def test_fewest_violations_first():
    run = run_of((state(SLEW, tns=-10.0), 0),
                 (state(hold=HOLD, tns=-2.0), 0),
                 (state(tns=-9.0), 0))
    assert run.best().number == 2


def test_a_worse_wns_and_an_unhalved_tns_miss_one_bar_each():
    run = run_of((state(tns=-10.0, wns=-0.5), 0),
                 (state(tns=-3.0, wns=-0.6), 0),
                 (state(tns=-7.0, wns=-0.5), 0))
    assert run.best().number == 1


def test_wns_no_worse_than_the_start_wins_with_tns_halved_in_both():
    run = run_of((state(tns=-10.0, wns=-0.5), 0),
                 (state(tns=-3.0, wns=-0.6), 0),
                 (state(tns=-4.5, wns=-0.5), 0))
    assert run.best().number == 2


def test_most_tns_then_the_earlier_round():
    run = run_of((state(tns=-10.0), 0),
                 (state(tns=-6.0), 0),
                 (state(tns=-4.0), 0),
                 (state(tns=-4.0), 0))
    assert run.best().number == 2
