import json
from types import SimpleNamespace

import numpy as np
import pytest

from isonzo import coordinator, wiremap
from isonzo.electrical import Fix, star_estimate
from isonzo.model import NetEstimate, Rect
from isonzo.room import Floor
from isonzo.steiner import ObstacleGrid
from isonzo.wiremap import WireMap

# 10 um cells, 4 x 4; one horizontal and one vertical layer of 10 tracks each
CELL = 10.0
SIZE = 4
TRACKS = 10.0


def flat(value=0.0):
    return np.full((SIZE, SIZE), value)


def grid_map(h_use=0.0, v_use=0.0, limit=0.9):
    return WireMap(CELL, SIZE, SIZE, {"Metal3": "H", "Metal2": "V"}, {"Metal3": flat(h_use), "Metal2": flat(v_use)},
                   {"Metal3": flat(TRACKS), "Metal2": flat(TRACKS)}, limit)


def test_an_edge_in_an_empty_map_fits():
    wires = grid_map()
    assert wires.check([], [(1, 5, 39, 5)]) == []


def test_a_full_cell_on_the_new_wire_is_named():
    wires = grid_map()
    wires.set_use(0, 2, "H", 0.95)
    assert wires.check([], [(1, 5, 39, 5)]) == [(0, 2, "H")]


def test_the_other_direction_does_not_count():
    wires = grid_map()
    wires.set_use(0, 2, "V", 0.95)
    assert wires.check([], [(1, 5, 39, 5)]) == []


def test_a_cell_just_below_the_limit_is_taken_over_by_the_new_track():
    wires = grid_map()
    wires.set_use(0, 1, "H", 0.85)
    # a full crossing adds one track: 9.5 of 10 against 9
    assert wires.check([], [(0, 5, 40, 5)]) == [(0, 1, "H")]
    # a quarter of the cell adds 0.25 track: 8.75 of 10
    assert wires.check([], [(10, 5, 12.5, 5)]) == []


def test_destroying_the_net_on_the_full_cell_makes_room():
    wires = grid_map()
    wires.route_use({"old": [(0, 5, 40, 5, "Metal3")]})
    wires.set_use(0, 2, "H", 0.95)
    assert wires.check([], [(0, 5, 40, 5)]) == [(0, 2, "H")]
    assert wires.check(["old"], [(0, 5, 40, 5)]) == []


def test_a_cell_above_the_limit_that_does_not_rise_is_allowed():
    wires = grid_map()
    wires.route_use({"old": [(0, 5, 40, 5, "Metal3")]})
    wires.set_use(0, 2, "H", 0.95)
    # the new wire uses half a cell where the old one used it whole
    assert wires.check(["old"], [(20, 5, 25, 5)]) == []


def test_an_edge_off_the_axes_takes_the_free_ell():
    wires = grid_map()
    # horizontal first from (5, 5) to (35, 5), then up to (35, 35) crosses (0, 3); the other way crosses (3, 0)
    wires.set_use(0, 3, "V", 0.95)
    assert wires.check([], [(5, 5, 35, 35)]) == []
    wires.set_use(3, 0, "H", 0.95)
    assert len(wires.check([], [(5, 5, 35, 35)])) == 1


def test_commit_spends_the_track_and_undo_returns_it():
    wires = grid_map()
    wires.set_use(1, 1, "H", 0.75)
    edge = [(10, 15, 20, 15)]
    assert wires.check([], edge) == []
    wires.commit([], edge, "first")
    assert wires.ratio(1, 1, "H") == pytest.approx(0.85)
    assert wires.check([], edge) == [(1, 1, "H")]
    wires.undo("first")
    assert wires.ratio(1, 1, "H") == pytest.approx(0.75)
    assert wires.check([], edge) == []


