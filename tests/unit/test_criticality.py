from types import SimpleNamespace

import pytest

from isonzo.criticality import margin, split
from isonzo.electrical import ElectricalRepair, NetView
from isonzo.model import CellModel, Sink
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


# per-sink clock periods

def timed(name, slack, period):
    return Sink(name=name, x=0.0, y=0.0, cap={}, max_slew={}, slack=slack, period=period)


def by_period(tree_delay):
    return lambda sink: margin(sink.period, tree_delay)


def test_a_slower_clock_keeps_more_of_its_period():
    # margin 0.1 + 0.27 ns on the egress clock (5.4 ns), 0.1 + 0.64 ns on the register clock (12.8 ns)
    sinks = [timed("u_eg.q_reg/D", 0.5, 5.4), timed("u_regs.cfg_reg/D", 0.5, 12.8),
             timed("u_eg.p_reg/D", 0.3, 5.4), timed("u_regs.ack_reg/D", 0.8, 12.8)]
    critical, non_critical = split(sinks, by_period(0.1))
    assert [s.name for s in critical] == ["u_regs.cfg_reg/D", "u_eg.p_reg/D"]
    assert [s.name for s in non_critical] == ["u_eg.q_reg/D", "u_regs.ack_reg/D"]


def test_one_margin_for_every_sink_is_still_taken():
    sinks = [timed("a/D", 0.5, 5.4), timed("b/D", 0.5, 12.8)]
    assert split(sinks, 0.6) == (sinks, [])
    assert split(sinks, 0.4) == ([], sinks)


def test_untimed_sinks_ask_for_no_margin():
    asked = []

    def margin_of(sink):
        asked.append(sink.name)
        return 1.0

    sinks = [timed("tie/A", None, None), timed("a/D", 0.5, 5.4)]
    critical, non_critical = split(sinks, margin_of)
    assert asked == ["a/D"]
    assert [s.name for s in critical] == ["a/D"] and [s.name for s in non_critical] == ["tie/A"]


def test_sink_period_defaults_to_untimed():
    assert Sink(name="a/D", x=0.0, y=0.0, cap={}, max_slew={}).period is None


class Library:
    """One buffer whose slow-corner stage delay is 0.1 ns at any load."""

    def models(self, names):
        flat = lambda: CellModel("buf", False, 1.0, 1.0, 0.002, 0.3, 8, (0.1, 0.0), (0.05, 0.0))
        return [{"slow": flat(), "fast": flat()} for _ in names]


def electrical(period=5.4):
    views = {"func_slow": "slow", "func_fast": "fast", "div_slow": "slow", "div_fast": "fast"}
    context = SimpleNamespace(view_corner=views, slow_views=["func_slow", "div_slow"], slow_corner="slow",
                              period=period)
    repair = ElectricalRepair.__new__(ElectricalRepair)
    repair.context = context
    repair.config = SimpleNamespace(cells=SimpleNamespace(buffers=["sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4"]))
    repair.library = Library()
    return repair


def net_view(periods):
    """One sink seen in every view, with its slack and period per view."""
    infos = {}
    for view, (slack, period) in periods.items():
        infos[view] = {"sinks": [{"name": "u_div.cnt_reg/D", "x": 10.0, "y": 20.0, "cap": 0.002, "max_slew": 1.0,
                                  "slack": slack, "period": period, "dont_touch": False}]}
    return NetView("u_div.cnt_next", infos)


def test_sink_takes_the_shortest_period_of_the_slow_views():
    view = net_view({"func_slow": (0.9, 12.8), "func_fast": (0.2, 2.0), "div_slow": (0.7, 25.6),
                     "div_fast": (0.1, 1.0)})
    sink, = electrical().sinks(view)
    assert sink.slack == pytest.approx(0.7)
    assert sink.period == pytest.approx(12.8)


def test_untimed_sink_has_no_period():
    view = net_view({name: (None, None) for name in ("func_slow", "func_fast", "div_slow", "div_fast")})
    sink, = electrical().sinks(view)
    assert sink.slack is None and sink.period is None


def test_electrical_margin_follows_each_sink_clock():
    repair = electrical(period=5.4)
    margin_of = repair.margin(64, BOUNDS)
    # two levels of fanout 8 over 64 sinks at 0.1 ns each
    assert margin_of(timed("a/D", 0.5, 12.8)) == pytest.approx(0.2 + 0.05 * 12.8)
    assert margin_of(timed("b/D", 0.5, 6.4)) == pytest.approx(0.2 + 0.05 * 6.4)
    # a timed sink whose clock the timer did not name takes the fastest clock of the run
    assert margin_of(timed("out_valid", 0.5, None)) == pytest.approx(0.2 + 0.05 * 5.4)
