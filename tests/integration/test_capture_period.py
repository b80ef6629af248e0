"""Each sink's capture clock period from isonzo::net, on the pktbuf start: output ports constrained on the egress
and register clocks, and every sink of a sample of nets against the view's own clocks."""

from types import SimpleNamespace

import pytest

from isonzo.changes import tcl_word
from isonzo.electrical import ElectricalRepair, NetView
from isonzo.server import TCL

pytestmark = pytest.mark.integration

# The egress outputs are constrained on clk_eg, 5.4 ns in func and divided to 12.8 ns in div; the register bus
# outputs on clk_reg, 12.8 ns in both modes.
PORTS = {"out_valid": {"func_slow": 5.4, "div_slow": 12.8}, "reg_rdata[3]": {"func_slow": 12.8, "div_slow": 12.8}}
TOLERANCE = 1e-3


def port_net(server, port):
    return server.call(f"[[[ord::get_db_block] findBTerm {tcl_word(port)}] getNet] getName")


def sink(info, name):
    found = [item for item in info["sinks"] if item["name"] == name]
    assert found, f"{name} is no sink of {info['name']}"
    return found[0]


@pytest.mark.parametrize("port", sorted(PORTS))
def test_output_port_takes_its_capture_clock(pool, port):
    net = port_net(pool.servers["func_slow"], port)
    infos = pool.call_all(f"isonzo::net {tcl_word(net)}")
    for view, period in PORTS[port].items():
        item = sink(infos[view], port)
        assert item["slack"] is not None, f"{port} is untimed in {view}"
        assert item["period"] == pytest.approx(period, abs=TOLERANCE), view


def test_sink_period_is_the_shortest_over_the_slow_views(pool, design):
    net = port_net(pool.servers["func_slow"], "out_valid")
    context = SimpleNamespace(view_corner={view.name: view.corner.name for view in design.config.views},
                              slow_views=[view.name for view in design.config.views if view.corner.role == "slow"])
    repair = ElectricalRepair.__new__(ElectricalRepair)
    repair.context = context
    found = {item.name: item for item in repair.sinks(NetView(net, pool.call_all(f"isonzo::net {tcl_word(net)}")))}
    assert found["out_valid"].period == pytest.approx(5.4, abs=TOLERANCE)


def test_every_timed_sink_names_one_of_its_view_clocks(pool, probe):
    server = pool.servers["func_slow"]
    server.call(f"source {tcl_word(TCL / 'repair.tcl')}")
    periods = [clock["period"] for clock in server.query("isonzo::clocks") if clock["period"]]
    names = probe.signal_nets(server)
    sample = names[::max(1, len(names) // 40)][:40]
    seen = set()
    timed = 0
    for net in sample:
        info = server.query("isonzo::net", net)
        for item in info["sinks"]:
            if item["slack"] is None:
                assert item["period"] is None, f"{item['name']} on {net} is untimed but has a period"
                continue
            timed += 1
            assert any(abs(item["period"] - period) < TOLERANCE for period in periods), \
                f"{item['name']} on {net}: {item['period']} ns is no clock of the view ({periods})"
            seen.add(round(item["period"], 3))
    assert timed >= 20, f"only {timed} timed sinks in the sample"
    assert len(seen) >= 2, f"every sampled sink is captured at {seen}, so the periods were not told apart"


def test_periods_left_out_on_request(pool, probe):
    server = pool.servers["func_slow"]
    info = probe.plain_net(server)
    without = server.query("isonzo::net", info["name"], 0)
    assert [item["name"] for item in without["sinks"]] == [item["name"] for item in info["sinks"]]
    assert all(item["period"] is None for item in without["sinks"])
    assert [item["slack"] for item in without["sinks"]] == [item["slack"] for item in info["sinks"]]
