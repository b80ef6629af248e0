"""Compares a run with its replay, or the DRC markers of a result with those of the start.

    python -m isonzo.compare RUN_DIR REPLAY_DIR
    python -m isonzo.compare drc START.lyrdb RESULT.lyrdb
"""

from __future__ import annotations

import argparse
import json
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

from .changes import tcl_word
from .report import COUNT_FIELDS, ReportError, load_report

TCL = Path(__file__).resolve().parent / "tcl"
REPLY = "@@isonzo "
SLACK_TOLERANCE_NS = 0.001
COUNTS = COUNT_FIELDS + ("hold_count", "setup_count")
SLACKS = ("hold_wns", "hold_tns", "setup_wns", "setup_tns")
# DRC marker coordinates are matched to this grid (um)
DRC_GRID_UM = 0.001

_STATE = r"""
source {server}
source {eco}
source {query}
read_db {db}
isonzo::reply 1 [isonzo::design_state]
"""


class CompareError(RuntimeError):
    pass


# Run against replay

def design_state(db: Path, folder: Path, openroad: str = "openroad") -> dict:
    """Instances with master and placement, and nets with their pins, read in a fresh session."""
    script = folder / f"state_{abs(hash(str(db.resolve())))}.tcl"
    script.write_text(_STATE.format(server=tcl_word(TCL / "server.tcl"), eco=tcl_word(TCL / "eco.tcl"),
                                    query=tcl_word(TCL / "query.tcl"), db=tcl_word(db.resolve())))
    done = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True,
                          timeout=3600)
    replies = [line for line in done.stdout.splitlines() if line.startswith(REPLY)]
    script.unlink()
    if done.returncode != 0 or not replies:
        raise CompareError(f"cannot read {db}: {done.stdout[-2000:]}{done.stderr[-2000:]}")
    state = json.loads(replies[-1][len(REPLY):])["result"]
    return {"insts": {item[0]: tuple(item[1:]) for item in state["insts"]},
            "nets": {item[0]: (item[1], tuple(item[2])) for item in state["nets"]}}


def _differences(name: str, first: dict, second: dict, limit: int = 20) -> list[str]:
    lines = []
    for key in sorted(first.keys() - second.keys())[:limit]:
        lines.append(f"{name} {key} only in the run: {first[key]}")
    for key in sorted(second.keys() - first.keys())[:limit]:
        lines.append(f"{name} {key} only in the replay: {second[key]}")
    changed = [key for key in sorted(first.keys() & second.keys()) if first[key] != second[key]]
    for key in changed[:limit]:
        lines.append(f"{name} {key} differs: run {first[key]}, replay {second[key]}")
    missing = len(first.keys() - second.keys()) + len(second.keys() - first.keys()) + len(changed)
    if missing > 3 * limit:
        lines.append(f"... {missing} {name} differences in all")
    return lines


def compare_runs(run_dir: Path, replay_dir: Path, openroad: str = "openroad") -> list[str]:
    problems = []
    for folder in (run_dir, replay_dir):
        for name in ("final.odb", "report.json", "changes.tcl"):
            if not (folder / name).is_file():
                problems.append(f"{folder / name} is missing")
    if problems:
        return problems

    # netlist and placement
    run_state = design_state(run_dir / "final.odb", run_dir, openroad)
    replay_state = design_state(replay_dir / "final.odb", replay_dir, openroad)
    problems += _differences("instance", run_state["insts"], replay_state["insts"])
    problems += _differences("net", run_state["nets"], replay_state["nets"])

    # routing and timing figures
    try:
        run_report = load_report(run_dir / "report.json")
        replay_report = load_report(replay_dir / "report.json")
    except (ReportError, ValueError) as error:
        return problems + [f"unreadable report: {error}"]
    run_rounds = [record for record in run_report.rounds if record.returned]
    replay_rounds = [record for record in replay_report.rounds if record.returned]
    run_markers = run_rounds[0].router_markers if run_rounds else 0
    replay_markers = replay_rounds[0].router_markers if replay_rounds else 0
    if run_markers != replay_markers:
        problems.append(f"router markers: run {run_markers}, replay {replay_markers}")
    if set(run_report.views) != set(replay_report.views):
        problems.append(f"views differ: run {sorted(run_report.views)}, replay {sorted(replay_report.views)}")
    for view in sorted(set(run_report.views) & set(replay_report.views)):
        first = run_report.views[view].after
        second = replay_report.views[view].after
        if first is None or second is None:
            problems.append(f"{view}: a report has no figures after the edits")
            continue
        for name in COUNTS:
            if getattr(first, name) != getattr(second, name):
                problems.append(f"{view} {name}: run {getattr(first, name)}, replay {getattr(second, name)}")
        for name in SLACKS:
            if abs(getattr(first, name) - getattr(second, name)) > SLACK_TOLERANCE_NS:
                problems.append(f"{view} {name}: run {getattr(first, name):.4f} ns, replay "
                                f"{getattr(second, name):.4f} ns")
    return problems


