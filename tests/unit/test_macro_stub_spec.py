"""Electrical repair of a net driven by a macro's output pin: one buffer beside the pin first."""

import math
import tkinter
from types import SimpleNamespace

import pytest

from isonzo.config import Cells, Guard
from isonzo.coordinator import Context
from isonzo.electrical import ElectricalRepair
from isonzo.model import CellModel, PlanError, Rect
from isonzo.room import Floor

import sg13g2_cells as kit

VIEWS = ("func_slow", "func_fast", "div_slow", "div_fast")
SEARCH_RADIUS = 40.0
ROW = kit.ROW_HEIGHT
SITE = kit.SITE_WIDTH
ROWS = 30
SITES = 1000

SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
MACRO = "u_port[0].u_core.u_desc_sram"
MACRO_BOX = Rect(120.0, 16 * ROW, 320.0, ROWS * ROW)
PIN = f"{MACRO}/A_DOUT[18]"
PIN_XY = (200.0, 16 * ROW)
NET = "u_port[0].u_core.descriptor_out[18]"

# free runs of 30 sites: one just below the pin, one further down, one beside the far flop
NEAR_GAP = (15, 430)
FAR_GAP = (12, 375)
FLOP_GAP = (6, 875)
GAP_SITES = 30

FLOP_D = "u_port[0].u_core.desc_q_reg[18]$_DFF_PN0_/D"
CRC_A = "u_port[0].u_core.u_crc._1187_/A"
HELD_D = "u_port[0].u_core.desc_shadow_reg[18]$_DFF_PN0_/D"
SRAM_D = "u_port[0].u_core.u_data_sram/A_DIN[18]"

# the timer's limit per corner: the SDC's 1.0 ns at cell inputs, the Liberty's at SRAM inputs
CELL_LIMIT = {"slow": 1.0, "fast": 1.0}
SRAM_LIMIT = {"slow": 0.5952, "fast": 0.38}


def gap_box(gap):
    row, first = gap
    return Rect(first * SITE, row * ROW, (first + GAP_SITES) * SITE, (row + 1) * ROW)


def floor_rows():
    return [{"name": f"ROW_{index}", "x": 0.0, "y": round(index * ROW, 4), "site_width": SITE, "site_height": ROW,
             "count": SITES, "orient": "R0" if index % 2 == 0 else "MX"} for index in range(ROWS)]


def placed_cells(gaps):
    """Every site taken except the gaps, as long logic runs, and the macro."""
    cells = [{"name": MACRO, "master": SRAM, "box": MACRO_BOX, "fill": False}]
    for row in range(ROWS):
        edges = [0] + [edge for gap_row, first in sorted(gaps) if gap_row == row
                       for edge in (first, first + GAP_SITES)] + [SITES]
        for index in range(0, len(edges), 2):
            if edges[index] < edges[index + 1]:
                cells.append({"name": f"u_logic_{row}_{index}", "master": "sg13g2_dfrbp_1",
                              "box": Rect(edges[index] * SITE, row * ROW, edges[index + 1] * SITE, (row + 1) * ROW),
                              "fill": False})
    return cells


