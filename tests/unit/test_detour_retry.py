"""Retries and undos of detoured nets in the routing step."""

import json
import math
import re
import shutil
import subprocess
from dataclasses import fields
from pathlib import Path
from types import SimpleNamespace

import numpy as np
import pytest

from isonzo import coordinator
from isonzo.changes import (ChangeList, ChangeListError, insert_cell_line, parse_retry, parse_undo, read_changes,
                            retry_line, undo_line)
from isonzo.config import Room, Route, Trees, load_config
from isonzo.congestion import adjustments
from isonzo.detour import (along, capacity_use, cascade, caused, forcing_cells, reroute_cap, reroute_fit,
                           reserved_sites, retry_box, round_edits, start_lengths, undo_for)
from isonzo.report import RoundRecord
from isonzo.route import Detour, NetList, RouteResult, RouteSettings, model_usage
from isonzo.wiremap import WireMap

# Global-routing cells of 15 Metal2 pitches on a side
CELL = 7.2
COLUMNS, ROWS = 6, 5
DIE = (COLUMNS * CELL, ROWS * CELL)
METAL3_PITCH = 0.42
METAL3_TRACKS = CELL / METAL3_PITCH

RATIO = 3.0
MIN_UM = 200.0


def middle(index):
    return (index + 0.5) * CELL


def row_wire(row, first, last, layer="Metal3"):
    """A centre line along a row, from the middle of one cell to the middle of another."""
    return [middle(first), middle(row), middle(last), middle(row), layer]


def column_wire(column, first, last, layer="Metal2"):
    return [middle(column), middle(first), middle(column), middle(last), layer]


def grid(value=0.0):
    return [[float(value)] * COLUMNS for _ in range(ROWS)]


def array(rows):
    return np.asarray(rows, dtype=float)


def as_set(value):
    """The named nets or cells of an edit, whatever collection holds them."""
    if value is None:
        return set()
    if isinstance(value, str):
        return {value}
    return set(value)


# Capacity model: the measured use less the destroyed nets

def test_destroyed_net_leaves_the_use_of_the_cells_it_crosses():
    usage = {"Metal3": grid(4.0), "Metal2": grid(4.0)}
    wires = {"n_old": [row_wire(1, 1, 3)], "n_kept": [row_wire(2, 0, 5)]}
    model = capacity_use(usage, wires, {"n_old"}, CELL, COLUMNS, ROWS)

    expected = array(grid(4.0))
    expected[1, 1:4] = [3.5, 3.0, 3.5]
    assert array(model["Metal3"]) == pytest.approx(expected)
    assert array(model["Metal2"]) == pytest.approx(array(grid(4.0)))


def test_every_destroyed_net_on_every_layer_is_taken_off():
    usage = {"Metal3": grid(4.0), "Metal2": grid(4.0)}
    wires = {"n_a": [row_wire(0, 0, 2), column_wire(2, 0, 3)],
             "n_b": [row_wire(4, 3, 5)],
             "n_kept": [column_wire(5, 0, 4)]}
    model = capacity_use(usage, wires, ["n_a", "n_b"], CELL, COLUMNS, ROWS)

    metal3 = array(grid(4.0))
    metal3[0, 0:3] = [3.5, 3.0, 3.5]
    metal3[4, 3:6] = [3.5, 3.0, 3.5]
    metal2 = array(grid(4.0))
    metal2[0:4, 2] = [3.5, 3.0, 3.0, 3.5]
    assert array(model["Metal3"]) == pytest.approx(metal3)
    assert array(model["Metal2"]) == pytest.approx(metal2)


def test_use_never_falls_below_zero():
    usage = {"Metal3": grid(0.2)}
    model = capacity_use(usage, {"n_old": [row_wire(1, 0, 5)]}, {"n_old"}, CELL, COLUMNS, ROWS)
    assert array(model["Metal3"]).min() == pytest.approx(0.0)
    assert array(model["Metal3"])[1] == pytest.approx([0.0] * COLUMNS)
    assert array(model["Metal3"])[0] == pytest.approx([0.2] * COLUMNS)


def test_nothing_destroyed_or_only_new_nets_leaves_the_measured_use():
    usage = {"Metal3": grid(3.0), "Metal2": grid(1.0)}
    wires = {"n_old": [row_wire(1, 1, 3)]}
    for destroyed in (set(), {"isonzo_net_1_1"}):
        model = capacity_use(usage, wires, destroyed, CELL, COLUMNS, ROWS)
        assert array(model["Metal3"]) == pytest.approx(array(usage["Metal3"]))
        assert array(model["Metal2"]) == pytest.approx(array(usage["Metal2"]))


def crowded_row():
    # Row 1 holds ten parallel wires of n_old from the middle of column 1 to the middle of column 3, and a track
    # and a half of other nets in each of those cells
    usage = grid()
    usage[1][1:4] = [6.5, 11.0, 6.5]
    wires = {"n_old": [row_wire(1, 1, 3) for _ in range(10)]}
    return {"Metal3": usage}, wires


def regions_in(regions, column, row):
    x, y = middle(column), middle(row)
    return [value for x0, y0, x1, y1, _layer, value in regions if x0 < x < x1 and y0 < y < y1]


def test_router_adjustments_leave_out_the_destroyed_nets():
    usage, wires = crowded_row()
    model = capacity_use(usage, wires, {"n_old"}, CELL, COLUMNS, ROWS)

    def regions_of(use):
        return adjustments({"Metal3": (CELL, COLUMNS, ROWS, [list(map(float, row)) for row in use])},
                           {"Metal3": METAL3_PITCH}, {}, DIE)

    # the measured use would hide 11 of 17.14 tracks in column 2, the model only one
    measured = regions_of(usage["Metal3"])
    assert regions_in(measured, 2, 1) == [pytest.approx(0.65)]
    assert regions_in(measured, 1, 1) == [pytest.approx(0.4)]

    modelled = regions_of(model["Metal3"])
    for column in (1, 2, 3):
        assert regions_in(modelled, column, 1) == [pytest.approx(0.1)], column
    assert regions_in(modelled, 0, 1) == [] and regions_in(modelled, 4, 1) == []
    assert all(value == pytest.approx(0.1) for *_box, value in modelled)


def test_wire_map_holds_the_router_model_after_the_edits_that_destroy_nets():
    layers = {"Metal3": "H", "Metal2": "V"}
    capacity = {"Metal3": 17.0, "Metal2": 15.0}
    usage = {"Metal3": grid(6.0), "Metal2": grid(5.0)}
    usage["Metal3"][2] = [9.0, 12.0, 12.0, 12.0, 12.0, 9.0]
    wires = {"n_a": [row_wire(2, 0, 5), column_wire(1, 0, 4)],
             "n_b": [row_wire(2, 1, 4), row_wire(2, 1, 4)],
             "n_kept": [row_wire(2, 0, 5), column_wire(4, 0, 4)]}

    wire_map = WireMap(CELL, COLUMNS, ROWS, layers, {name: array(use) for name, use in usage.items()},
                       {name: np.full((ROWS, COLUMNS), value) for name, value in capacity.items()}, 0.9)
    wire_map.route_use({net: [tuple(wire) for wire in shapes] for net, shapes in wires.items()})
    wire_map.commit(["n_a"], [], "edit_1")
    wire_map.commit(["n_b"], [], "edit_2")

    model = capacity_use(usage, wires, {"n_a", "n_b"}, CELL, COLUMNS, ROWS)
    for row in range(ROWS):
        for column in range(COLUMNS):
            assert wire_map.ratio(row, column, "H") == pytest.approx(
                array(model["Metal3"])[row, column] / capacity["Metal3"]), (row, column)
            assert wire_map.ratio(row, column, "V") == pytest.approx(
                array(model["Metal2"])[row, column] / capacity["Metal2"]), (row, column)

    # planned wires go on top of the model
    planned = (middle(0), middle(3), middle(2), middle(3))
    wire_map.commit([], [planned], "edit_3")
    assert wire_map.ratio(3, 1, "H") == pytest.approx((array(model["Metal3"])[3, 1] + 1.0) / capacity["Metal3"])


