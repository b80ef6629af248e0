"""Room for a larger driver: beside it, on its other side, or moved whole nearby, and the change-list lines."""

import itertools
from types import SimpleNamespace

import pytest

from isonzo.changes import ChangeListError, read_changes, resize_line
from isonzo.electrical import ElectricalRepair
from isonzo.model import PlanError, Rect
from isonzo.room import Floor

SITE = 0.48
ROW = 3.78
SITES = 400
ROWS = 9
RADIUS = 40.0
CELL_ROW = 4
INSTANCE = "u_sched.u_arb._1207_"
NET = "u_sched.u_arb.pick[3]"
MASTER = "sg13g2_buf_2"
BIGGER = "sg13g2_buf_4"
# widths in sites, and cell areas (um2) of the two masters
NARROW, WIDE = 4, 6
AREAS = {MASTER: 9.07, BIGGER: 12.70}
FIRST = 100                      # first site of the cell
EXTRA = WIDE - NARROW
Y0 = CELL_ROW * ROW
NEAR, FAR = FIRST + 31, FIRST - 63   # free runs for a whole move, about 15 and 30 um away
BEYOND = FIRST + 110                 # a free run about 53 um away, outside the search radius


class Server:
    """The first view, for the estimates of a moved cell's nets."""

    def __init__(self, driver):
        self.driver = driver

    def query(self, command, *arguments, **options):
        middle = ((self.driver.x0 + self.driver.x1) / 2, self.driver.y0 + ROW / 2)
        if command == "isonzo::net_pins":
            return {net: [[f"{INSTANCE}/X" if net == NET else f"{INSTANCE}/A", *middle],
                          [f"u_sched.u_arb.load_{net[-2]}/D", middle[0] + 12.0, middle[1] + ROW]]
                    for net in arguments[0]}
        if command == "isonzo::wire_loads":
            return {net: None for net in arguments[0]}
        raise AssertionError(f"unexpected query {command}")


class Library:
    def width(self, master):
        return (WIDE if master == BIGGER else NARROW) * SITE

    def area(self, master):
        return AREAS[master]


def build(free, orient):
    """A floor whose rows are full of placed cells, except the free runs [(row, first site, count)],
    which hold fill. The driver sits at sites FIRST to FIRST + NARROW of its row."""
    rows = [{"name": f"ROW_{i}", "x": 0.0, "y": round(i * ROW, 4), "site_width": SITE, "site_height": ROW,
             "count": SITES, "orient": "R0" if i % 2 == 0 else "MX"} for i in range(ROWS)]
    placed = []
    for index in range(ROWS):
        open_sites = set()
        for row, first, count in free:
            if row == index:
                open_sites.update(range(first, first + count))
        if index == CELL_ROW:
            open_sites.update(range(FIRST, FIRST + NARROW))
        for is_free, group in itertools.groupby(range(SITES), key=lambda site: site in open_sites):
            group = list(group)
            box = Rect(group[0] * SITE, index * ROW, (group[-1] + 1) * SITE, (index + 1) * ROW)
            placed.append({"name": f"c_{index}_{group[0]}", "master": "sg13g2_fill_1" if is_free else "blk",
                           "box": box, "fill": is_free})
    driver = Rect(FIRST * SITE, Y0, (FIRST + NARROW) * SITE, Y0 + ROW)
    placed.append({"name": INSTANCE, "master": MASTER, "box": driver, "fill": False})
    floor = Floor(rows, placed, [], [], radius=RADIUS)

    serial = itertools.count(1)
    context = SimpleNamespace(
        config=SimpleNamespace(), library=Library(), floor=floor, serial=lambda: next(serial),
        instance=lambda name: {"master": MASTER, "box": [driver.x0, driver.y0, driver.x1, driver.y1],
                               "orient": orient, "dont_touch": False} if name == INSTANCE else None,
        instance_nets=lambda name: [NET, "u_sched.u_arb.grant_raw[3]"],
        pool=SimpleNamespace(servers={"func_slow": Server(driver)}), first_view="func_slow",
        view_corner={"func_slow": "slow"}, grid=None,
        wire=SimpleNamespace(c_per_um={"slow": 1.8e-4}, r_per_um={"slow": 0.12}))
    return floor, ElectricalRepair(context)


def taken(floor, row, first, last):
    """Sites of a row, between first and last, that no cell can take."""
    found = set()
    for site in range(first, last):
        try:
            floor.reserve("probe", site * SITE, row * ROW, SITE)
        except ValueError:
            found.add(site)
        else:
            floor.release("probe")
    return found


def resize(floor, repair):
    before = {row: taken(floor, row, 0, SITES) for row in range(ROWS)}
    fix = repair.resize_fix(NET, INSTANCE, MASTER, BIGGER, [("max_slew", f"{INSTANCE}/X")], "electrical")
    after = {row: taken(floor, row, 0, SITES) for row in range(ROWS)}
    reserved = {(row, site) for row in range(ROWS) for site in after[row] - before[row]}
    assert all(before[row] <= after[row] for row in range(ROWS))
    return fix, reserved


def lines(fix):
    fills = [line.split() for line in fix.lines if line.startswith("isonzo::remove_fill")]
    resizes = [line.split() for line in fix.lines if line.startswith("isonzo::resize")]
    assert len(fills) == 1 and len(resizes) == 1 and len(fix.lines) == 2
    return [float(value) for value in fills[0][1:]], resizes[0]


def run(first, count, row=CELL_ROW):
    return {(row, site) for site in range(first, first + count)}


# the sides away from the origin and towards it: the origin of an R0 cell is its left edge, of an MY cell
# its right edge
AWAY = {"R0": FIRST + NARROW, "MY": FIRST - EXTRA}
TOWARDS = {"R0": FIRST - EXTRA, "MY": FIRST + NARROW}


