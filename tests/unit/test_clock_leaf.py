"""A clock leaf buffer over its load bound gets a larger driver or split loads before clock_net."""

import copy
import time
from pathlib import Path
from types import SimpleNamespace

import pytest

from isonzo.changes import ChangeList
from isonzo.config import Cells, Guard
from isonzo.coordinator import Context, RepairRun, judge
from isonzo.electrical import CellLibrary, ElectricalRepair
from isonzo.liberty import Cell, Library, LibrarySet, Pin
from isonzo.model import PlanError
from isonzo.room import Floor

from sg13g2_cells import AREA_WIDTH, LIBERTY, ROW_HEIGHT, SITE_WIDTH, WIRE

VIEWS = ("func_slow", "func_fast", "div_slow", "div_fast")
CORNERS = ("slow", "fast")
SIZES = (1, 2, 4, 8, 16)
NET = "clknet_leaf_3"
DRIVER = "u_ckbuf"
FLOPS = 16
# sg13g2_dfrbp_1: pin CLK at the slow corner (pF) and the cell width (um)
CLOCK_PIN_PF = 0.0026139
FLOP_WIDTH = 13.92
# wire from a split's driver to each new buffer (pF)
STUB_PF = 0.01
ROWS = [{"name": f"ROW_{i}", "x": 0.0, "y": round(i * ROW_HEIGHT, 4), "site_width": SITE_WIDTH,
         "site_height": ROW_HEIGHT, "count": 420, "orient": "R0" if i % 2 == 0 else "MX"} for i in range(20)]


# Buffers of the kit, pin capacitance and load limit only

def buffer(size, corner):
    input_cap, max_cap = LIBERTY[(f"buf_{size}", corner)][:2]
    return Cell(f"sg13g2_buf_{size}", area=AREA_WIDTH[f"buf_{size}"][0], footprint="buf",
                pins={"A": Pin("A", direction="input", capacitance=input_cap),
                      "X": Pin("X", direction="output", max_capacitance=max_cap, function="A")})


def limit(master, corner):
    return LIBERTY[(master[len("sg13g2_"):], corner)][1]


def input_cap(master, corner="slow"):
    return LIBERTY[(master[len("sg13g2_"):], corner)][0]


LIBRARIES = {corner: LibrarySet([Library(f"sg13g2_stdcell_{corner}", Path(f"sg13g2_stdcell_{corner}.lib"),
                                         cells={f"sg13g2_buf_{size}": buffer(size, corner) for size in SIZES})])
             for corner in CORNERS}
MASTERS = {f"sg13g2_buf_{size}": {"width": AREA_WIDTH[f"buf_{size}"][1], "height": ROW_HEIGHT, "block": False}
           for size in SIZES}
CONFIG = SimpleNamespace(
    guard=Guard(), cells=Cells(),
    corners=[SimpleNamespace(name=corner, role=corner) for corner in CORNERS],
    views=[SimpleNamespace(name=view, corner=SimpleNamespace(name=view.split("_")[1], role=view.split("_")[1]))
           for view in VIEWS])
LIBRARY = CellLibrary(CONFIG, MASTERS, LIBRARIES)


