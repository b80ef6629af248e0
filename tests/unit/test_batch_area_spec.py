"""Budgets: the fixes planned into one electrical batch count against the area left together."""

import math
from types import SimpleNamespace

from isonzo.config import Budget, Guard
from isonzo.coordinator import BATCH, RepairRun, ViewState
from isonzo.electrical import Fix

VIEWS = ("func_slow", "func_fast", "div_slow", "div_fast")
ROUND_LIMIT = 10.0


def net_names(count):
    return [f"u_eg.u_out.data_q[{index:02d}]" for index in range(count)]


class Planner:
    """Electrical planning with one fix per net, of a set area, and no buffer tree. Each release notes how many
    trials the judge had made by then."""

    def __init__(self, areas, trials):
        self.areas = areas
        self.trials = trials
        self.planned = []
        self.released = {}
        self.trees = {}
        self.root_of = {}

    def read_forest(self):
        pass

    def alternatives(self, net, records):
        def plan():
            self.planned.append(net)
            return Fix(kind="electrical", target=net, area=self.areas[net], added=1,
                       violations=[(record["kind"], record["pin"]) for record in records])
        return [plan]

    def release(self, fix):
        self.released[fix.target] = len(self.trials)


def figures(nets):
    state = {}
    for view in VIEWS:
        electrical = {("max_capacitance", f"{net}_buf/X"): {"kind": "max_capacitance", "pin": f"{net}_buf/X",
                                                            "net": net, "master": "sg13g2_buf_1", "value": 0.34,
                                                            "limit": 0.3} for net in nets}
        summary = {"setup_wns": -0.1, "setup_tns": -2.0, "setup_count": 3, "max_slew": 0,
                   "max_capacitance": len(nets), "max_fanout": 0, "hold_wns": 0.0, "hold_tns": 0.0,
                   "hold_count": 0}
        state[view] = ViewState(summary, electrical, {})
    return state


def electrical_run(tmp_path, areas, kept=True):
    """A repair run over a judge that keeps (or refuses) every batch that it is given."""
    run = RepairRun.__new__(RepairRun)
    run.config = SimpleNamespace(guard=Guard(), budget=Budget(), views=[SimpleNamespace(
        name=name, corner=SimpleNamespace(role=name.split("_")[1])) for name in VIEWS])
    run.context = SimpleNamespace(round=1, guard=Guard())
    run.out = tmp_path
    run.deadline, run.guard_cut = math.inf, None
    run.reasons, run.macro_pins = {}, set()
    run.hold_low, run.hold_targeted = {}, set()
    run.kept_db_nets, run.kept_nets, run.kept_estimates = set(), set(), {}
    run.round_cells, run.round_trees, run.round_fixes = {}, [], []
    run.round_limit, run.round_used = ROUND_LIMIT, {}
    run.state = figures(list(areas))
    run.trials = []
    run.electrical = Planner(areas, run.trials)

    def attempt(fixes, purpose):
        run.trials.append([fix.target for fix in fixes])
        if kept:
            for fix in fixes:
                run.keep(fix)
            return True, ""
        return False, "setup: func_slow WNS -0.1000 to -0.2000"

    run.attempt = attempt
    return run


def tried_area(run, batch):
    return sum(run.electrical.areas[net] for net in batch)


# one batch

def test_third_fix_of_a_batch_is_refused_before_any_trial(tmp_path):
    nets = net_names(3)
    run = electrical_run(tmp_path, dict.fromkeys(nets, 4.0))
    run.electrical_step()

    assert run.trials == [nets[:2]]
    reason, detail = run.reasons[("net", nets[2])]
    assert reason == "area_budget", detail
    assert run.electrical.released == {nets[2]: 0}
    assert sum(run.round_used.values()) <= ROUND_LIMIT


def test_a_fix_that_fills_the_area_left_exactly_is_planned(tmp_path):
    nets = net_names(4)
    run = electrical_run(tmp_path, dict(zip(nets, (4.0, 4.0, 2.0, 4.0))))
    run.electrical_step()

    assert run.trials == [nets[:3]]
    assert run.reasons[("net", nets[3])][0] == "area_budget"
    assert sum(run.round_used.values()) == ROUND_LIMIT


# batches after the first

def test_a_kept_batch_leaves_its_area_used(tmp_path):
    nets = net_names(BATCH + 2)
    areas = dict.fromkeys(nets[:BATCH], 1.0) | dict.fromkeys(nets[BATCH:], 2.0)
    run = electrical_run(tmp_path, areas)
    run.electrical_step()

    assert run.trials == [nets[:BATCH], [nets[BATCH]]]
    assert run.reasons[("net", nets[BATCH + 1])][0] == "area_budget"
    assert run.electrical.released[nets[BATCH + 1]] == 1
    assert sum(run.round_used.values()) == ROUND_LIMIT


def test_a_refused_batch_gives_its_area_back(tmp_path):
    """Fixes that the views refused hold no area, so the next batch may plan up to the limit again, and no
    further."""
    nets = net_names(BATCH + 3)
    areas = dict.fromkeys(nets[:BATCH], 1.0) | dict.fromkeys(nets[BATCH:], 4.0)
    run = electrical_run(tmp_path, areas, kept=False)
    run.electrical_step()

    later = [batch for batch in run.trials if set(batch) & set(nets[BATCH:])]
    assert later and all(tried_area(run, batch) <= ROUND_LIMIT for batch in later)
    assert later[0] == nets[BATCH:BATCH + 2]
    assert run.reasons[("net", nets[BATCH + 2])][0] == "area_budget"
    assert run.round_used == {}
