"""The ECO routing session of one round, for a run and for its replay alike."""

import json
import os
import subprocess
import time
from dataclasses import dataclass, field
from pathlib import Path

from isonzo import congestion, detour
from isonzo.changes import microns, tcl_list, tcl_split, tcl_word

TCL = Path(__file__).resolve().parent / "tcl"
REPLY = "@@isonzo "

_HEAD = r"""
source {server}
source {eco}
set ::isonzo::fill_masters {fill}
set began [clock milliseconds]
set times {{}}
proc lap {{name}} {{
    global began times
    set now [clock milliseconds]
    lappend times $name [expr {{($now - $began) / 1000.0}}]
    set began $now
}}

read_db {start}
isonzo::mark_dont_touch {dont_touch_nets} {dont_touch_cells} {derived_nets} {derived_cells}
set block [ord::get_db_block]
lap load
"""

# The net list: what the round's lines touch, edit by edit, with no routing grid built. Edits are sourced
# as in the routing sessions, so the lists are theirs.
_NETS = r"""
set ::isonzo::record_edits 1
source {changes}
set fixed {{}}
foreach net [$block getNets] {{
    if {{[$net isDoNotTouch] || [$net getSigType] eq "CLOCK"}} {{ lappend fixed [$net getName] }}
}}
set dbu [expr {{double([$block getDbUnitsPerMicron])}}]
set masters {{}}
foreach master_name {masters} {{
    set master [[ord::get_db] findMaster $master_name]
    if {{$master eq "NULL"}} continue
    dict set masters $master_name [isonzo::jlist [list [isonzo::jnum [expr {{[$master getWidth] / $dbu}}]] \
        [isonzo::jnum [expr {{[$master getHeight] / $dbu}}]]]]
}}
set origins {{}}
foreach name {instances} {{
    set inst [isonzo::lookup_inst $name]
    if {{$inst eq "NULL"}} continue
    lassign [$inst getOrigin] x y
    dict set origins $name [isonzo::jlist [list [isonzo::jnum [expr {{$x / $dbu}}]] [isonzo::jnum [expr {{$y / $dbu}}]]]]
}}
set per_edit {{}}
dict for {{edit nets}} $::isonzo::edit_nets {{ dict set per_edit $edit [isonzo::jstrings [lsort -unique $nets]] }}
isonzo::reply 1 [isonzo::jobject touched_nets [isonzo::jstrings $::isonzo::touched_nets] \
    retry_nets [isonzo::jstrings $::isonzo::retry_nets] edit_nets [isonzo::jobject {{*}}$per_edit] \
    fixed_nets [isonzo::jstrings $fixed] masters [isonzo::jobject {{*}}$masters] \
    origins [isonzo::jobject {{*}}$origins]]
"""