# Detours caused by the round

def test_start_length_sums_the_centre_lines():
    wires = {"n_a": [[0.0, 10.0, 100.0, 10.0, "Metal3"], [100.0, 10.0, 100.0, 60.0, "Metal2"]],
             "n_b": [[5.0, 5.0, 5.0, 25.5, "Metal4"]]}
    assert start_lengths(wires) == pytest.approx({"n_a": 150.0, "n_b": 20.5})


def test_new_net_and_a_long_reroute_are_caused_but_a_port_behind_a_macro_is_not():
    detours = [Detour("_0843_", 2009.0, 216.0), Detour("out_data[30]", 626.0, 182.0),
               Detour("isonzo_net_1_4", 900.0, 150.0)]
    start = {"_0843_": 230.0, "out_data[30]": 543.0}
    assert [detour.net for detour in caused(detours, start, MIN_UM)] == ["_0843_", "isonzo_net_1_4"]


def test_caused_keeps_the_given_order():
    detours = [Detour("n_z", 700.0, 100.0), Detour("n_a", 1500.0, 100.0), Detour("n_m", 900.0, 100.0)]
    assert [detour.net for detour in caused(detours, {}, MIN_UM)] == ["n_z", "n_a", "n_m"]
    assert caused([], {"n_a": 10.0}, MIN_UM) == []


@pytest.mark.parametrize("guide, start, expected", [
    (225.0, 10.0, True),
    (300.0, 200.0, False),       # half again the start, but only 100 um beyond it
    (600.0, 400.0, False),       # 200 um beyond, but exactly half again
    (600.001, 400.0, True),
    (210.0, 10.0, True),         # exceeds the start by exactly the minimum
    (209.99, 10.0, False),
    (2000.0, 1000.0, True),      # twice the start: the first pktbuf start's net18053 after a resize
    (626.0, 543.0, False),       # CI's out_data[30], about its start length
])
def test_caused_needs_both_the_growth_and_the_excess_over_the_start(guide, start, expected):
    found = caused([Detour("u_sched.sel_bcast", guide, 60.0)], {"u_sched.sel_bcast": start}, MIN_UM)
    assert bool(found) is expected


# Retries: the box loses the model's adjustments

def test_retry_box_grows_the_pin_box_by_one_cell():
    assert retry_box((20.0, 30.0, 50.0, 40.0), CELL, (100.0, 100.0)) == pytest.approx((12.8, 22.8, 57.2, 47.2))


def test_retry_box_is_cut_to_the_die():
    assert retry_box((3.0, 2.0, 95.0, 97.0), CELL, (100.0, 100.0)) == pytest.approx((0.0, 0.0, 100.0, 100.0))
    assert retry_box((10.0, 5.0, 40.0, 9.0), CELL, (45.0, 12.0)) == pytest.approx((2.8, 0.0, 45.0, 12.0))


def test_retry_box_gets_no_region_adjustment():
    use = [[5.0] * COLUMNS for _ in range(ROWS)]
    usage = {"Metal3": (CELL, COLUMNS, ROWS, use)}
    everywhere = adjustments(usage, {"Metal3": METAL3_PITCH}, {}, DIE)
    assert regions_in(everywhere, 1, 1) and regions_in(everywhere, 4, 3)

    box = (CELL, 0.0, 3 * CELL, 2 * CELL)
    eased = adjustments(usage, {"Metal3": METAL3_PITCH}, {}, DIE, eased=[box])
    for row in (0, 1):
        for column in (1, 2):
            assert regions_in(eased, column, row) == [], (row, column)
    for row in range(ROWS):
        assert regions_in(eased, 5, row) == [pytest.approx(0.3)], row
    for x0, y0, x1, y1, _layer, _value in eased:
        overlap = max(0.0, min(x1, box[2]) - max(x0, box[0])) * max(0.0, min(y1, box[3]) - max(y0, box[1]))
        assert overlap == pytest.approx(0.0)


@pytest.mark.xfail(strict=True, reason="congestion.adjustments eases every cell that a retry box touches, so a box "
                   "whose edge lies on a cell edge also frees the next row or column of its region adjustments")
def test_cells_that_a_retry_box_only_touches_keep_their_adjustment():
    # the box covers exactly the cell in row 1, column 1; its edges lie on the next cells' edges
    use = [[5.0] * COLUMNS for _ in range(ROWS)]
    usage = {"Metal3": (CELL, COLUMNS, ROWS, use)}
    eased = adjustments(usage, {"Metal3": METAL3_PITCH}, {}, DIE, eased=[(CELL, CELL, 2 * CELL, 2 * CELL)])
    assert regions_in(eased, 1, 1) == []
    for row, column in ((0, 1), (1, 0), (1, 2), (2, 1), (2, 2), (0, 0)):
        assert regions_in(eased, column, row) == [pytest.approx(0.3)], (row, column)


def test_without_a_retry_box_every_cell_keeps_its_adjustment():
    use = [[5.0] * COLUMNS for _ in range(ROWS)]
    usage = {"Metal3": (CELL, COLUMNS, ROWS, use)}
    plain = adjustments(usage, {"Metal3": METAL3_PITCH}, {}, DIE)
    assert adjustments(usage, {"Metal3": METAL3_PITCH}, {}, DIE, eased=()) == plain


# Retries: forcing cells

ROOM = 20.0


def by_direction(horizontal, vertical=None):
    use = {"H": np.zeros((ROWS, COLUMNS)), "V": np.zeros((ROWS, COLUMNS))}
    for (row, column), value in horizontal.items():
        use["H"][row, column] = value
    for (row, column), value in (vertical or {}).items():
        use["V"][row, column] = value
    room = {"H": np.full((ROWS, COLUMNS), ROOM), "V": np.full((ROWS, COLUMNS), ROOM)}
    return use, room


def pin_box(first, last):
    """The box between the middles of two cells, each given as (row, column)."""
    (row_a, column_a), (row_b, column_b) = first, last
    return (middle(min(column_a, column_b)), middle(min(row_a, row_b)),
            middle(max(column_a, column_b)), middle(max(row_a, row_b)))


def plain(found):
    return [(int(row), int(column), direction, pytest.approx(ratio)) for row, column, direction, ratio in found]


def test_forcing_cells_of_a_net_along_a_row():
    use, room = by_direction(
        {(2, 2): 19.0,          # in the box
         (1, 0): 19.0,          # one row and one column outside, as full
         (1, 4): 18.0,          # one column past the last, at the limit
         (3, 0): 17.8,          # below the limit
         (2, 5): 20.0,          # two columns past the last
         (4, 2): 20.0},         # two rows past
        vertical={(2, 2): 20.0, (2, 3): 20.0})
    found = forcing_cells(use, room, CELL, pin_box((2, 1), (2, 3)), 0.9)
    assert plain(found) == [(1, 0, "H", 0.95), (2, 2, "H", 0.95), (1, 4, "H", 0.9)]


def test_forcing_cells_of_a_net_along_a_column_are_vertical():
    use, room = by_direction({(2, 2): 20.0}, vertical={(2, 2): 19.0, (0, 3): 18.5, (4, 2): 19.5})
    found = forcing_cells(use, room, CELL, pin_box((1, 2), (3, 2)), 0.9)
    assert plain(found) == [(4, 2, "V", 0.975), (2, 2, "V", 0.95), (0, 3, "V", 0.925)]


