"""The hold planner writes each endpoint's choice to the decisions log: the pins it passed over and why, and
where the cells went."""

from types import SimpleNamespace

import pytest

from isonzo import decisions
from isonzo.holdfix import Failure, HoldRepair
from isonzo.room import Floor

ROW = 3.78
DELAY = "sg13g2_dlygate4sd3_1"
# launch flop, two gates, capture flop: the endpoint is stage 0, u_near/A stage 1, u_far/A stage 2
PATH = [
    {"pin": "u_launch/Q", "net": "n_launch", "direction": "output"},
    {"pin": "u_far/A", "net": "n_launch", "direction": "input"},
    {"pin": "u_far/X", "net": "n_far", "direction": "output"},
    {"pin": "u_near/A", "net": "n_far", "direction": "input"},
    {"pin": "u_near/X", "net": "n_near", "direction": "output"},
    {"pin": "u_capture/D", "net": "n_near", "direction": "input"},
]
ENDPOINT = "u_capture/D"
PLACES = {"u_launch/Q": (100.0, 40 * ROW), "u_far/A": (120.0, 40 * ROW), "u_far/X": (122.0, 40 * ROW),
          "u_near/A": (140.0, 40 * ROW), "u_near/X": (142.0, 40 * ROW), "u_capture/D": (160.0, 40 * ROW)}
# one delay cell adds 0.25 ns at slow; the hold band is 0.04 ns, so a pin needs 0.29 ns of setup room
ROOM_NEEDED = 0.29


class Model:
    def __init__(self, delay):
        self.delay = delay

    def delay_at(self, load):
        return self.delay


class Library:
    def model(self, master):
        return {"slow": Model(0.25), "fast": Model(0.09)}

    def width(self, master):
        return 4.32

    def height(self, master):
        return ROW

    def area(self, master):
        return 16.33

    def liberty_cell(self, master):
        return None

    def usable(self, master):
        return True


class Server:
    def __init__(self, room):
        self.room = room

    def query(self, command, *arguments, **options):
        if command == "isonzo::worst_path":
            return {"slack": -0.03, "pins": PATH}
        if command == "isonzo::net_pins":
            found = {}
            for net in arguments[0]:
                pins = [item["pin"] for item in PATH if item["net"] == net]
                found[net] = [[pin, *PLACES[pin]] for pin in pins]
            return found
        raise AssertionError(f"unexpected query {command}")

    def call(self, command, *arguments, **options):
        if command.startswith("isonzo::pins_slack"):
            return {pin: {"setup": room} for pin, room in self.room.items() if pin in command}
        raise AssertionError(f"unexpected call {command}")


def planner(room, held=()):
    """room: {view: {pin: setup slack}} at the slow views."""
    rows = [{"name": f"ROW_{i}", "x": 0.0, "y": round(i * ROW, 4), "site_width": 0.48, "site_height": ROW,
             "count": 2500, "orient": "R0" if i % 2 == 0 else "MX"} for i in range(80)]
    names = iter(range(1, 100))
    servers = {"func_fast": Server({}), "func_slow": Server(room["func_slow"]), "div_slow": Server(room["div_slow"])}
    views = [SimpleNamespace(name=name, mode=SimpleNamespace(name=name.split("_")[0])) for name in servers]
    logged = []
    context = SimpleNamespace(
        config=SimpleNamespace(cells=SimpleNamespace(delays=[DELAY], buffers=[]), views=views,
                               corners=[SimpleNamespace(name="slow", role="slow"),
                                        SimpleNamespace(name="fast", role="fast")]),
        library=Library(), pool=SimpleNamespace(servers=servers), first_view="func_fast",
        slow_views=["func_slow", "div_slow"], floor=Floor(rows, [], [], [], radius=40.0), grid=None,
        guard=SimpleNamespace(hold_ns=0.04), is_dont_touch_net=lambda net: False,
        is_dont_touch_instance=lambda name: name in held,
        run=SimpleNamespace(write_decision=lambda tag, record: logged.append(decisions.line(tag, record))))
    context.new_name = lambda: f"isonzo_1_{next(names)}"
    context.new_net_name = lambda name: f"isonzo_net_{name[len('isonzo_'):]}"
    return HoldRepair(context), logged


