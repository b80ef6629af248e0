import re

import pytest

from isonzo.congestion import _spread, adjustments, routing_layers, tcl_lines

CELL = 100
COLUMNS, ROWS = 5, 3

# Metal2-like figures: a 7.2 um cell holds 15 tracks at a 0.48 um pitch
CELL_UM = 7.2
PITCH = 0.48
TRACKS = 15

LINE = re.compile(r"^set_global_routing_region_adjustment \{(\S+) (\S+) (\S+) (\S+)\} -layer (\S+) -adjustment (\S+)$")


def empty():
    return [[0.0] * COLUMNS for _ in range(ROWS)]


def filled(grid):
    return {(row, column): value for row, cells in enumerate(grid) for column, value in enumerate(cells) if value}


def spread(*wires):
    grid = empty()
    for x0, y0, x1, y1 in wires:
        _spread(grid, x0, y0, x1, y1, CELL, COLUMNS, ROWS)
    assert len(grid) == ROWS and all(len(cells) == COLUMNS for cells in grid)
    return grid


def usage_of(rows, cell=CELL_UM):
    """One layer's use from rows of used tracks per cell."""
    return (cell, len(rows[0]), len(rows), [list(map(float, cells)) for cells in rows])


def regions_of(rows, base=None, die=None, layer="Metal2", pitch=PITCH):
    columns, count = len(rows[0]), len(rows)
    die = die or (columns * CELL_UM, count * CELL_UM)
    return adjustments({layer: usage_of(rows)}, {layer: pitch}, base or {}, die)


def values(regions):
    return [(round(x0 / CELL_UM, 6), round(y0 / CELL_UM, 6), round(x1 / CELL_UM, 6), round(y1 / CELL_UM, 6), value)
            for x0, y0, x1, y1, _layer, value in regions]


# Spreading a wire over the cells

def test_horizontal_wire_is_shared_by_the_cells_it_crosses():
    # 270 long and 20 wide, so its centre line runs from 60 to 310
    grid = spread((50, 140, 320, 160))
    assert filled(grid) == pytest.approx({(1, 0): 0.4, (1, 1): 1.0, (1, 2): 1.0, (1, 3): 0.1})
    assert sum(map(sum, grid)) == pytest.approx(250 / CELL)


def test_vertical_wire_is_shared_by_the_cells_it_crosses():
    grid = spread((230, 20, 250, 270))
    assert filled(grid) == pytest.approx({(0, 2): 0.7, (1, 2): 1.0, (2, 2): 0.6})
    assert sum(map(sum, grid)) == pytest.approx(230 / CELL)


def test_wire_counts_its_centre_line():
    # one centre line at three widths
    narrow = filled(spread((58, 148, 312, 152)))
    assert narrow == pytest.approx({(1, 0): 0.4, (1, 1): 1.0, (1, 2): 1.0, (1, 3): 0.1})
    for wire in ((50, 140, 320, 160), (40, 130, 330, 170)):
        assert filled(spread(wire)) == pytest.approx(narrow), wire
    assert filled(spread((220, 10, 260, 280))) == pytest.approx(filled(spread((230, 20, 250, 270))))

    # a square shape has no length
    assert filled(spread((120, 120, 140, 140))) == {}

    # the total is the length less the width, as report_wire_length counts it
    wires = [(50, 140, 320, 160), (230, 20, 250, 270), (10, 205, 490, 245), (405, 15, 445, 285),
             (120, 20, 180, 80), (300, 60, 312, 90)]
    total = sum(max(x1 - x0, y1 - y0) - min(x1 - x0, y1 - y0) for x0, y0, x1, y1 in wires)
    assert sum(map(sum, spread(*wires))) == pytest.approx(total / CELL)


def test_wires_inside_one_cell_add_up():
    grid = spread((110, 10, 150, 30), (120, 40, 190, 60), (130, 5, 140, 80))
    assert filled(grid) == pytest.approx({(0, 1): (20 + 50 + 65) / CELL})