def test_forcing_cells_of_a_diagonal_net_take_both_directions():
    use, room = by_direction({(2, 2): 19.0, (1, 1): 18.0}, vertical={(2, 2): 19.0, (3, 3): 19.6})
    found = forcing_cells(use, room, CELL, pin_box((1, 1), (3, 3)), 0.9)
    assert plain(found) == [(3, 3, "V", 0.98), (2, 2, "H", 0.95), (2, 2, "V", 0.95), (1, 1, "H", 0.9)]


def test_pins_in_one_cell_need_no_direction():
    use, room = by_direction({(2, 2): 20.0, (2, 1): 20.0}, vertical={(2, 2): 20.0, (1, 2): 20.0})
    box = (middle(2) - 2.0, middle(2) - 1.0, middle(2) + 1.5, middle(2) + 2.0)
    assert list(forcing_cells(use, room, CELL, box, 0.9)) == []


def test_forcing_cells_stop_at_the_grid_edge():
    use, room = by_direction({(0, 0): 19.0, (1, 3): 19.0, (2, 1): 20.0})
    found = forcing_cells(use, room, CELL, pin_box((0, 0), (0, 2)), 0.9)
    assert plain(found) == [(0, 0, "H", 0.95), (1, 3, "H", 0.95)]


def test_no_full_cell_gives_no_forcing_cell():
    use, room = by_direction({(2, 2): 17.0})
    assert list(forcing_cells(use, room, CELL, pin_box((2, 1), (2, 3)), 0.9)) == []


# Retries: the untouched nets routed along

FORCING = [(2, 2, "H", 0.95), (2, 3, "H", 0.92)]


def row_run(row, first, last):
    return [middle(first), middle(row), middle(last), middle(row), "H"]


def test_nets_through_the_forcing_cells_come_longest_run_first():
    wires = {
        "n_long": [row_run(2, 0, 5)],                     # two whole cells
        "n_short": [row_run(2, 2, 4)],                    # half of one, all of the other
        "m_tie": [row_run(2, 2, 4)],
        "n_one": [row_run(2, 1, 2)],                      # half a cell
        "n_vertical": [[middle(2), middle(0), middle(2), middle(4), "V"]],
        "n_elsewhere": [row_run(0, 0, 5)],
        "n_destroyed": [row_run(2, 0, 5)],
        "clk_eg": [row_run(2, 0, 5)],
    }
    found = along(wires, FORCING, CELL, {"n_destroyed", "clk_eg"})
    assert list(found) == ["n_long", "m_tie", "n_short", "n_one"]


def test_runs_of_one_net_add_up():
    wires = {"n_split": [row_run(2, 1, 2), row_run(2, 3, 4)], "n_half": [row_run(2, 2, 4)]}
    # n_split: half of each forcing cell; n_half: half of one and all of the other
    assert list(along(wires, FORCING, CELL, set())) == ["n_half", "n_split"]


def test_at_most_sixteen_nets_go_along():
    wires = {f"n_{index:02d}": [row_run(2, 0, 5)] for index in range(20)}
    assert list(along(wires, FORCING, CELL, set())) == [f"n_{index:02d}" for index in range(16)]
    assert list(along(wires, FORCING, CELL, set(), count=3)) == ["n_00", "n_01", "n_02"]


def test_no_forcing_cell_sends_no_net_along():
    wires = {"n_long": [row_run(2, 0, 5)]}
    assert list(along(wires, [], CELL, set())) == []


def test_retry_frees_the_forcing_cell_for_the_router():
    # _0843_ runs along row 2; the cell at column 2 is full of an untouched net's wires
    usage = {"Metal3": grid(2.0)}
    usage["Metal3"][2][2] = 16.0
    wires = {"n_untouched": [row_wire(2, 0, 5) for _ in range(12)], "n_destroyed": [row_wire(0, 0, 5)]}
    destroyed = {"n_destroyed", "_0843_"}

    before = capacity_use(usage, wires, destroyed, CELL, COLUMNS, ROWS)
    use, room = {"H": array(before["Metal3"]), "V": np.zeros((ROWS, COLUMNS))}, {
        "H": np.full((ROWS, COLUMNS), 17.0), "V": np.full((ROWS, COLUMNS), 15.0)}
    pins = pin_box((2, 1), (2, 3))
    forcing = forcing_cells(use, room, CELL, pins, 0.9)
    assert plain(forcing) == [(2, 2, "H", 16.0 / 17.0)]

    routed_along = list(along({net: [shape[:4] + ["H"] for shape in shapes] for net, shapes in wires.items()},
                              forcing, CELL, destroyed))
    assert routed_along == ["n_untouched"]

    after = capacity_use(usage, wires, destroyed | set(routed_along), CELL, COLUMNS, ROWS)
    assert array(after["Metal3"])[2, 2] == pytest.approx(4.0)

    box = retry_box(pins, CELL, DIE)
    regions = adjustments({"Metal3": (CELL, COLUMNS, ROWS, [list(map(float, row)) for row in before["Metal3"]])},
                          {"Metal3": METAL3_PITCH}, {}, DIE, eased=[box])
    assert regions_in(regions, 2, 2) == []


# Undo: the round's edits

def insert(name, master, net_in, net_out, x, y, loads, orient="R0"):
    return f"isonzo::insert_cell {name} {master} {net_in} {net_out} {x} {y} {orient} {{{' '.join(loads)}}}"


ROUND = [
    "isonzo::retry _0843_ 12.8 22.8 57.2 47.2 {n_along}",
    "isonzo::undo 3",
    "isonzo::remove_fill 10.08 22.68 12.0 26.46",
    insert("isonzo_1_1", "sg13g2_buf_2", "n_a", "isonzo_net_1_1", 10.08, 22.68, ["u_l1/A", "u_l2/A", "rst_n"]),
    "isonzo::resize u_drv sg13g2_buf_4",
    "isonzo::move_loads isonzo_net_1_1 {u_l3/A}",
    "isonzo::resize u_l3 sg13g2_nand2_2",
    "isonzo::swap_pins u_other A B",
    "isonzo::remove_fill 40.0 3.78 44.0 7.56",
    "isonzo::resize isonzo_1_1 sg13g2_buf_4 40.32 3.78 MX",
    "isonzo::remove_cell u_old_buf",
]

TOUCHED = {1: {"n_a", "isonzo_net_1_1"}, 2: {"n_drv_in", "n_drv_out"}, 3: {"isonzo_net_1_1", "n_l3_old"},
           4: {"n_l3_a", "n_l3_b", "n_l3_y"}, 5: {"n_other_a", "n_other_b"}, 6: {"n_a", "isonzo_net_1_1"},
           7: {"n_old_in", "n_old_out"}}


def test_edits_are_the_lines_other_than_fill_retry_and_undo():
    edits = round_edits(ROUND)
    assert [edit.index for edit in edits] == [1, 2, 3, 4, 5, 6, 7]
    assert [edit.line for edit in edits] == [line for line in ROUND
                                             if not line.startswith(("isonzo::retry", "isonzo::undo",
                                                                     "isonzo::remove_fill"))]


def test_edit_record_has_the_named_fields():
    edit = round_edits(ROUND)[0]
    for name in ("index", "line", "command", "cells", "nets", "creates", "transaction", "touched"):
        assert hasattr(edit, name), name


def test_cells_of_each_kind_of_edit():
    cells = {edit.index: as_set(edit.cells) for edit in round_edits(ROUND)}
    # a port among the loads is no instance
    assert cells == {1: {"isonzo_1_1", "u_l1", "u_l2"}, 2: {"u_drv"}, 3: {"u_l3"}, 4: {"u_l3"}, 5: {"u_other"},
                     6: {"isonzo_1_1"}, 7: {"u_old_buf"}}


