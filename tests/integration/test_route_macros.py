import json
import re
import subprocess
from pathlib import Path

import pytest

from tcl_snippets import MACROS as MACRO_LISTING

from isonzo.changes import tcl_word
from isonzo.model import NetEstimate
from isonzo.server import TCL, CommandError

pytestmark = pytest.mark.integration

MARGIN = 3.0
LAYERS = ["Metal2", "Metal3", "Metal4"]

# OpenROAD has no command that reads region adjustments back (its help lists only
# set_global_routing_region_adjustment), and the gcell grid that a fresh global_route of the reduced start
# writes shows the SRAMs full on Metal4 and Metal5 with or without them. The session therefore wraps the
# command and records every call before passing it on, so that the router still checks each region.
_CLOSE = r"""
source {server}
source {eco}
read_db {db}
set_routing_layers -signal Metal2-Metal5

rename set_global_routing_region_adjustment isonzo_test_region_adjustment
proc set_global_routing_region_adjustment {{args}} {{
    lappend ::recorded $args
    uplevel 1 [list isonzo_test_region_adjustment {{*}}$args]
}}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
{macro_listing}

set ::recorded {{}}
set closed [isonzo::close_macros {layers} {margin}]
set calls [lmap call $::recorded {{ isonzo::jstrings [concat [list [join [lindex $call 0]]] [lrange $call 1 end]] }}]
set ::recorded {{}}
set none [isonzo::close_macros {{}} {margin}]
set stream [open {result} w]
puts $stream [isonzo::jobject dbu $dbu macros [isonzo::jlist $macros] closed $closed calls [isonzo::jlist $calls] \
    none $none none_calls [llength $::recorded]]
close $stream
"""


def close_macros(db, folder, layers, margin):
    # The result goes to a file because the session's own output splits long lines.
    script = Path(folder) / "close.tcl"
    result = Path(folder) / "close.json"
    script.write_text(_CLOSE.format(server=tcl_word(TCL / "server.tcl"), eco=tcl_word(TCL / "eco.tcl"),
                                    db=tcl_word(Path(db).resolve()), layers="{" + " ".join(layers) + "}",
                                    margin=margin, result=tcl_word(result.resolve()), macro_listing=MACRO_LISTING))
    done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True,
                          text=True, timeout=600)
    assert done.returncode == 0 and result.exists(), done.stdout[-3000:] + done.stderr[-3000:]
    return json.loads(result.read_text())


def open_region(box, pins, reach):
    """The macro's box less reach at every edge that a signal pin lies within reach of."""
    x0, y0, x1, y1 = box
    left = any(pin[0] - x0 <= reach for pin in pins)
    bottom = any(pin[1] - y0 <= reach for pin in pins)
    right = any(x1 - pin[2] <= reach for pin in pins)
    top = any(y1 - pin[3] <= reach for pin in pins)
    return (x0 + reach * left, y0 + reach * bottom, x1 - reach * right, y1 - reach * top), \
        (left, bottom, right, top)


def test_close_macros_leaves_the_pin_edges_open(design, tmp_path):
    db = Path(design.config.design.db)
    result = close_macros(db, tmp_path, LAYERS, MARGIN)
    dbu = result["dbu"]
    macros = result["macros"]

    # the netlist's own count of SRAM instances
    netlist = Path(design.config.design.netlist).read_text(errors="replace")
    assert len(macros) == len(re.findall(r"^\s*RM_IHPSG13_\w+\s", netlist, re.M)) > 0
    assert result["closed"] == len(macros)
    assert result["none"] == 0 and result["none_calls"] == 0

    calls = {}
    for call in result["calls"]:
        area, *options = call
        assert options[options.index("-adjustment") + 1] in ("1.0", "1")
        calls.setdefault(tuple(round(float(value) * dbu) for value in area.split()), []).append(
            options[options.index("-layer") + 1])
    assert len(result["calls"]) == len(macros) * len(LAYERS)

    reach = round(MARGIN * dbu)
    for macro in macros:
        region, sides = open_region(macro["box"], macro["pins"], reach)
        assert any(sides), f"{macro['name']} has no signal pin at an edge"
        assert sorted(calls.get(region, [])) == sorted(LAYERS), (macro["name"], region, sorted(calls))
        box = macro["box"]
        for side, (edge, closed) in enumerate(zip(region, box)):
            assert abs(edge - closed) == (reach if sides[side] else 0), (macro["name"], side)
        edges = [name for name, open in zip(("left", "bottom", "right", "top"), sides) if open]
        print(f"{macro['name']}: open at {', '.join(edges)}")