def test_wire_on_a_row_edge_goes_to_one_row():
    # the track's centre line lies on the boundary between rows 1 and 2
    grid = spread((120, 190, 380, 210))
    rows = {row for row, _column in filled(grid)}
    assert len(rows) == 1 and rows <= {1, 2}
    assert sum(map(sum, grid)) == pytest.approx(240 / CELL)


def test_wire_on_a_column_edge_goes_to_one_column():
    grid = spread((290, 30, 310, 250))
    columns = {column for _row, column in filled(grid)}
    assert len(columns) == 1 and columns <= {2, 3}
    assert sum(map(sum, grid)) == pytest.approx(200 / CELL)


def test_wire_ending_on_a_cell_edge_leaves_the_next_cell_empty():
    # the shapes reach half a width past the edges, their centre lines end on them
    grid = spread((90, 40, 210, 60), (290, 150, 410, 170))
    assert filled(grid) == pytest.approx({(0, 1): 1.0, (1, 3): 1.0})
    grid = spread((240, 90, 260, 210))
    assert filled(grid) == pytest.approx({(1, 2): 1.0})

    # a shape that spans exactly one cell leaves half a width empty at each end
    grid = spread((100, 40, 200, 60))
    assert filled(grid) == pytest.approx({(0, 1): 0.8})


def test_wires_past_the_grid_are_clamped_to_its_edge():
    # above the top row, and along the right edge of the die
    grid = spread((310, 320, 380, 340), (490, 50, 510, 150))
    assert filled(grid) == pytest.approx({(2, 3): 0.5, (0, 4): 0.4, (1, 4): 0.4})

    # running out of the grid: only the part inside it has a cell
    grid = spread((420, 250, 560, 270), (-30, 10, 50, 30), (10, 260, 30, 350))
    assert filled(grid) == pytest.approx({(2, 4): 0.7, (0, 0): 0.4, (2, 0): 0.3})

    # below and left of the grid
    grid = spread((60, -20, 140, -10), (-20, 120, -10, 180))
    assert filled(grid) == pytest.approx({(0, 0): 0.35, (0, 1): 0.35, (1, 0): 0.5})


# Adjustments from the use

def test_adjustment_starts_from_the_layer_adjustment():
    # 3 of 15 tracks used on top of the layer's own 0.5
    assert values(regions_of([[3]], base={"Metal2": 0.5})) == [(0, 0, 1, 1, 0.7)]
    # a layer without its own adjustment starts from zero
    assert values(regions_of([[3]])) == [(0, 0, 1, 1, 0.2)]
    # the other layers' adjustments do not count
    assert values(regions_of([[3]], base={"Metal3": 0.5})) == [(0, 0, 1, 1, 0.2)]


def test_each_layer_counts_tracks_at_its_own_pitch():
    usage = {"Metal2": usage_of([[3]]), "Metal4": usage_of([[3]])}
    regions = adjustments(usage, {"Metal2": PITCH, "Metal4": 2 * PITCH}, {"Metal2": 0.1, "Metal4": 0.1},
                          (CELL_UM, CELL_UM))
    assert sorted((layer, value) for *_box, layer, value in regions) == [("Metal2", 0.3), ("Metal4", 0.5)]


def test_adjustment_is_rounded_up_to_a_step():
    cases = [(0.1, 0.55),     # 0.5067
             (1, 0.6),        # 0.5667
             (3, 0.7),        # exactly 0.7 stays
             (3.2, 0.75),     # 0.7133
             (4.4, 0.8)]      # 0.7933
    for used, expected in cases:
        regions = regions_of([[used]], base={"Metal2": 0.5})
        assert [value for *_box, value in regions] == [expected], used


def test_adjustment_is_capped():
    for used in (6, 7, TRACKS, 10 * TRACKS):
        assert [value for *_box, value in regions_of([[used]], base={"Metal2": 0.5})] == [0.9], used
    assert [value for *_box, value in regions_of([[10 * TRACKS]])] == [0.9]


