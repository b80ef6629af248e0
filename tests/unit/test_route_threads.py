"""The routing thread count in the change list's header, and replay routing on it."""

import shutil
from pathlib import Path

import pytest

from isonzo import coordinator
from isonzo.changes import ChangeList, ChangeListError, read_changes, resize_line, sha256_file, swap_pins_line
from isonzo.config import load_config
from isonzo.model import InputError
from isonzo.route import RouteSettings

CONFIG_CASES = Path(__file__).resolve().parents[1] / "cases" / "config"
DESIGN_FILES = ["design/6_final.odb", "design/6_final.v", "design/slow.spef", "sdc/pktbuf_func.sdc",
                "sdc/pktbuf_div.sdc"]
ROUND_1 = [resize_line("u_drv", "sg13g2_buf_8")]
ROUND_2 = [swap_pins_line("u_and", "A", "B")]


@pytest.fixture
def workspace(tmp_path):
    """The specification's example configuration (12 routing threads) beside a placeholder start."""
    for toml in CONFIG_CASES.glob("*.toml"):
        shutil.copy(toml, tmp_path / toml.name)
    for name in DESIGN_FILES:
        (tmp_path / name).parent.mkdir(parents=True, exist_ok=True)
        (tmp_path / name).write_text("placeholder start of the routing thread tests\n")
    return tmp_path


@pytest.fixture
def config(workspace):
    loaded = load_config(workspace / "example.toml")
    assert loaded.route.threads == 12
    return loaded


def calls_of(path):
    return [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]


def write(path, sha, threads, rounds):
    changes = ChangeList(path, sha, threads)
    for number, lines in rounds:
        changes.round_begin(number)
        changes.add_all(lines)
        changes.round_end(number)
    return changes


# Writing and reading

def test_run_writes_its_threads_after_the_start_line(config, workspace, monkeypatch):
    monkeypatch.setattr(coordinator, "macro_limit_pins", lambda config: set())
    config.route.threads = 6
    run = coordinator.RepairRun(config, workspace / "out", findings=[])
    run.changes.round_begin(1)
    run.changes.add_all(ROUND_1)
    run.changes.round_end(1)
    run.changes.close()
    calls = calls_of(workspace / "out" / "changes.tcl")
    assert calls[:3] == [f"isonzo::start {sha256_file(config.design.db)}", "isonzo::route_threads 6",
                         "isonzo::round_begin 1"]
    assert sum(line.startswith("isonzo::route_threads") for line in calls) == 1
    assert read_changes(workspace / "out" / "changes.tcl").route_threads == 6


def test_threads_line_once_before_every_round(tmp_path):
    path = tmp_path / "changes.tcl"
    write(path, "ab" * 32, 4, [(1, ROUND_1), (2, ROUND_2)]).close()
    calls = calls_of(path)
    assert calls[1] == "isonzo::route_threads 4"
    assert [line for line in calls if "route_threads" in line] == ["isonzo::route_threads 4"]
    changes = read_changes(path)
    assert changes.route_threads == 4
    assert changes.rounds == {1: ROUND_1, 2: ROUND_2}


def test_list_without_the_line_reads_with_no_count(tmp_path):
    path = tmp_path / "changes.tcl"
    write(path, "ab" * 32, None, [(1, ROUND_1)]).close()
    assert not any("route_threads" in line for line in calls_of(path))
    changes = read_changes(path)
    assert changes.route_threads is None
    assert changes.rounds == {1: ROUND_1}


def edited(tmp_path, change):
    path = tmp_path / "changes.tcl"
    write(path, "ab" * 32, 4, [(1, ROUND_1), (2, ROUND_2)]).close()
    path.write_text(change(path.read_text()))
    return path


@pytest.mark.parametrize("change", [
    pytest.param(lambda text: text.replace("isonzo::route_threads 4\n", "isonzo::route_threads 4\n" * 2),
                 id="twice"),
    pytest.param(lambda text: text.replace("isonzo::route_threads 4\n", "isonzo::route_threads 4\n"
                                           "isonzo::route_threads 8\n"), id="twice-differing"),
    pytest.param(lambda text: text.replace("isonzo::route_threads 4\n", "").replace(
        "isonzo::round_end 1\n", "isonzo::round_end 1\nisonzo::route_threads 4\n"), id="after-a-round"),
    pytest.param(lambda text: text.replace("isonzo::route_threads 4\n", "").replace(
        "isonzo::round_begin 1\n", "isonzo::round_begin 1\nisonzo::route_threads 4\n"), id="inside-a-round"),
    pytest.param(lambda text: text.replace("route_threads 4", "route_threads 0"), id="zero"),
    pytest.param(lambda text: text.replace("route_threads 4", "route_threads -2"), id="negative"),
    pytest.param(lambda text: text.replace("route_threads 4", "route_threads four"), id="word"),
    pytest.param(lambda text: text.replace("route_threads 4", "route_threads 4.5"), id="fraction"),
    pytest.param(lambda text: text.replace("route_threads 4", "route_threads"), id="no-count"),
    pytest.param(lambda text: text.replace("route_threads 4", "route_threads 4 8"), id="two-counts"),
])
def test_malformed_threads_line_is_refused(tmp_path, change):
    with pytest.raises(ChangeListError):
        read_changes(edited(tmp_path, change))


