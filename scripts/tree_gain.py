#!/usr/bin/env python3
"""The expected gain of a critical-tree rebuild on a start, from the stage delays of the worst slow-view path
through each tree root in a fresh session on sign-off's SPEF (doc/spec.rst, Critical trees)."""
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent))
from view_figures import CORNERS, modes  # noqa: E402
from isonzo.config import load_config  # noqa: E402
from isonzo.critical import path_gain  # noqa: E402
from isonzo.liberty import cell_model, load_corners  # noqa: E402

# "  incr  time ^ pin (cell)" lines of report_checks -fields input_pins
STAGE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\(([^)]+)\)\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack")


def stages(text: str) -> tuple[list[tuple[float, str, str]], float | None]:
    found, slack = [], None
    data = False
    for line in text.splitlines():
        if "data arrival time" in line:
            data = False
        match = STAGE.match(line)
        if match and "(net)" not in line:
            found.append((float(match.group(1)), match.group(3), match.group(4)))
        hit = SLACK.match(line)
        if hit:
            slack = float(hit.group(1))
    return found, slack


def tree_stages(path, root: str, tree_masters: set[str]) -> list[float]:
    """Stage delays of the tree cells after root on the path: each cell's delay plus the wire to the next pin."""
    # the report spells names without the escapes that the timer's queries need
    plain = root.replace("\\", "")
    index = next((i for i, (_, pin, _) in enumerate(path) if pin.replace("\\", "") == plain), None)
    if index is None:
        raise SystemExit(f"{root} is not on its own worst path")
    delays = []
    i = index + 1
    while i + 1 < len(path):
        wire, pin_in, cell = path[i]
        delay, pin_out, _ = path[i + 1]
        if cell not in tree_masters or os.path.dirname(pin_in) != os.path.dirname(pin_out):
            break
        following = path[i + 2][0] if i + 2 < len(path) else 0.0
        delays.append(round(delay + following, 4))
        i += 2
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("parasitics", help="sign-off's parasitics folder")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--plan", required=True, help="plan.json of 'isonzo plan' on the start")
    parser.add_argument("--config", required=True, help="the start's run configuration, for t_s")
    parser.add_argument("--roots", nargs="*", help="root driver pins of the trees (default: every critical tree"
                        " of the plan)")
    args = parser.parse_args()

    # t_s: the slow-corner delay of the third buffer into 0.05 pF, as the planner takes it
    config = load_config(args.config, check_files=False)
    slow = next(corner.name for corner in config.corners if corner.role == "slow")
    buffers = config.cells.buffers
    stage_delay = cell_model(load_corners(config)[slow], buffers[min(2, len(buffers) - 1)], slow).delay_at(0.05)
    plan = json.loads(pathlib.Path(args.plan).read_text())
    trees = {tree["root"]["driver"]: tree for tree in plan.get("critical_trees", [])}
    args.roots = args.roots or [root for root in trees if "/" in root]
    name, libs = CORNERS["slow"]
    env = dict(os.environ, VIEW_ODB=args.odb, VIEW_SDC=" ".join(modes(args.signoff)[args.mode]),
               VIEW_SPEF=str(pathlib.Path(args.parasitics) / f"{name}.spef"),
               VIEW_LIBS=" ".join(os.path.expandvars(lib) for lib in libs), PATH_PINS="\n".join(args.roots))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(HERE / "tree_path.tcl")], env=env,
                         capture_output=True, text=True, timeout=3600)
    if run.returncode:
        raise SystemExit(f"session failed (exit {run.returncode})\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    tree_cells = re.compile(r"^sg13g2_(buf|inv)_\d+$")
    rows = []
    for index, root in enumerate(args.roots):
        if f"PATH_BEGIN {index}\n" not in run.stdout:
            raise SystemExit(f"{root}: no path in the session's output\n{run.stdout[-2000:]}")
        text = run.stdout.split(f"PATH_BEGIN {index}\n", 1)[1].split(f"PATH_END {index}", 1)[0]
        path, slack = stages(text)
        masters = {cell for _, _, cell in path if tree_cells.match(cell)}
        delays = tree_stages(path, root, masters)
        tree = trees.get(root)
        if tree is None:
            raise SystemExit(f"{root}: no critical tree in {args.plan}")
        critical = tree["critical_leaves"]
        gain = path_gain(delays, critical, stage_delay) if critical is not None else float("nan")
        rows.append({"root": root, "slack": slack, "path": [f"{delay:.4f} {pin} ({cell})" for delay, pin, cell in path], "stages": delays, "critical_leaves": critical,
                     "stage_delay": round(stage_delay, 4), "gain": round(gain, 4),
                     "plan": tree.get("plan", {}).get("error") or "planned"})
    print(json.dumps(rows, indent=1))


if __name__ == "__main__":
    main()
