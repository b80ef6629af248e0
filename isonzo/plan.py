"""isonzo plan: the whole rebuild of buffer trees, planned on the start without any edit."""

from __future__ import annotations

import copy
import json
import sys
import time as clock
from pathlib import Path

from .changes import tcl_word
from .coordinator import Context, Run, judge
from .critical import Refusal
from .electrical import sta_name
from .model import InputError, PlanError
from .server import TCL, CommandError
from .setupfix import CriticalStep


def _say(text: str) -> None:
    print(f"isonzo: {text}", file=sys.stderr, flush=True)


def worst_loading(pool, views: list[str], nets: list[str]) -> dict[str, dict | None]:
    """The pin of the nets with the largest slew and the largest load against its own limit, over views."""
    worst = {"max_slew": None, "max_capacitance": None}
    for view in views:
        for item in pool.servers[view].query("isonzo::nets_loading", nets, timeout=3600):
            value, limit = item.get("value"), item.get("limit")
            if value is None or not limit or item["kind"] not in worst:
                continue
            ratio = float(value) / float(limit)
            best = worst[item["kind"]]
            if best is None or ratio > best["ratio"]:
                worst[item["kind"]] = {"pin": item["pin"], "value": float(value), "limit": float(limit),
                                       "ratio": ratio, "view": view}
    return worst


def plan_entry(repair, pool, slow_views, violating_nets, tree) -> dict:
    nets = tree.nets()
    loading = worst_loading(pool, slow_views, nets)
    entry = {
        "root": {"driver": tree.root_driver, "net": tree.root_net},
        "leaves": tree.leaf_count(),
        "stock_cells": len(tree.cells),
        "depth": tree.depth(),
        "worst_slew": loading["max_slew"],
        "worst_capacitance": loading["max_capacitance"],
        "violating_nets": sorted(net for net in nets if net in violating_nets),
    }
    began = clock.monotonic()
    try:
        rebuild = repair.plan_rebuild(tree, tree.root_net)
    except PlanError as error:
        entry["plan"] = {"error": f"{error.reason}: {error.detail}" if error.detail else error.reason}
    else:
        plan = rebuild.plan
        entry["plan"] = {
            "cells": len(plan.cells),
            "depth": plan.depth,
            "lower_bound": plan.lower_bound,
            "worst_estimated_slew": round(max(plan.sink_slew.values(), default=0.0), 4),
            "rerouted_nets": rebuild.price.rerouted,
            "removed": len(rebuild.removed),
            "kept": len(rebuild.kept),
            "replanned_leaves": len(rebuild.leaves),
        }
    entry["plan"]["seconds"] = round(clock.monotonic() - began, 1)
    return entry


def critical_entry(step: CriticalStep, tree) -> dict:
    began = clock.monotonic()
    entry = {"root": {"driver": tree.root_driver, "net": tree.root_net}, "leaves": tree.leaf_count(),
             "critical_leaves": None, "stock_cells": len(tree.cells), "stock_depth": tree.depth()}
    view, _ = step.asking(tree)
    try:
        design = step.design(tree, view)
    except (PlanError, CommandError) as error:
        entry["plan"] = {"error": str(error).splitlines()[0]}
    else:
        record = step.record(design, tree, "plan")
        entry["critical_leaves"] = record.critical_leaves
        if isinstance(design.result, Refusal):
            entry["plan"] = {"error": str(design.result)}
        else:
            entry["plan"] = {name: getattr(record, name) for name in (
                "cells", "removed", "kept_cells", "depth", "driver_master", "arrival_before", "arrival_after",
                "slack_before", "slack_after", "expected_gain", "rerouted_nets")}
    entry["plan"]["seconds"] = round(clock.monotonic() - began, 1)
    return entry


