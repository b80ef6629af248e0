"""Critical buffer trees rebuilt for delay."""

import dataclasses
import json
from types import SimpleNamespace

import pytest

from isonzo import decisions, forest
from isonzo.changes import insert_cell_line
from isonzo.critical import (CriticalPlan, Driver, Leaf, Refusal, candidate, check, expected_gain, path_gain,
                             plan_critical, rank, required_at, split)
from isonzo.electrical import Fix
from isonzo.forest import GraphCell, GraphNet
from isonzo.model import Bounds, Sink
from isonzo.report import Report, TreeRecord, ViewFigures, ViewReport, load_report, write_report
from isonzo.tree import build_tree

import sg13g2_cells as kit
from tree_cases import make_floor, sink_sets

FANOUT = 8
MIN_LEAVES = 64
BOUNDS = Bounds(max_fanout=FANOUT, max_slew_fraction=0.9, max_cap_fraction=0.9, max_depth=None)

# slow-corner delay of buf_4, the third of [cells] buffers, into 0.05 pF
STAGE = 0.2055 + 1.094 * 0.05

# sg13g2_mux2_1 pin S in the slow_1p08V_125C and fast_1p32V_m40C libraries (pF), and the SDC's 1.0 ns
SELECT_CAP = {"slow": 0.00464, "fast": 0.00553}
SELECT_SLEW = {"slow": 1.0, "fast": 1.0}
ROOT_PIN = "u_port[1].u_fifo.read_bin[0]$_DFF_PN0_/Q"
LAUNCH = 0.40
EPSILON = 1e-9


def flop(size, figures):
    """The root flop's output stage, modelled with a buffer's figures under the flop's own name."""
    return {corner: dataclasses.replace(model, name=f"sg13g2_dfrbp_{size}")
            for corner, model in kit.per_corner(figures).items()}


DRIVER_SIZES = [flop(1, "buf_2"), flop(2, "buf_4")]
BUFFER_NAMES = {models["slow"].name for models in kit.buffers()}
INVERTER_NAMES = {models["slow"].name for models in kit.inverters()}


def select(name, x, y, required, arrival, slew, critical=True, sensitivity=0.25, polarity=0, dont_touch=False):
    leaf = Leaf(name=name, x=x, y=y, cap=dict(SELECT_CAP), max_slew=dict(SELECT_SLEW), required=required,
                polarity=polarity, dont_touch=dont_touch, arrival=arrival, slew=slew, critical=critical,
                sensitivity=sensitivity)
    leaf.slack = required - arrival
    return leaf


def driver(sizes=DRIVER_SIZES):
    return Driver(name=ROOT_PIN, x=0.0, y=20.0, launch=LAUNCH, sizes=sizes)


def wns_of(leaves):
    return min(leaf.required - leaf.arrival for leaf in leaves)


def plan_of(leaves, inverters=None, sizes=DRIVER_SIZES):
    return plan_critical(driver(sizes), leaves, kit.buffers(), inverters, kit.WIRE, BOUNDS, STAGE, wns_of(leaves),
                         "slow")


# 141 mux selects of one read pointer bit. The stock tree keeps five of them on the root net, 0.30 ns after the
# launch, and these five lie 0.30 ns below zero. The others sit five and six stages down, between 0.50 and
# 0.15 ns below zero.

SHALLOW = 5


