"""A driver whose only load is an output port is resized: the smallest size that meets every bound, then the
next and the largest, each tried when the one before was rejected."""

import itertools
import re
from types import SimpleNamespace

import pytest

from isonzo.config import Guard
from isonzo.coordinator import RepairRun, ViewState
from isonzo.electrical import ElectricalRepair
from isonzo.model import CellModel, Rect
from isonzo.room import Floor

VIEWS = ("func_slow", "func_fast", "div_slow", "div_fast")
CORNER = {name: name.split("_")[1] for name in VIEWS}
SIZES = ["sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]
WIDTHS = {"sg13g2_buf_1": 3.84, "sg13g2_buf_2": 4.32, "sg13g2_buf_4": 5.76, "sg13g2_buf_8": 9.12,
          "sg13g2_buf_16": 15.36}
ROW = 3.78
SITE = 0.48
NET = "u_eg.eg_data_o[3]"
PORT = "eg_data[3]"
INSTANCE = "u_eg.u_out._412_"
DRIVER = f"{INSTANCE}/X"
ORIGIN = (200 * SITE, 4 * ROW)
LOAD = {"slow": 0.12, "fast": 0.11}
PORT_SLEW = 0.5


class Library:
    """Every size meets the net's bounds unless misses names it: {master: (corner, "cap" or "slew")}."""

    def __init__(self, misses=None):
        self.misses = dict(misses or {})
        self.masters = {name: {"width": WIDTHS[name], "height": ROW} for name in SIZES}

    def variants(self, master):
        return list(SIZES)

    def driver_model(self, master, pin):
        models = {}
        for corner in ("slow", "fast"):
            cap, slew = 1.0, (0.05, 1.0)
            miss = self.misses.get(master)
            if miss and miss[0] == corner:
                if miss[1] == "cap":
                    cap = LOAD[corner]
                else:
                    slew = (0.05, 5.0)
            models[corner] = CellModel(master, False, 0.0, WIDTHS[master], 0.0, cap, 1_000_000, (0.05, 1.0), slew)
        return models

    def liberty_cell(self, master, corner=None):
        return None

    def width(self, master):
        return WIDTHS[master]

    def area(self, master):
        return WIDTHS[master] * ROW


class Pool:
    """Answers the net query for the repair and judges resizes for the coordinator: the slew at the port
    clears only with a size in clears."""

    def __init__(self, master, clears=()):
        self.master = master
        self.clears = set(clears)
        self.servers, self.stores = {}, {}
        self.current: list[str] = []
        self.tried: list[str] = []

    def net(self):
        infos = {}
        for view in VIEWS:
            corner = CORNER[view]
            infos[view] = {"dont_touch": False, "clock": False, "driver": DRIVER, "driver_x": ORIGIN[0] + 1.0,
                           "driver_y": ORIGIN[1] + ROW / 2, "driver_master": self.master,
                           "total_capacitance": LOAD[corner],
                           "sinks": [{"name": PORT, "x": 5.0, "y": ORIGIN[1], "dont_touch": False, "cap": 0.004,
                                      "max_slew": PORT_SLEW, "slack": 0.2}]}
        return infos

    def judged(self):
        resized = [re.match(r"isonzo::resize \S+ (\S+)", line) for line in self.current]
        cleared = any(match and match.group(1) in self.clears for match in resized)
        result = {}
        for view in VIEWS:
            electrical = [] if cleared else [{"kind": "max_slew", "pin": PORT, "net": NET, "master": "",
                                              "value": 0.62, "limit": PORT_SLEW}]
            summary = {"setup_wns": -0.3, "setup_tns": -4.0, "max_slew": len(electrical), "max_capacitance": 0,
                       "max_fanout": 0, "hold_wns": 0.0, "hold_tns": 0.0, "hold_count": 0, "setup_count": 5}
            result[view] = {"summary": summary, "electrical": electrical, "hold": []}
        return result

    def begin(self):
        self.current = []

    def commit(self):
        self.current = []

    def rollback(self, nets=()):
        self.current = []

    def call_all(self, command, timeout=600):
        # the guard on changed nets' loading and the hold band: nothing near a limit or disturbed here
        if command.split()[0] in ("isonzo::nets_loading", "isonzo::failing"):
            return {view: [] for view in VIEWS}
        if command.split()[0] == "isonzo::net_pins":
            return {view: {} for view in VIEWS}
        if command.startswith("isonzo::net "):
            return self.net()
        if command.startswith("isonzo::judge"):
            return self.judged()
        if command.startswith("isonzo::resize"):
            self.tried.append(command.split()[2])
            self.current.append(command)
        elif command.startswith("isonzo::remove_fill"):
            self.current.append(command)
        elif command not in ("isonzo::transaction_nets", "isonzo::settle"):
            raise AssertionError(f"unexpected command {command}")
        return {view: [] for view in VIEWS}


def repair(master="sg13g2_buf_1", misses=None, clears=()):
    rows = [{"name": f"ROW_{i}", "x": 0.0, "y": round(i * ROW, 4), "site_width": SITE, "site_height": ROW,
             "count": 600, "orient": "R0" if i % 2 == 0 else "MX"} for i in range(9)]
    box = Rect(ORIGIN[0], ORIGIN[1], ORIGIN[0] + WIDTHS[master], ORIGIN[1] + ROW)
    floor = Floor(rows, [{"name": INSTANCE, "master": master, "box": box, "fill": False}], [], [], radius=40.0)
    serial = itertools.count(1)
    pool = Pool(master, clears)
    context = SimpleNamespace(
        config=SimpleNamespace(), library=Library(misses), pool=pool, floor=floor, guard=Guard(), grid=None,
        view_corner=CORNER, slow_views=["func_slow", "div_slow"], first_view="func_slow", fanout_limit=8,
        serial=lambda: next(serial), is_dont_touch_instance=lambda name: False,
        instance=lambda name: {"master": master, "box": [box.x0, box.y0, box.x1, box.y1], "orient": "R0",
                               "dont_touch": False} if name == INSTANCE else None,
        instance_nets=lambda name: [NET, "u_eg.eg_data_q[3]"])
    return ElectricalRepair(context)


def records():
    return [{"kind": "max_slew", "pin": PORT, "net": NET, "master": "", "value": 0.62, "limit": PORT_SLEW}]


def planned(electrical):
    """The resize that each alternative plans, in order."""
    found = []
    for choice in electrical.alternatives(NET, records()):
        fix = choice()
        (line,) = [line for line in fix.lines if line.startswith("isonzo::resize")]
        words = line.split()
        assert words[1] == INSTANCE
        assert fix.resized == 1 and fix.added == 0 and fix.violations == [("max_slew", PORT)]
        found.append(words[2])
        electrical.release(fix)
    return found


# the candidates and their order

@pytest.mark.parametrize("master, misses, expected", [
    # every larger size meets the bounds: the smallest, the next and the largest, not the one between
    ("sg13g2_buf_1", {}, ["sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_16"]),
    # buf_2 meets them at the fast corner only, buf_4 misses the slew bound at the slow corner
    ("sg13g2_buf_1", {"sg13g2_buf_2": ("slow", "cap"), "sg13g2_buf_4": ("slow", "slew")},
     ["sg13g2_buf_8", "sg13g2_buf_16"]),
    ("sg13g2_buf_1", {"sg13g2_buf_2": ("fast", "slew"), "sg13g2_buf_4": ("fast", "cap"),
                      "sg13g2_buf_8": ("slow", "cap")}, ["sg13g2_buf_16"]),
    # a smaller size is never offered, even where it meets the bounds
    ("sg13g2_buf_2", {}, ["sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]),
    ("sg13g2_buf_4", {}, ["sg13g2_buf_8", "sg13g2_buf_16"]),
])
def test_resize_candidates_in_order(master, misses, expected):
    assert planned(repair(master, misses)) == expected


def test_port_load_is_never_moved():
    electrical = repair()
    choices = electrical.alternatives(NET, records())
    # the three sizes and no tree, clone or isolation
    assert len(choices) == 3
    for choice in choices:
        fix = choice()
        assert all(line.startswith(("isonzo::resize", "isonzo::remove_fill")) for line in fix.lines)
        assert not any(PORT in line for line in fix.lines)
        electrical.release(fix)


# the coordinator tries the next size when one is rejected

def repair_run(tmp_path, electrical):
    run = RepairRun.__new__(RepairRun)
    run.kept_db_nets, run.hold_targeted, run.hold_low, run.loading_seen = set(), set(), {}, {}
    run.macro_pins = set()
    run.config = SimpleNamespace(guard=Guard(), views=[SimpleNamespace(name=name, corner=SimpleNamespace(
        role=CORNER[name])) for name in VIEWS])
    run.reasons = {}
    run.hold_limit = 0.01
    run.near = 0.8
    run.start_tns = -8.0
    run.round_tns_spent = 0.0
    run.round_limit = 1e6
    run.context = SimpleNamespace(guard=Guard(), pool=electrical.context.pool, round=1)
    run.out = tmp_path
    (tmp_path / "round1").mkdir(parents=True, exist_ok=True)
    run.changes = SimpleNamespace(add_all=lambda lines: None)
    run.round_cells, run.round_used, run.round_trees, run.round_fixes = {}, {}, [], []
    run.kept_estimates, run.kept_nets = {}, set()
    run.electrical = electrical
    run.state = {name: ViewState.parse(result) for name, result in electrical.context.pool.judged().items()}
    return run


def flush(tmp_path, clears):
    electrical = repair(clears=clears)
    run = repair_run(tmp_path, electrical)
    fix, rest = run.first_fix(NET, electrical.alternatives(NET, records()))
    run.flush_electrical([(fix, rest)])
    return run, electrical.context.pool


def test_rejected_first_size_leads_to_the_next(tmp_path):
    run, pool = flush(tmp_path, clears={"sg13g2_buf_4", "sg13g2_buf_16"})
    assert pool.tried == ["sg13g2_buf_2", "sg13g2_buf_4"]
    assert [fix.cells for fix in run.round_fixes] == [[(INSTANCE, "sg13g2_buf_4")]]
    assert ("net", NET) not in run.reasons


def test_largest_is_tried_after_the_next(tmp_path):
    run, pool = flush(tmp_path, clears={"sg13g2_buf_16"})
    assert pool.tried == ["sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_16"]
    assert [fix.cells for fix in run.round_fixes] == [[(INSTANCE, "sg13g2_buf_16")]]


def test_smallest_kept_ends_the_trials(tmp_path):
    run, pool = flush(tmp_path, clears=set(SIZES))
    assert pool.tried == ["sg13g2_buf_2"]
    assert len(run.round_fixes) == 1


def test_every_size_rejected_leaves_the_net_not_converged(tmp_path):
    run, pool = flush(tmp_path, clears=())
    assert pool.tried == ["sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_16"]
    assert run.round_fixes == []
    reason, detail = run.reasons[("net", NET)]
    assert reason == "not_converged" and "fix rejected" in detail
