import dataclasses
import math
import os
import random
from pathlib import Path

import pytest

from isonzo import forest
from isonzo.config import Cells, Corner, Design, DontTouch, Extraction, Mode, RunConfig
from isonzo.forest import GraphCell, GraphNet, Price, Rebuild
from isonzo.liberty import read_libraries
from isonzo.model import NoRoom, Sink, TreePlan, Unbuildable
from isonzo.tree import build_tree

import plan_checks
import sg13g2_cells as kit
from tree_cases import BOUNDS, MASTERS

FANOUT = 8
REROUTE_CAP = 200
# The SDC's max_transition binds every cell input of our blocks (ns)
SDC_MAX_SLEW = 1.0
# one repeater: the violating net's pins change, one new net, one cell
REPEATER = Price(rerouted=2, cells=1)


def count_bound(leaves):
    return max(0, math.ceil((leaves - FANOUT) / (FANOUT - 1)))


def strictly_cheaper(first, second):
    return (first.rerouted, first.cells) < (second.rerouted, second.cells)


# Hand-made netlists

class Netlist:
    """GraphCell and GraphNet records, with the place of every pin."""

    def __init__(self, root, driver, x=0.0, y=0.0):
        self.cells = []
        self.nets = {}
        self.place = {driver: (x, y)}
        self.masters = {}
        self.root = root
        self.net(root, driver)

    def net(self, name, driver, clock=False, dont_touch=False):
        self.nets[name] = GraphNet(name=name, driver=driver, loads=[], clock=clock, dont_touch=dont_touch)
        return name

    def leaf(self, net, pin, x=0.0, y=0.0):
        self.nets[net].loads.append(pin)
        self.place[pin] = (x, y)
        return pin

    def cell(self, name, master, input_net, output_net, x=0.0, y=0.0, dont_touch=False, clock=False,
             net_dont_touch=False):
        output = f"{name}/Y" if "_inv_" in master else f"{name}/X"
        self.cells.append(GraphCell(name=name, master=master, input_pin=f"{name}/A", output_pin=output,
                                    input_net=input_net, output_net=output_net, x=x, y=y, dont_touch=dont_touch))
        self.masters[name] = master
        self.leaf(input_net, f"{name}/A", x, y)
        self.place[output] = (x, y)
        self.net(output_net, output, clock=clock, dont_touch=net_dont_touch)
        return output_net

    def kinds(self):
        return {name: "inverter" if "_inv_" in master else "buffer" for name, master in self.masters.items()}

    def tree(self):
        return forest.read_trees(self.cells, self.nets, self.kinds())[self.root]


def clusters(items, size):
    """Groups of at most size items by place, by halving along the wider side."""
    if len(items) <= size:
        return [items]
    xs = [item[1] for item in items]
    ys = [item[2] for item in items]
    axis = 1 if max(xs) - min(xs) >= max(ys) - min(ys) else 2
    ordered = sorted(items, key=lambda item: (item[axis], item[0]))
    cut = size * math.ceil(math.ceil(len(ordered) / size) / 2)
    return clusters(ordered[:cut], size) + clusters(ordered[cut:], size)


def centre(group):
    return sum(item[1] for item in group) / len(group), sum(item[2] for item in group) / len(group)


def stock_levels(netlist, groups_below, masters, prefix):
    """Buffers of fanout 8 over the given groups of (pin, x, y) loads, up to the root net.

    groups_below lists the leaf-level groups; each is given its own buffer. Returns the buffers of each level,
    lowest first, as lists of (instance, output net).
    """
    levels = []
    groups = groups_below
    depth = len(masters)
    for level, master in enumerate(masters):
        made = []
        for index, group in enumerate(groups):
            name = f"{prefix}_{depth - level}_{index}"
            x, y = centre(group)
            made.append((name, master, f"{name}_net", x, y, group))
        levels.append(made)
        above = [(f"{name}/A", x, y) for name, _, _, x, y, _ in made]
        groups = clusters(above, FANOUT) if len(above) > FANOUT else None
        if groups is None:
            break
    assert len(levels[-1]) <= FANOUT, "the root would drive more than eight buffers"

    # instances from the top down, so that each input net exists
    parent_net = {}
    for name, *_ in levels[-1]:
        parent_net[name] = netlist.root
    for upper in levels[1:]:
        for _, _, net, _, _, group in upper:
            for pin, _, _ in group:
                parent_net[pin.split("/")[0]] = net
    for made in reversed(levels):
        for name, master, net, x, y, _ in made:
            netlist.cell(name, master, parent_net[name], net, x, y)
    for name, _, net, _, _, group in levels[0]:
        for pin, x, y in group:
            netlist.leaf(net, pin, x, y)
    return [[(name, net) for name, _, net, *_ in made] for made in levels]


