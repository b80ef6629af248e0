"""Check passes of the routing step after its detour undos, and the caused flag of the detour records."""

import json
from pathlib import Path
from types import SimpleNamespace

import numpy as np
import pytest

from isonzo import coordinator
from isonzo.changes import ChangeList, parse_retry, parse_undo, read_changes
from isonzo.config import load_config
from isonzo.route import NetList, RouteResult, RouteSettings
from isonzo.wiremap import WireMap

CELL = 7.2
COLUMNS, ROWS = 6, 5
DIE = (COLUMNS * CELL, ROWS * CELL)


def middle(index):
    return (index + 0.5) * CELL


def row_wire(row, first, last, layer="Metal3"):
    return [middle(first), middle(row), middle(last), middle(row), layer]


def column_wire(column, first, last, layer="Metal2"):
    return [middle(column), middle(first), middle(column), middle(last), layer]


def pin_box(first, last):
    (row_a, column_a), (row_b, column_b) = first, last
    return (middle(min(column_a, column_b)), middle(min(row_a, row_b)),
            middle(max(column_a, column_b)), middle(max(row_a, row_b)))


def insert(name, master, net_in, net_out, x, y, loads):
    return f"isonzo::insert_cell {name} {master} {net_in} {net_out} {x} {y} R0 {{{' '.join(loads)}}}"


def boxes(found):
    return sorted(tuple(round(value, 6) for value in box) for box in found)


# The round: a buffer on n_a, two resizes and a rebuild of two buffers under n_rst

BUFFER = ["isonzo::remove_fill 10.08 22.68 12.0 26.46",
          insert("isonzo_1_1", "sg13g2_buf_2", "n_a", "isonzo_net_1_1", 10.08, 22.68, ["u_l1/A", "u_l2/A"])]
DRIVER = ["isonzo::resize u_drv sg13g2_buf_4"]
FAR = ["isonzo::resize u_far sg13g2_buf_8"]
REBUILD = [insert("isonzo_1_2", "sg13g2_buf_4", "n_rst", "isonzo_net_1_2", 30.0, 7.56, ["u_r1/D", "u_r2/D"]),
           insert("isonzo_1_3", "sg13g2_buf_4", "n_rst", "isonzo_net_1_3", 20.0, 15.12, ["u_r3/D", "u_r4/D"])]
EDITS = BUFFER + DRIVER + FAR + REBUILD

# edit number, as the routing step counts them, to the nets that it touches
TOUCHED = {1: ["n_a", "isonzo_net_1_1"], 2: ["u_drv_in", "u_drv_out"], 3: ["n_b"],
           4: ["n_rst", "isonzo_net_1_2"], 5: ["n_rst", "isonzo_net_1_3"]}

SIZES = {"sg13g2_buf_2": (1.92, 3.78), "sg13g2_buf_4": (2.88, 3.78), "sg13g2_buf_8": (5.76, 3.78)}
ORIGINS = {"u_drv": (50.0, 3.78), "u_far": (60.0, 11.34), "isonzo_1_1": (10.08, 22.68)}
BUFFER_SITE = (10.08, 22.68, 12.0, 26.46)
FAR_SITE = (60.0, 11.34, 65.76, 15.12)

PINS = {"n_a": pin_box((1, 1), (1, 3)), "isonzo_net_1_1": pin_box((1, 1), (1, 2)),
        "n_b": pin_box((0, 2), (2, 2)), "u_drv_out": pin_box((3, 4), (3, 5)),
        "n_rst": pin_box((3, 0), (3, 3)), "isonzo_net_1_2": pin_box((0, 3), (1, 4)),
        "isonzo_net_1_3": pin_box((1, 1), (1, 3)), "out_data[30]": pin_box((4, 0), (4, 5)),
        "n_full": pin_box((1, 0), (1, 5))}

# start lengths: n_a and n_b 14.4 um, u_drv_out 7.2 um, n_rst 21.6 um, the port 543 um
START_WIRES = {"n_a": [row_wire(1, 1, 3)], "n_b": [column_wire(2, 0, 2)], "u_drv_out": [row_wire(3, 4, 5)],
               "n_rst": [row_wire(3, 0, 3)], "out_data[30]": [[0.0, middle(4), 543.0, middle(4), "Metal3"]],
               "n_full": [row_wire(1, 0, 5)] * 3, "clk_eg": [row_wire(1, 0, 5)]}

