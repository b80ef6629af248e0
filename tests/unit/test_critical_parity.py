"""A planned critical tree never hands a load another polarity than the one it needs.

On hdrparse, moving the worst load of an inverter's group up a level once put a select that needed the
inverted address bit straight under a buffer, and sign-off's equivalence check found 520 registers changed.
"""
from types import SimpleNamespace

import pytest

from isonzo import critical
from isonzo.critical import _check_parity, _Group, _Item, _Refused

CORNER = "slow"


def item(name, polarity=0, group=None):
    return _Item(name, 0.0, 0.0, {CORNER: 0.001}, {CORNER: 1.0}, 0.0, polarity, group=group)


def group(members, inverting):
    master = {CORNER: SimpleNamespace(inverting=inverting)}
    return _Group(members, master, 0.0, 0.0, "R0", (0.0, 0.0), [], [], {}, {})


PLANNER = SimpleNamespace(corner=CORNER)


def test_loads_under_an_inverter_that_need_the_inversion_pass():
    under = group([item("a/B", 1), item("b/B", 1)], inverting=True)
    _check_parity(PLANNER, [item("inv", 0, under), item("c/A", 0)])


def test_an_inverted_load_on_the_root_net_is_refused():
    with pytest.raises(_Refused) as refused:
        _check_parity(PLANNER, [item("c/A", 0), item("_52594_/B", 1)])
    assert refused.value.refusal.rule == "polarity"
    assert "_52594_/B" in refused.value.refusal.detail


def test_an_inverted_load_under_a_buffer_is_refused():
    under = group([item("a/A", 0), item("_52594_/B", 1)], inverting=False)
    with pytest.raises(_Refused):
        _check_parity(PLANNER, [item("buf", 0, under)])


def test_a_plain_load_under_an_inverter_is_refused():
    under = group([item("a/B", 1), item("b/A", 0)], inverting=True)
    with pytest.raises(_Refused):
        _check_parity(PLANNER, [item("inv", 0, under)])


def test_nested_buffers_keep_the_parity_of_the_inverter_above():
    inner = group([item("a/B", 1)], inverting=False)
    outer = group([item("buf", 0, inner), item("b/B", 1)], inverting=True)
    _check_parity(PLANNER, [item("inv", 0, outer)])


def test_promotion_stops_at_an_inverters_group(monkeypatch):
    # the worst load sits under an inverter: taking it up a level would drop its inversion, so nothing moves
    worst = item("_52594_/B", 1)
    under = group([worst, item("b/B", 1)], inverting=True)
    top = [item("inv", 0, under), item("c/A", 0)]
    planner = SimpleNamespace(corner=CORNER, worst_item=worst)
    # each trial would look better, so only the polarity stops the move
    slacks = iter([-0.1, -0.05, -0.04, -0.03] * 8)
    monkeypatch.setattr(critical, "_worst", lambda *args: (next(slacks), {}))
    critical._promote(planner, None, None, top, [under], [])
    assert worst in under.members and worst not in top