def reset_pins(count, box, seed, prefix="u_ff"):
    generator = random.Random(seed)
    return [(f"{prefix}_{index}/RESET_B", generator.uniform(box[0], box[2]), generator.uniform(box[1], box[3]))
            for index in range(count)]


# Rebuilds planned with the tree builder

def reset_sink(pin, x, y, polarity):
    return Sink(name=pin, x=x, y=y, cap={c: kit.FLOP_RESET[c][0] for c in kit.CORNERS},
                max_slew={c: SDC_MAX_SLEW for c in kit.CORNERS}, polarity=polarity)


class Planner:
    """The rebuild callable of forest.choose: every leaf of a subtree planned from its net, none critical."""

    def __init__(self, netlist, tree, root_model="buf_4"):
        # the root driver is a flop, whose output is taken as a buf_4's
        self.netlist = netlist
        self.tree = tree
        self.root_model = root_model
        self.calls = []
        self.made = {}

    def driver(self, net):
        if net == self.tree.root_net:
            pin = self.tree.root_driver
            return pin, kit.per_corner(self.root_model)
        cell = self.tree.cells[self.tree.driven_by[net]]
        return cell.output_pin, kit.per_corner(cell.master.removeprefix("sg13g2_"))

    def __call__(self, net):
        self.calls.append(net)
        if net not in self.made:
            self.made[net] = self.plan(net)
        return self.made[net]

    def plan(self, net):
        subtree = self.tree.subtree(net)
        removed = forest.removable(subtree, set())
        kept = [name for name in subtree.cells if name not in removed]
        leaves = [pin for tree_net in subtree.nets() for pin in subtree.leaves.get(tree_net, [])]
        sinks = [reset_sink(pin, *self.netlist.place[pin], subtree.polarity(pin)) for pin in leaves]
        pin, model = self.driver(net)
        x, y = self.netlist.place[pin]
        driver = Sink(name=pin, x=x, y=y, cap={c: 0.0 for c in kit.CORNERS},
                      max_slew={c: kit.CELL_INPUT_MAX_SLEW for c in kit.CORNERS})
        try:
            plan = build_tree(driver, model, sinks, kit.buffers(), kit.WIRE, BOUNDS, prefix="isonzo_1")
        except (NoRoom, Unbuildable):
            return None
        price = Price(rerouted=forest.rebuild_reroutes(subtree, removed, len(plan.cells)),
                      cells=len(plan.cells) - len(removed))
        return Rebuild(subtree=subtree, removed=removed, kept=kept, leaves=leaves, plan=plan, price=price)


def walk(tree, net):
    """The nets from net up to the root net."""
    nets = [net]
    while tree.parent_net(nets[-1]) is not None:
        nets.append(tree.parent_net(nets[-1]))
    return nets


def path_cells(tree, leaf):
    net = next(tree_net for tree_net, pins in tree.leaves.items() if leaf in pins)
    cells = []
    while net in tree.driven_by:
        cells.append(tree.driven_by[net])
        net = tree.cells[cells[-1]].input_net
    return cells


# A 2,000-flop reset tree as the stock flow leaves it

LONE = "u_rst_buf_3_0"          # a leaf buffer placed 1 mm from its eight flops
SPREAD_GROUP = "u_far"          # 64 flops over 400 x 400 um behind leaf buffers that stand together


