"""isonzo end to end on the reduced pktbuf: one round, its replay on a clean copy and
the comparison of the two.

ISONZO_TEST_RUN names the reduced block's run folder (make integration passes
build/pktbuf/reduced), whose start/ holds the routed start. With ISONZO_TEST_REUSE
set, a finished eco/ and replay/ in that folder, made on the same start, are
checked instead of running the tool again.
"""

import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import pytest

from isonzo.changes import read_changes, sha256_file
from isonzo.model import REASONS
from isonzo.report import check, load_report

pytestmark = pytest.mark.integration

ROOT = Path(__file__).resolve().parents[2]
CONFIG = Path(os.environ.get("ISONZO_TEST_CONFIG") or ROOT / "blocks" / "pktbuf" / "eco_reduced.toml").resolve()
RUN_TIMEOUT = 3600


def _config_for(run: Path, folder: Path) -> Path:
    """The run configuration (ISONZO_TEST_CONFIG, or eco_reduced.toml) with its start taken from run and every
    other relative path made absolute."""
    text = CONFIG.read_text()
    text = re.sub(r'"(\.\./)+build/pktbuf/reduced/', f'"{run.resolve()}/', text)
    text = re.sub(r'^(sdc\s*=\s*")(?![/$])', rf"\g<1>{CONFIG.parent}/", text, flags=re.M)
    path = folder / CONFIG.name
    path.write_text(text)
    return path


def _isonzo(*words, timeout=RUN_TIMEOUT):
    began = time.monotonic()
    done = subprocess.run([sys.executable, "-m", "isonzo", *map(str, words)], cwd=ROOT, capture_output=True,
                          text=True, timeout=timeout)
    print(f"isonzo {words[0]}: exit {done.returncode} in {time.monotonic() - began:.0f} s")
    print(done.stderr[-6000:])
    return done


@pytest.fixture(scope="module")
def block(tmp_path_factory):
    base = os.environ.get("ISONZO_TEST_RUN")
    if not base:
        pytest.fail("ISONZO_TEST_RUN is not set: it must name the reduced block's run folder (make integration "
                    "passes build/pktbuf/reduced), or deselect these tests with -m 'not integration'")
    run = Path(base)
    start = run / "start" / "6_final.odb"
    if not start.is_file() or not (run / "start" / "6_final.v").is_file():
        pytest.fail(f"{run / 'start'} lacks 6_final.odb or 6_final.v; run make baseline CONFIG=reduced first")
    folder = tmp_path_factory.mktemp("flow")
    return {"run": run, "start": start, "config": _config_for(run, folder), "folder": folder}


def _reusable(folder: Path, start: Path) -> bool:
    report = folder / "report.json"
    if not os.environ.get("ISONZO_TEST_REUSE") or not report.is_file():
        return False
    return json.loads(report.read_text())["start"]["sha256"] == sha256_file(start)


@pytest.fixture(scope="module")
def eco(block):
    existing = block["run"] / "eco"
    if _reusable(existing, block["start"]):
        return existing
    out = block["folder"] / "eco"
    done = _isonzo("run", block["config"], "--out", out, "--rounds", 1)
    assert done.returncode == 0, f"isonzo run failed with exit {done.returncode}"
    return out


@pytest.fixture(scope="module")
def replayed(block, eco):
    existing = block["run"] / "replay-eco"
    if eco == block["run"] / "eco" and _reusable(existing, block["start"]):
        return existing
    out = block["folder"] / "replay"
    done = _isonzo("replay", eco / "changes.tcl", "--config", block["config"], "--out", out)
    assert done.returncode == 0, f"isonzo replay failed with exit {done.returncode}"
    return out


def test_run_writes_every_output(eco):
    for name in ("changes.tcl", "final.odb", "final.v", "final.def", "final_slow.spef", "final_fast.spef",
                 "report.json", "report.txt"):
        assert (eco / name).is_file(), name


def test_report_gives_every_violation_a_reason(block, eco):
    report = load_report(eco / "report.json")
    check(report)
    assert report.start_sha256 == sha256_file(block["start"])
    for violation in report.remaining:
        assert violation.reason in REASONS
    returned = [record for record in report.rounds if record.returned]
    assert len(returned) <= 1
    for record in report.rounds:
        print(f"round {record.round}: {record.edits} edits, {record.router_markers} markers, steps {record.steps}")
    for view, figures in report.views.items():
        print(view, "before", figures.before, "after", figures.after)
    assert all(record.router_markers == 0 for record in returned)