def test_named_and_created_nets():
    edits = {edit.index: edit for edit in round_edits(ROUND)}
    assert as_set(edits[1].nets) == {"n_a", "isonzo_net_1_1"}
    assert as_set(edits[3].nets) == {"isonzo_net_1_1"}
    assert all(not as_set(edits[index].nets) for index in (2, 4, 5, 6, 7))
    assert as_set(edits[1].creates) == {"isonzo_net_1_1"}
    assert all(not as_set(edits[index].creates) for index in range(2, 8))


def test_cells_of_names_that_tcl_quotes():
    line = insert_cell_line("isonzo_2_4", "sg13g2_buf_4", "u_port[1].u_fifo.read_bin[0]", "isonzo_net_2_4", 51.36,
                            18.9, "R0", ["u_port[1].u_mux_7/S", "u_a$b/D", "out_data[30]"])
    [edit] = round_edits([line])
    assert as_set(edit.cells) == {"isonzo_2_4", "u_port[1].u_mux_7", "u_a$b"}
    assert as_set(edit.nets) == {"u_port[1].u_fifo.read_bin[0]", "isonzo_net_2_4"}
    assert as_set(edit.creates) == {"isonzo_net_2_4"}


def test_transactions_and_touched_nets_are_carried():
    edits = {edit.index: edit for edit in round_edits(ROUND, {2: 5, 4: 5}, TOUCHED)}
    assert edits[2].transaction == edits[4].transaction
    alone = [edits[index].transaction for index in (1, 3, 5, 6, 7)]
    assert len(set(alone)) == 5 and edits[2].transaction not in alone
    assert {index: as_set(edit.touched) for index, edit in edits.items()} == TOUCHED


# Undo: the cascade

def test_cascade_takes_later_edits_on_the_same_cells_and_created_nets():
    edits = round_edits(ROUND, None, TOUCHED)
    # 3 moves a load onto the net that 1 created, 4 resizes the load that 3 moved, 6 resizes the buffer of 1
    assert list(cascade(edits, 1)) == [1, 3, 4, 6]
    assert list(cascade(edits, 3)) == [3, 4]
    assert list(cascade(edits, 2)) == [2]
    assert list(cascade(edits, 7)) == [7]


def test_earlier_edits_on_the_same_cells_stay():
    edits = round_edits(ROUND, None, TOUCHED)
    # 6 resizes the buffer that 1 placed, and 4 the load that 3 moved
    assert list(cascade(edits, 6)) == [6]
    assert list(cascade(edits, 4)) == [4]


def test_cascade_takes_the_whole_transaction():
    lines = ["isonzo::resize u_a sg13g2_nand2_2",
             "isonzo::swap_pins u_a A B",
             "isonzo::resize u_far sg13g2_buf_4",
             "isonzo::resize u_far2 sg13g2_buf_4",
             "isonzo::resize u_far sg13g2_buf_8"]
    edits = round_edits(lines, {1: 1, 2: 2, 3: 2, 4: 3, 5: 4})
    assert list(cascade(edits, 1)) == [1, 2, 3, 5]
    assert list(cascade(edits, 3)) == [2, 3, 5]
    assert list(cascade(edits, 4)) == [4]


def test_a_fix_with_one_companion_cell_is_no_rebuild():
    lines = [insert("isonzo_1_1", "sg13g2_buf_2", "n_a", "isonzo_net_1_1", 10.08, 22.68, ["u_l1/A"]),
             "isonzo::resize u_drv sg13g2_buf_4"]
    edits = round_edits(lines, {1: 1, 2: 1})
    assert list(cascade(edits, 2)) == [1, 2]


def rebuild_round():
    # edits 2 and 3 rebuild a subtree of n_root: a buffer for two leaves, and one above it
    lines = [insert("isonzo_1_1", "sg13g2_buf_2", "n_a", "isonzo_net_1_1", 10.08, 22.68, ["u_x/A"]),
             insert("isonzo_1_2", "sg13g2_buf_2", "n_root", "isonzo_net_1_2", 35.0, 7.56, ["u_x/B", "u_y/A"]),
             insert("isonzo_1_3", "sg13g2_buf_4", "n_root", "isonzo_net_1_3", 30.0, 7.56, ["isonzo_1_2/A"]),
             "isonzo::resize u_z sg13g2_buf_4",
             "isonzo::move_loads isonzo_net_1_2 {u_w/A}"]
    transactions = {1: 1, 2: 2, 3: 2, 4: 3, 5: 4}
    touched = {1: {"n_a", "isonzo_net_1_1"}, 2: {"n_root", "isonzo_net_1_2", "n_x_b", "n_y"},
               3: {"n_root", "isonzo_net_1_2", "isonzo_net_1_3"}, 4: {"n_z_in", "n_z_out"},
               5: {"isonzo_net_1_2", "n_w"}}
    return round_edits(lines, transactions, touched)


def test_rebuild_is_never_undone():
    edits = rebuild_round()
    assert cascade(edits, 2) is None
    assert cascade(edits, 3) is None
    # the single buffer meets the rebuild at u_x, so undoing it would undo the rebuild too
    assert cascade(edits, 1) is None
    assert list(cascade(edits, 4)) == [4]


def test_net_that_a_rebuild_created_is_not_undone():
    edits = rebuild_round()
    # the move is later than the rebuild and meets no edit after it
    assert list(cascade(edits, 5)) == [5]
    assert sorted(undo_for(edits, "n_w")) == [5]
    assert undo_for(edits, "isonzo_net_1_2") is None


def test_separate_insertions_are_no_rebuild():
    lines = [insert("isonzo_1_1", "sg13g2_buf_2", "n_a", "isonzo_net_1_1", 10.08, 22.68, ["u_l1/A"]),
             insert("isonzo_1_2", "sg13g2_dlygate4sd3_1", "n_b", "isonzo_net_1_2", 20.0, 3.78, ["u_ff/D"])]
    edits = round_edits(lines)
    assert list(cascade(edits, 1)) == [1]
    assert list(cascade(edits, 2)) == [2]


def test_undo_of_a_net_is_the_union_of_its_edits_cascades():
    edits = round_edits(ROUND, None, TOUCHED)
    assert sorted(undo_for(edits, "isonzo_net_1_1")) == [1, 3, 4, 6]
    assert sorted(undo_for(edits, "n_drv_out")) == [2]
    assert sorted(undo_for(edits, "n_l3_old")) == [3, 4]


def test_undo_of_an_untouched_net_is_none():
    edits = round_edits(ROUND, None, TOUCHED)
    assert undo_for(edits, "n_nobody") is None
    assert undo_for(rebuild_round(), "n_root") is None


# Undo: reserved sites

SIZES = {"sg13g2_buf_2": (1.92, 3.78), "sg13g2_buf_4": (2.88, 3.78), "sg13g2_buf_8": (5.76, 3.78),
         "sg13g2_nand2_2": (2.4, 3.78)}
ORIGINS = {"u_drv": (50.0, 3.78), "u_l3": (70.08, 11.34), "isonzo_1_1": (10.08, 22.68), "u_other": (5.0, 3.78),
           "u_old_buf": (90.0, 3.78)}


def boxes(found):
    return sorted(tuple(round(value, 6) for value in box) for box in found)


def test_reserved_sites_of_each_undone_edit():
    edits = round_edits(ROUND, None, TOUCHED)
    found = reserved_sites(edits, [1, 2, 3, 4, 5, 6, 7], SIZES, ORIGINS)
    assert boxes(found) == boxes([
        (10.08, 22.68, 12.0, 26.46),         # the new buffer at X, Y
        (50.0, 3.78, 52.88, 7.56),           # resize in place, new master at the origin
        (70.08, 11.34, 72.48, 15.12),
        (40.32, 3.78, 43.2, 7.56),           # moving resize, new master at X, Y
    ])


