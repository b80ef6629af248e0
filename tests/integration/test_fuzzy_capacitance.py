"""A load violation under 1 fF counts in the tool's electrical list and summary.

OpenSTA's violator list and counts compare capacitance slack fuzzily in farads, so a pin 0.69 fF over its limit
(an SRAM read output at 64.69 fF against 64 on the full pktbuf) was met for the tool and failed at sign-off.
"""

import pytest

from isonzo.changes import tcl_word
from isonzo.server import TCL

pytestmark = pytest.mark.integration

# how far the planted limit lies below the worst pin's load, in pF
OVER_PF = 0.0005


@pytest.fixture(scope="module")
def slow(pool):
    pool.call_all(f"source {tcl_word(TCL / 'repair.tcl')}")
    return next(server for server in pool.servers.values() if server.corner_name == "slow")


def test_load_just_over_a_planted_limit_is_a_violation(slow):
    # the met pin of least slack, and its load in the timer's units
    value = slow.call("lindex [lindex [isonzo::check_lines -max_capacitance MET {-max_count 200}] 0] 2")
    assert value, "the capacitance report gave no met pin"

    # a limit on the whole design just under that pin's load, which then lies half a femtofarad over it
    slow.call(f"set_max_capacitance [expr {{{value} - {OVER_PF} * 1e-12 / [sta::capacitance_ui_sta 1.0]}}] "
              f"[current_design]")
    listed = slow.call("isonzo::electrical")
    counted = slow.call("isonzo::summary")["max_capacitance"]
    judged = slow.call("isonzo::judge 0.0")["summary"]["max_capacitance"]
    fuzzy = int(slow.call("sta::max_capacitance_violation_count"))

    over = [item for item in listed if item["kind"] == "max_capacitance"]
    assert any(item["value"] - item["limit"] < 0.001 for item in over), over[:3]
    assert counted == len(over) == judged
    # the timer's own count leaves the pins under a femtofarad over out
    assert fuzzy < counted
