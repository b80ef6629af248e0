import pytest

from isonzo.criticality import margin, split
from isonzo.model import Sink

# clk_eg and clk_reg of pktbuf (ns)
EGRESS = 5.4
REGISTERS = 12.8
TREE_DELAY = 0.3


def sink(name, slack, period):
    return Sink(name=name, x=0.0, y=0.0, cap={"slow": 0.00146}, max_slew={"slow": 1.0}, slack=slack, period=period)


def own_clock(item):
    return margin(item.period, TREE_DELAY)


@pytest.fixture
def shared_net():
    # two flops on one net, captured by the egress and the register clocks
    return [sink("u_eg_q_reg/D", 0.7, EGRESS), sink("u_reg_q_reg/D", 0.7, REGISTERS)]


def test_sink_carries_the_period_of_its_own_clock():
    assert sink("u_a/D", 0.1, EGRESS).period == EGRESS
    untimed = Sink(name="u_tie/A", x=0.0, y=0.0, cap={}, max_slew={})
    assert untimed.period is None and untimed.slack is None


def test_margin_of_each_sink_uses_its_own_period(shared_net):
    egress, registers = shared_net
    assert own_clock(egress) == pytest.approx(TREE_DELAY + 0.05 * EGRESS)          # 0.57 ns
    assert own_clock(registers) == pytest.approx(TREE_DELAY + 0.05 * REGISTERS)    # 0.94 ns


def test_split_judges_each_sink_against_its_own_margin(shared_net):
    # Both have 0.7 ns of slack. One margin for the net would put both on the same side, whichever period it took.
    critical, non_critical = split(shared_net, own_clock)
    assert [item.name for item in critical] == ["u_reg_q_reg/D"]
    assert [item.name for item in non_critical] == ["u_eg_q_reg/D"]

    assert split(shared_net, margin(EGRESS, TREE_DELAY))[0] == []
    assert len(split(shared_net, margin(REGISTERS, TREE_DELAY))[0]) == 2


def test_split_boundaries_per_period():
    tight = margin(EGRESS, TREE_DELAY)
    loose = margin(REGISTERS, TREE_DELAY)
    sinks = [
        sink("u_0/D", tight - 1e-4, EGRESS),
        sink("u_1/D", tight, EGRESS),
        sink("u_2/D", loose - 1e-4, REGISTERS),
        sink("u_3/D", loose, REGISTERS),
        sink("u_4/D", -0.2, REGISTERS),
    ]
    critical, non_critical = split(sinks, own_clock)
    assert [item.name for item in critical] == ["u_0/D", "u_2/D", "u_4/D"]
    assert [item.name for item in non_critical] == ["u_1/D", "u_3/D"]


def test_untimed_sink_is_non_critical_whatever_the_margin():
    # a tie-off or unclocked pin has neither slack nor period
    def margin_of(item):
        return margin(item.period if item.period is not None else EGRESS, TREE_DELAY)

    sinks = [sink("u_eg_q_reg/D", 0.1, EGRESS), sink("u_tie/A", None, None)]
    critical, non_critical = split(sinks, margin_of)
    assert [item.name for item in critical] == ["u_eg_q_reg/D"]
    assert [item.name for item in non_critical] == ["u_tie/A"]


def test_split_still_takes_one_margin_for_all():
    sinks = [sink("u_0/D", 0.5, EGRESS), sink("u_1/D", 0.7, REGISTERS), sink("u_2/D", None, None)]
    critical, non_critical = split(sinks, 0.6)
    assert [item.name for item in critical] == ["u_0/D"]
    assert [item.name for item in non_critical] == ["u_1/D", "u_2/D"]