def test_only_undone_edits_reserve_sites():
    edits = round_edits(ROUND, None, TOUCHED)
    assert boxes(reserved_sites(edits, [2], SIZES, ORIGINS)) == boxes([(50.0, 3.78, 52.88, 7.56)])
    assert list(reserved_sites(edits, [3, 5, 7], SIZES, ORIGINS)) == []
    assert list(reserved_sites(edits, [], SIZES, ORIGINS)) == []


def test_undo_of_a_net_reserves_the_sites_of_its_cascade():
    edits = round_edits(ROUND, None, TOUCHED)
    undone = undo_for(edits, "isonzo_net_1_1")
    assert boxes(reserved_sites(edits, undone, SIZES, ORIGINS)) == boxes([
        (10.08, 22.68, 12.0, 26.46), (70.08, 11.34, 72.48, 15.12), (40.32, 3.78, 43.2, 7.56)])


# Change-list lines

NETS = ["_0843_", "u_port[1].u_fifo.read_bin[0]", "u_a$b", "u_x\\y"]


def test_retry_line_reads_back():
    line = retry_line("u_port[1].u_fifo.read_bin[0]", (12.8, 22.8, 57.2, 47.2), NETS)
    assert line.startswith("isonzo::retry ") and "\n" not in line
    retry = parse_retry(line)
    assert retry.net == "u_port[1].u_fifo.read_bin[0]"
    assert tuple(retry.box) == pytest.approx((12.8, 22.8, 57.2, 47.2))
    assert list(retry.nets) == NETS


def test_retry_without_nets_along():
    line = retry_line("_0843_", (0.0, 0.0, 100.0, 36.0), [])
    retry = parse_retry(line)
    assert (retry.net, list(retry.nets)) == ("_0843_", [])
    assert tuple(retry.box) == pytest.approx((0.0, 0.0, 100.0, 36.0))


def test_undo_line_reads_back():
    assert undo_line(7) == "isonzo::undo 7"
    assert parse_undo("isonzo::undo 7") == 7
    assert parse_undo(undo_line(12)) == 12


@pytest.mark.parametrize("line", [
    "isonzo::retry _0843_ 1 2 3 {n_a}",
    "isonzo::retry _0843_ 1 2 3 x {n_a}",
    "isonzo::retry _0843_ 1 2 3 4",
    "isonzo::retry _0843_ 1 2 3 4 {n_a",
    "isonzo::retry _0843_ 1 2 3 4 {n_a} n_b",
    "isonzo::retry",
    "isonzo::undo 3",
    "isonzo::resize u_drv sg13g2_buf_4",
    "",
])
def test_malformed_retry_is_refused(line):
    with pytest.raises(ChangeListError):
        parse_retry(line)


@pytest.mark.parametrize("line", [
    "isonzo::undo",
    "isonzo::undo x",
    "isonzo::undo 2.5",
    "isonzo::undo 3 4",
    "isonzo::undo {3",
    "isonzo::retry _0843_ 1 2 3 4 {}",
    "isonzo::remove_cell u_old_buf",
    "",
])
def test_malformed_undo_is_refused(line):
    with pytest.raises(ChangeListError):
        parse_undo(line)


TCL_RECORDER = r"""
namespace eval isonzo {}
foreach name {start round_begin round_end remove_fill insert_cell remove_cell resize move_loads swap_pins retry undo} {
    proc isonzo::$name args [format {
        puts "call %s"
        foreach word $args { puts "arg [binary encode hex [encoding convertto utf-8 $word]]" }
    } $name]
}
source [lindex $argv 0]
foreach item [lindex $argv 1] { puts "item [binary encode hex [encoding convertto utf-8 $item]]" }
"""


def sourced(tmp_path, path, listed=""):
    """Sources a change list in tclsh with recording procedures; returns the calls and the words of a list."""
    tclsh = shutil.which("tclsh")
    assert tclsh, "tclsh is needed to source the change list"
    recorder = tmp_path / "recorder.tcl"
    recorder.write_text(TCL_RECORDER)
    output = subprocess.run([tclsh, str(recorder), str(path), listed], capture_output=True, text=True,
                            check=True).stdout
    calls, items = [], []
    for line in output.splitlines():
        kind, value = line.split(" ", 1) if " " in line else (line, "")
        if kind == "call":
            calls.append((value, []))
        elif kind == "arg":
            calls[-1][1].append(bytes.fromhex(value).decode())
        else:
            items.append(bytes.fromhex(value).decode())
    return calls, items


@pytest.fixture
def start_db(tmp_path):
    path = tmp_path / "start.odb"
    path.write_bytes(b"start database of the detour tests\n" * 50)
    return path


def written(path, lines):
    """A change list of one round, laid out as the specification gives it."""
    text = ["# generated by isonzo", "isonzo::start " + "0" * 64, "isonzo::round_begin 1", *lines,
            "isonzo::round_end 1"]
    path.write_text("\n".join(text) + "\n")


def test_retry_and_undo_lines_source_as_tcl(tmp_path):
    path = tmp_path / "changes.tcl"
    lines = [retry_line("u_port[1].u_fifo.read_bin[0]", (12.8, 22.8, 57.2, 47.2), NETS), undo_line(2),
             "isonzo::resize u_drv sg13g2_buf_4", "isonzo::swap_pins u_and A B"]
    written(path, lines)
    calls, _ = sourced(tmp_path, path)
    assert [name for name, _ in calls] == ["start", "round_begin", "retry", "undo", "resize", "swap_pins",
                                           "round_end"]
    arguments = calls[2][1]
    assert len(arguments) == 6
    assert arguments[0] == "u_port[1].u_fifo.read_bin[0]"
    assert [float(value) for value in arguments[1:5]] == pytest.approx([12.8, 22.8, 57.2, 47.2])
    _, items = sourced(tmp_path, path, arguments[5])
    assert items == NETS
    assert calls[3][1] == ["2"]


def test_retry_and_undo_lines_come_back_from_the_change_list(tmp_path):
    path = tmp_path / "changes.tcl"
    retry = retry_line("_0843_", (12.8, 22.8, 57.2, 47.2), ["n_along", "u_port[1].u_fifo.read_bin[0]"])
    lines = [retry, undo_line(1), undo_line(3)] + ROUND[2:]
    written(path, lines)
    changes = read_changes(path)
    assert changes.rounds[1] == lines

    # replay takes the decision from the line, not from a new route
    assert parse_retry(changes.rounds[1][0]) == parse_retry(retry)
    assert [parse_undo(line) for line in changes.rounds[1][1:3]] == [1, 3]

    # the numbers of the edits do not move with the decision lines
    assert [edit.line for edit in round_edits(changes.rounds[1])] == [edit.line for edit in round_edits(ROUND)]


RESIZE = "isonzo::resize u_drv sg13g2_buf_4"


@pytest.mark.parametrize("good, bad", [
    (["isonzo::undo 1", RESIZE], [RESIZE, "isonzo::undo 1"]),
    (["isonzo::retry _0843_ 0 0 36 36 {n_along}", RESIZE], [RESIZE, "isonzo::retry _0843_ 0 0 36 36 {n_along}"]),
    (["isonzo::undo 1", RESIZE], ["isonzo::undo x", RESIZE]),
    (["isonzo::retry _0843_ 0 0 36 36 {n_along}", RESIZE], ["isonzo::retry _0843_ 0 0 36 {n_along}", RESIZE]),
], ids=["undo_after_an_edit", "retry_after_an_edit", "bad_undo", "bad_retry"])
def test_reader_refuses_misplaced_or_malformed_decisions(tmp_path, good, bad):
    path = tmp_path / "changes.tcl"
    written(path, good)
    assert read_changes(path).rounds[1] == good
    written(path, bad)
    with pytest.raises(ChangeListError):
        read_changes(path)


