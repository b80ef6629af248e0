"""Detours of a round's global route and the violations left on detoured nets."""

import json
import re
import time
from types import SimpleNamespace
from dataclasses import asdict

import pytest

from isonzo import decisions
from isonzo.config import Budget, DontTouch, Guard, InputError, Route, load_config
from isonzo.coordinator import RepairRun, RoundResult, ViewState
from isonzo.report import RoundRecord
from isonzo.route import Detour, find_detours

RATIO = 3.0
MIN_UM = 200.0


def nets(found):
    return [detour.net for detour in found]


# Both conditions

def test_guide_of_exactly_ratio_times_the_spread_is_no_detour():
    assert find_detours({"u_eg.tx_valid": (300.0, 100.0)}, RATIO, MIN_UM) == []


def test_guide_just_above_ratio_times_the_spread_is_a_detour():
    found = find_detours({"u_eg.tx_valid": (300.001, 100.0)}, RATIO, MIN_UM)
    assert found == [Detour("u_eg.tx_valid", 300.001, 100.0)]


def test_excess_of_exactly_the_minimum_counts():
    found = find_detours({"u_ing.wr_en": (250.0, 50.0)}, RATIO, MIN_UM)
    assert found == [Detour("u_ing.wr_en", 250.0, 50.0)]


def test_excess_just_below_the_minimum_does_not_count():
    assert find_detours({"u_ing.wr_en": (249.999, 50.0)}, RATIO, MIN_UM) == []


@pytest.mark.parametrize("guide, spread", [(100.0, 10.0), (2000.0, 1000.0)],
                         ids=["ratio_without_excess", "excess_without_ratio"])
def test_one_condition_alone_is_no_detour(guide, spread):
    assert find_detours({"u_sched.sel_bcast": (guide, spread)}, RATIO, MIN_UM) == []


def test_record_carries_both_lengths():
    [detour] = find_detours({"u_sched.sel_bcast": (1250.5, 310.25)}, RATIO, MIN_UM)
    assert (detour.net, detour.guide_um, detour.spread_um) == ("u_sched.sel_bcast", 1250.5, 310.25)


# Zero spread

@pytest.mark.parametrize("guide, detour", [(200.0, True), (199.0, False), (0.0, False)])
def test_zero_spread_is_judged_on_the_excess(guide, detour):
    found = find_detours({"u_eg.rd_en": (guide, 0.0)}, RATIO, MIN_UM)
    assert nets(found) == (["u_eg.rd_en"] if detour else [])


def test_zero_guide_on_zero_spread_is_no_detour_without_a_minimum():
    assert find_detours({"u_eg.rd_en": (0.0, 0.0)}, RATIO, 0.0) == []
    assert nets(find_detours({"u_eg.rd_en": (0.5, 0.0)}, RATIO, 0.0)) == ["u_eg.rd_en"]


# Order

def test_longest_excess_first_then_by_name():
    # neither the guide length nor the ratio gives this order
    lengths = {
        "u_eg.wide": (1500.0, 450.0),
        "u_eg.tight": (1200.0, 50.0),
        "u_eg.b_sel": (1000.0, 200.0),
        "u_eg.a_sel": (900.0, 100.0),
        "u_eg.short": (700.0, 200.0),
        "u_eg.kept_out": (300.0, 200.0),
    }
    expected = ["u_eg.tight", "u_eg.wide", "u_eg.a_sel", "u_eg.b_sel", "u_eg.short"]
    assert nets(find_detours(lengths, RATIO, MIN_UM)) == expected
    assert nets(find_detours(dict(reversed(lengths.items())), RATIO, MIN_UM)) == expected


def test_no_measured_net_gives_no_detour():
    assert find_detours({}, RATIO, MIN_UM) == []


# Run configuration

def configuration(folder, route_lines=""):
    """A run configuration with a [route] table, read without its files."""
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

