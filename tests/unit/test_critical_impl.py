"""The critical-tree planner on small hand-made trees and on a 141-select read pointer tree."""

import random

import pytest

import sg13g2_cells as kit
from isonzo import critical
from isonzo.critical import CriticalPlan, Driver, Leaf, Refusal
from isonzo.forest import GraphCell, GraphNet, read_trees
from isonzo.model import Bounds

BOUNDS = Bounds(max_fanout=8, max_slew_fraction=0.9, max_cap_fraction=0.9)
# mux select pin: capacitance (pF) and the SDC's 1.0 ns slew limit per corner
SELECT = {"slow": (0.0035, 1.0), "fast": (0.0038, 1.0)}
STAGE = 0.2


def leaf(name, x, y, arrival, slack, slew=0.3, critical_=True, sensitivity=0.0, polarity=0, dont_touch=False):
    return Leaf(name=name, x=x, y=y, cap={c: SELECT[c][0] for c in kit.CORNERS},
                max_slew={c: SELECT[c][1] for c in kit.CORNERS}, required=arrival + slack, polarity=polarity,
                dont_touch=dont_touch, arrival=arrival, slew=slew, critical=critical_, sensitivity=sensitivity)


def driver(sizes=("buf_2",), x=100.0, y=100.0):
    return Driver("u_fifo.read_bin[1]$_DFF_/Q", x, y, 0.3, [kit.per_corner(size) for size in sizes])


def plan(loads, sizes=("buf_2",), wns=-0.5, inverters=True):
    return critical.plan_critical(driver(sizes), loads, kit.buffers(), kit.inverters() if inverters else None,
                                  kit.WIRE, BOUNDS, STAGE, wns, "slow")


def read_pointer(count=141, seed=3):
    """Selects spread over 200 um square, at stock depths 4 to 6 of a 0.18 ns stage."""
    generator = random.Random(seed)
    loads = []
    for index in range(count):
        depth = generator.choice([4, 5, 6])
        arrival = 0.5 + depth * 0.18 + generator.uniform(0.0, 0.05)
        loads.append(leaf(f"u_mux{index}/S", generator.uniform(0, 200), generator.uniform(0, 200), arrival,
                          generator.uniform(-0.3, 0.3), slew=0.25 + generator.uniform(0.0, 0.1), sensitivity=0.3))
    return loads


# split

def tree_of(cells, nets):
    graph_cells = [GraphCell(name, "sg13g2_buf_1", f"{name}/A", f"{name}/X", source, out, 0.0, 0.0)
                   for name, source, out in cells]
    graph_nets = {name: GraphNet(name, driver_pin, loads) for name, (driver_pin, loads) in nets.items()}
    kinds = {name: "buffer" for name, _, _ in cells}
    return read_trees(graph_cells, graph_nets, kinds)


def test_split_keeps_non_critical_branches_whole_and_pins_cells_of_held_leaves():
    # root -> b1 (critical c1, c2) ; root -> b2 (non-critical n1) ; b1 -> b3 (held h1, critical c3, n2)
    trees = tree_of([("b1", "root", "n_b1"), ("b2", "root", "n_b2"), ("b3", "n_b1", "n_b3")],
                    {"root": ("ff/Q", ["b1/A", "b2/A", "r1/S"]),
                     "n_b1": ("b1/X", ["c1/S", "c2/S", "b3/A"]),
                     "n_b2": ("b2/X", ["n1/S"]),
                     "n_b3": ("b3/X", ["h1/S", "c3/S", "n2/S"])})
    tree = trees["root"]
    part = critical.split(tree, {"c1/S", "c2/S", "c3/S", "r1/S"}, {"h1/S"})
    assert part.removed == ["b1"]
    assert part.branches == ["b2"]
    assert part.pinned == ["b3"]
    assert sorted(part.loads) == sorted(["r1/S", "c1/S", "c2/S", "c3/S", "b2/A", "b3/A"])
    assert part.fixed == []
    assert part.moved == ["c3/S"]