# DRC markers

def _number(text: str) -> str:
    value = round(float(text) / DRC_GRID_UM) * DRC_GRID_UM
    return f"{value:.3f}"


def _geometry(text: str) -> str:
    """A marker's value with its coordinates snapped to the grid."""
    return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda match: _number(match.group(0)), text.strip())


def read_lyrdb(path: Path) -> list[tuple[str, str, str]]:
    """(rule, cell, geometry) of every marker of a KLayout report database."""
    try:
        root = ElementTree.parse(path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        raise CompareError(f"{path}: not a readable report database: {error}") from None
    if root.tag != "report-database":
        raise CompareError(f"{path}: the root element is {root.tag}, not report-database")
    items = root.find("items")
    if items is None:
        raise CompareError(f"{path}: no items section")
    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip()
        rule = ".".join(part.strip("'") for part in re.findall(r"'[^']*'|[^.]+", category))
        if not rule:
            raise CompareError(f"{path}: a marker without a rule")
        cell = (item.findtext("cell") or "").strip()
        values = item.find("values")
        shapes = [] if values is None else [_geometry(value.text or "") for value in values.findall("value")]
        markers.append((rule, cell, " ".join(sorted(shapes))))
    return markers


def compare_drc(start: Path, result: Path) -> list[str]:
    """Markers of the result that the start lacks, matched by rule and location."""
    before = {}
    for marker in read_lyrdb(start):
        before[marker] = before.get(marker, 0) + 1
    problems = []
    for marker in read_lyrdb(result):
        if before.get(marker, 0) > 0:
            before[marker] -= 1
            continue
        rule, cell, shape = marker
        problems.append(f"new DRC marker: rule {rule} in {cell or 'top'} at {shape}")
    return problems


def main(argv: list[str] | None = None) -> int:
    argv = sys.argv[1:] if argv is None else argv
    if argv and argv[0] == "drc":
        parser = argparse.ArgumentParser(prog="python -m isonzo.compare drc",
                                         description="Fails on any DRC marker of the result that the start lacks.")
        parser.add_argument("start", type=Path)
        parser.add_argument("result", type=Path)
        args = parser.parse_args(argv[1:])
        try:
            problems = compare_drc(args.start, args.result)
        except CompareError as error:
            print(f"error: {error}", file=sys.stderr)
            return 2
        for line in problems:
            print(line)
        print(f"{len(problems)} new DRC markers" if problems else "no new DRC marker")
        return 1 if problems else 0

    parser = argparse.ArgumentParser(prog="python -m isonzo.compare",
                                     description="Fails unless a replay gives the run's netlist, placement and figures.")
    parser.add_argument("run", type=Path)
    parser.add_argument("replay", type=Path)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args(argv)
    try:
        problems = compare_runs(args.run, args.replay, args.openroad)
    except CompareError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    for line in problems:
        print(line)
    print(f"{len(problems)} differences" if problems else "run and replay agree")
    return 1 if problems else 0


if __name__ == "__main__":
    raise SystemExit(main())
