"""The routing step's decisions: capacity model, forcing cells, retries, undo cascade, reserved sites, change-list
lines and the reroute fit."""

from pathlib import Path

import numpy as np
import pytest

from isonzo import congestion
from isonzo.changes import (ChangeList, ChangeListError, parse_retry, parse_undo, read_changes, retry_line,
                            tcl_split, undo_line, with_decisions)
from isonzo.detour import (along, capacity_use, cascade, caused, forcing_cells, reroute_cap, reroute_fit,
                           reserved_sites, retry_box, round_edits, start_lengths, undo_for)
from isonzo.route import Detour

CELL = 7.2


# capacity model

def test_destroyed_nets_leave_the_measured_use():
    usage = {"Metal3": [[2.0, 1.0, 0.0]], "Metal2": [[0.0, 0.0, 0.0]]}
    wires = {"a": [[0.0, 3.0, 14.4, 3.0, "Metal3"]], "b": [[7.2, 3.0, 14.4, 3.0, "Metal3"]]}
    use = capacity_use(usage, wires, ["a"], CELL, 3, 1)
    assert use["Metal3"].tolist() == [[1.0, 0.0, 0.0]]
    assert use["Metal2"].tolist() == [[0.0, 0.0, 0.0]]


def test_use_never_falls_below_zero():
    use = capacity_use({"Metal3": [[0.5]]}, {"a": [[0.0, 1.0, 7.2, 1.0, "Metal3"]]}, ["a", "missing"], CELL, 1, 1)
    assert use["Metal3"].tolist() == [[0.0]]


def test_eased_cells_keep_only_the_layer_adjustment():
    usage = {"Metal3": (CELL, 2, 1, [[8.0, 8.0]])}
    regions = congestion.adjustments(usage, {"Metal3": 0.42}, {"Metal3": 0.5}, (14.4, 7.2))
    assert [region[5] for region in regions] == [0.9]
    eased = congestion.adjustments(usage, {"Metal3": 0.42}, {"Metal3": 0.5}, (14.4, 7.2), [(0.0, 0.0, 3.0, 3.0)])
    assert [(region[0], region[2], region[5]) for region in eased] == [(CELL, 14.4, 0.9)]


# forcing cells and retries

def maps(ratio_h, ratio_v):
    room = {"H": np.full((3, 3), 10.0), "V": np.full((3, 3), 10.0)}
    use = {"H": np.array(ratio_h, dtype=float) * 10.0, "V": np.array(ratio_v, dtype=float) * 10.0}
    return use, room


def test_forcing_cells_fullest_first_in_the_needed_direction():
    use, room = maps([[0, 0, 0], [0.95, 1.2, 0.1], [0, 0, 0]], [[0.99] * 3] * 3)
    # a box within one row needs only the horizontal layers
    cells = forcing_cells(use, room, CELL, (1.0, 8.0, 15.0, 9.0), 0.9)
    assert [cell[:3] for cell in cells] == [(1, 1, "H"), (1, 0, "H")]
    assert cells[0][3] == pytest.approx(1.2)


def test_a_box_in_one_cell_needs_no_direction():
    use, room = maps([[2.0] * 3] * 3, [[2.0] * 3] * 3)
    assert forcing_cells(use, room, CELL, (8.0, 8.0, 9.0, 9.0), 0.9) == []


def test_retry_box_grows_by_a_cell_within_the_die():
    assert retry_box((3.0, 10.0, 20.0, 30.0), CELL, (22.0, 100.0)) == (0.0, 2.8, 22.0, 37.2)


def test_nets_along_are_the_longest_runs_through_forcing_cells():
    forcing = [(0, 1, "H", 1.1)]
    wires = {"long": [(0.0, 1.0, 21.6, 1.0, "H")], "short": [(10.0, 2.0, 12.0, 2.0, "H")],
             "across": [(10.0, 0.0, 10.0, 7.0, "V")], "kept": [(7.2, 1.0, 12.0, 1.0, "H")]}
    assert along(wires, forcing, CELL, {"kept"}) == ["long", "short"]
    assert along(wires, forcing, CELL, set(), count=1) == ["long"]
    assert along(wires, [], CELL, set()) == []


