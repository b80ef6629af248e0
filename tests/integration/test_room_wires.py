"""The wire map on the reduced start: a hold cell's wires across a crowded gcell are refused and planned once
more around it, and the same kind of edit on the net that fills the gcell is allowed, since it frees its own
track."""

import copy
from dataclasses import dataclass

import pytest

from isonzo.congestion import crossings
from isonzo.coordinator import Context, RepairRun, RoundResult, judge, wire_change
from isonzo.holdfix import HoldRepair
from isonzo.model import PlanError
from isonzo.wiremap import estimate_segments

pytestmark = pytest.mark.integration

# the edge that crosses the chosen gcell runs at least this many gcells, so the gcell is inside it
EDGE_CELLS = 3
# nets tried for each case
TRIED = 400


@dataclass
class Round:
    run: RepairRun
    context: Context
    hold: HoldRepair


@pytest.fixture(scope="module")
def planning(design, tmp_path_factory):
    run = RepairRun(design.config, tmp_path_factory.mktemp("room"), [])
    run.spefs = dict(design.spef)
    pool = run.pool(run.start_db, run.spefs, 0)
    try:
        state = judge(pool, run.hold_limit, run.near)
        run.fanout_limit = run.fanout(pool, state)
        run.rounds = [RoundResult(0, run.start_db, None, None, dict(run.spefs), state)]
        context = Context(run, pool, 1, copy.copy(design.config.guard))
        run.context = context
        run.electrical = context.electrical
        yield Round(run, context, HoldRepair(context))
    finally:
        pool.stop()


def straight_cells(wires, segments):
    """(row, column, direction) of the gcells inside planned edges that run straight over EDGE_CELLS or more."""
    found = []
    for x0, y0, x1, y1 in segments:
        if abs(x1 - x0) > 1e-6 and abs(y1 - y0) > 1e-6:
            continue
        direction = "H" if abs(x1 - x0) >= abs(y1 - y0) else "V"
        cells = [(row, column) for row, column, span in crossings(x0, y0, x1, y1, wires.cell, wires.columns,
                                                                   wires.rows) if span >= 1 - 1e-6]
        if len(cells) >= EDGE_CELLS:
            found += [(row, column, direction) for row, column in cells[1:-1]]
    return found


def old_use(wires, net):
    use = {}
    for segment in wires.wires.get(net, ()):
        for row, column, span in crossings(*segment[:4], wires.cell, wires.columns, wires.rows):
            key = (row, column, segment[4])
            use[key] = use.get(key, 0.0) + span
    return use


def centre(wires, row, column):
    box = wires.box(row, column)
    return (box.x0 + box.x1) / 2, (box.y0 + box.y1) / 2


def hold_edits(planning, master):
    """Hold cells in front of one load of each multi-load net, planned in turn; each fix is released after."""
    context = planning.context
    server = context.pool.servers[context.first_view]
    names = [name for name in sorted(planning.context.wires.wires) if not name.startswith("clk")]
    pins = server.query("isonzo::net_pins", names[:4 * TRIED])
    tried = 0
    for net in names:
        found = pins.get(net) or []
        if len(found) < 4 or any("/" not in pin for pin, _x, _y in found):
            continue
        tried += 1
        if tried > TRIED:
            return
        load = found[-1][0]
        try:
            fix = planning.hold.chain(net, [load], master, 1, [load])
        except PlanError:
            continue
        yield net, load, fix
        planning.run.electrical.release(fix)


def test_new_wire_across_a_crowded_gcell_is_refused_once_and_planned_around_it(planning):
    wires = planning.context.wires
    master = planning.run.config.cells.delays[0]
    for net, load, fix in hold_edits(planning, master):
        segments = [segment for estimate in fix.estimates for segment in estimate_segments(estimate)]
        used = old_use(wires, net)
        chosen = [key for key in straight_cells(wires, segments) if used.get(key, 0.0) == 0.0
                  and wires.ratio(*key) < wires.limit - 0.1]
        if chosen:
            break
    else:
        pytest.fail(f"no hold edit of the first {TRIED} nets lays a straight wire across a gcell that its net "
                    f"does not use")
    row, column, direction = chosen[0]
    saved = wires.use[direction][row, column]
    wires.set_use(row, column, direction, wires.limit + 0.01)

    checks = []
    check = wires.check

    def recording(destroyed, planned):
        checks.append(check(destroyed, planned))
        return checks[-1]

    replans = []
    replan = fix.replan

    def counted():
        # the second plan sees the refused gcell as an obstacle
        replans.append(planning.context.grid.blocked(*centre(wires, row, column)))
        return replan()

    fix.replan = counted
    wires.check = recording
    keys = []
    try:
        why = planning.run.wire_room([fix], keys)
    finally:
        wires.check = check
    print(f"{net} in front of {load}: gcell ({row}, {column}) {direction}; checks {checks}; {why or 'laid'}")
    try:
        assert checks[0] == [(row, column, direction)] or (row, column, direction) in checks[0]
        assert replans == [True], "the second plan did not take the refused gcell as an obstacle"
        assert why == "" and len(checks) == 2 and checks[1] == []
        assert wires.ratio(row, column, direction) == pytest.approx(wires.limit + 0.01)
    finally:
        for key in reversed(keys):
            wires.undo(key)
        wires.use[direction][row, column] = saved
        planning.run.electrical.release(fix)


def test_the_same_edit_on_the_net_that_fills_the_gcell_is_allowed(planning):
    wires = planning.context.wires
    master = planning.run.config.cells.delays[0]
    for net, load, fix in hold_edits(planning, master):
        segments = [segment for estimate in fix.estimates for segment in estimate_segments(estimate)]
        used = old_use(wires, net)
        chosen = [key for key in straight_cells(wires, segments) if used.get(key, 0.0) >= 1 - 1e-6]
        if chosen:
            break
    else:
        pytest.fail(f"no hold edit of the first {TRIED} nets lays a straight wire across a gcell that its own "
                    f"routed wire crosses")
    row, column, direction = chosen[0]
    saved = wires.use[direction][row, column]
    wires.set_use(row, column, direction, wires.limit + 0.01)
    replans = []
    replan = fix.replan
    fix.replan = lambda: replans.append(1) or replan()
    keys = []
    try:
        destroyed, planned = wire_change(fix)
        assert net in destroyed
        # without its own wire taken off, the edit would be refused there
        assert (row, column, direction) in wires.check([], planned)
        why = planning.run.wire_room([fix], keys)
        print(f"{net} in front of {load}: gcell ({row}, {column}) {direction}; {why or 'laid'}")
        assert why == "" and replans == []
        assert wires.ratio(row, column, direction) <= wires.limit + 0.01 + 1e-9
    finally:
        for key in reversed(keys):
            wires.undo(key)
        wires.use[direction][row, column] = saved
        planning.run.electrical.release(fix)
