"""report.json and report.txt."""

from __future__ import annotations

import json
import os
from collections import defaultdict
from dataclasses import asdict, dataclass, field
from pathlib import Path

from .model import REASONS

COUNT_FIELDS = ("max_slew", "max_capacitance", "max_fanout")
VIEW_FIELDS = COUNT_FIELDS + ("hold_wns", "hold_tns", "hold_count", "setup_wns", "setup_tns", "setup_count")
CELL_ACTIONS = ("added", "resized", "removed")


class ReportError(RuntimeError):
    """The report cannot be written as the specification asks; a tool error, not an input error."""


@dataclass
class ViewFigures:
    max_slew: int = 0
    max_capacitance: int = 0
    max_fanout: int = 0
    hold_wns: float = 0.0
    hold_tns: float = 0.0
    hold_count: int = 0
    setup_wns: float = 0.0
    setup_tns: float = 0.0
    setup_count: int = 0


@dataclass
class ViewReport:
    before: ViewFigures | None = None
    after: ViewFigures | None = None


@dataclass
class CellCounts:
    added: int = 0
    resized: int = 0
    removed: int = 0
    by_kind: dict[str, dict[str, int]] = field(default_factory=dict)


@dataclass
class AreaFigures:
    start_um2: float = 0.0
    final_um2: float = 0.0
    growth_pct: float = 0.0
    budget_um2: float = 0.0
    reserve_um2: float = 0.0
    used: dict[str, float] = field(default_factory=dict)


@dataclass
class RoundRecord:
    round: int
    steps: dict[str, float] = field(default_factory=dict)
    edits: int = 0
    router_markers: int = 0
    # detours of the routing step's final global route: net, guide_um, spread_um, forcing
    detours: list[dict] = field(default_factory=list)
    # the routing step's retries and undone nets, and the nets that its final session destroyed
    retries: list[dict] = field(default_factory=list)
    undos: list[dict] = field(default_factory=list)
    rerouted_nets: int = 0
    returned: bool = False
    # why the returned round was chosen over the others
    reason: str = ""


@dataclass
class TreeRecord:
    net: str
    sinks: int
    buffers: int
    lower_bound: int
    depth: int
    # a touched buffer tree: its root, the tree before, what the rebuild made and which alternative was kept
    root: str | None = None
    root_net: str | None = None
    leaves: int | None = None
    stock_cells: int | None = None
    depth_before: int | None = None
    cells_after: int | None = None
    depth_after: int | None = None
    rerouted_nets: int | None = None
    kept: str | None = None          # "rebuild" or "local"
    round: int | None = None


@dataclass
class DontTouchRecord:
    listed_cells: int = 0
    listed_nets: int = 0
    derived_cells: list[str] = field(default_factory=list)
    derived_nets: list[str] = field(default_factory=list)

    @classmethod
    def of(cls, settings) -> "DontTouchRecord":
        return cls(settings.matched_cells, settings.matched_nets, list(settings.derived_cells),
                   list(settings.derived_nets))


@dataclass
class Violation:
    view: str
    kind: str
    object: str
    value: float
    limit: float
    reason: str
    detail: str = ""


@dataclass
class Report:
    config: str
    start_sha256: str
    views: dict[str, ViewReport] = field(default_factory=dict)
    cells: CellCounts = field(default_factory=CellCounts)
    area: AreaFigures = field(default_factory=AreaFigures)
    rounds: list[RoundRecord] = field(default_factory=list)
    trees: list[TreeRecord] = field(default_factory=list)
    # every critical tree tried: the fields of its decisions line and its round
    critical_trees: list[dict] = field(default_factory=list)
    dont_touch: DontTouchRecord = field(default_factory=DontTouchRecord)
    remaining: list[Violation] = field(default_factory=list)
    runtime_s: float = 0.0
    reproducible: bool = True
    # the step that the runaway guard stopped, such as "round 2 setup"
    guard: str | None = None


def check(report: Report) -> None:
    """Raises ReportError for a remaining violation without a reason from the fixed list."""
    for violation in report.remaining:
        if violation.reason not in REASONS:
            raise ReportError(f"remaining {violation.kind} violation on {violation.object} in view {violation.view} "
                              f"has reason {violation.reason!r}, which is not one of {', '.join(REASONS)}")
        if violation.reason == "hold_setup_conflict" and not violation.detail:
            raise ReportError(f"hold_setup_conflict on {violation.object} in view {violation.view} gives no hold "
                              f"and setup figures")
        if violation.view not in report.views:
            raise ReportError(f"remaining violation on {violation.object} names view {violation.view}, which the "
                              f"report lacks")
    if report.reproducible != (report.guard is None):
        raise ReportError(f"reproducible is {report.reproducible} with guard {report.guard!r}: a result is not "
                          f"reproducible exactly when the runaway guard stopped a step")
    returned = [record.round for record in report.rounds if record.returned]
    if len(returned) > 1:
        raise ReportError(f"rounds {returned} are all marked as returned")