def test_commit_takes_destroyed_nets_off_once():
    wires = grid_map()
    wires.route_use({"old": [(0, 15, 40, 15, "Metal3")]})
    wires.set_use(1, 2, "H", 0.95)
    wires.commit(["old"], [], "removal")
    assert wires.ratio(1, 2, "H") == pytest.approx(0.85)
    # a net already taken off frees nothing more
    assert wires.check(["old"], [(20, 15, 30, 15)]) == [(1, 2, "H")]
    wires.undo("removal")
    assert wires.ratio(1, 2, "H") == pytest.approx(0.95)
    assert wires.check(["old"], [(20, 15, 30, 15)]) == []


def test_planned_nets_can_be_destroyed_by_a_later_edit():
    wires = grid_map()
    wires.set_use(1, 2, "H", 0.85)
    wires.commit([], {"new": [(20, 15, 30, 15)]}, "insert")
    assert wires.check([], [(20, 15, 30, 15)]) == [(1, 2, "H")]
    assert wires.check(["new"], [(20, 15, 30, 15)]) == []
    wires.undo("insert")
    assert "new" not in wires.wires


def test_a_key_is_committed_once():
    wires = grid_map()
    wires.commit([], [], "same")
    with pytest.raises(ValueError):
        wires.commit([], [], "same")


def test_a_cell_without_tracks_refuses_any_wire():
    wires = WireMap(CELL, 2, 1, {"Metal3": "H"}, {"Metal3": np.zeros((1, 2))},
                    {"Metal3": np.array([[TRACKS, 0.0]])}, 0.9)
    assert wires.check([], [(1, 5, 19, 5)]) == [(0, 1, "H")]


def test_segments_of_an_estimate_are_its_edges_between_nodes():
    estimate = NetEstimate("n", "u1/X", [("u1/X", 0.0, 0.0), ("u2/A", 10.0, 5.0), ("n:1", 10.0, 0.0)],
                           [(0, 2, 10.0), (2, 1, 5.0)])
    assert wiremap.estimate_segments(estimate) == [(0.0, 0.0, 10.0, 0.0), (10.0, 0.0, 10.0, 5.0)]


def test_capacity_counts_tracks_less_the_adjustment_and_cuts_the_edge_cells():
    # a 25 x 15 um die on 10 um cells, 0.5 um pitch
    horizontal = wiremap.capacity(10.0, 3, 2, (25.0, 15.0), "H", 0.5, 0.5)
    vertical = wiremap.capacity(10.0, 3, 2, (25.0, 15.0), "V", 0.5, 0.0)
    assert horizontal.tolist() == [[10.0, 10.0, 10.0], [5.0, 5.0, 5.0]]
    assert vertical.tolist() == [[20.0, 20.0, 10.0], [20.0, 20.0, 10.0]]


def test_load_reads_the_measurement(tmp_path):
    data = {"cell_um": 10.0, "columns": 2, "rows": 1, "die": [20.0, 10.0],
            "layers": [{"name": "Metal2", "direction": "V", "pitch": 1.0},
                       {"name": "Metal3", "direction": "H", "pitch": 1.0}],
            "usage": {"Metal2": [[0.0, 0.0]], "Metal3": [[9.0, 1.0]]},
            "nets": {"a": [[0.0, 5.0, 20.0, 5.0, 1]]}}
    path = tmp_path / "wires.json"
    path.write_text(json.dumps(data))
    wires = wiremap.load(path, {"Metal3": 0.0}, 0.9)
    assert wires.layers == {"Metal2": "V", "Metal3": "H"}
    assert wires.ratio(0, 0, "H") == pytest.approx(0.9)
    assert wires.check([], [(0, 5, 5, 5)]) == [(0, 0, "H")]
    assert wires.check(["a"], [(0, 5, 5, 5)]) == []


def test_load_refuses_a_layer_without_direction(tmp_path):
    data = {"cell_um": 10.0, "columns": 1, "rows": 1, "die": [10.0, 10.0],
            "layers": [{"name": "Metal2", "direction": "", "pitch": 1.0}],
            "usage": {"Metal2": [[0.0]]}, "nets": {}}
    path = tmp_path / "wires.json"
    path.write_text(json.dumps(data))
    with pytest.raises(ValueError, match="Metal2"):
        wiremap.load(path, {}, 0.9)