def test_cells_less_than_a_step_over_the_layer_adjustment_are_left_out():
    # no use at all
    assert regions_of([[0, 0], [0, 0]], base={"Metal2": 0.5}) == []
    assert regions_of([[0]]) == []
    # 0.12 + 0.01 rounds up to 0.15, short of 0.17
    assert regions_of([[0.15]], base={"Metal2": 0.12}) == []
    # at the cap the step is not there
    assert regions_of([[TRACKS]], base={"Metal2": 0.87}) == []
    assert regions_of([[TRACKS]], base={"Metal2": 0.9}) == []
    # a step over, from the same adjustment, is kept
    assert [value for *_box, value in regions_of([[0.9]], base={"Metal2": 0.12})] == [0.2]


def test_equal_neighbours_in_a_row_merge():
    rows = [[3, 3, 1.5, 0, 3, 3],
            [3, 3, 3, 3, 3, 3]]
    regions = regions_of(rows)
    assert sorted(values(regions)) == sorted([
        (0, 0, 2, 1, 0.2), (2, 0, 3, 1, 0.1), (4, 0, 6, 1, 0.2),
        (0, 1, 6, 2, 0.2)])
    assert all(layer == "Metal2" for *_box, layer, _value in regions)


def test_neighbours_that_round_to_one_value_merge():
    # 0.5 + 1/15 and 0.5 + 1.4/15 both round up to 0.6
    assert values(regions_of([[1, 1.4, 0.6]], base={"Metal2": 0.5})) == [(0, 0, 2, 1, 0.6), (2, 0, 3, 1, 0.55)]


def test_regions_are_clamped_to_the_die():
    rows = [[0, 0, 3], [0, 0, 0], [3, 3, 3]]
    die = (2.5 * CELL_UM, 2.25 * CELL_UM)
    regions = regions_of(rows, die=die)
    assert values(regions) == [(2, 0, 2.5, 1, 0.2), (0, 2, 2.5, 2.25, 0.2)]
    for x0, y0, x1, y1, _layer, _value in regions:
        assert 0 <= x0 < x1 <= die[0] and 0 <= y0 < y1 <= die[1]


# Tcl lines

def test_tcl_lines_give_one_region_adjustment_each():
    regions = [(7.2, 0.0, 21.6, 7.2, "Metal2", 0.7), (0.0, 14.4, 3.6, 18.0, "Metal5", 0.55)]
    lines = tcl_lines(regions)
    assert len(lines) == 2
    for line, region in zip(lines, regions):
        match = LINE.match(line)
        assert match, line
        x0, y0, x1, y1, layer, value = match.groups()
        assert [float(x0), float(y0), float(x1), float(y1)] == pytest.approx(list(region[:4]), abs=1e-3)
        assert layer == region[4] and float(value) == pytest.approx(region[5])
    assert tcl_lines([]) == []


def test_adjustments_print_as_plain_steps():
    rows = [[0.1 * used for used in range(0, 60, 3)]]
    lines = tcl_lines(regions_of(rows, base={"Metal2": 0.15}))
    assert lines
    for line in lines:
        value = LINE.match(line).group(6)
        assert re.fullmatch(r"0\.\d{1,2}", value), line
        assert round(float(value) / 0.05, 9) == round(float(value) / 0.05), line


# Routing layers

class Layer:
    def __init__(self, name, kind):
        self.name, self.kind = name, kind

    def getName(self):
        return self.name

    def getType(self):
        return self.kind


class Tech:
    def getLayers(self):
        stack = [("GatPoly", "MASTERSLICE"), ("Cont", "CUT"), ("Metal1", "ROUTING")]
        for level in range(1, 5):
            stack += [(f"Via{level}", "CUT"), (f"Metal{level + 1}", "ROUTING")]
        stack += [("TopVia1", "CUT"), ("TopMetal1", "ROUTING"), ("TopVia2", "CUT"), ("TopMetal2", "ROUTING")]
        return [Layer(name, kind) for name, kind in stack]


def test_routing_layers_between_the_limits():
    assert routing_layers(Tech(), "Metal2", "Metal5") == ["Metal2", "Metal3", "Metal4", "Metal5"]
    assert routing_layers(Tech(), "Metal3", "Metal3") == ["Metal3"]
    assert routing_layers(Tech(), "Metal1", "TopMetal2")[-2:] == ["TopMetal1", "TopMetal2"]