def test_area_stays_in_budget(eco):
    area = load_report(eco / "report.json").area
    print(f"area {area.start_um2:.1f} to {area.final_um2:.1f} um2 ({area.growth_pct:.2f}%), used {area.used}")
    assert area.final_um2 - area.start_um2 <= area.budget_um2 + 1e-6


def test_change_list_names_the_start(block, eco):
    changes = read_changes(eco / "changes.tcl")
    assert changes.start_sha256 == sha256_file(block["start"])
    report = load_report(eco / "report.json")
    returned = [record.round for record in report.rounds if record.returned]
    assert sorted(changes.rounds) == list(range(1, (returned[0] if returned else 0) + 1))


def test_electrical_violations_do_not_grow(eco):
    report = load_report(eco / "report.json")
    for view, figures in report.views.items():
        for name in ("max_slew", "max_capacitance", "max_fanout", "hold_count"):
            assert getattr(figures.after, name) <= getattr(figures.before, name), (view, name)


def test_replay_agrees_with_the_run(eco, replayed):
    done = subprocess.run([sys.executable, "-m", "isonzo.compare", str(eco), str(replayed)], cwd=ROOT,
                          capture_output=True, text=True, timeout=RUN_TIMEOUT)
    print(done.stdout[-4000:], done.stderr[-2000:])
    assert done.returncode == 0


def test_compare_sees_a_changed_figure(eco, replayed, tmp_path):
    """The comparison must fail on a replay whose figures differ by more than a picosecond."""
    bad = tmp_path / "bad"
    bad.mkdir()
    for name in ("final.odb", "changes.tcl"):
        shutil.copyfile(replayed / name, bad / name)
    data = json.loads((replayed / "report.json").read_text())
    view = next(iter(data["views"]))
    data["views"][view]["after"]["setup_tns"] -= 0.002
    (bad / "report.json").write_text(json.dumps(data))
    done = subprocess.run([sys.executable, "-m", "isonzo.compare", str(eco), str(bad)], cwd=ROOT,
                          capture_output=True, text=True, timeout=RUN_TIMEOUT)
    print(done.stdout[-2000:])
    assert done.returncode == 1
    assert "setup_tns" in done.stdout


def test_dont_touch_objects_are_unchanged(block, eco):
    done = subprocess.run([sys.executable, str(ROOT / "scripts" / "dont_touch_check.py"), str(block["config"]),
                           str(block["start"]), str(eco / "final.odb")], cwd=ROOT, capture_output=True, text=True,
                          timeout=600)
    print(done.stdout[-4000:], done.stderr[-2000:])
    assert done.returncode == 0
    assert "dont_touch check passed" in done.stdout


def test_hold_conflicts_are_read_from_the_run(eco):
    done = subprocess.run([sys.executable, str(ROOT / "scripts" / "hold_conflicts.py"), str(eco)], cwd=ROOT,
                          capture_output=True, text=True, timeout=600)
    print(done.stdout[-4000:], done.stderr[-2000:])
    assert done.returncode == 0
    assert "(structured log)" in done.stdout and "plain log" not in done.stdout


def test_no_planned_net_is_routed_as_a_detour(block, eco):
    """Every net that a kept fix planned is laid by the round's final global route within the detour threshold
    of its planned length."""
    from isonzo.config import load_config

    route = load_config(block["config"]).route
    report = load_report(eco / "report.json")
    rounds = [record.round for record in report.rounds if record.round > 0]
    assert rounds, "the run routed no round"
    over = []
    planned_nets = 0
    for number in rounds:
        path = eco / f"round{number}" / "lengths.json"
        assert path.is_file(), f"round {number} wrote no {path.name}"
        for net, (guide, spread, start, planned) in json.loads(path.read_text()).items():
            if planned is None:
                continue
            planned_nets += 1
            if guide > route.detour_ratio * planned and guide - planned >= route.detour_min_um:
                over.append((number, net, guide, planned))
    for number, net, guide, planned in over:
        print(f"round {number}: {net} guide {guide:.0f} um against {planned:.0f} um planned")
    print(f"{planned_nets} planned nets measured in rounds {rounds}")
    assert planned_nets > 0
    assert not over