def render_critical(entries: list[dict]) -> list[str]:
    header = ["root", "leaves", "critical", "stock cells", "stock depth", "plan"]
    rows = []
    for entry in entries:
        plan = entry["plan"]
        if "error" in plan:
            result = f"refused: {plan['error']}"
        else:
            result = (f"{plan['cells']} cells in, {plan['removed']} out, {plan['kept_cells']} kept, depth "
                      f"{plan['depth']}, driver {plan['driver_master']}, worst leaf arrival {plan['arrival_before']:.3f}"
                      f" to {plan['arrival_after']:.3f} ns, worst slack {plan['slack_before']:.3f} to "
                      f"{plan['slack_after']:.3f} ns, {plan['rerouted_nets']} rerouted")
        rows.append([f"{entry['root']['driver']} ({entry['root']['net']})", str(entry["leaves"]),
                     "-" if entry["critical_leaves"] is None else str(entry["critical_leaves"]),
                     str(entry["stock_cells"]), str(entry["stock_depth"]), result])
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    lines = ["", "critical trees, rebuilt for delay on the worst slow-view paths", ""]
    for row in [header] + rows:
        cells = [text.ljust(widths[i]) if i in (0, len(row) - 1) else text.rjust(widths[i])
                 for i, text in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    if not entries:
        lines.append("none")
    return lines


def _figure(item: dict | None, unit: str) -> str:
    if item is None:
        return "-"
    return f"{item['value']:.3f}/{item['limit']:.3f} {unit}"


def render(entries: list[dict]) -> str:
    header = ["root", "leaves", "stock", "depth", "worst slew", "worst load", "violating nets", "plan"]
    rows = []
    for entry in entries:
        plan = entry["plan"]
        if "error" in plan:
            result = f"error: {plan['error']}"
        else:
            result = (f"{plan['cells']} cells (bound {plan['lower_bound']}), depth {plan['depth']}, "
                      f"slew {plan['worst_estimated_slew']:.3f} ns, {plan['rerouted_nets']} rerouted, "
                      f"{plan['removed']} removed, {plan['kept']} kept")
        rows.append([f"{entry['root']['driver']} ({entry['root']['net']})", str(entry["leaves"]),
                     str(entry["stock_cells"]), str(entry["depth"]), _figure(entry["worst_slew"], "ns"),
                     _figure(entry["worst_capacitance"], "pF"), str(len(entry["violating_nets"])), result])
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    lines = ["isonzo plan: whole rebuilds of buffer trees, slow-view figures from the timer", ""]
    for row in [header] + rows:
        cells = [text.ljust(widths[i]) if i in (0, len(row) - 1) else text.rjust(widths[i])
                 for i, text in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines) + "\n"


def plan_trees(config, out, findings, openroad="openroad", root: str | None = None) -> int:
    job = Run(config, out, findings, openroad)
    began = clock.monotonic()
    job.spefs, extract_seconds = job.start_spefs()
    pool = job.pool(job.start_db, job.spefs, 0)
    try:
        state = judge(pool)
        job.fanout_limit = job.fanout(pool, state)
        context = Context(job, pool, 1, copy.copy(config.guard))
        repair = context.electrical
        trees = repair.read_forest()
        if root is not None:
            chosen = [tree for tree in trees.values() if tree.root_driver is not None
                      and (tree.root_driver == root or sta_name(tree.root_driver) == sta_name(root))]
            if not chosen:
                raise InputError(f"{root} drives the root net of no buffer tree")
        else:
            chosen = [tree for tree in trees.values() if tree.leaf_count() >= config.trees.min_leaves]
        chosen.sort(key=lambda tree: (-tree.leaf_count(), tree.root_net))
        violating = {record["net"] for figures in state.values() for record in figures.electrical_violations().values()}
        slow = [view.name for view in config.views if view.corner.role == "slow"]
        entries = []
        for tree in chosen:
            entry = plan_entry(repair, pool, slow, violating, tree)
            entries.append(entry)
            _say(f"plan: {tree.root_net}: {entry['leaves']} leaves, {entry['stock_cells']} stock cells, "
                 f"{json.dumps(entry['plan'])}")

        # critical trees on the start's worst paths
        pool.call_all(f"source {tcl_word(TCL / 'setup.tcl')}")
        job.context, job.state = context, state
        step = CriticalStep(job)
        critical_entries = []
        for tree in step.candidates(repair.read_forest()):
            if root is not None and tree.root_net not in {item.root_net for item in chosen}:
                continue
            entry = critical_entry(step, tree)
            critical_entries.append(entry)
            _say(f"plan: critical tree {tree.root_net}: {entry['leaves']} leaves, {entry['critical_leaves']} "
                 f"critical, {json.dumps(entry['plan'])}")
    finally:
        pool.stop()
    out = Path(out)
    result = {"config": str(config.path), "start_sha256": job.sha, "min_leaves": config.trees.min_leaves,
              "trees": entries, "critical_trees": critical_entries, "seconds": {"extract": round(extract_seconds, 1),
                                            "total": round(clock.monotonic() - began, 1)}}
    (out / "plan.json").write_text(json.dumps(result, indent=2) + "\n")
    (out / "plan.txt").write_text(render(entries) + "\n".join(render_critical(critical_entries)) + "\n")
    _say(f"planned {len(entries)} trees in {clock.monotonic() - began:.0f} s; {out / 'plan.txt'}")
    return 0