# add_decisions is the writer's own way in for decision lines. The order that it gives must be the one that the
# change list keeps: after round_begin, the retries as decided, then the undo lines by rising edit number.

def decided_round(path):
    changes = ChangeList(path, "0" * 64)
    changes.round_begin(1)
    for line in ROUND[2:]:
        changes.add(line)
    changes.round_end(1)
    return changes


def test_decisions_go_before_the_round_edits_in_order(tmp_path):
    path = tmp_path / "changes.tcl"
    changes = decided_round(path)
    retries = [retry_line("n_b", (0.0, 0.0, 36.0, 36.0), ["n_along"]), retry_line("n_a", (7.2, 7.2, 21.6, 21.6), [])]
    changes.add_decisions(1, [undo_line(6), retries[0], undo_line(1), retries[1], undo_line(3)])
    changes.close()
    assert read_changes(path).rounds[1] == retries + [undo_line(1), undo_line(3), undo_line(6)] + ROUND[2:]


def test_decision_lines_survive_the_cut_after_the_best_round(tmp_path):
    path = tmp_path / "changes.tcl"
    changes = decided_round(path)
    decisions = [retry_line("_0843_", (0.0, 0.0, 36.0, 36.0), ["n_along"]), undo_line(1)]
    changes.add_decisions(1, decisions)
    changes.round_begin(2)
    changes.add("isonzo::resize u_other sg13g2_buf_8")
    changes.round_end(2)
    changes.cut_after_round(1)
    changes.close()
    assert read_changes(path).rounds == {1: decisions + ROUND[2:]}


# Reroute cost

RUN_L = [(917, 467.0), (54, 295.0)]


def test_fit_of_run_l():
    fixed, per_net = reroute_fit(RUN_L)
    assert round(fixed) == 284
    assert round(per_net, 2) == pytest.approx(0.20)
    assert fixed + 917 * per_net == pytest.approx(467.0)
    assert fixed + 54 * per_net == pytest.approx(295.0)


def test_fit_is_least_squares_over_every_round():
    assert reroute_fit([(0, 280.0), (100, 300.0), (1000, 480.0)]) == pytest.approx((280.0, 0.2))
    assert reroute_fit([(0, 0.0), (1, 1.0), (2, 1.0)]) == pytest.approx((1.0 / 6.0, 0.5))
    assert reroute_fit([(2, 1.0), (0, 0.0), (1, 1.0)]) == pytest.approx((1.0 / 6.0, 0.5))


def test_cap_from_the_specification_figures():
    cap = reroute_cap(284.0, 0.20, 600.0)
    assert cap == 1580 and isinstance(cap, int)


@pytest.mark.parametrize("fixed, per_net, budget, expected", [
    (280.0, 0.3, 600.0, 1066),          # 1,066.7 nets
    (600.0, 0.2, 600.0, 0),
    (700.0, 0.2, 600.0, 0),             # never below zero
    (284.0, 0.2, 284.1, 0),
])
def test_cap_is_the_whole_nets_that_the_budget_takes(fixed, per_net, budget, expected):
    assert reroute_cap(fixed, per_net, budget) == expected


def test_rebuild_cap_lies_within_what_run_l_left():
    cap = reroute_cap(*reroute_fit(RUN_L), 600.0)
    assert 1580 <= cap <= 1590
    assert Trees().reroute_cap == 200
    assert Trees().reroute_cap <= cap - 917


# Room limit

def test_default_congestion_limit_lies_below_what_the_adjustments_can_hide():
    # tracks per 7.2 um cell on the kit, with the flow's layer adjustments
    route = Route()
    pitch = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
    direction = {"Metal2": "V", "Metal3": "H", "Metal4": "V", "Metal5": "H"}
    limits = {}
    for wanted in ("V", "H"):
        layers = [layer for layer in pitch if direction[layer] == wanted]
        tracks = {layer: CELL / pitch[layer] for layer in layers}
        capacity = sum(math.floor(tracks[layer] + 1e-9) * (1 - route.layer_adjustments[layer]) for layer in layers)
        hidden = sum(0.05 * tracks[layer] for layer in layers)
        limits[wanted] = 1 - hidden / capacity
    assert limits["V"] == pytest.approx(1 - 1.5 / 18.0)
    assert limits["H"] == pytest.approx(1 - 0.05 * 2 * 7.2 / 0.42 / 22.95)
    router = math.floor(min(limits.values()) * 100) / 100
    assert router == pytest.approx(0.91)
    assert Room().congestion_limit <= router


# Round record

def test_round_record_carries_retries_undos_and_rerouted_nets():
    names = {field.name for field in fields(RoundRecord)}
    assert {"retries", "undos", "detours", "rerouted_nets"} <= names
    record = RoundRecord(round=1, retries=[{"net": "_0843_"}], undos=[{"net": "n_a", "edits": [1, 3]}],
                         rerouted_nets=917)
    assert record.retries[0]["net"] == "_0843_" and record.undos[0]["edits"] == [1, 3]
    assert record.rerouted_nets == 917


# Replay of the decision lines in the change-list procedures

ECO_HARNESS = r"""
source [lindex $argv 0]
# every edit that runs reaches the database first, and there is none here
foreach name {block find_inst find_net find_master lookup_inst lookup_net} {
    proc isonzo::$name args { error "database" }
}
set stream [open [lindex $argv 1]]
foreach line [split [read $stream] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    if {[catch {uplevel #0 $line} message]} {
        puts [expr {$message eq "database" ? "ran" : "error"}]
    } else {
        puts "skipped"
    }
}
"""


def eco_outcomes(tmp_path, lines):
    """Sources lines after the change-list procedures in tclsh; returns, line by line, whether the line reached
    the database ("ran"), returned without it ("skipped") or failed otherwise ("error")."""
    tclsh = shutil.which("tclsh")
    assert tclsh, "tclsh is needed to source the change-list procedures"
    eco = Path(__file__).resolve().parents[2] / "isonzo" / "tcl" / "eco.tcl"
    assert eco.exists(), eco
    harness = tmp_path / "harness.tcl"
    harness.write_text(ECO_HARNESS)
    source = tmp_path / "lines.tcl"
    source.write_text("\n".join(lines) + "\n")
    done = subprocess.run([tclsh, str(harness), str(eco), str(source)], capture_output=True, text=True, timeout=60)
    assert done.returncode == 0, done.stderr
    return done.stdout.split()


def test_undone_edit_and_its_fill_line_do_not_run_in_replay(tmp_path):
    lines = (["isonzo::round_begin 1", "isonzo::retry _0843_ 12.8 22.8 57.2 47.2 {n_along}", "isonzo::undo 1",
              "isonzo::undo 3"] + ROUND[2:7] + ["isonzo::round_end 1"])
    # ROUND[2:7]: the fill of edit 1, edit 1 (undone), 2, 3 (undone) and 4
    assert eco_outcomes(tmp_path, lines) == ["skipped", "skipped", "skipped", "skipped",
                                             "skipped", "skipped", "ran", "skipped", "ran", "skipped"]


def test_kept_edit_keeps_its_fill_line(tmp_path):
    lines = ["isonzo::round_begin 1", "isonzo::undo 2"] + ROUND[2:5] + ["isonzo::round_end 1"]
    assert eco_outcomes(tmp_path, lines) == ["skipped", "skipped", "ran", "ran", "skipped", "skipped"]


def test_undo_after_the_first_edit_fails_in_replay(tmp_path):
    lines = ["isonzo::round_begin 1", "isonzo::undo 1", "isonzo::resize u_drv sg13g2_buf_4",
             "isonzo::resize u_other sg13g2_buf_4", "isonzo::undo 2", "isonzo::round_end 1"]
    assert eco_outcomes(tmp_path, lines) == ["skipped", "skipped", "skipped", "ran", "error", "skipped"]


