"""A routed test design for the OpenROAD-side tests.

Set ISONZO_TEST_CONFIG to a run configuration, ISONZO_TEST_DB to a routed ORFS
database (6_final.odb) on ihp-sg13g2 whose folder holds 6_final.v and 6_final.sdc,
or ISONZO_TEST_RUN to a baseline run folder (its start/6_final.odb is taken).
Without any of them every integration test fails. Run the rest alone with
pytest -m "not integration".
"""

import json
import math
import os
import re
import shutil
import subprocess
from dataclasses import dataclass
from pathlib import Path

import pytest

from isonzo.changes import tcl_list
from isonzo.config import load_config
from isonzo.extract import extract_config
from isonzo.model import NetEstimate, WireModel
from isonzo.room import Floor
from isonzo.route import RouteSettings
from isonzo.server import TCL, ViewPool, view_servers

MISSING = ("no routed test design: set ISONZO_TEST_CONFIG to a run configuration, ISONZO_TEST_DB to a routed"
           " 6_final.odb (with 6_final.v and 6_final.sdc beside it) or ISONZO_TEST_RUN to a baseline run folder,"
           " or deselect these tests with -m 'not integration'")


def pytest_configure(config):
    config.addinivalue_line("markers", "integration: needs OpenROAD and a routed test design")


@dataclass
class Design:
    config: object
    spef: dict
    threads: int

    def route_settings(self):
        return RouteSettings.from_config(self.config, threads=self.threads)


def _write_config(db, folder):
    """A run configuration for a routed ORFS database: the platform's Liberty at
    both corners, the kit's views of any SRAM in the netlist, and the flow's SDC."""
    db = Path(db).resolve()
    netlist = db.with_suffix(".v")
    sdc = Path(os.environ.get("ISONZO_TEST_SDC", db.with_suffix(".sdc")))
    if not netlist.exists() or not sdc.exists():
        pytest.fail(f"{db} needs {netlist.name} and an SDC ({sdc}) beside it, or set ISONZO_TEST_SDC")
    text = netlist.read_text(errors="replace")
    match = re.search(r"^module\s+(\w+)", text, re.M)
    if match is None:
        pytest.fail(f"{netlist} holds no module")
    platform = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "ihp-sg13g2" / "lib"
    srams = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.M)))
    corners = []
    for name, scale, view, sram_view in (("slow", 1.12, "slow_1p08V_125C", "slow_1p08V_125C"),
                                          ("fast", 0.88, "fast_1p32V_m40C", "fast_1p32V_m55C")):
        liberty = [platform / f"sg13g2_stdcell_{view}.lib"] + [srams / f"{macro}_{sram_view}.lib" for macro in macros]
        missing = [str(path) for path in liberty if not path.exists()]
        if missing:
            pytest.fail(f"no Liberty at {', '.join(missing)}; set FLOW_HOME and PDK_ROOT, or ISONZO_TEST_CONFIG")
        files = ", ".join(f'"{path}"' for path in liberty)
        corners.append(f'[[corner]]\nname = "{name}"\nrole = "{name}"\nliberty = [{files}]\n'
                       f"capacitance_scale = {scale}\n")
    text = (f'[design]\ndb = "{db}"\nnetlist = "{netlist}"\ntop = "{match.group(1)}"\n\n' + "\n".join(corners)
            + f'\n[[mode]]\nname = "func"\nsdc = "{sdc.resolve()}"\n')
    path = folder / "design.toml"
    path.write_text(text)
    return path


@pytest.fixture(scope="session")
def design(tmp_path_factory):
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    folder = tmp_path_factory.mktemp("design")
    if os.environ.get("ISONZO_TEST_CONFIG"):
        path = Path(os.environ["ISONZO_TEST_CONFIG"])
    elif os.environ.get("ISONZO_TEST_DB"):
        path = _write_config(os.environ["ISONZO_TEST_DB"], folder)
    elif os.environ.get("ISONZO_TEST_RUN"):
        db = Path(os.environ["ISONZO_TEST_RUN"]) / "start" / "6_final.odb"
        if not db.exists():
            pytest.fail(f"ISONZO_TEST_RUN names a run without {db}")
        path = _write_config(db, folder)
    else:
        pytest.fail(MISSING)
    config = load_config(path)
    spef = {corner.name: corner.spef for corner in config.corners if corner.spef is not None}
    if len(spef) < len(config.corners):
        written, _seconds = extract_config(config, config.design.db, folder / "spef")
        spef = {name: written[name] for name in written}
    threads = int(os.environ.get("ISONZO_TEST_THREADS", "4"))
    return Design(config, spef, threads)


@pytest.fixture(scope="module")
def pool(design, tmp_path_factory):
    servers = view_servers(design.config, tmp_path_factory.mktemp("views"), spef=design.spef)
    views = ViewPool(servers)
    views.start()
    yield views
    views.stop()


# Helpers shared by the tests

