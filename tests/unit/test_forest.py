"""Buffer trees: tree cells, the walk, removal, pricing and the subtree choice."""

from types import SimpleNamespace

import pytest

from isonzo.forest import (NO_LOCAL_FIX, BufferTree, GraphCell, GraphNet, Price, Rebuild, cheaper, choose,
                           read_trees, rebuild_reroutes, removable, tree_cell_kinds)
from isonzo.electrical import Fix
from isonzo.liberty import read_liberty
from isonzo.model import PlanError, TreePlan
from isonzo.report import TreeRecord
from isonzo.treefix import TreeStep

# One-row tables at the 0.174 ns reference slew, two load points (pF); delay (ns) = d0 + r * load.
CELLS = {
    "sg13g2_buf_1": ("A", "A", 0.002, 0.150, 4.0),
    "sg13g2_buf_4": ("A", "A", 0.0035, 0.200, 1.0),
    "sg13g2_inv_1": ("A", "!A", 0.0027, 0.100, 4.0),
    "sg13g2_dlygate4sd3_1": ("A", "A", 0.002, 0.900, 4.0),
    "slow_buf_1": ("A", "A", 0.002, 0.320, 4.0),
    "fair_buf_1": ("A", "A", 0.002, 0.290, 4.0),
}


def liberty_text() -> str:
    cells = []
    for name, (pin, function, cap, d0, r) in CELLS.items():
        delays = f'"{d0:.4f}, {d0 + r * 0.1:.4f}"'
        tables = "\n".join(
            f"""        {kind} (t) {{ index_1 ("0.174"); index_2 ("0.0, 0.1"); values ({delays}); }}"""
            for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"))
        cells.append(f"""  cell ({name}) {{
    area : 7.0;
    pin ({pin}) {{ direction : input; capacitance : {cap}; }}
    pin (X) {{
      direction : output;
      function : "{function}";
      max_capacitance : 0.3;
      timing () {{
        related_pin : "{pin}";
{tables}
      }}
    }}
  }}""")
    cells.append("""  cell (sg13g2_and2_1) {
    area : 9.0;
    pin (A) { direction : input; capacitance : 0.002; }
    pin (B) { direction : input; capacitance : 0.002; }
    pin (X) { direction : output; function : "A&B"; max_capacitance : 0.3; }
  }""")
    return ("library (trees) {\n  time_unit : \"1ns\";\n  capacitive_load_unit (1,pf);\n"
            "  lu_table_template (t) { variable_1 : input_net_transition; "
            "variable_2 : total_output_net_capacitance; index_1 (\"0.174\"); index_2 (\"0.0, 0.1\"); }\n"
            + "\n".join(cells) + "\n}\n")


@pytest.fixture(scope="module")
def library(tmp_path_factory):
    path = tmp_path_factory.mktemp("liberty") / "trees.lib"
    path.write_text(liberty_text())
    return {"slow": read_liberty(path)}


def config(nets=(), cells=()):
    return SimpleNamespace(
        corners=[SimpleNamespace(name="slow", role="slow")],
        cells=SimpleNamespace(buffers=["sg13g2_buf_1", "sg13g2_buf_4"], inverters=["sg13g2_inv_1"],
                              delays=["sg13g2_dlygate4sd3_1"]),
        dont_touch=SimpleNamespace(nets=list(nets), cells=list(cells)))


class Netlist:
    """A small netlist built cell by cell: every cell drives its own net named after it."""

    def __init__(self, root="rst", driver="u_sync/Q"):
        self.cells = []
        self.nets = {root: GraphNet(root, driver, [])}

    def cell(self, name, master, into, dont_touch=False, output=None, output_pin="X"):
        output = output or f"n_{name}"
        self.cells.append(GraphCell(name, master, f"{name}/A", f"{name}/{output_pin}", into, output, 0.0, 0.0,
                                    dont_touch))
        self.nets[into].loads.append(f"{name}/A")
        self.nets[output] = GraphNet(output, f"{name}/{output_pin}", [])
        return output

    def leaves(self, net, count, prefix="ff"):
        start = sum(1 for pin in self.nets[net].loads if pin.startswith(f"{prefix}_{net}_"))
        pins = [f"{prefix}_{net}_{k}/D" for k in range(start, start + count)]
        self.nets[net].loads += pins
        return pins


def trees_of(netlist, library, settings=None):
    kinds = tree_cell_kinds(netlist.cells, netlist.nets, library, settings or config())
    return kinds, read_trees(netlist.cells, netlist.nets, kinds)


# Tree cells

def test_buffers_and_inverters_by_function(library):
    netlist = Netlist()
    netlist.cell("b1", "sg13g2_buf_4", "rst")
    netlist.cell("i1", "sg13g2_inv_1", "rst")
    netlist.cells.append(GraphCell("g1", "sg13g2_and2_1", "g1/A", "g1/X", "rst", "n_g1", 0, 0))
    kinds, _ = trees_of(netlist, library)
    assert kinds == {"b1": "buffer", "i1": "inverter"}


def test_delay_cells_stop_the_walk(library):
    netlist = Netlist()
    netlist.cell("listed", "sg13g2_dlygate4sd3_1", "rst")
    netlist.cell("slow", "slow_buf_1", "rst")      # 0.320 ns against 2 x 0.158 ns of buf_1
    netlist.cell("fair", "fair_buf_1", "rst")      # 0.298 ns, below twice buf_1
    kinds, _ = trees_of(netlist, library)
    assert kinds == {"fair": "buffer"}


def test_dont_touch_cells_and_nets_stop_the_walk(library):
    netlist = Netlist()
    netlist.cell("held", "sg13g2_buf_1", "rst", dont_touch=True)
    netlist.cell("by_glob", "sg13g2_buf_1", "rst")
    into_held_net = netlist.cell("feeds_held", "sg13g2_buf_1", "rst")
    netlist.nets[into_held_net].dont_touch = True
    netlist.cell("under_held", "sg13g2_buf_1", into_held_net)
    netlist.cell("glob_net", "sg13g2_buf_1", "rst", output="sync_meta")
    netlist.cell("free", "sg13g2_buf_1", "rst")
    kinds, trees = trees_of(netlist, library, config(nets=["sync_*"], cells=["by_*"]))
    assert kinds == {"free": "buffer"}
    # the driver of a dont_touch net is a leaf, and the net is a root of its own
    assert "feeds_held/A" in trees["rst"].leaves["rst"]
    assert into_held_net in trees and trees[into_held_net].cells == {}


def test_clock_nets_and_own_cells_stop_the_walk(library):
    netlist = Netlist()
    clock = netlist.cell("clkbuf", "sg13g2_buf_4", "rst")
    netlist.nets[clock].clock = True
    netlist.cell("isonzo_1_4", "sg13g2_buf_1", "rst")
    kinds, _ = trees_of(netlist, library)
    assert kinds == {}


# The walk

def reset_tree():
    netlist = Netlist()
    top = netlist.cell("t0", "sg13g2_buf_4", "rst")
    left = netlist.cell("l0", "sg13g2_inv_1", top)
    right = netlist.cell("r0", "sg13g2_buf_1", top)
    deep = netlist.cell("d0", "sg13g2_inv_1", left)
    netlist.leaves("rst", 2)
    netlist.leaves(left, 3)
    netlist.leaves(right, 8)
    netlist.leaves(deep, 8)
    return netlist, top, left, right, deep


def test_leaves_polarity_and_depth(library):
    netlist, top, left, right, deep = reset_tree()
    _, trees = trees_of(netlist, library)
    assert set(trees) == {"rst"}
    tree = trees["rst"]
    assert tree.leaf_count() == 21 and tree.depth() == 3 and len(tree.cells) == 4
    assert tree.polarity("ff_rst_0/D") == 0
    assert tree.polarity(f"ff_{left}_0/D") == 1
    assert tree.polarity(f"ff_{right}_0/D") == 0
    assert tree.polarity(f"ff_{deep}_0/D") == 0
    assert tree.nets()[0] == "rst" and tree.nets()[1] == top
    assert tree.parent_net(deep) == left and tree.parent_net("rst") is None


def test_subtree_is_rooted_at_its_net(library):
    netlist, top, left, right, deep = reset_tree()
    _, trees = trees_of(netlist, library)
    part = trees["rst"].subtree(left)
    assert part.root_net == left and part.root_driver == "l0/X"
    assert set(part.cells) == {"d0"} and part.leaf_count() == 11 and part.depth() == 1
    # polarity counts from the subtree's own net
    assert part.polarity(f"ff_{left}_0/D") == 0 and part.polarity(f"ff_{deep}_0/D") == 1


def test_removable_keeps_paths_to_critical_leaves(library):
    netlist, top, left, right, deep = reset_tree()
    _, trees = trees_of(netlist, library)
    tree = trees["rst"]
    assert removable(tree, set()) == ["d0", "r0", "l0", "t0"]
    assert removable(tree, {f"ff_{deep}_3/D"}) == ["r0"]
    assert removable(tree, {"ff_rst_0/D"}) == ["d0", "r0", "l0", "t0"]


# Pricing

def test_a_tie_goes_to_the_local_fixes():
    assert not cheaper(Price(3, 1), Price(3, 1))
    assert cheaper(Price(2, 9), Price(3, 0))
    assert not cheaper(Price(3, 0), Price(2, 9))
    assert cheaper(Price(3, 0), Price(3, 1))
    assert cheaper(Price(500, 500), NO_LOCAL_FIX)


def test_rerouted_nets_of_a_rebuild(library):
    netlist, top, left, right, deep = reset_tree()
    _, trees = trees_of(netlist, library)
    tree = trees["rst"]
    # the whole tree gone: the root net and the new nets only
    assert rebuild_reroutes(tree, ["d0", "r0", "l0", "t0"], 3) == 4
    # t0 and l0 kept for a critical leaf: top's net loses r0's input and left's net loses d0's
    assert rebuild_reroutes(tree, ["d0", "r0"], 2) == 1 + 2 + 2
    # d0's leaves come up to left's net, which changes anyway; a leaf moved off right's net adds that net
    assert rebuild_reroutes(tree, ["d0"], 1, moved=[f"ff_{deep}_0/D"]) == 1 + 1 + 1
    assert rebuild_reroutes(tree, ["d0"], 1, moved=[f"ff_{right}_0/D"]) == 1 + 2 + 1


# The subtree walk

def rebuild_of(tree, price_of):
    def rebuild(net):
        price = price_of.get(net)
        if price is None:
            return None
        part = tree.subtree(net)
        return Rebuild(part, removable(part, set()), [], part.all_leaves(),
                       TreePlan(net=net, cells=[], depth=0, lower_bound=0), price)
    return rebuild


def test_choose_takes_the_smallest_cheaper_subtree(library):
    netlist, top, left, right, deep = reset_tree()
    _, trees = trees_of(netlist, library)
    tree = trees["rst"]
    asked = []

    def local(nets):
        asked.append(list(nets))
        return Price(len(nets) * 3, 1)

    # deep's own rebuild costs more than its local fix; one level up is cheaper
    chosen = choose(tree, [deep], rebuild_of(tree, {deep: Price(4, 0), left: Price(2, 0), top: Price(1, 0)}),
                    local, cap=200, whole_tree=False)
    assert chosen.subtree.root_net == left
    assert asked == [[deep], [deep]]


def test_choose_walks_past_a_subtree_that_cannot_be_built(library):
    netlist, top, left, right, deep = reset_tree()
    _, trees = trees_of(netlist, library)
    tree = trees["rst"]
    chosen = choose(tree, [deep], rebuild_of(tree, {top: Price(2, 0)}), lambda nets: Price(3, 0), 200, False)
    assert chosen.subtree.root_net == top


def test_choose_keeps_the_root_for_the_first_round(library):
    netlist, top, left, right, deep = reset_tree()
    _, trees = trees_of(netlist, library)
    tree = trees["rst"]
    prices = {"rst": Price(1, 0)}
    assert choose(tree, [top], rebuild_of(tree, prices), lambda nets: Price(3, 0), 200, False) is None
    assert choose(tree, [top], rebuild_of(tree, prices), lambda nets: Price(3, 0), 200, True).subtree.root_net == "rst"


def test_choose_leaves_ties_and_capped_rebuilds_to_local_fixes(library):
    netlist, top, left, right, deep = reset_tree()
    _, trees = trees_of(netlist, library)
    tree = trees["rst"]
    tie = {deep: Price(3, 0), left: Price(3, 0), top: Price(3, 0), "rst": Price(3, 0)}
    assert choose(tree, [deep], rebuild_of(tree, tie), lambda nets: Price(3, 0), 200, True) is None
    # a subtree over the cap is passed over, and the walk goes on up to one within it
    capped = {deep: Price(250, 0), left: Price(1, 0)}
    assert choose(tree, [deep], rebuild_of(tree, capped), lambda nets: Price(300, 0), 200, True).subtree.root_net == left
    assert choose(tree, [deep], rebuild_of(tree, {deep: Price(250, 0)}), lambda nets: Price(300, 0), 200, True) is None


def test_choose_prices_every_violating_net_inside_the_subtree(library):
    netlist, top, left, right, deep = reset_tree()
    _, trees = trees_of(netlist, library)
    tree = trees["rst"]
    asked = []

    def local(nets):
        asked.append(sorted(nets))
        return Price(2 * len(nets), 0)

    chosen = choose(tree, [right, deep], rebuild_of(tree, {top: Price(3, 0)}), local, 200, False)
    assert chosen.subtree.root_net == top
    assert sorted([right, deep]) in asked


def test_a_tree_of_one_net(library):
    netlist = Netlist()
    netlist.leaves("rst", 5)
    _, trees = trees_of(netlist, library)
    tree = trees["rst"]
    assert isinstance(tree, BufferTree) and tree.leaf_count() == 5 and tree.depth() == 0 and tree.cells == {}


# The electrical step's choice on a tree

class StepRepair:
    """Planning on reset_tree: local fixes add one buffer on their net, rebuilds are priced from a table."""

    def __init__(self, trees, prices):
        self.trees = trees
        self.root_of = {net: root for root, tree in trees.items() for net in tree.below}
        self.prices = prices
        self.planned_rebuilds = []
        self.released = []

    def read_forest(self):
        return self.trees

    def fanout_limit(self, view):
        return 8

    def alternatives(self, net, records):
        return [lambda: Fix(kind="electrical", target=net, nets=[net, f"{net}_new"], added=1, note="local")]

    def plan_rebuild(self, tree, net):
        self.planned_rebuilds.append(net)
        if net not in self.prices:
            raise PlanError("not_converged", "bounds not met")
        part = tree.subtree(net)
        return Rebuild(part, removable(part, set()), [], part.all_leaves(),
                       TreePlan(net=net, cells=[], depth=0, lower_bound=0), self.prices[net])

    def rebuild_fix(self, rebuild, tree, targets):
        return Fix(kind="electrical", target=rebuild.subtree.root_net, violations=list(targets),
                   nets=rebuild.subtree.nets(), note="rebuild",
                   tree=TreeRecord(net=rebuild.subtree.root_net, sinks=0, buffers=0, lower_bound=0, depth=0,
                                   kept="rebuild", rerouted_nets=rebuild.price.rerouted))

    def release(self, fix):
        self.released.append(fix.note)


class StepRun:
    def __init__(self, tmp_path, repair, accept, round_number=1, min_leaves=16):
        self.electrical = repair
        self.config = SimpleNamespace(trees=SimpleNamespace(min_leaves=min_leaves, reroute_cap=200))
        self.context = SimpleNamespace(round=round_number)
        self.round_fixes, self.kept_db_nets, self.reasons = [], set(), {}
        self.tree_reroutes = 0
        self.accept = accept
        self.attempts = []
        self.out = tmp_path
        (tmp_path / f"round{round_number}").mkdir(exist_ok=True)

    def remember(self, key, reason, detail=""):
        self.reasons[key] = (reason, detail)

    def first_fix(self, net, choices):
        for index, choice in enumerate(choices):
            try:
                return choice(), choices[index + 1:]
            except PlanError:
                continue
        return None, []

    def room_left(self):
        return 1e9

    def attempt(self, fixes, purpose):
        self.attempts.append([fix.note for fix in fixes])
        return self.accept, "" if self.accept else "refused"


# the nets of reset_tree
TOP, LEFT, RIGHT, DEEP = "n_t0", "n_l0", "n_r0", "n_d0"


def step_case(tmp_path, library, prices, accept=True, round_number=1, min_leaves=16):
    netlist, top, left, right, deep = reset_tree()
    _, trees = trees_of(netlist, library)
    repair = StepRepair(trees, prices)
    run = StepRun(tmp_path, repair, accept, round_number, min_leaves)
    return run, repair, (top, left, right, deep)


def records(*nets):
    return {net: [{"kind": "max_slew", "pin": f"{net}_load/A", "net": net}] for net in nets}


def test_a_cheaper_rebuild_is_tried_first_and_alone(tmp_path, library):
    run, repair, (top, left, right, deep) = step_case(tmp_path, library, {LEFT: Price(2, -1)})
    step = TreeStep(run, records(deep, right))
    settled, pending = set(), []
    assert step.take(deep, settled, pending)
    assert run.attempts == [["rebuild"]]
    # right lies outside the rebuilt subtree and keeps its local fix
    assert [fix.target for fix, _ in pending] == [right]
    assert settled == {deep, right}


def test_a_refused_rebuild_falls_back_to_local_fixes(tmp_path, library):
    run, repair, (top, left, right, deep) = step_case(tmp_path, library, {LEFT: Price(2, -1)}, accept=False)
    step = TreeStep(run, records(deep, right))
    pending = []
    assert step.take(deep, set(), pending)
    assert "rebuild" in repair.released
    assert sorted(fix.target for fix, _ in pending) == sorted([deep, right])
    assert all(fix.tree.kept == "local" and fix.tree.root_net == "rst" for fix, _ in pending)


def test_cheaper_local_fixes_carry_the_rebuild_as_their_fallback(tmp_path, library):
    run, repair, (top, left, right, deep) = step_case(tmp_path, library, {LEFT: Price(5, 0), TOP: Price(9, 0)})
    step = TreeStep(run, records(deep))
    pending = []
    assert step.take(deep, set(), pending)
    assert run.attempts == []
    (fix, rest), = pending
    assert fix.note == "local"
    fallback, _ = run.first_fix(deep, rest)
    assert fallback.note == "rebuild" and fallback.target == left


def test_small_trees_and_late_rounds(tmp_path, library):
    run, repair, (top, left, right, deep) = step_case(tmp_path, library, {"rst": Price(1, 0)}, min_leaves=64)
    assert not TreeStep(run, records(top)).take(top, set(), [])
    run, repair, (top, left, right, deep) = step_case(tmp_path, library, {"rst": Price(1, 0)}, round_number=2)
    pending = []
    assert TreeStep(run, records(top)).take(top, set(), pending)
    # the root's subtree is the whole tree, which only the first round rebuilds
    assert "rst" not in repair.planned_rebuilds and run.attempts == []
    assert [fix.note for fix, _ in pending] == ["local"]


# Report

def test_tree_records_in_the_report(tmp_path):
    from isonzo.report import Report, load_report, render, write_report
    rebuilt = TreeRecord(net="n_l0", sinks=11, buffers=2, lower_bound=1, depth=1, root="u_sync/Q", root_net="rst",
                         leaves=21, stock_cells=4, depth_before=3, cells_after=4, depth_after=2, rerouted_nets=3,
                         kept="rebuild", round=1)
    resized = TreeRecord(net="n_r0", sinks=0, buffers=0, lower_bound=0, depth=0, root="u_sync/Q", root_net="rst",
                         leaves=21, stock_cells=4, depth_before=3, cells_after=4, rerouted_nets=2, kept="local",
                         round=1)
    report = Report(config="eco.toml", start_sha256="0" * 64, trees=[rebuilt, resized])
    write_report(report, tmp_path)
    assert load_report(tmp_path / "report.json").trees == [rebuilt, resized]
    text = render(report)
    rebuilt_table = text.split("Rebuilt trees")[1].split("Buffer trees")[0]
    assert "n_l0" in rebuilt_table and "n_r0" not in rebuilt_table
    assert "u_sync/Q (rst)" in text.split("Buffer trees")[1]


def test_a_rebuild_that_keeps_a_violating_net_is_no_candidate(tmp_path, library):
    run, repair, _ = step_case(tmp_path, library, {LEFT: Price(1, -1), TOP: Price(2, -1)})
    original = repair.plan_rebuild

    def keeping_deep(tree, net):
        # d0 stays for a critical leaf, so deep's violation would stay too
        rebuild = original(tree, net)
        rebuild.removed = [cell for cell in rebuild.removed if cell not in ("d0", "l0")]
        return rebuild

    repair.plan_rebuild = keeping_deep
    pending = []
    assert TreeStep(run, records(DEEP)).take(DEEP, set(), pending)
    assert run.attempts == [] and [fix.note for fix, _ in pending] == ["local"]


def test_left_violating_names_the_kept_nets(library):
    netlist, top, left, right, deep = reset_tree()
    _, trees = trees_of(netlist, library)
    part = trees["rst"].subtree(top)
    rebuild = Rebuild(part, ["d0", "r0"], ["l0"], [], TreePlan(net=top, cells=[], depth=0, lower_bound=0),
                      Price(1, 0))
    from isonzo.forest import left_violating
    assert left_violating(rebuild, [top, left, right, deep]) == [left]
