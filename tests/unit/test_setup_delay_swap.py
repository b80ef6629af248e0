"""A delay cell on a failing setup path is offered the faster configured delay cells, slowest of them first."""

import itertools
from types import SimpleNamespace

import pytest

from isonzo.changes import resize_line
from isonzo.electrical import ElectricalRepair, Fix
from isonzo.model import PlanError, Rect
from isonzo.room import Floor
from isonzo.setupfix import SetupRepair

SD1, SD2, SD3 = "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"
DELAYS = [SD1, SD2, SD3]
BUFFER = "sg13g2_buf_2"
FLOP = "sg13g2_dfrbpq_1"
# slow-corner stage delays at the path's load (ns), the buffer driving a long wire, and LEF widths (um)
STAGE = {SD1: 0.31, SD2: 0.54, SD3: 0.79, BUFFER: 0.93}
WIDTHS = {SD1: 3.84, SD2: 3.84, SD3: 4.32, BUFFER: 4.32, FLOP: 22.08}
ROW = 3.78
SITE = 0.48
VIEW = "func_slow"
CELL = "u_ing.hold_dly_7"
START = "u_ing.wr_ptr_q[2]$_DFF_PN0_"
END = "u_eg.rd_q[2]$_DFF_PN0_"
NET_IN = "u_ing.wr_ptr_q[2]"
NET_OUT = "u_ing.net_hold_7"


def path(master):
    return [{"pin": f"{START}/Q", "direction": "output", "master": FLOP, "inst": START, "net": NET_IN},
            {"pin": f"{CELL}/A", "direction": "input", "master": master, "inst": CELL, "net": NET_IN},
            {"pin": f"{CELL}/X", "direction": "output", "master": master, "inst": CELL, "net": NET_OUT},
            {"pin": f"{END}/D", "direction": "input", "master": FLOP, "inst": END, "net": NET_OUT}]


class Server:
    def __init__(self, master):
        self.master = master

    def query(self, command, *arguments, **options):
        if command == "isonzo::failing":
            return [{"pin": f"{END}/D", "slack": -0.12}]
        if command == "isonzo::worst_path":
            return {"pins": path(self.master)}
        if command == "isonzo::total_loads":
            return {net: 0.006 for net in arguments[0]}
        raise AssertionError(f"unexpected query {command}")


class Library:
    masters = {}

    def stage_delay(self, master, pin, load, corner, kinds=None):
        assert corner == "slow"
        return STAGE.get(master)

    def usable(self, master):
        return True

    def liberty_cell(self, master, corner=None):
        return None

    def width(self, master):
        return WIDTHS[master]

    def area(self, master):
        return WIDTHS[master] * ROW


def setup_repair(master, delays=DELAYS):
    rows = [{"name": f"ROW_{i}", "x": 0.0, "y": round(i * ROW, 4), "site_width": SITE, "site_height": ROW,
             "count": 600, "orient": "R0" if i % 2 == 0 else "MX"} for i in range(9)]
    box = Rect(100 * SITE, 4 * ROW, 100 * SITE + WIDTHS[master], 5 * ROW)
    serial = itertools.count(1)
    calls = []
    context = SimpleNamespace(
        config=SimpleNamespace(cells=SimpleNamespace(delays=list(delays), buffers=[BUFFER])),
        library=Library(), slow_corner="slow", first_view=VIEW, view_corner={VIEW: "slow"}, grid=None,
        floor=Floor(rows, [{"name": CELL, "master": master, "box": box, "fill": False}], [], [], radius=40.0),
        pool=SimpleNamespace(servers={VIEW: Server(master)}, call_all=calls.append),
        serial=lambda: next(serial), is_dont_touch_instance=lambda name: False,
        instance=lambda name: {"master": master if name == CELL else FLOP,
                               "box": [box.x0, box.y0, box.x1, box.y1], "orient": "R0", "dont_touch": False},
        instance_nets=lambda name: [NET_IN, NET_OUT])
    context.electrical = ElectricalRepair(context)
    repair = SetupRepair(context)

    # the other kinds of move answer with their name, so that only the delay swaps plan anything here
    for name in ("swap", "remove_buffer", "upsize", "rebuffer", "isolate"):
        setattr(repair, name, lambda first, *rest, name=name: (name, first["inst"] if isinstance(first, dict)
                                                               else first))
    repair.downsizes = lambda net, on_path: iter([lambda: ("downsize", net)])
    return repair


def moves(repair):
    """Every move of one ranking, planned: delay swaps as fixes, the others as (kind, object)."""
    found = []
    for move, _endpoints in repair.ranked_moves(VIEW):
        try:
            found.append(move())
        except PlanError as error:
            found.append(("refused", error.detail))
    return found


def swaps(found):
    return [fix for fix in found if isinstance(fix, Fix)]


def swapped_to(found):
    return [fix.cells[0][1] for fix in swaps(found)]


@pytest.mark.parametrize("master, expected", [
    (SD3, [SD2, SD1]),
    (SD2, [SD1]),
    (SD1, []),
])
def test_faster_delay_cells_slowest_first_and_never_slower(master, expected):
    repair = setup_repair(master)
    assert repair.faster_delays(path(master)[2]) == expected
    assert swapped_to(moves(setup_repair(master))) == expected


def test_only_configured_delay_cells_are_offered():
    # sd2 is faster than sd3 but is not in the run's delay list
    assert swapped_to(moves(setup_repair(SD3, delays=[SD1, SD3]))) == [SD1]
    # the list's order does not set the order of the trials
    assert swapped_to(moves(setup_repair(SD3, delays=[SD1, SD3, SD2]))) == [SD2, SD1]


@pytest.mark.parametrize("master, delays", [
    (BUFFER, DELAYS),      # not a delay cell at all
    (SD3, [SD1, SD2]),     # a delay cell, but not one that the run's list names
])
def test_cell_outside_the_delay_list_gets_no_delay_swap(master, delays):
    found = moves(setup_repair(master, delays))
    assert swaps(found) == []
    assert ("upsize", CELL) in found


def test_fix_is_a_resize_line_for_the_instance():
    found = swaps(moves(setup_repair(SD3)))
    assert len(found) == 2
    for fix, faster in zip(found, [SD2, SD1]):
        assert fix.kind == "setup"
        assert fix.cells == [(CELL, faster)]
        assert fix.resized == 1 and fix.added == 0 and fix.removed == 0
        assert fix.lines == [resize_line(CELL, faster)]
        assert fix.area == pytest.approx((WIDTHS[faster] - WIDTHS[SD3]) * ROW)


def test_delay_swaps_come_after_upsizing_and_before_rebuffering():
    found = moves(setup_repair(SD3))
    kinds = [item if isinstance(item, tuple) else ("delay", item.cells[0][0]) for item in found]
    mine = [kind for kind, instance in kinds if instance == CELL]
    assert mine.index("upsize") < mine.index("delay") < mine.index("rebuffer")
    assert all(kind != "refused" for kind, _ in kinds)


def test_each_instance_and_master_is_tried_once():
    repair = setup_repair(SD3)
    first = swapped_to(moves(repair))
    assert first == [SD2, SD1]

    # the next pass ranks the same path again, and both swaps are refused
    again = moves(repair)
    assert swaps(again) == []
    refused = [detail for kind, detail in (item for item in again if isinstance(item, tuple)) if kind == "refused"]
    assert sorted(refused) == sorted(f"{CELL} to {faster} was tried" for faster in (SD2, SD1))

    item = dict(path(SD3)[2])
    with pytest.raises(PlanError, match="was tried"):
        repair.swap_delay(CELL, item, SD2)