def to_dict(report: Report) -> dict:
    return {
        "start": {"config": report.config, "sha256": report.start_sha256},
        "views": {name: {"before": asdict(view.before) if view.before else None,
                         "after": asdict(view.after) if view.after else None}
                  for name, view in report.views.items()},
        "cells": asdict(report.cells),
        "area": asdict(report.area),
        "rounds": [asdict(record) for record in report.rounds],
        "trees": [asdict(record) for record in report.trees],
        "critical_trees": [dict(record) for record in report.critical_trees],
        "dont_touch": asdict(report.dont_touch),
        "remaining": [asdict(violation) for violation in report.remaining],
        "reproducible": report.reproducible,
        "guard": report.guard,
        "runtime_s": report.runtime_s,
    }


def from_dict(data: dict) -> Report:
    def figures(item):
        return ViewFigures(**item) if item else None

    try:
        return Report(
            config=data["start"]["config"],
            start_sha256=data["start"]["sha256"],
            views={name: ViewReport(figures(view.get("before")), figures(view.get("after")))
                   for name, view in data["views"].items()},
            cells=CellCounts(**data["cells"]),
            area=AreaFigures(**data["area"]),
            rounds=[RoundRecord(**record) for record in data["rounds"]],
            trees=[TreeRecord(**record) for record in data["trees"]],
            # reports written before critical trees were rebuilt lack the field
            critical_trees=[dict(record) for record in data.get("critical_trees", [])],
            # reports written before the chains were derived lack the field
            dont_touch=DontTouchRecord(**data.get("dont_touch", {})),
            remaining=[Violation(**violation) for violation in data["remaining"]],
            runtime_s=data["runtime_s"],
            reproducible=data["reproducible"],
            guard=data["guard"],
        )
    except (KeyError, TypeError) as error:
        raise ReportError(f"report data does not have the fields of the specification: {error}") from None


def load_report(path) -> Report:
    return from_dict(json.loads(Path(path).read_text()))


def write_report(report: Report, out_dir) -> tuple[Path, Path]:
    check(report)
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    json_path, text_path = out_dir / "report.json", out_dir / "report.txt"
    _write(json_path, json.dumps(to_dict(report), indent=2) + "\n")
    _write(text_path, render(report))
    return json_path, text_path


def _write(path: Path, text: str) -> None:
    partial = path.with_name(path.name + ".part")
    partial.write_text(text)
    os.replace(partial, path)


# Text

def _table(header: list[str], rows: list[list[str]], indent: str = "  ", left: int = 1) -> list[str]:
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = []
        for i, cell in enumerate(row):
            text = str(cell)
            cells.append(text.ljust(widths[i]) if i < left or i == len(row) - 1 and left > 1
                         else text.rjust(widths[i]))
        lines.append(indent + "  ".join(cells).rstrip())
    return lines


def _figure(name: str, figures: ViewFigures | None) -> str:
    if figures is None:
        return "-"
    value = getattr(figures, name)
    if name.endswith(("_wns", "_tns")):
        return f"{value:.3f}"
    return str(value)


def _number(value: float) -> str:
    return f"{value:.4g}"