_CANDIDATES = r"""
set found {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm } else { incr loads }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
    set ports [llength [$net getBTerms]]
    if {$ports && [[lindex [$net getBTerms] 0] getIoType] ne "OUTPUT"} continue
    lappend found [list [$net getName] $loads $ports]
}
isonzo::jlist [lmap item $found { isonzo::jlist [list [isonzo::jstr [lindex $item 0]] [lindex $item 1] [lindex $item 2]] }]
"""

_STATE = r"""
source {server}
source {eco}
source {query}
read_db {db}
isonzo::reply 1 [isonzo::design_state]
"""


class Probe:
    def __init__(self, design):
        self.design = design

    def nets(self, server):
        """(name, loads, output ports) of every signal net driven by a standard cell."""
        return [tuple(item) for item in json.loads(server.call(_CANDIDATES))]

    def plain_net(self, server, loads=3):
        """A net with at least loads cell sinks, no port and no clock."""
        for name, count, ports in self.nets(server):
            if count >= loads and not ports:
                info = server.query("isonzo::net", name)
                if not info["clock"] and len(info["sinks"]) >= loads:
                    return info
        pytest.fail(f"the design has no plain net with {loads} loads")

    def port_net(self, server, master=None):
        """A net from a standard cell to an output port; with master, one whose first sink has a free site for
        it nearby (a port under an SRAM at the die edge has none)."""
        for name, count, ports in self.nets(server):
            if ports:
                info = server.query("isonzo::net", name)
                if info["clock"]:
                    continue
                if master is None or self.free_site(server, info["sinks"][0]["x"], info["sinks"][0]["y"], master):
                    return info
        pytest.fail("the design has no net that drives an output port" + (f" with room for {master}" if master else ""))

    def signal_nets(self, server):
        return [name for name, _count, _ports in self.nets(server)]

    def snapshot(self, pool, nets):
        return pool.call_all(f"isonzo::net_timing {tcl_list(nets)}")

    @staticmethod
    def difference(before, after):
        """The largest change of a load (pF), slew or arrival (ns) between two
        net_timing results, and where it is. A pin that appears or vanishes counts
        as infinite."""
        worst, where = 0.0, None
        for net, old in before.items():
            new = after.get(net)
            if new is None:
                return math.inf, (net, "net vanished")
            change = abs(old["load"] - new["load"])
            if change > worst:
                worst, where = change, (net, "load")
            if set(old["pins"]) != set(new["pins"]):
                return math.inf, (net, "pins differ")
            for pin, values in old["pins"].items():
                for first, second in zip(values, new["pins"][pin]):
                    if (first is None) != (second is None):
                        return math.inf, (net, pin)
                    if first is not None and abs(first - second) > worst:
                        worst, where = abs(first - second), (net, pin)
        return worst, where

    @staticmethod
    def estimate(info):
        """A star from the driver to every sink, the planned tree at its simplest."""
        nodes = [(info["driver"], info["driver_x"], info["driver_y"])]
        nodes += [(sink["name"], sink["x"], sink["y"]) for sink in info["sinks"]]
        edges = [(0, i, abs(x - nodes[0][1]) + abs(y - nodes[0][2])) for i, (_n, x, y) in enumerate(nodes) if i]
        return NetEstimate(info["name"], info["driver"], nodes, edges)

    def wire(self):
        corners = [corner.name for corner in self.design.config.corners]
        return WireModel({name: 0.12 for name in corners}, {name: 1.8e-4 for name in corners})

    def free_site(self, server, x, y, master, taken=()):
        """A free site within 60 um of (x, y) for master: its lower-left corner, orientation, width and height,
        or None."""
        floor = server.query("isonzo::floor")
        width = float(server.call(f"expr {{[[[ord::get_db] findMaster {master}] getWidth] / "
                                  f"double([[ord::get_db_block] getDbUnitsPerMicron])}}"))
        rooms = Floor(floor["rows"], floor["placed"], [], [])
        for name, (left, bottom, span) in taken:
            rooms.reserve(name, left, bottom, span)
        found = rooms.find_site(x, y, width, 60.0)
        if found is None:
            return None
        left, bottom, orient = found
        height = floor["rows"][0]["site_height"]
        return left, bottom, orient, width, height

    def site(self, server, x, y, master, taken=()):
        """A free site near (x, y) for master, as free_site gives it; the test fails where there is none."""
        found = self.free_site(server, x, y, master, taken)
        if found is None:
            pytest.fail(f"no free site for {master} near ({x}, {y})")
        return found

    def design_state(self, db, folder):
        """Instances and connections of a database, read in a fresh session."""
        script = Path(folder) / "state.tcl"
        script.write_text(_STATE.format(server=TCL / "server.tcl", eco=TCL / "eco.tcl", query=TCL / "query.tcl",
                                        db=Path(db).resolve()))
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True,
                              text=True, timeout=900)
        replies = [line for line in done.stdout.splitlines() if line.startswith("@@isonzo ")]
        assert done.returncode == 0 and replies, done.stdout[-3000:]
        state = json.loads(replies[-1][len("@@isonzo "):])["result"]
        return sorted(map(tuple, state["insts"])), sorted((net[0], net[1], tuple(net[2])) for net in state["nets"])


@pytest.fixture(scope="session")
def probe(design):
    return Probe(design)