@pytest.fixture(scope="module")
def reset_tree():
    netlist = Netlist("rst_sync_n", "u_rst_sync_q_reg/Q", 10.0, 990.0)

    # 1,936 flops spread over the die in compact groups of eight
    pins = reset_pins(1936, (0.0, 0.0, 1000.0, 1000.0), seed=1936)
    groups = clusters(pins, FANOUT)

    # 64 flops over one corner, dealt to eight leaf buffers without regard to place
    spread = reset_pins(64, (0.0, 0.0, 400.0, 400.0), seed=64, prefix="u_far_ff")
    far_groups = [spread[index::8] for index in range(8)]

    levels = stock_levels(netlist, groups, ["sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8"], "u_rst_buf")

    # the far group joins the tree under one more level-2 buffer, all nine cells at (5, 5), on the level-1 net
    # with the fewest loads
    level_one = min((net for _, net in levels[2]), key=lambda net: len(netlist.nets[net].loads))
    assert len(netlist.nets[level_one].loads) < FANOUT
    far_net = netlist.cell(f"{SPREAD_GROUP}_2", "sg13g2_buf_4", level_one, f"{SPREAD_GROUP}_2_net", 5.0, 5.0)
    far_leaf_nets = []
    for index, group in enumerate(far_groups):
        net = netlist.cell(f"{SPREAD_GROUP}_3_{index}", "sg13g2_buf_1", far_net, f"{SPREAD_GROUP}_3_{index}_net",
                           5.0, 5.0)
        for pin, x, y in group:
            netlist.leaf(net, pin, x, y)
        far_leaf_nets.append(net)

    # the lone leaf buffer is the smallest and stands 1 mm (Manhattan) from its flops
    index, lone = next((index, cell) for index, cell in enumerate(netlist.cells) if cell.name == LONE)
    flops_x, flops_y = centre([(pin, *netlist.place[pin]) for pin in netlist.nets[lone.output_net].loads])
    x = flops_x + 500.0 if flops_x < 500.0 else flops_x - 500.0
    y = flops_y + 500.0 if flops_y < 500.0 else flops_y - 500.0
    lone = dataclasses.replace(lone, master="sg13g2_buf_1", x=x, y=y)
    netlist.cells[index] = lone
    netlist.masters[LONE] = lone.master
    netlist.place[lone.input_pin] = netlist.place[lone.output_pin] = (x, y)

    tree = netlist.tree()
    return netlist, tree, lone.output_net, far_net, far_leaf_nets


def test_reset_tree_as_read(reset_tree):
    netlist, tree, _, far_net, far_leaf_nets = reset_tree
    assert tree.root_net == "rst_sync_n"
    assert tree.root_driver == "u_rst_sync_q_reg/Q"
    assert tree.leaf_count() == 2000
    assert len(tree.cells) == 242 + 31 + 4 + 9 == 286
    assert tree.depth() == 3
    assert tree.nets()[0] == tree.root_net
    assert tree.leaf_count(far_net) == 64
    assert all(tree.leaf_count(net) == 8 for net in far_leaf_nets)
    assert all(tree.polarity(pin) == 0 for pins in tree.leaves.values() for pin in pins)


def test_miss_on_one_leaf_net_gets_local_fixes(reset_tree):
    # Every rebuild reroutes the subtree's net and one net per new cell. The lone net needs at least one new
    # buffer, so its own rebuild at best ties one repeater, and every larger subtree reroutes at least 1 + 8.
    netlist, tree, lone_net, _, _ = reset_tree
    planner = Planner(netlist, tree)
    local_calls = []

    def local(nets):
        local_calls.append(sorted(nets))
        return Price(REPEATER.rerouted * len(nets), REPEATER.cells * len(nets))

    for whole_tree in (False, True):
        planner.calls.clear()
        assert forest.choose(tree, [lone_net], planner, local, REROUTE_CAP, whole_tree) is None

        path = walk(tree, lone_net)
        assert planner.calls[0] == lone_net
        assert set(planner.calls) <= set(path), "rebuilds priced off the walk from the violating net"
        assert path[:3] == [net for net in path if net in planner.calls][:3], "the walk skipped a level"
        assert local_calls and all(nets == [lone_net] for nets in local_calls)

    lone_rebuild = planner.made[lone_net]
    assert lone_rebuild is None or len(lone_rebuild.plan.cells) >= 1
    for net, made in planner.made.items():
        if made is None:
            continue
        assert len(made.plan.cells) >= count_bound(tree.leaf_count(net)), net
        assert made.price.rerouted == 1 + len(made.plan.cells), net
        assert not strictly_cheaper(made.price, REPEATER) or made.price.rerouted > REROUTE_CAP or net == tree.root_net