def test_undo_lines_hold_for_their_own_round_only(tmp_path):
    lines = ["isonzo::round_begin 1", "isonzo::undo 1", "isonzo::resize u_drv sg13g2_buf_4", "isonzo::round_end 1",
             "isonzo::round_begin 2", "isonzo::resize u_drv sg13g2_buf_8", "isonzo::round_end 2"]
    assert eco_outcomes(tmp_path, lines) == ["skipped", "skipped", "skipped", "skipped", "skipped", "ran",
                                             "skipped"]


# The model that the router gets

def wires_file(path, usage, nets):
    layers = [{"name": "Metal2", "direction": "V", "pitch": 0.48}, {"name": "Metal3", "direction": "H",
                                                                     "pitch": METAL3_PITCH}]
    index = {layer["name"]: number for number, layer in enumerate(layers)}
    data = {"cell_um": CELL, "columns": COLUMNS, "rows": ROWS, "die": list(DIE), "layers": layers,
            "usage": {"Metal2": grid(), "Metal3": usage},
            "nets": {net: [wire[:4] + [index[wire[4]]] for wire in shapes] for net, shapes in nets.items()}}
    path.write_text(json.dumps(data))
    return path


ADJUSTMENT = re.compile(r"^set_global_routing_region_adjustment \{(\S+) (\S+) (\S+) (\S+)\} -layer (\S+) "
                        r"-adjustment (\S+)$")


def router_regions(path):
    regions = []
    for line in path.read_text().splitlines():
        if line.strip():
            match = ADJUSTMENT.match(line)
            assert match, line
            *box, layer, value = match.groups()
            regions.append((*map(float, box), layer, float(value)))
    return regions


def test_router_gets_the_measured_use_less_the_destroyed_and_retried_nets(tmp_path):
    usage, wires = crowded_row()
    wires["n_along"] = [row_wire(3, 0, 5)] * 8
    usage["Metal3"][3] = [4.0, 8.0, 8.0, 8.0, 8.0, 4.0]
    path = wires_file(tmp_path / "wires.json", usage["Metal3"], wires)
    settings = RouteSettings(layer_adjustments={"Metal3": 0.15})

    # 0.15 and 11 of 17.14 tracks, and 0.15 and 8
    out = tmp_path / "usage.tcl"
    model_usage(path, [], [], settings, out)
    measured = router_regions(out)
    assert regions_in(measured, 2, 1) == [pytest.approx(0.8)]
    assert regions_in(measured, 2, 3) == [pytest.approx(0.65)]

    # n_old destroyed by the round's edits, n_along routed along by a retry
    model_usage(path, ["n_old", "n_along", "isonzo_net_1_1"], [], settings, out)
    modelled = router_regions(out)
    for column in range(COLUMNS):
        assert regions_in(modelled, column, 3) == [], column
    for column in (1, 2, 3):
        assert regions_in(modelled, column, 1) == [pytest.approx(0.25)], column


def test_router_gets_no_adjustment_in_a_retry_box(tmp_path):
    usage, wires = crowded_row()
    path = wires_file(tmp_path / "wires.json", usage["Metal3"], wires)
    out = tmp_path / "usage.tcl"
    box = retry_box(pin_box((1, 2), (1, 2)), CELL, DIE)
    model_usage(path, [], [box], RouteSettings(layer_adjustments={"Metal3": 0.5}), out)
    assert regions_in(router_regions(out), 2, 1) == []
    assert all(value <= 0.9 for *_box, _layer, value in router_regions(out))


def test_destroyed_nets_include_those_that_retries_route_along():
    nets = NetList(touched=["n_a", "isonzo_net_1_1"], retry_nets=["n_along", "n_a"], edit_nets={}, fixed=set(),
                   masters={}, origins={})
    assert sorted(nets.destroyed) == ["isonzo_net_1_1", "n_a", "n_along"]


# The routing step's decisions, with its OpenROAD sessions replaced
#
# The sessions are stood in for by functions that answer as the specification says the sessions do: the net list
# session runs every edit that no undo line names, and the global route gives the lengths that a case sets.

FLOW_EDITS = ["isonzo::remove_fill 10.08 22.68 12.0 26.46",
              insert("isonzo_1_1", "sg13g2_buf_2", "n_a", "isonzo_net_1_1", 10.08, 22.68, ["u_l1/A", "u_l2/A"]),
              "isonzo::resize u_drv sg13g2_buf_4"]
FLOW_TOUCHED = {1: ["n_a", "isonzo_net_1_1"], 2: ["u_drv_in", "u_drv_out"]}
FLOW_PINS = {"n_a": pin_box((1, 1), (1, 3)), "isonzo_net_1_1": pin_box((1, 1), (1, 2)),
             "out_data[30]": pin_box((4, 0), (4, 5)), "u_drv_out": pin_box((3, 4), (3, 5)),
             "n_full": pin_box((1, 0), (1, 5))}


class Sessions:
    def __init__(self, lengths, markers=()):
        self.lengths = list(lengths)
        self.markers = list(markers)
        self.routes, self.models, self.lists = [], [], []

    def net_list(self, start_db, lines, out_dir, settings, name="round", openroad="openroad", timeout=3600):
        undone = {parse_undo(line) for line in lines if line.startswith("isonzo::undo ")}
        retried = [net for line in lines if line.startswith("isonzo::retry ") for net in parse_retry(line).nets]
        edit_nets = {edit: list(nets) for edit, nets in FLOW_TOUCHED.items() if edit not in undone}
        touched = list(dict.fromkeys(net for nets in edit_nets.values() for net in nets))
        self.lists.append(list(lines))
        return NetList(touched=touched, retry_nets=retried, edit_nets=edit_nets, fixed={"clk_eg"},
                       masters=dict(SIZES), origins=dict(ORIGINS))

    def model_usage(self, wires, destroyed, eased, settings, path):
        self.models.append((sorted(destroyed), [tuple(box) for box in eased]))
        Path(path).write_text("\n")
        return 0

    def route_round(self, start_db, lines, folder, settings, name="round", openroad="openroad", timeout=7200,
                    usage=None, probe=False, reserved=()):
        self.routes.append({"lines": list(lines), "probe": probe, "reserved": boxes(reserved)})
        lengths = self.lengths.pop(0)
        markers = 0 if probe or not self.markers else self.markers.pop(0)
        return RouteResult(db=None if probe else Path(folder) / "final.odb", verilog=None, def_file=None,
                           markers=markers, retries=0, retried_nets=[], touched_nets=[], antenna_nets=0,
                           antenna_after=0, routed=not probe, placement_error="", times={}, seconds=0.0,
                           log=Path(folder) / "route.log", lengths=lengths,
                           boxes={net: FLOW_PINS[net] for net in lengths}, drc=Path(folder) / "drc.rpt")


def flow_wires(path):
    # n_a's start route is short; the output port's own start route is already long
    nets = {"n_a": [row_wire(1, 1, 3)], "u_drv_out": [row_wire(3, 4, 5)],
            "out_data[30]": [[0.0, middle(4), 543.0, middle(4), "Metal3"]],
            "n_full": [row_wire(1, 0, 5)] * 3, "clk_eg": [row_wire(1, 0, 5)]}
    return wires_file(path, grid(), nets)


def flow_map():
    usage = {"Metal3": np.full((ROWS, COLUMNS), 4.0), "Metal2": np.full((ROWS, COLUMNS), 4.0)}
    usage["Metal3"][1, 2] = 16.0
    capacity = {"Metal3": np.full((ROWS, COLUMNS), 17.0), "Metal2": np.full((ROWS, COLUMNS), 15.0)}
    return WireMap(CELL, COLUMNS, ROWS, {"Metal3": "H", "Metal2": "V"}, usage, capacity, 0.9)


