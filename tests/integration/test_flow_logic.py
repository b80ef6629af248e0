"""The coordinator's rules on hand-made timing states: the judgement of a transaction,
the returned round, the area count and the order of planned cells. These need no
OpenROAD and run with the unit tests."""

from types import SimpleNamespace

from isonzo.config import Budget, Guard
from isonzo.coordinator import RepairRun, RoundResult, ViewState, cell_area
from isonzo.electrical import Fix, plan_cells, sta_estimate
from isonzo.model import NetEstimate, PlannedCell, TreePlan

VIEWS = ("func_slow", "func_fast")


def state(slew=(), hold=None, wns=-0.5, tns=-10.0):
    """Two views alike: electrical violations at the named pins, hold slacks and setup figures."""
    views = {}
    for name in VIEWS:
        electrical = {("max_slew", pin): {"kind": "max_slew", "pin": pin, "net": net, "master": "sg13g2_nand2_1",
                                          "value": 1.2, "limit": 1.0} for pin, net in slew}
        summary = {"setup_wns": wns, "setup_tns": tns, "max_slew": len(slew), "max_capacitance": 0,
                   "max_fanout": 0, "hold_wns": 0.0, "hold_tns": 0.0, "hold_count": len(hold or {}),
                   "setup_count": 3}
        views[name] = ViewState(summary, electrical, dict(hold or {}))
    return views


def coordinator():
    run = RepairRun.__new__(RepairRun)
    run.context = SimpleNamespace(guard=Guard())
    run.macro_pins = {("RM_IHPSG13_1P_256x32_c2_bm_bist", "A_DOUT[0]", "max_capacitance")}
    run.config = SimpleNamespace(guard=Guard(), budget=Budget(), views=[SimpleNamespace(name=name, corner=SimpleNamespace(
        role="slow" if name.endswith("slow") else "fast")) for name in VIEWS])
    run.reasons = {}
    run.hold_limit = 0.01
    # no setup TNS to spend unless a test gives the start some
    run.start_tns = 0.0
    run.round_tns_spent = 0.0
    run.start_area = 0.0
    return run


def electrical_fix(pin="u1/A", net="n1"):
    return Fix(kind="electrical", target=net, violations=[("max_slew", pin)])


def test_fix_that_clears_its_target_is_kept():
    run = coordinator()
    ok, problems, _ = run.verdict(state([("u1/A", "n1")]), state(), [electrical_fix()], "electrical", None)
    assert ok, problems


def test_new_electrical_violation_rejects():
    run = coordinator()
    ok, problems, _ = run.verdict(state([("u1/A", "n1")]), state([("u9/B", "n9")]), [electrical_fix()],
                                  "electrical", None)
    assert not ok and any("u9/B" in problem for problem in problems)


def test_fix_that_leaves_its_target_is_no_progress():
    run = coordinator()
    ok, problems, _ = run.verdict(state([("u1/A", "n1")]), state([("u1/A", "n1")]), [electrical_fix()],
                                  "electrical", None)
    assert not ok and any(problem.startswith("progress") for problem in problems)


def test_setup_loss_beyond_the_noise_rejects():
    run = coordinator()
    noise = Guard().setup_noise_ns
    ok, _, _ = run.verdict(state([("u1/A", "n1")]), state(tns=-10.0 - noise / 2), [electrical_fix()],
                           "electrical", None)
    assert ok
    ok, problems, _ = run.verdict(state([("u1/A", "n1")]), state(tns=-10.0 - 3 * noise), [electrical_fix()],
                                  "electrical", None)
    assert not ok and any("TNS" in problem for problem in problems)
    ok, problems, _ = run.verdict(state([("u1/A", "n1")]), state(wns=-0.5 - 3 * noise), [electrical_fix()],
                                  "electrical", None)
    assert not ok and any("WNS" in problem for problem in problems)


def test_opened_hold_miss_is_named_for_the_companion_cells():
    run = coordinator()
    ok, problems, opened = run.verdict(state([("u1/A", "n1")]), state(hold={"r5/D": -0.03}), [electrical_fix()],
                                       "electrical", None)
    assert not ok and opened == {"r5/D"}
    assert all(problem.startswith("hold") for problem in problems)


