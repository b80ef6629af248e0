"""Delay cells that find no free site within the search radius are looked for within three times it."""

from types import SimpleNamespace

import pytest

from isonzo.holdfix import WIDE_SEARCH, Failure, HoldRepair
from isonzo.model import PlanError, Rect
from isonzo.room import Floor

SITE = 0.48
ROW = 3.78
RADIUS = 40.0
ROWS = 80
SITES = 1000
MASTER = "sg13g2_dlygate4sd3_1"
# LEF size and slow-corner Liberty area of sg13g2_dlygate4sd3_1
WIDTH = 4.32
AREA = 16.3296
NET = "u_port\\[1\\].u_egress.crc_next[5]"
LOAD = "u_port\\[1\\].u_egress.crc[5]$_DFFE_PN0P_/D"
# the load pin sits mid-row, so the cell is wanted in row 30
LOAD_X = 240.0
LOAD_ROW = 30
LOAD_Y = LOAD_ROW * ROW + ROW / 2
DRIVER = ("u_port\\[1\\].u_egress._512_/Y", 180.0, 20 * ROW)


def rows():
    return [{"name": f"ROW_{i}", "x": 0.0, "y": round(i * ROW, 4), "site_width": SITE, "site_height": ROW,
             "count": SITES, "orient": "R0" if i % 2 == 0 else "MX"} for i in range(ROWS)]


def full_floor(gaps=()):
    """Every row taken by placed cells except gaps = [(row, first site, site count)]."""
    placed = []
    for index in range(ROWS):
        holes = sorted((first, first + count) for row, first, count in gaps if row == index)
        start = 0
        for first, last in holes + [(SITES, SITES)]:
            if first > start:
                placed.append({"name": f"blk_{index}_{start}", "master": "blk",
                               "box": Rect(start * SITE, index * ROW, first * SITE, (index + 1) * ROW)})
            start = last
    return Floor(rows(), placed, [], [], radius=RADIUS)


def gap_at(distance, row=LOAD_ROW):
    """A gap that just takes one cell, whose left edge lies distance to the right of the cell's wanted left
    edge along the row (the floor measures x and y distance together)."""
    dy = abs(row - LOAD_ROW) * ROW
    left = LOAD_X - WIDTH / 2 + distance - dy
    first = round(left / SITE)
    return row, first, round(WIDTH / SITE)


class Library:
    def width(self, master):
        return WIDTH

    def height(self, master):
        return ROW

    def area(self, master):
        return AREA

    def liberty_cell(self, master):
        return None

    def usable(self, master):
        return True


class Server:
    def __init__(self, pins):
        self.pins = pins

    def query(self, command, *arguments, **options):
        if command == "isonzo::net_pins":
            return {NET: self.pins}
        if command == "isonzo::worst_path":
            return {"pins": [{"pin": DRIVER[0], "net": NET, "direction": "output"},
                             {"pin": LOAD, "net": NET, "direction": "input"}]}
        raise AssertionError(f"unexpected query {command}")

    def call(self, command, *arguments, **options):
        if command.startswith("isonzo::pins_slack"):
            return {LOAD: {"setup": 1.0}}
        raise AssertionError(f"unexpected call {command}")


def repair(floor):
    names = iter(range(1, 100))
    pins = [list(DRIVER), [LOAD, LOAD_X, LOAD_Y]]
    context = SimpleNamespace(
        config=SimpleNamespace(cells=SimpleNamespace(delays=[MASTER], buffers=[])), library=Library(),
        pool=SimpleNamespace(servers={"func_fast": Server(pins), "func_slow": Server(pins)}),
        first_view="func_fast", slow_views=["func_slow"], floor=floor, grid=None,
        guard=SimpleNamespace(hold_ns=0.02), is_dont_touch_net=lambda net: False,
        is_dont_touch_instance=lambda name: False)
    context.new_name = lambda: f"isonzo_1_{next(names)}"
    context.new_net_name = lambda name: f"isonzo_net_{name}"
    return HoldRepair(context)