def test_a_held_leaf_on_the_root_net_stays_there():
    trees = tree_of([("b1", "root", "n_b1")], {"root": ("ff/Q", ["b1/A", "dt/D"]), "n_b1": ("b1/X", ["c1/S"])})
    part = critical.split(trees["root"], {"c1/S", "dt/D"}, {"dt/D"})
    assert part.fixed == ["dt/D"]
    assert part.removed == ["b1"]
    assert part.loads == ["c1/S"]


# candidates and ranking

def test_a_candidate_has_its_root_on_a_worst_path_in_either_spelling():
    trees = tree_of([("b1", "root", "n_b1")], {"root": ("u_fifo.read_bin\\[1\\]$_DFF_/Q", ["b1/A"]),
                                               "n_b1": ("b1/X", [f"m{i}/S" for i in range(70)])})
    tree = trees["root"]
    assert critical.candidate(tree, [["x/Q", "u_fifo.read_bin[1]$_DFF_/Q", "b1/A"]], 64)
    assert not critical.candidate(tree, [["x/Q", "y/A"]], 64)
    assert not critical.candidate(tree, [["u_fifo.read_bin[1]$_DFF_/Q"]], 71)


def test_planned_slews_reverse_the_order_of_two_leaves_30_ps_apart():
    early = leaf("a/S", 0, 0, 1.0, 0.00, slew=0.40, sensitivity=0.5)
    late = leaf("b/S", 0, 0, 1.0, 0.03, slew=0.10, sensitivity=0.5)
    assert [item.name for item in critical.rank([early, late])] == ["b/S", "a/S"]
    # a slew falling 0.3 ns at a gives it 150 ps of required time, b's rising 0.1 ns costs it 50
    assert [item.name for item in critical.rank([early, late], {"a/S": 0.10, "b/S": 0.20})] == ["a/S", "b/S"]
    assert critical.required_at(early, 0.10) == pytest.approx(1.15)


def test_path_gain_on_a_start():
    # six stock stages of 0.18 ns against two levels of 0.2 ns for 141 critical leaves
    assert critical.path_gain([0.18] * 6, 141, 0.2) == pytest.approx(6 * 0.18 - 2 * 0.2)
    assert critical.path_gain([0.18] * 3, 8, 0.2) == pytest.approx(3 * 0.18)
    assert critical.path_gain([0.18], 1, 0.2) == pytest.approx(0.18)


# the planner

def test_a_read_pointer_tree_gains_and_keeps_the_acceptance_rules():
    loads = read_pointer()
    result = plan(loads)
    assert isinstance(result, CriticalPlan), result
    assert result.gain > 0
    assert result.gain == pytest.approx(critical.expected_gain(loads, result))
    assert critical.check(loads, result, STAGE, -0.5) == []
    assert all(result.slew[item.name] <= item.slew + 1e-9 for item in loads)
    # every select is driven exactly once, and no cell drives more than the fanout limit
    root = [name for name, _, _ in result.plan.estimates[result.plan.net].nodes[1:] if ":" not in name]
    driven = root + [load for cell in result.plan.cells for load in cell.loads]
    assert sorted(name for name in driven if name.endswith("/S")) == sorted(item.name for item in loads)
    assert len(root) <= 8 and all(len(cell.loads) <= 8 for cell in result.plan.cells)
    assert len(result.plan.cells) >= result.plan.lower_bound


def test_the_latest_required_times_take_the_extra_levels():
    loads = read_pointer(60, seed=5)
    result = plan(loads)
    assert isinstance(result, CriticalPlan), result
    ranked = critical.rank(loads)
    deepest = max(result.depth.values())
    shallow = [item.name for item in ranked if result.depth[item.name] < deepest]
    # the leaf with the earliest required time never sits on the deepest level
    assert ranked[-1].name in shallow


def test_a_near_wns_leaf_that_would_arrive_later_refuses_the_plan():
    # 20 leaves with the driver's own stock arrival: any buffer level makes the near-WNS one later
    loads = [leaf(f"m{i}/S", 100 + i, 100, 0.31, -0.5 + 0.01 * i, slew=0.05) for i in range(20)]
    result = plan(loads, wns=-0.5)
    assert isinstance(result, Refusal)
    assert result.rule in ("near_wns", "slew", "no_gain")


