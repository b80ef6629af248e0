import json
import time

import pytest

from isonzo.changes import (insert_cell_line, move_loads_line, remove_cell_line, resize_line, swap_pins_line,
                            tcl_list, tcl_word)
from isonzo.server import CommandError, ServerError, ViewServer, spef_index

pytestmark = pytest.mark.integration

# Slews and arrivals must come back to within this after an undo (ns), loads to within 1e-9 pF.
EXACT = 1e-6


def test_servers_start_and_answer(design, pool):
    assert set(pool.servers) == {view.name for view in design.config.views}
    for name, server in pool.servers.items():
        assert server.load_seconds is not None, name

    began = time.monotonic()
    summaries = pool.call_all("isonzo::summary")
    for name, summary in summaries.items():
        for key in ("max_slew", "max_capacitance", "max_fanout", "hold_count", "setup_count"):
            assert isinstance(summary[key], int) and summary[key] >= 0, (name, key)
        for key in ("hold_wns", "hold_tns", "setup_wns", "setup_tns"):
            assert isinstance(summary[key], float) and summary[key] <= 0, (name, key)
    elapsed = time.monotonic() - began
    print(f"summary of {len(summaries)} views in {elapsed:.2f} s")

    server = next(iter(pool.servers.values()))
    for query in ("isonzo::electrical", "isonzo::hold_endpoints 0.05", "isonzo::setup_endpoints 0"):
        result = server.call(query)
        assert isinstance(result, list), query
    worst = summaries[server.name]["setup_worst"]
    endpoints = server.call("isonzo::setup_endpoints 1e9")
    assert endpoints and endpoints[0]["slack"] == pytest.approx(worst, abs=1e-6)
    floor = server.call("isonzo::floor")
    assert floor["rows"] and floor["placed"]


def test_errors_and_crashes_are_reported(pool, tmp_path):
    server = next(iter(pool.servers.values()))
    with pytest.raises(CommandError, match="no instance"):
        server.call("isonzo::resize no_such_instance sg13g2_buf_1")
    assert server.call("expr {6 * 7}") == "42"
    assert server.call("set a 2\nset b 3\nexpr {$a * $b}") == "6"

    lone = ViewServer("lone", server.mode, server.corner, server.config, server.db, server.spef, tmp_path)
    lone.start()
    try:
        with pytest.raises(ServerError, match="no reply"):
            lone.call("after 5000", timeout=1)
        with pytest.raises(ServerError, match="not running"):
            lone.call("expr 1")
    finally:
        lone.stop()

    broken = ViewServer("broken", server.mode, server.corner, server.config, tmp_path / "missing.odb", server.spef,
                        tmp_path)
    with pytest.raises(ServerError, match="start-up"):
        broken.start()
    broken.stop()


def test_electrical_list_matches_the_counts(pool, tmp_path):
    server = next(iter(pool.servers.values()))
    lone = ViewServer("tight", server.mode, server.corner, server.config, server.db, server.spef, tmp_path)
    lone.start()
    try:
        lone.call("set_max_transition 0.2 [current_design]\nset_max_capacitance 0.008 [current_design]\n"
                  "set_max_fanout 3 [current_design]")
        summary = lone.call("isonzo::summary")
        found = lone.call("isonzo::electrical")
        for kind in ("max_slew", "max_capacitance", "max_fanout"):
            listed = [item for item in found if item["kind"] == kind]
            assert summary[kind] > 0 and len(listed) == summary[kind], kind
            assert all(item["value"] > item["limit"] and item["net"] for item in listed), kind
        slews = [item for item in found if item["kind"] == "max_slew"]
        assert all(item["limit"] == pytest.approx(0.2) for item in slews)
    finally:
        lone.stop()


def _trial(probe, server, info, load, name):
    """Lines that put a trial repeater next to load and move load onto it."""
    sink = next(sink for sink in info["sinks"] if sink["name"] == load)
    left, bottom, orient, _width, _height = probe.site(server, sink["x"], sink["y"], "sg13g2_buf_1")
    return insert_cell_line(name, "sg13g2_buf_1", info["name"], f"{name}_net", left, bottom, orient, [load])


