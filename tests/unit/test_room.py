import pytest

from isonzo.model import Rect
from isonzo.room import Floor

SITE = 0.48
ROW = 3.78
ORIENTS = {"R0": {"R0", "MY"}, "MX": {"MX", "R180"}}


def make_rows(count=5, sites=200):
    return [{"name": f"ROW_{i}", "x": 0.0, "y": round(i * ROW, 4), "site_width": SITE, "site_height": ROW,
             "count": sites, "orient": "R0" if i % 2 == 0 else "MX"} for i in range(count)]


def tile(rows, gaps=(), fill_rows=(), width=4.8):
    """Cover every row with placed cells, leaving gaps = [(row index, x0, x1)] and making fill_rows fill."""
    placed = []
    for index, row in enumerate(rows):
        end = row["x"] + row["count"] * row["site_width"]
        holes = sorted((a, b) for r, a, b in gaps if r == index)
        x = row["x"]
        while x < end - 1e-9:
            hole = next(((a, b) for a, b in holes if a <= x < b), None)
            if hole:
                x = hole[1]
                continue
            right = min([end, x + width] + [a for a, _ in holes if a > x])
            placed.append({"name": f"c_{index}_{len(placed)}", "master": "sg13g2_fill_2" if index in fill_rows else "blk",
                           "box": Rect(x, row["y"], right, row["y"] + ROW), "fill": index in fill_rows})
            x = right
    return placed


def check_legal(rows, result, width, placed=(), obstacles=()):
    x, y, orient = result
    row = next((r for r in rows if abs(r["y"] - y) < 1e-6), None)
    assert row is not None, f"y = {y} is not a row"
    sites = (x - row["x"]) / SITE
    assert abs(sites - round(sites)) < 1e-4, f"x = {x} is off the site grid"
    assert row["x"] - 1e-6 <= x and x + width <= row["x"] + row["count"] * SITE + 1e-6
    assert orient in ORIENTS[row["orient"]]
    box = (x, y, x + width, y + ROW)
    for other in placed:
        taken = other["box"]
        if not other["fill"]:
            assert not (box[0] < taken.x1 - 1e-6 and taken.x0 < box[2] - 1e-6 and box[1] < taken.y1 - 1e-6
                        and taken.y0 < box[3] - 1e-6), f"{box} overlaps {other['name']}"
    for obstacle in obstacles:
        assert not (box[0] < obstacle.x1 and obstacle.x0 < box[2] and box[1] < obstacle.y1 and obstacle.y0 < box[3]), \
            f"{box} overlaps obstacle {obstacle}"


def test_empty_floor_gives_a_site_at_the_point():
    rows = make_rows()
    floor = Floor(rows, [], [], [])
    result = floor.find_site(20.0, 7.56, 1.92, 40.0)
    assert result is not None
    check_legal(rows, result, 1.92)
    assert abs(result[0] - 20.0) <= 2.0 and abs(result[1] - 7.56) <= ROW


def test_prefers_the_nearest_free_site():
    rows = make_rows()
    # A gap 7.6 um to the right, one 24 um to the left, and a 1.44 um gap beside the point that is too narrow.
    gaps = [(2, 57.6, 62.4), (2, 21.12, 25.92), (2, 51.84, 53.28)]
    placed = tile(rows, gaps)
    floor = Floor(rows, placed, [], [])
    result = floor.find_site(50.0, 7.56, 1.92, 40.0)
    assert result is not None
    check_legal(rows, result, 1.92, placed)
    assert 57.6 - 1e-6 <= result[0] <= 62.4 - 1.92 + 1e-6
    assert abs(result[1] - 7.56) < 1e-6


def test_never_on_an_obstacle():
    rows = make_rows()
    # The obstacle edges are off the site grid, so a site that only partly overlaps must be refused too.
    obstacle = Rect(30.2, 0.0, 69.9, 5 * ROW)
    floor = Floor(rows, [], [obstacle], [])
    for x in (31.0, 50.0, 69.0):
        for y in (0.0, 7.56, 15.12):
            result = floor.find_site(x, y, 1.92, 40.0)
            assert result is not None
            check_legal(rows, result, 1.92, obstacles=[obstacle])


def test_never_on_an_occupied_site():
    rows = make_rows()
    placed = [{"name": f"u_{i}", "master": "blk", "box": Rect(40.0, i * ROW, 60.0, (i + 1) * ROW), "fill": False}
              for i in range(5)]
    floor = Floor(rows, placed, [], [])
    result = floor.find_site(50.0, 7.56, 3.84, 40.0)
    assert result is not None
    check_legal(rows, result, 3.84, placed)


def test_fill_counts_as_free():
    rows = make_rows()
    placed = tile(rows, fill_rows={3})
    floor = Floor(rows, placed, [], [])
    result = floor.find_site(50.0, 7.56, 1.92, 40.0)
    assert result is not None
    check_legal(rows, result, 1.92, placed)
    assert abs(result[1] - 3 * ROW) < 1e-6
    assert abs(result[0] - 50.0) <= 2.0


def test_none_when_the_radius_holds_no_room():
    rows = make_rows(sites=400)
    placed = tile(rows, gaps=[(2, 120.0, 124.8)])
    floor = Floor(rows, placed, [], [])
    assert floor.find_site(20.0, 7.56, 1.92, 40.0) is None
    result = floor.find_site(20.0, 7.56, 1.92, 150.0)
    assert result is not None
    check_legal(rows, result, 1.92, placed)
    assert 120.0 - 1e-6 <= result[0] <= 124.8 - 1.92 + 1e-6


def test_reserve_and_release():
    rows = make_rows()
    floor = Floor(rows, [], [], [])
    first = floor.find_site(50.0, 7.56, 3.84, 40.0)
    floor.reserve("isonzo_1_1", first[0], first[1], 3.84)
    second = floor.find_site(50.0, 7.56, 3.84, 40.0)
    assert second is not None
    check_legal(rows, second, 3.84, [{"name": "isonzo_1_1", "box": Rect(first[0], first[1], first[0] + 3.84,
                                                                        first[1] + ROW), "fill": False}])
    floor.release("isonzo_1_1")
    assert floor.find_site(50.0, 7.56, 3.84, 40.0) == first


def test_reserved_sites_fill_up():
    rows = make_rows(count=1, sites=20)                 # 9.6 um, room for exactly five 1.92 um cells
    floor = Floor(rows, [], [], [])
    for index in range(5):
        result = floor.find_site(4.8, 0.0, 1.92, 40.0)
        assert result is not None, f"cell {index} found no room"
        floor.reserve(f"isonzo_1_{index}", result[0], result[1], 1.92)
    assert floor.find_site(4.8, 0.0, 1.92, 40.0) is None


@pytest.mark.parametrize("point, inside", [((10.0, 10.0), True), ((50.0, 10.0), False), ((10.0, 30.0), False)])
def test_in_crowded(point, inside):
    floor = Floor(make_rows(), [], [], [Rect(0.0, 0.0, 20.0, 20.0)])
    assert floor.in_crowded(*point) is inside
