"""Setup moves in two modes that share a driver: every slow view judges a move, and a kept move stays."""

import copy
import time
from pathlib import Path
from types import SimpleNamespace

import pytest

from isonzo import coordinator
from isonzo.changes import ChangeList, read_changes
from isonzo.config import Budget, Cells, Guard, Route
from isonzo.coordinator import Context, RepairRun, RoundResult, judge
from isonzo.electrical import CellLibrary, ElectricalRepair
from isonzo.liberty import Cell, Library, LibrarySet, Pin, Table
from isonzo.room import Floor
from isonzo.setupfix import SetupRepair

from sg13g2_cells import ROW_HEIGHT, SITE_WIDTH, WIRE

VIEWS = ("func_slow", "func_fast", "div_slow", "div_fast")
SLOW = ("func_slow", "div_slow")
NOISE = Guard().setup_noise_ns

# The block. u_drv drives n_shared into input B of u_sel and u_other and into the D pins of 40 flops whose
# endpoints fail only in div. func's worst path enters u_sel at A, so a larger u_sel speeds func and loads
# u_drv for div. u_and takes func's late signal n_func on B and div's late signal n_div on A.
START_TNS = {"func_slow": -2.0, "func_fast": 0.0, "div_slow": -3.0, "div_fast": 0.0}
START_WNS = {"func_slow": -0.3, "func_fast": 0.05, "div_slow": -0.25, "div_fast": 0.05}
DIV_FLOPS = 40
SIGNAL = {"func": "n_func", "div": "n_div"}
# setup slack (ns) of each signal into u_and, by slow view
SIGNAL_SLACK = {"func_slow": {"n_func": -0.05, "n_div": 0.2}, "div_slow": {"n_div": -0.05, "n_func": 0.2}}
# TNS (ns) that a mode loses while its signal sits on the slower pin B of u_and
PIN_B_COST = 0.004
PLACES = {"u_drv": ("sg13g2_buf_2", 72.0, 3), "u_sel": ("sg13g2_nand2_1", 48.0, 2),
          "u_other": ("sg13g2_nand2_2", 96.0, 4), "u_and": ("sg13g2_nand2_1", 144.0, 6)}
PINS = {"u_drv": {"A": "n_drv", "X": "n_shared"}, "u_sel": {"A": "n_sel_in", "B": "n_shared", "Y": "n_sel"},
        "u_other": {"A": "n_other_in", "B": "n_shared", "Y": "n_other"},
        "u_and": {"A": "n_div", "B": "n_func", "Y": "n_and"}}
NET_LOADS = {"n_sel": 0.03, "n_and": 0.005}
SHARED_WIRE_PF = 0.05
# sg13g2_dfrbp_1 pin D at the slow corner (pF)
FLOP_D_PF = 0.00146328
ROWS = [{"name": f"ROW_{i}", "x": 0.0, "y": round(i * ROW_HEIGHT, 4), "site_width": SITE_WIDTH,
         "site_height": ROW_HEIGHT, "count": 400, "orient": "R0" if i % 2 == 0 else "MX"} for i in range(10)]

# sg13g2_nand2_1 and sg13g2_nand2_2 of sg13g2_stdcell_slow_1p08V_125C.lib: area, LEF width, pin capacitance
# and, for each table of Y, the 0.174 ns input-slew row at the first three load points
NAND2 = {
    "sg13g2_nand2_1": {
        "area": 7.2576, "width": 1.92, "max_capacitance": 0.3, "A": 0.00272248, "B": 0.00278739,
        "loads": (0.001, 0.0234, 0.039),
        "tables": {("cell_rise", "A"): (0.0781, 0.2185, 0.2892), ("rise_transition", "A"): (0.0549, 0.1766, 0.2646),
                   ("cell_fall", "A"): (0.0925, 0.2819, 0.3892), ("fall_transition", "A"): (0.0607, 0.2429, 0.3753),
                   ("cell_rise", "B"): (0.0921, 0.2246, 0.2948), ("rise_transition", "B"): (0.0572, 0.1813, 0.2699),
                   ("cell_fall", "B"): (0.1061, 0.2834, 0.3904), ("fall_transition", "B"): (0.0487, 0.2382, 0.3733)}},
    "sg13g2_nand2_2": {
        "area": 10.8864, "width": 2.88, "max_capacitance": 0.6, "A": 0.00526732, "B": 0.00533956,
        "loads": (0.001, 0.0468, 0.078),
        "tables": {("cell_rise", "A"): (0.0696, 0.2182, 0.2889), ("rise_transition", "A"): (0.0504, 0.1762, 0.2644),
                   ("cell_fall", "A"): (0.0851, 0.2882, 0.3995), ("fall_transition", "A"): (0.0549, 0.2504, 0.3886),
                   ("cell_rise", "B"): (0.0861, 0.2246, 0.2949), ("rise_transition", "B"): (0.0527, 0.1812, 0.2701),
                   ("cell_fall", "B"): (0.1019, 0.2911, 0.4023), ("fall_transition", "B"): (0.0431, 0.2458, 0.3870)}},
}
WIDTH = {"sg13g2_buf_2": 2.40, **{name: figures["width"] for name, figures in NAND2.items()}}


