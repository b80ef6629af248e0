"""The best-round rule bar by bar: each bar missed loses to a round that meets it with everything else equal,
then the order among rounds that meet as many bars, and the reason printed against the last round."""

from types import SimpleNamespace

import pytest

from isonzo.config import Budget, Guard
from isonzo.coordinator import RepairRun, RoundResult, ViewState

MODES = ("func", "div")
BAND = Guard().hold_ns
NOISE = Guard().setup_noise_ns


def state(tns=(-4.0, -4.0), wns=(-0.5, -0.5), slew=0, hold=None, modes=MODES):
    """Slow views carry each mode's setup figures and the max-slew misses, fast views the hold slacks."""
    views = {}
    for mode, mode_tns, mode_wns in zip(modes, tns, wns):
        electrical = {("max_slew", f"u{index}/A"): {"kind": "max_slew", "pin": f"u{index}/A", "net": f"n{index}",
                                                      "master": "sg13g2_nand2_1", "value": 1.2, "limit": 1.0}
                      for index in range(slew)}
        views[f"{mode}_slow"] = ViewState(
            {"setup_wns": mode_wns, "setup_tns": mode_tns, "setup_count": 5, "max_slew": slew,
             "max_capacitance": 0, "max_fanout": 0, "hold_wns": 0.0, "hold_tns": 0.0, "hold_count": 0},
            electrical, {})
        slacks = dict(hold or {})
        views[f"{mode}_fast"] = ViewState(
            {"setup_wns": 0.0, "setup_tns": 0.0, "setup_count": 0, "max_slew": 0, "max_capacitance": 0,
             "max_fanout": 0, "hold_wns": min(slacks.values(), default=0.0),
             "hold_tns": sum(slack for slack in slacks.values() if slack < 0),
             "hold_count": sum(slack < 0 for slack in slacks.values())},
            {}, slacks)
    return views


def run_of(*rounds, modes=MODES):
    """rounds: (figures, markers, area) from round 0, the start, on; the start's area is 100 um2."""
    views = [f"{mode}_{corner}" for mode in modes for corner in ("slow", "fast")]
    run = RepairRun.__new__(RepairRun)
    run.kept_db_nets, run.hold_targeted, run.hold_low, run.loading_seen = set(), set(), {}, {}
    run.macro_pins = set()
    run.config = SimpleNamespace(guard=Guard(), budget=Budget(), views=[SimpleNamespace(name=name, corner=SimpleNamespace(
        role="slow" if name.endswith("slow") else "fast")) for name in views])
    run.start_area = 100.0
    run.rounds = [RoundResult(number, None, None, None, {}, figures, markers=markers, area=area)
                  for number, (figures, markers, area) in enumerate(rounds)]
    return run


# a start that misses the violation and TNS bars
START = (state(tns=(-10.0, -10.0), slew=2), 0, 100.0)


def clean(**figures):
    """A round that meets every bar unless figures say otherwise."""
    markers = figures.pop("markers", 0)
    area = figures.pop("area", 101.0)
    return state(**figures), markers, area


# R21 from the design review

def test_r21_halved_tns_beats_hold_margin_above_the_band():
    run = run_of((state(tns=(-40.0,), wns=(-0.5,), modes=("func",), hold={"r1/D": -0.010}), 0, 100.0),
                 (state(tns=(-26.0,), wns=(-0.5,), modes=("func",), hold={"r1/D": BAND + 0.030}), 0, 100.0),
                 (state(tns=(-18.0,), wns=(-0.5,), modes=("func",), hold={"r1/D": BAND + 0.008}), 0, 100.0),
                 modes=("func",))
    assert run.best().number == 2


def test_r21_in_both_modes():
    run = run_of(clean(tns=(-40.0, -40.0), hold={"r1/D": -0.01}),
                 clean(tns=(-26.0, -26.0), hold={"r1/D": BAND + 0.030}),
                 clean(tns=(-18.0, -18.0), hold={"r1/D": BAND + 0.008}))
    assert run.best().number == 2


def test_r21_reversed_names_the_tns_bar():
    run = run_of(clean(tns=(-40.0, -40.0), hold={"r1/D": -0.01}),
                 clean(tns=(-18.0, -18.0), hold={"r1/D": BAND + 0.008}),
                 clean(tns=(-26.0, -26.0), hold={"r1/D": BAND + 0.030}))
    best = run.best()
    assert best.number == 1
    assert "TNS" in run.best_reason(best)


# Each bar alone. The round that misses the bar comes first and has the better TNS, so only the bar can rank the
# later round above it.

BARS = {
    "marker": dict(markers=2),
    "violation": dict(slew=1),
    "hold": dict(hold={"r9/D": -0.004}),
    "tns in func only": dict(tns=(-2.0, -6.0)),
    "tns in div only": dict(tns=(-6.0, -2.0)),
    "wns": dict(wns=(-0.5, -0.5 - NOISE - 0.002)),
    "area": dict(area=103.5),
}
# what the printed reason must name for each
WORDS = {"marker": "marker", "violation": "violation", "hold": "violation", "tns in func only": "TNS",
         "tns in div only": "TNS", "wns": "WNS", "area": "area"}


