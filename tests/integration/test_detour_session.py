"""Retry and undo lines in the routing step's sessions on the routed start: an undone edit does not run, a
retry's net is laid again by the global router, and the net list names what the final session destroys."""

import json
import subprocess

import pytest

from isonzo.changes import retry_line, tcl_list, tcl_word, undo_line
from isonzo.route import model_usage, net_list, route_round, wire_usage
from isonzo.server import TCL

pytestmark = pytest.mark.integration

_NETS = r"""
source {server}
source {eco}
read_db {db}
set found {{}}
foreach net [[ord::get_db_block] getNets] {{
    if {{[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]}} continue
    if {{[$net getWire] eq "NULL"}} continue
    set loads {{}}
    set driver ""
    foreach iterm [$net getITerms] {{
        if {{[[$iterm getMTerm] getSigType] in {{POWER GROUND}}}} continue
        if {{[$iterm getIoType] eq "OUTPUT"}} {{ set driver $iterm }} else {{ lappend loads [isonzo::pin_name $iterm] }}
    }}
    if {{$driver eq "" || [llength $loads] < 2 || [[[$driver getInst] getMaster] isBlock]}} continue
    set box [[$driver getInst] getBBox]
    lappend found [isonzo::jlist [list [isonzo::jstr [$net getName]] [isonzo::jstrings $loads] \
        [isonzo::jnum [expr {{[$box xMin] / 1000.0}}]] [isonzo::jnum [expr {{[$box yMin] / 1000.0}}]]]]
    if {{[llength $found] >= 3}} break
}}
isonzo::reply 1 [isonzo::jlist $found]
"""


def plain_nets(design, folder):
    script = folder / "nets.tcl"
    script.write_text(_NETS.format(server=tcl_word(TCL / "server.tcl"), eco=tcl_word(TCL / "eco.tcl"),
                                   db=tcl_word(design.config.design.db)))
    done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True,
                          text=True, timeout=600)
    replies = [line for line in done.stdout.splitlines() if line.startswith("@@isonzo ")]
    assert done.returncode == 0 and replies, done.stdout[-3000:]
    found = json.loads(replies[-1][len("@@isonzo "):])["result"]
    if len(found) < 3:
        pytest.fail("the start has fewer than three plain nets with two loads")
    return found


def test_undo_and_retry_lines_in_the_sessions(design, tmp_path):
    (first, first_loads, x, y), (second, second_loads, _, _), (third, _, _, _) = plain_nets(design, tmp_path)
    settings = design.route_settings()
    lines = ["isonzo::round_begin 1",
             retry_line(third, (0.0, 0.0, 10.0, 10.0), [third]),
             undo_line(1),
             f"isonzo::insert_cell isonzo_1_1 sg13g2_buf_1 {tcl_word(first)} isonzo_net_1_1 {x} {y} R0 "
             f"{tcl_list(first_loads[:1])}",
             f"isonzo::move_loads {tcl_word(second)} {tcl_list(second_loads[:1])}",
             "isonzo::round_end 1"]

    nets = net_list(design.config.design.db, lines, tmp_path, settings, name="nets")
    assert nets.touched == [second]
    assert nets.retry_nets == [third]
    assert nets.edit_nets == {2: [second]}
    assert nets.destroyed == [second, third]

    wires = tmp_path / "wires.json"
    wire_usage(design.config.design.db, tmp_path / "start.usage.tcl", settings, wires=wires)
    usage = tmp_path / "usage.tcl"
    model_usage(wires, nets.destroyed, [(0.0, 0.0, 10.0, 10.0)], settings, usage)
    probe = route_round(design.config.design.db, lines, tmp_path, settings, name="probe", usage=usage, probe=True)
    # the retry's net has no pin change, and the global router still laid it
    assert third in probe.lengths and probe.lengths[third][0] >= 0
    assert second in probe.lengths
    assert first not in probe.touched_nets and "isonzo_net_1_1" not in probe.touched_nets
