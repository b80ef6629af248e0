"""Estimates of edited nets: the detour against the tree the estimate lays, and the resizes that keep extraction."""

from types import SimpleNamespace

import pytest

import test_resize_room as room_case
from isonzo import electrical
from isonzo.electrical import ElectricalRepair, NetView, star_estimate
from isonzo.model import Rect, Sink
from isonzo.steiner import ObstacleGrid, manhattan

DIE = Rect(0.0, 0.0, 400.0, 200.0)
PITCH = 5.0
# an SRAM from y = 40 um up to the die's top edge, so the way around passes below it
SRAM = Rect(180.0, 40.0, 220.0, 200.0)
DRIVER = (100.0, 100.0)
LOAD = (300.0, 100.0)
STRAIGHT = 200.0
AROUND = 2 * (DRIVER[1] - SRAM.y0) + STRAIGHT     # shortest way under the SRAM
LOADS_BEYOND = [LOAD, (320.0, 60.0), (280.0, 150.0)]
C_PER_UM = {"slow": 1.8e-4, "fast": 1.5e-4}
R_PER_UM = {"slow": 0.12, "fast": 0.08}
VIEW_CORNER = {"func_slow": "slow", "func_fast": "fast"}


def context(obstacles=(SRAM,), grid=True):
    return SimpleNamespace(
        config=SimpleNamespace(), library=None, view_corner=dict(VIEW_CORNER),
        grid=ObstacleGrid(DIE, PITCH, list(obstacles)) if grid else None,
        wire=SimpleNamespace(c_per_um=dict(C_PER_UM), r_per_um=dict(R_PER_UM)))


def laid(grid, points):
    """Length of the estimate's own tree over points, points[0] the driver."""
    loads = [(f"u_core.load_{index}/D", x, y) for index, (x, y) in enumerate(points[1:])]
    return star_estimate("u_core.sel", ("u_core.drv/X", *points[0]), loads, grid)


def extracted(length, corners=("slow",)):
    return {corner: C_PER_UM[corner] * length for corner in corners}


# the tree around a macro

@pytest.mark.parametrize("loads", [[LOAD], LOADS_BEYOND], ids=["one_load", "three_loads"])
def test_extraction_equal_to_the_way_around_is_not_stretched(loads):
    """A net whose box holds a macro is laid around it on the obstacle grid, and an extracted wire
    capacitance equal to that tree's (fitted capacitance per micron times its length) gives ratio 1."""
    place = context()
    points = [DRIVER, *loads]
    estimate = laid(place.grid, points)
    length = estimate.length()

    # the laid tree goes around the SRAM and never through it
    assert length >= AROUND - 1e-6
    assert length <= AROUND + sum(manhattan(loads[0], point) for point in loads[1:]) + 4 * PITCH
    assert not any(place.grid.blocked(x, y) for _, x, y in estimate.nodes)

    ratio = electrical.detour(place, extracted(length, ("slow", "fast")), points)
    assert ratio == pytest.approx(1.0)
    assert electrical.routed_length(place, points) == pytest.approx(length)


@pytest.mark.parametrize("scale, expected", [(1.5, 1.5), (3.9, 3.9), (0.7, 1.0), (6.0, 4.0)])
def test_ratio_is_measured_against_the_way_around(scale, expected):
    """The stretch ratio is extracted wire capacitance over the capacitance of the tree around the macro,
    kept between 1 and 4."""
    place = context()
    points = [DRIVER, LOAD]
    length = laid(place.grid, points).length()
    assert electrical.detour(place, {"slow": C_PER_UM["slow"] * length * scale}, points) == \
        pytest.approx(expected)


@pytest.mark.parametrize("obstacles, grid", [
    ((), True),
    ((Rect(180.0, 120.0, 220.0, 200.0),), True),     # a macro outside the net's box
    ((SRAM,), False),
], ids=["empty_grid", "macro_outside_box", "no_grid"])
def test_without_a_macro_in_the_box_the_steiner_length_is_used(obstacles, grid):
    """Where no blockage lies in the net's box the tree is the straight Steiner one, so the same extracted
    capacitance as the way around the SRAM is a detour of that length over the straight one."""
    place = context(obstacles, grid)
    points = [DRIVER, LOAD]
    around = laid(ObstacleGrid(DIE, PITCH, [SRAM]), points).length()
    assert laid(place.grid, points).length() == pytest.approx(STRAIGHT)
    assert electrical.detour(place, extracted(around), points) == pytest.approx(around / STRAIGHT)


def test_repair_plans_on_the_extracted_wire_without_a_second_stretch():
    """A net planned by the electrical repair across the SRAM, whose extracted wire capacitance in every
    view equals that of the tree around the SRAM, detours by 1, so its wire per micron stays the fitted one."""
    place = context()
    points = [DRIVER, *LOADS_BEYOND]
    length = laid(place.grid, points).length()
    infos = {view: {"wire_capacitance": C_PER_UM[corner] * length} for view, corner in VIEW_CORNER.items()}
    view = NetView("u_core.sel", infos)
    driver = Sink("u_core.drv/X", *DRIVER, cap={}, max_slew={})
    sinks = [Sink(f"u_core.load_{index}/D", x, y, cap={"slow": 0.002, "fast": 0.002},
                  max_slew={"slow": 0.5, "fast": 0.5}) for index, (x, y) in enumerate(LOADS_BEYOND)]
    repair = ElectricalRepair(place)
    assert repair.detour(view, driver, sinks) == pytest.approx(1.0)
    wire = repair.local_wire(view, driver, sinks)
    assert wire.c_per_um == pytest.approx(C_PER_UM) and wire.r_per_um == pytest.approx(R_PER_UM)