def test_hold_fix_must_raise_its_endpoint():
    run = coordinator()
    fix = Fix(kind="hold", target="r5/D", endpoints=["r5/D"])
    ok, _, _ = run.verdict(state(hold={"r5/D": -0.05}), state(hold={"r5/D": -0.01}), [fix], "hold", None)
    assert ok
    ok, problems, _ = run.verdict(state(hold={"r5/D": -0.05}), state(hold={"r5/D": -0.05}), [fix], "hold", None)
    assert not ok


def test_setup_move_must_raise_the_asking_views_tns():
    run = coordinator()
    fix = Fix(kind="setup", target="n1")
    ok, _, _ = run.verdict(state(), state(tns=-9.5), [fix], "setup", "func_slow")
    assert ok
    ok, problems, _ = run.verdict(state(), state(tns=-10.0), [fix], "setup", "func_slow")
    assert not ok


def test_macro_pin_limits_are_left_out():
    run = coordinator()
    record = {"kind": "max_capacitance", "pin": "u_sram/A_DOUT[0]", "master": "RM_IHPSG13_1P_256x32_c2_bm_bist"}
    assert run.is_macro_pin(record)
    assert run.reason_for_net(dict(record, net="n3"))[0] == "macro_pin"
    assert not run.is_macro_pin(dict(record, master="sg13g2_buf_1"))


def test_best_round_has_fewest_violations_then_most_tns():
    run = coordinator()
    run.rounds = [RoundResult(0, None, None, None, {}, state([("u1/A", "n1")], tns=-10.0)),
                  RoundResult(1, None, None, None, {}, state(tns=-8.0)),
                  RoundResult(2, None, None, None, {}, state(tns=-9.0)),
                  RoundResult(3, None, None, None, {}, state(hold={"r1/D": -0.01}, tns=-2.0))]
    assert run.best().number == 1


def test_best_round_keeps_wns():
    run = coordinator()
    run.rounds = [RoundResult(0, None, None, None, {}, state(tns=-10.0, wns=-0.5)),
                  RoundResult(1, None, None, None, {}, state(tns=-8.0, wns=-0.6))]
    assert run.best().number == 0


def test_cell_area_leaves_out_fill_and_macros():
    masters = {"sg13g2_nand2_1": {"width": 1.92, "height": 3.78, "type": "CORE", "block": False},
               "sg13g2_fill_2": {"width": 0.96, "height": 3.78, "type": "CORE_SPACER", "block": False},
               "sg13g2_antennanp": {"width": 1.44, "height": 3.78, "type": "CORE_ANTENNACELL", "block": False},
               "RM_IHPSG13_1P_256x32_c2_bm_bist": {"width": 300.0, "height": 100.0, "type": "BLOCK", "block": True}}
    counts = {"sg13g2_nand2_1": 10, "sg13g2_fill_2": 100, "sg13g2_antennanp": 2, "RM_IHPSG13_1P_256x32_c2_bm_bist": 1}
    assert abs(cell_area(counts, masters) - (10 * 1.92 + 2 * 1.44) * 3.78) < 1e-9


def test_planned_cells_go_in_bottom_up_on_the_planned_net():
    library = SimpleNamespace(width=lambda master: 2.4, height=lambda master: 3.78, area=lambda master: 9.072)
    top = PlannedCell("isonzo_1_1", "sg13g2_buf_2", 10.0, 3.78, "R0", "rst", "isonzo_net_1_1",
                      ["isonzo_1_2/A", "r1/RESET_B"])
    child = PlannedCell("isonzo_1_2", "sg13g2_buf_2", 50.0, 7.56, "MX", "isonzo_net_1_1", "isonzo_net_1_2",
                        ["r2/RESET_B", "r3/RESET_B"])
    estimate = NetEstimate("ctrl.state\\[1\\]", "u0/X", [("u0/X", 0, 0), ("isonzo_1_1/A", 10, 3)],
                           [(0, 1, 13.0)])
    plan = TreePlan("rst", [top, child], 2, 1, {"ctrl.state\\[1\\]": estimate})
    fix = plan_cells(Fix(kind="electrical", target="rst"), plan, "rst", library)
    inserts = [line for line in fix.lines if line.startswith("isonzo::insert_cell")]
    assert inserts[0].startswith("isonzo::insert_cell isonzo_1_2 sg13g2_buf_2 rst isonzo_net_1_2")
    assert inserts[1].startswith("isonzo::insert_cell isonzo_1_1 sg13g2_buf_2 rst isonzo_net_1_1")
    assert fix.lines[0].startswith("isonzo::remove_fill 50 7.56 52.4 11.34")
    assert fix.added == 2 and abs(fix.area - 2 * 9.072) < 1e-9
    assert fix.estimates[0].net == "ctrl.state[1]"
    assert sta_estimate(estimate).nodes[0][0] == "u0/X"