def plan(room, held=()):
    hold, logged = planner(room, held)
    fixes, conflicts = hold.plan([Failure(ENDPOINT, -0.03, "func_fast", 0.07)])
    records = [decisions.parse(line.rstrip("\n")) for line in logged]
    assert [tag for tag, _ in records] == ["hold-plan"]
    return fixes, conflicts, records[0][1]


def test_cells_go_two_stages_upstream_when_each_mode_lacks_room_nearer():
    room = {"func_slow": {"u_far/A": 0.8, "u_near/A": 0.6, ENDPOINT: 0.1},
            "div_slow": {"u_far/A": 0.9, "u_near/A": 0.2, ENDPOINT: 1.0}}
    fixes, conflicts, record = plan(room)
    assert len(fixes) == 1 and not conflicts
    assert record["endpoint"] == ENDPOINT and record["outcome"] == "planned"
    assert record["chosen"] == {"pin": "u_far/A", "stage": 2, "master": DELAY, "cells": 1}
    assert record["path"] == [item["pin"] for item in PATH]
    passed = [(item["pin"], item["stage"], item["mode"], item["view"], item["room"]) for item in record["passed"]]
    assert passed == [(ENDPOINT, 0, "func", "func_slow", 0.1), ("u_near/A", 1, "div", "div_slow", 0.2)]
    assert all(item["reason"] == "setup" and item["needs"] == ROOM_NEEDED for item in record["passed"])


def test_the_endpoint_takes_the_cell_when_it_has_room():
    room = {"func_slow": {"u_far/A": 0.8, "u_near/A": 0.6, ENDPOINT: 0.5},
            "div_slow": {"u_far/A": 0.9, "u_near/A": 0.2, ENDPOINT: 1.0}}
    _, _, record = plan(room)
    assert record["chosen"]["stage"] == 0 and record["passed"] == []


def test_no_room_anywhere_is_a_conflict_with_every_pin_and_mode():
    room = {"func_slow": {"u_far/A": 0.1, "u_near/A": 0.6, ENDPOINT: 0.1},
            "div_slow": {"u_far/A": 0.9, "u_near/A": 0.2, ENDPOINT: 1.0}}
    fixes, conflicts, record = plan(room)
    assert not fixes and [conflict.reason for conflict in conflicts] == ["hold_setup_conflict"]
    assert record["outcome"] == "hold_setup_conflict" and record["chosen"] is None
    passed = [(item["pin"], item["mode"]) for item in record["passed"]]
    assert passed == [(ENDPOINT, "func"), ("u_near/A", "div"), ("u_far/A", "func")]


def test_dont_touch_pins_are_passed_over_by_name():
    room = {"func_slow": {"u_far/A": 0.8, "u_near/A": 0.6, ENDPOINT: 0.5},
            "div_slow": {"u_far/A": 0.9, "u_near/A": 1.0, ENDPOINT: 1.0}}
    _, _, record = plan(room, held={"u_capture"})
    assert record["chosen"]["pin"] == "u_near/A" and record["chosen"]["stage"] == 1
    assert record["passed"] == [{"pin": ENDPOINT, "stage": 0, "reason": "dont_touch"}]


def test_every_pin_held_is_a_dont_touch_conflict():
    room = {"func_slow": {}, "div_slow": {}}
    _, conflicts, record = plan(room, held={"u_capture", "u_near", "u_far"})
    assert [conflict.reason for conflict in conflicts] == ["dont_touch"]
    assert record["outcome"] == "dont_touch"
    assert {item["reason"] for item in record["passed"]} == {"dont_touch"} and len(record["passed"]) == 3


# log lines of the buffer-tree step

def test_tree_lines_are_read_and_a_broken_one_is_not():
    tag, fields = decisions.parse("tree egress_rst_n (143 leaves, 22 stock cells): local fixes first for 3 violating "
                                  "nets; rebuild under net2801 as the fallback")
    assert tag == "tree"
    assert fields["root"] == "egress_rst_n" and fields["leaves"] == "143" and fields["stock"] == "22"
    with pytest.raises(decisions.LogError):
        decisions.parse("tree egress_rst_n: local fixes first")
