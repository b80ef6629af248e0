"""The antenna repair of the routing session, from the script that route_round writes."""

import json
import re
import subprocess

import pytest

from isonzo import route
from isonzo.route import RouteSettings, route_round


def write_session(tmp_path, monkeypatch, settings):
    """route_round up to its script, with the wire measurement and the session itself replaced."""
    def session(command, stdout=None, **options):
        result = {"markers": 0, "retries": 0, "retried_nets": [], "touched_nets": [], "antenna_nets": 0,
                  "antenna_after": 0, "routed": True, "placement_error": "", "times": {}}
        stdout.write(route.REPLY + json.dumps({"result": result}) + "\n")
        return subprocess.CompletedProcess(command, 0)

    monkeypatch.setattr(route, "wire_usage", lambda *arguments, **options: 0)
    monkeypatch.setattr(route.subprocess, "run", session)
    out = tmp_path / "round_1"
    route_round(tmp_path / "start.odb", ["isonzo::resize u1 sg13g2_buf_2"], out, settings, name="round_1")
    return (out / "round_1.route.tcl").read_text()


def commands(script):
    """The script's lines without comments, stripped."""
    return [line.strip() for line in script.splitlines() if line.strip() and not line.strip().startswith("#")]


def antenna_block(lines):
    """The lines of the branch that runs when check_antennas finds violations."""
    start = next(i for i, line in enumerate(lines) if re.match(r"if \{\$antenna_nets > 0\} \{$", line))
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            return lines[start + 1:end]
    raise AssertionError("the antenna branch is not closed")


def first(lines, pattern):
    found = [i for i, line in enumerate(lines) if re.search(pattern, line)]
    assert found, f"no line matches {pattern}"
    return found[0]


@pytest.fixture
def script(tmp_path, monkeypatch):
    return write_session(tmp_path, monkeypatch, RouteSettings(max_passes=10))


def test_incremental_route_allows_congestion(script):
    lines = commands(script)
    assert any(re.fullmatch(r"global_route -end_incremental\b.*-allow_congestion\b.*", line) for line in lines)


def test_antenna_repair_allows_congestion(script):
    repairs = [line for line in commands(script) if line.startswith("repair_antennas")]
    assert len(repairs) == 1, repairs
    assert re.search(r"(^|\s)-allow_congestion(\s|$)", repairs[0]), repairs[0]
    assert "sg13g2_antennanp" in repairs[0]


def test_fill_is_removed_before_the_repair(script):
    block = antenna_block(commands(script))
    assert first(block, r"^remove_fillers\b") < first(block, r"^repair_antennas\b")


def test_detailed_router_runs_again_after_the_repair(script):
    lines = commands(script)
    block = antenna_block(lines)
    repair = first(block, r"^repair_antennas\b")
    again = [line for line in block[repair + 1:] if re.match(r"detailed_route\s+-", line)]
    assert len(again) == 1, block
    assert "-droute_end_iter 10" in again[0]

    # the markers and the antenna count are taken after the second route
    assert first(block, r"detailed_route_num_drvs") > repair
    assert first(block, r"check_antennas") > repair


def test_repair_comes_after_the_first_detailed_route_and_its_check(script):
    lines = commands(script)
    branch = first(lines, r"^if \{\$antenna_nets > 0\}")
    routes = [i for i, line in enumerate(lines) if re.search(r"\bdetailed_route\s+-", line)]
    assert len(routes) == 2 and routes[0] < branch < routes[1]
    assert first(lines, r"set antenna_nets \[check_antennas\]") < branch


def test_fill_and_global_connections_are_restored_after_the_repair(script):
    lines = commands(script)
    repair = first(lines, r"^repair_antennas\b")
    fill = first(lines, r"^filler_placement\b")
    assert repair < fill < first(lines, r"^global_connect\b") < first(lines, r"^write_db\b")

