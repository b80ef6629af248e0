"""The antenna repair of the routing session, from the script that route_round writes."""

import json
import re
import shutil
import subprocess

import pytest

from isonzo import route
from isonzo.route import RouteSettings, route_round


def write_session(tmp_path, monkeypatch, settings):
    """route_round up to its script, with the wire measurement and the session itself replaced."""
    def session(command, stdout=None, **options):
        result = {"markers": 0, "retries": 0, "retried_nets": [], "touched_nets": [], "antenna_nets": 0,
                  "antenna_after": 0, "routed": True, "placement_error": "", "times": {}, "lengths": {}}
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


def test_global_route_allows_congestion(script):
    lines = commands(script)
    assert any(re.fullmatch(r"global_route\b.*-allow_congestion\b.*", line) for line in lines)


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



# Repeated repair, from the text

def antenna_loop(script):
    """The header and body of the loop inside the antenna branch."""
    block = antenna_block(commands(script))
    start = first(block, r"^(while|for)\b")
    depth = 0
    for end in range(start, len(block)):
        depth += block[end].count("{") - block[end].count("}")
        if depth == 0:
            return block[start], block[start + 1:end]
    raise AssertionError("the antenna loop is not closed")


def repair_margin(line):
    words = line.split()
    assert "-ratio_margin" in words, line
    return words[words.index("-ratio_margin") + 1]


def test_repair_aims_below_the_ratio_limit(script):
    repairs = [line for line in antenna_block(commands(script)) if line.startswith("repair_antennas")]
    assert len(repairs) == 1, repairs
    assert "-allow_congestion" in repairs[0].split()
    assert repair_margin(repairs[0]) == "10"


def test_repair_route_and_check_repeat_while_the_check_fails(script):
    header, body = antenna_loop(script)
    repair = first(body, r"^repair_antennas\b")
    route_again = first(body, r"^detailed_route\s+-")
    check = first(body, r"\[check_antennas\]")
    assert repair < route_again < check, body

    # the loop goes on only while the fresh count is above zero
    count = re.fullmatch(r"set (\w+) \[check_antennas\]", body[check])
    assert count, body[check]
    assert re.search(rf"\${count.group(1)}\s*>\s*0\b", header), header

    # and its counter stops it after three passes
    counter = next((match.group(1) for line in body for match in [re.fullmatch(r"incr (\w+)", line)] if match), None)
    assert counter, body
    assert re.search(rf"\${counter}\s*<\s*3\b", header), header


def test_antenna_settings_reach_the_script(tmp_path, monkeypatch):
    script = write_session(tmp_path, monkeypatch, RouteSettings(antenna_passes=5, antenna_margin=15))
    header, body = antenna_loop(script)
    assert re.search(r"<\s*5\b", header) and not re.search(r"<\s*3\b", header), header
    repairs = [line for line in body if line.startswith("repair_antennas")]
    assert len(repairs) == 1 and repair_margin(repairs[0]) == "15", repairs


# Repeated repair, run in tclsh

# check_antennas hands out the scripted counts in order. The route count stands in for the marker count, so
# the last markers value shows which route it was taken after.
STUBS = r"""
set calls {}
set routes 0
proc record {args} { lappend ::calls $args }
proc check_antennas {} {
    record check_antennas
    if {![llength $::counts]} { error "check_antennas called more often than scripted" }
    set ::counts [lassign $::counts count]
    return $count
}
proc remove_fillers {} { record remove_fillers }
proc repair_antennas {args} { record repair_antennas {*}$args }
proc detailed_route {args} { record detailed_route {*}$args; incr ::routes }
namespace eval drt {}
proc drt::detailed_route_num_drvs {} { record detailed_route_num_drvs; return $::routes }
proc lap {name} { record lap $name }
set markers 0
"""

REPORT = r"""
foreach call $calls { puts "call [join $call]" }
puts "result antenna_nets $antenna_nets antenna_after $antenna_after markers $markers"
"""


def run_antenna_branch(tmp_path, counts, settings=None):
    """Runs the antenna part of the session in tclsh; returns the call names and the final figures."""
    with pytest.MonkeyPatch.context() as patch:
        script = write_session(tmp_path, patch, settings or RouteSettings())
    lines = script.splitlines()
    start = next(i for i, line in enumerate(lines) if line.strip() == "set antenna_nets [check_antennas]")
    end = next(i for i in range(start, len(lines)) if lines[i].strip() == "lap antennas")

    harness = tmp_path / "antenna_branch.tcl"
    scripted = "set counts {" + " ".join(str(count) for count in counts) + "}\n"
    harness.write_text(STUBS + scripted + "\n".join(lines[start:end + 1]) + "\n" + REPORT)
    tclsh = shutil.which("tclsh")
    assert tclsh, "tclsh is needed to run the antenna branch"
    done = subprocess.run([tclsh, str(harness)], capture_output=True, text=True, timeout=60)
    assert done.returncode == 0, done.stdout + done.stderr

    calls = [line.split()[1:] for line in done.stdout.splitlines() if line.startswith("call ")]
    result = next(line.split()[1:] for line in done.stdout.splitlines() if line.startswith("result "))
    figures = {name: int(value) for name, value in zip(result[::2], result[1::2])}
    return [call[0] for call in calls], figures


def expected_calls(passes):
    if passes == 0:
        return ["check_antennas", "lap"]
    one_pass = ["repair_antennas", "detailed_route", "detailed_route_num_drvs", "check_antennas"]
    return ["check_antennas", "remove_fillers"] + one_pass * passes + ["lap"]


def test_check_clears_after_the_first_repair(tmp_path):
    names, figures = run_antenna_branch(tmp_path, [2, 0, 0, 0])
    assert names == expected_calls(1)
    assert figures == {"antenna_nets": 2, "antenna_after": 0, "markers": 1}


def test_check_clears_after_the_second_repair(tmp_path):
    names, figures = run_antenna_branch(tmp_path, [3, 1, 0, 0])
    assert names == expected_calls(2)
    assert figures == {"antenna_nets": 3, "antenna_after": 0, "markers": 2}


def test_check_never_clears(tmp_path):
    names, figures = run_antenna_branch(tmp_path, [9, 8, 7, 6, 5, 4, 3, 2])
    assert names.count("repair_antennas") == 3
    assert names == expected_calls(3)
    assert figures == {"antenna_nets": 9, "antenna_after": 6, "markers": 3}


def test_no_violation_at_first(tmp_path):
    names, figures = run_antenna_branch(tmp_path, [0, 0])
    assert names == expected_calls(0)
    assert figures == {"antenna_nets": 0, "antenna_after": 0, "markers": 0}


def test_pass_limit_follows_the_settings(tmp_path):
    names, figures = run_antenna_branch(tmp_path, [9, 8, 7, 6, 5, 4, 3, 2], RouteSettings(antenna_passes=5))
    assert names == expected_calls(5)
    assert figures == {"antenna_nets": 9, "antenna_after": 4, "markers": 5}
