import math

import pytest

from isonzo.tree import lower_bound

import sg13g2_cells as kit
from tree_cases import DATA, make_sinks

# a bound so large that the load term never binds
OPEN = 100.0


def flops(count, pin=DATA):
    return make_sinks([(f"u_ff_{index}", 10.0 * index, 0.0) for index in range(count)], pin)


def pins_of(count, cap):
    return make_sinks([(f"u_{index}", 0.0, 0.0) for index in range(count)], ("A", {c: (cap, 1.0) for c in kit.CORNERS}))


# Count term

@pytest.mark.parametrize("count, expected", [(64, 8), (2000, 285)])
def test_bound_of_the_specification_examples(count, expected):
    assert lower_bound(flops(count), OPEN) == expected


@pytest.mark.parametrize("count, expected", [(9, 1), (15, 1), (16, 2), (22, 2), (23, 3), (512, 72)])
def test_root_reaches_fanout_sinks_and_each_buffer_fanout_less_one(count, expected):
    assert lower_bound(flops(count), OPEN) == expected
    assert expected == math.ceil((count - 8) / 7)


def test_count_term_follows_the_fanout_limit():
    sinks = flops(15)
    assert lower_bound(sinks, OPEN, max_fanout=5) == 3             # ceil((15 - 5) / 4)
    assert lower_bound(sinks, OPEN, max_fanout=4) == 4             # ceil((15 - 4) / 3)
    assert lower_bound(flops(64), OPEN, max_fanout=8) == 8


# Load term: the root carries one bound's worth of load itself, so each buffer adds one bound more

def test_load_term_where_it_is_larger():
    heavy = pins_of(20, 0.01)
    assert lower_bound(heavy, 0.06) == 3                           # ceil((0.20 - 0.06) / 0.06) against ceil(12 / 7) = 2
    assert lower_bound(heavy, OPEN) == 2


def test_load_term_binds_below_the_fanout():
    # five pins of 0.1 pF under a 0.2 pF bound need two buffers although the root could reach them all
    assert lower_bound(pins_of(5, 0.1), 0.2) == 2


def test_load_term_counts_what_a_stronger_root_carries():
    # a root whose own limit is 0.5 pF drives the five pins with no buffer
    assert lower_bound(pins_of(5, 0.1), 0.2, root_cap=0.5) == 0
    assert lower_bound(pins_of(8, 0.1), 0.2, root_cap=0.5) == 2    # ceil((0.8 - 0.5) / 0.2)


def test_no_buffer_where_the_root_carries_every_load():
    assert lower_bound(pins_of(4, 0.01), 0.06) == 0


# Never negative

# Pins without capacitance, so that the count term alone decides
def weightless(count):
    return pins_of(count, 0.0)


@pytest.mark.parametrize("count", [0, 1, 3, 7, 8])
def test_no_buffer_where_the_root_drives_every_sink(count):
    assert lower_bound(weightless(count), OPEN) == 0


def test_never_negative_with_a_small_fanout_limit():
    assert lower_bound(weightless(2), OPEN, max_fanout=4) == 0
    assert lower_bound(weightless(5), OPEN, max_fanout=4) == 1
    assert lower_bound(weightless(9), OPEN) == 1
