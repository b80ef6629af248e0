"""isonzo::judge against the queries it replaces, and isonzo::resize to a given place."""

import re

import pytest

from isonzo.changes import insert_cell_line, resize_line, tcl_word
from isonzo.server import TCL
from isonzo.spef import unescape

pytestmark = pytest.mark.integration

# the configured hold guard, and a wider limit so that the hold lists are not empty
LIMITS = (0.04, 0.3)
COUNTS = ("max_slew", "max_capacitance", "max_fanout", "hold_count", "setup_count")
FIGURES = ("hold_wns", "hold_tns", "hold_worst", "setup_wns", "setup_tns", "setup_worst")
SIZED = re.compile(r"^(sg13g2_\w+?)_(\d+)$")


@pytest.fixture(scope="module")
def views(pool):
    pool.call_all(f"source {tcl_word(TCL / 'repair.tcl')}")
    return pool


def check_judge(pool, when, spelling=unescape):
    """Per view and limit: judge's summary counts, electrical list and hold list
    against isonzo::summary, isonzo::electrical and isonzo::hold_endpoints. Hold
    pins are compared through spelling, since judge gives database names."""
    held = 0
    for name, server in pool.servers.items():
        summary = server.call("isonzo::summary")
        electrical = server.call("isonzo::electrical")
        for limit in LIMITS:
            judged = server.call(f"isonzo::judge {limit}")
            hold = server.call(f"isonzo::hold_endpoints {limit}")
            where = (when, name, limit)
            assert set(judged) == {"summary", "electrical", "hold"}, where
            for key in COUNTS:
                assert judged["summary"][key] == summary[key], (where, key)
            for key in FIGURES:
                assert judged["summary"][key] == pytest.approx(summary[key], abs=1e-9), (where, key)
            assert judged["electrical"] == electrical, where
            assert [spelling(item["pin"]) for item in judged["hold"]] == [item["pin"] for item in hold], where
            assert [item["slack"] for item in judged["hold"]] == pytest.approx([item["slack"] for item in hold],
                                                                              abs=1e-9), where
            held += len(hold)
    assert held > 0, f"{when}: no view has an endpoint below {max(LIMITS)} ns hold slack, so nothing was compared"


def setup_upsize(pool):
    """A cell whose output lies on a failing setup path at a slow view, and a larger
    master of its family. The cells come from the path that isonzo::worst_path gives
    for a failing endpoint, and each must have negative setup slack itself."""
    for name, server in pool.servers.items():
        if server.corner_name != "slow":
            continue
        for endpoint in server.call("isonzo::failing max 0")[:20]:
            path = server.query("isonzo::worst_path", endpoint["pin"], "max")
            for item in (path or {}).get("pins", []):
                match = SIZED.match(item["master"])
                # a flop rarely has room for a larger size beside it
                if item["direction"] != "output" or not item["inst"] or match is None or "_df" in item["master"]:
                    continue
                place = server.query("isonzo::insts", [item["inst"]])[item["inst"]]
                slack = server.query("isonzo::pin_slack", item["pin"])["setup"]
                if place["dont_touch"] or slack is None or slack >= 0:
                    continue
                for drive in (2, 4, 8, 16):
                    bigger = f"{match.group(1)}_{drive}"
                    if drive > int(match.group(2)) and server.call(f"[ord::get_db] findMaster {bigger}") != "NULL":
                        print(f"upsize {item['pin']} ({item['master']} to {bigger}) on the worst path to"
                              f" {endpoint['pin']}, setup slack {slack:.3f} ns at {name}")
                        return server, item["pin"], item["master"], bigger, place
    pytest.fail("no upsizable cell on a failing setup path at a slow view")


def trial_buffer(probe, server, name):
    info = probe.plain_net(server)
    load = info["sinks"][0]["name"]
    sink = info["sinks"][0]
    left, bottom, orient, _width, _height = probe.site(server, sink["x"], sink["y"], "sg13g2_buf_1")
    return insert_cell_line(name, "sg13g2_buf_1", info["name"], f"isonzo_net_{name.split('_', 1)[1]}", left, bottom,
                            orient, [load])


def test_judge_matches_the_queries_through_an_edit_and_its_rollback(views, probe):
    pool = views
    check_judge(pool, "start")
    server, pin, master, bigger, _place = setup_upsize(pool)
    instance = pin.rsplit("/", 1)[0]
    assert server.query("isonzo::pin_slack", pin)["setup"] < 0

    pool.begin()
    pool.call_all(resize_line(instance, bigger))
    pool.call_all(trial_buffer(probe, server, "isonzo_9_41"))
    assert server.query("isonzo::insts", [instance])[instance]["master"] == bigger
    check_judge(pool, "inside the transaction")
    pool.rollback()

    assert server.query("isonzo::insts", [instance])[instance]["master"] == master
    check_judge(pool, "after the rollback")


@pytest.mark.xfail(strict=True, reason="isonzo::judge names hold endpoints by their database names (u_a\\[0\\]/D),"
                   " isonzo::hold_endpoints by the timer's (u_a[0]/D), so the lists are equal only after unescaping")
def test_judge_hold_list_is_spelled_as_hold_endpoints(views):
    check_judge(views, "start", spelling=lambda name: name)


def test_resize_to_a_place_and_back(views, probe):
    pool = views
    server, pin, master, bigger, place = setup_upsize(pool)
    instance = pin.rsplit("/", 1)[0]
    x0, y0, x1, y1 = place["box"]
    left, bottom, orient, width, _height = probe.site(server, (x0 + x1) / 2, y0, bigger)
    assert (left, bottom) != (x0, y0)

    pool.begin()
    pool.call_all(resize_line(instance, bigger, (left, bottom, orient)))
    for name, view in pool.servers.items():
        moved = view.query("isonzo::insts", [instance])[instance]
        assert moved["master"] == bigger, name
        assert moved["orient"] == orient, name
        assert moved["box"][:2] == pytest.approx([left, bottom], abs=1e-3), name
        assert moved["box"][2] - moved["box"][0] == pytest.approx(width, abs=1e-3), name
    pool.rollback()

    for name, view in pool.servers.items():
        back = view.query("isonzo::insts", [instance])[instance]
        assert back["master"] == master, name
        assert back["orient"] == place["orient"], name
        assert back["box"] == pytest.approx([x0, y0, x1, y1], abs=1e-3), name