def test_misses_under_one_buffer_rebuild_that_subtree(reset_tree):
    netlist, tree, _, far_net, far_leaf_nets = reset_tree
    planner = Planner(netlist, tree)

    def local(nets):
        return Price(REPEATER.rerouted * len(nets), REPEATER.cells * len(nets))

    chosen = forest.choose(tree, far_leaf_nets, planner, local, REROUTE_CAP, False)

    # each leaf net alone: its eight flops lie 400 um apart, so its rebuild needs new buffers and is no cheaper
    for net in far_leaf_nets:
        made = planner.made.get(net)
        assert made is None or not strictly_cheaper(made.price, REPEATER), (net, made and made.price)

    # the subtree of all eight removes its eight leaf buffers and plans 64 flops, against 8 repeaters (16, 8)
    assert chosen is not None, "local fixes chosen where the subtree's rebuild is cheaper"
    assert chosen is planner.made[far_net]
    assert chosen.subtree.root_net == far_net
    assert chosen.subtree.leaf_count() == 64 < tree.leaf_count()
    assert sorted(chosen.removed) == sorted(f"{SPREAD_GROUP}_3_{index}" for index in range(8))
    assert chosen.price.rerouted <= REROUTE_CAP
    assert chosen.price.rerouted == 1 + len(chosen.plan.cells)
    assert strictly_cheaper(chosen.price, Price(16, 8))

    load = 64 * kit.FLOP_RESET["fast"][0]
    strongest = min(model.max_cap for model in kit.per_corner("buf_16").values())
    assert len(chosen.plan.cells) >= max(math.ceil(load / strongest), count_bound(64)) == 8


def test_rebuild_over_the_cap_is_not_chosen(reset_tree):
    netlist, tree, _, far_net, far_leaf_nets = reset_tree
    planner = Planner(netlist, tree)

    def local(nets):
        return Price(REPEATER.rerouted * len(nets), REPEATER.cells * len(nets))

    # the far subtree reroutes at least 1 + 8 nets, every larger one more
    assert forest.choose(tree, far_leaf_nets, planner, local, 8, False) is None
    assert forest.choose(tree, far_leaf_nets, planner, local, 8, True) is None


# Inverter pairs and polarity

@pytest.fixture(scope="module")
def inverted_tree():
    netlist = Netlist("n_root", "u_src_reg/Q", 150.0, 2.0)
    generator = random.Random(68)
    expected = {}

    def flops(net, count, polarity):
        for _ in range(count):
            pin = f"u_ff_{len(expected)}/RESET_B"
            netlist.leaf(net, pin, generator.uniform(0, 300), generator.uniform(0, 300))
            expected[pin] = polarity

    flops("n_root", 4, 0)
    netlist.cell("u_inv_a", "sg13g2_inv_2", "n_root", "n_a", 100.0, 100.0)
    netlist.cell("u_inv_b", "sg13g2_inv_2", "n_a", "n_b", 110.0, 100.0)
    flops("n_a", 8, 1)
    flops("n_b", 16, 0)
    netlist.cell("u_buf_c", "sg13g2_buf_2", "n_root", "n_c", 200.0, 100.0)
    flops("n_c", 16, 0)
    netlist.cell("u_inv_d", "sg13g2_inv_1", "n_root", "n_d", 150.0, 200.0)
    netlist.cell("u_buf_e", "sg13g2_buf_2", "n_d", "n_e", 160.0, 200.0)
    flops("n_e", 16, 1)
    netlist.cell("u_inv_f", "sg13g2_inv_1", "n_d", "n_f", 140.0, 210.0)
    netlist.cell("u_inv_g", "sg13g2_inv_1", "n_f", "n_g", 140.0, 220.0)
    flops("n_g", 8, 1)
    return netlist, netlist.tree(), expected


def test_polarity_is_the_parity_of_inverters_from_the_root(inverted_tree):
    _, tree, expected = inverted_tree
    assert tree.leaf_count() == 68
    assert tree.depth() == 3
    assert {name for name, inverting in tree.inverting.items() if inverting} == {
        "u_inv_a", "u_inv_b", "u_inv_d", "u_inv_f", "u_inv_g"}
    for leaf, polarity in expected.items():
        assert tree.polarity(leaf) == polarity, leaf


def test_nets_run_top_down(inverted_tree):
    _, tree, _ = inverted_tree
    nets = tree.nets()
    assert nets[0] == "n_root"
    assert sorted(nets) == sorted(["n_root", "n_a", "n_b", "n_c", "n_d", "n_e", "n_f", "n_g"])
    for net in nets[1:]:
        assert nets.index(tree.parent_net(net)) < nets.index(net), net
    assert tree.parent_net("n_root") is None
    assert tree.parent_net("n_b") == "n_a"


def test_subtree_polarity_counts_from_its_own_net(inverted_tree):
    _, tree, expected = inverted_tree
    subtree = tree.subtree("n_a")
    assert subtree.root_net == "n_a"
    assert set(subtree.cells) == {"u_inv_b"}
    assert subtree.leaf_count() == 24
    for leaf in subtree.leaves["n_a"]:
        assert subtree.polarity(leaf) == 0
    for leaf in subtree.leaves["n_b"]:
        assert subtree.polarity(leaf) == 1 and expected[leaf] == 0