def pointer_selects(shallow_slew=0.20, polarity=lambda index: 0):
    leaves = []
    for index in range(SHALLOW):
        leaves.append(select(f"u_rd_mux.g_{index}/S", 10.0 + 6.0 * index, 20.0, required=LAUNCH,
                             arrival=LAUNCH + 0.30, slew=shallow_slew, polarity=polarity(index)))
    for index in range(136):
        arrival = 1.95 + 0.30 * ((index * 7) % 11) / 10
        required = arrival - 0.50 + 0.35 * index / 135
        leaves.append(select(f"u_rd_mux.g_{SHALLOW + index}/S", 20.0 + (index % 17) * 7.0,
                             5.0 + (index // 17) * 7.56, required=required, arrival=arrival, slew=0.22,
                             polarity=polarity(SHALLOW + index)))
    return leaves


def planned_paths(plan):
    """Each load's chain of planned cells from the root net, top first."""
    driving = {cell.output_net: cell for cell in plan.plan.cells}
    holder = {load: cell for cell in plan.plan.cells for load in cell.loads}
    paths = {}
    for load in plan.arrival:
        chain = []
        cell = holder.get(load)
        while cell is not None:
            chain.append(cell)
            cell = driving.get(cell.input_net)
        paths[load] = list(reversed(chain))
    return paths


def near_wns(leaves):
    wns = wns_of(leaves)
    return [leaf for leaf in leaves if leaf.required - leaf.arrival < wns + STAGE]


@pytest.fixture(scope="module")
def pointer():
    leaves = pointer_selects()
    return leaves, plan_of(leaves)


# the worst slack, not the depth

def test_depth_first_rebuild_puts_shallow_selects_deeper_and_later():
    """The bounded-load tree of a non-critical rebuild takes the shallow selects a level down, where they
    arrive later than with the stock tree and drag WNS below the stock one."""
    leaves = pointer_selects()
    sinks = [Sink(name=leaf.name, x=leaf.x, y=leaf.y, cap=leaf.cap, max_slew=leaf.max_slew) for leaf in leaves]
    root = Sink(name=ROOT_PIN, x=0.0, y=20.0, cap={c: 0.0 for c in kit.CORNERS},
                max_slew={c: 1.0 for c in kit.CORNERS})
    plan = build_tree(root, DRIVER_SIZES[0], sinks, kit.buffers(), kit.WIRE, BOUNDS)
    behind = {load for cell in plan.cells for load in cell.loads}
    late = [leaf.name for leaf in leaves[:SHALLOW]
            if leaf.name in behind and LAUNCH + plan.sink_delay[leaf.name] > leaf.arrival]
    assert late, "the bounded-load tree kept the shallow selects where they were"
    assert min(leaf.required - LAUNCH - plan.sink_delay[leaf.name] for leaf in leaves[:SHALLOW]) < wns_of(leaves)


def test_pointer_tree_is_planned(pointer):
    leaves, plan = pointer
    assert isinstance(plan, CriticalPlan), plan
    assert set(plan.arrival) == {leaf.name for leaf in leaves}


def test_no_select_near_the_wns_arrives_later_than_stock(pointer):
    leaves, plan = pointer
    assert isinstance(plan, CriticalPlan), plan
    late = [(leaf.name, leaf.arrival, plan.arrival[leaf.name]) for leaf in near_wns(leaves)
            if plan.arrival[leaf.name] > leaf.arrival + EPSILON]
    assert not late


def test_worst_critical_slack_is_no_worse_than_stock(pointer):
    leaves, plan = pointer
    assert isinstance(plan, CriticalPlan), plan
    stock = min(leaf.required - leaf.arrival for leaf in leaves if leaf.critical)
    planned = min(required_at(leaf, plan.slew[leaf.name]) - plan.arrival[leaf.name]
                  for leaf in leaves if leaf.critical)
    assert plan.slack_before == pytest.approx(stock)
    assert plan.slack_after == pytest.approx(planned)
    assert planned >= stock
    assert plan.gain == pytest.approx(plan.slack_after - plan.slack_before)


def test_latest_required_selects_take_the_extra_levels(pointer):
    leaves, plan = pointer
    assert isinstance(plan, CriticalPlan), plan
    shallow = max(plan.depth[leaf.name] for leaf in leaves[:SHALLOW])
    deep = min(plan.depth[leaf.name] for leaf in leaves[SHALLOW:])
    assert shallow <= deep
    paths = planned_paths(plan)
    assert all(plan.depth[name] == len(chain) for name, chain in paths.items())


def test_pointer_plan_passes_its_acceptance(pointer):
    leaves, plan = pointer
    assert isinstance(plan, CriticalPlan), plan
    assert check(leaves, plan, STAGE, wns_of(leaves)) == []
    assert expected_gain(leaves, plan) > 0


def test_tight_stock_slew_on_the_root_net_still_gets_a_plan():
    loose = pointer_selects(shallow_slew=0.20)
    tight = pointer_selects(shallow_slew=0.15)
    feasible = plan_of(loose)
    assert isinstance(feasible, CriticalPlan), feasible
    assert check(tight, feasible, STAGE, wns_of(tight)) == []
    plan = plan_of(tight)
    assert isinstance(plan, CriticalPlan), plan
    assert check(tight, plan, STAGE, wns_of(tight)) == []


# the slew rule and the driver

def test_no_load_gets_a_slew_above_its_stock_slew(pointer):
    leaves, plan = pointer
    assert isinstance(plan, CriticalPlan), plan
    high = [(leaf.name, leaf.slew, plan.slew[leaf.name]) for leaf in leaves
            if plan.slew[leaf.name] > leaf.slew + EPSILON]
    assert not high


def test_root_flop_is_sized_never_cloned(pointer):
    leaves, plan = pointer
    assert isinstance(plan, CriticalPlan), plan
    assert plan.driver_master in {sizes["slow"].name for sizes in DRIVER_SIZES}
    assert {cell.master for cell in plan.plan.cells} <= BUFFER_NAMES
    instance = ROOT_PIN.rsplit("/", 1)[0]
    assert all(cell.name != instance for cell in plan.plan.cells)
    # every load hangs from the one root net that the flop drives
    tops = {chain[0].input_net for chain in planned_paths(plan).values() if chain}
    assert len(tops) <= 1


# ranking at the planned slews

def test_required_time_follows_the_slew():
    leaf = select("u_rd_mux.g_0/S", 0.0, 0.0, required=1.00, arrival=0.5, slew=0.30, sensitivity=0.5)
    assert required_at(leaf, 0.30) == pytest.approx(1.00)
    assert required_at(leaf, 0.20) == pytest.approx(1.05)
    assert required_at(leaf, 0.40) == pytest.approx(0.95)
    flop_input = select("u_q_reg/D", 0.0, 0.0, required=1.00, arrival=0.5, slew=0.30, sensitivity=0.0)
    assert required_at(flop_input, 0.10) == pytest.approx(1.00)


def test_planned_slews_reverse_two_selects_30_ps_apart():
    early = select("u_rd_mux.g_a/S", 0.0, 0.0, required=1.00, arrival=0.8, slew=0.10, sensitivity=0.0)
    late = select("u_rd_mux.g_b/S", 5.0, 0.0, required=0.97, arrival=0.8, slew=0.30, sensitivity=0.5)
    assert [leaf.name for leaf in rank([late, early])] == ["u_rd_mux.g_a/S", "u_rd_mux.g_b/S"]
    # at 0.20 ns the second select's required time is 1.02 ns
    slews = {"u_rd_mux.g_a/S": 0.10, "u_rd_mux.g_b/S": 0.20}
    assert [leaf.name for leaf in rank([early, late], slews)] == ["u_rd_mux.g_b/S", "u_rd_mux.g_a/S"]
    # a load without a planned slew is ranked at its stock slew
    assert [leaf.name for leaf in rank([early, late], {"u_rd_mux.g_b/S": 0.30})] == \
        ["u_rd_mux.g_a/S", "u_rd_mux.g_b/S"]


def test_rank_ties_by_name():
    first = select("u_rd_mux.g_1/S", 0.0, 0.0, required=1.0, arrival=0.5, slew=0.1)
    second = select("u_rd_mux.g_2/S", 0.0, 0.0, required=1.0, arrival=0.5, slew=0.1)
    assert [leaf.name for leaf in rank([second, first])] == ["u_rd_mux.g_1/S", "u_rd_mux.g_2/S"]


def test_plan_slacks_are_taken_at_the_planned_slews(pointer):
    leaves, plan = pointer
    assert isinstance(plan, CriticalPlan), plan
    for leaf in leaves:
        assert plan.required[leaf.name] == pytest.approx(required_at(leaf, plan.slew[leaf.name]))
    planned = min(plan.required[leaf.name] - plan.arrival[leaf.name] for leaf in leaves if leaf.critical)
    stock = min(leaf.required - leaf.arrival for leaf in leaves if leaf.critical)
    assert expected_gain(leaves, plan) == pytest.approx(planned - stock)


# inverter parity

def parity_errors(plan, leaves):
    inverting = INVERTER_NAMES
    errors = []
    for leaf in leaves:
        chain = planned_paths(plan)[leaf.name]
        parity = sum(cell.master in inverting for cell in chain) & 1
        if parity != leaf.polarity:
            errors.append(f"{leaf.name} needs {leaf.polarity}, planned {parity}")
    return errors


def test_inverting_tree_keeps_every_polarity():
    # a select on the stock root net has no inverter above it
    leaves = pointer_selects(polarity=lambda index: int(index >= SHALLOW and index % 3 == 0))
    plan = plan_of(leaves, inverters=kit.inverters())
    assert isinstance(plan, CriticalPlan), plan
    assert not parity_errors(plan, leaves)
    assert check(leaves, plan, STAGE, wns_of(leaves)) == []


def test_other_polarity_without_inverters_refuses_the_plan():
    leaves = pointer_selects(polarity=lambda index: index == 70)
    plan = plan_of(leaves, inverters=None)
    assert isinstance(plan, Refusal)
    assert plan.rule == "polarity"


# fixed loads: macro pins and dont_touch leaves stay on the root net

def test_fixed_loads_stay_on_the_root_net():
    leaves = pointer_selects()
    sram = Leaf(name="u_sram_0/A_ADDR[3]", x=4.0, y=24.0, cap={c: kit.SRAM_ADDR[c][0] for c in kit.CORNERS},
                max_slew={c: kit.SRAM_ADDR[c][1] for c in kit.CORNERS}, required=3.0, dont_touch=True,
                arrival=LAUNCH + 0.30, slew=0.20, critical=False)
    plan = plan_of(leaves + [sram])
    assert isinstance(plan, CriticalPlan), plan
    behind = {load for cell in plan.plan.cells for load in cell.loads}
    assert sram.name not in behind
    outputs = {cell.output_net for cell in plan.plan.cells}
    root_items = [cell for cell in plan.plan.cells if cell.input_net not in outputs]
    on_root = [leaf for leaf in leaves if leaf.name not in behind]
    assert len(root_items) + len(on_root) + 1 <= FANOUT


# acceptance of a plan

def test_acceptance_names_the_rule_and_the_load(pointer):
    leaves, plan = pointer
    assert isinstance(plan, CriticalPlan), plan
    wns = wns_of(leaves)
    shallow = leaves[0].name

    later = dict(plan.arrival)
    later[shallow] = leaves[0].arrival + 0.05
    texts = check(leaves, dataclasses.replace(plan, arrival=later), STAGE, wns)
    assert any(text.startswith("near_wns") and shallow in text for text in texts), texts

    faster = dict(plan.slew)
    faster[shallow] = leaves[0].slew + 0.05
    texts = check(leaves, dataclasses.replace(plan, slew=faster), STAGE, wns)
    assert any(text.startswith("slew") and shallow in text for text in texts), texts


def test_plan_that_gains_nothing_is_refused():
    leaves = pointer_selects()
    stock = {leaf.name: leaf for leaf in leaves}
    same = CriticalPlan(plan=None, driver_master="sg13g2_dfrbp_1",
                        arrival={name: leaf.arrival for name, leaf in stock.items()},
                        slew={name: leaf.slew for name, leaf in stock.items()},
                        required={name: leaf.required for name, leaf in stock.items()},
                        depth={name: 0 for name in stock}, slack_before=wns_of(leaves),
                        slack_after=wns_of(leaves), gain=0.0)
    texts = check(leaves, same, STAGE, wns_of(leaves))
    assert [text.split()[0].rstrip(":") for text in texts] == ["no_gain"]


# expected gain on a start

@pytest.mark.parametrize("critical, levels", [(141, 2), (137, 2), (64, 1), (65, 2), (9, 1), (8, 0), (1, 0)])
def test_path_gain(critical, levels):
    stages = [0.31, 0.27, 0.29, 0.30, 0.28, 0.26]
    assert path_gain(stages, critical, STAGE) == pytest.approx(sum(stages) - levels * STAGE)


def test_path_gain_of_141_selects_saves_four_stages_of_six():
    assert path_gain([STAGE] * 6, 141, STAGE) == pytest.approx(4 * STAGE)


# reading the stock tree: candidates and the split

class Netlist:
    """GraphCell and GraphNet records of a hand-made tree."""

    def __init__(self, root, driver):
        self.cells, self.nets, self.kinds = [], {}, {}
        self.root = root
        self.net(root, driver)

    def net(self, name, driver, dont_touch=False):
        self.nets[name] = GraphNet(name=name, driver=driver, loads=[], dont_touch=dont_touch)

    def leaf(self, net, pin):
        self.nets[net].loads.append(pin)
        return pin

    def cell(self, name, input_net, output_net, master="sg13g2_buf_2"):
        inverter = "_inv_" in master
        output = f"{name}/Y" if inverter else f"{name}/X"
        self.cells.append(GraphCell(name=name, master=master, input_pin=f"{name}/A", output_pin=output,
                                    input_net=input_net, output_net=output_net, x=0.0, y=0.0))
        self.kinds[name] = "inverter" if inverter else "buffer"
        self.leaf(input_net, f"{name}/A")
        self.net(output_net, output)
        return output_net

    def tree(self):
        return forest.read_trees(self.cells, self.nets, self.kinds)[self.root]


def fanned_tree(leaves, root_pin=ROOT_PIN):
    """Eight buffers under the root net, the leaves dealt among them."""
    netlist = Netlist("u_port[1].u_fifo.read_bin[0]", root_pin)
    for index in range(8):
        netlist.cell(f"u_fifo.rd_buf_{index}", netlist.root, f"u_fifo.rd_sel_{index}")
    for index in range(leaves):
        netlist.leaf(f"u_fifo.rd_sel_{index % 8}", f"u_rd_mux.g_{index}/S")
    return netlist.tree()


def worst_path(through):
    return ["u_port[1].u_fifo.read_bin[0]$_DFF_PN0_/CLK"] + through + ["u_rd_mux.g_3/S", "u_rd_mux.g_3/X",
                                                                       "u_port[1].u_out.q[3]$_DFF_PN0_/D"]


def test_candidate_needs_min_leaves_and_the_root_on_a_worst_path():
    on_path = [worst_path([ROOT_PIN, "u_fifo.rd_buf_3/A", "u_fifo.rd_buf_3/X"])]
    assert candidate(fanned_tree(64), on_path, MIN_LEAVES)
    assert not candidate(fanned_tree(63), on_path, MIN_LEAVES)
    # the worst path runs through a tree buffer but starts at another flop
    elsewhere = [["u_port[0].u_fifo.read_bin[0]$_DFF_PN0_/CLK", "u_port[0].u_fifo.read_bin[0]$_DFF_PN0_/Q",
                  "u_fifo.rd_buf_3/A", "u_fifo.rd_buf_3/X", "u_rd_mux.g_3/S"]]
    assert not candidate(fanned_tree(141), elsewhere, MIN_LEAVES)
    assert not candidate(fanned_tree(141), [], MIN_LEAVES)
    assert candidate(fanned_tree(141), [elsewhere[0], on_path[0]], MIN_LEAVES)


def test_candidate_compares_names_in_the_timer_spelling():
    escaped = "u_port\\[1\\].u_fifo.read_bin\\[0\\]$_DFF_PN0_/Q"
    on_path = [worst_path([ROOT_PIN, "u_fifo.rd_buf_3/A", "u_fifo.rd_buf_3/X"])]
    assert candidate(fanned_tree(64, root_pin=escaped), on_path, MIN_LEAVES)


def mixed_tree():
    """A broadcast select with a few critical leaves in different branches, two SRAM pins among its leaves.

    root: b1, b2, b3, b4, b5, r_nc, r_c and u_sram_0/A_ADDR[3]
    b1: c1, c2, nc1 and b11 (four non-critical leaves)
    b2: eight non-critical leaves and b21 (four more)
    b3: c3, nc3 and u_sram_1/A_DIN[0]
    b4: b41: c4
    b5: u_sram_2/A_ADDR[0], critical but held
    """
    netlist = Netlist("u_sched.sel_bcast", "u_sched.sel_reg/Q")
    root = netlist.root
    for name in ("b1", "b2", "b3", "b4", "b5"):
        netlist.cell(f"u_sched.{name}", root, f"u_sched.n_{name}")
    netlist.leaf(root, "u_sched.r_nc/S")
    netlist.leaf(root, "u_sched.r_c/S")
    netlist.leaf(root, "u_sram_0/A_ADDR[3]")
    for pin in ("u_sched.c1/S", "u_sched.c2/S", "u_sched.nc1/S"):
        netlist.leaf("u_sched.n_b1", pin)
    netlist.cell("u_sched.b11", "u_sched.n_b1", "u_sched.n_b11")
    for index in range(4):
        netlist.leaf("u_sched.n_b11", f"u_sched.nc11_{index}/S")
    for index in range(8):
        netlist.leaf("u_sched.n_b2", f"u_sched.nc2_{index}/S")
    netlist.cell("u_sched.b21", "u_sched.n_b2", "u_sched.n_b21", master="sg13g2_buf_4")
    for index in range(4):
        netlist.leaf("u_sched.n_b21", f"u_sched.nc21_{index}/S")
    for pin in ("u_sched.c3/S", "u_sched.nc3/S", "u_sram_1/A_DIN[0]"):
        netlist.leaf("u_sched.n_b3", pin)
    netlist.cell("u_sched.b41", "u_sched.n_b4", "u_sched.n_b41")
    netlist.leaf("u_sched.n_b41", "u_sched.c4/S")
    netlist.leaf("u_sched.n_b5", "u_sram_2/A_ADDR[0]")
    return netlist.tree()


MIXED_CRITICAL = {"u_sched.c1/S", "u_sched.c2/S", "u_sched.c3/S", "u_sched.c4/S", "u_sched.r_c/S",
                  "u_sram_2/A_ADDR[0]"}
MIXED_HELD = {"u_sram_0/A_ADDR[3]", "u_sram_1/A_DIN[0]", "u_sram_2/A_ADDR[0]"}


@pytest.fixture
def mixed():
    return split(mixed_tree(), MIXED_CRITICAL, MIXED_HELD)


def test_mixed_tree_removes_only_cells_on_critical_paths(mixed):
    assert set(mixed.removed) == {"u_sched.b1", "u_sched.b4", "u_sched.b41"}
    assert mixed.removed.index("u_sched.b41") < mixed.removed.index("u_sched.b4")


def test_mixed_tree_keeps_each_non_critical_branch_as_one_load(mixed):
    assert set(mixed.branches) == {"u_sched.b11", "u_sched.b2", "u_sched.b5"}
    kept_inside = {"u_sched.b21"}
    assert not kept_inside & (set(mixed.removed) | set(mixed.branches) | set(mixed.pinned))
    for top in mixed.branches:
        assert mixed.loads.count(f"{top}/A") == 1
    assert not any(pin.startswith("u_sched.nc11_") or pin.startswith("u_sched.nc2")
                   for pin in mixed.loads)


def test_mixed_tree_pins_the_cell_that_holds_a_macro_pin(mixed):
    assert mixed.pinned == ["u_sched.b3"]
    assert mixed.moved == ["u_sched.c3/S"]
    assert "u_sched.b3/A" in mixed.loads
    assert "u_sram_1/A_DIN[0]" not in mixed.loads and "u_sched.nc3/S" not in mixed.loads


def test_mixed_tree_loads_and_fixed_loads(mixed):
    leaves = {"u_sched.c1/S", "u_sched.c2/S", "u_sched.c3/S", "u_sched.c4/S", "u_sched.r_c/S", "u_sched.r_nc/S",
              "u_sched.nc1/S"}
    inputs = {"u_sched.b11/A", "u_sched.b2/A", "u_sched.b5/A", "u_sched.b3/A"}
    assert set(mixed.loads) == leaves | inputs
    assert len(mixed.loads) == len(leaves | inputs)
    assert max(mixed.loads.index(pin) for pin in leaves) < min(mixed.loads.index(pin) for pin in inputs)
    assert mixed.fixed == ["u_sram_0/A_ADDR[3]"]
    assert not MIXED_HELD & set(mixed.loads)


def test_tree_with_critical_leaves_on_the_root_net_only_removes_nothing():
    netlist = Netlist("u_sched.sel_bcast", "u_sched.sel_reg/Q")
    netlist.leaf(netlist.root, "u_sched.r_c/S")
    netlist.cell("u_sched.b1", netlist.root, "u_sched.n_b1")
    netlist.leaf("u_sched.n_b1", "u_sched.nc1/S")
    part = split(netlist.tree(), {"u_sched.r_c/S"}, set())
    assert part.removed == []
    assert part.branches == ["u_sched.b1"]


def test_inverting_stock_tree_leaves_carry_their_parity_into_the_split():
    netlist = Netlist("u_sched.sel_bcast", "u_sched.sel_reg/Q")
    netlist.cell("u_sched.i1", netlist.root, "u_sched.n_i1", master="sg13g2_inv_2")
    netlist.cell("u_sched.i2", "u_sched.n_i1", "u_sched.n_i2", master="sg13g2_inv_2")
    netlist.leaf("u_sched.n_i1", "u_sched.c1/S")
    netlist.leaf("u_sched.n_i2", "u_sched.c2/S")
    tree = netlist.tree()
    assert (tree.polarity("u_sched.c1/S"), tree.polarity("u_sched.c2/S")) == (1, 0)
    part = split(tree, {"u_sched.c1/S", "u_sched.c2/S"}, set())
    assert set(part.removed) == {"u_sched.i1", "u_sched.i2"}
    assert set(part.loads) == {"u_sched.c1/S", "u_sched.c2/S"}


# move order, and cells of kept moves

def test_upsized_tree_buffer_is_still_removed():
    netlist = Netlist("u_sched.sel_bcast", "u_sched.sel_reg/Q")
    netlist.cell("u_sched.b1", netlist.root, "u_sched.n_b1", master="sg13g2_buf_16")
    netlist.leaf("u_sched.n_b1", "u_sched.c1/S")
    part = split(netlist.tree(), {"u_sched.c1/S"}, set())
    assert part.removed == ["u_sched.b1"]


def test_critical_rebuilds_are_tried_before_any_other_setup_move(tmp_path, monkeypatch):
    from test_counts import SlowClock, setup_run

    run = setup_run(tmp_path, monkeypatch, 3, SlowClock(0.0))
    events = []
    run.critical_step = lambda: events.append("critical")
    ranked = run.setup.moves

    def moves(view):
        events.append("ranked")
        yield from ranked(view)

    run.setup.moves = moves
    run.setup_step()
    assert events and events[0] == "critical"
    assert events.count("critical") == 1
    assert "ranked" in events


# the transaction: hold cells taken with the rebuild, or the rebuild refused

ASKING = "func_slow"


def rebuild_case(tmp_path, landing, cleared):
    """A rebuild that gains 0.4 ns of func_slow TNS and takes a fast-corner bystander from 40 ps to landing, and
    the delay cell that brings it to cleared."""
    import test_hold_floor as hold

    class Edit(hold.Edit):
        pass

    class Pool(hold.Pool):
        def state(self, limit=hold.LIMIT):
            results = super().state(limit)
            gain = sum(getattr(self.edits[line], "tns", 0.0) for line in self.kept + self.current)
            results[ASKING]["summary"]["setup_tns"] += gain
            return results

    companion = hold.delay_fix(hold.BYSTANDER, 2)
    line = insert_cell_line("isonzo_1_1", "sg13g2_buf_8", "u_port[1].u_fifo.read_bin[0]", "isonzo_net_1_1",
                            60.0, 37.8, "R0", ["u_rd_mux.g_3/S"])
    rebuild = Fix(kind="setup", target="u_port[1].u_fifo.read_bin[0]", lines=[line],
                  nets=["u_port[1].u_fifo.read_bin[0]", "isonzo_net_1_1"], note="critical tree", area=23.6,
                  added=1)
    moved = Edit(hold={hold.BYSTANDER: landing - 0.040})
    moved.tns = 0.4
    edits = {line: moved, companion.lines[0]: Edit(hold={hold.BYSTANDER: cleared - landing})}
    pool = Pool({hold.BYSTANDER: 0.040}, edits)
    run = hold.hold_run(tmp_path, pool, hold.Planner([companion]))
    recorded = []
    run.changes = type("Changes", (), {"add_all": staticmethod(recorded.extend)})()
    return run, rebuild, companion, recorded


def test_rebuild_is_kept_with_the_delay_cells_of_the_hold_miss_it_opens(tmp_path):
    run, rebuild, companion, recorded = rebuild_case(tmp_path, landing=-0.010, cleared=0.040)
    ok, why = run.attempt([rebuild], "critical", ASKING)
    assert ok, why
    assert run.context.pool.commits == [rebuild.lines + companion.lines]
    assert recorded == rebuild.lines + companion.lines


def test_rebuild_whose_delay_cells_leave_the_miss_is_refused_whole(tmp_path):
    run, rebuild, companion, recorded = rebuild_case(tmp_path, landing=-0.010, cleared=0.010)
    ok, why = run.attempt([rebuild], "critical", ASKING)
    assert not ok
    assert run.context.pool.commits == []
    assert run.context.pool.rollbacks == [rebuild.lines + companion.lines]
    assert recorded == []


# records

RECORD = {"step": "setup", "root": ROOT_PIN, "root_net": "u_port[1].u_fifo.read_bin[0]", "leaves": 141,
          "critical_leaves": 141, "stock_cells": 36, "stock_depth": 6, "cells": 20, "depth": 2,
          "driver_master": "sg13g2_dfrbp_2", "slack_before": -0.520, "slack_after": -0.260,
          "expected_gain": 0.260, "rerouted_nets": 22, "outcome": "refused", "rule": "dont_touch", "view": None,
          "figure": "root net u_port[1].u_fifo.read_bin[0] is dont_touch"}


def test_critical_tree_line_of_the_decisions_log(tmp_path):
    text = decisions.line("critical-tree", RECORD)
    tag, fields = decisions.parse(text.rstrip("\n"))
    assert (tag, fields) == ("critical-tree", RECORD)
    log = tmp_path / "decisions.log"
    log.write_text(text)
    assert [entry[1] for entry in decisions.read(log)] == ["critical-tree"]


def test_report_keeps_every_critical_tree_tried(tmp_path):
    views = {name: ViewReport(before=ViewFigures(setup_wns=-0.52), after=ViewFigures(setup_wns=-0.26))
             for name in ("func_slow", "func_fast", "div_slow", "div_fast")}
    kept = dict(RECORD, outcome="kept", rule=None, view=None, figure=None, round=1)
    tree = TreeRecord(net="u_port[1].u_fifo.read_bin[0]", sinks=141, buffers=20, lower_bound=19, depth=2,
                      root=ROOT_PIN, root_net="u_port[1].u_fifo.read_bin[0]", leaves=141, stock_cells=36,
                      depth_before=6, cells_after=20, depth_after=2, rerouted_nets=22, kept="critical", round=1)
    report = Report(config="run.toml", start_sha256="0" * 64, views=views, trees=[tree],
                    critical_trees=[kept, dict(RECORD, round=1)])
    json_path, text_path = write_report(report, tmp_path)
    data = json.loads(json_path.read_text())
    assert [record["outcome"] for record in data["critical_trees"]] == ["kept", "refused"]
    for record in data["critical_trees"]:
        assert set(RECORD) | {"round"} <= set(record)
    assert data["trees"][0]["kept"] == "critical"
    assert load_report(json_path).critical_trees == report.critical_trees
    text = text_path.read_text()
    assert ROOT_PIN in text and "dont_touch" in text



# the step on a read tree: dont_touch roots, macro pins, trees with nothing to remove

class StepNet:
    def __init__(self, name, pins, driver, dont_touch=False, macros=()):
        self.name, self.pins, self.driver = name, pins, driver
        self.any = {"dont_touch": dont_touch}
        self.infos = {ASKING: {"sinks": [{"name": pin, "macro": pin in macros} for pin in pins],
                               "total_capacitance": 0.05}}


class StepElectrical:
    """The net data that the step reads, from a hand-made tree and each pin's stock timing."""

    def __init__(self, tree, timing, dont_touch=(), macros=()):
        self.tree, self.timing = tree, timing
        self.dont_touch, self.macros = set(dont_touch), set(macros)

    def net_views(self, nets):
        views = {}
        for net in nets:
            cell = self.tree.driven_by.get(net)
            driver = self.tree.cells[cell].output_pin if cell else self.tree.root_driver
            pins = list(self.tree.leaves.get(net, [])) + [f"{name}/A" for name in self.tree.below.get(net, [])]
            views[net] = StepNet(net, pins, driver, net in self.dont_touch, self.macros)
        return views

    def sinks(self, view):
        sinks = []
        for index, pin in enumerate(view.pins):
            arrival, slack, slew = self.timing.get(pin, (1.0, 1.0, 0.2))
            sram = pin.startswith("u_sram")
            figures = kit.SRAM_ADDR if sram else {c: (SELECT_CAP[c], SELECT_SLEW[c]) for c in kit.CORNERS}
            sinks.append(Sink(name=pin, x=20.0 + 3.0 * (index % 8), y=5.0 + 3.78 * (index // 8),
                              cap={c: figures[c][0] for c in kit.CORNERS},
                              max_slew={c: figures[c][1] for c in kit.CORNERS}, slack=slack, period=4.0,
                              dont_touch=False))
        return sinks

    def bounds(self, view):
        return BOUNDS

    def margin(self, count, bounds):
        return 0.3

    def driver(self, view):
        return Sink(view.driver, 0.0, 20.0, {}, {}), DRIVER_SIZES[0], "sg13g2_dfrbp_1"

    def detour(self, view, driver, sinks):
        return 1.0

    def release(self, fix):
        pass

    def read_forest(self):
        return {self.tree.root_net: self.tree}


class StepServer:
    def __init__(self, timing, driver):
        self.timing, self.driver = timing, driver

    def query(self, procedure, *arguments):
        if procedure == "isonzo::pins_timing":
            found = {}
            for pin in arguments[0]:
                if pin == self.driver:
                    found[pin] = {"arrival": LAUNCH + DRIVER_SIZES[0]["slow"].delay_at(0.05), "slack": None,
                                  "slew": 0.1}
                else:
                    arrival, slack, slew = self.timing.get(pin, (1.0, 1.0, 0.2))
                    found[pin] = {"arrival": arrival, "slack": slack, "slew": slew}
            return found
        if procedure == "isonzo::inst_pins":
            return []
        raise AssertionError(f"unexpected query {procedure}")


class StepLibrary:
    masters = {}

    def model(self, master):
        return kit.per_corner(master.removeprefix("sg13g2_"))

    def models(self, names):
        return kit.inverters() if any("_inv_" in name for name in names) else kit.buffers()

    def liberty_cell(self, master, corner):
        return None

    def variants(self, master):
        return [master]

    def width(self, master):
        return kit.AREA_WIDTH[master.removeprefix("sg13g2_")][1] if "_buf_" in master or "_inv_" in master else 5.0

    def height(self, master):
        return kit.ROW_HEIGHT

    def area(self, master):
        return kit.AREA_WIDTH[master.removeprefix("sg13g2_")][0] if "_buf_" in master or "_inv_" in master else 9.0


def step_floor():
    """Empty rows over the selects and the root flop."""
    return make_floor(sink_sets.rows(120.0, 60.0), [])


def step_run(tree, timing, dont_touch=(), macros=()):
    from isonzo.setupfix import CriticalStep

    electrical = StepElectrical(tree, timing, dont_touch, macros)
    context = SimpleNamespace(round=1, slow_views=[ASKING], slow_corner="slow", library=StepLibrary(),
                              electrical=electrical, pool=SimpleNamespace(servers={ASKING: StepServer(
                                  timing, tree.root_driver)}),
                              instance=lambda name: {"master": "sg13g2_mux2_1"},
                              is_dont_touch_instance=lambda name: False, wire=kit.WIRE, floor=step_floor(),
                              grid=None, next_index=1)
    config = SimpleNamespace(trees=SimpleNamespace(min_leaves=MIN_LEAVES, reroute_cap=200),
                             cells=SimpleNamespace(buffers=["sg13g2_buf_1"], inverters=["sg13g2_inv_1"]))
    run = SimpleNamespace(context=context, config=config, critical_records=[], decisions=[], tried=[],
                          state={ASKING: SimpleNamespace(summary={"setup_wns": -0.5})}, room_left=lambda: 1e6)
    run.write_decision = lambda tag, record: run.decisions.append((tag, record))
    run.attempt = lambda fixes, purpose, view=None: (run.tried.append((fixes, purpose, view)), (True, ""))[1]
    step = CriticalStep(run)
    step.paths = [(ASKING, -0.5, worst_path([tree.root_driver, "u_sched.b0/A", "u_sched.b0/X"]))]
    return run, step


def pointer_tree(sram_under=None, upsized=()):
    """A read pointer bit: two buf_1 in a chain under the root flop, then eight buf_1 of eight critical selects
    each, 1.5 ns after the launch."""
    netlist = Netlist("u_sched.rd_ptr0", "u_sched.rd_ptr_reg_0/Q")
    netlist.cell("u_sched.c0", netlist.root, "u_sched.n_c0", master="sg13g2_buf_1")
    netlist.cell("u_sched.c1", "u_sched.n_c0", "u_sched.n_c1", master="sg13g2_buf_1")
    timing = {}
    for index in range(8):
        master = "sg13g2_buf_16" if index in upsized else "sg13g2_buf_1"
        netlist.cell(f"u_sched.b{index}", "u_sched.n_c1", f"u_sched.n_b{index}", master=master)
        for leaf in range(8):
            pin = netlist.leaf(f"u_sched.n_b{index}", f"u_rd_mux.g_{8 * index + leaf}/S")
            timing[pin] = (1.5, -0.5 + 0.004 * (8 * index + leaf), 0.35)
    if sram_under is not None:
        netlist.leaf(f"u_sched.n_b{sram_under}", "u_sram_1/A_ADDR[3]")
        timing["u_sram_1/A_ADDR[3]"] = (1.5, 2.0, 0.35)
    return netlist.tree(), timing


def test_step_plans_and_tries_the_pointer_tree():
    tree, timing = pointer_tree()
    run, step = step_run(tree, timing)
    assert [item.root_net for item in step.candidates(step.electrical.read_forest())] == [tree.root_net]
    assert step.attempt(tree, "setup")
    ((fixes, purpose, view),) = run.tried
    assert view == ASKING
    ((tag, record),) = run.decisions
    assert tag == "critical-tree"
    assert record["outcome"] == "kept" and record["leaves"] == 64 and record["critical_leaves"] == 64
    assert record["stock_cells"] == 10 and record["stock_depth"] == 3
    assert record["rerouted_nets"] == 1 + record["cells"]
    for name in ("step", "root", "root_net", "leaves", "critical_leaves", "stock_cells", "stock_depth", "cells",
                 "depth", "driver_master", "slack_before", "slack_after", "expected_gain", "rerouted_nets",
                 "outcome", "rule", "view", "figure"):
        assert name in record
    assert fixes[0].tree.kept == "critical"


def test_rebuild_replaces_a_buffer_that_a_kept_upsize_grew():
    tree, timing = pointer_tree(upsized={0})
    run, step = step_run(tree, timing)
    assert step.attempt(tree, "setup")
    ((fixes, purpose, view),) = run.tried
    assert "isonzo::remove_cell u_sched.b0" in [line for fix in fixes for line in fix.lines]


def test_dont_touch_root_net_is_refused_before_any_trial():
    tree, timing = pointer_tree()
    run, step = step_run(tree, timing, dont_touch={tree.root_net})
    assert not step.attempt(tree, "setup")
    assert run.tried == []
    ((tag, record),) = run.decisions
    assert record["outcome"] == "refused" and record["rule"] == "dont_touch"


def test_macro_pins_stay_where_they_are():
    tree, timing = pointer_tree(sram_under=3)
    run, step = step_run(tree, timing, macros={"u_sram_1/A_ADDR[3]"})
    assert step.attempt(tree, "setup")
    ((fixes, purpose, view),) = run.tried
    lines = [line for fix in fixes for line in fix.lines]
    assert not [line for line in lines if "u_sram_" in line]
    assert "isonzo::remove_cell u_sched.b3" not in lines
    removed = {line.split()[1] for line in lines if line.startswith("isonzo::remove_cell")}
    assert removed == {"u_sched.c0", "u_sched.c1"} | {f"u_sched.b{index}" for index in range(8) if index != 3}


def root_only_tree():
    """Four critical selects on the root net, and four buffers of fifteen selects with slack to spare."""
    netlist = Netlist("u_sched.rd_ptr0", "u_sched.rd_ptr_reg_0/Q")
    timing = {}
    for index in range(4):
        pin = netlist.leaf(netlist.root, f"u_rd_mux.g_{index}/S")
        timing[pin] = (LAUNCH + 0.3, -0.5 + 0.01 * index, 0.2)
        netlist.cell(f"u_sched.b{index}", netlist.root, f"u_sched.n_b{index}")
        for leaf in range(15):
            netlist.leaf(f"u_sched.n_b{index}", f"u_rd_mux.h_{15 * index + leaf}/S")
    return netlist.tree(), timing


def test_tree_with_nothing_to_remove_is_never_tried():
    tree, timing = root_only_tree()
    run, step = step_run(tree, timing)
    assert tree.leaf_count() == 64
    step.setup()
    assert run.tried == []


def test_plan_json_entry_of_a_critical_tree():
    from isonzo.plan import critical_entry

    tree, timing = pointer_tree()
    run, step = step_run(tree, timing)
    entry = critical_entry(step, tree)
    assert set(entry["root"].values()) == {tree.root_driver, tree.root_net}
    assert (entry["leaves"], entry["critical_leaves"], entry["stock_cells"], entry["stock_depth"]) == \
        (64, 64, 10, 3)
    plan = entry["plan"]
    assert {"cells", "removed", "kept_cells", "depth", "driver_master", "arrival_before", "arrival_after",
            "slack_before", "slack_after", "expected_gain", "rerouted_nets"} <= set(plan)
    assert (plan["removed"], plan["kept_cells"]) == (10, 0)
    assert plan["rerouted_nets"] == 1 + plan["cells"]
    assert plan["slack_before"] == pytest.approx(-0.5)
    assert plan["arrival_before"] == pytest.approx(1.5)
    assert plan["arrival_after"] < plan["arrival_before"]
    assert plan["expected_gain"] == pytest.approx(plan["slack_after"] - plan["slack_before"], abs=1e-3)
    assert run.tried == []


def test_plan_json_entry_of_a_refused_tree():
    from isonzo.plan import critical_entry

    tree, timing = pointer_tree()
    run, step = step_run(tree, timing, dont_touch={tree.root_net})
    entry = critical_entry(step, tree)
    assert "dont_touch" in entry["plan"]["error"]


@pytest.mark.xfail(strict=True, reason="the setup step plans a tree that removes no cell and writes a critical-tree "
                   "refusal (no_gain) for it, where such a tree is no candidate at all")
def test_tree_with_nothing_to_remove_is_no_candidate():
    run, step = step_run(*root_only_tree())
    step.setup()
    assert run.decisions == []
    assert run.critical_records == []