# The global router runs in its ordinary mode after the edits, and lays every net without wires: exactly those
# that the session destroys, the nets that the round's lines touched and those that a retry routes along. An
# incremental global route would lay only nets whose pins moved to other cells, and a net whose pins stayed
# would go to the detailed router with its old guides.
_GLOBAL = r"""
# global route settings of the flow
set_routing_layers -signal {min_layer}-{max_layer}
foreach {{layer adjustment}} {adjustments} {{ set_global_routing_layer_adjustment $layer $adjustment }}
# the round's capacity model: the start's wires less the nets that the round destroys
source {usage}
set closed_macros [isonzo::close_macros {closed_layers} {pin_margin}]
set macro_blockages [isonzo::block_macros {closed_layers} {pin_margin}]
puts "isonzo: $closed_macros macros closed on {closed_layers}"
lap settings

source {changes}
lap edits

set destroyed 0
set measured $::isonzo::touched_nets
foreach name $::isonzo::retry_nets {{
    if {{$name ni $measured}} {{
        isonzo::check_net [isonzo::find_net $name]
        lappend measured $name
    }}
}}
foreach name $measured {{
    set net [$block findNet $name]
    if {{$net eq "NULL"}} continue
    set wire [$net getWire]
    if {{$wire ne "NULL"}} {{ odb::dbWire_destroy $wire; incr destroyed }}
}}
# Overflow is left to the detailed router, which sees the real tracks.
global_route -allow_congestion
lap global_route

# guide length, pin spread and pin box of the rerouted nets
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {{$grid eq "NULL" || [llength [$grid getGridX]] < 2}} {{
    error "the detour check finds no global-routing grid in the block"
}}
set gcell [expr {{[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}}]
set lengths {{}}
set boxes {{}}
foreach name $measured {{
    set net [$block findNet $name]
    if {{$net eq "NULL"}} continue
    set guides [$net getGuides]
    set centres_x {{}}
    set centres_y {{}}
    foreach term [concat [$net getITerms] [$net getBTerms]] {{
        set box [$term getBBox]
        lappend centres_x [expr {{([$box xMin] + [$box xMax]) / 2.0}}]
        lappend centres_y [expr {{([$box yMin] + [$box yMax]) / 2.0}}]
    }}
    if {{[llength $centres_x] < 2 || ![llength $guides]}} continue
    # Each guide counts one gcell less than its longer side, so the one-gcell guides of pin access and layer
    # changes add nothing.
    set guide_length 0
    foreach guide $guides {{
        set box [$guide getBox]
        incr guide_length [expr {{max(0, max([$box dx], [$box dy]) - $gcell)}}]
    }}
    set x0 [tcl::mathfunc::min {{*}}$centres_x]
    set x1 [tcl::mathfunc::max {{*}}$centres_x]
    set y0 [tcl::mathfunc::min {{*}}$centres_y]
    set y1 [tcl::mathfunc::max {{*}}$centres_y]
    dict set lengths $name [isonzo::jlist [list [isonzo::jnum [expr {{double($guide_length) / $dbu}}]] \
        [isonzo::jnum [expr {{($x1 - $x0 + $y1 - $y0) / $dbu}}]]]]
    dict set boxes $name [isonzo::jlist [lmap value [list $x0 $y0 $x1 $y1] {{ isonzo::jnum [expr {{$value / $dbu}}] }}]]
}}
lap detour_check
"""

_PROBE = r"""
isonzo::reply 1 [isonzo::jobject touched_nets [isonzo::jstrings $::isonzo::touched_nets] \
    lengths [isonzo::jobject {{*}}$lengths] boxes [isonzo::jobject {{*}}$boxes] \
    times [isonzo::jobject {{*}}[concat {{*}}[lmap {{name seconds}} $times {{ list $name [isonzo::jnum $seconds] }}]]]]
"""

