import dataclasses
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

from tcl_snippets import MACROS as MACRO_LISTING

from isonzo import route
from isonzo.changes import tcl_word
from isonzo.config import load_config
from isonzo.route import RouteError, RouteSettings, route_round, wire_usage
from isonzo.server import TCL

pytestmark = pytest.mark.integration

STEP = 0.05
HIGHEST = 0.9
CELL_PITCHES = 15
# the reduced start holds two SRAMs
MACROS = 2
CLOSED = ["Metal2", "Metal3", "Metal4"]
MARGIN = 3.0
SESSION_TIMEOUT = 300

LINE = re.compile(r"^set_global_routing_region_adjustment \{(\S+) (\S+) (\S+) (\S+)\} -layer (\S+) -adjustment (\S+)$")
LENGTH = re.compile(r"^(\S+)\s+([0-9.]+)um\s+\d+%\s*$")


@dataclasses.dataclass
class Start:
    db: Path
    settings: RouteSettings


@pytest.fixture(scope="module")
def start():
    """The routed start and its route settings, read without extracting it."""
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    if os.environ.get("ISONZO_TEST_CONFIG"):
        config = load_config(Path(os.environ["ISONZO_TEST_CONFIG"]))
        db, settings = Path(config.design.db), RouteSettings.from_config(config)
    elif os.environ.get("ISONZO_TEST_DB"):
        db, settings = Path(os.environ["ISONZO_TEST_DB"]), RouteSettings()
    elif os.environ.get("ISONZO_TEST_RUN"):
        db, settings = Path(os.environ["ISONZO_TEST_RUN"]) / "start" / "6_final.odb", RouteSettings()
    else:
        pytest.fail("no routed test design: set ISONZO_TEST_CONFIG, ISONZO_TEST_DB or ISONZO_TEST_RUN,"
                    " or deselect these tests with -m 'not integration'")
    if not db.is_file():
        pytest.fail(f"no routed start at {db}")
    return Start(db.resolve(), dataclasses.replace(settings, threads=min(settings.threads, 3)))


def run_tcl(text, folder, name):
    script = Path(folder) / f"{name}.tcl"
    script.write_text(text)
    done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
                          capture_output=True, text=True, timeout=SESSION_TIMEOUT, stdin=subprocess.DEVNULL)
    assert done.returncode == 0, done.stdout[-3000:] + done.stderr[-3000:]
    return done.stdout


# Die, routing layers and routed length by layer as OpenROAD reports them

_LAYOUT = r"""
source {server}
read_db {db}
set block [ord::get_db_block]
set die [$block getDieArea]
set layers {{}}
foreach layer [[ord::get_db_tech] getLayers] {{
    if {{[$layer getType] ne "ROUTING"}} continue
    lappend layers [isonzo::jobject name [isonzo::jstr [$layer getName]] pitch [$layer getPitch]]
}}
set stream [open {result} w]
puts $stream [isonzo::jobject dbu [$block getDbUnitsPerMicron] \
    die [isonzo::jlist [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]] layers [isonzo::jlist $layers]]
close $stream
report_wire_length -detailed_route -summary
"""


@pytest.fixture(scope="module")
def layout(start, tmp_path_factory):
    folder = tmp_path_factory.mktemp("layout")
    result = folder / "layout.json"
    output = run_tcl(_LAYOUT.format(server=tcl_word(TCL / "server.tcl"), db=tcl_word(start.db),
                                    result=tcl_word(result)), folder, "layout")
    facts = json.loads(result.read_text())
    dbu = facts["dbu"]
    lengths = {}
    table = output.split("Detailed route wire length by layer", 1)
    assert len(table) == 2, "report_wire_length printed no table by layer\n" + output[-3000:]
    for line in table[1].splitlines():
        match = LENGTH.match(line.strip())
        if match:
            lengths[match.group(1)] = float(match.group(2))
    assert lengths, "no layer in the table of report_wire_length\n" + output[-3000:]
    return {"die": [value / dbu for value in facts["die"]], "lengths": lengths,
            "layers": [layer["name"] for layer in facts["layers"]],
            "pitch": {layer["name"]: layer["pitch"] / dbu for layer in facts["layers"]}}


@pytest.fixture(scope="module")
def usage(start, tmp_path_factory):
    """wire_usage on the start, with the line that the measuring session printed."""
    folder = tmp_path_factory.mktemp("usage")
    out = folder / "usage.tcl"
    finished = []
    run = subprocess.run

    def recording(*args, **kwargs):
        done = run(*args, **kwargs)
        finished.append(done)
        return done

    with pytest.MonkeyPatch.context() as patch:
        patch.setattr(route.subprocess, "run", recording)
        count = wire_usage(start.db, out, start.settings)
    assert len(finished) == 1
    replies = [line[len("@@isonzo "):] for line in finished[0].stdout.splitlines() if line.startswith("@@isonzo ")]
    assert len(replies) == 1, finished[0].stdout[-3000:]
    return {"count": count, "file": out, "reply": json.loads(replies[0])}