def nand2(name):
    figures = NAND2[name]
    output = Pin("Y", direction="output", max_capacitance=figures["max_capacitance"], function="!(A*B)")
    output.tables = [Table(kind, related, "combinational", "negative_unate", None, figures["loads"],
                           '"' + ", ".join(str(value) for value in values) + '"', False, 1.0)
                     for (kind, related), values in figures["tables"].items()]
    return Cell(name, area=figures["area"], footprint="nand2",
                pins={"A": Pin("A", direction="input", capacitance=figures["A"]),
                      "B": Pin("B", direction="input", capacitance=figures["B"]), "Y": output})


# Both corners read the slow tables, since the setup repair reads the slow corner alone.
LIBRARIES = {corner: LibrarySet([Library("sg13g2_stdcell", Path("sg13g2_stdcell_slow_1p08V_125C.lib"),
                                         cells={name: nand2(name) for name in NAND2})])
             for corner in ("slow", "fast")}
CONFIG = SimpleNamespace(
    guard=Guard(), budget=Budget(rounds=3), cells=Cells(buffers=[], inverters=[], delays=[]), route=Route(),
    corners=[SimpleNamespace(name=corner, role=corner) for corner in ("slow", "fast")],
    views=[SimpleNamespace(name=view, corner=SimpleNamespace(name=view.split("_")[1], role=view.split("_")[1]))
           for view in VIEWS])
LIBRARY = CellLibrary(CONFIG, {name: {"width": WIDTH[name], "height": ROW_HEIGHT, "block": False}
                               for name in NAND2}, LIBRARIES)


# Stand-in for the four view servers

