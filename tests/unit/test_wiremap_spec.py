import numpy as np
import pytest

from isonzo.wiremap import WireMap

# Global-routing cells of 15 Metal2 pitches (0.48 um) on a side
CELL = 7.2
COLUMNS = 5
ROWS = 3
LAYERS = {"Metal2": "V", "Metal3": "H", "Metal4": "V", "Metal5": "H"}
LIMIT = 0.90

# Tracks per cell after the layer adjustments, Metal3 and Metal5 together 20 horizontal tracks
CAPACITY = {"Metal2": 6.0, "Metal3": 8.0, "Metal4": 14.0, "Metal5": 12.0}

# the crowded cell, and the row through it
HOT = (1, 2)
ROW_Y = (HOT[0] + 0.5) * CELL


def across(row=HOT[0], first=0, last=COLUMNS - 1):
    # a horizontal segment from the middle of one cell to the middle of another in the same row
    y = (row + 0.5) * CELL
    return (first + 0.5) * CELL, y, (last + 0.5) * CELL, y


def down(column=HOT[1], first=0, last=ROWS - 1):
    x = (column + 0.5) * CELL
    return x, (first + 0.5) * CELL, x, (last + 0.5) * CELL


def make_map(horizontal_use):
    # Every cell at half use; the hot cell's horizontal layers at the use given (in tracks, Metal3 then Metal5).
    # The recorded wire of n_old crosses the hot cell and is part of that use.
    usage = {name: np.full((ROWS, COLUMNS), capacity / 2) for name, capacity in CAPACITY.items()}
    capacity = {name: np.full((ROWS, COLUMNS), value) for name, value in CAPACITY.items()}
    usage["Metal3"][HOT], usage["Metal5"][HOT] = horizontal_use
    wires = WireMap(CELL, COLUMNS, ROWS, LAYERS, usage, capacity, LIMIT)
    wires.route_use({
        "n_old": [across(first=1, last=3)],
        "n_side": [across(row=0)],
    })
    return wires


@pytest.fixture
def full():
    return make_map((7.0, 11.0))                 # 18 of 20 horizontal tracks, 0.90


def cells(found):
    return {(int(row), int(column), direction) for row, column, direction in found}


# One edit

def test_wire_across_a_full_cell_is_refused_and_the_cell_named(full):
    found = full.check([], [across()])
    assert cells(found) == {(HOT[0], HOT[1], "H")}


def test_destroyed_net_frees_the_track_that_the_wire_needs(full):
    assert full.check(["n_old"], [across()]) == []


def test_destroyed_net_elsewhere_frees_nothing_here(full):
    assert cells(full.check(["n_side"], [across()])) == {(HOT[0], HOT[1], "H")}


def test_vertical_wire_needs_the_vertical_layers_only(full):
    assert full.check([], [down()]) == []


def test_cell_above_the_limit_that_does_not_rise_is_allowed():
    # 19 of 20 tracks: a wire that replaces the destroyed one keeps the cell where it was
    wires = make_map((8.0, 11.0))
    assert wires.check(["n_old"], [across()]) == []
    assert cells(wires.check([], [across()])) == {(HOT[0], HOT[1], "H")}


def test_check_leaves_the_map_as_it_was(full):
    for _ in range(3):
        assert full.check(["n_old"], [across()]) == []
    assert cells(full.check([], [across()])) == {(HOT[0], HOT[1], "H")}


# Kept and undone edits

def test_two_edits_cannot_spend_the_same_last_track():
    wires = make_map((7.0, 10.0))               # 17 of 20, one track to spare
    assert wires.check([], [across()]) == []
    wires.commit([], [across()], "edit_1")
    assert cells(wires.check([], [across()])) == {(HOT[0], HOT[1], "H")}
    wires.undo("edit_1")
    assert wires.check([], [across()]) == []


def test_undo_gives_back_the_track_of_a_destroyed_net(full):
    full.commit(["n_old"], [across()], "edit_1")

    # n_old is gone, so a second edit can free nothing by naming it
    assert cells(full.check([], [across()])) == {(HOT[0], HOT[1], "H")}
    assert cells(full.check(["n_old"], [across()])) == {(HOT[0], HOT[1], "H")}

    full.undo("edit_1")
    assert full.check(["n_old"], [across()]) == []
    assert cells(full.check([], [across()])) == {(HOT[0], HOT[1], "H")}


def test_undo_of_one_edit_keeps_the_other():
    wires = make_map((6.0, 10.0))               # 16 of 20, two tracks to spare
    wires.commit([], [across()], "edit_1")
    wires.commit([], [across()], "edit_2")
    assert cells(wires.check([], [across()])) == {(HOT[0], HOT[1], "H")}
    wires.undo("edit_1")
    assert wires.check([], [across()]) == []
    wires.commit([], [across()], "edit_3")
    assert cells(wires.check([], [across()])) == {(HOT[0], HOT[1], "H")}