def test_caused_detours_are_new_nets_or_longer_than_their_start_route():
    found = [Detour("port", 626.0, 182.0), Detour("moved", 1663.0, 179.0), Detour("new", 655.0, 154.0)]
    assert [item.net for item in caused(found, {"port": 543.0, "moved": 190.0}, 200.0)] == ["moved", "new"]
    assert start_lengths({"a": [(0, 0, 3, 0, "H"), (3, 0, 3, 4, "V")]}) == {"a": 7}


# undo cascade

LINES = [
    "isonzo::round_begin 1",
    "isonzo::remove_fill 1 1 2 2",
    "isonzo::insert_cell isonzo_1_1 sg13g2_buf_2 n1 isonzo_net_1_1 1 1 R0 {u1/A u2/A}",
    "isonzo::resize u7 sg13g2_buf_4",
    "isonzo::insert_cell isonzo_1_2 sg13g2_dlygate4sd1_1 isonzo_net_1_1 isonzo_net_1_2 5 5 R0 {u1/A}",
    "isonzo::move_loads n9 {u8/B}",
    "isonzo::remove_fill 9 9 10 10",
    "isonzo::insert_cell isonzo_1_3 sg13g2_buf_1 n4 isonzo_net_1_3 9 9 MX {u5/A}",
    "isonzo::insert_cell isonzo_1_4 sg13g2_buf_1 isonzo_net_1_3 isonzo_net_1_4 12 9 R0 {u6/A}",
    "isonzo::resize u1 sg13g2_nand2_2",
    "isonzo::round_end 1",
]


def edits(transactions=None):
    touched = {1: ["n1", "isonzo_net_1_1"], 2: ["u7_out"], 3: ["isonzo_net_1_1", "isonzo_net_1_2"], 4: ["n9", "n8"],
               5: ["n4", "isonzo_net_1_3"], 6: ["isonzo_net_1_3", "isonzo_net_1_4"], 7: ["isonzo_net_1_2", "u1_out"]}
    return round_edits(LINES, transactions or {1: 1, 2: 2, 3: 3, 4: 4, 5: 5, 6: 5, 7: 6}, touched)


def test_edits_are_numbered_without_fill_lines():
    found = edits()
    assert [edit.command for edit in found] == ["insert_cell", "resize", "insert_cell", "move_loads", "insert_cell",
                                                "insert_cell", "resize"]
    assert found[0].fill == ["isonzo::remove_fill 1 1 2 2"]
    assert found[0].cells == {"isonzo_1_1", "u1", "u2"} and found[0].creates == {"isonzo_net_1_1"}


def test_cascade_takes_later_edits_that_name_its_cells_or_nets():
    # the delay cell goes on the buffer's new net, and u1, a load of both, is resized last
    assert cascade(edits(), 1) == [1, 3, 7]
    # nothing later names u7
    assert cascade(edits(), 2) == [2]


def test_cascade_into_a_rebuild_is_refused():
    assert cascade(edits(), 5) is None
    # a later edit of another transaction that names a cell of the rebuild takes the rebuild with it
    assert undo_for(edits(), "n4") is None


def test_undo_for_a_net_joins_the_cascades_of_every_edit_that_touches_it():
    assert undo_for(edits(), "isonzo_net_1_1") == [1, 3, 7]
    assert undo_for(edits(), "n9") == [4]
    assert undo_for(edits(), "untouched") is None


def test_reserved_sites_are_the_boxes_of_undone_cells():
    sizes = {"sg13g2_buf_2": (2.0, 3.78), "sg13g2_dlygate4sd1_1": (4.0, 3.78), "sg13g2_nand2_2": (3.0, 3.78),
             "sg13g2_buf_4": (3.5, 3.78)}
    boxes = reserved_sites(edits(), [1, 3, 7], sizes, {"u1": (20.0, 30.0)})
    assert np.allclose(boxes, [(1.0, 1.0, 3.0, 4.78), (5.0, 5.0, 9.0, 8.78), (20.0, 30.0, 23.0, 33.78)])


# change-list lines

def test_retry_and_undo_lines_read_back():
    line = retry_line("u\\[1\\].n", (1.0, 2.5, 30.0, 40.0), ["a", "b\\[2\\]"])
    assert line == "isonzo::retry {u\\[1\\].n} 1 2.5 30 40 {a {b\\[2\\]}}"
    retry = parse_retry(line)
    assert (retry.net, retry.box, retry.nets) == ("u\\[1\\].n", (1.0, 2.5, 30.0, 40.0), ["a", "b\\[2\\]"])
    assert parse_undo(undo_line(12)) == 12
    assert tcl_split("a {b c} d\\ e") == ["a", "b c", "d e"]