def planned_inversions(netlist, tree, net):
    planner = Planner(netlist, tree)
    subtree = tree.subtree(net)
    sinks = [reset_sink(pin, *netlist.place[pin], subtree.polarity(pin))
             for tree_net in subtree.nets() for pin in subtree.leaves.get(tree_net, [])]
    pin, model = planner.driver(net)
    x, y = netlist.place[pin]
    driver = Sink(name=pin, x=x, y=y, cap={c: 0.0 for c in kit.CORNERS},
                  max_slew={c: kit.CELL_INPUT_MAX_SLEW for c in kit.CORNERS})
    plan = build_tree(driver, model, sinks, kit.buffers(), kit.WIRE, BOUNDS, inverters=kit.inverters())
    analysis = plan_checks.analyse(plan, driver, model, sinks, MASTERS, kit.WIRE, BOUNDS, kit.CELL_INPUT_MAX_SLEW)
    assert not analysis.errors, analysis.report()
    return sinks, analysis


@pytest.mark.parametrize("net", ["n_root", "n_a", "n_d"])
def test_rebuild_keeps_every_leaf_polarity(inverted_tree, net):
    netlist, tree, expected = inverted_tree
    sinks, analysis = planned_inversions(netlist, tree, net)
    above = tree.polarity(sinks[0].name) ^ sinks[0].polarity
    wrong = [sink.name for sink in sinks if analysis.inversions[sink.name] % 2 != sink.polarity]
    assert not wrong, f"{len(wrong)} leaves change polarity: {wrong[:8]}"
    for sink in sinks:
        assert (analysis.inversions[sink.name] + above) % 2 == expected[sink.name], sink.name


# Where the walk stops

def kit_liberty(corner):
    root = os.environ.get("PDK_ROOT")
    assert root, "PDK_ROOT must name the kit for the tree-cell rules"
    view = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}[corner]
    path = Path(root) / f"ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_{view}.lib"
    assert path.is_file(), f"{path} is missing"
    return path


@pytest.fixture(scope="module")
def library():
    return {corner: read_libraries([kit_liberty(corner)]) for corner in ("slow", "fast")}


def run_config(delays=None, dont_touch=None):
    cells = Cells() if delays is None else Cells(delays=delays)
    return RunConfig(
        path=Path("eco.toml"),
        design=Design(db=Path("6_final.odb"), netlist=Path("6_final.v"), top="pktbuf"),
        corners=[Corner(name="slow", role="slow", liberty=[kit_liberty("slow")]),
                 Corner(name="fast", role="fast", liberty=[kit_liberty("fast")])],
        modes=[Mode(name="func", sdc=Path("pktbuf_func.sdc"))],
        extraction=Extraction(rules=Path("IHP_rcx_patterns.rules")),
        cells=cells,
        dont_touch=dont_touch or DontTouch(),
    )


@pytest.fixture(scope="module")
def stops():
    netlist = Netlist("n_rst", "u_rst_sync_reg/Q")
    netlist.cell("u_buf_1", "sg13g2_buf_2", "n_rst", "n_1")
    netlist.cell("u_inv_1", "sg13g2_inv_2", "n_rst", "n_2")
    # tree cells by function, whatever their names
    netlist.cell("u_dly_stage_3", "sg13g2_buf_4", "n_1", "n_named")
    netlist.cell("u_buf_9", "sg13g2_inv_1", "n_2", "n_9")
    # stops: a hold delay cell, the tool's own buffer, a dont_touch net and a dont_touch cell
    netlist.cell("u_hold_dly", "sg13g2_dlygate4sd1_1", "n_1", "n_dly")
    netlist.cell("isonzo_3_7", "sg13g2_buf_4", "n_rst", "isonzo_net_3_7")
    netlist.cell("u_buf_dt", "sg13g2_buf_2", "n_2", "n_dt", net_dont_touch=True)
    netlist.cell("u_buf_cell_dt", "sg13g2_buf_2", "n_rst", "n_cdt", dont_touch=True)
    for net, count in (("n_rst", 2), ("n_1", 4), ("n_2", 4), ("n_named", 2), ("n_9", 2), ("n_dly", 2),
                       ("isonzo_net_3_7", 3), ("n_dt", 2), ("n_cdt", 2)):
        for index in range(count):
            netlist.leaf(net, f"u_{net}_ff_{index}/RESET_B")

    # a clock buffer, on a tree of its own
    netlist.net("clk_in", "clk_in", clock=True)
    netlist.cell("u_clk_buf", "sg13g2_buf_4", "clk_in", "n_clk", clock=True)
    for index in range(4):
        netlist.leaf("n_clk", f"u_clk_ff_{index}/CLK")
    return netlist


