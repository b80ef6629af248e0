import copy

import pytest

from isonzo.model import NetEstimate, PlannedCell, TreePlan

import plan_checks
import sg13g2_cells as kit
from tree_cases import BOUNDS, DATA, MASTERS, make_driver, make_sinks

# A hand-made plan: the driver feeds sinks 0 to 4 and one buf_2 at (48, 3.78), which feeds sinks 5 to 9.
ROWS = [{"name": f"ROW_{i}", "x": 0.0, "y": round(i * 3.78, 4), "site_width": 0.48, "site_height": 3.78,
         "count": 400, "orient": "R0" if i % 2 == 0 else "MX"} for i in range(10)]


def star(net, driver, point, pins):
    nodes = [(driver, *point)] + [(name, x, y) for name, x, y in pins]
    edges = [(0, i, plan_checks.manhattan(point, (x, y))) for i, (_, x, y) in enumerate(pins, start=1)]
    return NetEstimate(net=net, driver=driver, nodes=nodes, edges=edges)


def good_case():
    sinks = make_sinks([(f"u_{i}", 10.0 * i, 10.0) for i in range(10)], DATA)
    driver = make_driver(0.0, 0.0)
    buffer = PlannedCell(name="isonzo_1_1", master="sg13g2_buf_2", x=48.0, y=3.78, orient="MX", input_net="n_top",
                         output_net="isonzo_net_1_1", loads=[s.name for s in sinks[5:]])
    estimates = {
        "n_top": star("n_top", driver.name, (0.0, 0.0),
                      [(s.name, s.x, s.y) for s in sinks[:5]] + [("isonzo_1_1/A", 48.5, 5.0)]),
        "isonzo_net_1_1": star("isonzo_net_1_1", "isonzo_1_1/X", (50.0, 5.0), [(s.name, s.x, s.y) for s in sinks[5:]]),
    }
    plan = TreePlan(net="n_top", cells=[buffer], depth=1, lower_bound=2, estimates=estimates,
                    sink_slew={s.name: 0.1 for s in sinks}, sink_delay={s.name: 0.2 for s in sinks})
    return plan, driver, kit.per_corner("buf_4"), sinks


def errors_of(plan, driver, driver_model, sinks):
    return plan_checks.analyse(plan, driver, driver_model, sinks, MASTERS, kit.WIRE, BOUNDS,
                               kit.CELL_INPUT_MAX_SLEW).errors


def test_good_plan_passes():
    plan, driver, driver_model, sinks = good_case()
    analysis = plan_checks.analyse(plan, driver, driver_model, sinks, MASTERS, kit.WIRE, BOUNDS,
                                   kit.CELL_INPUT_MAX_SLEW)
    assert not analysis.errors, analysis.report()
    assert analysis.max_depth == 1
    assert analysis.fanout == {"n_top": 6, "isonzo_net_1_1": 5}
    wire = sum(length for _, _, length in plan.estimates["n_top"].edges)
    pins = sum(s.cap["slow"] for s in sinks[:5]) + kit.cell("buf_2", "slow").input_cap
    assert analysis.load[("n_top", "slow")] == pytest.approx(wire * kit.WIRE.c_per_um["slow"] + pins)
    assert not plan_checks.legality(plan, MASTERS, ROWS)


def test_fanout_over_8_is_caught():
    plan, driver, driver_model, sinks = good_case()
    extra = make_sinks([(f"u_x{i}", 5.0 * i, 20.0) for i in range(3)], DATA)
    estimate = plan.estimates["n_top"]
    for sink in extra:
        estimate.nodes.append((sink.name, sink.x, sink.y))
        estimate.edges.append((0, len(estimate.nodes) - 1, plan_checks.manhattan((0.0, 0.0), (sink.x, sink.y))))
    assert any("fanout 9" in e for e in errors_of(plan, driver, driver_model, sinks + extra))