def test_usage_is_region_adjustments_inside_the_die(start, layout, usage):
    x_min, y_min, x_max, y_max = layout["die"]
    names = layout["layers"]
    layers = names[names.index(start.settings.min_layer):names.index(start.settings.max_layer) + 1]
    cell = CELL_PITCHES * layout["pitch"][layers[0]]
    lines = usage["file"].read_text().splitlines()
    assert usage["count"] == usage["reply"]["regions"] == len(lines) > 0
    assert sorted(usage["reply"]["length_um"]) == sorted(layers)

    rows = {}
    for line in lines:
        match = LINE.match(line)
        assert match, line
        x0, y0, x1, y1 = map(float, match.groups()[:4])
        layer, value = match.group(5), float(match.group(6))
        assert layer in layers, line
        assert x_min <= x0 < x1 <= x_max and y_min <= y0 < y1 <= y_max, line

        # on the global-routing grid, less the die's own edge
        for edge, limit in ((x0, None), (y0, None), (x1, x_max), (y1, y_max)):
            on_grid = abs(edge / cell - round(edge / cell)) < 1e-3
            assert on_grid or (limit is not None and abs(edge - limit) < 1e-3), line
        assert y1 - y0 == pytest.approx(cell, abs=1e-3) or y1 == pytest.approx(y_max, abs=1e-3), line

        base = start.settings.layer_adjustments.get(layer, 0.0)
        assert base + STEP - 1e-6 <= value <= HIGHEST + 1e-9, line
        assert abs(value / STEP - round(value / STEP)) < 1e-6, line
        rows.setdefault((layer, round(y0 / cell)), []).append((x0, x1, value))

    # runs of a row neither overlap nor abut with one value
    for key, runs in rows.items():
        runs.sort()
        for (_a0, a1, first), (b0, _b1, second) in zip(runs, runs[1:]):
            assert a1 <= b0 + 1e-6, (key, runs)
            assert a1 < b0 - 1e-6 or first != second, (key, runs)
    print(f"{len(lines)} regions on {len(rows)} layer rows, cell {cell:.2f} um")


# Both count each shape's centre line, its length less its width, so 1% is ample. The full extent of each
# shape read Metal2 6.9% and Metal3 2.4% long on the reduced pktbuf.
@pytest.mark.parametrize("layer", ["Metal2", "Metal3", "Metal4", "Metal5"])
def test_usage_length_agrees_with_report_wire_length(layer, layout, usage):
    measured = usage["reply"]["length_um"]
    assert layer in measured, measured
    assert layer in layout["lengths"], layout["lengths"]
    reported = layout["lengths"][layer]
    print(f"{layer}: measured {measured[layer]:.0f} um, report_wire_length {reported:.0f} um")
    assert reported > 0
    assert measured[layer] == pytest.approx(reported, rel=0.01)


def test_usage_of_a_bad_database_fails(start, tmp_path):
    garbage = tmp_path / "garbage.odb"
    garbage.write_text("not a database\n")
    for db in (tmp_path / "missing.odb", garbage):
        out = tmp_path / f"{db.stem}.usage.tcl"
        with pytest.raises(RouteError, match=re.escape(str(db))):
            wire_usage(db, out, start.settings, timeout=SESSION_TIMEOUT)
        assert not out.exists()


# Routing obstructions over the macros

_OBSTRUCTIONS = r"""
proc obstructions {} {
    set found {}
    foreach obstruction [[ord::get_db_block] getObstructions] {
        lappend found [shape $obstruction]
    }
    return [isonzo::jlist $found]
}
proc shape {obstruction} {
    set box [$obstruction getBBox]
    isonzo::jobject layer [isonzo::jstr [[$box getTechLayer] getName]] \
        box [isonzo::jlist [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
"""

_BLOCK = r"""
source {server}
source {eco}
read_db {db}
{obstructions}
set block [ord::get_db_block]
set before [obstructions]
{macro_listing}

set made [isonzo::block_macros {layers} {margin}]
set returned [isonzo::jlist [lmap obstruction $made {{ shape $obstruction }}]]
set during [obstructions]
set none [llength [isonzo::block_macros {{}} {margin}]]
foreach obstruction $made {{ odb::dbObstruction_destroy $obstruction }}
set after [obstructions]
write_db {written}

set stream [open {result} w]
puts $stream [isonzo::jobject dbu [$block getDbUnitsPerMicron] macros [isonzo::jlist $macros] before $before \
    returned $returned during $during none $none after $after]
close $stream
"""

_READ = r"""
source {server}
read_db {db}
{obstructions}
set stream [open {result} w]
puts $stream [obstructions]
close $stream
"""