[route]
threads = 2
{route_lines}
""")
    return path


def test_defaults_when_omitted(tmp_path):
    config = load_config(configuration(tmp_path), check_files=False)
    assert config.route.detour_ratio == pytest.approx(3.0)
    assert config.route.detour_min_um == pytest.approx(200.0)


def test_specification_example_values_load(tmp_path):
    config = load_config(configuration(tmp_path, "detour_ratio = 3.0\ndetour_min_um = 200"), check_files=False)
    assert config.route.detour_ratio == pytest.approx(3.0)
    assert config.route.detour_min_um == pytest.approx(200.0)


@pytest.mark.parametrize("ratio", [1.001, 1.5, 10.0])
def test_ratio_above_one_is_accepted(tmp_path, ratio):
    config = load_config(configuration(tmp_path, f"detour_ratio = {ratio}"), check_files=False)
    assert config.route.detour_ratio == pytest.approx(ratio)


@pytest.mark.parametrize("value", ["1.0", "1", "0.5", "0.0", "-3.0", '"3.0"', "true"])
def test_ratio_not_above_one_is_refused_by_name(tmp_path, value):
    with pytest.raises(InputError, match=r"\[route\] detour_ratio"):
        load_config(configuration(tmp_path, f"detour_ratio = {value}"), check_files=False)


@pytest.mark.parametrize("minimum", ["0", "0.0", "0.5", "200", "1500.0"])
def test_minimum_of_zero_or_more_is_accepted(tmp_path, minimum):
    config = load_config(configuration(tmp_path, f"detour_min_um = {minimum}"), check_files=False)
    assert config.route.detour_min_um == pytest.approx(float(minimum))


@pytest.mark.parametrize("value", ["-0.001", "-200", '"200"', "false"])
def test_negative_minimum_is_refused_by_name(tmp_path, value):
    with pytest.raises(InputError, match=r"\[route\] detour_min_um"):
        load_config(configuration(tmp_path, f"detour_min_um = {value}"), check_files=False)


# Decisions log

def test_detour_line_reads_back(tmp_path):
    record = {"net": "u_sched.sel_bcast", "guide_um": 1250.5, "spread_um": 310.25}
    text = decisions.line("detour", record)
    assert text.startswith("detour {")
    assert decisions.parse(text.rstrip("\n")) == ("detour", record)

    log = tmp_path / "decisions.log"
    log.write_text(decisions.line("views", {}) + text)
    assert [(tag, fields) for _, tag, fields in decisions.read(log)] == [("views", {}), ("detour", record)]


# Reasons of the returned round
#
# The coordinator's finish step runs on rounds built by hand. Each round's detours are given as Detour records in
# the detours field of its RoundRecord, the name under which the report lists them.

VIEWS = ("func_slow", "func_fast")
DETOURED = "u_eg.rd_valid"
LATER = "u_sched.sel_bcast"
NO_ROOM = "u_ing.hdr_shift"
PLAIN = "u_ing.wr_en"
NO_ROOM_DETAIL = "no free site within 40 um of the driver of u_ing.hdr_shift"


def violation_state(net_names):
    views = {}
    for name in VIEWS:
        electrical = {("max_slew", f"{net}_load/A"): {"kind": "max_slew", "pin": f"{net}_load/A", "net": net,
                                                      "master": "sg13g2_nand2_1", "value": 0.71, "limit": 0.6}
                      for net in net_names}
        summary = {"max_slew": len(electrical), "max_capacitance": 0, "max_fanout": 0, "hold_wns": 0.0,
                   "hold_tns": 0.0, "hold_count": 0, "setup_wns": -0.2 if name.endswith("slow") else 0.0,
                   "setup_tns": -3.0 if name.endswith("slow") else 0.0, "setup_count": 0}
        views[name] = ViewState(summary, electrical, {})
    return views


def round_result(folder, number, net_names, detours=(), markers=0):
    files = {}
    for suffix in ("odb", "v", "def", "spef"):
        files[suffix] = folder / f"round{number}.{suffix}"
        files[suffix].write_text(f"placeholder of round {number}\n")
    record = RoundRecord(round=number, router_markers=markers, detours=[asdict(detour) for detour in detours])
    return RoundResult(number, files["odb"], files["v"], files["def"], {"slow": files["spef"]},
                       violation_state(net_names), markers, record, area=1000.0 + number, setup={})


def finished_run(tmp_path, rounds):
    run = RepairRun.__new__(RepairRun)
    run.began = time.monotonic()
    run.config = SimpleNamespace(
        path=tmp_path / "run.toml", guard=Guard(), budget=Budget(), route=Route(), dont_touch=DontTouch(),
        views=[SimpleNamespace(name=name, corner=SimpleNamespace(role=name.rsplit("_", 1)[1])) for name in VIEWS])
    run.out = tmp_path / "out"
    run.out.mkdir()
    run.sha = "0" * 64
    run.changes = SimpleNamespace(cut_after_round=lambda number: None, close=lambda: None)
    run.rounds = rounds
    run.reasons = {("net", NO_ROOM): ("no_room", NO_ROOM_DETAIL)}
    run.macro_pins = set()
    run.setup_worked, run.setup_limits = {}, []
    run.guard_cut, run.failed_step = None, False
    run.cells_by_round, run.used_by_round, run.trees_by_round = {}, {}, {}
    run.start_area, run.budget, run.reserve = 1000.0, 30.0, 6.0
    assert run.finish() == 0
    return json.loads((run.out / "report.json").read_text())


def remaining_by_net(report):
    found = {}
    for violation in report["remaining"]:
        if violation["view"] == "func_slow":
            found[violation["object"].removesuffix("_load/A")] = (violation["reason"], violation["detail"])
    return found


def shows(length, text):
    """The length as the detail may print it (900, 900.0 or 900.00)."""
    return re.search(rf"(?<![\d.]){length:g}(\.0+)?(?!\d)", text) is not None


def test_detour_of_the_returned_round_names_both_lengths(tmp_path):
    start = round_result(tmp_path, 0, [DETOURED, NO_ROOM, PLAIN, "u_eg.tx_last"])
    first = round_result(tmp_path, 1, [DETOURED, NO_ROOM, PLAIN],
                         detours=[Detour(DETOURED, 1234.0, 321.0), Detour(NO_ROOM, 900.0, 150.0)])
    report = finished_run(tmp_path, [start, first])
    assert [record["round"] for record in report["rounds"] if record["returned"]] == [1]

    found = remaining_by_net(report)
    reason, detail = found[DETOURED]
    assert reason == "not_converged"
    assert "detour" in detail.lower()
    assert shows(1234, detail) and shows(321, detail)

    # a reason recorded for the net stands
    reason, detail = found[NO_ROOM]
    assert reason == "no_room" and NO_ROOM_DETAIL in detail

    reason, detail = found[PLAIN]
    assert reason == "not_converged" and "detour" not in detail.lower()

    listed = report["rounds"][1]["detours"]
    assert listed == [{"net": DETOURED, "guide_um": 1234.0, "spread_um": 321.0},
                      {"net": NO_ROOM, "guide_um": 900.0, "spread_um": 150.0}]


def test_detour_of_a_round_not_returned_is_not_named(tmp_path):
    start = round_result(tmp_path, 0, [DETOURED, LATER, PLAIN, "u_eg.tx_last"])
    first = round_result(tmp_path, 1, [DETOURED, LATER, PLAIN], detours=[Detour(DETOURED, 1234.0, 321.0)])
    # the last round has more violations, so round 1 is returned
    second = round_result(tmp_path, 2, [DETOURED, LATER, PLAIN, "u_eg.tx_last"],
                          detours=[Detour(LATER, 2468.0, 135.0), Detour(DETOURED, 777.0, 111.0)])
    report = finished_run(tmp_path, [start, first, second])
    assert [record["round"] for record in report["rounds"] if record["returned"]] == [1]

    found = remaining_by_net(report)
    reason, detail = found[DETOURED]
    assert reason == "not_converged"
    assert shows(1234, detail) and shows(321, detail)
    assert not shows(777, detail) and not shows(111, detail)

    reason, detail = found[LATER]
    assert reason == "not_converged"
    assert "detour" not in detail.lower()
    assert not shows(2468, detail) and not shows(135, detail)

    assert [item["net"] for item in report["rounds"][2]["detours"]] == [LATER, DETOURED]