# Global routes, net to (guide, pin spread) in um. The port is an inherent detour in every one.
CLEAN = {"n_a": (30.0, 20.0), "isonzo_net_1_1": (30.0, 10.0), "n_b": (25.0, 15.0), "u_drv_out": (8.0, 7.0),
         "n_rst": (40.0, 30.0), "isonzo_net_1_2": (20.0, 10.0), "isonzo_net_1_3": (20.0, 14.0),
         "out_data[30]": (626.0, 182.0)}
DETOURED = {"n_a": (700.0, 20.0), "n_b": (650.0, 15.0), "u_drv_out": (600.0, 10.0),
            "isonzo_net_1_3": (500.0, 14.0)}


def route(*detoured, undone=()):
    """A global route in which the named nets detour and the nets that only undone edits touched keep their
    start wires, so they are not measured."""
    lengths = dict(CLEAN)
    for edit in undone:
        for net in TOUCHED[edit]:
            lengths.pop(net, None)
    for net in detoured:
        lengths[net] = DETOURED[net]
    return lengths


def commands(lines):
    return [line.split()[0].removeprefix("isonzo::") for line in lines]


def undos(lines):
    return sorted(parse_undo(line) for line in lines if line.startswith("isonzo::undo "))


# OpenROAD sessions, answered as the specification says they answer

class Sessions:
    def __init__(self, routes):
        self.routes_by_label = dict(routes)
        self.events = []
        self.routes = []
        self.models = []
        self.names = []

    def net_list(self, start_db, lines, out_dir, settings, name="round", openroad="openroad", timeout=3600):
        self.events.append(("nets", name))
        undone = {parse_undo(line) for line in lines if line.startswith("isonzo::undo ")}
        retried = [net for line in lines if line.startswith("isonzo::retry ") for net in parse_retry(line).nets]
        edit_nets = {edit: list(nets) for edit, nets in TOUCHED.items() if edit not in undone}
        touched = list(dict.fromkeys(net for nets in edit_nets.values() for net in nets))
        return NetList(touched=touched, retry_nets=retried, edit_nets=edit_nets, fixed={"clk_eg"},
                       masters=dict(SIZES), origins=dict(ORIGINS))

    def model_usage(self, wires, destroyed, eased, settings, path):
        self.models.append((sorted(destroyed), [tuple(box) for box in eased]))
        Path(path).write_text("\n")
        return 0

    def route_round(self, start_db, lines, folder, settings, name="round", openroad="openroad", timeout=7200,
                    usage=None, probe=False, reserved=()):
        label = name.split(".", 1)[1] if "." in name else "final"
        self.events.append(("route", label))
        self.names.append(name)
        self.routes.append({"label": label, "lines": list(lines), "probe": probe, "usage": usage,
                            "reserved": boxes(reserved)})
        if label not in self.routes_by_label:
            raise AssertionError(f"no global route was expected for session {name}")
        lengths = dict(self.routes_by_label[label])
        return RouteResult(db=None if probe else Path(folder) / "final.odb", verilog=None, def_file=None,
                           markers=0, retries=0, retried_nets=[], touched_nets=[], antenna_nets=0, antenna_after=0,
                           routed=not probe, placement_error="", times={}, seconds=0.0,
                           log=Path(folder) / "route.log", lengths=lengths,
                           boxes={net: PINS[net] for net in lengths}, drc=Path(folder) / "drc.rpt")

    def labels(self):
        return [route["label"] for route in self.routes]


def write_wires(path):
    layers = [{"name": "Metal2", "direction": "V", "pitch": 0.48},
              {"name": "Metal3", "direction": "H", "pitch": 0.42}]
    index = {layer["name"]: number for number, layer in enumerate(layers)}
    empty = [[0.0] * COLUMNS for _ in range(ROWS)]
    data = {"cell_um": CELL, "columns": COLUMNS, "rows": ROWS, "die": list(DIE), "layers": layers,
            "usage": {"Metal2": empty, "Metal3": empty},
            "nets": {net: [wire[:4] + [index[wire[4]]] for wire in shapes] for net, shapes in START_WIRES.items()}}
    path.write_text(json.dumps(data))
    return path


