"""A RepairRun without OpenROAD, for driving one repair step over fake view servers."""

import math
from types import SimpleNamespace

from isonzo.config import Guard
from isonzo.coordinator import RepairRun, ViewState

VIEWS = ("func_slow", "func_fast", "div_slow", "div_fast")


def bare_run(tmp_path, pool, planner):
    run = RepairRun.__new__(RepairRun)
    run.kept_db_nets, run.hold_targeted, run.hold_low, run.loading_seen = set(), set(), {}, {}
    run.macro_pins = set()
    run.config = SimpleNamespace(guard=Guard(), views=[SimpleNamespace(name=name, corner=SimpleNamespace(
        role="slow" if name.endswith("slow") else "fast")) for name in VIEWS])
    run.reasons = {}
    run.hold_limit = 0.01
    run.near = 0.8
    run.start_tns = -20.0
    run.round_tns_spent = 0.0
    run.round_limit = 1e6
    run.deadline, run.guard_cut = math.inf, None
    run.context = SimpleNamespace(guard=Guard(), pool=pool, round=1)
    run.out = tmp_path
    (tmp_path / "round1").mkdir(parents=True, exist_ok=True)
    run.changes = SimpleNamespace(add_all=lambda lines: None)
    run.round_cells, run.round_used, run.round_trees, run.round_fixes = {}, {}, [], []
    run.kept_estimates, run.kept_nets = {}, set()
    run.electrical = SimpleNamespace(release=lambda fix: None)
    run.hold = planner
    run.state = {name: ViewState.parse(result) for name, result in pool.state().items()}
    return run