class TwoModes:
    """The timer's setup figures follow from the design: a larger u_sel gains func upsize_gain and costs div
    upsize_loss, a smaller u_other gains div downsize_gain and costs func downsize_cost, and a mode whose
    signal sits on pin B of u_and loses PIN_B_COST."""

    def __init__(self, upsize_gain=0.030, upsize_loss=0.400, downsize_gain=0.010, downsize_cost=0.0, masters=None,
                 swapped=False):
        self.upsize_gain = upsize_gain
        self.upsize_loss = upsize_loss
        self.downsize_gain = downsize_gain
        self.downsize_cost = downsize_cost
        self.masters = {name: place[0] for name, place in PLACES.items()}
        self.masters.update(masters or {})
        self.pins = copy.deepcopy(PINS)
        if swapped:
            self.pins["u_and"].update(A="n_func", B="n_div")
        # every edit line sent to the servers, kept or undone
        self.sent = []
        self.saved = None
        self.servers = {view: ModeServer(self, view) for view in VIEWS}
        self.stores = {}

    def tns(self, view):
        value = START_TNS[view]
        if view not in SLOW:
            return value
        mode = view.split("_")[0]
        if self.masters["u_sel"] == "sg13g2_nand2_2":
            value += self.upsize_gain if mode == "func" else -self.upsize_loss
        if self.masters["u_other"] == "sg13g2_nand2_1":
            value += self.downsize_gain if mode == "div" else -self.downsize_cost
        if self.pins["u_and"]["B"] == SIGNAL[mode]:
            value -= PIN_B_COST
        return value

    def begin(self):
        self.saved = (dict(self.masters), copy.deepcopy(self.pins))

    def commit(self):
        self.saved = None

    def rollback(self, nets=()):
        self.masters, self.pins = self.saved
        self.saved = None

    def annotate(self, estimates, wire):
        pass

    def stop(self):
        pass

    def call_all(self, command, timeout=600):
        # the guard on changed nets' loading and the hold band: nothing near a limit or disturbed here
        if command.split()[0] in ("isonzo::nets_loading", "isonzo::failing"):
            return {view: [] for view in VIEWS}
        if command.split()[0] == "isonzo::net_pins":
            return {view: {} for view in VIEWS}
        words = command.split()
        if words[0] in ("isonzo::judge", "isonzo::judge_near"):
            return {view: self.figures(view) for view in VIEWS}
        if words[0] == "isonzo::net":
            return {view: self.net(view, words[1]) for view in VIEWS}
        if words[0] == "isonzo::transaction_nets":
            return {view: [] for view in VIEWS}
        if words[0] == "isonzo::resize":
            self.masters[words[1]] = words[2]
            self.sent.append(command)
        elif words[0] == "isonzo::swap_pins":
            pins = self.pins[words[1]]
            pins[words[2]], pins[words[3]] = pins[words[3]], pins[words[2]]
            self.sent.append(command)
        return {view: None for view in VIEWS}

    def figures(self, view):
        summary = {"setup_wns": START_WNS[view], "setup_tns": self.tns(view), "setup_count": 60,
                   "max_slew": 0, "max_capacitance": 0, "max_fanout": 0, "hold_wns": 0.0, "hold_tns": 0.0,
                   "hold_count": 0}
        return {"summary": summary, "electrical": [], "hold": []}

    def net(self, view, name):
        assert name == "n_shared", name
        slow = view in SLOW
        sinks = [{"name": f"{instance}/B", "x": PLACES[instance][1], "y": PLACES[instance][2] * ROW_HEIGHT,
                  "dont_touch": False, "cap": NAND2[self.masters[instance]]["B"], "max_slew": 2.5074, "slack": 0.3}
                 for instance in ("u_sel", "u_other")]
        sinks += [{"name": f"r_div_{k}/D", "x": 10.0 + 4.8 * k, "y": 8 * ROW_HEIGHT, "dont_touch": False,
                   "cap": FLOP_D_PF, "max_slew": 2.5074,
                   "slack": (-0.01 if view.startswith("div") else 0.25) if slow else 0.1} for k in range(DIV_FLOPS)]
        return {"dont_touch": False, "clock": False, "driver": "u_drv/X", "driver_x": 73.2,
                "driver_y": 3.5 * ROW_HEIGHT, "driver_master": "sg13g2_buf_2", "sinks": sinks,
                "total_capacitance": SHARED_WIRE_PF + sum(sink["cap"] for sink in sinks),
                "wire_capacitance": SHARED_WIRE_PF}

    def instance(self, name):
        _, x, row = PLACES[name]
        master = self.masters[name]
        return {"master": master, "box": [x, row * ROW_HEIGHT, x + WIDTH[master], (row + 1) * ROW_HEIGHT],
                "orient": "R0" if row % 2 == 0 else "MX", "dont_touch": False}

    def placed(self):
        return [{"name": name, "master": self.masters[name], "box": self.instance(name)["box"], "fill": False}
                for name in self.masters]


class ModeServer:
    def __init__(self, design, view):
        self.design = design
        self.view = view

    def query(self, procedure, *arguments, timeout=600):
        design = self.design
        if procedure == "isonzo::insts":
            return {name: design.instance(name) for name in arguments[0] if name in design.masters}
        if procedure == "isonzo::inst_pins":
            return [{"pin": pin, "net": net, "direction": "OUTPUT" if pin in ("X", "Y") else "INPUT"}
                    for pin, net in design.pins[arguments[0]].items()]
        if procedure == "isonzo::inst_nets":
            return list(design.pins[arguments[0]].values())
        if procedure == "isonzo::dont_touch_nets":
            return {name: False for name in arguments[0]}
        if procedure == "isonzo::pins_slack":
            found = {}
            for name in arguments[0]:
                instance, pin = name.rsplit("/", 1)
                found[name] = {"setup": SIGNAL_SLACK[self.view][design.pins[instance][pin]]}
            return found
        if procedure == "isonzo::total_loads":
            return {net: NET_LOADS[net] for net in arguments[0] if net in NET_LOADS}
        if procedure == "isonzo::setup_endpoints":
            return []
        raise AssertionError(f"unexpected query {procedure}")