class Library:
    """The kit's buffers with their Liberty load limits, and the SRAM as a block. Its read output gets a plain
    linear model (not fitted to the kit's tables) held to the 64 fF limit that the views report."""

    sizes = ("buf_1", "buf_2", "buf_4", "buf_8", "buf_16")

    def __init__(self):
        self.masters = {f"sg13g2_{size}": {"width": kit.AREA_WIDTH[size][1], "height": ROW, "block": False}
                        for size in self.sizes}
        self.masters[SRAM] = {"width": MACRO_BOX.x1 - MACRO_BOX.x0, "height": MACRO_BOX.y1 - MACRO_BOX.y0,
                              "block": True}

    def model(self, master):
        size = master[len("sg13g2_"):]
        models = {}
        for corner in kit.CORNERS:
            input_cap, max_cap, d0, r, s0, k = kit.LIBERTY[(size, corner)]
            area, width = kit.AREA_WIDTH[size]
            models[corner] = CellModel(master, False, area, width, input_cap, max_cap, kit.MAX_FANOUT, (d0, r),
                                       (s0, k))
        return models

    def models(self, names):
        return [self.model(name) for name in names if name in self.masters and not self.masters[name]["block"]]

    def usable(self, master):
        return master in self.masters and not self.masters[master]["block"]

    def driver_model(self, master, pin):
        if master != SRAM:
            return {}
        return {corner: CellModel(SRAM, False, 0.0, 0.0, 0.0, 0.064, kit.MAX_FANOUT, (0.9, 3.0), (0.05, 4.0))
                for corner in kit.CORNERS}

    def liberty_cell(self, master, corner=None):
        return None

    def variants(self, master):
        return []

    def width(self, master):
        return float(self.masters[master]["width"])

    def height(self, master):
        return float(self.masters[master]["height"])

    def area(self, master):
        size = master[len("sg13g2_"):]
        return kit.AREA_WIDTH[size][0] if size in kit.AREA_WIDTH else self.width(master) * self.height(master)


class Views:
    """Answers isonzo::net for the macro's net alone: sinks are (pin, x, y, dont_touch, limits, cap)."""

    def __init__(self, sinks, load):
        self.sinks = sinks
        self.load = load
        self.servers = {}

    def call_all(self, command, timeout=600):
        assert command.startswith("isonzo::net "), command
        infos = {}
        for view in VIEWS:
            corner = view.split("_")[1]
            infos[view] = {
                "dont_touch": False, "clock": False, "driver": PIN, "driver_x": PIN_XY[0], "driver_y": PIN_XY[1],
                "driver_master": SRAM, "driver_max_capacitance": 0.064, "total_capacitance": self.load[corner],
                "wire_capacitance": self.load[corner] - sum(sink[5] for sink in self.sinks),
                "sinks": [{"name": name, "x": x, "y": y, "dont_touch": held, "cap": cap, "max_slew": limits[corner],
                           "slack": 0.4, "period": 5.0} for name, x, y, held, limits, cap in self.sinks]}
        return infos


def sink(name, x, y, held=False, limits=CELL_LIMIT):
    return name, x, y, held, limits, 0.0015


def repair(sinks, load, gaps=(NEAR_GAP, FAR_GAP, FLOP_GAP)):
    """An electrical repair on a planning context built the way Context builds it, over Views."""
    config = SimpleNamespace(guard=Guard(), cells=Cells(),
                             corners=[SimpleNamespace(name=corner, role=corner) for corner in kit.CORNERS])
    context = Context.__new__(Context)
    context.run = None
    context.config = config
    context.pool = Views(sinks, load)
    context.round = 1
    context.library = Library()
    context.guard = Guard()
    context.corners = list(kit.CORNERS)
    context.view_corner = {view: view.split("_")[1] for view in VIEWS}
    context.slow_views = [view for view in VIEWS if view.endswith("slow")]
    context.fast_views = [view for view in VIEWS if view.endswith("fast")]
    context.slow_corner = "slow"
    context.first_view = VIEWS[0]
    context.next_index = 1
    context._serial = 0
    context._dont_touch_instances = {}
    context._dont_touch_nets = {}
    context.floor = Floor(floor_rows(), placed_cells(gaps), [MACRO_BOX], [], radius=SEARCH_RADIUS)
    context.grid = None
    context.wire = kit.WIRE
    context.period = 5.0
    context.fanout_limit = kit.MAX_FANOUT
    context.port_driver = {}
    context.electrical = ElectricalRepair(context)
    return context.electrical


def records(load):
    return [{"kind": "max_capacitance", "pin": PIN, "net": NET, "master": SRAM, "value": load, "limit": 0.064}]


def inserted(fix):
    """(master, input net, x, y, moved loads) of every insert_cell line."""
    tcl = tkinter.Tcl()
    found = []
    for line in fix.lines:
        words = tcl.splitlist(line)
        if words[0] == "isonzo::insert_cell":
            found.append((words[2], words[3], float(words[5]), float(words[6]), set(tcl.splitlist(words[8]))))
    return found


