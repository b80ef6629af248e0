import pytest

from isonzo.criticality import margin, split
from isonzo.model import Sink
from isonzo.tree import build_tree

import plan_checks
import sg13g2_cells as kit
from tree_cases import BOUNDS, DATA, MASTERS, make_driver, make_floor, make_sinks, sink_sets


def with_slacks(sinks, slacks):
    for sink, slack in zip(sinks, slacks):
        sink.slack = slack
    return sinks


@pytest.fixture(scope="module")
def select_net():
    points, slacks, rows, placed = sink_sets.critical_1500()
    sinks = with_slacks(make_sinks(points, DATA), slacks)
    return sinks, rows, placed


def test_split_finds_exactly_the_four_critical_sinks(select_net):
    sinks, _, _ = select_net
    critical, non_critical = split(sinks, 0.2)
    assert sorted(s.name for s in critical) == sorted(s.name for s in sinks if s.slack == -0.3)
    assert len(critical) == 4
    assert len(non_critical) == 1496
    assert {s.name for s in critical} | {s.name for s in non_critical} == {s.name for s in sinks}


def test_untimed_sinks_are_not_critical(select_net):
    sinks, _, _ = select_net
    _, non_critical = split(sinks, 0.2)
    untimed = {s.name for s in sinks if s.slack is None}
    assert len(untimed) == 496
    assert untimed <= {s.name for s in non_critical}


def test_split_boundary():
    sinks = [Sink(name=f"u_{i}/D", x=0.0, y=0.0, cap={}, max_slew={}, slack=slack)
             for i, slack in enumerate([0.1999, 0.2, 0.2001, None, -5.0])]
    critical, non_critical = split(sinks, 0.2)
    assert [s.name for s in critical] == ["u_0/D", "u_4/D"]
    assert [s.name for s in non_critical] == ["u_1/D", "u_2/D", "u_3/D"]


def test_non_critical_tree_keeps_fanout_8(select_net):
    sinks, rows, placed = select_net
    _, non_critical = split(sinks, 0.2)
    driver = make_driver(500.0, 2.0, name="u_sched_sel_reg/Q")
    driver_model = kit.per_corner("buf_8")
    plan = build_tree(driver, driver_model, non_critical, kit.buffers(), kit.WIRE, BOUNDS,
                      floor=make_floor(rows, placed))
    analysis = plan_checks.analyse(plan, driver, driver_model, non_critical, MASTERS, kit.WIRE, BOUNDS,
                                   kit.CELL_INPUT_MAX_SLEW)
    assert max(analysis.fanout.values()) <= 8
    assert not analysis.errors, analysis.report()


@pytest.mark.parametrize("period", [2.0, 5.0, 10.0])
def test_margin_covers_the_tree_delay(period):
    # A non-critical sink loses up to the rebuilt tree's delay, so its slack must be at least that delay.
    for tree_delay in (0.0, 0.3, 1.2):
        assert margin(period, tree_delay) >= tree_delay
    values = [margin(period, d) for d in (0.0, 0.2, 0.4, 0.8)]
    assert values == sorted(values)