def test_undo_restores_timing_and_loads(design, pool, probe):
    server = next(iter(pool.servers.values()))
    info = probe.plain_net(server)
    load = info["sinks"][0]["name"]
    nets = probe.signal_nets(server)
    before = probe.snapshot(pool, nets)

    # a trial repeater with its estimate, then undone
    pool.begin()
    pool.call_all(_trial(probe, server, info, load, "isonzo_9_1"))
    moved = server.query("isonzo::net", "isonzo_9_1_net")
    missing = server.call("isonzo::unannotated")
    assert info["driver"] in missing["partial"] and "isonzo_9_1/X" in missing["unannotated"]
    pool.annotate([probe.estimate(server.query("isonzo::net", info["name"])), probe.estimate(moved)], probe.wire())
    missing = server.call("isonzo::unannotated")
    assert info["driver"] not in missing["partial"] and "isonzo_9_1/X" not in missing["unannotated"]
    during = probe.snapshot(pool, [info["name"]])
    for view in pool.servers:
        assert during[view][info["name"]]["load"] != pytest.approx(before[view][info["name"]]["load"], abs=1e-9)
    pool.rollback()
    after = probe.snapshot(pool, nets)
    for view in pool.servers:
        change, where = probe.difference(before[view], after[view])
        assert change <= EXACT, (view, where, change)

    # The load goes onto the trial net and back, and the trial repeater goes, as in
    # the design review's case. The netlist is then as before, but not the parasitics.
    state = server.query("isonzo::design_state")
    pool.begin()
    pool.call_all(_trial(probe, server, info, load, "isonzo_9_2"))
    pool.call_all(move_loads_line(info["name"], [load]))
    pool.call_all(remove_cell_line("isonzo_9_2"))
    assert server.query("isonzo::design_state") == state
    back = probe.snapshot(pool, nets)
    stale = max(probe.difference(before[view], back[view])[0] for view in pool.servers)
    pool.rollback()
    after = probe.snapshot(pool, nets)
    for view in pool.servers:
        change, where = probe.difference(before[view], after[view])
        assert change <= EXACT, (view, where, change)
    print(f"load moved and back without the saved parasitics: largest change {stale:.4g}")
    assert stale > EXACT, "a pin moved and back should lose its SPEF node until the saved parasitics are read"


def test_undo_reports_a_changed_load(pool, probe, tmp_path):
    """The load check of an undo must fail when something outside the edits moved a load."""
    server = next(iter(pool.servers.values()))
    info = probe.plain_net(server)
    lone = ViewServer("changed", server.mode, server.corner, server.config, server.db, server.spef, tmp_path)
    lone.start()
    try:
        lone.call("isonzo::begin")
        lone.call(_trial(probe, server, info, info["sinks"][0]["name"], "isonzo_9_10"))
        lone.call(f"set_load 0.05 [get_nets {{{info['name']}}}]")
        with pytest.raises(CommandError, match="left other loads on"):
            lone.call("isonzo::rollback")
    finally:
        lone.stop()


def test_restored_net_follows_a_resized_load(pool, probe, tmp_path):
    """A net whose edit was undone has lost SPEF nodes. When a load of it is then
    resized, it must time as a net that was never touched does."""
    server = next(iter(pool.servers.values()))
    info = probe.plain_net(server)
    sizes = {sink["name"]: sink["master"].rsplit("_", 1) for sink in info["sinks"][1:]}
    target = next((name for name, (stem, drive) in sizes.items() if drive == "1"
                   and server.call(f"[ord::get_db] findMaster {stem}_2") != "NULL"), None)
    if target is None:
        pytest.fail(f"no load of {info['name']} has a drive-2 twin")
    instance, master = target.rsplit("/", 1)[0], sizes[target][0] + "_2"

    reference = ViewServer("reference", server.mode, server.corner, server.config, server.db, server.spef, tmp_path)
    reference.start()
    try:
        reference.call(resize_line(instance, master))
        expected = reference.query("isonzo::net_timing", [info["name"]])
    finally:
        reference.stop()

    pool.begin()
    pool.call_all(_trial(probe, server, info, info["sinks"][0]["name"], "isonzo_9_9"))
    pool.rollback()
    pool.begin()
    pool.call_all(resize_line(instance, master))
    found = server.query("isonzo::net_timing", [info["name"]])
    pool.rollback()
    change, where = probe.difference(expected, found)
    assert change <= 0.002, (where, change)