def round_context(run, design, number, guard=None):
    """A round's planning context on the stand-in, built the way Context builds it."""
    context = Context.__new__(Context)
    context.run = run
    context.config = CONFIG
    context.pool = design
    context.round = number
    context.library = LIBRARY
    context.guard = guard or Guard()
    context.corners = ["slow", "fast"]
    context.view_corner = {view: view.split("_")[1] for view in VIEWS}
    context.slow_views = list(SLOW)
    context.fast_views = [view for view in VIEWS if view not in SLOW]
    context.slow_corner = "slow"
    context.first_view = VIEWS[0]
    context.next_index = 1
    context._serial = 0
    context._dont_touch_instances = {}
    context._dont_touch_nets = {}
    context.floor = Floor(ROWS, design.placed(), [], [])
    context.grid = None
    context.wire = WIRE
    context.wire_detail = "stand-in"
    context.period = 5.0
    context.fanout_limit = 8
    context.port_driver = {}
    context.electrical = ElectricalRepair(context)
    return context


# Moves of the two modes

U_SEL_PATH = {"inst": "u_sel", "master": "sg13g2_nand2_1", "pin": "u_sel/Y", "net": "n_sel", "direction": "output",
              "entry": {"pin": "u_sel/A"}, "upstream": None}


def through_and(design, mode):
    """The item of u_and on a mode's worst path, entering at the pin that carries that mode's signal now."""
    entry = next(pin for pin, net in design.pins["u_and"].items() if net == SIGNAL[mode])
    return {"inst": "u_and", "master": design.masters["u_and"], "pin": "u_and/Y", "net": "n_and",
            "direction": "output", "entry": {"pin": f"u_and/{entry}"}, "upstream": None}


def upsize_u_sel(repair):
    return [lambda: repair.upsize("u_sel", U_SEL_PATH)]


def swap_u_and(mode):
    return lambda repair: [lambda: repair.swap("u_and", through_and(repair.context.pool, mode), f"{mode}_slow")]


def unload_shared(repair):
    return repair.downsizes("n_shared", "r_div_0/D")


def scripted(plans):
    """Stands in for SetupRepair.moves, whose ranking of the worst paths needs the timer. plans gives, by
    round and slow view, steps that return the repair's own moves, and each step is used once."""

    def moves(self, view):
        steps = plans.get(self.context.round, {}).get(view, [])
        while steps:
            yield from steps.pop(0)(self)

    return moves


# A round's setup step on the stand-in

def setup_run(tmp_path, design, plans, monkeypatch):
    monkeypatch.setattr(SetupRepair, "moves", scripted(plans))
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
    run.setup_limits = []
    run.deadline, run.guard_cut = time.monotonic() + 600, None
    run.changes = ChangeList(tmp_path / "changes.tcl", "0" * 64)
    run.changes.round_begin(1)
    run.round_cells, run.round_used, run.round_trees, run.round_fixes = {}, {}, [], []
    run.kept_estimates, run.kept_nets = {}, set()
    run.round_limit = 1000.0
    (tmp_path / "round1").mkdir()
    run.context = round_context(run, design, 1)
    run.electrical = run.context.electrical
    run.setup = SetupRepair(run.context)
    # these designs hold no buffer tree
    run.critical_step = lambda: None
    run.state = judge(design, run.hold_limit)
    run.start_tns = sum(run.state[view].summary["setup_tns"] for view in SLOW)
    return run


def edits(run):
    return [line for line in run.changes.path.read_text().splitlines()
            if line.startswith(("isonzo::resize ", "isonzo::swap_pins "))]


def decisions(tmp_path):
    return (tmp_path / "round1" / "decisions.log").read_text()


def tns(run, view):
    return run.state[view].summary["setup_tns"]


# Acceptance in both slow views