def test_load_over_the_bound_is_caught():
    plan, driver, driver_model, sinks = good_case()
    net = plan.estimates["isonzo_net_1_1"]
    a, b, length = net.edges[0]
    net.edges[0] = (a, b, length + 3000.0)                 # 3 mm of wire, about 0.58 pF on a 0.54 pF buf_2
    assert any("above sg13g2_buf_2 bound" in e for e in errors_of(plan, driver, driver_model, sinks))


def test_slew_over_a_sink_limit_is_caught():
    plan, driver, driver_model, sinks = good_case()
    for sink in sinks[5:]:
        sink.max_slew = {"slow": 0.05, "fast": 0.05}
    assert any("slew at least" in e for e in errors_of(plan, driver, driver_model, sinks))


def test_missing_or_doubled_sink_is_caught():
    plan, driver, driver_model, sinks = good_case()
    broken = copy.deepcopy(plan)
    broken.estimates["isonzo_net_1_1"].nodes[3] = ("elsewhere", 70.0, 10.0)
    assert any("is not a node" in e for e in errors_of(broken, driver, driver_model, sinks))
    broken = copy.deepcopy(plan)
    second = copy.deepcopy(broken.cells[0])
    second.name, second.output_net, second.x = "isonzo_1_2", "isonzo_net_1_2", 60.0
    broken.cells.append(second)
    assert any("is a load of" in e for e in errors_of(broken, driver, driver_model, sinks))


def test_short_edge_is_caught():
    plan, driver, driver_model, sinks = good_case()
    a, b, length = plan.estimates["n_top"].edges[2]
    plan.estimates["n_top"].edges[2] = (a, b, length / 2)
    assert any("shorter than" in e for e in errors_of(plan, driver, driver_model, sinks))


def test_depth_and_polarity_are_counted():
    plan, driver, driver_model, sinks = good_case()
    plan.cells[0].master = "sg13g2_inv_2"
    analysis = plan_checks.analyse(plan, driver, driver_model, sinks, MASTERS, kit.WIRE, BOUNDS,
                                   kit.CELL_INPUT_MAX_SLEW)
    assert [analysis.inversions[s.name] for s in sinks] == [0] * 5 + [1] * 5
    assert [analysis.depth[s.name] for s in sinks] == [0] * 5 + [1] * 5


def test_illegal_placement_is_caught():
    plan, *_ = good_case()
    plan.cells[0].x = 48.1
    assert any("off the site grid" in e for e in plan_checks.legality(plan, MASTERS, ROWS))
    plan.cells[0].x, plan.cells[0].y = 48.0, 3.0
    assert any("is not a row" in e for e in plan_checks.legality(plan, MASTERS, ROWS))
    plan.cells[0].y = 3.78
    assert any("overlaps obstacle" in e for e in plan_checks.legality(plan, MASTERS, ROWS, obstacles=[(49, 0, 60, 20)]))
    placed = [{"name": "u_old", "box": (47.0, 3.78, 49.0, 7.56), "fill": False}]
    assert any("overlaps u_old" in e for e in plan_checks.legality(plan, MASTERS, ROWS, placed))
    placed[0]["fill"] = True
    assert not plan_checks.legality(plan, MASTERS, ROWS, placed)
    plan.cells[0].orient = "R0"
    assert any("orientation" in e for e in plan_checks.legality(plan, MASTERS, ROWS))


def test_barrier_detour():
    wall = (20.0, 90.0, 180.0, 110.0)
    assert plan_checks.barrier_detour((100.0, 40.0), (100.0, 160.0), wall) == pytest.approx(160.0)
    assert plan_checks.barrier_detour((30.0, 40.0), (60.0, 160.0), wall) == pytest.approx(20.0)
    assert plan_checks.barrier_detour((100.0, 40.0), (190.0, 160.0), wall) == 0.0
    assert plan_checks.barrier_detour((100.0, 40.0), (150.0, 80.0), wall) == 0.0