TREE_CELLS = {"u_buf_1": "buffer", "u_inv_1": "inverter", "u_dly_stage_3": "buffer", "u_buf_9": "inverter"}


def test_tree_cells_by_function_and_every_stop(stops, library):
    kinds = forest.tree_cell_kinds(stops.cells, stops.nets, library, run_config())
    assert kinds == TREE_CELLS


def test_walk_ends_at_each_stop(stops, library):
    kinds = forest.tree_cell_kinds(stops.cells, stops.nets, library, run_config())
    trees = forest.read_trees(stops.cells, stops.nets, kinds)
    tree = trees["n_rst"]
    assert tree.root_driver == "u_rst_sync_reg/Q"
    assert set(tree.cells) == set(TREE_CELLS)
    assert set(tree.nets()) == {"n_rst", "n_1", "n_2", "n_named", "n_9"}

    leaves = {pin for pins in tree.leaves.values() for pin in pins}
    # the delay cell and the tool's cell are leaves, and so is the driver of the dont_touch net
    for stop, net in (("u_hold_dly/A", "n_1"), ("isonzo_3_7/A", "n_rst"), ("u_buf_dt/A", "n_2"),
                      ("u_buf_cell_dt/A", "n_rst")):
        assert stop in tree.leaves[net], stop
    for beyond in ("n_dly", "isonzo_net_3_7", "n_dt", "n_cdt", "n_clk"):
        assert not any(pin.startswith(f"u_{beyond}_ff_") for pin in leaves), beyond
    assert tree.leaf_count() == 2 + 4 + 4 + 2 + 2 + 4
    assert tree.depth() == 2

    # a net below a stop is a root net of its own
    assert trees["n_dly"].root_driver == "u_hold_dly/X" and not trees["n_dly"].cells
    assert trees["isonzo_net_3_7"].root_driver == "isonzo_3_7/X" and not trees["isonzo_net_3_7"].cells
    assert "u_clk_buf" not in trees.get("clk_in", tree).cells


def test_slow_cell_is_a_delay_cell_unlisted(library):
    # dlygate4sd3 takes about 0.69 ns into its own input at the slow corner, four times buf_1's 0.16 ns
    netlist = Netlist("n_rst", "u_rst_sync_reg/Q")
    netlist.cell("u_buf_1", "sg13g2_buf_1", "n_rst", "n_1")
    netlist.cell("u_hold_dly", "sg13g2_dlygate4sd3_1", "n_rst", "n_dly")
    netlist.leaf("n_1", "u_ff_0/RESET_B")
    netlist.leaf("n_dly", "u_ff_1/RESET_B")
    kinds = forest.tree_cell_kinds(netlist.cells, netlist.nets, library, run_config(delays=[]))
    assert kinds == {"u_buf_1": "buffer"}


def test_dont_touch_of_the_run_configuration(stops, library):
    config = run_config(dont_touch=DontTouch(nets=["n_9"], cells=["u_dly_stage_*"]))
    kinds = forest.tree_cell_kinds(stops.cells, stops.nets, library, config)
    assert kinds == {"u_buf_1": "buffer", "u_inv_1": "inverter"}


# Cells kept for critical leaves

@pytest.fixture(scope="module")
def wide_tree():
    netlist = Netlist("n_clr", "u_clr_reg/Q", 250.0, 2.0)
    pins = reset_pins(496, (0.0, 0.0, 500.0, 500.0), seed=496)
    levels = stock_levels(netlist, clusters(pins, FANOUT), ["sg13g2_buf_2", "sg13g2_buf_4"], "u_clr_buf")
    input_net = {cell.name: cell.input_net for cell in netlist.cells}

    # two critical flops under one level-1 buffer, in different leaf groups
    first_buffer, first_group = levels[0][0]
    shared = input_net[first_buffer]
    second_group = next(net for name, net in levels[0][1:] if input_net[name] == shared)

    # and one of four flops straight on another level-1 net
    upper_net = next(net for _, net in levels[1] if net != shared)
    direct = [netlist.leaf(upper_net, f"u_near_{index}/RESET_B", 100.0 + index, 100.0) for index in range(4)]

    tree = netlist.tree()
    critical = {tree.leaves[first_group][0], tree.leaves[second_group][3], direct[2]}
    return netlist, tree, critical


