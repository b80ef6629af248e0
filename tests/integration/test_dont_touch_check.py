"""scripts/dont_touch_check.py on the start against itself, and against copies with one listed object changed."""

import json
import os
import shutil
import subprocess
import sys
from pathlib import Path
from types import SimpleNamespace

import pytest

from isonzo.config import load_config

pytestmark = pytest.mark.integration

CHECK = Path(__file__).resolve().parents[2] / "scripts" / "dont_touch_check.py"

# Writes a copy of a database with the first listed flop one size up, or the first listed net's wires gone.
SPOIL = r"""
import json, re, sys
import odb
sys.path.insert(0, {root!r})
from isonzo.config import name_pattern
source, target, kind, patterns = sys.argv[1], sys.argv[2], sys.argv[3], json.loads(sys.argv[4])
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
matchers = [name_pattern(pattern) for pattern in patterns]
plain = lambda name: re.sub(r"\\(.)", r"\1", name)
changed = None
if kind == "resize":
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        larger = database.findMaster(master[:-2] + "_2") if master.endswith("_1") else None
        if larger and any(matcher.match(plain(inst.getName())) for matcher in matchers):
            inst.swapMaster(larger)
            changed = inst.getName()
            break
else:
    for net in block.getNets():
        if net.getWire() is not None and any(matcher.match(plain(net.getName())) for matcher in matchers):
            odb.dbWire.destroy(net.getWire())
            changed = net.getName()
            break
if changed is None:
    sys.exit("nothing listed to change")
odb.write_db(database, target)
print("@@changed " + changed)
"""


@pytest.fixture(scope="module")
def design():
    """The run configuration alone: these tests need no extraction."""
    if not os.environ.get("ISONZO_TEST_CONFIG"):
        pytest.fail("set ISONZO_TEST_CONFIG to a pktbuf run configuration, or deselect with -m 'not integration'")
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    return SimpleNamespace(config=load_config(os.environ["ISONZO_TEST_CONFIG"]))


def run_check(config, start, result):
    done = subprocess.run([sys.executable, str(CHECK), str(config), str(start), str(result)], capture_output=True,
                          text=True, timeout=600)
    return done.returncode, done.stdout + done.stderr


def listed(design):
    settings = design.config.dont_touch
    if not settings.cells or not settings.nets:
        pytest.fail(f"{design.config.path} lists no dont_touch cells or nets; set ISONZO_TEST_CONFIG to a pktbuf "
                    "run configuration")
    return settings


def spoil(design, tmp_path, kind, patterns):
    script = tmp_path / "spoil.py"
    script.write_text(SPOIL.format(root=str(CHECK.parents[1])))
    target = tmp_path / f"{kind}.odb"
    done = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(script), str(design.config.design.db),
                           str(target), kind, json.dumps(patterns)], capture_output=True, text=True, timeout=600)
    changed = [line.split(" ", 1)[1] for line in done.stdout.splitlines() if line.startswith("@@changed ")]
    assert done.returncode == 0 and changed and target.exists(), done.stdout[-2000:] + done.stderr[-2000:]
    return target, changed[0]


def test_the_start_against_itself_passes(design):
    listed(design)
    code, output = run_check(design.config.path, design.config.design.db, design.config.design.db)
    assert code == 0, output
    assert "dont_touch check passed" in output and "FAIL" not in output


def test_a_listed_flop_resized_fails(design, tmp_path):
    copy, changed = spoil(design, tmp_path, "resize", listed(design).cells)
    code, output = run_check(design.config.path, design.config.design.db, copy)
    assert code == 1, output
    failures = [line for line in output.splitlines() if line.startswith("FAIL ")]
    assert len(failures) == 1 and "master" in failures[0], output
    assert changed.replace("\\", "") in failures[0]


def test_a_listed_net_unrouted_fails(design, tmp_path):
    copy, changed = spoil(design, tmp_path, "unroute", listed(design).nets)
    code, output = run_check(design.config.path, design.config.design.db, copy)
    assert code == 1, output
    failures = [line for line in output.splitlines() if line.startswith("FAIL ")]
    assert len(failures) == 1 and "rerouted" in failures[0] and changed.replace("\\", "") in failures[0], output


def test_a_pattern_that_matches_nothing_fails(design, tmp_path):
    listed(design)
    text = Path(design.config.path).read_text().replace("[dont_touch]\n", "[dont_touch]\n# planted\n", 1)
    text = text.replace("nets = [", 'nets = [\n    "u_no_such_block.*",', 1)
    config = tmp_path / "config.toml"
    config.write_text(text)
    code, output = run_check(config, design.config.design.db, design.config.design.db)
    assert code == 1, output
    assert "pattern 'u_no_such_block.*' matches nothing" in output