def test_undo_without_saved_parasitics_is_caught(pool, probe):
    """The comparison itself must see the fault that the saved parasitics mend."""
    server = next(iter(pool.servers.values()))
    info = probe.plain_net(server)
    nets = [info["name"]]
    before = probe.snapshot(pool, nets)
    server.call("set ::isonzo::hook {}")
    try:
        server.call("isonzo::begin")
        server.call(_trial(probe, server, info, info["sinks"][0]["name"], "isonzo_9_3"))
        touched = server.query("isonzo::transaction_nets")
        server.call("isonzo::rollback")
    finally:
        server.call("set ::isonzo::hook isonzo::parasitics_hook")
    after = probe.snapshot(pool, nets)
    change, _where = probe.difference(before[server.name], after[server.name])
    assert change > EXACT
    server.annotate(spef_index(server.spef).fragment(touched))
    after = probe.snapshot(pool, nets)
    assert probe.difference(before[server.name], after[server.name])[0] <= EXACT


@pytest.mark.xfail(strict=True, reason="on the reduced pktbuf the servers' pi model of an estimated net gives rpi "
                   "1.40 ohm where the timer's reduction of the same tree gives 2.03; listed in the README")
def test_reduced_estimate_matches_the_spef_fragment(pool, probe):
    """The servers' own reduction of an estimate against the timer's reduction of
    the same tree read as SPEF. The servers give a pin the larger of its rise and
    fall capacitance for max and the smaller for min, where the timer takes each
    edge's own. The kit's pins differ by up to a fifth between the two, which
    moved arrivals by 5 ps on a 30,000-cell block, and the models agree to within
    the same spread (on the small test design the rising max ones to 1e-7)."""
    server = next(iter(pool.servers.values()))
    info = probe.plain_net(server)
    estimate = probe.estimate(info)
    figures = {}
    models = {}
    # a failure inside the transaction must not leave it open for the tests after this one
    for exact in (False, True):
        pool.begin()
        try:
            pool.annotate([estimate], probe.wire(), exact=exact)
            figures[exact] = probe.snapshot(pool, [info["name"]])
            models[exact] = server.query("isonzo::reduced", info["name"])["rise_max"]
        finally:
            pool.rollback()
    for key in ("c2", "rpi", "c1"):
        assert models[False][key] == pytest.approx(models[True][key], rel=0.05), key
    for load, delay in models[True]["elmore"].items():
        assert models[False]["elmore"][load] == pytest.approx(delay, rel=0.05), load
    for view in pool.servers:
        change, where = probe.difference(figures[True][view], figures[False][view])
        assert change <= 0.01, (view, where, change)


def test_every_edit_undoes_cleanly(pool, probe):
    server = next(iter(pool.servers.values()))
    info = probe.plain_net(server)
    sink = info["sinks"][0]
    driver = info["driver"].rsplit("/", 1)[0]
    two_inputs = json.loads(server.call(
        "set found {}\n"
        "foreach inst [[ord::get_db_block] getInsts] {\n"
        "    if {[[$inst getMaster] getName] in {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1}"
        " && ![$inst isDoNotTouch]} { set found [$inst getName]; break }\n"
        "}\n"
        "isonzo::jstr $found"))
    nets = probe.signal_nets(server)
    state = server.query("isonzo::design_state")
    before = probe.snapshot(pool, nets)
    edits = [
        _trial(probe, server, info, sink["name"], "isonzo_9_4"),
        resize_line(driver, "sg13g2_buf_4") if "buf" in info["driver_master"] else None,
        remove_cell_line(driver) if info["driver_master"].startswith("sg13g2_buf") else None,
        swap_pins_line(two_inputs, "A", "B") if two_inputs else None,
        "isonzo::remove_fill {} {} {} {}".format(sink["x"] - 5, sink["y"] - 5, sink["x"] + 5, sink["y"] + 5),
    ]
    for line in filter(None, edits):
        pool.begin()
        pool.call_all(line)
        pool.rollback()
        after = probe.snapshot(pool, nets)
        for view in pool.servers:
            change, where = probe.difference(before[view], after[view])
            assert change <= EXACT, (line, view, where, change)
        assert server.query("isonzo::design_state") == state, line