def test_removable_keeps_the_paths_of_critical_leaves(wide_tree):
    _, tree, critical = wide_tree
    assert tree.leaf_count() == 500
    on_paths = {cell for leaf in critical for cell in path_cells(tree, leaf)}
    assert len(on_paths) == 4

    removed = forest.removable(tree, critical)
    assert set(removed) == set(tree.cells) - on_paths
    assert len(removed) == len(set(removed)) == 62 + 8 - 4
    for leaf in critical:
        assert not set(removed) & set(path_cells(tree, leaf)), leaf


def test_removable_goes_bottom_up(wide_tree):
    _, tree, critical = wide_tree
    removed = forest.removable(tree, critical)
    position = {name: index for index, name in enumerate(removed)}
    for name in removed:
        above = tree.driven_by.get(tree.cells[name].input_net)
        if above in position:
            assert position[name] < position[above], (name, above)


def test_removable_without_critical_leaves_and_with_all(wide_tree):
    _, tree, _ = wide_tree
    assert set(forest.removable(tree, set())) == set(tree.cells)
    every_leaf = {pin for pins in tree.leaves.values() for pin in pins}
    assert forest.removable(tree, every_leaf) == []


def test_removable_within_a_subtree(wide_tree):
    _, tree, critical = wide_tree
    leaf = sorted(critical)[0]
    upper_net = tree.parent_net(next(net for net, pins in tree.leaves.items() if leaf in pins))
    subtree = tree.subtree(upper_net)
    removed = forest.removable(subtree, critical)
    assert set(removed) <= set(subtree.cells)

    inside = {pin for pins in subtree.leaves.values() for pin in pins} & critical
    assert len(inside) == 2
    on_paths = {cell for item in inside for cell in path_cells(subtree, item)}
    assert len(on_paths) == 2
    assert set(subtree.cells) - set(removed) == on_paths


# Pricing

@pytest.fixture
def small_tree():
    # n_top -> u_a -> n_a -> {u_a1 -> n_a1, u_a2 -> n_a2}, n_top -> u_b -> n_b
    netlist = Netlist("n_top", "u_src_reg/Q")
    netlist.cell("u_a", "sg13g2_buf_4", "n_top", "n_a")
    netlist.cell("u_a1", "sg13g2_buf_2", "n_a", "n_a1")
    netlist.cell("u_a2", "sg13g2_buf_2", "n_a", "n_a2")
    netlist.cell("u_b", "sg13g2_buf_2", "n_top", "n_b")
    for net in ("n_a1", "n_a2", "n_b"):
        for index in range(8):
            netlist.leaf(net, f"u_{net}_ff_{index}/RESET_B")
    return netlist.tree()


class Priced:
    """A rebuild callable that returns a fixed price per subtree, or None where none is given."""

    def __init__(self, tree, prices):
        self.tree = tree
        self.prices = prices
        self.calls = []

    def __call__(self, net):
        self.calls.append(net)
        if self.prices.get(net) is None:
            return None
        return Rebuild(subtree=self.tree.subtree(net), removed=[], kept=[], leaves=[],
                       plan=TreePlan(net=net, cells=[], depth=0, lower_bound=0), price=Price(*self.prices[net]))


def local_at(price):
    calls = []

    def local(nets):
        calls.append(frozenset(nets))
        return Price(price[0] * len(nets), price[1] * len(nets))

    local.calls = calls
    return local


def chosen_net(result):
    return None if result is None else result.subtree.root_net


def test_cheaper_compares_rerouted_nets_before_cells():
    assert forest.cheaper(Price(3, 10), Price(4, 1))
    assert not forest.cheaper(Price(5, -10), Price(4, 1))
    assert forest.cheaper(Price(4, 0), Price(4, 1))
    assert not forest.cheaper(Price(4, 2), Price(4, 1))


def test_cheaper_gives_a_tie_to_the_local_fixes():
    assert not forest.cheaper(Price(4, 1), Price(4, 1))
    assert not forest.cheaper(Price(0, 0), Price(0, 0))


def test_local_fixes_win_a_tie(small_tree):
    rebuild = Priced(small_tree, {"n_a1": (2, 1), "n_a": (2, 1), "n_top": (2, 1)})
    assert forest.choose(small_tree, ["n_a1"], rebuild, local_at((2, 1)), REROUTE_CAP, True) is None