def flop_place(k):
    return 24.0 + 38.4 * (k // 4), (2 + 4 * (k % 4)) * ROW_HEIGHT


# Stand-in for the four view servers

class ClockLeaf:
    """A clock leaf driven by DRIVER into FLOPS flops. Each net's load is the sum of its pins and of the
    leaf's wire, shared out by flop, and is the same at both corners. resize_wns_cost is the div_slow WNS
    that a resized leaf costs (its earlier edge at the capturing flops), and split_hold the func_fast hold
    slack that a split leaves at r_0/D."""

    def __init__(self, master="sg13g2_buf_2", load=0.7, held_sinks=(), flops=FLOPS, held_driver=False,
                 held_net=False, resize_wns_cost=0.0, split_hold=None):
        self.start_master = master
        self.masters = {DRIVER: master}
        self.drives = {DRIVER: NET}
        self.loads = {NET: [f"r_{k}/CLK" for k in range(flops)]}
        self.places = {DRIVER: (96.0, 8 * ROW_HEIGHT)}
        self.wire = (load - flops * CLOCK_PIN_PF) / flops
        self.held_sinks = {f"r_{k}/CLK" for k in held_sinks}
        self.held_driver = held_driver
        self.held_net = held_net
        self.resize_wns_cost = resize_wns_cost
        self.split_hold = split_hold
        # every edit line sent, kept or undone, and what watch() gave at each judgement
        self.sent = []
        self.judged = []
        self.watch = lambda: None
        self.saved = None
        self.servers = {view: LeafServer(self) for view in VIEWS}
        self.stores = {}

    def begin(self):
        self.saved = copy.deepcopy((self.masters, self.drives, self.loads, self.places))

    def commit(self):
        self.saved = None

    def rollback(self, nets=()):
        self.masters, self.drives, self.loads, self.places = self.saved
        self.saved = None

    def annotate(self, estimates, wire):
        pass

    def call_all(self, command, timeout=600):
        # the guard on changed nets' loading and the hold band: nothing near a limit or disturbed here
        if command.split()[0] in ("isonzo::nets_loading", "isonzo::failing"):
            return {view: [] for view in VIEWS}
        if command.split()[0] == "isonzo::net_pins":
            return {view: {} for view in VIEWS}
        word = command.split()[0]
        if word in ("isonzo::judge", "isonzo::judge_near"):
            self.judged.append(self.watch())
            return {view: self.figures(view) for view in VIEWS}
        if word == "isonzo::net":
            return {view: self.net(command.split()[1]) for view in VIEWS}
        if word == "isonzo::transaction_nets":
            return {view: [] for view in VIEWS}
        if word == "isonzo::resize":
            _, name, master = command.split()
            self.masters[name] = master
            self.sent.append(command)
        elif word == "isonzo::insert_cell":
            head, _, tail = command.partition("{")
            _, name, master, source, output, x, y = head.split()[:7]
            moved = tail.rstrip("}").split()
            self.loads[source] = [pin for pin in self.loads[source] if pin not in moved] + [f"{name}/A"]
            self.loads[output] = moved
            self.masters[name] = master
            self.drives[name] = output
            self.places[name] = (float(x), float(y))
            self.sent.append(command)
        return {view: None for view in VIEWS}

    def load(self, net):
        total = 0.0
        for pin in self.loads[net]:
            if pin.endswith("/CLK"):
                total += CLOCK_PIN_PF + self.wire
            else:
                total += input_cap(self.masters[pin.split("/")[0]]) + STUB_PF
        return total

    def figures(self, view):
        corner = view.split("_")[1]
        electrical = []
        for name, net in sorted(self.drives.items()):
            master = self.masters[name]
            load = self.load(net)
            if load > limit(master, corner):
                electrical.append({"kind": "max_capacitance", "pin": f"{name}/X", "net": net, "master": master,
                                   "value": load, "limit": limit(master, corner)})
        hold = []
        if self.split_hold is not None and len(self.drives) > 1 and view == "func_fast":
            hold.append({"pin": "r_0/D", "slack": self.split_hold})
        wns = -0.2 if corner == "slow" else 0.05
        if view == "div_slow" and self.masters[DRIVER] != self.start_master:
            wns -= self.resize_wns_cost
        summary = {"setup_wns": wns, "setup_tns": -1.0 if corner == "slow" else 0.0, "setup_count": 10,
                   "max_slew": 0, "max_capacitance": len(electrical), "max_fanout": 0,
                   "hold_wns": min([0.0] + [item["slack"] for item in hold]),
                   "hold_tns": sum(item["slack"] for item in hold), "hold_count": len(hold)}
        return {"summary": summary, "electrical": electrical, "hold": hold}

    def net(self, name):
        assert name == NET, name
        x, y = self.places[DRIVER]
        master = self.masters[DRIVER]
        sinks = []
        for pin in self.loads[NET]:
            if not pin.endswith("/CLK"):
                continue
            fx, fy = flop_place(int(pin[2:-4]))
            sinks.append({"name": pin, "x": fx + FLOP_WIDTH / 2, "y": fy + ROW_HEIGHT / 2,
                          "dont_touch": pin in self.held_sinks, "cap": CLOCK_PIN_PF, "max_slew": 2.5074,
                          "slack": None})
        return {"dont_touch": self.held_net, "clock": True, "driver": f"{DRIVER}/X",
                "driver_x": x + MASTERS[master]["width"] / 2, "driver_y": y + ROW_HEIGHT / 2,
                "driver_master": master, "sinks": sinks, "total_capacitance": self.load(NET),
                "wire_capacitance": self.wire * len(sinks)}

    def instance(self, name):
        x, y = self.places[name]
        return {"master": self.masters[name], "box": [x, y, x + MASTERS[self.masters[name]]["width"], y + ROW_HEIGHT],
                "orient": "R0", "dont_touch": self.held_driver and name == DRIVER}

    def placed(self):
        cells = [{"name": name, "master": self.masters[name], "box": self.instance(name)["box"], "fill": False}
                 for name in self.masters]
        for k in range(FLOPS):
            x, y = flop_place(k)
            cells.append({"name": f"r_{k}", "master": "sg13g2_dfrbp_1", "box": [x, y, x + FLOP_WIDTH, y + ROW_HEIGHT],
                          "fill": False})
        return cells


class LeafServer:
    def __init__(self, design):
        self.design = design

    def query(self, procedure, *arguments, timeout=600):
        if procedure == "isonzo::insts":
            return {name: self.design.instance(name) for name in arguments[0] if name in self.design.masters}
        if procedure == "isonzo::inst_nets":
            return ["clk_root", self.design.drives[arguments[0]]]
        if procedure == "isonzo::buffer_graph":
            # the clock buffers drive clock nets, so no buffer tree is read
            return {"cells": [], "nets": []}
        raise AssertionError(f"unexpected query {procedure}")


class HoldRepair:
    """Finds no pin with setup room for the delay that an opened hold miss needs."""

    def __init__(self):
        self.asked = []

    def plan(self, failures, undone=None):
        self.asked += [(failure.view, failure.pin) for failure in failures]
        return [], [SimpleNamespace(pin=failure.pin, reason="hold_setup_conflict",
                                    detail="no pin on the path has setup room") for failure in failures]


def leaf_context(design, run=None):
    """A round's planning context on the stand-in, built the way Context builds it."""
    context = Context.__new__(Context)
    context.run = run
    context.config = CONFIG
    context.pool = design
    context.round = 1
    context.library = LIBRARY
    context.guard = Guard()
    context.corners = list(CORNERS)
    context.view_corner = {view: view.split("_")[1] for view in VIEWS}
    context.slow_views = [view for view in VIEWS if view.endswith("slow")]
    context.fast_views = [view for view in VIEWS if view.endswith("fast")]
    context.slow_corner = "slow"
    context.first_view = VIEWS[0]
    context.next_index = 1
    context._serial = 0
    context._dont_touch_instances = {}
    context._dont_touch_nets = {}
    context.floor = Floor(ROWS, design.placed(), [], [])
    context.grid = None
    context.wire = WIRE
    context.period = 5.0
    context.fanout_limit = 8
    context.port_driver = {}
    context.electrical = ElectricalRepair(context)
    return context


def violations(design):
    return [record for record in design.figures("func_slow")["electrical"] if record["pin"] == f"{DRIVER}/X"]


def planned(design):
    """The clock-net choices that the electrical repair offers for the leaf, each planned."""
    context = leaf_context(design)
    fixes = []
    for choice in context.electrical.alternatives(NET, violations(design)):
        fixes.append(choice())
        context.electrical.release(fixes[-1])
    return fixes


def resized_to(fix):
    return [line.split()[2] for line in fix.lines if line.startswith("isonzo::resize ")]


def inserted(fix):
    return [line for line in fix.lines if line.startswith("isonzo::insert_cell ")]


# Planning

def test_a_leaf_with_larger_variants_gets_resizes_then_a_split():
    design = ClockLeaf(master="sg13g2_buf_2", load=0.7)
    assert violations(design), "the leaf must start over its bound"
    fixes = planned(design)
    assert all(fix.kind == "clock" and fix.target == NET for fix in fixes)
    assert all(fix.violations == [("max_capacitance", f"{DRIVER}/X")] for fix in fixes)

    # a larger driver first
    assert resized_to(fixes[0]) and not inserted(fixes[0])
    assert all(int(master.rsplit("_", 1)[1]) > 2 for fix in fixes for master in resized_to(fix))
    assert fixes[0].resized == 1 and fixes[0].area > 0

    # then the loads split over two buffers, each flop moved exactly once
    split = fixes[-1]
    assert not resized_to(split) and len(inserted(split)) == 2
    moved = [pin for line in inserted(split) for pin in line.partition("{")[2].rstrip("}").split()]
    assert sorted(moved) == sorted(f"r_{k}/CLK" for k in range(FLOPS))
    assert all(line.split()[3] == NET for line in inserted(split))


def test_the_largest_leaf_buffer_is_split():
    # already the largest buffer of the kit
    design = ClockLeaf(master="sg13g2_buf_16", load=5.0)
    fixes = planned(design)
    assert len(fixes) == 1 and not resized_to(fixes[0]) and len(inserted(fixes[0])) == 2
    assert all(line.split()[2] in CONFIG.cells.buffers for line in inserted(fixes[0]))


def test_a_dont_touch_leaf_buffer_keeps_its_size_and_loads_split():
    design = ClockLeaf(master="sg13g2_buf_2", load=0.7, held_driver=True)
    fixes = planned(design)
    assert len(fixes) == 1 and not resized_to(fixes[0]) and len(inserted(fixes[0])) == 2


def test_dont_touch_flops_stay_on_the_leaf():
    design = ClockLeaf(master="sg13g2_buf_16", load=5.0, held_sinks=range(4, FLOPS))
    split = planned(design)[0]
    moved = [pin for line in inserted(split) for pin in line.partition("{")[2].rstrip("}").split()]
    assert sorted(moved) == [f"r_{k}/CLK" for k in range(4)]


@pytest.mark.parametrize("case", [
    dict(master="sg13g2_buf_16", load=5.0, flops=1),
    dict(master="sg13g2_buf_16", load=5.0, held_sinks=range(1, FLOPS)),
    dict(master="sg13g2_buf_2", load=0.7, held_driver=True, held_sinks=range(1, FLOPS)),
], ids=["largest_one_flop", "largest_one_movable_flop", "dont_touch_driver_one_movable_flop"])
def test_clock_net_only_when_neither_resize_nor_split_is_possible(case):
    design = ClockLeaf(**case)
    context = leaf_context(design)
    with pytest.raises(PlanError) as raised:
        context.electrical.alternatives(NET, violations(design))
    assert raised.value.reason == "clock_net"


def test_a_dont_touch_clock_net_keeps_that_reason():
    design = ClockLeaf(master="sg13g2_buf_2", load=0.7, held_net=True)
    with pytest.raises(PlanError) as raised:
        leaf_context(design).electrical.alternatives(NET, violations(design))
    assert raised.value.reason == "dont_touch"


# Through the coordinator's electrical step

def repair_run(tmp_path, design):
    run = RepairRun.__new__(RepairRun)
    run.kept_db_nets, run.hold_targeted, run.hold_low, run.loading_seen = set(), set(), {}, {}
    run.setup_record = {}
    run.config = CONFIG
    run.out = tmp_path
    run.reasons = {}
    run.macro_pins = set()
    run.hold_limit = CONFIG.guard.hold_ns / 2
    run.near = 0.9
    run.round_tns_spent = 0.0
    run.deadline, run.guard_cut = time.monotonic() + 600, None
    run.changes = ChangeList(tmp_path / "changes.tcl", "0" * 64)
    run.changes.round_begin(1)
    run.round_cells, run.round_used, run.round_trees, run.round_fixes = {}, {}, [], []
    run.kept_estimates, run.kept_nets = {}, set()
    run.round_limit = 1000.0
    (tmp_path / "round1").mkdir()
    run.context = leaf_context(design, run)
    run.electrical = run.context.electrical
    run.hold = HoldRepair()
    run.state = judge(design, run.hold_limit, run.near)
    run.start_tns = sum(run.state[view].summary["setup_tns"] for view in run.context.slow_views)
    design.judged = []
    design.watch = lambda: run.reasons.get(("net", NET), (None,))[0]
    return run


def leaf_left(run):
    return [view for view, state in run.state.items() if ("max_capacitance", f"{DRIVER}/X") in state.electrical]


def test_a_split_kept_after_both_resizes_were_refused(tmp_path):
    design = ClockLeaf(master="sg13g2_buf_2", load=0.7, resize_wns_cost=0.02)
    run = repair_run(tmp_path, design)
    run.electrical_step()

    resizes = [line for line in design.sent if line.startswith("isonzo::resize ")]
    assert resizes and all(line.split()[1] == DRIVER for line in resizes)
    assert design.sent.index(resizes[-1]) < design.sent.index(next(line for line in design.sent
                                                                    if line.startswith("isonzo::insert_cell ")))
    assert design.judged == [None] * (len(resizes) + 1)
    assert ("net", NET) not in run.reasons
    assert leaf_left(run) == []
    assert design.masters[DRIVER] == "sg13g2_buf_2" and len(design.drives) == 3
    kept = [line for line in run.changes.path.read_text().splitlines() if line.startswith("isonzo::insert_cell ")]
    assert len(kept) == 2


def test_clock_net_given_after_every_choice_was_refused(tmp_path):
    design = ClockLeaf(master="sg13g2_buf_2", load=0.7, resize_wns_cost=0.02, split_hold=-0.03)
    run = repair_run(tmp_path, design)
    run.electrical_step()

    # every choice was timed in all four views before the reason was given
    resizes = [line for line in design.sent if line.startswith("isonzo::resize ")]
    splits = [line for line in design.sent if line.startswith("isonzo::insert_cell ")]
    assert resizes and len(splits) == 2
    assert design.judged == [None] * (len(resizes) + 1)
    assert run.hold.asked == [("func_fast", "r_0/D")]

    reason, detail = run.reasons[("net", NET)]
    assert reason == "clock_net" and "rejected" in detail
    assert leaf_left(run) == list(VIEWS)
    assert design.masters == {DRIVER: "sg13g2_buf_2"} and design.drives == {DRIVER: NET}
    classified = {violation.reason for violation in run.classify(run.state)}
    assert classified == {"clock_net"}


@pytest.mark.parametrize("case", [
    dict(master="sg13g2_buf_16", load=5.0, flops=1),
    dict(master="sg13g2_buf_2", load=0.7, held_driver=True, held_sinks=range(1, FLOPS)),
], ids=["largest_one_flop", "dont_touch_driver_one_movable_flop"])
def test_clock_net_without_a_trial_when_no_choice_exists(tmp_path, case):
    design = ClockLeaf(**case)
    run = repair_run(tmp_path, design)
    run.electrical_step()
    assert design.sent == [] and design.judged == []
    assert run.reasons[("net", NET)][0] == "clock_net"


def test_a_dont_touch_clock_net_is_reported_as_dont_touch(tmp_path):
    design = ClockLeaf(master="sg13g2_buf_2", load=0.7, held_net=True)
    run = repair_run(tmp_path, design)
    run.electrical_step()
    assert design.sent == [] and design.judged == []
    assert run.reasons[("net", NET)][0] == "dont_touch"


def test_a_larger_buffer_that_fits_is_found_before_clock_net(tmp_path):
    # 1.5 pF: buf_2 (0.6 pF) and buf_4 (1.2 pF) stay over, and so do two buf_1 with 0.75 pF each
    design = ClockLeaf(master="sg13g2_buf_1", load=1.5)
    assert limit("sg13g2_buf_8", "slow") > design.load(NET) > limit("sg13g2_buf_4", "slow")
    run = repair_run(tmp_path, design)
    run.electrical_step()
    assert run.reasons.get(("net", NET), (None,))[0] != "clock_net"
    assert leaf_left(run) == []