_FINAL = r"""
# A pin without an access point (DRT-1231) can stop the router on a net that
# nobody edited. Those nets lose their wires too and the router runs again.
set retries 0
set retried_nets {{}}
while 1 {{
    utl::teeStringBegin
    set failed [catch {{ detailed_route -output_drc {drc} -drc_report_iter_step 4 {passes} -verbose 1 }} message]
    set log [utl::teeStringEnd]
    if {{!$failed}} break
    set nets {{}}
    foreach {{-> pin}} [regexp -all -inline {{DRT-1231\]\s+Pin\s+(\S+)\s+does not have}} $log] {{
        set term [isonzo::find_pin $pin]
        if {{[$term getNet] ne "NULL"}} {{ lappend nets [[$term getNet] getName] }}
    }}
    set nets [lsort -unique $nets]
    if {{![llength $nets] || $retries >= {max_retries}}} {{
        error "detailed_route failed: $message"
    }}
    incr retries
    foreach name $nets {{
        lappend retried_nets $name
        set wire [[$block findNet $name] getWire]
        if {{$wire ne "NULL"}} {{ odb::dbWire_destroy $wire }}
    }}
}}
set markers [drt::detailed_route_num_drvs]
lap detailed_route

set antenna_nets [check_antennas]
set antenna_after $antenna_nets
if {{$antenna_nets > 0}} {{
    # The diodes need free sites, and the start's fill holds them. The antenna repair's own global route must
    # allow congestion as the incremental route did, or its guides are marked congested and the detailed
    # router refuses them (DRT-0352).
    remove_fillers
    # Sites that undone edits freed stay reserved for the round, so no diode goes there.
    set reserved {{}}
    foreach box {reserved} {{
        lassign [lmap value $box {{ expr {{round($value * $dbu)}} }}] x0 y0 x1 y1
        lappend reserved [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    }}
    # A diode may find no site on the first try (two nets left on the full pktbuf, both at SRAM data pins), so
    # the repair runs again, with a margin below the limit, while the check still fails.
    set antenna_passes 0
    while {{$antenna_after > 0 && $antenna_passes < {antenna_passes}}} {{
        incr antenna_passes
        repair_antennas {antenna_cell} -allow_congestion -ratio_margin {antenna_margin}
        detailed_route -output_drc {drc} {passes} -verbose 1
        set markers [drt::detailed_route_num_drvs]
        set antenna_after [check_antennas]
    }}
    foreach blockage $reserved {{ odb::dbBlockage_destroy $blockage }}
}}
lap antennas

foreach obstruction $macro_blockages {{ odb::dbObstruction_destroy $obstruction }}
filler_placement {fill}
global_connect
set routed [design_is_routed -verbose]
set placement_error ""
if {{[catch {{ check_placement -verbose }} message]}} {{ set placement_error $message }}
lap fill

write_db {out_db}
write_def {out_def}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
    foreach master [$lib getMasters] {{
        set type [$master getType]
        set signals [llength [isonzo::signal_terms $master INPUT]][llength [isonzo::signal_terms $master OUTPUT]]
        if {{[regexp {{^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)}} $type]
            || $signals eq "00"}} {{ lappend physical [$master getName] }}
    }}
}}
write_verilog -remove_cells $physical {out_verilog}
lap write

isonzo::reply 1 [isonzo::jobject markers $markers retries $retries retried_nets [isonzo::jstrings $retried_nets] \
    destroyed_wires $destroyed touched_nets [isonzo::jstrings $::isonzo::touched_nets] \
    lengths [isonzo::jobject {{*}}$lengths] boxes [isonzo::jobject {{*}}$boxes] \
    closed_macros $closed_macros antenna_nets $antenna_nets antenna_after $antenna_after routed [isonzo::jbool $routed] placement_error [isonzo::jstr $placement_error] \
    times [isonzo::jobject {{*}}[concat {{*}}[lmap {{name seconds}} $times {{ list $name [isonzo::jnum $seconds] }}]]]]
"""


class RouteError(RuntimeError):
    pass


@dataclass
class RouteSettings:
    min_layer: str = "Metal2"
    max_layer: str = "Metal5"
    layer_adjustments: dict = field(default_factory=dict)
    antenna_cell: str = "sg13g2_antennanp"
    threads: int = 4
    fill: list = field(default_factory=list)
    dont_touch_nets: list = field(default_factory=list)
    dont_touch_cells: list = field(default_factory=list)
    derived_nets: list = field(default_factory=list)
    derived_cells: list = field(default_factory=list)
    max_retries: int = 3
    antenna_passes: int = 3
    # percent below the antenna ratio limit that the repair aims for
    antenna_margin: int = 10
    macro_closed_layers: list = field(default_factory=list)
    macro_pin_margin_um: float = 3.0
    max_passes: int = 0

    @classmethod
    def from_config(cls, config, threads=None):
        route = config.route
        return cls(route.min_layer, route.max_layer, dict(route.layer_adjustments or {}), route.antenna_cell,
                   threads or route.threads, list(config.cells.fill), list(config.dont_touch.nets),
                   list(config.dont_touch.cells), list(config.dont_touch.derived_nets),
                   list(config.dont_touch.derived_cells), macro_closed_layers=list(route.macro_closed_layers),
                   macro_pin_margin_um=route.macro_pin_margin_um, max_passes=route.max_passes)


@dataclass
class Detour:
    net: str
    guide_um: float
    spread_um: float