@pytest.mark.parametrize("orient", ["R0", "MY"])
def test_grows_into_the_sites_away_from_its_origin(orient):
    floor, repair = build([(CELL_ROW, AWAY[orient], EXTRA), (CELL_ROW, TOWARDS[orient], EXTRA)], orient)
    fix, reserved = resize(floor, repair)
    assert reserved == run(AWAY[orient], EXTRA)
    fill, words = lines(fix)
    assert fill == pytest.approx([AWAY[orient] * SITE, Y0, (AWAY[orient] + EXTRA) * SITE, Y0 + ROW])
    assert words == ["isonzo::resize", INSTANCE, BIGGER]
    assert fix.resized == 1 and fix.area == pytest.approx(AREAS[BIGGER] - AREAS[MASTER])
    assert fix.cells == [(INSTANCE, BIGGER)]
    assert len(fix.reserved) == 1


@pytest.mark.parametrize("orient", ["R0", "MY"])
def test_grows_towards_its_origin_shifted_by_the_extra_width(orient):
    # one of the two sites away from the origin is free, which is not enough
    away = AWAY[orient] if orient == "R0" else AWAY[orient] + 1
    floor, repair = build([(CELL_ROW, away, 1), (CELL_ROW, TOWARDS[orient], EXTRA)], orient)
    fix, reserved = resize(floor, repair)
    assert reserved == run(TOWARDS[orient], EXTRA)
    fill, words = lines(fix)
    assert fill == pytest.approx([TOWARDS[orient] * SITE, Y0, (TOWARDS[orient] + EXTRA) * SITE, Y0 + ROW])
    # the larger cell covers its old sites and the new ones, so its lower-left corner is the lower of the two
    left = min(FIRST, TOWARDS[orient]) * SITE
    assert words[:3] == ["isonzo::resize", INSTANCE, BIGGER] and len(words) == 6
    assert [float(words[3]), float(words[4])] == pytest.approx([left, Y0])
    assert words[5] == orient


@pytest.mark.parametrize("orient", ["R0", "MY"])
def test_moves_whole_to_the_nearest_free_run(orient):
    # a site free on each side is not enough for either
    free = [(CELL_ROW, AWAY[orient] + (0 if orient == "R0" else 1), 1),
            (CELL_ROW, TOWARDS[orient] + (1 if orient == "R0" else 0), 1),
            (CELL_ROW, NEAR, WIDE), (CELL_ROW, FAR, WIDE)]
    floor, repair = build(free, orient)
    fix, reserved = resize(floor, repair)
    assert reserved == run(NEAR, WIDE)
    fill, words = lines(fix)
    assert fill == pytest.approx([NEAR * SITE, Y0, (NEAR + WIDE) * SITE, Y0 + ROW])
    assert words[:3] == ["isonzo::resize", INSTANCE, BIGGER] and len(words) == 6
    assert [float(words[3]), float(words[4])] == pytest.approx([NEAR * SITE, Y0])
    assert words[5] in ("R0", "MY")
    assert abs(NEAR - FIRST) * SITE <= RADIUS
    assert set(fix.nets) >= {NET, "u_sched.u_arb.grant_raw[3]"}


@pytest.mark.parametrize("orient", ["R0", "MY"])
def test_no_room_only_when_nothing_is_free_within_the_radius(orient):
    floor, repair = build([(CELL_ROW, BEYOND, WIDE)], orient)
    assert (BEYOND - FIRST) * SITE - (WIDE - NARROW) * SITE / 2 > RADIUS
    before = {row: taken(floor, row, 0, SITES) for row in range(ROWS)}
    with pytest.raises(PlanError) as caught:
        repair.resize_fix(NET, INSTANCE, MASTER, BIGGER, [("max_slew", f"{INSTANCE}/X")], "electrical")
    assert caught.value.reason == "no_room"
    assert {row: taken(floor, row, 0, SITES) for row in range(ROWS)} == before


def test_same_width_takes_no_sites():
    floor, repair = build([], "R0")
    fix = repair.resize_fix(NET, INSTANCE, MASTER, MASTER, [], "setup")
    assert fix.lines == [f"isonzo::resize {INSTANCE} {MASTER}"] and fix.reserved == []


def test_resize_line_forms():
    assert resize_line(INSTANCE, BIGGER) == f"isonzo::resize {INSTANCE} {BIGGER}"
    assert resize_line(INSTANCE, BIGGER, (48.96, 15.12, "MY")) == f"isonzo::resize {INSTANCE} {BIGGER} 48.96 15.12 MY"
    assert resize_line("u_port\\[1\\].drv", BIGGER, (10.0, 3.78, "R0")) == \
        f"isonzo::resize {{u_port\\[1\\].drv}} {BIGGER} 10 3.78 R0"


def test_read_changes_takes_both_forms(tmp_path):
    lines = [resize_line(INSTANCE, BIGGER), resize_line("u_port\\[1\\].drv", BIGGER, (48.96, 15.12, "MY"))]
    path = tmp_path / "changes.tcl"
    path.write_text("\n".join(["# change list", "isonzo::start " + "ab" * 32, "isonzo::round_begin 1", *lines,
                               "isonzo::round_end 1"]) + "\n")
    changes = read_changes(path)
    assert changes.rounds == {1: lines}

    path.write_text("\n".join(["isonzo::start " + "ab" * 32, "isonzo::round_begin 1",
                               "isonzo::resize {u_port\\[1\\].drv BIGGER 48.96 15.12 MY", "isonzo::round_end 1"]) + "\n")
    with pytest.raises(ChangeListError):
        read_changes(path)