def missing(bar):
    figures = dict(BARS[bar])
    figures.setdefault("tns", (-3.0, -3.0))
    return clean(**figures)


@pytest.mark.parametrize("bar", BARS)
def test_missing_one_bar_loses_to_a_later_round_that_meets_it(bar):
    run = run_of(START, missing(bar), clean(tns=(-4.5, -4.5)))
    assert run.best().number == 2


def test_with_the_bar_met_the_first_round_wins_on_tns():
    # the control of the case above: with every bar met the better TNS decides
    run = run_of(START, clean(tns=(-3.0, -3.0)), clean(tns=(-4.5, -4.5)))
    assert run.best().number == 1


@pytest.mark.parametrize("bar", BARS)
def test_reason_names_the_bar_that_the_last_round_misses(bar):
    run = run_of(START, clean(tns=(-4.5, -4.5)), missing(bar))
    best = run.best()
    assert best.number == 1
    reason = run.best_reason(best)
    assert WORDS[bar].lower() in reason.lower(), reason
    assert "2" in reason, reason


def test_reason_names_every_bar_that_the_last_round_misses():
    run = run_of(START, clean(tns=(-4.5, -4.5)), clean(tns=(-3.0, -6.0), area=104.0))
    best = run.best()
    assert best.number == 1
    reason = run.best_reason(best)
    assert "TNS" in reason and "area" in reason.lower(), reason


def test_wns_within_the_noise_meets_the_bar():
    run = run_of(START, clean(tns=(-3.0, -3.0), wns=(-0.5, -0.5 - NOISE + 0.002)), clean(tns=(-4.5, -4.5)))
    assert run.best().number == 1


def test_tns_of_exactly_half_meets_the_bar():
    run = run_of(START, clean(tns=(-5.0, -3.0)), clean(tns=(-4.5, -4.5)))
    assert run.best().number == 1


def test_area_within_the_budget_meets_the_bar():
    run = run_of(START, clean(tns=(-3.0, -3.0), area=102.9), clean(tns=(-4.5, -4.5), area=100.0))
    assert run.best().number == 1


def test_each_bar_counts_once():
    # many misses of one kind cost one bar, so they lose only to a round that misses none
    run = run_of(START, clean(tns=(-4.5, -4.5), slew=5, hold={"a/D": -0.01, "b/D": -0.02, "c/D": -0.03}),
                 clean(tns=(-4.5, -4.5), markers=1, area=104.0))
    assert run.best().number == 1


# Rounds that meet as many bars

def test_more_bars_met_beat_fewer_violations():
    # round 1 misses the violation bar alone, round 2 meets it and misses TNS, WNS and area
    run = run_of(START, clean(tns=(-4.5, -4.5), slew=3),
                 clean(tns=(-6.0, -6.0), wns=(-0.6, -0.6), area=104.0))
    assert run.best().number == 1


def test_fewer_violations_first():
    run = run_of(START, clean(tns=(-2.0, -2.0), slew=3), clean(tns=(-4.5, -4.5), slew=1))
    assert run.best().number == 2


def test_fewer_violations_count_hold_and_electrical_together():
    run = run_of(START, clean(tns=(-2.0, -2.0), slew=1, hold={"a/D": -0.01, "b/D": -0.01}),
                 clean(tns=(-4.5, -4.5), slew=2))
    assert run.best().number == 2


def test_different_bars_missed_go_by_violations_then_tns():
    run = run_of(START, clean(tns=(-3.0, -3.0), markers=1), clean(tns=(-4.0, -4.0), area=104.0))
    assert run.best().number == 1
    run = run_of(START, clean(tns=(-4.0, -4.0), markers=1), clean(tns=(-3.0, -3.0), area=104.0))
    assert run.best().number == 2


def test_then_the_larger_slow_tns_summed_over_the_modes():
    run = run_of(START, clean(tns=(-1.0, -4.5)), clean(tns=(-2.5, -2.5)))
    assert run.best().number == 2


def test_larger_tns_also_among_rounds_that_miss_the_tns_bar():
    run = run_of(START, clean(tns=(-7.0, -7.0)), clean(tns=(-6.0, -6.0)))
    assert run.best().number == 2


def test_then_the_earlier_round():
    run = run_of(START, clean(tns=(-4.0, -4.0)), clean(tns=(-4.0, -4.0)), clean(tns=(-4.0, -4.0)))
    assert run.best().number == 1


def test_the_start_is_returned_when_no_round_does_better():
    run = run_of(clean(tns=(-4.0, -4.0), hold={"a/D": -0.01}), clean(tns=(-4.0, -4.0), hold={"a/D": -0.01},
                                                                      markers=1))
    assert run.best().number == 0
