"""The rebuild of a buffer tree on the routed start: leaves keep their polarity, and the undo restores
every removed cell, connection and parasitic."""

import copy
import math

import pytest

from isonzo import forest
from isonzo.changes import tcl_list
from isonzo.coordinator import Context, Run, judge

pytestmark = pytest.mark.integration


@pytest.fixture(scope="module")
def rebuild_case(design, tmp_path_factory):
    job = Run(design.config, tmp_path_factory.mktemp("rebuild"), [])
    job.spefs = dict(design.spef)
    pool = job.pool(job.start_db, job.spefs, 0)
    try:
        state = judge(pool)
        job.fanout_limit = job.fanout(pool, state)
        context = Context(job, pool, 1, copy.copy(design.config.guard))
        repair = context.electrical
        trees = repair.read_forest()
        found = None
        for tree in sorted(trees.values(), key=lambda item: (-item.leaf_count(), item.root_net)):
            if tree.leaf_count() < 32:
                break
            try:
                rebuild = repair.plan_rebuild(tree, tree.root_net)
            except Exception:
                continue
            if len(rebuild.removed) >= 4 and any(tree.polarity(pin) for pin in rebuild.leaves):
                found = (tree, rebuild)
                break
        if found is None:
            pytest.fail("no tree of 32 leaves or more whose rebuild removes cells and has inverted leaves")
        yield pool, context, repair, found[0], found[1]
    finally:
        pool.stop()


def graph(pool, context):
    cells, nets = forest.graph_from_json(pool.servers[context.first_view].query("isonzo::buffer_graph"))
    return {cell.name: cell for cell in cells}, nets


def test_rebuild_keeps_polarity_and_undo_restores_everything(rebuild_case):
    pool, context, repair, tree, rebuild = rebuild_case
    fix = repair.rebuild_fix(rebuild, tree, [])
    assert fix.removed == len(rebuild.removed) and fix.added == len(rebuild.plan.cells)
    assert fix.lines[0].startswith("isonzo::remove_cell")
    nets = tree.nets()
    before = pool.call_all("isonzo::design_state")
    loads = pool.call_all(f"isonzo::total_loads {tcl_list(nets)}")

    pool.begin()
    for line in fix.lines:
        pool.call_all(line)
    pool.annotate(fix.estimates, context.wire)
    judge(pool)

    # every replanned leaf reaches the subtree's net through the new cells with its old parity
    cells, graph_nets = graph(pool, context)
    driver_of = {net.name: net.driver for net in graph_nets.values()}
    net_of = {pin: name for name, net in graph_nets.items() for pin in net.loads}
    master = {cell.master: repair.library.liberty_cell(cell.master).unate() for cell in cells.values()}
    for pin in rebuild.leaves:
        parity = 0
        net = net_of[pin]
        while net != rebuild.subtree.root_net:
            instance = driver_of[net].rsplit("/", 1)[0]
            assert instance.startswith("isonzo_"), f"{pin} hangs from {instance}"
            parity ^= master[cells[instance].master] == "inverter"
            net = cells[instance].input_net
        assert parity == rebuild.subtree.polarity(pin), pin
    for name in rebuild.removed:
        assert name not in cells

    pool.rollback()
    assert pool.call_all("isonzo::design_state") == before
    after = pool.call_all(f"isonzo::total_loads {tcl_list(nets)}")
    for view, values in loads.items():
        for net, value in values.items():
            assert math.isclose(after[view][net], value, rel_tol=1e-6, abs_tol=1e-9), (view, net)
    repair.release(fix)