def obstructions_of(db, folder):
    result = Path(folder) / f"{Path(db).stem}.obstructions.json"
    run_tcl(_READ.format(server=tcl_word(TCL / "server.tcl"), db=tcl_word(Path(db).resolve()),
                         obstructions=_OBSTRUCTIONS, result=tcl_word(result)), folder, f"{Path(db).stem}.read")
    return shapes(json.loads(result.read_text()))


def shapes(items):
    return sorted((item["layer"], tuple(item["box"])) for item in items)


def open_region(box, pins, reach):
    """The macro's box less reach at every edge that a signal pin lies within reach of."""
    x0, y0, x1, y1 = box
    left = any(pin[0] - x0 <= reach for pin in pins)
    bottom = any(pin[1] - y0 <= reach for pin in pins)
    right = any(x1 - pin[2] <= reach for pin in pins)
    top = any(y1 - pin[3] <= reach for pin in pins)
    return (x0 + reach * left, y0 + reach * bottom, x1 - reach * right, y1 - reach * top), any((left, bottom, right, top))


def test_block_macros_makes_and_drops_obstructions(start, tmp_path):
    result = tmp_path / "block.json"
    written = tmp_path / "written.odb"
    run_tcl(_BLOCK.format(server=tcl_word(TCL / "server.tcl"), eco=tcl_word(TCL / "eco.tcl"),
                          db=tcl_word(start.db), obstructions=_OBSTRUCTIONS, layers="{" + " ".join(CLOSED) + "}",
                          margin=MARGIN, written=tcl_word(written), result=tcl_word(result),
                          macro_listing=MACRO_LISTING), tmp_path, "block")
    facts = json.loads(result.read_text())
    macros = facts["macros"]
    assert len(macros) == MACROS, [macro["name"] for macro in macros]

    reach = round(MARGIN * facts["dbu"])
    expected = []
    for macro in macros:
        region, opened = open_region(macro["box"], macro["pins"], reach)
        assert opened, f"{macro['name']} has no signal pin at an edge"
        expected += [(layer, region) for layer in CLOSED]
    returned = shapes(facts["returned"])
    assert len(returned) == MACROS * len(CLOSED) == 6
    assert returned == sorted(expected)

    before = shapes(facts["before"])
    assert shapes(facts["during"]) == sorted(before + returned)
    assert facts["none"] == 0
    assert shapes(facts["after"]) == before
    assert obstructions_of(written, tmp_path) == before
    print(f"{len(returned)} obstructions, start holds {len(before)}")


# The routing session with the router left out: global_route, detailed_route, the antenna steps and
# filler_placement are stubbed, so the session runs in seconds and still loads, closes, writes and reports.
# The stubs note the obstructions in a file of their own, because the session's log keeps only its reply.
_STUBS = r"""
proc note {step} {
    set stream [open $::stub_record a]
    puts $stream "$step [llength [[ord::get_db_block] getObstructions]]"
    close $stream
}
proc global_route {args} { note global_route }
proc detailed_route {args} { note detailed_route }
namespace eval drt {}
proc drt::detailed_route_num_drvs {} { return 0 }
proc check_antennas {args} { return 0 }
proc repair_antennas {args} {}
proc filler_placement {args} { note filler_placement }
"""

_WRAPPER = """#!{python}
import os
import sys

arguments = sys.argv[1:]
if arguments and arguments[-1].endswith(".route.tcl"):
    script = arguments[-1][:-len(".route.tcl")] + ".stubbed.tcl"
    with open(script, "w") as stream:
        stream.write("source {{{stubs}}}\\nsource {{" + arguments[-1] + "}}\\n")
    arguments[-1] = script
os.execvp("openroad", ["openroad"] + arguments)
"""


def test_route_session_writes_no_obstruction_of_its_own(start, usage, tmp_path):
    record = tmp_path / "steps.txt"
    stubs = tmp_path / "stubs.tcl"
    stubs.write_text(f"set stub_record {tcl_word(record)}\n" + _STUBS)
    openroad = tmp_path / "openroad_stubbed"
    openroad.write_text(_WRAPPER.format(python=sys.executable, stubs=stubs))
    openroad.chmod(0o755)
    settings = dataclasses.replace(start.settings, macro_closed_layers=CLOSED, macro_pin_margin_um=MARGIN, threads=2)

    result = route_round(start.db, [], tmp_path / "round", settings, openroad=str(openroad),
                         timeout=SESSION_TIMEOUT)
    assert result.usage_regions == usage["count"]
    assert result.markers == 0 and result.routed

    before = obstructions_of(start.db, tmp_path)
    steps = [line.split() for line in record.read_text().splitlines()]
    assert [step for step, _count in steps] == ["global_route", "detailed_route", "filler_placement"], steps
    counts = {step: int(count) for step, count in steps}
    assert counts["detailed_route"] == len(before) + MACROS * len(CLOSED)
    assert counts["filler_placement"] == len(before)
    assert obstructions_of(result.db, tmp_path) == before
    print(f"obstructions at each step: {steps}")