# View servers and top-level ports

_PORTS = r"""
set found {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lappend found [isonzo::jstrings [list [$bterm getName] [$bterm getIoType] [$net getName]]]
}
isonzo::jlist $found
"""


def pins_of(server, procedure, net):
    text = server.call(f"isonzo::jstrings [lmap pin [{procedure} [sta::find_net {tcl_word(net)}]] "
                       "{ get_full_name $pin }]")
    return json.loads(text)


def port_nets(server, direction):
    """(port, net information) of every non-clock signal net on a port of the direction, in_valid first."""
    ports = [(port, net) for port, kind, net in json.loads(server.call(_PORTS)) if kind == direction]
    ports.sort(key=lambda item: (item[0] != "in_valid", item[0]))
    found = []
    for port, net in ports:
        info = server.query("isonzo::net", net)
        if not info["clock"] and info["sinks"]:
            found.append((port, info))
    if not found:
        pytest.fail(f"the design has no {direction} port on a plain signal net")
    return found


def test_net_drivers_and_loads_include_ports(pool):
    server = next(iter(pool.servers.values()))
    port, info = port_nets(server, "INPUT")[0]
    assert info["driver"] == port
    for view, each in pool.servers.items():
        assert pins_of(each, "isonzo::net_drivers", info["name"]) == [port], view
        loads = pins_of(each, "isonzo::net_loads", info["name"])
        assert port not in loads and len(loads) == len(info["sinks"]), (view, loads)
    print(f"{port} drives {info['name']} with {len(loads)} loads")

    port, info = port_nets(server, "OUTPUT")[0]
    assert info["driver"] and info["driver"] != port
    for view, each in pool.servers.items():
        assert port in pins_of(each, "isonzo::net_loads", info["name"]), view
        assert port not in pins_of(each, "isonzo::net_drivers", info["name"]), view
    print(f"{info['driver']} drives {info['name']} to {port}")

    # every port, bus bits too, in one view
    inputs, outputs = port_nets(server, "INPUT"), port_nets(server, "OUTPUT")
    for port, info in inputs:
        assert pins_of(server, "isonzo::net_drivers", info["name"]) == [port], port
    for port, info in outputs:
        assert port in pins_of(server, "isonzo::net_loads", info["name"]), port
    print(f"{len(inputs)} input and {len(outputs)} output ports on their nets")


def test_estimate_of_a_port_driven_net(pool, probe):
    server = next(iter(pool.servers.values()))
    port, info = port_nets(server, "INPUT")[0]
    estimate = probe.estimate(info)
    assert estimate.driver == port
    before = probe.snapshot(pool, [info["name"]])
    wire = probe.wire()
    pool.annotate([estimate], wire)

    # the timer now holds the estimate's wire in every view
    after = probe.snapshot(pool, [info["name"]])
    length = sum(edge[2] for edge in estimate.edges)
    for view, each in pool.servers.items():
        assert after[view][info["name"]]["load"] != pytest.approx(before[view][info["name"]]["load"], abs=1e-4), view
        timed = each.query("isonzo::net", info["name"])["wire_capacitance"]
        assert timed == pytest.approx(length * wire.c_per_um[each.corner_name], rel=0.02), view

    # a sink named as the driver is still refused
    sink = info["sinks"][0]["name"]
    wrong = NetEstimate(estimate.net, sink, estimate.nodes, estimate.edges)
    with pytest.raises(CommandError, match="does not drive"):
        pool.annotate([wrong], probe.wire())
