"""The slew limit that isonzo::net gives each sink is the timer's: the smallest of Liberty, library default and SDC."""

import json
import re
from pathlib import Path

import pytest

from isonzo.changes import tcl_word
from isonzo.config import load_config
from isonzo.extract import extract_config
from isonzo.server import TCL, ViewPool, view_servers

pytestmark = pytest.mark.integration

# set_max_transition of the block's SDC, and max_transition of the SRAM's address and data inputs in the slow
# Liberty (ns)
SDC_LIMIT = 1.0
SRAM_LIMIT = 0.5952
TOLERANCE = 1e-4
SRAM_INPUT = re.compile(r"/A_(ADDR|DIN)\[\d+\]$")
NETS_TO_READ = 4
BLOCK_CONFIG = Path(__file__).resolve().parents[2] / "blocks" / "pktbuf" / "eco_reduced.toml"

# nets that reach an address or data input of a macro, and nets whose loads are standard-cell inputs only
NETS = r"""
set sram {}
set cells {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set macro 0
    set inputs 0
    set driven 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] eq "OUTPUT"} {
            if {![$master isBlock]} { set driven 1 }
            continue
        }
        incr inputs
        if {[$master isBlock]} {
            if {[regexp {^A_(ADDR|DIN)\[} [[$iterm getMTerm] getName]]} { set macro 1 } else { set macro -1 }
        }
    }
    if {!$driven} continue
    if {$macro == 1} { lappend sram [$net getName] }
    if {$macro == 0 && $inputs >= 3 && [llength $cells] < 200} { lappend cells [$net getName] }
}
isonzo::jobject sram [isonzo::jlist [lmap n $sram { isonzo::jstr $n }]] \
    cells [isonzo::jlist [lmap n $cells { isonzo::jstr $n }]]
"""


@pytest.fixture(scope="module")
def block_design(tmp_path_factory):
    # the block's own constraints, whatever configuration the other tests run on (CI's tightens the slew limit)
    config = load_config(BLOCK_CONFIG)
    if not config.design.db.exists():
        pytest.fail(f"{BLOCK_CONFIG} names {config.design.db}, which does not exist; build the reduced start first")
    spef, _seconds = extract_config(config, config.design.db, tmp_path_factory.mktemp("limits-spef"))
    return config, spef


@pytest.fixture(scope="module")
def slow_views(block_design, tmp_path_factory):
    config, spef = block_design
    servers = [server for server in view_servers(config, tmp_path_factory.mktemp("limits"), spef=spef)
               if server.corner.role == "slow"]
    assert servers, "the run configuration has no slow corner"
    pool = ViewPool(servers)
    pool.start()
    try:
        # the servers as the coordinator sets them up
        pool.call_all(f"source {tcl_word(TCL / 'repair.tcl')}")
        yield pool
    finally:
        pool.stop()


@pytest.fixture(scope="module")
def nets(slow_views):
    found = json.loads(next(iter(slow_views.servers.values())).call(NETS))
    assert found["sram"], "no net reaches an SRAM address or data input"
    assert found["cells"], "no net with three or more standard-cell loads"
    return found


def test_cell_inputs_take_the_sdc_limit(slow_views, nets):
    for server in slow_views.servers.values():
        read = 0
        for name in nets["cells"]:
            info = server.query("isonzo::net", name)
            if info["clock"] or info["dont_touch"]:
                continue
            assert info["sinks"], name
            for sink in info["sinks"]:
                assert not sink["macro"], (name, sink["name"])
                assert sink["max_slew"] is not None, (server.name, name, sink["name"])
                assert sink["max_slew"] == pytest.approx(SDC_LIMIT, abs=TOLERANCE), (server.name, name, sink)
            read += 1
            if read == NETS_TO_READ:
                break
        assert read == NETS_TO_READ, f"{server.name}: fewer than {NETS_TO_READ} plain nets read"


def test_sram_inputs_take_the_liberty_limit(slow_views, nets):
    for server in slow_views.servers.values():
        for name in nets["sram"][:NETS_TO_READ]:
            info = server.query("isonzo::net", name)
            sram = [sink for sink in info["sinks"] if sink["macro"] and SRAM_INPUT.search(sink["name"])]
            assert sram, (server.name, name)
            for sink in sram:
                assert sink["max_slew"] is not None, (server.name, name, sink["name"])
                assert sink["max_slew"] == pytest.approx(SRAM_LIMIT, abs=TOLERANCE), (server.name, name, sink)
            for sink in info["sinks"]:
                if not sink["macro"]:
                    assert sink["max_slew"] == pytest.approx(SDC_LIMIT, abs=TOLERANCE), (server.name, name, sink)