@pytest.mark.parametrize("loss", [0.400, NOISE + 0.001])
def test_a_func_upsize_that_costs_div_beyond_the_noise_is_undone(tmp_path, monkeypatch, loss):
    design = TwoModes(upsize_loss=loss)
    run = setup_run(tmp_path, design, {1: {"func_slow": [upsize_u_sel]}}, monkeypatch)
    before = {view: tns(run, view) for view in SLOW}
    run.setup_step()

    assert "isonzo::resize u_sel sg13g2_nand2_2" in design.sent
    assert design.masters["u_sel"] == "sg13g2_nand2_1"
    assert edits(run) == []
    assert run.setup.kept == {} and run.setup.direction == {}
    assert {view: tns(run, view) for view in SLOW} == before
    assert "div_slow TNS" in decisions(tmp_path)


@pytest.mark.parametrize("loss", [0.0, NOISE - 0.001])
def test_a_func_upsize_that_costs_div_within_the_noise_is_kept(tmp_path, monkeypatch, loss):
    design = TwoModes(upsize_loss=loss)
    run = setup_run(tmp_path, design, {1: {"func_slow": [upsize_u_sel]}}, monkeypatch)
    before = {view: tns(run, view) for view in SLOW}
    run.setup_step()

    assert edits(run) == ["isonzo::resize u_sel sg13g2_nand2_2"]
    assert design.masters["u_sel"] == "sg13g2_nand2_2"
    assert run.setup.kept == {"u_sel": "sg13g2_nand2_2"} and run.setup.direction == {"u_sel": 1}
    assert tns(run, "func_slow") == pytest.approx(before["func_slow"] + 0.030)
    assert tns(run, "div_slow") == pytest.approx(before["div_slow"] - loss)


@pytest.mark.parametrize("cost, kept", [(0.020, False), (NOISE + 0.001, False), (NOISE - 0.002, True)])
def test_a_div_move_is_judged_in_func_alike(tmp_path, monkeypatch, cost, kept):
    design = TwoModes(downsize_cost=cost)
    run = setup_run(tmp_path, design, {1: {"div_slow": [unload_shared]}}, monkeypatch)
    run.setup_step()

    assert "isonzo::resize u_other sg13g2_nand2_1" in design.sent
    assert (edits(run) == ["isonzo::resize u_other sg13g2_nand2_1"]) is kept
    if not kept:
        assert "func_slow TNS" in decisions(tmp_path)


def test_a_move_must_gain_in_the_view_that_asked(tmp_path, monkeypatch):
    # the upsize does nothing for func and helps div by 50 ps
    design = TwoModes(upsize_gain=0.0, upsize_loss=-0.050)
    run = setup_run(tmp_path, design, {1: {"func_slow": [upsize_u_sel]}}, monkeypatch)
    run.setup_step()

    assert "isonzo::resize u_sel sg13g2_nand2_2" in design.sent
    assert edits(run) == []
    assert "progress: func_slow TNS" in decisions(tmp_path)


# Kept moves are not turned round by the other mode

def test_div_does_not_turn_round_what_func_kept(tmp_path, monkeypatch):
    design = TwoModes(upsize_loss=NOISE - 0.001)
    plans = {1: {"func_slow": [upsize_u_sel, swap_u_and("func")],
                 "div_slow": [unload_shared, swap_u_and("div")]}}
    run = setup_run(tmp_path, design, plans, monkeypatch)
    run.setup_step()

    assert edits(run) == ["isonzo::resize u_sel sg13g2_nand2_2", "isonzo::swap_pins u_and B A",
                          "isonzo::resize u_other sg13g2_nand2_1"]
    # neither reversal reached the servers
    assert "isonzo::resize u_sel sg13g2_nand2_1" not in design.sent
    assert design.sent.count("isonzo::swap_pins u_and B A") == 1
    assert run.setup.direction == {"u_sel": 1, "u_other": -1}
    assert run.setup.swapped == {"u_and"}
    assert design.pins["u_and"]["A"] == "n_func"