def wire_map():
    # row 1, column 2 is full horizontally, so n_a and isonzo_net_1_3 have a forcing cell there
    usage = {"Metal3": np.full((ROWS, COLUMNS), 4.0), "Metal2": np.full((ROWS, COLUMNS), 4.0)}
    usage["Metal3"][1, 2] = 16.0
    capacity = {"Metal3": np.full((ROWS, COLUMNS), 17.0), "Metal2": np.full((ROWS, COLUMNS), 15.0)}
    return WireMap(CELL, COLUMNS, ROWS, {"Metal3": "H", "Metal2": "V"}, usage, capacity, 0.9)


def write_config(folder, route_section=""):
    path = folder / "run.toml"
    path.write_text(f"""
[design]
db = "design/6_final.odb"
netlist = "design/6_final.v"
top = "pktbuf"

[[corner]]
name = "slow"
role = "slow"
liberty = ["lib/slow.lib"]

[[corner]]
name = "fast"
role = "fast"
liberty = ["lib/fast.lib"]

[[mode]]
name = "func"
sdc = "sdc/func.sdc"

[extraction]
rules = "rcx/patterns.rules"
tech_lef = "lef/tech.lef"
{route_section}
""")
    return path


def step_for(tmp_path, monkeypatch, routes):
    sessions = Sessions(routes)
    monkeypatch.setattr(coordinator, "net_list", sessions.net_list)
    monkeypatch.setattr(coordinator, "model_usage", sessions.model_usage)
    monkeypatch.setattr(coordinator, "route_round", sessions.route_round)
    config = load_config(write_config(tmp_path), check_files=False)
    folder = tmp_path / "round1"
    folder.mkdir(exist_ok=True)
    wires = write_wires(folder / "wires.json")
    step = coordinator.RoutingStep(config, tmp_path / "start.odb", folder, 1, "openroad",
                                   RouteSettings.from_config(config), wires)
    return config, step, sessions


def run_round(tmp_path, monkeypatch, routes):
    config, step, sessions = step_for(tmp_path, monkeypatch, routes)
    changes = ChangeList(tmp_path / "changes.tcl", "0" * 64)
    changes.round_begin(1)
    changes.add_all(EDITS)
    changes.round_end(1)
    logged = []
    fixes = [SimpleNamespace(lines=BUFFER, kind="electrical", target="u_l1/A"),
             SimpleNamespace(lines=DRIVER, kind="setup", target="u_cap/D"),
             SimpleNamespace(lines=FAR, kind="electrical", target="u_far/Z"),
             SimpleNamespace(lines=REBUILD, kind="electrical", target="n_rst")]
    run = SimpleNamespace(config=config, context=SimpleNamespace(wires=wire_map(), round=1),
                          round_transactions=[[fix] for fix in fixes], changes=changes,
                          write_decision=lambda tag, record: logged.append((tag, record)))
    decide = coordinator.RoutingDecisions(run, 1)
    result = step.run(["isonzo::round_begin 1"] + EDITS + ["isonzo::round_end 1"], decide)
    changes.close()
    return SimpleNamespace(config=config, step=step, result=result, sessions=sessions, logged=logged,
                           decide=decide, written=read_changes(tmp_path / "changes.tcl").rounds[1])


def replay(tmp_path, monkeypatch, lines, routes):
    _config, step, sessions = step_for(tmp_path, monkeypatch, routes)
    return step.run(list(lines), None), sessions


def logged(found, tag):
    return [record for item, record in found.logged if item == tag]


# A net that the retries brought back detours again after another net's undo

TWO_UNDOS = {"pass1": route("n_a", "n_b"), "pass2": route("n_a"), "check1": route("n_b", undone=[1]),
             "check2": route(undone=[1, 3]), "final": route(undone=[1, 3])}


def test_detour_after_an_undo_is_undone_and_checked_again(tmp_path, monkeypatch):
    found = run_round(tmp_path, monkeypatch, TWO_UNDOS)
    assert found.sessions.labels() == ["pass1", "pass2", "check1", "check2", "final"]

    # both retries, then both undos, ahead of the edits
    assert found.result.undone == [1, 3]
    assert commands(found.written) == ["retry", "retry", "undo", "undo", "remove_fill", "insert_cell", "resize",
                                       "resize", "insert_cell", "insert_cell"]
    assert undos(found.written) == [1, 3]
    assert found.written == found.result.lines[1:-1]

    routes = {route["label"]: route for route in found.sessions.routes}
    assert undos(routes["check1"]["lines"]) == [1]
    assert undos(routes["check2"]["lines"]) == [1, 3]
    assert undos(routes["final"]["lines"]) == [1, 3]
    assert routes["final"]["lines"] == found.result.lines
    assert routes["final"]["reserved"] == boxes([BUFFER_SITE, FAR_SITE])

    # the final session lays what the last check pass laid
    assert routes["final"]["lines"] == routes["check2"]["lines"]
    assert routes["final"]["usage"] == routes["check2"]["usage"]

    records = logged(found, "undo")
    assert [(record["net"], record["cause"], record["edits"]) for record in records] == [
        ("n_a", "detour", [1]), ("n_b", "detour", [3])]
    assert [record["net"] for record in found.result.undo_records] == ["n_a", "n_b"]