# Channels on the obstacle grid

def channel_grid():
    # two macros 100 um tall with a 20 um channel between them, on a 200 x 200 um die
    macros = [Rect(40, 50, 90, 150), Rect(110, 50, 160, 150)]
    return ObstacleGrid(Rect(0, 0, 200, 200), 5.0, macros, [Rect(90, 50, 110, 150)])


def through(nodes, edges, box):
    """Whether any edge runs inside the box."""
    for a, b, _length in edges:
        (ax, ay), (bx, by) = nodes[a], nodes[b]
        steps = 20
        for k in range(1, steps):
            x, y = ax + (bx - ax) * k / steps, ay + (by - ay) * k / steps
            if box.x0 + 1e-6 < x < box.x1 - 1e-6 and box.y0 + 1e-6 < y < box.y1 - 1e-6:
                return True
    return False


def test_a_channel_blocks_a_tree_that_has_no_point_inside_it():
    grid = channel_grid()
    assert grid.blocked(100, 100)
    nodes, edges = grid.tree((100, 20), [(100, 180)])
    assert not through(nodes, edges, Rect(90, 50, 110, 150))
    assert sum(length for _a, _b, length in edges) > 160 + 40


def test_a_tree_enters_a_channel_to_reach_a_load_inside_it():
    grid = channel_grid()
    nodes, edges = grid.tree((100, 20), [(100, 100)])
    assert through(nodes, edges, Rect(90, 50, 110, 150))
    assert sum(length for _a, _b, length in edges) == pytest.approx(80, abs=10)


def test_with_obstacles_adds_to_the_grid():
    grid = channel_grid()
    around = grid.with_obstacles([Rect(0, 160, 200, 165)])
    assert around.blocked(20, 162) and not grid.blocked(20, 162)
    assert around.blocked(100, 100)


# Sites barred while a plan avoids a cell

def test_barring_takes_the_sites_away_until_the_block_ends():
    rows = [{"name": "ROW_0", "x": 0.0, "y": 0.0, "site_width": 0.48, "site_height": 3.78, "count": 100,
             "orient": "R0"}]
    floor = Floor(rows, [], [], [])
    assert floor.find_site(5.0, 0.0, 0.96, 3.0) is not None
    with floor.barring([Rect(0, 0, 10, 3.78)]):
        assert floor.find_site(5.0, 0.0, 0.96, 3.0) is None
    assert floor.find_site(5.0, 0.0, 0.96, 3.0) is not None


# The trial's wire check

def trial(wires):
    run = coordinator.RepairRun.__new__(coordinator.RepairRun)
    context = coordinator.Context.__new__(coordinator.Context)
    context.round = 1
    context._serial = 0
    context.die = Rect(0, 0, 40, 40)
    context.grid_pitch = 2.0
    context.grid = None
    context.floor = Floor([], [], [], [])
    context.wires = wires
    run.context = context
    run.electrical = SimpleNamespace(release=lambda fix: None)
    return run, context


def straight_fix(context, name="n1"):
    """A new net from (5, 15) to (35, 15), routed around whatever the context's grid blocks."""
    estimate = star_estimate(name, ("u1/X", 5.0, 15.0), [("u2/A", 35.0, 15.0)], context.grid)
    return Fix(kind="electrical", target="t", nets=[name], estimates=[estimate], note="straight")


def test_a_refused_fix_is_planned_once_more_around_the_cell():
    wires = grid_map()
    wires.set_use(1, 2, "H", 0.95)
    run, context = trial(wires)
    fix = straight_fix(context)
    calls = []

    def replan():
        calls.append(context.grid)
        return straight_fix(context)

    fix.replan = replan
    keys = []
    assert run.wire_room([fix], keys) == ""
    assert len(calls) == 1 and calls[0] is not None and calls[0].blocked(25, 15)
    assert context.grid is None
    assert len(keys) == 1 and fix.replan is None
    # the new plan goes round the full cell, whose use is unchanged
    assert wires.ratio(1, 2, "H") == pytest.approx(0.95)
    assert "n1" in wires.wires