def first_alternative(sinks, load, gaps=(NEAR_GAP, FAR_GAP, FLOP_GAP)):
    electrical = repair(sinks, load, gaps)
    choices = electrical.alternatives(NET, records(load["slow"]))
    return choices, choices[0]()


MOVABLE = [sink(FLOP_D, 440.0, 6.5 * ROW), sink(CRC_A, 430.0, 8.5 * ROW)]
HELD = sink(HELD_D, 150.0, 14.5 * ROW, held=True)


# the buffer and its loads

def test_one_buffer_takes_every_movable_load_and_leaves_the_held_one():
    load = {"slow": 0.109, "fast": 0.095}
    choices, fix = first_alternative(MOVABLE + [HELD], load)

    (cell,) = inserted(fix)
    master, source, _x, _y, moved = cell
    assert source == NET
    assert moved == {FLOP_D, CRC_A}
    assert HELD_D not in moved
    assert fix.added == 1 and fix.removed == 0 and fix.resized == 0
    assert [name for _, name in fix.cells] == [master]
    assert fix.area == pytest.approx(kit.AREA_WIDTH[master[len("sg13g2_"):]][0])
    # the bounded-load tree and the rest stay behind it
    assert len(choices) > 1


def test_buffer_goes_on_the_free_site_nearest_the_pin():
    _, fix = first_alternative(MOVABLE + [HELD], {"slow": 0.109, "fast": 0.095})

    ((master, _, x, y, _),) = inserted(fix)
    width = kit.AREA_WIDTH[master[len("sg13g2_"):]][1]
    centre = (x + width / 2, y + ROW / 2)
    assert math.dist(centre, PIN_XY) <= SEARCH_RADIUS
    near = gap_box(NEAR_GAP)
    assert near.x0 - 1e-6 <= x and x + width <= near.x1 + 1e-6 and y == pytest.approx(near.y0)


def test_without_a_free_site_near_the_pin_the_buffer_is_refused():
    """The only free run lies beside the far flop, well beyond the search radius of the pin."""
    electrical = repair(MOVABLE + [HELD], {"slow": 0.109, "fast": 0.095}, gaps=(FLOP_GAP,))
    choices = electrical.alternatives(NET, records(0.109))
    with pytest.raises(PlanError) as refused:
        choices[0]()
    assert refused.value.reason == "no_room"


# its size

@pytest.mark.parametrize("sinks, load, expected", [
    # buf_1 drives 109 fF within 0.27 pF and slews 0.69 ns against 0.9 ns
    (MOVABLE, {"slow": 0.109, "fast": 0.095}, "sg13g2_buf_1"),
    # an SRAM input among the loads: buf_1 slews 0.69 ns at the slow corner against 0.54 ns
    (MOVABLE + [sink(SRAM_D, 420.0, 10.5 * ROW, limits=SRAM_LIMIT)], {"slow": 0.109, "fast": 0.095}, "sg13g2_buf_2"),
    # 350 fF: over buf_1's load limit, and buf_2 slews 1.11 ns against 0.9 ns
    (MOVABLE, {"slow": 0.35, "fast": 0.30}, "sg13g2_buf_4"),
    # a limit that binds at the fast corner only: buf_1 slews 0.22 ns there against 0.18 ns
    ([sink(FLOP_D, 440.0, 6.5 * ROW, limits={"slow": 1.0, "fast": 0.2})], {"slow": 0.08, "fast": 0.08},
     "sg13g2_buf_2"),
], ids=["flop_loads", "sram_input", "over_buf_1_load", "fast_corner"])
def test_smallest_buffer_within_the_bounds_at_every_corner(sinks, load, expected):
    _, fix = first_alternative(sinks, load)
    ((master, _, _, _, moved),) = inserted(fix)
    assert moved == {name for name, *_ in sinks}
    assert master == expected