def test_without_a_kept_move_div_plans_both(tmp_path, monkeypatch):
    # the state that func's moves leave, reached without them; div's moves are planned and the swap passes
    design = TwoModes(upsize_loss=NOISE - 0.001, masters={"u_sel": "sg13g2_nand2_2"}, swapped=True)
    run = setup_run(tmp_path, design, {1: {"div_slow": [unload_shared, swap_u_and("div")]}}, monkeypatch)
    run.setup_step()

    assert "isonzo::resize u_sel sg13g2_nand2_1" in design.sent
    assert "isonzo::swap_pins u_and B A" in edits(run)


# Over rounds

def rerouted(config, start_db, lines, folder, number, openroad, decide=None):
    route = SimpleNamespace(db=Path(folder) / f"round{number}.odb", verilog=None, def_file=None, markers=0,
                            lengths={})
    return route, {"slow": "slow.spef", "fast": "fast.spef"}, {"route": 0.0, "extract": 0.0}


def rounds_run(tmp_path, design, plans, monkeypatch):
    """A run with three rounds, so that round 2 is not the last and plans setup moves too."""
    monkeypatch.setattr(SetupRepair, "moves", scripted(plans))
    monkeypatch.setattr(coordinator, "Context", round_context)
    monkeypatch.setattr(coordinator, "HoldRepair", lambda context: None)
    monkeypatch.setattr(coordinator, "finish_round", rerouted)
    monkeypatch.setattr(coordinator, "estimate_gap", lambda estimates, wire, spefs: {})
    run = RepairRun.__new__(RepairRun)
    run.kept_db_nets, run.hold_targeted, run.hold_low, run.loading_seen = set(), set(), {}, {}
    run.setup_record = {}
    run.config = CONFIG
    run.out = tmp_path
    run.openroad = "openroad"
    run.deadline, run.guard_cut = time.monotonic() + 3600, None
    run.reasons = {}
    run.macro_pins = set()
    run.hold_limit = CONFIG.guard.hold_ns / 2
    run.near = 0.9
    run.setup_worked, run.setup_limits = {}, []
    run.changes = ChangeList(tmp_path / "changes.tcl", "0" * 64)
    run.cells_by_round, run.used_by_round, run.trees_by_round = {}, {}, {}
    run.kept_estimates, run.gap = {}, {}
    run.failed_step = False
    run.budget, run.reserve = 300.0, 60.0
    run.electrical_step = run.hold_step = run.critical_step = lambda: None
    run.pool = lambda db, spefs, number: design
    run.area = lambda pool: 10000.0
    start = judge(design, run.hold_limit, run.near)
    run.start_tns = sum(start[view].summary["setup_tns"] for view in SLOW)
    run.rounds = [RoundResult(0, tmp_path / "start.odb", None, None, {}, start)]
    return run


def two_rounds(tmp_path, monkeypatch):
    design = TwoModes(upsize_loss=NOISE - 0.001)
    plans = {1: {"func_slow": [upsize_u_sel, swap_u_and("func")]},
             2: {"div_slow": [unload_shared, swap_u_and("div")]}}
    run = rounds_run(tmp_path, design, plans, monkeypatch)
    first, pool = run.one_round(1, design, False)
    run.rounds.append(first)
    sent = len(design.sent)
    second, _ = run.one_round(2, pool, False)
    run.rounds.append(second)
    return run, design, design.sent[sent:]


def test_round_two_plans_setup_on_what_round_one_kept(tmp_path, monkeypatch):
    run, design, later = two_rounds(tmp_path, monkeypatch)
    rounds = read_changes(run.changes.path).rounds
    assert [line for line in rounds[1] if not line.startswith("isonzo::remove_fill")] == \
        ["isonzo::resize u_sel sg13g2_nand2_2", "isonzo::swap_pins u_and B A"]
    assert "isonzo::resize u_other sg13g2_nand2_1" in rounds[2]
    assert "isonzo::resize u_other sg13g2_nand2_1" in later
    assert [result.number for result in run.rounds] == [0, 1, 2]


@pytest.mark.parametrize("reversal", ["isonzo::resize u_sel sg13g2_nand2_1", "isonzo::swap_pins u_and B A"],
                         ids=["downsize", "swap_back"])
def test_a_later_round_does_not_turn_round_a_kept_move(tmp_path, monkeypatch, reversal):
    run, design, later = two_rounds(tmp_path, monkeypatch)
    assert reversal not in later
