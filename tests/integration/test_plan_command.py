"""isonzo plan on the routed start: one entry per tree of min_leaves leaves or more, and the start left as it was."""

import json
import subprocess
import sys
from pathlib import Path

import pytest

from isonzo.changes import sha256_file

pytestmark = pytest.mark.integration

ROOT = Path(__file__).resolve().parents[2]
ENTRY = {"root", "leaves", "stock_cells", "depth", "worst_slew", "worst_capacitance", "violating_nets", "plan"}
PLAN = {"cells", "depth", "lower_bound", "worst_estimated_slew", "rerouted_nets"}


def test_plan_writes_one_entry_per_tree(design, tmp_path):
    config = design.config
    start = sha256_file(config.design.db)
    out = tmp_path / "plan"
    done = subprocess.run([sys.executable, "-m", "isonzo", "plan", str(config.path), "--out", str(out)], cwd=ROOT,
                          capture_output=True, text=True, timeout=1800)
    print(done.stderr[-4000:])
    assert done.returncode == 0

    data = json.loads((out / "plan.json").read_text())
    assert data["start_sha256"] == start
    assert data["trees"], "the start has no buffer tree of min_leaves leaves or more"
    for entry in data["trees"]:
        assert ENTRY <= set(entry)
        assert entry["leaves"] >= config.trees.min_leaves
        assert "error" in entry["plan"] or PLAN <= set(entry["plan"])
    assert (out / "plan.txt").read_text().startswith("isonzo plan:")
    assert sha256_file(config.design.db) == start
