"""Clusters of a rebuilt tree and the macros between their sinks."""

import pytest

from isonzo.model import Rect
from isonzo.steiner import ObstacleGrid, manhattan
from isonzo.tree import _Planner, build_tree

import plan_checks
import sg13g2_cells as kit
from tree_cases import BOUNDS, DATA, MASTERS, make_driver, make_floor, make_sinks, sink_sets

DIE = (0.0, 0.0, 2400.0, 900.0)
PITCH = 5.0
HALO = 10.0

# a sink this far around a macro from the seed goes to another cluster
RATIO = 1.5
DETOUR_UM = 40.0

# an SRAM row with four flops just below it and three just above, seven loads in all
SRAM = (300.0, 400.0, 900.0, 500.0)
SRAM_BLOCKED = (SRAM[0] - HALO, SRAM[1] - HALO, SRAM[2] + HALO, SRAM[3] + HALO)
SRAM_BELOW = [(560.0, 375.0), (580.0, 375.0), (600.0, 375.0), (620.0, 375.0)]
SRAM_ABOVE = [(570.0, 515.0), (590.0, 515.0), (610.0, 515.0)]


def place(below, above, keep_out):
    rows = sink_sets.rows(DIE[2], DIE[3])
    placement = sink_sets.Placement(rows, keep_out=keep_out)
    points = [(f"u_below_{i}", *placement.place(f"u_below_{i}", x, y)) for i, (x, y) in enumerate(below)]
    points += [(f"u_above_{i}", *placement.place(f"u_above_{i}", x, y)) for i, (x, y) in enumerate(above)]
    return make_sinks(points, DATA), rows, placement.placed


def plan_tree(blocked, below, above, driver_at=(1800.0, 300.0), with_macro=True):
    """A weak driver far to the lower right of the loads, so that the loads need buffers of their own."""
    obstacles = [blocked] if with_macro else []
    sinks, rows, placed = place(below, above, obstacles)
    driver = make_driver(*driver_at)
    driver_model = kit.per_corner("buf_1")
    floor = make_floor(rows, placed, obstacles)
    grid = ObstacleGrid(Rect(*DIE), PITCH, [Rect(*box) for box in obstacles])
    plan = build_tree(driver, driver_model, sinks, kit.buffers(), kit.WIRE, BOUNDS, floor=floor, grid=grid)
    analysis = plan_checks.analyse(plan, driver, driver_model, sinks, MASTERS, kit.WIRE, BOUNDS,
                                   kit.CELL_INPUT_MAX_SLEW)
    assert not analysis.errors, analysis.report()
    assert plan.cells, "the driver should be too weak to take the loads alone"
    return plan, sinks, grid


def side(sink, macro):
    if sink.y < macro[1]:
        return "below"
    if sink.y > macro[3]:
        return "above"
    raise AssertionError(f"{sink.name} at y = {sink.y} lies level with the macro")


def mixed_nets(plan, sinks, macro):
    """Planned cells whose own net holds loads from both sides of the macro."""
    where = {sink.name: side(sink, macro) for sink in sinks}
    mixed = {}
    for cell in plan.cells:
        sides = {where[load] for load in cell.loads if load in where}
        if len(sides) > 1:
            mixed[cell.name] = cell.loads
    return mixed


def way_around(grid, a, b):
    _, edges = grid.tree((a.x, a.y), [(b.x, b.y)])
    return sum(edge[2] for edge in edges)


def pairs_across(sinks, macro):
    """Every pair of sinks on two sides of the macro, both ways round, since either may be a seed."""
    below = [sink for sink in sinks if side(sink, macro) == "below"]
    above = [sink for sink in sinks if side(sink, macro) == "above"]
    return [pair for a in below for b in above for pair in ((a, b), (b, a))]


# Sinks on two sides of an SRAM row

def test_way_around_a_macro_is_the_distance():
    sinks, _, _ = place(SRAM_BELOW, SRAM_ABOVE, [SRAM_BLOCKED])
    grid = ObstacleGrid(Rect(*DIE), PITCH, [Rect(*SRAM_BLOCKED)])
    planner = _Planner(make_driver(1800.0, 300.0), kit.per_corner("buf_1"), sinks, kit.buffers(), kit.WIRE, BOUNDS,
                       None, grid, None, "isonzo_1", "u_drv/X")
    items = {sink.name: planner._sink_item(sink) for sink in sinks}
    for a, b in pairs_across(sinks, SRAM):
        straight = manhattan((a.x, a.y), (b.x, b.y))
        least = straight + plan_checks.barrier_detour((a.x, a.y), (b.x, b.y), SRAM_BLOCKED)
        apart = planner._apart(items[a.name], items[b.name], straight)
        assert apart == pytest.approx(way_around(grid, a, b))
        assert apart >= least - 2 * PITCH, f"{a.name} and {b.name} are {apart} um apart, the way around is {least}"

    # neighbours on one side keep their straight distance
    first, second = sinks[0], sinks[1]
    straight = manhattan((first.x, first.y), (second.x, second.y))
    assert planner._apart(items[first.name], items[second.name], straight) == straight


def test_sinks_across_a_macro_go_to_different_buffers():
    plan, sinks, grid = plan_tree(SRAM_BLOCKED, SRAM_BELOW, SRAM_ABOVE)
    for a, b in pairs_across(sinks, SRAM):
        straight = manhattan((a.x, a.y), (b.x, b.y))
        around = way_around(grid, a, b)
        assert around > RATIO * straight and around - straight > DETOUR_UM, (a.name, b.name)
    mixed = mixed_nets(plan, sinks, SRAM)
    assert not mixed, f"buffers whose nets cross the macro: {mixed}"


def test_without_the_macro_the_same_sinks_share_a_buffer():
    plan, sinks, _ = plan_tree(SRAM_BLOCKED, SRAM_BELOW, SRAM_ABOVE, with_macro=False)
    assert mixed_nets(plan, sinks, SRAM), "without the macro one buffer should take sinks from both groups"


# Sinks near the end of a macro, where the way around is short

# Macros with their halos. Beside the thin one the way around is over 1.5 times the straight distance but
# under 40 um longer, beside the tall one it is over 40 um longer but under 1.5 times the straight distance.
THIN = (300.0, 440.0, 500.0, 460.0)
THIN_BELOW = [(490.0, 431.0), (490.0, 427.0)]
THIN_ABOVE = [(488.0, 470.0)]
TALL = (300.0, 340.0, 480.0, 560.0)
TALL_BELOW = [(430.0, 323.0), (444.0, 323.0), (430.0, 327.0), (444.0, 327.0)]
TALL_ABOVE = [(432.0, 576.0), (446.0, 576.0), (432.0, 580.0)]


@pytest.mark.parametrize("macro, below, above, short", [
    (THIN, THIN_BELOW, THIN_ABOVE, "detour"),
    (TALL, TALL_BELOW, TALL_ABOVE, "ratio"),
], ids=["thin", "tall"])
def test_short_way_around_may_cluster_across(macro, below, above, short):
    plan, sinks, grid = plan_tree(macro, below, above)
    for a, b in pairs_across(sinks, macro):
        straight = manhattan((a.x, a.y), (b.x, b.y))
        around = way_around(grid, a, b)
        assert around > straight, (a.name, b.name, around, straight)
        if short == "detour":
            assert around > RATIO * straight and around - straight < DETOUR_UM, \
                (a.name, b.name, around, straight)
        else:
            assert around < RATIO * straight and around - straight > DETOUR_UM, \
                (a.name, b.name, around, straight)
    assert mixed_nets(plan, sinks, macro), "sinks a short way around the macro should be free to share a buffer"
