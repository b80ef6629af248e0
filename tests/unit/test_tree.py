import math

import pytest

from isonzo.model import Rect
from isonzo.steiner import ObstacleGrid
from isonzo.tree import build_tree, lower_bound

import plan_checks
import sg13g2_cells as kit
from tree_cases import BOUNDS, DATA, MASTERS, RESET, make_driver, make_floor, make_sinks, sink_sets


def strongest_bound():
    return min(model.max_cap for model in kit.per_corner("buf_16").values())


def analyse(plan, driver, driver_model, sinks):
    return plan_checks.analyse(plan, driver, driver_model, sinks, MASTERS, kit.WIRE, BOUNDS, kit.CELL_INPUT_MAX_SLEW)


# Lower bound

def test_lower_bound_takes_the_larger_term():
    heavy = make_sinks([(f"u_{i}", 0.0, 0.0) for i in range(14)], ("D", {c: (0.01, 2.5) for c in kit.CORNERS}))
    assert lower_bound(heavy, 0.05) == 2                  # ceil((0.14 - 0.05) / 0.05) against ceil((14 - 8) / 7) = 1
    light = make_sinks([(f"u_{i}", 0.0, 0.0) for i in range(15)], DATA)
    assert lower_bound(light, 4.32) == 1                  # ceil((15 - 8) / 7)
    assert lower_bound(light, 4.32, max_fanout=5) == 3    # ceil((15 - 5) / 4)
    assert lower_bound(light[:8], 4.32) == 0              # the driver takes all eight
    assert lower_bound(make_sinks([(f"u_{i}", 0.0, 0.0) for i in range(64)], DATA), 4.32) == 8


# 2,000 sinks over the die

@pytest.fixture(scope="module")
def die_case():
    points, rows, placed = sink_sets.die_2000()
    sinks = make_sinks(points, RESET)
    driver = make_driver(2.0, 500.0)
    driver_model = kit.per_corner("buf_8")
    plan = build_tree(driver, driver_model, sinks, kit.buffers(), kit.WIRE, BOUNDS, floor=make_floor(rows, placed))
    return plan, driver, driver_model, sinks, rows, placed


def test_die_2000_every_bound_met(die_case):
    plan, driver, driver_model, sinks, _, _ = die_case
    analysis = analyse(plan, driver, driver_model, sinks)
    assert not analysis.errors, analysis.report()


def test_die_2000_buffer_count_near_lower_bound(die_case):
    plan, _, _, sinks, _, _ = die_case
    bound = lower_bound(sinks, strongest_bound())
    assert bound == math.ceil((2000 - 8) / 7) == 285
    assert len(plan.cells) <= 1.3 * bound, f"{len(plan.cells)} buffers against a lower bound of {bound}"
    assert plan.lower_bound >= 285


def test_die_2000_depth(die_case):
    plan, driver, driver_model, sinks, _, _ = die_case
    analysis = analyse(plan, driver, driver_model, sinks)
    assert analysis.max_depth <= 5
    assert plan.depth == analysis.max_depth


def test_die_2000_sink_slew_estimates(die_case):
    plan, _, _, sinks, _, _ = die_case
    assert set(plan.sink_slew) == {sink.name for sink in sinks}
    assert set(plan.sink_delay) == {sink.name for sink in sinks}
    for sink in sinks:
        assert 0.0 < plan.sink_slew[sink.name] <= BOUNDS.max_slew_fraction * max(sink.max_slew.values())


def test_die_2000_cells_on_free_sites(die_case):
    plan, _, _, _, rows, placed = die_case
    errors = plan_checks.legality(plan, MASTERS, rows, placed)
    assert not errors, "\n".join(errors[:20])


# 512 sinks along a datapath

@pytest.fixture(scope="module")
def datapath_case():
    points, rows, placed = sink_sets.datapath_512()
    sinks = make_sinks(points, DATA)
    driver = make_driver(20.0, 510.0)
    driver_model = kit.per_corner("buf_8")
    plan = build_tree(driver, driver_model, sinks, kit.buffers(), kit.WIRE, BOUNDS, floor=make_floor(rows, placed))
    return plan, driver, driver_model, sinks, rows, placed


def test_datapath_512_every_bound_met(datapath_case):
    plan, driver, driver_model, sinks, rows, placed = datapath_case
    analysis = analyse(plan, driver, driver_model, sinks)
    assert not analysis.errors, analysis.report()
    errors = plan_checks.legality(plan, MASTERS, rows, placed)
    assert not errors, "\n".join(errors[:20])


def test_datapath_512_depth_and_count(datapath_case):
    plan, driver, driver_model, sinks, _, _ = datapath_case
    analysis = analyse(plan, driver, driver_model, sinks)
    assert analysis.max_depth <= 5, f"depth {analysis.max_depth}"
    bound = lower_bound(sinks, strongest_bound())
    assert len(plan.cells) <= 1.3 * bound, f"{len(plan.cells)} buffers against a lower bound of {bound}"


# Sinks on both sides of an SRAM

@pytest.fixture(scope="module")
def macro_case():
    points, rows, placed, die, macro, halo = sink_sets.macro_sides()
    blocked = (macro[0] - halo, macro[1] - halo, macro[2] + halo, macro[3] + halo)
    sinks = make_sinks(points, DATA)
    driver = make_driver(6.0, 450.0)
    driver_model = kit.per_corner("buf_4")
    floor = make_floor(rows, placed, [blocked])
    grid = ObstacleGrid(Rect(*die), 10.0, [Rect(*blocked)])
    plan = build_tree(driver, driver_model, sinks, kit.buffers(), kit.WIRE, BOUNDS, floor=floor, grid=grid)
    return plan, driver, driver_model, sinks, rows, placed, macro, blocked