def test_undone_edits_leave_the_destroyed_nets_of_the_next_check_pass(tmp_path, monkeypatch):
    found = run_round(tmp_path, monkeypatch, TWO_UNDOS)
    # one capacity model for each net list session, and the final session takes the last one
    destroyed = [model[0] for model in found.sessions.models]
    assert len(destroyed) == 4
    assert "isonzo_net_1_1" in destroyed[1] and "n_b" in destroyed[1]
    assert "isonzo_net_1_1" not in destroyed[2] and "n_b" in destroyed[2]
    assert "isonzo_net_1_1" not in destroyed[3] and "n_b" not in destroyed[3]
    assert found.result.rerouted_nets == len(destroyed[3])


def test_check_pass_detour_on_a_net_never_retried_is_undone(tmp_path, monkeypatch):
    routes = {"pass1": route("n_a"), "pass2": route("n_a"), "check1": route("u_drv_out", undone=[1]),
              "check2": route(undone=[1, 2]), "final": route(undone=[1, 2])}
    found = run_round(tmp_path, monkeypatch, routes)
    assert found.sessions.labels() == ["pass1", "pass2", "check1", "check2", "final"]
    assert found.result.undone == [1, 2]
    assert [record["net"] for record in logged(found, "undo")] == ["n_a", "u_drv_out"]
    assert [parse_retry(line).net for line in found.written if line.startswith("isonzo::retry ")] == ["n_a"]


# No caused detour in the check pass

def test_clean_check_pass_is_the_only_one(tmp_path, monkeypatch):
    # the port detours in every pass, but its start route was about as long, so it is no caused detour
    routes = {"pass1": route("n_a"), "pass2": route("n_a"), "check1": route(undone=[1]),
              "final": route(undone=[1])}
    assert "out_data[30]" in routes["check1"]
    found = run_round(tmp_path, monkeypatch, routes)
    assert found.sessions.labels() == ["pass1", "pass2", "check1", "final"]
    assert found.result.undone == [1]
    assert [record["net"] for record in logged(found, "undo")] == ["n_a"]
    reported = {record["net"]: record for record in coordinator.round_detours(found.config, found.result)}
    assert reported["out_data[30]"]["caused"] is False


# A caused detour in each of two check passes

# A third check pass, should one run, finds nothing, so that only the labels tell.
THREE_DETOURS = {"pass1": route("n_a", "n_b"), "pass2": route("n_a"), "check1": route("n_b", undone=[1]),
                 "check2": route("u_drv_out", undone=[1, 3]), "check3": route(undone=[1, 2, 3]),
                 "final": route("u_drv_out", undone=[1, 3])}


def test_no_third_check_pass_and_the_last_detour_stays(tmp_path, monkeypatch):
    found = run_round(tmp_path, monkeypatch, THREE_DETOURS)
    assert found.sessions.labels() == ["pass1", "pass2", "check1", "check2", "final"]

    # u_drv_out's resize may be undone, but no check pass is left to see the result
    assert found.result.undone == [1, 3]
    assert 2 not in undos(found.written)
    assert 2 not in undos(found.result.lines)
    assert [record["net"] for record in logged(found, "undo")] == ["n_a", "n_b"]
    assert all(record["net"] != "u_drv_out" for record in found.result.undo_records)


def test_last_check_pass_detour_is_reported_as_caused(tmp_path, monkeypatch):
    found = run_round(tmp_path, monkeypatch, THREE_DETOURS)
    reported = {record["net"]: record for record in coordinator.round_detours(found.config, found.result,
                                                                              found.decide.forcing)}
    assert "u_drv_out" in reported
    record = reported["u_drv_out"]
    assert record["guide_um"] == pytest.approx(600.0)
    assert record["start_um"] == pytest.approx(CELL)
    assert record["caused"] is True


# A caused detour on a net that a rebuild created