def test_fewer_rerouted_nets_win_over_fewer_cells(small_tree):
    rebuild = Priced(small_tree, {"n_a1": (1, 6)})
    result = forest.choose(small_tree, ["n_a1"], rebuild, local_at((2, 1)), REROUTE_CAP, False)
    assert chosen_net(result) == "n_a1"

    rebuild = Priced(small_tree, {"n_a1": (3, -5), "n_a": (3, -9)})
    assert forest.choose(small_tree, ["n_a1"], rebuild, local_at((2, 1)), REROUTE_CAP, False) is None


def test_first_cheaper_subtree_on_the_way_up(small_tree):
    rebuild = Priced(small_tree, {"n_a1": (3, 1), "n_a": (1, 0), "n_top": (0, 0)})
    result = forest.choose(small_tree, ["n_a1"], rebuild, local_at((2, 1)), REROUTE_CAP, True)
    assert chosen_net(result) == "n_a"
    assert rebuild.calls[:2] == ["n_a1", "n_a"]


def test_subtree_that_cannot_meet_the_bounds_is_passed_over(small_tree):
    rebuild = Priced(small_tree, {"n_a1": None, "n_a": (1, 0)})
    result = forest.choose(small_tree, ["n_a1"], rebuild, local_at((2, 1)), REROUTE_CAP, False)
    assert chosen_net(result) == "n_a"


def test_whole_tree_only_when_allowed(small_tree):
    prices = {"n_a1": (5, 5), "n_a": (5, 5), "n_top": (1, 0)}
    assert forest.choose(small_tree, ["n_a1"], Priced(small_tree, prices), local_at((2, 1)), REROUTE_CAP,
                         False) is None
    result = forest.choose(small_tree, ["n_a1"], Priced(small_tree, prices), local_at((2, 1)), REROUTE_CAP, True)
    assert chosen_net(result) == "n_top"

    # a miss on the root net itself
    assert forest.choose(small_tree, ["n_top"], Priced(small_tree, prices), local_at((2, 1)), REROUTE_CAP,
                         False) is None
    result = forest.choose(small_tree, ["n_top"], Priced(small_tree, prices), local_at((2, 1)), REROUTE_CAP, True)
    assert chosen_net(result) == "n_top"


def test_rebuild_over_the_cap_is_passed_over(small_tree):
    local = local_at((20, 10))
    rebuild = Priced(small_tree, {"n_a1": (11, 1), "n_a": (10, 2), "n_top": (1, 0)})
    assert chosen_net(forest.choose(small_tree, ["n_a1"], rebuild, local, 10, True)) == "n_a"
    assert chosen_net(forest.choose(small_tree, ["n_a1"], rebuild, local, 11, True)) == "n_a1"
    rebuild = Priced(small_tree, {"n_a1": (11, 1), "n_a": (12, 2), "n_top": (13, 0)})
    assert forest.choose(small_tree, ["n_a1"], rebuild, local, 10, True) is None


def test_local_fixes_priced_for_the_violating_nets_of_each_subtree(small_tree):
    local = local_at((2, 1))
    rebuild = Priced(small_tree, {"n_a1": (9, 9), "n_b": (9, 9), "n_a": (9, 9), "n_top": (9, 9)})
    assert forest.choose(small_tree, ["n_a1", "n_b"], rebuild, local, REROUTE_CAP, True) is None
    expected = {frozenset({"n_a1"}), frozenset({"n_b"}), frozenset({"n_a1", "n_b"})}
    assert set(local.calls) <= expected
    assert frozenset({"n_a1"}) in local.calls and frozenset({"n_a1", "n_b"}) in local.calls
    assert set(rebuild.calls) == {"n_a1", "n_a", "n_b", "n_top"}


def test_rebuild_reroutes_counts_changed_and_new_nets(small_tree):
    # n_a keeps u_a and u_a1 for a critical flop under u_a1, and loses u_a2: n_a changes, n_a2 and n_b go
    assert forest.removable(small_tree, {"u_n_a1_ff_0/RESET_B"}) in (["u_a2", "u_b"], ["u_b", "u_a2"])
    assert forest.rebuild_reroutes(small_tree, ["u_a2", "u_b"], 3) == 1 + 1 + 3
    # everything goes: the root net and the new nets
    assert forest.rebuild_reroutes(small_tree, ["u_a1", "u_a2", "u_a", "u_b"], 4) == 1 + 4
    # a leaf subtree with no cell, planned with two
    assert forest.rebuild_reroutes(small_tree.subtree("n_a1"), [], 2) == 1 + 2