def test_inverted_leaves_need_inverters():
    loads = read_pointer(20)
    loads[3].polarity = 1
    result = plan(loads, inverters=False)
    assert isinstance(result, Refusal) and result.rule == "polarity"
    result = plan(loads)
    if isinstance(result, CriticalPlan):
        parents = {cell.name: cell for cell in result.plan.cells}
        owner = next(cell for cell in result.plan.cells if loads[3].name in cell.loads)
        parity = 0
        cell = owner
        while cell is not None:
            parity ^= int(cell.master.startswith("sg13g2_inv"))
            cell = next((other for other in parents.values() if f"{cell.name}/A" in other.loads), None)
        assert parity == 1


def test_no_critical_leaf_is_refused():
    loads = [leaf(f"m{i}/S", i, 0, 1.0, 1.0, critical_=False) for i in range(10)]
    assert plan(loads).rule == "no_critical_leaf"


def test_a_larger_driver_is_taken_only_for_more_than_five_ps():
    loads = read_pointer(40, seed=7)
    small = plan(loads, sizes=("buf_2",))
    both = plan(loads, sizes=("buf_2", "buf_16"))
    assert isinstance(small, CriticalPlan) and isinstance(both, CriticalPlan)
    if both.driver_master != "sg13g2_buf_2":
        assert both.slack_after > small.slack_after + critical.TIE_NS
    else:
        assert both.slack_after == pytest.approx(small.slack_after)


# the stock tree in the planner's models

def test_stock_timing_follows_the_tree_and_sets_the_offsets():
    trees = tree_of([("b1", "root", "n_b1")], {"root": ("ff/Q", ["b1/A", "r1/S"]), "n_b1": ("b1/X", ["c1/S"])})
    tree = trees["root"]
    pins = {name: leaf(name, x, 0.0, 0.0, 0.0) for name, x in (("b1/A", 10.0), ("r1/S", 20.0), ("c1/S", 60.0))}
    timing = critical.stock_timing(tree, driver(x=0.0, y=0.0), {"b1": kit.per_corner("buf_4")}, pins, kit.WIRE,
                                   "slow")
    assert set(timing) == {"b1/A", "r1/S", "c1/S"}
    # the cell's own delay and wire come after its input's arrival
    assert timing["c1/S"][0] > timing["b1/A"][0] + kit.cell("buf_4", "slow").delay[0]
    assert timing["r1/S"][0] > 0.3
    load = leaf("c1/S", 60.0, 0.0, arrival=1.0, slack=0.0, slew=0.2)
    assert load.offsets() == (0.0, 0.0)
    load.model_arrival, load.model_slew = timing["c1/S"]
    assert load.offsets() == pytest.approx((1.0 - timing["c1/S"][0], 0.2 - timing["c1/S"][1]))


# order in the round

def test_the_setup_step_tries_critical_trees_before_any_other_move():
    from types import SimpleNamespace

    from isonzo.coordinator import RepairRun

    order = []
    run = RepairRun.__new__(RepairRun)
    run.config = SimpleNamespace(budget=SimpleNamespace(setup_trials=10))
    run.critical_step = lambda: order.append("critical")
    run.slow_view_names = lambda: ["func_slow", "div_slow"]
    run.setup = SimpleNamespace(moves=lambda view: (order.append(f"moves {view}"), iter(()))[1])
    run.setup_step()
    assert order == ["critical", "moves func_slow", "moves div_slow"]


def test_candidates_come_worst_path_first_and_once_a_round():
    from types import SimpleNamespace

    from isonzo.setupfix import CriticalStep

    wide = [f"m{i}/S" for i in range(70)]
    trees = tree_of([("b1", "net_a", "a1"), ("b2", "net_b", "b1o")],
                    {"net_a": ("a/Q", ["b1/A"]), "a1": ("b1/X", wide),
                     "net_b": ("b/Q", ["b2/A"]), "b1o": ("b2/X", [f"n{i}/S" for i in range(70)])})
    step = CriticalStep.__new__(CriticalStep)
    step.config = SimpleNamespace(trees=SimpleNamespace(min_leaves=64))
    step.paths = [("func_slow", -0.2, ["a/Q", "b1/A"]), ("div_slow", -0.5, ["b/Q", "b2/A"]),
                  ("div_slow", -0.1, ["a/Q"])]
    step.tried = set()
    assert [tree.root_net for tree in step.candidates(trees)] == ["net_b", "net_a"]
    assert step.asking(trees["net_a"]) == ("func_slow", -0.2)
    step.tried.add("net_b")
    assert [tree.root_net for tree in step.candidates(trees)] == ["net_a"]