def find_detours(lengths: dict[str, tuple[float, float]], ratio: float, min_um: float) -> list[Detour]:
    """The measured nets whose guide length exceeds ratio times their pin spread and the spread by at least
    min_um, the largest excess first and equal excesses by net name."""
    found = [Detour(net, guide, spread) for net, (guide, spread) in lengths.items()
             if guide > ratio * spread and guide - spread >= min_um]
    return sorted(found, key=lambda detour: (-(detour.guide_um - detour.spread_um), detour.net))


@dataclass
class RouteResult:
    db: Path | None
    verilog: Path | None
    def_file: Path | None
    markers: int
    retries: int
    retried_nets: list
    touched_nets: list
    antenna_nets: int
    antenna_after: int
    routed: bool
    placement_error: str
    times: dict
    seconds: float
    log: Path
    usage_regions: int = 0
    # database net name -> (guide length, pin spread) in um, of every rerouted net that the session measured
    lengths: dict[str, tuple[float, float]] = field(default_factory=dict)
    # database net name -> bounding box of its pin centres (x0, y0, x1, y1) in um
    boxes: dict[str, tuple[float, float, float, float]] = field(default_factory=dict)
    drc: Path | None = None
    # the routing step's decisions and figures, filled by the coordinator's finish_round
    retry_records: list = field(default_factory=list)
    undo_records: list = field(default_factory=list)
    detours: list = field(default_factory=list)
    rerouted_nets: int = 0
    undone: list = field(default_factory=list)
    lines: list = field(default_factory=list)
    # start length in um of every measured net that had wires in the round's database
    start: dict = field(default_factory=dict)


@dataclass
class NetList:
    touched: list
    retry_nets: list
    # edit number -> nets that it touched
    edit_nets: dict
    # dont_touch and clock nets, which no retry routes along
    fixed: set
    masters: dict
    origins: dict
    seconds: float = 0.0

    @property
    def destroyed(self) -> list:
        return list(dict.fromkeys(self.touched + self.retry_nets))


def wire_usage(db, out_tcl, settings, openroad="openroad", timeout=900, wires=None) -> int:
    """Writes the start's use of each global-routing cell as region adjustments, and with wires the measurement
    that the wire map reads; returns the number of regions."""
    env = dict(os.environ, ISONZO_DB=str(Path(db).resolve()), ISONZO_OUT=str(Path(out_tcl).resolve()),
               ISONZO_ADJUSTMENTS=json.dumps(settings.layer_adjustments), ISONZO_MIN_LAYER=settings.min_layer,
               ISONZO_MAX_LAYER=settings.max_layer)
    if wires is not None:
        env["ISONZO_WIRES"] = str(Path(wires).resolve())
    try:
        done = subprocess.run([openroad, "-python", "-no_init", "-no_splash", "-exit",
                               str(Path(__file__).resolve().parent / "congestion.py")],
                              env=env, capture_output=True, text=True, timeout=timeout, stdin=subprocess.DEVNULL)
    except subprocess.TimeoutExpired:
        raise RouteError(f"measuring the routed wires of {db} ran past {timeout} s") from None
    replies = [line[len(REPLY):] for line in done.stdout.splitlines() if line.startswith(REPLY)]
    if done.returncode != 0 or not replies:
        raise RouteError(f"measuring the routed wires of {db} failed (exit {done.returncode})\n"
                         + done.stdout[-2000:] + done.stderr[-2000:])
    return json.loads(replies[-1])["regions"]


def model_usage(wires_json, destroyed, eased, settings, out_tcl) -> int:
    """Writes the region adjustments of the capacity model: the measured use less the destroyed nets, rounded
    down inside the eased boxes. Returns the number of regions."""
    data = json.loads(Path(wires_json).read_text())
    cell, columns, rows, die = data["cell_um"], data["columns"], data["rows"], tuple(data["die"])
    names = [layer["name"] for layer in data["layers"]]
    wires = {net: [(*line[:4], names[line[4]]) for line in lines] for net, lines in data["nets"].items()}
    use = detour.capacity_use(data["usage"], wires, destroyed, cell, columns, rows)
    usage = {name: (cell, columns, rows, use[name].tolist()) for name in names}
    pitches = {layer["name"]: layer["pitch"] for layer in data["layers"]}
    regions = congestion.adjustments(usage, pitches, settings.layer_adjustments, die, eased)
    Path(out_tcl).write_text("\n".join(congestion.tcl_lines(regions)) + "\n")
    return len(regions)