def test_rebuild_detour_in_a_check_pass_is_not_undone(tmp_path, monkeypatch):
    routes = {"pass1": route("n_a"), "pass2": route("n_a"), "check1": route("isonzo_net_1_3", undone=[1]),
              "check2": route("isonzo_net_1_3", undone=[1]), "final": route("isonzo_net_1_3", undone=[1])}
    found = run_round(tmp_path, monkeypatch, routes)
    assert found.sessions.labels() == ["pass1", "pass2", "check1", "final"]
    assert found.result.undone == [1]
    assert not {4, 5} & set(undos(found.written))
    assert [record["net"] for record in logged(found, "undo")] == ["n_a"]
    routes = {route["label"]: route for route in found.sessions.routes}
    assert routes["final"]["lines"] == routes["check1"]["lines"]
    assert routes["final"]["usage"] == routes["check1"]["usage"]

    reported = {record["net"]: record for record in coordinator.round_detours(found.config, found.result,
                                                                              found.decide.forcing)}
    record = reported["isonzo_net_1_3"]
    assert record["start_um"] is None and record["caused"] is True
    assert record["forcing"] and record["forcing"][0]["direction"] == "H"


def test_rebuild_detour_beside_an_undone_one_stays_through_the_second_check(tmp_path, monkeypatch):
    routes = {"pass1": route("n_a", "n_b"), "pass2": route("n_a"),
              "check1": route("n_b", "isonzo_net_1_3", undone=[1]),
              "check2": route("isonzo_net_1_3", undone=[1, 3]), "final": route("isonzo_net_1_3", undone=[1, 3])}
    found = run_round(tmp_path, monkeypatch, routes)
    assert found.sessions.labels() == ["pass1", "pass2", "check1", "check2", "final"]
    assert found.result.undone == [1, 3]
    reported = {record["net"]: record for record in coordinator.round_detours(found.config, found.result)}
    assert reported["isonzo_net_1_3"]["caused"] is True


# Probe labels and the order of the sessions

@pytest.mark.parametrize("routes, expected", [
    ({"pass1": route(), "final": route()},
     [("nets", "round1.nets1"), ("route", "pass1"), ("route", "final")]),
    ({"pass1": route("n_a"), "pass2": route(), "final": route()},
     [("nets", "round1.nets1"), ("route", "pass1"), ("nets", "round1.nets2"), ("route", "pass2"),
      ("route", "final")]),
    ({"pass1": route("n_a"), "pass2": route("n_a"), "check1": route(undone=[1]), "final": route(undone=[1])},
     [("nets", "round1.nets1"), ("route", "pass1"), ("nets", "round1.nets2"), ("route", "pass2"),
      ("nets", "round1.nets3"), ("route", "check1"), ("route", "final")]),
    (TWO_UNDOS,
     [("nets", "round1.nets1"), ("route", "pass1"), ("nets", "round1.nets2"), ("route", "pass2"),
      ("nets", "round1.nets3"), ("route", "check1"), ("nets", "round1.nets4"), ("route", "check2"),
      ("route", "final")]),
], ids=["no-detour", "retried", "one-check", "two-checks"])
def test_sessions_run_in_order(tmp_path, monkeypatch, routes, expected):
    found = run_round(tmp_path, monkeypatch, routes)
    assert found.sessions.events == expected
    probes = [route["probe"] for route in found.sessions.routes]
    assert probes == [True] * (len(probes) - 1) + [False]


def test_session_names_carry_the_round_and_label(tmp_path, monkeypatch):
    found = run_round(tmp_path, monkeypatch, TWO_UNDOS)
    assert found.sessions.names == ["round1.pass1", "round1.pass2", "round1.check1", "round1.check2", "round1"]


# Replay

def test_replay_runs_no_probe_and_routes_with_the_written_lines(tmp_path, monkeypatch):
    found = run_round(tmp_path, monkeypatch, TWO_UNDOS)
    run_final = found.sessions.routes[-1]

    folder = tmp_path / "replay"
    folder.mkdir()
    replayed, sessions = replay(folder, monkeypatch, found.result.lines, {"final": TWO_UNDOS["final"]})
    assert sessions.labels() == ["final"]
    assert [route["probe"] for route in sessions.routes] == [False]
    assert [event for event in sessions.events if event[0] == "nets"] == [("nets", "round1.nets1")]
    assert sessions.routes[0]["lines"] == run_final["lines"]
    assert sessions.routes[0]["reserved"] == run_final["reserved"]
    assert sessions.models == found.sessions.models[-1:]
    assert replayed.undone == [1, 3]
    assert replayed.undo_records == [] and replayed.retry_records == []