def test_macro_no_cell_on_macro_or_halo(macro_case):
    plan, _, _, _, rows, placed, macro, blocked = macro_case
    assert plan.cells, "sinks on both sides of the macro need at least one buffer"
    errors = plan_checks.legality(plan, MASTERS, rows, placed, obstacles=[macro, blocked])
    assert not errors, "\n".join(errors[:20])


def test_macro_every_bound_met(macro_case):
    plan, driver, driver_model, sinks, *_ = macro_case
    analysis = analyse(plan, driver, driver_model, sinks)
    assert not analysis.errors, analysis.report()


def test_macro_wires_go_around(macro_case):
    plan, *_, macro, blocked = macro_case
    pitch = 10.0
    inner = (macro[0] + 1.0, macro[1] + 1.0, macro[2] - 1.0, macro[3] - 1.0)
    for net, estimate in plan.estimates.items():
        for name, x, y in estimate.nodes:
            assert not (inner[0] < x < inner[2] and inner[1] < y < inner[3]), f"net {net}: node {name} on the SRAM"
        for a, b, length in estimate.edges:
            start, end = estimate.nodes[a][1:], estimate.nodes[b][1:]
            least = plan_checks.manhattan(start, end) + plan_checks.barrier_detour(start, end, macro)
            assert length >= least - 2 * pitch, f"net {net}: edge {start}-{end} of {length} um crosses the SRAM"


# SRAM address inputs with a 0.5952 ns limit

@pytest.fixture(scope="module")
def sram_case():
    sinks = make_sinks(sink_sets.sram_address(), ("A_ADDR[0]", kit.SRAM_ADDR))
    driver = make_driver(50.0, 200.0, name="u_addr_reg/Q")
    driver_model = kit.per_corner("buf_1")
    plan = build_tree(driver, driver_model, sinks, kit.buffers(), kit.WIRE, BOUNDS)
    return plan, driver, driver_model, sinks


def test_sram_sink_slew_below_own_limit(sram_case):
    plan, _, _, sinks = sram_case
    for sink in sinks:
        assert plan.sink_slew[sink.name] < 0.5952
        assert plan.sink_slew[sink.name] <= BOUNDS.max_slew_fraction * 0.5952 + 1e-9


def test_sram_every_bound_met_with_wire(sram_case):
    plan, driver, driver_model, sinks = sram_case
    analysis = analyse(plan, driver, driver_model, sinks)
    assert not analysis.errors, analysis.report()


# Polarity

def _check_polarity(plan, driver, driver_model, sinks):
    analysis = analyse(plan, driver, driver_model, sinks)
    assert not analysis.errors, analysis.report()
    wrong = [s.name for s in sinks if analysis.inversions[s.name] % 2 != s.polarity]
    assert not wrong, f"{len(wrong)} sinks with the wrong polarity: {wrong[:10]}"


def test_polarity_three_sinks_inverters_only():
    points = [("u_a", 20.0, 10.0), ("u_b", 25.0, 14.0), ("u_c", 30.0, 6.0)]
    sinks = make_sinks(points, DATA, polarities=[1, 1, 0])
    driver = make_driver(10.0, 10.0)
    driver_model = kit.per_corner("buf_2")
    plan = build_tree(driver, driver_model, sinks, [], kit.WIRE, BOUNDS, inverters=kit.inverters())
    _check_polarity(plan, driver, driver_model, sinks)
    assert plan.cells


def test_polarity_mixed_inverters_only():
    points, rows, placed = sink_sets.mixed_polarity()
    sinks = make_sinks([p[:3] for p in points], DATA, polarities=[p[3] for p in points])
    assert 0 < sum(s.polarity for s in sinks) < len(sinks)
    driver = make_driver(150.0, 2.0)
    driver_model = kit.per_corner("buf_4")
    plan = build_tree(driver, driver_model, sinks, [], kit.WIRE, BOUNDS, floor=make_floor(rows, placed),
                      inverters=kit.inverters())
    _check_polarity(plan, driver, driver_model, sinks)
    assert not plan_checks.legality(plan, MASTERS, rows, placed)


def test_polarity_mixed_buffers_and_inverters():
    points, rows, placed = sink_sets.mixed_polarity(count=200, seed=200)
    sinks = make_sinks([p[:3] for p in points], DATA, polarities=[p[3] for p in points])
    driver = make_driver(150.0, 2.0)
    driver_model = kit.per_corner("buf_4")
    plan = build_tree(driver, driver_model, sinks, kit.buffers(), kit.WIRE, BOUNDS, floor=make_floor(rows, placed),
                      inverters=kit.inverters())
    _check_polarity(plan, driver, driver_model, sinks)


# dont_touch loads

def test_dont_touch_sinks_stay_on_the_driver_net():
    points, rows, placed = sink_sets.spread(200, (0.0, 0.0, 400.0, 400.0), seed=12)
    keep = {"u_ff_17/RESET_B", "u_ff_150/RESET_B"}
    sinks = make_sinks(points, RESET, dont_touch=keep)
    driver = make_driver(200.0, 2.0)
    driver_model = kit.per_corner("buf_8")
    plan = build_tree(driver, driver_model, sinks, kit.buffers(), kit.WIRE, BOUNDS, floor=make_floor(rows, placed))
    analysis = analyse(plan, driver, driver_model, sinks)
    assert not analysis.errors, analysis.report()
    for cell in plan.cells:
        assert not keep & set(cell.loads), f"{cell.name} takes a dont_touch load"
    for name in keep:
        assert analysis.net_of_sink[name] == plan.net
        assert name in {node[0] for node in plan.estimates[plan.net].nodes}