def _settings_words(settings, start_db):
    return dict(server=tcl_word(TCL / "server.tcl"), eco=tcl_word(TCL / "eco.tcl"), fill=tcl_list(settings.fill),
                start=tcl_word(Path(start_db).resolve()),
                dont_touch_nets=tcl_list(settings.dont_touch_nets),
                dont_touch_cells=tcl_list(settings.dont_touch_cells),
                derived_nets=tcl_list(settings.derived_nets), derived_cells=tcl_list(settings.derived_cells))


def _run_session(script, log, settings, timeout, out_dir, what, openroad):
    """Runs one OpenROAD session script and returns its last reply."""
    # The log is written as the session runs, so that a stopped session still shows how far it came. Every
    # writer appends, because the session's replies reach the same file by a channel of their own.
    log.write_text("")
    with open(log, "a") as stream:
        try:
            done = subprocess.run([openroad, "-no_init", "-no_splash", "-threads",
                                   str(settings.threads), "-exit", str(script)], stdout=stream,
                                  stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, timeout=timeout, cwd=out_dir)
        except subprocess.TimeoutExpired:
            raise RouteError(f"{what} ran past {timeout} s; see {log}") from None
    text = log.read_text(errors="replace")
    replies = [line[len(REPLY):] for line in text.splitlines() if line.startswith(REPLY)]
    if done.returncode != 0 or not replies:
        tail = "".join(text.splitlines(True)[-30:])
        raise RouteError(f"{what} failed (exit {done.returncode}); see {log}\n{tail}")
    return json.loads(replies[-1])["result"]


def net_list(start_db, lines, out_dir, settings, name="round", openroad="openroad", timeout=3600) -> NetList:
    """The nets that the round's lines touch, edit by edit, the retries' nets, the nets that may not be routed
    along, and the sizes and origins that reserved sites need."""
    out_dir = Path(out_dir).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    changes = out_dir / f"{name}.changes.tcl"
    changes.write_text("\n".join(lines) + "\n")
    masters, instances = set(), set()
    for edit in detour.round_edits(lines):
        words = tcl_split(edit.line)
        if edit.command == "insert_cell":
            masters.add(words[2])
        elif edit.command == "resize":
            masters.add(words[2])
            instances.add(words[1])
    script = out_dir / f"{name}.tcl"
    script.write_text(_HEAD.format(**_settings_words(settings, start_db)) + _NETS.format(
        changes=tcl_word(changes), masters=tcl_list(sorted(masters)), instances=tcl_list(sorted(instances))))
    began = time.monotonic()
    reply = _run_session(script, out_dir / f"{name}.log", settings, timeout, out_dir, "the net list session",
                         openroad)
    return NetList(touched=reply["touched_nets"], retry_nets=reply["retry_nets"],
                   edit_nets={int(edit): nets for edit, nets in reply["edit_nets"].items()},
                   fixed=set(reply["fixed_nets"]),
                   masters={key: tuple(value) for key, value in reply["masters"].items()},
                   origins={key: tuple(value) for key, value in reply["origins"].items()},
                   seconds=time.monotonic() - began)