def test_replay_keeps_the_detour_that_the_run_left(tmp_path, monkeypatch):
    found = run_round(tmp_path, monkeypatch, THREE_DETOURS)
    folder = tmp_path / "replay"
    folder.mkdir()
    replayed, sessions = replay(folder, monkeypatch, found.result.lines, {"final": THREE_DETOURS["final"]})
    assert sessions.labels() == ["final"]
    assert replayed.undone == [1, 3]
    assert replayed.lines == found.result.lines


# The caused flag of the detour records

def routed(lengths, start):
    return SimpleNamespace(lengths=lengths, start=start)


def flags(config, lengths, start):
    return {record["net"]: record["caused"] for record in coordinator.round_detours(config, routed(lengths, start))}


def test_detour_that_meets_the_growth_and_the_excess_is_caused(tmp_path):
    config = load_config(write_config(tmp_path), check_files=False)
    # the first pktbuf start's final session at 9f4fb72, guide against start length
    lengths = {"net18725": (2366.0, 300.0), "net18053": (2045.0, 300.0), "net18556": (1894.0, 300.0)}
    start = {"net18725": 913.0, "net18053": 949.0, "net18556": 776.0}
    assert flags(config, lengths, start) == {"net18725": True, "net18053": True, "net18556": True}


def test_detour_that_meets_only_the_growth_is_not_caused(tmp_path):
    config = load_config(write_config(tmp_path), check_files=False)
    # 480 um is more than 1.5 times 300 um, but only 180 um longer
    assert flags(config, {"n_short": (480.0, 100.0)}, {"n_short": 300.0}) == {"n_short": False}


def test_detour_that_meets_only_the_excess_is_not_caused(tmp_path):
    config = load_config(write_config(tmp_path), check_files=False)
    # 250 um longer than its start, but less than 1.5 times it
    assert flags(config, {"n_long": (850.0, 100.0)}, {"n_long": 600.0}) == {"n_long": False}


def test_caused_bounds_at_their_edges(tmp_path):
    config = load_config(write_config(tmp_path), check_files=False)
    # exactly 1.5 times the start is not past it, and an excess of exactly detour_min_um is enough
    assert flags(config, {"n_edge": (600.0, 100.0)}, {"n_edge": 400.0}) == {"n_edge": False}
    assert flags(config, {"n_edge": (500.0, 100.0)}, {"n_edge": 300.0}) == {"n_edge": True}


def test_new_net_detour_is_caused(tmp_path):
    config = load_config(write_config(tmp_path), check_files=False)
    assert flags(config, {"isonzo_net_1_9": (700.0, 20.0)}, {}) == {"isonzo_net_1_9": True}


def test_caused_growth_does_not_follow_the_detour_ratio(tmp_path):
    # twice the start length is caused whatever detour_ratio is, since the growth is 1.5 of the start length
    config = load_config(write_config(tmp_path, "[route]\ndetour_ratio = 2.5\n"), check_files=False)
    assert flags(config, {"n_x": (800.0, 100.0)}, {"n_x": 400.0}) == {"n_x": True}


def test_caused_excess_follows_detour_min_um(tmp_path):
    # 150 um longer than a start of 250 um is caused at 100 um but not at the default 200 um
    lengths, start = {"n_y": (400.0, 100.0)}, {"n_y": 250.0}
    (tmp_path / "lower").mkdir()
    lower = load_config(write_config(tmp_path / "lower", "[route]\ndetour_min_um = 100\n"), check_files=False)
    assert flags(lower, lengths, start) == {"n_y": True}
    default = load_config(write_config(tmp_path), check_files=False)
    assert flags(default, lengths, start) == {"n_y": False}


def test_record_flag_agrees_with_the_routing_step(tmp_path, monkeypatch):
    found = run_round(tmp_path, monkeypatch, THREE_DETOURS)
    route_config = found.config.route
    detours = coordinator.find_detours(found.result.lengths, route_config.detour_ratio, route_config.detour_min_um)
    step_caused = {item.net for item in found.step.caused(detours)}
    reported = {record["net"] for record in coordinator.round_detours(found.config, found.result) if record["caused"]}
    assert reported == step_caused == {"u_drv_out"}
