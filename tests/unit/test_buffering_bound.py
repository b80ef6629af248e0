import math
from dataclasses import replace

from isonzo.buffering import repeaters, van_ginneken
from isonzo.tree import lower_bound

import sg13g2_cells as kit
from tree_cases import BOUNDS, DATA, make_driver, make_sinks


def expected_bound(sinks, candidates, bounds, root):
    # the specification's formula, written out apart from isonzo.tree; the root carries its own limit
    movable = [sink for sink in sinks if not sink.dont_touch]
    if not movable:
        return 0
    corners = {corner for sink in movable for corner in sink.cap}
    load = max(sum(sink.cap.get(corner, 0.0) for sink in movable) for corner in corners)
    strongest = max(min(model.max_cap for model in models.values()) for models in candidates)
    carried = min(model.max_cap for model in root.values()) * bounds.max_cap_fraction
    by_load = math.ceil((load - carried) / (strongest * bounds.max_cap_fraction))
    by_count = math.ceil((len(movable) - bounds.max_fanout) / (bounds.max_fanout - 1))
    return max(by_load, by_count, 0)


def heavy_pin(slow, fast):
    return {"slow": (slow, kit.CELL_INPUT_MAX_SLEW), "fast": (fast, kit.CELL_INPUT_MAX_SLEW)}


# One sink at the end of a long route

def test_repeaters_one_far_sink():
    driver = make_driver(0.0, 0.0)
    sink = make_sinks([("u_far", 3000.0, 0.0)], DATA)[0]
    candidates = kit.buffers()
    plan = repeaters(driver, kit.per_corner("buf_4"), sink, [(3000.0, 0.0)], candidates, kit.WIRE, BOUNDS,
                     net="n_far")

    assert plan.cells, "a 3 mm route should need repeaters"
    # the driver carries the one pin itself, so the bound is zero and the repeaters are for the wire
    assert expected_bound([sink], candidates, BOUNDS, kit.per_corner("buf_4")) == 0
    assert plan.lower_bound == 0


# Two sinks, both far from the driver

def test_van_ginneken_two_sinks():
    driver = make_driver(0.0, 0.0)
    sinks = make_sinks([("u_a", 1500.0, 400.0), ("u_b", 1500.0, -400.0)], DATA)
    for sink in sinks:
        sink.required = 1.0
    candidates = kit.buffers()
    plan = van_ginneken(driver, kit.per_corner("buf_4"), sinks, candidates, kit.WIRE, BOUNDS, net="n_two")

    assert plan.cells
    assert expected_bound(sinks, candidates, BOUNDS, kit.per_corner("buf_4")) == 0
    assert plan.lower_bound == 0


# Load that one candidate buffer cannot carry

def test_van_ginneken_load_over_one_buffer():
    # buf_2 is given a larger limit at the fast corner, so only the smaller, slow one may count
    strong_fast = kit.per_corner("buf_2")
    strong_fast["fast"] = replace(strong_fast["fast"], max_cap=1.2)
    candidates = [kit.per_corner("buf_1"), strong_fast]

    driver = make_driver(0.0, 0.0)
    sinks = make_sinks([(f"u_{i}", 200.0, 20.0 * i) for i in range(5)], ("A", heavy_pin(0.1, 0.07)))
    plan = van_ginneken(driver, kit.per_corner("buf_1"), sinks, candidates, kit.WIRE, BOUNDS, net="n_heavy")

    # slow load 0.5 pF less the driver's 0.27 x 0.9, over 0.54 x 0.9 = 0.486 pF, against ceil((5 - 8) / 7)
    assert expected_bound(sinks, candidates, BOUNDS, kit.per_corner("buf_1")) == 1
    assert plan.lower_bound == 1
    assert len(plan.cells) >= plan.lower_bound
    assert plan.lower_bound == lower_bound(sinks, 0.54 * BOUNDS.max_cap_fraction, root_cap=0.27 * BOUNDS.max_cap_fraction)


# dont_touch sinks stay on the driver's net

def test_van_ginneken_counts_movable_sinks_only():
    driver = make_driver(0.0, 0.0)
    points = [(f"u_{i}", 300.0, 15.0 * i) for i in range(6)] + [("u_kept_0", 50.0, 0.0), ("u_kept_1", 50.0, 10.0)]
    sinks = make_sinks(points, DATA, dont_touch={"u_kept_0/D", "u_kept_1/D"})
    candidates = kit.buffers()
    plan = van_ginneken(driver, kit.per_corner("buf_4"), sinks, candidates, kit.WIRE, BOUNDS, net="n_kept")

    # the load of the six alone, which the driver carries
    assert expected_bound(sinks, candidates, BOUNDS, kit.per_corner("buf_4")) == 0
    assert plan.lower_bound == 0


# Eight sinks, which the driver takes alone: neither term asks for a buffer

def test_van_ginneken_fanout_term():
    driver = make_driver(0.0, 0.0)
    sinks = make_sinks([(f"u_{i}", 600.0, 15.0 * i) for i in range(8)], DATA)
    candidates = kit.buffers()
    plan = van_ginneken(driver, kit.per_corner("buf_4"), sinks, candidates, kit.WIRE, BOUNDS, net="n_eight")

    assert expected_bound(sinks, candidates, BOUNDS, kit.per_corner("buf_4")) == 0
    assert plan.lower_bound == 0