def route_round(start_db, lines, out_dir, settings, name="round", openroad="openroad", timeout=7200, usage=None,
                probe=False, reserved=()):
    """Load start_db, source the round's change-list lines inside an incremental
    global route, reroute and refill, and write NAME.odb, NAME.v and NAME.def.
    usage names the region adjustments of the round's capacity model; without it the start's own use is
    measured. A probe stops after the global route and its detour check. reserved holds the site boxes that no
    antenna diode may take."""
    out_dir = Path(out_dir).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    changes = out_dir / f"{name}.changes.tcl"
    changes.write_text("\n".join(lines) + "\n")
    adjustments = " ".join(f"{layer} {value}" for layer, value in settings.layer_adjustments.items())
    if usage is None:
        usage = out_dir / f"{name}.usage.tcl"
        usage_regions = wire_usage(start_db, usage, settings, openroad)
    else:
        usage = Path(usage)
        usage_regions = sum(1 for line in usage.read_text().splitlines() if line.strip())
    script = out_dir / f"{name}.route.tcl"
    words = _settings_words(settings, start_db)
    text = _HEAD.format(**words) + _GLOBAL.format(
        closed_layers=tcl_list(settings.macro_closed_layers), pin_margin=settings.macro_pin_margin_um,
        usage=tcl_word(usage.resolve()), min_layer=settings.min_layer, max_layer=settings.max_layer,
        adjustments="{" + adjustments + "}", changes=tcl_word(changes.resolve()))
    drc = (out_dir / f"{name}.drc.rpt").resolve()
    if probe:
        text += _PROBE.format()
    else:
        text += _FINAL.format(
            fill=tcl_list(settings.fill), drc=tcl_word(drc),
            passes=f"-droute_end_iter {settings.max_passes}" if settings.max_passes > 0 else "",
            max_retries=settings.max_retries, antenna_cell=tcl_word(settings.antenna_cell),
            antenna_passes=settings.antenna_passes, antenna_margin=settings.antenna_margin,
            reserved="{" + " ".join("{" + " ".join(microns(value) for value in box) + "}" for box in reserved) + "}",
            out_db=tcl_word((out_dir / f"{name}.odb").resolve()), out_def=tcl_word((out_dir / f"{name}.def").resolve()),
            out_verilog=tcl_word((out_dir / f"{name}.v").resolve()))
    script.write_text(text)

    log = out_dir / f"{name}.route.log"
    began = time.monotonic()
    what = "the global route probe" if probe else "the routing session"
    reply = _run_session(script, log, settings, timeout, out_dir, what, openroad)
    lengths = {net: (float(guide), float(spread)) for net, (guide, spread) in reply.get("lengths", {}).items()}
    boxes = {net: tuple(float(value) for value in box) for net, box in reply.get("boxes", {}).items()}
    if probe:
        return RouteResult(db=None, verilog=None, def_file=None, markers=0, retries=0, retried_nets=[],
                           touched_nets=reply["touched_nets"], antenna_nets=0, antenna_after=0, routed=False,
                           placement_error="", times=reply["times"], seconds=time.monotonic() - began, log=log,
                           usage_regions=usage_regions, lengths=lengths, boxes=boxes)
    return RouteResult(db=out_dir / f"{name}.odb", verilog=out_dir / f"{name}.v", def_file=out_dir / f"{name}.def",
                       markers=reply["markers"], retries=reply["retries"], retried_nets=reply["retried_nets"],
                       touched_nets=reply["touched_nets"], antenna_nets=reply["antenna_nets"],
                       antenna_after=reply["antenna_after"], routed=reply["routed"], placement_error=reply["placement_error"],
                       times=reply["times"], seconds=time.monotonic() - began, log=log, usage_regions=usage_regions,
                       lengths=lengths, boxes=boxes, drc=drc)


def marker_nets(report) -> list[str]:
    """The nets that the detailed router's report names among its markers' sources."""
    found = []
    path = Path(report)
    if not path.exists():
        return found
    for line in path.read_text(errors="replace").splitlines():
        line = line.strip()
        if not line.startswith("srcs:"):
            continue
        for word in line[len("srcs:"):].split():
            # sources are net:NAME, inst:NAME, obs: and the like, or bare net names in older reports
            if word.startswith("net:"):
                name = word[len("net:"):]
            elif ":" in word:
                continue
            else:
                name = word
            if name and name not in found:
                found.append(name)
    return found