def flow(tmp_path, monkeypatch, lengths, markers=(), replay_lines=None):
    sessions = Sessions(lengths, markers)
    monkeypatch.setattr(coordinator, "net_list", sessions.net_list)
    monkeypatch.setattr(coordinator, "model_usage", sessions.model_usage)
    monkeypatch.setattr(coordinator, "route_round", sessions.route_round)
    monkeypatch.setattr(coordinator, "marker_nets", lambda report: ["u_drv_out", "n_full"])
    config = load_config(flow_config(tmp_path), check_files=False)
    folder = tmp_path / "round1"
    folder.mkdir(exist_ok=True)
    wires = flow_wires(folder / "wires.json")
    step = coordinator.RoutingStep(config, tmp_path / "start.odb", folder, 1, "openroad",
                                   RouteSettings.from_config(config), wires)
    if replay_lines is not None:
        return step.run(list(replay_lines), None), sessions, None

    changes = ChangeList(tmp_path / "changes.tcl", "0" * 64)
    changes.round_begin(1)
    changes.add_all(FLOW_EDITS)
    changes.round_end(1)
    logged = []
    run = SimpleNamespace(config=config, context=SimpleNamespace(wires=flow_map(), round=1),
                          round_transactions=[[SimpleNamespace(lines=FLOW_EDITS[:2], kind="electrical",
                                                               target="u_l1/A")],
                                              [SimpleNamespace(lines=FLOW_EDITS[2:], kind="setup",
                                                               target="u_cap/D")]],
                          changes=changes, write_decision=lambda tag, record: logged.append((tag, record)))
    decide = coordinator.RoutingDecisions(run, 1)
    lines = ["isonzo::round_begin 1"] + FLOW_EDITS + ["isonzo::round_end 1"]
    result = step.run(lines, decide)
    changes.close()
    return result, sessions, (logged, read_changes(tmp_path / "changes.tcl"))


def flow_config(folder):
    path = folder / "run.toml"
    path.write_text("""
[design]
db = "design/6_final.odb"
netlist = "design/6_final.v"
top = "pktbuf"

[[corner]]
name = "slow"
role = "slow"
liberty = ["lib/slow.lib"]

[[corner]]
name = "fast"
role = "fast"
liberty = ["lib/fast.lib"]

[[mode]]
name = "func"
sdc = "sdc/func.sdc"

[extraction]
rules = "rcx/patterns.rules"
tech_lef = "lef/tech.lef"
""")
    return path


# first pass: n_a caused (700 um against a start of 14.4 um), the port inherent (626 um against 543 um)
FIRST = {"n_a": (700.0, 20.0), "isonzo_net_1_1": (30.0, 10.0), "out_data[30]": (626.0, 182.0),
         "u_drv_out": (8.0, 7.0)}
FIXED = {"n_a": (30.0, 20.0), "isonzo_net_1_1": (30.0, 10.0), "out_data[30]": (626.0, 182.0),
         "u_drv_out": (8.0, 7.0), "n_full": (40.0, 36.0)}
STAYS = dict(FIXED, n_a=(690.0, 20.0))
RETRY_BOX = retry_box(FLOW_PINS["n_a"], CELL, DIE)


def commands(lines):
    return [line.split()[0].removeprefix("isonzo::") for line in lines]


def test_caused_detour_is_retried_once_with_its_box_and_forcing_nets(tmp_path, monkeypatch):
    result, sessions, (logged, changes) = flow(tmp_path, monkeypatch, [FIRST, FIXED, FIXED])
    assert [route["probe"] for route in sessions.routes] == [True, True, False]

    [retry] = [parse_retry(line) for line in result.lines if line.startswith("isonzo::retry ")]
    assert retry.net == "n_a"
    assert tuple(retry.box) == pytest.approx(RETRY_BOX)
    assert list(retry.nets) == ["n_full"]

    # the second pass and the final session route with the retry's box eased and its nets destroyed
    for destroyed, eased in sessions.models[1:]:
        assert [tuple(box) for box in eased] == [pytest.approx(RETRY_BOX)]
        assert "n_full" in destroyed
    assert sessions.models[0][1] == []
    assert result.undone == []
    assert commands(changes.rounds[1]) == ["retry", "remove_fill", "insert_cell", "resize"]

    [(tag, record)] = [item for item in logged if item[0] == "retry"]
    assert record["net"] == "n_a" and record["after_um"] == pytest.approx(30.0)


def test_detour_that_stays_undoes_its_edit_and_reserves_its_sites(tmp_path, monkeypatch):
    # first pass, second pass, the check pass after the undo and the final session
    result, sessions, (logged, changes) = flow(tmp_path, monkeypatch, [FIRST, STAYS, STAYS, STAYS])
    assert [route["probe"] for route in sessions.routes] == [True, True, True, False]
    assert result.undone == [1]
    assert commands(result.lines) == ["round_begin", "retry", "undo", "remove_fill", "insert_cell", "resize",
                                      "round_end"]
    assert changes.rounds[1] == result.lines[1:-1]

    final = sessions.routes[-1]
    assert final["probe"] is False
    assert final["reserved"] == boxes([(10.08, 22.68, 12.0, 26.46)])
    assert "isonzo_net_1_1" not in sessions.models[-1][0]

    [(tag, record)] = [item for item in logged if item[0] == "undo"]
    assert record["net"] == "n_a" and record["cause"] == "detour" and record["edits"] == [1]
    assert boxes(record["reserved"]) == boxes([(10.08, 22.68, 12.0, 26.46)])


def test_inherent_detour_is_neither_retried_nor_undone(tmp_path, monkeypatch):
    first = dict(FIRST, n_a=(30.0, 20.0))
    result, sessions, _ = flow(tmp_path, monkeypatch, [first, first])
    assert [route["probe"] for route in sessions.routes] == [True, False]
    assert not [line for line in result.lines if line.startswith(("isonzo::retry", "isonzo::undo"))]


def test_markers_on_a_touched_net_undo_its_edit_and_route_once_more(tmp_path, monkeypatch):
    result, sessions, (logged, _) = flow(tmp_path, monkeypatch, [FIRST, FIXED, FIXED, FIXED], markers=[3, 0])
    assert [route["probe"] for route in sessions.routes] == [True, True, False, False]
    assert result.undone == [2]
    assert not any(line.startswith("isonzo::undo") for line in sessions.routes[2]["lines"])
    assert "isonzo::undo 2" in sessions.routes[3]["lines"]
    assert sessions.routes[3]["reserved"] == boxes([(50.0, 3.78, 52.88, 7.56)])
    [(tag, record)] = [item for item in logged if item[0] == "undo"]
    assert record["net"] == "u_drv_out" and record["cause"] == "markers" and record["edits"] == [2]
    assert record["guide_um"] is None and record["spread_um"] is None
    assert record["targets"] and boxes(record["reserved"]) == boxes([(50.0, 3.78, 52.88, 7.56)])


def test_replay_routes_with_the_written_lines_and_decides_nothing(tmp_path, monkeypatch):
    result, sessions, _ = flow(tmp_path, monkeypatch, [FIRST, STAYS, STAYS, STAYS])
    run_final = sessions.routes[-1]

    replayed, again, _ = flow(tmp_path, monkeypatch, [STAYS], replay_lines=result.lines)
    assert [route["probe"] for route in again.routes] == [False]
    assert again.routes[0]["lines"] == run_final["lines"]
    assert again.routes[0]["reserved"] == run_final["reserved"]
    assert again.models == sessions.models[-1:]
    assert replayed.undone == [1]