def test_a_fix_without_a_second_plan_is_refused_as_crowded_channel():
    wires = grid_map()
    wires.set_use(1, 2, "H", 0.95)
    run, context = trial(wires)
    keys = []
    why = run.wire_room([straight_fix(context)], keys)
    assert why.startswith("crowded_channel: ") and "gcell (20.0, 10.0)-(30.0, 20.0) H" in why
    assert keys == []


def test_a_fix_that_destroys_the_net_on_the_cell_is_allowed():
    wires = grid_map()
    wires.route_use({"old": [(0.0, 15.0, 40.0, 15.0, "Metal3")]})
    wires.set_use(1, 2, "H", 0.95)
    run, context = trial(wires)
    fix = straight_fix(context)
    fix.nets.append("old")
    keys = []
    assert run.wire_room([fix], keys) == ""
    assert "old" not in wires.wires
    wires.undo(keys[0])
    assert "old" in wires.wires and wires.ratio(1, 2, "H") == pytest.approx(0.95)


def test_two_fixes_of_a_batch_cannot_spend_the_same_track():
    wires = grid_map()
    wires.set_use(1, 2, "H", 0.8)
    run, context = trial(wires)
    keys = []
    why = run.wire_room([straight_fix(context, "n1"), straight_fix(context, "n2")], keys)
    assert why.startswith("crowded_channel")
    assert keys == [] and wires.ratio(1, 2, "H") == pytest.approx(0.8)


def test_nets_whose_parasitics_are_kept_are_not_destroyed():
    fix = Fix(kind="electrical", target="t", nets=["a\\[1\\]", "b"], restore=["a[1]"])
    destroyed, planned = coordinator.wire_change(fix)
    assert destroyed == ["b"] and planned == {}


def test_a_trial_refused_for_its_wires_touches_no_server(tmp_path):
    wires = grid_map()
    wires.set_use(1, 2, "H", 0.95)
    run, context = trial(wires)
    run.out = tmp_path
    (tmp_path / "round1").mkdir()
    run.state = {}
    run.near = 0.9
    context.pool = SimpleNamespace(begin=lambda: pytest.fail("the trial reached the servers"))
    ok, why = run.attempt([straight_fix(context)], "electrical")
    assert not ok and why.startswith("crowded_channel: ")
    assert "undone: crowded_channel" in (tmp_path / "round1" / "decisions.log").read_text()


def test_a_hold_endpoint_refused_for_its_wires_is_reported_as_crowded_channel(tmp_path):
    from bare_run import bare_run
    from test_hold_stale_plans import Planner, Pool, endpoint, own_net

    class Wired(Planner):
        # another master would be planned at the same place, so the undone masters are not held back
        def plan(self, failures, undone=None):
            return super().plan(failures, {})

        def delay_cell(self, pin):
            fix = super().delay_cell(pin)
            fix.estimates = [NetEstimate(fix.nets[1], "cell/X", [("cell/X", 5.0, 15.0), (pin, 35.0, 15.0)],
                                         [(0, 1, 30.0)])]
            return fix

    drivers = {endpoint(0): own_net(0)}
    pool = Pool(drivers)
    planner = Wired(pool)
    run = bare_run(tmp_path, pool, planner)
    run.context.wires = grid_map()
    run.context.wires.set_use(1, 2, "H", 0.95)
    run.hold_step()
    reason, detail = run.reasons[("endpoint", endpoint(0))]
    assert reason == "crowded_channel" and "gcell (20.0, 10.0)-(30.0, 20.0) H" in detail
    # planned once, refused before any server saw it, and not planned again
    assert sum(endpoint(0) in fix.endpoints for plan in planner.plans for fix in plan) == 1
    assert pool.transactions == []