# the critical purpose in the transaction

def test_a_critical_trial_is_judged_by_the_setup_rule():
    from test_tns_allowance import coordinator, state

    run = coordinator()
    fix = [critical_fix()]
    # must gain in the view that asked, and may spend no slow TNS elsewhere
    ok, problems, _ = run.verdict(state(), state(tns={"func_slow": -9.0}), fix, "critical", "func_slow")
    assert ok, problems
    ok, problems, _ = run.verdict(state(), state(), fix, "critical", "func_slow")
    assert not ok and any(problem.startswith("progress") for problem in problems)
    ok, problems, _ = run.verdict(state(), state(tns={"func_slow": -9.0, "div_slow": -10.1}), fix, "critical",
                                  "func_slow")
    assert not ok and any("div_slow TNS" in problem for problem in problems)
    ok, problems, _ = run.verdict(state(), state(tns={"func_slow": -9.0}, wns={"div_slow": -0.6}), fix, "critical",
                                  "func_slow")
    assert not ok and any("div_slow WNS" in problem for problem in problems)


def critical_fix():
    from isonzo.electrical import Fix

    return Fix(kind="setup", target="u_fifo.read_bin[1]", note="critical tree of u_fifo.read_bin[1]")


# the electrical step hands a candidate with a violation to the critical step first

def test_the_electrical_tree_step_tries_a_critical_candidate_first(monkeypatch):
    from types import SimpleNamespace

    from isonzo import treefix

    trees = tree_of([("b1", "root", "n_b1")], {"root": ("ff/Q", ["b1/A"]),
                                               "n_b1": ("b1/X", [f"m{i}/S" for i in range(70)])})
    tried = []

    class Step:
        def __init__(self, run):
            self.tried, self.gone = set(), {"n_b1"}

        def worst_paths(self):
            return [("func_slow", -0.3, ["ff/Q", "b1/A"])]

        def attempt(self, tree, step, targets):
            tried.append((tree.root_net, step, targets))
            return True

    monkeypatch.setattr(treefix, "CriticalStep", Step)
    run = SimpleNamespace(last_round=False, setup=object(), electrical=None,
                          config=SimpleNamespace(trees=SimpleNamespace(min_leaves=64, reroute_cap=200)))
    step = treefix.TreeStep(run, {"n_b1": [{"kind": "max_slew", "pin": "m3/S"}]})
    step.candidate = lambda net: trees["root"]
    settled = set()
    assert step.take("n_b1", settled, [])
    assert tried == [("root", "electrical", [("max_slew", "m3/S")])]
    assert "n_b1" in settled
    # never in the last round
    run.last_round = True
    tried.clear()
    assert not treefix.TreeStep(run, {}).critical_first(trees["root"])
    assert tried == []


def test_plan_txt_lists_planned_and_refused_critical_trees():
    from isonzo.plan import render_critical

    planned = {"root": {"driver": "_6625_/Y", "net": "_2799_"}, "leaves": 67, "critical_leaves": 67,
               "stock_cells": 12, "stock_depth": 3,
               "plan": {"cells": 12, "removed": 12, "kept_cells": 0, "depth": 5, "driver_master": "sg13g2_nor2_2",
                        "arrival_before": 9.1376, "arrival_after": 8.8373, "slack_before": -0.3785,
                        "slack_after": -0.2028, "expected_gain": 0.1757, "rerouted_nets": 13, "seconds": 1.7}}
    refused = {"root": {"driver": "ff/Q", "net": "rb"}, "leaves": 146, "critical_leaves": 138, "stock_cells": 31,
               "stock_depth": 6, "plan": {"error": "no_gain: worst critical slack -0.1274 ns", "seconds": 1.0}}
    text = "\n".join(render_critical([planned, refused]))
    assert "_6625_/Y (_2799_)" in text and "worst slack -0.379 to -0.203 ns" in text
    assert "refused: no_gain" in text
    assert render_critical([])[-1] == "none"