@pytest.mark.parametrize("line", ["isonzo::retry n 1 2 3", "isonzo::retry n 5 5 1 1 {}", "isonzo::undo 0",
                                  "isonzo::undo x", "isonzo::undo 1 2"])
def test_bad_decision_lines_are_refused(line):
    parse = parse_retry if "retry" in line else parse_undo
    with pytest.raises(ChangeListError):
        parse(line)


def test_decisions_come_first_in_their_round(tmp_path):
    changes = ChangeList(tmp_path / "changes.tcl", "0" * 64)
    changes.round_begin(1)
    changes.add("isonzo::resize u1 sg13g2_buf_2")
    changes.add("isonzo::resize u2 sg13g2_buf_2")
    changes.round_end(1)
    changes.add_decisions(1, ["isonzo::undo 2", retry_line("n", (0, 0, 1, 1), [])])
    changes.add_decisions(1, ["isonzo::undo 1"])
    changes.close()
    assert read_changes(tmp_path / "changes.tcl").rounds[1] == [
        "isonzo::retry n 0 0 1 1 {}", "isonzo::undo 1", "isonzo::undo 2",
        "isonzo::resize u1 sg13g2_buf_2", "isonzo::resize u2 sg13g2_buf_2"]
    assert with_decisions(["isonzo::round_begin 2", "isonzo::resize u1 b"], ["isonzo::undo 1"])[1] == "isonzo::undo 1"


def test_a_decision_after_an_edit_is_refused(tmp_path):
    path = tmp_path / "changes.tcl"
    path.write_text("# generated by isonzo\nisonzo::start " + "0" * 64 + "\nisonzo::round_begin 1\n"
                    "isonzo::resize u1 b\nisonzo::undo 1\nisonzo::round_end 1\n")
    with pytest.raises(ChangeListError, match="after the round's first edit"):
        read_changes(path)


# reroute cost

def test_fit_of_run_l_and_its_cap():
    fixed, per_net = reroute_fit([(917, 467.0), (54, 295.0)])
    assert fixed == pytest.approx(284.2, abs=0.1) and per_net == pytest.approx(0.1993, abs=1e-4)
    assert reroute_cap(fixed, per_net, 600.0) == 1584
    assert reroute_cap(700.0, 0.2, 600.0) == 0
    with pytest.raises(ValueError):
        reroute_fit([(10, 1.0)])


# the routing step's decisions in a run, with the sessions replaced