def test_dont_touch_and_macros_are_refused(pool, probe):
    server = next(iter(pool.servers.values()))
    info = probe.plain_net(server, loads=3)
    sinks = [sink["name"] for sink in info["sinks"]]
    held = [sink.rsplit("/", 1)[0] for sink in sinks[:2]]
    nets = probe.signal_nets(server)
    state = server.query("isonzo::design_state")
    before = probe.snapshot(pool, nets)
    # The names keep the database's escaped brackets, which a bare Tcl list would strip.
    mark = "foreach name %s { [isonzo::find_inst $name] setDoNotTouch %d }"
    pool.call_all(mark % (tcl_list(held), 1))
    try:
        # a rebuild that keeps the dont_touch loads where they are goes through, one that moves them is refused
        pool.begin()
        pool.call_all(_trial(probe, server, info, sinks[2], "isonzo_9_5"))
        with pytest.raises(CommandError, match="dont_touch"):
            pool.call_all(_trial(probe, server, info, sinks[0], "isonzo_9_6"))
        with pytest.raises(CommandError, match="dont_touch"):
            pool.call_all(resize_line(held[0], "sg13g2_buf_1"))
        with pytest.raises(CommandError, match="dont_touch"):
            pool.call_all(move_loads_line("isonzo_9_5_net", [sinks[1]]))
        pool.rollback()
    finally:
        pool.call_all(mark % (tcl_list(held), 0))
    assert server.query("isonzo::design_state") == state
    after = probe.snapshot(pool, nets)
    for view in pool.servers:
        change, where = probe.difference(before[view], after[view])
        assert change <= EXACT, (view, where, change)

    # a dont_touch net
    pool.call_all(f"[[ord::get_db_block] findNet {{{info['name']}}}] setDoNotTouch 1")
    try:
        with pytest.raises(CommandError, match="dont_touch"):
            pool.call_all(_trial(probe, server, info, sinks[2], "isonzo_9_7"))
    finally:
        pool.call_all(f"[[ord::get_db_block] findNet {{{info['name']}}}] setDoNotTouch 0")

    # a macro, made one for the moment by its master's class
    driver = info["driver"].rsplit("/", 1)[0]
    master = info["driver_master"]
    kind = server.call(f"[[ord::get_db] findMaster {master}] getType")
    pool.call_all(f"[[ord::get_db] findMaster {master}] setType BLOCK")
    try:
        with pytest.raises(CommandError, match="macro"):
            pool.call_all(resize_line(driver, master))
        with pytest.raises(CommandError, match="macro"):
            pool.call_all(remove_cell_line(driver))
    finally:
        pool.call_all(f"[[ord::get_db] findMaster {master}] setType {kind}")
    assert server.query("isonzo::design_state") == state


def test_configured_dont_touch_patterns(pool, probe):
    server = next(iter(pool.servers.values()))
    info = probe.plain_net(server)
    assert server.call(f"isonzo::mark_dont_touch {{{info['name']}}} {{}}") == "1"
    try:
        with pytest.raises(CommandError, match="dont_touch"):
            server.call(_trial(probe, server, info, info["sinks"][0]["name"], "isonzo_9_8"))
    finally:
        server.call(f"[[ord::get_db_block] findNet {{{info['name']}}}] setDoNotTouch 0")


def test_configured_patterns_take_brackets_as_the_netlist_spells_them(pool, probe):
    server = next(iter(pool.servers.values()))
    name = json.loads(server.call(
        "set found {}\n"
        "foreach inst [[ord::get_db_block] getInsts] {\n"
        "    if {[string first {\\[} [$inst getName]] < 0 || [$inst isDoNotTouch]} continue\n"
        "    set found [$inst getName]\n"
        "    break\n"
        "}\n"
        "isonzo::jstr $found"))
    if not name:
        pytest.fail("the design has no instance with brackets in its name")
    spelled = name.replace("\\", "")
    assert server.call(f"isonzo::mark_dont_touch {{}} {tcl_list([spelled])}") == "1"
    try:
        for spelling in (name, spelled):
            assert server.call(f"[isonzo::find_inst {tcl_word(spelling)}] isDoNotTouch") == "1", spelling
    finally:
        server.call(f"[isonzo::find_inst {tcl_word(name)}] setDoNotTouch 0")
    assert server.call(f"[isonzo::find_inst {tcl_word(name)}] isDoNotTouch") == "0"