def placed_distance(left, bottom):
    return abs(left - (LOAD_X - WIDTH / 2)) + abs(bottom - LOAD_ROW * ROW)


def test_wide_search_is_three_times_the_radius():
    assert WIDE_SEARCH == 3.0


def test_nearby_free_site_is_used_first():
    near = gap_at(10.0)
    far = gap_at(80.0, row=LOAD_ROW + 2)
    fix = repair(full_floor([near, far])).chain(NET, [LOAD], MASTER, 1, [LOAD])
    (name, master), = fix.cells
    assert master == MASTER
    line = next(line for line in fix.lines if line.startswith("isonzo::insert_cell"))
    left, bottom = (float(value) for value in line.split()[5:7])
    assert placed_distance(left, bottom) <= RADIUS
    assert abs(left - near[1] * SITE) < 1e-6 and abs(bottom - LOAD_ROW * ROW) < 1e-6


@pytest.mark.parametrize("distance, row", [(RADIUS + 5.0, LOAD_ROW), (80.0, LOAD_ROW), (115.0, LOAD_ROW),
                                           (90.0, LOAD_ROW - 6)])
def test_cell_goes_beyond_the_radius_when_nearby_rows_are_full(distance, row):
    gap = gap_at(distance, row)
    floor = full_floor([gap])
    assert floor.find_site(LOAD_X, LOAD_ROW * ROW, WIDTH) is None

    fix = repair(floor).chain(NET, [LOAD], MASTER, 1, [LOAD])
    assert fix.added == 1 and fix.area == pytest.approx(AREA)
    inserts = [line for line in fix.lines if line.startswith("isonzo::insert_cell")]
    fills = [line for line in fix.lines if line.startswith("isonzo::remove_fill")]
    assert len(inserts) == 1 and len(fills) == 1
    words = inserts[0].split()
    left, bottom = float(words[5]), float(words[6])
    assert abs(left - gap[1] * SITE) < 1e-6 and abs(bottom - row * ROW) < 1e-6
    assert RADIUS < placed_distance(left, bottom) <= WIDE_SEARCH * RADIUS + 1e-6
    assert words[1] == fix.cells[0][0] and words[2] == MASTER

    # the site is held for the fix, so a second cell cannot take it
    assert fix.reserved == [fix.cells[0][0]]
    assert floor.find_site(LOAD_X, LOAD_ROW * ROW, WIDTH, radius=WIDE_SEARCH * RADIUS) is None


@pytest.mark.parametrize("distance", [WIDE_SEARCH * RADIUS + 5.0, 200.0])
def test_no_free_site_within_three_times_the_radius_is_no_room(distance):
    floor = full_floor([gap_at(distance)])
    with pytest.raises(PlanError) as caught:
        repair(floor).chain(NET, [LOAD], MASTER, 1, [LOAD])
    assert caught.value.reason == "no_room"
    assert floor.find_site(LOAD_X, LOAD_ROW * ROW, WIDTH, radius=distance + 1.0) is not None


def test_chain_that_runs_out_of_room_releases_its_sites():
    gap = gap_at(80.0)
    floor = full_floor([gap])
    with pytest.raises(PlanError) as caught:
        repair(floor).chain(NET, [LOAD], MASTER, 2, [LOAD])
    assert caught.value.reason == "no_room"
    left, bottom, _ = floor.find_site(LOAD_X, LOAD_ROW * ROW, WIDTH, radius=WIDE_SEARCH * RADIUS)
    assert abs(left - gap[1] * SITE) < 1e-6 and abs(bottom - LOAD_ROW * ROW) < 1e-6


def test_plan_reports_no_room_for_the_endpoint(monkeypatch):
    hold = repair(full_floor([gap_at(WIDE_SEARCH * RADIUS + 5.0)]))
    monkeypatch.setattr(hold, "choose", lambda points, need, skip=(): (points[-1], MASTER, 1))
    fixes, conflicts = hold.plan([Failure(LOAD, -0.05, "func_fast", 0.07)])
    assert fixes == []
    (conflict,) = conflicts
    assert conflict.pin == LOAD and conflict.reason == "no_room"