def routing_step(tmp_path, monkeypatch, guides, markers=0):
    """A round of two edits (a buffer on n1 and a resize on n9) through RoutingStep and RoutingDecisions. guides
    gives the guide length of the buffer's new net in the first probe, the second probe and the final session."""
    import json
    from types import SimpleNamespace

    from isonzo import coordinator
    from isonzo.electrical import Fix
    from isonzo.route import NetList, RouteResult, RouteSettings

    buffer = "isonzo::insert_cell isonzo_1_1 sg13g2_buf_1 n1 isonzo_net_1_1 10 10 R0 {u1/A}"
    resize = "isonzo::resize u9 sg13g2_buf_2"
    changes = ChangeList(tmp_path / "changes.tcl", "0" * 64)
    changes.round_begin(1)
    changes.add_all(["isonzo::remove_fill 10 10 12 14", buffer, resize])
    changes.round_end(1)
    log = []
    run = SimpleNamespace(config=SimpleNamespace(route=SimpleNamespace(detour_ratio=3.0, detour_min_um=200.0)),
                          context=SimpleNamespace(wires=None), changes=changes,
                          round_transactions=[[Fix("electrical", "n1", lines=["isonzo::remove_fill 10 10 12 14",
                                                                             buffer])],
                                              [Fix("setup", "u9", lines=[resize])]],
                          write_decision=lambda tag, record: log.append((tag, record)))
    wires = tmp_path / "wires.json"
    wires.write_text(json.dumps({"cell_um": CELL, "columns": 10, "rows": 10, "die": [72.0, 72.0],
                                 "layers": [{"name": "Metal2", "direction": "V", "pitch": 0.48}],
                                 "usage": {"Metal2": [[0.0] * 10] * 10}, "nets": {"n1": [[1, 1, 1, 20, 0]]}}))
    edits = {1: ["n1", "isonzo_net_1_1"], 2: ["n9"]}
    sessions = []

    def net_list(start, lines, folder, settings, name, openroad):
        undone = {parse_undo(line) for line in lines if line.startswith("isonzo::undo ")}
        running = {index: nets for index, nets in edits.items() if index not in undone}
        touched = list(dict.fromkeys(net for nets in running.values() for net in nets))
        return NetList(touched, [], running, set(), {"sg13g2_buf_1": (2.0, 3.78)}, {})

    def route_round(start, lines, folder, settings, name, openroad, usage=None, probe=False, reserved=()):
        sessions.append((name, list(reserved)))
        undone = any(line.startswith("isonzo::undo ") for line in lines)
        guide = guides[min(len(sessions), len(guides)) - 1]
        lengths = {"n9": (20.0, 18.0)} if undone else {"isonzo_net_1_1": (guide, 100.0), "n9": (20.0, 18.0)}
        drc = Path(folder) / "drc.rpt"
        drc.write_text("violation type: Short\n\tsrcs: net:isonzo_net_1_1 net:n9\n" if markers and not undone else "")
        return RouteResult(None, None, None, 0 if probe or undone else markers, 0, [], [], 0, 0, True, "", {}, 0.0,
                           Path(folder) / "log", lengths=lengths,
                           boxes={net: (0.0, 0.0, 50.0, 50.0) for net in lengths}, drc=drc)

    monkeypatch.setattr(coordinator, "net_list", net_list)
    monkeypatch.setattr(coordinator, "route_round", route_round)
    monkeypatch.setattr(coordinator, "model_usage", lambda *arguments: 0)
    step = coordinator.RoutingStep(run.config, "start.odb", tmp_path, 1, "openroad", RouteSettings(), wires)
    lines = ["isonzo::round_begin 1", "isonzo::remove_fill 10 10 12 14", buffer, resize, "isonzo::round_end 1"]
    decide = coordinator.RoutingDecisions(run, 1)
    result = step.run(lines, decide)
    changes.close()
    return result, read_changes(tmp_path / "changes.tcl").rounds[1], log, sessions



def test_a_detour_that_the_retry_fixes_is_not_undone(tmp_path, monkeypatch):
    result, lines, log, sessions = routing_step(tmp_path, monkeypatch, [900.0, 120.0, 120.0])
    assert [name for name, _ in sessions] == ["round1.pass1", "round1.pass2", "round1"]
    assert lines[0].startswith("isonzo::retry isonzo_net_1_1 0 0 57.2 57.2 ")
    assert not any(line.startswith("isonzo::undo") for line in lines)
    assert result.retry_records[0]["after_um"] == 120.0 and result.undone == []
    assert [tag for tag, _ in log] == ["retry"]


def test_a_detour_that_stays_undoes_its_buffer_and_reserves_its_sites(tmp_path, monkeypatch):
    result, lines, log, sessions = routing_step(tmp_path, monkeypatch, [900.0, 900.0])
    assert lines[1] == "isonzo::undo 1" and lines[2] == "isonzo::remove_fill 10 10 12 14"
    assert result.undone == [1]
    assert sessions[-1] == ("round1", [(10.0, 10.0, 12.0, 13.78)])
    undo = [record for tag, record in log if tag == "undo"][0]
    assert undo["cause"] == "detour" and undo["edits"] == [1] and undo["targets"] == ["electrical n1"]
    assert result.lines == ["isonzo::round_begin 1"] + lines + ["isonzo::round_end 1"]


def test_router_markers_undo_their_nets_and_route_once_more(tmp_path, monkeypatch):
    result, lines, log, sessions = routing_step(tmp_path, monkeypatch, [100.0], markers=3)
    assert [name for name, _ in sessions] == ["round1.pass1", "round1", "round1"]
    # both marked nets may be undone, each with its own edit
    assert [line for line in lines if line.startswith("isonzo::undo")] == ["isonzo::undo 1", "isonzo::undo 2"]
    assert [record["cause"] for tag, record in log if tag == "undo"] == ["markers", "markers"]
    assert result.markers == 0
