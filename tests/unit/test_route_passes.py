"""The detailed router's pass limit, from the run configuration to the routing session's script."""

import json
import re
import subprocess

import pytest

from isonzo import route
from isonzo.config import InputError, load_config
from isonzo.route import RouteSettings, route_round

FILES = ["design/6_final.odb", "design/6_final.v", "design/slow.spef", "design/fast.spef", "lib/slow.lib",
         "lib/fast.lib", "sdc/func.sdc"]


def configuration(folder, route_lines=""):
    """A run configuration over placeholder files, which load_config only locates."""
    for name in FILES:
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        (folder / name).write_text("placeholder for the pass limit tests\n")
    text = f"""
[design]
db = "design/6_final.odb"
netlist = "design/6_final.v"
top = "pktbuf"

[[corner]]
name = "slow"
role = "slow"
liberty = ["lib/slow.lib"]
spef = "design/slow.spef"

[[corner]]
name = "fast"
role = "fast"
liberty = ["lib/fast.lib"]
spef = "design/fast.spef"

[[mode]]
name = "func"
sdc = "sdc/func.sdc"

[route]
threads = 2
{route_lines}
"""
    path = folder / "run.toml"
    path.write_text(text)
    return path


# Run configuration

def test_omitted_means_the_routers_own_limit(tmp_path):
    config = load_config(configuration(tmp_path))
    assert config.route.max_passes == 0
    assert RouteSettings.from_config(config).max_passes == 0


@pytest.mark.parametrize("passes", [1, 10])
def test_whole_number_is_carried_to_the_route_settings(tmp_path, passes):
    config = load_config(configuration(tmp_path, f"max_passes = {passes}"))
    assert config.route.max_passes == passes
    assert RouteSettings.from_config(config).max_passes == passes


@pytest.mark.parametrize("value", ["0", "-3", "2.5", "10.0", "true", '"10"'])
def test_bad_value_is_refused_by_name(tmp_path, value):
    path = configuration(tmp_path, f"max_passes = {value}")
    with pytest.raises(InputError, match=r"\[route\] max_passes"):
        load_config(path)


# Session script

def detailed_routes(script):
    return [line for line in script.splitlines() if re.search(r"\bdetailed_route\s+-", line)]


def write_session(tmp_path, monkeypatch, settings):
    """route_round up to its script, with the wire measurement and the session itself replaced."""
    calls = []

    def session(command, stdout=None, **options):
        calls.append(command)
        result = {"markers": 0, "retries": 0, "retried_nets": [], "touched_nets": [], "antenna_nets": 0,
                  "antenna_after": 0, "routed": True, "placement_error": "", "times": {}, "lengths": {}}
        stdout.write(route.REPLY + json.dumps({"result": result}) + "\n")
        return subprocess.CompletedProcess(command, 0)

    monkeypatch.setattr(route, "wire_usage", lambda *arguments, **options: 0)
    monkeypatch.setattr(route.subprocess, "run", session)
    out = tmp_path / "round_1"
    result = route_round(tmp_path / "start.odb", ["isonzo::resize u1 sg13g2_buf_2"], out, settings, name="round_1")
    assert result.markers == 0
    assert len(calls) == 1 and str(out / "round_1.route.tcl") in calls[0]
    return (out / "round_1.route.tcl").read_text()


def test_limit_goes_to_both_detailed_routes(tmp_path, monkeypatch):
    script = write_session(tmp_path, monkeypatch, RouteSettings(max_passes=10))
    calls = detailed_routes(script)
    assert len(calls) == 2, calls
    for line in calls:
        assert re.search(r"-droute_end_iter 10(\s|$)", line), line
    assert script.count("-droute_end_iter") == 2


@pytest.mark.parametrize("passes", [0, -1])
def test_no_limit_leaves_the_option_out(tmp_path, monkeypatch, passes):
    script = write_session(tmp_path, monkeypatch, RouteSettings(max_passes=passes))
    assert len(detailed_routes(script)) == 2
    assert "-droute_end_iter" not in script


def test_limit_from_the_configuration_reaches_the_script(tmp_path, monkeypatch):
    config = load_config(configuration(tmp_path, "max_passes = 7"))
    script = write_session(tmp_path, monkeypatch, RouteSettings.from_config(config))
    calls = detailed_routes(script)
    assert len(calls) == 2 and all("-droute_end_iter 7" in line for line in calls), calls