def render(report: Report) -> str:
    lines = ["isonzo report", ""]
    reproducible = "yes" if report.reproducible else f"no: the runaway guard stopped {report.guard}"
    lines += _table(["", ""], [["configuration", report.config], ["start SHA-256", report.start_sha256],
                               ["run time (s)", f"{report.runtime_s:.0f}"], ["reproducible", reproducible]],
                    indent="", left=2)[1:]

    lines += ["", "Views"]
    for name, view in report.views.items():
        lines += ["", f"  {name}"]
        rows = []
        for figure in VIEW_FIELDS:
            label = figure + (" (ns)" if figure.endswith(("_wns", "_tns")) else "")
            rows.append([label, _figure(figure, view.before), _figure(figure, view.after)])
        lines += _table(["figure", "before", "after"], rows, indent="    ")

    cells = report.cells
    lines += ["", "Cells", ""]
    rows = [["total", str(cells.added), str(cells.resized), str(cells.removed)]]
    for kind, counts in sorted(cells.by_kind.items()):
        rows.append([kind] + [str(counts.get(action, 0)) for action in CELL_ACTIONS])
    lines += _table(["repair kind"] + list(CELL_ACTIONS), rows)

    area = report.area
    lines += ["", "Area", ""]
    rows = [["start (um2)", f"{area.start_um2:.1f}"], ["final (um2)", f"{area.final_um2:.1f}"],
            ["growth (%)", f"{area.growth_pct:.2f}"], ["budget (um2)", f"{area.budget_um2:.1f}"],
            ["reserve (um2)", f"{area.reserve_um2:.1f}"]]
    rows += [[f"used by {kind} (um2)", f"{value:.1f}"] for kind, value in sorted(area.used.items())]
    lines += _table(["figure", "value"], rows)

    if report.rounds:
        lines += ["", "Rounds", ""]
        steps = []
        for record in report.rounds:
            steps += [step for step in record.steps if step not in steps]
        rows = []
        for record in report.rounds:
            rows.append([str(record.round), str(record.edits), str(record.router_markers),
                         "yes" if record.returned else ""]
                        + [f"{record.steps[step]:.0f}" if step in record.steps else "-" for step in steps])
        lines += _table(["round", "edits", "router markers", "returned"] + [f"{step} (s)" for step in steps], rows)
        lines += [f"returned round {record.round}: {record.reason}" for record in report.rounds
                  if record.returned and record.reason]

    detours = [(record.round, detour) for record in report.rounds for detour in record.detours]
    if detours:
        lines += ["", "Detours", ""]
        rows = [[detour["net"], str(number), f"{detour['guide_um']:.1f}", f"{detour['spread_um']:.1f}"]
                for number, detour in detours]
        lines += _table(["net", "round", "guide (um)", "pin spread (um)"], rows)

    retries = [(record.round, retry) for record in report.rounds for retry in record.retries]
    if retries:
        lines += ["", "Retried detours", ""]
        rows = [[retry["net"], str(number), f"{retry['guide_um']:.1f}",
                 "-" if retry.get("after_um") is None else f"{retry['after_um']:.1f}", f"{retry['spread_um']:.1f}",
                 str(len(retry["nets"]))] for number, retry in retries]
        lines += _table(["net", "round", "guide (um)", "guide after retry (um)", "pin spread (um)", "nets along"],
                        rows)

    undos = [(record.round, undo) for record in report.rounds for undo in record.undos]
    if undos:
        lines += ["", "Undone in the routing step", ""]
        rows = [[undo["net"], str(number), undo["cause"], " ".join(map(str, undo["edits"])),
                 "; ".join(undo["targets"])] for number, undo in undos]
        lines += _table(["net", "round", "cause", "edits", "fixes for"], rows)

    # a local fix of a buffer tree that plans no tree (a resize) has no rebuilt net
    rebuilt = [tree for tree in report.trees if tree.kept != "local" or tree.buffers]
    if rebuilt:
        lines += ["", "Rebuilt trees", ""]
        rows = [[tree.net, str(tree.sinks), str(tree.buffers), str(tree.lower_bound), str(tree.depth)]
                for tree in rebuilt]
        lines += _table(["net", "sinks", "buffers", "lower bound", "depth"], rows)
    touched = [tree for tree in report.trees if tree.root is not None]
    if touched:
        lines += ["", "Buffer trees", ""]

        def shown(value):
            return "-" if value is None else str(value)

        rows = [[f"{tree.root} ({tree.root_net})", shown(tree.round), shown(tree.leaves), shown(tree.stock_cells),
                 shown(tree.depth_before), shown(tree.cells_after), shown(tree.depth_after),
                 shown(tree.rerouted_nets), shown(tree.lower_bound), shown(tree.kept)] for tree in touched]
        lines += _table(["root", "round", "leaves", "stock cells", "depth before", "cells after", "depth after",
                         "rerouted nets", "lower bound", "kept"], rows)

    if report.critical_trees:
        lines += ["", "Critical trees", ""]

        def value(record, name, digits=None):
            item = record.get(name)
            if item is None:
                return "-"
            return f"{item:.3f}" if digits else str(item)

        rows = [[f"{record.get('root')} ({record.get('root_net')})", value(record, "round"), value(record, "step"),
                 value(record, "leaves"), value(record, "critical_leaves"), value(record, "stock_cells"),
                 value(record, "stock_depth"), value(record, "cells"), value(record, "depth"),
                 value(record, "slack_before", 3), value(record, "slack_after", 3), value(record, "outcome"),
                 " ".join(str(record[name]) for name in ("rule", "view", "figure") if record.get(name))]
                for record in report.critical_trees]
        lines += _table(["root", "round", "step", "leaves", "critical", "stock cells", "stock depth", "cells",
                         "depth", "slack before (ns)", "slack after (ns)", "outcome", "refused by"], rows, left=2)

    kept = report.dont_touch
    lines += ["", "dont_touch", ""]
    rows = [["listed", str(kept.listed_cells), str(kept.listed_nets)],
            ["derived", str(len(kept.derived_cells)), str(len(kept.derived_nets))]]
    lines += _table(["objects", "cells", "nets"], rows)
    if kept.derived_cells or kept.derived_nets:
        lines += [""] + [f"  derived cell {name}" for name in kept.derived_cells] \
            + [f"  derived net {name}" for name in kept.derived_nets]

    lines += ["", f"Remaining violations ({len(report.remaining)})"]
    groups = defaultdict(list)
    for violation in report.remaining:
        groups[violation.reason].append(violation)
    for reason in REASONS:
        if reason not in groups:
            continue
        lines += ["", f"  {reason} ({len(groups[reason])})"]
        rows = [[violation.view, violation.kind, violation.object, _number(violation.value),
                 _number(violation.limit), violation.detail] for violation in groups[reason]]
        lines += _table(["view", "kind", "object", "value", "limit", "detail"], rows, indent="    ", left=3)
    if not report.remaining:
        lines += ["", "  none"]
    return "\n".join(lines) + "\n"