def test_hold_near_zero_is_watched_but_not_a_violation():
    run = coordinator()
    # the judge lists endpoints below the run's hold limit, which lies above zero
    before = state(hold={"r5/D": 0.015})
    # within the noise below an endpoint that already lies under the limit is no new miss
    ok, problems, opened = run.verdict(before, state(hold={"r5/D": 0.012}), [electrical_fix()], "electrical", None)
    assert opened == set()
    # further down it is one: every kind of trial keeps the hold limit (Acceptance)
    ok, problems, opened = run.verdict(before, state(hold={"r5/D": 0.005}), [electrical_fix()], "electrical", None)
    assert opened == {"r5/D"}
    ok, problems, opened = run.verdict(before, state(hold={"r5/D": -0.001}), [electrical_fix()], "electrical", None)
    assert opened == {"r5/D"}
    fix = Fix(kind="hold", target="r5/D", endpoints=["r5/D"])
    assert run.verdict(before, state(), [fix], "hold", None)[0]
    assert not run.verdict(before, state(hold={"r5/D": 0.015}), [fix], "hold", None)[0]
    assert state(hold={"r5/D": 0.015, "r6/D": -0.2})["func_fast"].hold_violations() == {"r6/D": -0.2}


def test_undo_report_within_rounding():
    from isonzo.coordinator import undo_within_rounding
    close = "func_fast: the undo left other loads on n1 (1.9771876735678873e-14 F before, 1.9771875041612978e-14 F after)"
    assert undo_within_rounding(close)
    assert not undo_within_rounding(close.replace("1.9771875041612978e-14", "2.1e-14"))
    assert not undo_within_rounding("func_fast: no transaction is open")
    assert not undo_within_rounding(close + "\nfunc_slow: no transaction is open")


def test_pins_near_their_limit_are_targets_but_no_violations():
    run = coordinator()
    near = state()
    for view in near.values():
        view.electrical[("max_slew", "u7/A")] = {"kind": "max_slew", "pin": "u7/A", "net": "n7", "master": "",
                                                 "value": 0.95, "limit": 1.0, "near": True}
    fix = electrical_fix("u7/A", "n7")
    # a pin that comes near its limit is no new violation, and a near target that leaves the list is progress
    ok, problems, _ = run.verdict(state(), near, [electrical_fix()], "electrical", None)
    assert not any(problem.startswith("electrical") for problem in problems)
    assert run.verdict(near, state(), [fix], "electrical", None)[0]
    assert not run.verdict(near, near, [fix], "electrical", None)[0]
    assert run.violations(near) == 0
    assert run.classify(near) == []


def test_setup_move_keeps_the_hold_limit():
    run = coordinator()
    run.hold_limit = 0.02
    fix = Fix(kind="setup", target="n1")
    # a setup move that takes an endpoint from above 0.02 ns to 0.01 ns of hold slack is undone
    ok, problems, _ = run.verdict(state(), state(tns=-9.0, hold={"r5/D": 0.01}), [fix], "setup", "func_slow")
    assert not ok and any(problem.startswith("hold") for problem in problems)
    # an electrical fix keeps the same limit (Acceptance), and may bring the delay cells it needs
    _, problems, _ = run.verdict(state([("u1/A", "n1")]), state(hold={"r5/D": 0.01}), [electrical_fix()],
                                 "electrical", None)
    assert any(problem.startswith("hold") for problem in problems)