def test_untouched_list_reads(tmp_path):
    # the control of the refusals above
    assert read_changes(edited(tmp_path, lambda text: text)).route_threads == 4


def test_cut_at_round_0_keeps_the_header(tmp_path):
    path = tmp_path / "changes.tcl"
    changes = write(path, "ab" * 32, 4, [(1, ROUND_1), (2, ROUND_2)])
    header = path.read_text().split("isonzo::round_begin 1")[0]
    changes.cut_after_round(0)
    assert path.read_text().strip() == header.strip()
    assert calls_of(path) == ["isonzo::start " + "ab" * 32, "isonzo::route_threads 4"]
    read = read_changes(path)
    assert read.route_threads == 4 and read.rounds == {}

    # the run goes on after the cut with its round 1
    changes.round_begin(1)
    changes.add_all(ROUND_2)
    changes.round_end(1)
    changes.close()
    read = read_changes(path)
    assert read.route_threads == 4 and read.rounds == {1: ROUND_2}


def test_cut_after_a_round_keeps_the_header(tmp_path):
    path = tmp_path / "changes.tcl"
    changes = write(path, "ab" * 32, 4, [(1, ROUND_1), (2, ROUND_2)])
    changes.cut_after_round(1)
    changes.close()
    assert calls_of(path)[:2] == ["isonzo::start " + "ab" * 32, "isonzo::route_threads 4"]
    assert read_changes(path).rounds == {1: ROUND_1}


# Replay, with the routing session stubbed

class Routed(Exception):
    """Ends the replay at its first routing session, after the session's settings are recorded."""


@pytest.fixture
def sessions(monkeypatch):
    seen = []

    def route_round(start_db, lines, out_dir, settings, name="round", openroad="openroad", timeout=7200,
                    usage=None):
        seen.append((name, settings.threads, list(lines)))
        raise Routed(name)

    def extract_config(config, db, out_dir, openroad="openroad"):
        return {corner.name: Path(out_dir) / f"{corner.name}.spef" for corner in config.corners}, None

    # the routing step's first session measures the start's wires with the round's settings
    def wire_usage(db, script, settings, openroad="openroad", wires=None, **options):
        seen.append((Path(script).parent.name, settings.threads, []))
        raise Routed(Path(script).parent.name)

    monkeypatch.setattr(coordinator, "route_round", route_round)
    monkeypatch.setattr(coordinator, "wire_usage", wire_usage)
    monkeypatch.setattr(coordinator, "extract_config", extract_config)
    return seen


def replay_first_round(config, workspace, threads):
    path = workspace / "changes.tcl"
    write(path, sha256_file(config.design.db), threads, [(1, ROUND_1)]).close()
    try:
        coordinator.replay(config, path, workspace / "replay", findings=[])
    except Routed:
        pass


def test_replay_routes_on_the_lists_count(config, workspace, sessions, capsys):
    replay_first_round(config, workspace, 3)
    assert [(name, threads) for name, threads, _ in sessions] == [("round1", 3)]


def test_replay_without_the_line_routes_on_the_configurations_count_and_says_so(config, workspace, sessions,
                                                                                 capsys):
    replay_first_round(config, workspace, None)
    assert [(name, threads) for name, threads, _ in sessions] == [("round1", 12)]
    note = capsys.readouterr().err
    assert "12" in note and "thread" in note, note


def test_replay_refuses_a_list_with_a_bad_count(config, workspace, sessions):
    path = workspace / "changes.tcl"
    write(path, sha256_file(config.design.db), 3, [(1, ROUND_1)]).close()
    path.write_text(path.read_text().replace("route_threads 3", "route_threads 0"))
    with pytest.raises((InputError, ChangeListError), match="route_threads"):
        coordinator.replay(config, path, workspace / "replay", findings=[])
    assert sessions == []


def test_session_settings_take_the_given_count(config):
    assert RouteSettings.from_config(config).threads == 12
    assert RouteSettings.from_config(config, 3).threads == 3


@pytest.mark.parametrize("value", ["0", "-3", "2.5", '"4"'])
def test_configuration_refuses_a_count_that_no_list_could_carry(workspace, value):
    text = (workspace / "example.toml").read_text()
    assert "threads = 12" in text
    (workspace / "example.toml").write_text(text.replace("threads = 12", f"threads = {value}"))
    with pytest.raises(InputError):
        load_config(workspace / "example.toml")
