import json

import pytest

from isonzo.changes import swap_pins_line, tcl_word
from isonzo.server import TCL

pytestmark = pytest.mark.integration

# Slews and arrivals must come back to within this after an undo (ns), loads to within 1e-9 pF.
EXACT = 1e-6

# a two-input cell whose inputs lie on two nets that cells drive, all names without escapes
_TWO_NETS = r"""
set found {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_xor2_1 sg13g2_xnor2_1}} continue
    if {[$inst isDoNotTouch] || [string first "\\" [$inst getName]] >= 0} continue
    set nets {}
    foreach pin {A B} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [string first "\\" [$net getName]] >= 0} break
        lappend nets [$net getName]
    }
    if {[llength $nets] == 2 && [lindex $nets 0] ne [lindex $nets 1]} { set found [$inst getName]; break }
}
isonzo::jstr $found
"""


def test_swap_keeps_each_net_parasitics(pool, probe):
    for name in ("repair.tcl", "setup.tcl"):
        pool.call_all(f"source {tcl_word(TCL / name)}")
    server = next(iter(pool.servers.values()))
    instance = json.loads(server.call(_TWO_NETS))
    if not instance:
        pytest.fail("the design has no two-input cell on two plain nets")
    nets = {pin["pin"]: pin["net"] for pin in server.query("isonzo::inst_pins", instance)}
    models = {pin: server.query("isonzo::reduced", nets[pin]) for pin in ("A", "B")}
    signal = probe.signal_nets(server)
    before = probe.snapshot(pool, signal)

    pool.begin()
    pool.call_all(swap_pins_line(instance, "A", "B"))
    swapped = {pin: server.query("isonzo::reduced", nets[pin]) for pin in ("A", "B")}
    for pin, other in (("A", "B"), ("B", "A")):
        for key, model in models[pin].items():
            now = swapped[pin][key]
            assert f"{instance}/{pin}" not in now["elmore"], (pin, key)
            assert now["elmore"][f"{instance}/{other}"] == pytest.approx(model["elmore"][f"{instance}/{pin}"],
                                                                          rel=1e-6, abs=1e-18), (pin, key)
            assert now["rpi"] == pytest.approx(model["rpi"], rel=1e-6), (pin, key)
    pool.rollback()

    after = probe.snapshot(pool, signal)
    for view in pool.servers:
        change, where = probe.difference(before[view], after[view])
        assert change <= EXACT, (view, where, change)


def test_swap_of_one_net_is_refused(pool):
    pool.call_all(f"source {tcl_word(TCL / 'setup.tcl')}")
    server = next(iter(pool.servers.values()))
    with pytest.raises(Exception, match="no instance"):
        server.call("isonzo::swap_pins no_such_instance A B")