# resized cells

OTHER_NET = "u_sched.u_arb.grant_raw[3]"
NETS = {room_case.NET, OTHER_NET}


def resized(free, orient):
    floor, repair = room_case.build(free, orient)
    fix, _reserved = room_case.resize(floor, repair)
    words = next(line.split() for line in fix.lines if line.startswith("isonzo::resize"))
    return fix, words


def estimated(fix):
    return {estimate.net for estimate in fix.estimates}


@pytest.mark.parametrize("orient", ["R0", "MY"])
def test_resize_in_place_keeps_extracted_parasitics(orient):
    """A larger cell that takes the free sites beside it keeps its nets' extracted parasitics: they are
    listed under restore and get no estimate."""
    fix, words = resized([(room_case.CELL_ROW, room_case.AWAY[orient], room_case.EXTRA)], orient)
    assert len(words) == 3
    assert NETS <= set(fix.restore)
    assert not NETS & estimated(fix)


@pytest.mark.parametrize("orient", ["R0", "MY"])
def test_resize_shifted_along_its_row_keeps_extracted_parasitics(orient):
    """A larger cell shifted along its row by the extra width keeps its nets' extracted parasitics: they
    are listed under restore and get no estimate."""
    away = room_case.AWAY[orient] + (0 if orient == "R0" else 1)
    free = [(room_case.CELL_ROW, away, 1), (room_case.CELL_ROW, room_case.TOWARDS[orient], room_case.EXTRA)]
    fix, words = resized(free, orient)

    # shifted by the extra width, in its own row
    assert len(words) == 6
    left = min(room_case.FIRST, room_case.TOWARDS[orient]) * room_case.SITE
    assert [float(words[3]), float(words[4])] == pytest.approx([left, room_case.Y0])

    assert NETS <= set(fix.restore)
    assert not NETS & estimated(fix)


def far_free(orient):
    # one site free on each side, which is not enough, and whole runs further along the row
    return [(room_case.CELL_ROW, room_case.AWAY[orient] + (0 if orient == "R0" else 1), 1),
            (room_case.CELL_ROW, room_case.TOWARDS[orient] + (1 if orient == "R0" else 0), 1),
            (room_case.CELL_ROW, room_case.NEAR, room_case.WIDE), (room_case.CELL_ROW, room_case.FAR, room_case.WIDE)]


@pytest.mark.parametrize("orient", ["R0", "MY"])
def test_resize_moved_whole_gets_estimates(orient):
    """A larger cell moved whole to another free run of sites gets estimates for its nets, which are then
    not restored from the extraction."""
    fix, words = resized(far_free(orient), orient)
    assert [float(words[3]), float(words[4])] == pytest.approx([room_case.NEAR * room_case.SITE, room_case.Y0])
    assert estimated(fix) >= NETS
    assert not NETS & set(fix.restore)


# a moved cell whose net crosses a macro

FAR_LOAD = "u_sched.u_out.q_reg/D"
BLOCK_DIE = Rect(0.0, 0.0, 200.0, 120.0)
# an SRAM from the die's bottom edge up to y = 90 um, between the cell's row and its load
BLOCK_SRAM = Rect(100.0, 0.0, 110.0, 90.0)
# extracted wire of the crossing net, in um of the fitted capacitance per micron
WIRE_UM = 120.0


class AcrossServer(room_case.Server):
    """The first view: the resized cell's output drives one load on the far side of the SRAM."""

    def query(self, command, *arguments, **options):
        x, y = (self.driver.x0 + self.driver.x1) / 2, self.driver.y0 + room_case.ROW / 2
        if command == "isonzo::net_pins":
            return {net: [[f"{room_case.INSTANCE}/X", x, y], [FAR_LOAD, 150.0, y]] if net == room_case.NET
                    else [[f"{room_case.INSTANCE}/A", x, y], ["u_sched.u_arb.src_reg/Q", x - 10.0, y]]
                    for net in arguments[0]}
        if command == "isonzo::wire_loads":
            return {net: 1.8e-4 * WIRE_UM if net == room_case.NET else None for net in arguments[0]}
        raise AssertionError(f"unexpected query {command}")


def test_moved_cell_net_around_a_macro_is_not_stretched_twice():
    """A moved cell's net estimate is laid around the SRAM in its box, and an extraction that finds more
    wire than the straight line but less than that way around leaves it unstretched (ratio 1)."""
    orient = "R0"
    floor, repair = room_case.build(far_free(orient), orient)
    grid = ObstacleGrid(BLOCK_DIE, 2.5, [BLOCK_SRAM])
    old_place = Rect(room_case.FIRST * room_case.SITE, room_case.Y0,
                     (room_case.FIRST + room_case.NARROW) * room_case.SITE, room_case.Y0 + room_case.ROW)
    repair.context.grid = grid
    repair.context.pool.servers[repair.context.first_view] = AcrossServer(old_place)
    fix, _reserved = room_case.resize(floor, repair)

    (estimate,) = [estimate for estimate in fix.estimates if estimate.net == room_case.NET]
    terminals = {name: (x, y) for name, x, y in estimate.nodes}
    points = [terminals[f"{room_case.INSTANCE}/X"], terminals[FAR_LOAD]]
    around = star_estimate(room_case.NET, (f"{room_case.INSTANCE}/X", *points[0]),
                           [(FAR_LOAD, *points[1])], grid).length()

    # the extraction lies between the straight line and the way around
    assert manhattan(*points) < WIRE_UM < around
    assert estimate.length() == pytest.approx(around)
