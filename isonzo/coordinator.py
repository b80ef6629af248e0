"""Repair rounds: timing, planning, transactions and their judgement, the area
budget, rerouting, extraction and the returned round."""

from __future__ import annotations

import copy
import json
import math
import re
import shutil
import subprocess
import sys
import time as clock
from contextlib import contextmanager
from dataclasses import dataclass, field, fields
from functools import cached_property
from pathlib import Path

from . import decisions, liberty, wiremap
from .changes import ChangeList, ChangeListError, check_start, read_changes, sha256_file, tcl_list, tcl_word
from .config import name_pattern
from .electrical import CellLibrary, ElectricalRepair, Fix, sta_name
from .estimate import estimate_gap, fit_wire
from .extract import ExtractionError, extract_config
from .holdfix import Failure, HoldRepair
from .model import InputError, PlanError, Rect
from .report import (AreaFigures, CellCounts, DontTouchRecord, Report, RoundRecord, ViewFigures, ViewReport,
                     Violation, write_report)
from .room import Floor, channels_between
from .changes import parse_retry, parse_undo, retry_line, undo_line, with_decisions
from .detour import along, caused, forcing_cells, reserved_sites, retry_box, round_edits, start_lengths, undo_for
from .route import (NetList, RouteError, RouteSettings, find_detours, marker_nets, model_usage, net_list, route_round,
                    wire_usage)
from .server import TCL, CommandError, ServerError, ViewPool, spef_index, view_servers
from .setupfix import ENDPOINTS_PER_VIEW, CriticalStep, SetupRepair
from .steiner import ObstacleGrid
from .treefix import TreeStep
from .validate import low_limits

EXIT_OK = 0
EXIT_STEP_FAILED = 1

# fixes judged together; a rejected batch is split in halves
BATCH = 8
ELECTRICAL_PASSES = 2
HOLD_PASSES = 3
# the stop rule's setup gain, as a share of the start's slow TNS
STOP_GAIN = 0.01
# a round after this one starts only while fixable electrical or hold misses are left
FREE_ROUNDS = 2
GUARD_DETAIL = "the runaway guard stopped the step before the {} was reached"
# Electrical, clock and hold fixes may cost slow setup TNS while no view's WNS gets worse: each fix up to this
# share of the start's slow TNS, and a round's fixes together up to the second share. The setup repair that
# follows works against the loss.
TNS_SPEND_PER_FIX = 0.01
TNS_SPEND_PER_ROUND = 0.10
SPENDING = ("electrical", "clock", "hold")
# least gain that counts as progress (ns)
IMPROVEMENT_NS = 1e-4
# A pin on a net that a trial changes may grow by this share of its slew or load without counting as grown.
GUARD_GROWTH = 0.005
# a trial refused for its wires gives this reason
CROWDED = "crowded_channel"
# physical-only classes that the area budget leaves out; antenna diodes are counted
UNCOUNTED = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "PAD", "COVER", "RING")

_EXPORT = r"""
source {server}
source {eco}
read_db {db}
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
isonzo::reply 1 1
"""


def _say(text: str) -> None:
    print(f"isonzo: {text}", file=sys.stderr, flush=True)


# Timing state of a view

@dataclass
class ViewState:
    summary: dict
    electrical: dict          # (kind, pin) -> record
    hold: dict                # endpoint -> hold slack below zero

    @classmethod
    def parse(cls, result: dict) -> "ViewState":
        electrical = {(item["kind"], item["pin"]): item for item in result["electrical"]}
        hold = {item["pin"]: float(item["slack"]) for item in result["hold"]}
        return cls(result["summary"], electrical, hold)

    def electrical_violations(self) -> dict:
        return {key: record for key, record in self.electrical.items() if not record.get("near")}

    def hold_violations(self) -> dict:
        return {pin: slack for pin, slack in self.hold.items() if slack < 0}

    def figures(self) -> ViewFigures:
        summary = self.summary
        return ViewFigures(**{name: (int(summary[name]) if name.endswith(("count", "slew", "capacitance", "fanout"))
                                     else float(summary[name] or 0.0))
                              for name in ViewFigures.__dataclass_fields__})


def judge(pool: ViewPool, hold_limit: float = 0.0, fraction: float | None = None) -> dict[str, ViewState]:
    """Every view's figures, electrical violations and the endpoints whose hold
    slack lies below hold_limit. With fraction, pins above that share of their
    slew or load limit come too, marked near."""
    if fraction is None:
        command = f"isonzo::judge {hold_limit!r}"
    else:
        command = f"isonzo::judge_near {hold_limit!r} {fraction!r}"
    results = pool.call_all(command, timeout=3600)
    return {name: ViewState.parse(result) for name, result in results.items()}


def disjoint_batches(fixes: list, size: int) -> list[list]:
    """Fixes in batches of at most size, in their order, no two of a batch on one net: each fix estimates the nets
    that it edits as it leaves them, so two cells on one net in one transaction contradict each other (two delay
    cells in front of two pins of one net, on the full pktbuf)."""
    batches: list[tuple[list, set]] = []
    for fix in fixes:
        nets = set(fix.nets)
        for batch, used in batches:
            if len(batch) < size and not nets & used:
                batch.append(fix)
                used.update(nets)
                break
        else:
            batches.append(([fix], nets))
    return [batch for batch, _ in batches]


def start_pool(config, db, spefs, folder, openroad) -> ViewPool:
    pool = ViewPool(view_servers(config, folder, spef=spefs, db=db, openroad=openroad))
    try:
        pool.start()
        pool.call_all(f"source {tcl_word(TCL / 'repair.tcl')}")
    except BaseException:
        pool.stop()
        raise
    return pool


def plain_name(name: str) -> str:
    return re.sub(r"\\(.)", r"\1", name)


def round_detours(config, route, forcing=None) -> list[dict]:
    """The detours of a routing session's global route, as the decisions log and the report give them. forcing
    gives a net's forcing cells, where the wire map of the round is at hand."""
    found = []
    start = getattr(route, "start", {})
    for item in find_detours(route.lengths, config.route.detour_ratio, config.route.detour_min_um):
        length = start.get(item.net)
        record = {"net": item.net, "guide_um": round(item.guide_um, 3), "spread_um": round(item.spread_um, 3),
                  "start_um": None if length is None else round(length, 3),
                  "caused": bool(caused([item], start, config.route.detour_min_um))}
        record["forcing"] = forcing(item.net, route) if forcing is not None else []
        found.append(record)
    return found


def undo_within_rounding(message: str) -> bool:
    """True when every load that an undo reports as changed agrees with its value
    before to a part in a million."""
    pairs = re.findall(r"\(([-\d.eE+]+) F before, ([-\d.eE+]+) F after\)", message)
    lines = [line for line in message.splitlines() if line.strip()]
    if not pairs or any("the undo left other loads" not in line for line in lines):
        return False
    return all(abs(float(a) - float(b)) <= 1e-6 * max(abs(float(a)), abs(float(b)), 1e-18) for a, b in pairs)


def stop_quietly(pool):
    if pool is None:
        return
    try:
        pool.stop()
    except Exception as error:
        _say(f"stopping the view servers: {error}")


def macro_limit_pins(config) -> set[tuple[str, str, str]]:
    """(master, pin, kind) of macro pins whose Liberty limit lies below their own
    tables. Validation has already refused such limits on any other cell."""
    libraries = liberty.load_corners(config)
    kinds = {"max_capacitance": "max_capacitance", "max_transition": "max_slew"}
    return {(item.master, item.pin, kinds[item.kind])
            for item in low_limits(libraries, macro_pins=config.macro_pin.pins) if item.macro}


def cell_area(counts: dict, masters: dict) -> float:
    total = 0.0
    for name, count in counts.items():
        info = masters.get(name)
        if info is None or info.get("block") or str(info.get("type", "")).startswith(UNCOUNTED):
            continue
        total += count * float(info["width"]) * float(info["height"])
    return total


def export(db, out_def, out_verilog, openroad, folder):
    script = Path(folder) / "export.tcl"
    script.write_text(_EXPORT.format(server=tcl_word(TCL / "server.tcl"), eco=tcl_word(TCL / "eco.tcl"),
                                     db=tcl_word(Path(db).resolve()), out_def=tcl_word(Path(out_def).resolve()),
                                     out_verilog=tcl_word(Path(out_verilog).resolve())))
    done = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", str(script)], stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, timeout=3600)
    log = Path(folder) / "export.log"
    log.write_bytes(done.stdout)
    if done.returncode != 0:
        raise RouteError(f"writing {out_def} and {out_verilog} failed; see {log}")


def wire_change(fix: Fix) -> tuple[list[str], dict]:
    """The nets whose wires a fix destroys (every net that it touches but those whose extracted parasitics it
    keeps) and its planned wires by database net name."""
    kept = set(fix.restore)
    destroyed = [net for net in fix.nets if sta_name(net) not in kept]
    names = {sta_name(net): net for net in fix.nets}
    planned = {names.get(estimate.net, estimate.net): wiremap.estimate_segments(estimate)
               for estimate in fix.estimates}
    return destroyed, planned


def finish_round(config, start_db, lines, folder, number, openroad, decide=None, threads=None) -> tuple:
    """The round's routing step and extraction, shared by a run and its replay. A run passes decide, the
    RoutingDecisions that retry and undo; a replay routes with the lines as they stand, on the change list's
    thread count."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    settings = RouteSettings.from_config(config, threads)
    began = clock.monotonic()
    wires = folder / "wires.json"
    if not wires.exists():
        wire_usage(start_db, folder / f"round{number}.measure.tcl", settings, openroad, wires=wires)
    result = RoutingStep(config, start_db, folder, number, openroad, settings, wires).run(list(lines), decide)
    routed = clock.monotonic() - began
    began = clock.monotonic()
    spefs, _ = extract_config(config, result.db, folder / "spef", openroad=openroad)
    extracted = clock.monotonic() - began
    return result, spefs, {"route": routed, "extract": extracted}


# check passes of the global route after the detour undos
CHECK_PASSES = 2


class RoutingStep:
    """The sessions of one round's routing step: the net list, the probes of the run and the final session."""

    def __init__(self, config, start_db, folder, number, openroad, settings, wires):
        self.config = config
        self.start_db = start_db
        self.folder = folder
        self.name = f"round{number}"
        self.openroad = openroad
        self.settings = settings
        self.wires = wires
        self.sessions = 0
        data = json.loads(Path(wires).read_text())
        names = [layer["name"] for layer in data["layers"]]
        self.start = start_lengths({net: [(*line[:4], names[line[4]]) for line in lines]
                                    for net, lines in data["nets"].items()})

    def caused(self, found):
        return caused(found, self.start, self.config.route.detour_min_um)

    def nets(self, lines) -> NetList:
        self.sessions += 1
        return net_list(self.start_db, lines, self.folder, self.settings, name=f"{self.name}.nets{self.sessions}",
                        openroad=self.openroad)

    def usage(self, lines, nets: NetList) -> Path:
        path = self.folder / f"{self.name}.usage{self.sessions}.tcl"
        eased = [parse_retry(line).box for line in lines if line.startswith("isonzo::retry ")]
        model_usage(self.wires, nets.destroyed, eased, self.settings, path)
        return path

    def probe(self, lines, nets, usage, label):
        return route_round(self.start_db, lines, self.folder, self.settings, name=f"{self.name}.{label}",
                           openroad=self.openroad, usage=usage, probe=True)

    def final(self, lines, nets, usage):
        edits = round_edits(lines)
        undone = [parse_undo(line) for line in lines if line.startswith("isonzo::undo ")]
        reserved = reserved_sites(edits, undone, nets.masters, nets.origins)
        return route_round(self.start_db, lines, self.folder, self.settings, name=self.name, openroad=self.openroad,
                           usage=usage, reserved=reserved)

    def run(self, lines, decide=None):
        nets = self.nets(lines)
        usage = self.usage(lines, nets)
        retry_records, undo_records = [], []
        if decide is not None:
            first = self.probe(lines, nets, usage, "pass1")
            found = find_detours(first.lengths, self.config.route.detour_ratio, self.config.route.detour_min_um)
            mine = self.caused(found)
            _say(f"{self.name}: {len(found)} detours in the first global route among {len(first.lengths)} nets, "
                 f"{len(mine)} of them caused by the round")
            retries = decide.retries(mine, first, nets, self.wires) if mine else []
            if retries:
                lines = decide.record(lines, [line for line, _ in retries])
                nets = self.nets(lines)
                usage = self.usage(lines, nets)
                second = self.probe(lines, nets, usage, "pass2")
                for _line, record in retries:
                    after = second.lengths.get(record["net"])
                    record["after_um"] = round(after[0], 3) if after else None
                    decide.log("retry", record)
                retry_records = [record for _, record in retries]
                again = self.caused(find_detours(second.lengths, self.config.route.detour_ratio,
                                                 self.config.route.detour_min_um))
                _say(f"{self.name}: {len(again)} caused detours after {len(retries)} retries")
                probe = second
                # An undo changes the set of nets that the global router lays, so a net that the retries had
                # brought back may detour again. Each undo is followed by a check pass, up to CHECK_PASSES of them,
                # so that the final session's global route is the last check pass's.
                for check in range(CHECK_PASSES):
                    undo_lines, records = decide.undos([(item.net, item) for item in again], lines, nets, "detour",
                                                       probe)
                    if not undo_lines:
                        break
                    lines = decide.record(lines, undo_lines)
                    undo_records += records
                    nets = self.nets(lines)
                    usage = self.usage(lines, nets)
                    probe = self.probe(lines, nets, usage, f"check{check + 1}")
                    again = self.caused(find_detours(probe.lengths, self.config.route.detour_ratio,
                                                     self.config.route.detour_min_um))
                    _say(f"{self.name}: {len(again)} caused detours after {len(undo_records)} undos")
        result = self.final(lines, nets, usage)
        if decide is not None and result.markers:
            touched = set(nets.touched)
            marked = [(net, None) for net in marker_nets(result.drc) if net in touched]
            undo_lines, records = decide.undos(marked, lines, nets, "markers", None)
            if undo_lines:
                _say(f"{self.name}: {result.markers} router markers; {len(records)} nets undone and routed again")
                lines = decide.record(lines, undo_lines)
                undo_records += records
                nets = self.nets(lines)
                usage = self.usage(lines, nets)
                result = self.final(lines, nets, usage)
        result.retry_records = retry_records
        result.undo_records = undo_records
        result.rerouted_nets = len(nets.destroyed)
        result.undone = sorted(parse_undo(line) for line in lines if line.startswith("isonzo::undo "))
        result.lines = lines
        result.start = {net: self.start.get(net) for net in result.lengths if net in self.start}
        return result


class RoutingDecisions:
    """The run's side of the routing step: retries and undone edits, each written to the change list and the
    decisions log as it is decided."""

    def __init__(self, run: "RepairRun", number: int):
        self.run = run
        self.number = number
        self.config = run.config
        self.map = getattr(run.context, "wires", None)
        # every edit of the round by number, with its transaction and fix, in change-list order
        self.transactions: dict[int, int] = {}
        self.fixes: dict[int, Fix] = {}
        self.fix_numbers: dict[int, int] = {}
        index = 0
        number = 0
        for serial, transaction in enumerate(run.round_transactions, 1):
            for fix in transaction:
                number += 1
                for line in fix.lines:
                    if line.startswith("isonzo::remove_fill "):
                        continue
                    index += 1
                    self.transactions[index] = serial
                    self.fixes[index] = fix
                    self.fix_numbers[index] = number

    def record(self, lines, new):
        self.run.changes.add_decisions(self.number, new)
        return with_decisions(lines, new)

    def log(self, tag, record):
        self.run.write_decision(tag, record)

    def cells(self, net, probe) -> list[tuple]:
        box = probe.boxes.get(net)
        if box is None or self.map is None:
            return []
        return forcing_cells(self.map.use, self.map.room, self.map.cell, box, self.map.limit)

    def forcing(self, net, probe) -> list[dict]:
        found = []
        for row, column, direction, ratio in self.cells(net, probe):
            box = self.map.box(row, column)
            found.append({"box": [round(box.x0, 3), round(box.y0, 3), round(box.x1, 3), round(box.y1, 3)],
                          "direction": direction, "ratio": round(ratio, 3)})
        return found

    def retries(self, found, probe, nets, wires) -> list[tuple[str, dict]]:
        data = json.loads(Path(wires).read_text())
        directions = [layer["direction"] for layer in data["layers"]]
        by_net = {net: [(*line[:4], directions[line[4]]) for line in lines] for net, lines in data["nets"].items()}
        excluded = set(nets.fixed) | set(nets.destroyed)
        made = []
        for item in found:
            box = probe.boxes.get(item.net)
            if box is None:
                continue
            taken = along(by_net, self.cells(item.net, probe), data["cell_um"], excluded)
            area = retry_box(box, data["cell_um"], data["die"])
            record = {"net": item.net, "guide_um": round(item.guide_um, 3), "spread_um": round(item.spread_um, 3),
                      "box": [round(value, 3) for value in area], "forcing": self.forcing(item.net, probe),
                      "nets": taken}
            made.append((retry_line(item.net, area, taken), record))
        return made

    def undos(self, candidates, lines, nets, cause, probe) -> tuple[list[str], list[dict]]:
        edits = round_edits(lines, self.transactions, nets.edit_nets, self.fix_numbers)
        if any(edit.index not in self.fixes for edit in edits) or len(edits) != len(self.fixes):
            raise RouteError(f"round {self.number}: the change list holds {len(edits)} edits and the kept fixes "
                             f"{len(self.fixes)}, so no edit can be undone by number")
        done = {parse_undo(line) for line in lines if line.startswith("isonzo::undo ")}
        new_lines, records = [], []
        for net, item in candidates:
            taken = undo_for(edits, net)
            if taken is None:
                continue
            fresh = [index for index in taken if index not in done]
            if not fresh:
                continue
            done.update(fresh)
            targets = list(dict.fromkeys(f"{self.fixes[index].kind} {self.fixes[index].target}" for index in fresh))
            record = {"net": net, "cause": cause, "edits": fresh, "targets": targets,
                      "guide_um": round(item.guide_um, 3) if item is not None else None,
                      "spread_um": round(item.spread_um, 3) if item is not None else None,
                      "forcing": self.forcing(net, probe) if probe is not None else [],
                      "reserved": [[round(value, 3) for value in box]
                                   for box in reserved_sites(edits, fresh, nets.masters, nets.origins)]}
            self.log("undo", record)
            records.append(record)
            new_lines += [undo_line(index) for index in fresh]
        return new_lines, records

    def undone_fixes(self, edits) -> list[Fix]:
        fixes = []
        for index in edits:
            fix = self.fixes.get(index)
            if fix is not None and all(fix is not other for other in fixes):
                fixes.append(fix)
        return fixes


# Everything a round's planners share

class Context:
    wires: wiremap.WireMap | None = None
    usage: Path | None = None

    def __init__(self, run: "Run", pool: ViewPool, number: int, guard):
        config = run.config
        self.run = run
        self.config = config
        self.pool = pool
        self.round = number
        self.library: CellLibrary = run.library
        self.guard = guard
        self.corners = [corner.name for corner in config.corners]
        self.view_corner = {view.name: view.corner.name for view in config.views}
        self.slow_views = [view.name for view in config.views if view.corner.role == "slow"]
        self.fast_views = [view.name for view in config.views if view.corner.role == "fast"]
        self.slow_corner = config.corners_with_role("slow")[0].name
        self.first_view = config.views[0].name
        self.next_index = 1
        self._serial = 0
        self._dont_touch_instances: dict[str, bool] = {}
        self._dont_touch_nets: dict[str, bool] = {}
        server = pool.servers[self.first_view]

        floor = server.query("isonzo::floor", timeout=3600)
        macros = []
        obstacles = []
        for macro in floor["macros"]:
            box = Rect(*macro["box"])
            macros.append(box)
            obstacles.append(Rect(*macro["halo"]) if macro.get("halo") else box)
        obstacles += [Rect(*box) for box in floor["blockages"]]
        crowded = channels_between(macros, config.room.crowded_channel_um)
        self.floor = Floor(floor["rows"], floor["placed"], obstacles, crowded, radius=config.room.search_radius_um)
        die = Rect(*floor["die"])
        pitch = max(5.0, max(die.width, die.height) / 200)
        self.die, self.grid_pitch = die, pitch
        self.grid = ObstacleGrid(die, pitch, obstacles, crowded) if obstacles else None

        # The round's routed wires, measured once: the wire map judges the trials' new wires, and the routing
        # session after the round takes the same measurement as its region adjustments.
        folder = run.out / f"round{number}"
        folder.mkdir(parents=True, exist_ok=True)
        self.usage = folder / f"round{number}.usage.tcl"
        # isonzo plan works on the start and keeps no rounds
        rounds = getattr(run, "rounds", None)
        measured = rounds[-1].db if rounds else run.start_db
        wire_usage(measured, self.usage, RouteSettings.from_config(config), run.openroad, wires=folder / "wires.json")
        self.wires = wiremap.load(folder / "wires.json", config.route.layer_adjustments, config.room.congestion_limit)
        _say(f"round {number}: wire map with {self.wires.over_limit('H')} horizontal and "
             f"{self.wires.over_limit('V')} vertical gcells above the limit")

        self.wire, self.wire_detail = fit_wire(server, run.spefs, {corner: spef_index(path)
                                                                  for corner, path in run.spefs.items()})
        periods = [clock_item["period"] for result in pool.call_all("isonzo::clocks").values()
                   for clock_item in result if not clock_item["virtual"] and clock_item["period"]]
        self.period = min(periods) if periods else 10.0
        self.fanout_limit = run.fanout_limit
        buffers = [name for name in config.cells.buffers if self.library.usable(name)]
        # An input port's driver is taken as a middle-sized buffer of the list, since the
        # SDC's driving cell is not read back from the timer.
        self.port_driver = self.library.model(buffers[len(buffers) // 2]) if buffers else {}
        self.electrical = ElectricalRepair(self)

    def serial(self) -> int:
        self._serial += 1
        return self._serial

    @contextmanager
    def avoiding(self, boxes: list[Rect]):
        """Plans inside the block treat boxes as obstacles to sites and to routed estimates."""
        grid = self.grid
        self.grid = grid.with_obstacles(boxes) if grid is not None else ObstacleGrid(self.die, self.grid_pitch, boxes)
        try:
            with self.floor.barring(boxes):
                yield
        finally:
            self.grid = grid

    def new_name(self) -> str:
        name = f"isonzo_{self.round}_{self.next_index}"
        self.next_index += 1
        return name

    @staticmethod
    def new_net_name(name: str) -> str:
        return "isonzo_net_" + name[len("isonzo_"):]

    def instance(self, name: str) -> dict | None:
        return self.pool.servers[self.first_view].query("isonzo::insts", [name]).get(name)

    def instance_nets(self, name: str) -> list[str]:
        return self.pool.servers[self.first_view].query("isonzo::inst_nets", name)

    def is_dont_touch_instance(self, name: str | None) -> bool:
        if not name:
            return False
        if name not in self._dont_touch_instances:
            info = self.instance(name)
            self._dont_touch_instances[name] = bool(info is None or info["dont_touch"])
        return self._dont_touch_instances[name]

    def is_dont_touch_net(self, name: str) -> bool:
        if name not in self._dont_touch_nets:
            found = self.pool.servers[self.first_view].query("isonzo::dont_touch_nets", [name])
            self._dont_touch_nets[name] = bool(found.get(name, True))
        return self._dont_touch_nets[name]


@dataclass
class RoundResult:
    number: int
    db: Path
    verilog: Path | None
    def_file: Path | None
    spefs: dict
    state: dict               # view -> ViewState
    markers: int = 0
    record: RoundRecord | None = None
    area: float = 0.0
    fixes: list = field(default_factory=list)
    # slow view -> {endpoint: setup slack} below zero
    setup: dict = field(default_factory=dict)


def round_bars(state: dict, start: dict, slow_views: list[str], markers: int, violations: int, area: float,
               start_area: float, noise: float, area_pct: float) -> dict[str, bool]:
    """The bars that a round meets, as the best-round rule counts them. Hold slack counts only through the
    violations, so a round's hold margin above the band never ranks it."""
    half = all(state[view].summary["setup_tns"] >= 0.5 * start[view].summary["setup_tns"] - 1e-9
               for view in slow_views)
    wns = all(state[view].summary["setup_wns"] >= start[view].summary["setup_wns"] - noise for view in slow_views)
    growth = 100.0 * (area - start_area) / start_area if start_area > 0 else 0.0
    return {"no router marker": markers == 0, "no electrical or hold violation": violations == 0,
            "slow TNS halved in every mode": half, "no slow WNS worse": wns, f"area within {area_pct:g}%": growth <= area_pct}


def setup_endpoints(pool: ViewPool, views: list[str]) -> dict[str, dict[str, float]]:
    """Every endpoint below zero setup slack in the named views."""
    found = {}
    for view in views:
        found[view] = {item["pin"]: float(item["slack"])
                       for item in pool.servers[view].query("isonzo::setup_endpoints", 0.0)}
    return found


class Run:
    # isonzo time runs no repair, so a violation left has no refusal and no later extraction to name
    repairs = False
    TIMED_ONLY = "timed only: isonzo time makes no repair"

    # the returned round and the detours of its global route by unescaped net name, set when the run finishes
    returned_round = 0
    returned_detours: dict = {}

    def __init__(self, config, out, findings, openroad="openroad"):
        self.began = clock.monotonic()
        self.config = config
        self.out = Path(out).resolve()
        self.findings = findings
        self.openroad = openroad
        # wall time past which the runaway guard stops the step under way and starts no further round
        self.deadline = self.began + config.budget.minutes * 60
        self.guard_cut: str | None = None
        self.out.mkdir(parents=True, exist_ok=True)
        self.sha = sha256_file(config.design.db)
        self.start_db = self.out / "start.odb"
        shutil.copyfile(config.design.db, self.start_db)
        if sha256_file(self.start_db) != self.sha:
            raise RuntimeError(f"the copy {self.start_db} differs from {config.design.db}")
        self.macro_pins = macro_limit_pins(config)
        self.reasons: dict[tuple[str, str], tuple[str, str]] = {}
        # setup endpoints whose worst path the setup repair planned moves on, with the rounds
        self.setup_worked: dict[str, list[int]] = {}
        self.setup_limits: list[tuple[int, str]] = []
        self.library: CellLibrary | None = None
        self.spefs: dict = {}
        self.fanout_limit = None
        self.failed_step = False
        # Endpoints this close to a hold miss, and pins above the guard's share of their slew or load limit,
        # are repaired as well, because a reroute moves them by about as much.
        self.hold_limit = config.guard.hold_ns / 2
        self.near = min(config.guard.slew_fraction, config.guard.capacitance_fraction)

    # common steps

    def start_spefs(self) -> tuple[dict, float]:
        if all(corner.spef is not None for corner in self.config.corners):
            return {corner.name: corner.spef for corner in self.config.corners}, 0.0
        began = clock.monotonic()
        spefs, _ = extract_config(self.config, self.start_db, self.out / "round0" / "spef", openroad=self.openroad)
        return spefs, clock.monotonic() - began

    def pool(self, db, spefs, number) -> ViewPool:
        pool = start_pool(self.config, db, spefs, self.out / f"round{number}" / "views", self.openroad)
        if self.library is None:
            masters = pool.servers[self.config.views[0].name].query("isonzo::masters")
            self.library = CellLibrary(self.config, masters, liberty.load_corners(self.config))
        return pool

    def area(self, pool) -> float:
        counts = pool.servers[self.config.views[0].name].query("isonzo::master_counts")
        return cell_area(counts, self.library.masters)

    def is_macro_pin(self, record: dict) -> bool:
        pin = record["pin"]
        if "/" not in pin:
            return False
        return (record.get("master", ""), pin.rsplit("/", 1)[1], record["kind"]) in self.macro_pins

    def classify(self, state: dict) -> list[Violation]:
        """Every electrical and hold violation left, with one reason each."""
        remaining = []
        for view, figures in state.items():
            for (kind, pin), record in sorted(figures.electrical_violations().items()):
                reason, detail = self.listed_dont_touch(pin, record["net"]) or self.reason_for_net(record)
                remaining.append(Violation(view, kind, pin, float(record["value"] or 0.0),
                                           float(record["limit"] or 0.0), reason, detail))
            for pin, slack in sorted(figures.hold_violations().items()):
                reason, detail = self.listed_dont_touch(pin) or self.reasons.get(("endpoint", pin),
                                                                                 ("not_converged", ""))
                if reason == "hold_setup_conflict" and not detail:
                    detail = f"hold slack {slack:.3f} ns"
                elif not detail and not self.repairs:
                    detail = f"hold slack {slack:.3f} ns; {self.TIMED_ONLY}"
                elif not detail:
                    # no repair was refused or left undone on it: the miss showed only at the extraction after
                    # the last planned round, whose estimates had it met
                    detail = (f"hold slack {slack:.3f} ns at the extraction after the last round, whose estimates "
                              f"met it; no round was left to repair it")
                remaining.append(Violation(view, "hold", pin, slack, 0.0, reason, detail))
        return remaining

    def classify_setup(self, setup: dict, last_round: int | None = None) -> list[Violation]:
        """Every slow-view setup endpoint left below zero, with one reason each. Setup
        repair is judged on TNS, so an endpoint may stay negative after its path was worked on.
        Only rounds up to last_round, the returned one, are named."""
        remaining = []
        within = (lambda number: True) if last_round is None else (lambda number: number <= last_round)
        limits = "; ".join(f"round {number}: {text}" for number, text in self.setup_limits if within(number))
        for view, endpoints in setup.items():
            for pin, slack in sorted(endpoints.items(), key=lambda item: (item[1], item[0])):
                rounds = [number for number in self.setup_worked.get(sta_name(pin), []) if within(number)]
                if rounds:
                    detail = (f"setup repair planned moves on its worst path in round {', '.join(map(str, rounds))};"
                              " no further move passed acceptance")
                else:
                    ranked = f"the worst {ENDPOINTS_PER_VIEW} endpoints of each slow view"
                    detail = f"not reached: setup repair ranks {ranked}" + (f", and stopped at {limits}" if limits else "")
                reason, detail = self.listed_dont_touch(pin) or ("not_converged", detail)
                remaining.append(Violation(view, "setup", pin, slack, 0.0, reason, detail))
        return remaining

    @cached_property
    def dont_touch_patterns(self):
        settings = getattr(getattr(self, "config", None), "dont_touch", None)
        return ([name_pattern(text) for text in getattr(settings, "cells", [])],
                [name_pattern(text) for text in getattr(settings, "nets", [])],
                set(getattr(settings, "derived_cells", [])), set(getattr(settings, "derived_nets", [])))

    def listed_dont_touch(self, pin: str, net: str | None = None) -> tuple[str, str] | None:
        """The dont_touch reason of a pin whose cell or net the run configuration lists, or validation derived
        as a buffer chain between listed objects."""
        cells, nets, derived_cells, derived_nets = self.dont_touch_patterns
        plain = re.sub(r"\\(.)", r"\1", pin)
        if "/" in plain:
            cell = plain.rsplit("/", 1)[0]
            if any(pattern.match(cell) for pattern in cells):
                return "dont_touch", f"cell {cell} is dont_touch in the run configuration"
            if cell in derived_cells:
                return "dont_touch", f"cell {cell} is dont_touch as a buffer chain between listed objects"
        if net:
            plain_net = re.sub(r"\\(.)", r"\1", net)
            if any(pattern.match(plain_net) for pattern in nets):
                return "dont_touch", f"net {plain_net} is dont_touch in the run configuration"
            if plain_net in derived_nets:
                return "dont_touch", f"net {plain_net} is dont_touch as a buffer chain between listed objects"
        return None

    def reason_for_net(self, record: dict) -> tuple[str, str]:
        if self.is_macro_pin(record):
            return "macro_pin", "the Liberty limit lies below the pin's own table"
        found = self.reasons.get(("net", record["net"]))
        if found:
            return found
        if "/" not in record["pin"]:
            return "port_constraint", "the port's SDC driver or load"
        if not self.repairs:
            return "not_converged", self.TIMED_ONLY
        detail = "shown at the extraction after the last round, whose estimates met it; no round was left to repair it"
        detour = self.returned_detours.get(plain_name(record["net"] or ""))
        if detour:
            detail += (f"; round {self.returned_round}'s global route detoured the net, with a guide of "
                       f"{detour['guide_um']:.0f} um against a pin spread of {detour['spread_um']:.0f} um")
            if detour.get("forcing"):
                first = detour["forcing"][0]
                detail += f", first forcing cell {first['box']} {first['direction']} at {first['ratio']:.2f}"
        return "not_converged", detail

    def mark_unreachable(self, pool, state):
        """Gives violations on dont_touch nets their reason before any repair."""
        nets = sorted({record["net"] for figures in state.values() for record in figures.electrical.values()
                       if record["net"]})
        if not nets:
            return
        flags = pool.servers[self.config.views[0].name].query("isonzo::dont_touch_nets", nets)
        for net, held in flags.items():
            if held:
                self.reasons[("net", net)] = ("dont_touch", f"net {net} is dont_touch")

    def fanout(self, pool, state) -> int | None:
        limits = [float(record["limit"]) for figures in state.values() for record in figures.electrical.values()
                  if record["kind"] == "max_fanout" and record["limit"] is not None]
        if limits:
            return int(min(limits))
        server = pool.servers[self.config.views[0].name]
        for name, count in server.query("isonzo::signal_nets")[:200]:
            if count >= 2:
                limit = server.query("isonzo::fanout_limit", name)
                if limit is not None:
                    return int(limit)
        return None


# The repair run

class RepairRun(Run):
    repairs = True

    def __init__(self, config, out, findings, openroad="openroad"):
        super().__init__(config, out, findings, openroad)
        self.changes = ChangeList(self.out / "changes.tcl", self.sha, config.route.threads)
        self.rounds: list[RoundResult] = []
        self.kept_estimates: dict = {}
        # a round's changed nets by database name, the endpoints of its kept hold fixes, and the lowest hold
        # slack that it saw of each endpoint in the guard band, with the view
        self.kept_db_nets: set[str] = set()
        self.hold_targeted: set[str] = set()
        self.hold_low: dict[str, tuple[float, str]] = {}
        self.loading_seen: dict = {}
        self.state: dict = {}
        self.cells_by_round: dict[int, dict] = {}
        self.used_by_round: dict[int, dict] = {}
        self.trees_by_round: dict[int, list] = {}
        self.gap: dict[str, float] = {}
        # kept setup moves of every round, which no later round reverses
        self.setup_record: dict = {}

    def execute(self) -> int:
        config = self.config
        rounds = config.budget.rounds
        began = clock.monotonic()
        self.spefs, extract_seconds = self.start_spefs()
        pool = self.pool(self.start_db, self.spefs, 0)
        state = judge(pool, self.hold_limit, self.near)
        self.mark_unreachable(pool, state)
        self.fanout_limit = self.fanout(pool, state)
        start_area = self.area(pool)
        _say(f"start: {self.summary_line(state)}; cell area {start_area:.1f} um2")
        zero = RoundResult(0, self.start_db, None, None, dict(self.spefs), state, area=start_area,
                           setup=setup_endpoints(pool, self.slow_view_names()))
        zero.record = RoundRecord(round=0, steps={"extract": extract_seconds,
                                                  "time": clock.monotonic() - began - extract_seconds})
        self.rounds.append(zero)
        self.start_area = start_area
        self.budget = config.budget.area_pct / 100 * start_area
        self.reserve = config.budget.reserve_fraction * self.budget
        self.start_tns = sum(state[view].summary["setup_tns"] for view in self.slow_view_names())

        for number in range(1, rounds + 1):
            if number > FREE_ROUNDS and self.unfixed(self.rounds[-1].state) == 0:
                _say(f"round {number} is not started: no fixable electrical or hold violation is left")
                break
            if self.guard_stops(f"round {number}"):
                break
            last = number == rounds and rounds > 1
            try:
                result, pool = self.one_round(number, pool, last)
            except (RouteError, ExtractionError, ServerError) as error:
                _say(f"round {number} failed: {error}")
                self.failed_step = True
                if self.changes.round is not None:
                    self.changes.round_end(number)
                stop_quietly(pool)
                pool = None
                break
            if result is None:
                break
            self.rounds.append(result)
            if self.guard_cut is not None or self.should_stop(result):
                break
        stop_quietly(pool)
        return self.finish()

    def slow_view_names(self) -> list[str]:
        return [view.name for view in self.config.views if view.corner.role == "slow"]

    def guard_stops(self, step: str) -> bool:
        """True once the run's wall time has passed the runaway guard. The first step that the guard finds
        under way is kept for the report, and every later step stops as well."""
        if self.guard_cut is None and clock.monotonic() > self.deadline:
            self.guard_cut = step
            _say(f"runaway guard: the run passed {self.config.budget.minutes:g} minutes in {step}, which stops "
                 f"there; the result is not reproducible")
        return self.guard_cut is not None

    def summary_line(self, state) -> str:
        parts = []
        for view, figures in state.items():
            summary = figures.summary
            parts.append(f"{view} slew {summary['max_slew']} cap {summary['max_capacitance']} fanout "
                         f"{summary['max_fanout']} hold {summary['hold_count']} setup {summary['setup_wns']:.3f}/"
                         f"{summary['setup_tns']:.2f}")
        return "; ".join(parts)

    # one round

    def one_round(self, number, pool, last):
        config = self.config
        steps = {}
        began = clock.monotonic()
        guard = copy.copy(config.guard)
        if last and self.gap:
            # The last round plans with the guard bands widened by the gap that the
            # round before showed between its estimates and the extraction.
            worst = max(self.gap.values())
            if worst > 1.0:
                guard.slew_fraction = max(0.6, guard.slew_fraction / worst)
                guard.capacitance_fraction = max(0.6, guard.capacitance_fraction / worst)
                _say(f"round {number}: guard bands widened by {worst:.2f}")
        context = Context(self, pool, number, guard)
        self.context = context
        self.last_round = last
        self.kept_estimates = {}
        self.kept_nets = set()
        self.kept_db_nets = set()
        self.hold_targeted = set()
        self.hold_low = {}
        self.loading_seen = {}
        self.state = self.rounds[-1].state
        steps["prepare"] = clock.monotonic() - began
        _say(f"round {number}: wire fit {context.wire_detail}")

        self.round_cells = {}
        self.round_used = {}
        self.round_tns_spent = 0.0
        self.round_trees = []
        self.round_fixes = []
        self.round_transactions = []
        self.electrical = context.electrical
        self.hold = HoldRepair(context)
        self.setup = SetupRepair(context, self.setup_record)
        used_before = sum(self.area_used_total().values())
        # the whole budget in the last round, less the reserve in the others
        self.round_limit = self.budget - used_before - (0.0 if last or config.budget.rounds == 1 else self.reserve)

        (self.out / f"round{number}").mkdir(parents=True, exist_ok=True)
        (self.out / f"round{number}" / "decisions.log").write_text(
            decisions.line("views", decisions.views_record(getattr(config, "views", []))))
        self.changes.round_begin(number)
        # the lowest hold slack of every endpoint in the guard band before any edit of the round
        self.observe_hold_band()
        repairs = [("electrical", self.electrical_step), ("hold", self.hold_step)]
        if not last:
            repairs.append(("setup", self.setup_step))
        for name, repair in repairs:
            step = clock.monotonic()
            try:
                repair()
            except CommandError as error:
                # A refused query leaves the servers healthy, so the round goes on with the next repair.
                _say(f"round {number}: {name} repair stopped: {str(error).splitlines()[0]}")
            steps[name] = clock.monotonic() - step
        if not last:
            # the repair names pins as the database does, and the endpoint list as the timer does
            for pin in self.setup.worked:
                self.setup_worked.setdefault(sta_name(pin), []).append(number)
            if self.setup.passed_over:
                _say(f"round {number}: setup repair passed over {self.setup.passed_over} moves whose endpoints "
                     f"already met setup")
        self.changes.round_end(number)
        self.cells_by_round[number] = self.round_cells
        self.used_by_round[number] = self.round_used
        self.trees_by_round[number] = self.round_trees
        lines = read_changes(self.changes.path).rounds[number]
        edits = sum(fix.added + fix.resized + fix.removed for fix in self.round_fixes)
        _say(f"round {number}: {len(self.round_fixes)} fixes kept, {len(lines)} change-list lines, "
             f"{self.summary_line(self.state)}")
        pool.stop()

        if not lines:
            _say(f"round {number}: no edit kept, so nothing is rerouted")
            self.changes.cut_after_round(number - 1)
            return None, None

        previous = self.rounds[-1]
        folder = self.out / f"round{number}"
        decide = RoutingDecisions(self, number)
        route, spefs, times = finish_round(config, previous.db, ["isonzo::round_begin %d" % number] + lines
                                           + ["isonzo::round_end %d" % number], folder, number, self.openroad,
                                           decide=decide)
        steps.update(times)
        _say(f"round {number}: routed in {times['route']:.0f} s with {route.markers} markers, extracted in "
             f"{times['extract']:.0f} s")
        undone = decide.undone_fixes(getattr(route, "undone", []))
        if undone:
            self.drop_undone(undone, getattr(route, "undo_records", []))
            edits = sum(fix.added + fix.resized + fix.removed for fix in self.round_fixes)
        detours = round_detours(config, route, decide.forcing)
        for detour in detours:
            self.write_decision("detour", detour)
        planned = {name: sum(edge[2] for edge in estimate.edges) for name, estimate in self.kept_estimates.items()}
        lengths = {net: [round(guide, 3), round(spread, 3), getattr(route, "start", {}).get(net),
                         round(planned[sta_name(net)], 3) if sta_name(net) in planned else None]
                   for net, (guide, spread) in sorted(route.lengths.items())}
        (folder / "lengths.json").write_text(json.dumps(lengths, indent=0) + "\n")
        worst = (f", the worst {detours[0]['net']} with a guide of {detours[0]['guide_um']:.0f} um against a pin "
                 f"spread of {detours[0]['spread_um']:.0f} um" if detours else "")
        _say(f"round {number}: {len(detours)} detours among {len(route.lengths)} rerouted nets{worst}")
        if route.markers:
            self.failed_step = True
        self.gap = estimate_gap(self.kept_estimates, context.wire, spefs)
        step = clock.monotonic()
        self.spefs = spefs
        pool = self.pool(route.db, spefs, number + 1)
        try:
            state = judge(pool, self.hold_limit, self.near)
            area = self.area(pool)
            setup = setup_endpoints(pool, self.slow_view_names())
        except BaseException:
            stop_quietly(pool)
            raise
        steps["time"] = clock.monotonic() - step
        steps["total"] = clock.monotonic() - began
        position = {"round": number, "db": str(route.db), "spefs": {k: str(v) for k, v in spefs.items()},
                    "changes_rounds": list(self.changes.rounds_closed), "markers": route.markers,
                    "estimate_gap": self.gap}
        (folder / "position.json").write_text(json.dumps(position, indent=2) + "\n")
        record = RoundRecord(round=number, steps={key: round(value, 1) for key, value in steps.items()},
                             edits=edits, router_markers=route.markers, detours=detours,
                             retries=list(getattr(route, "retry_records", [])),
                             undos=list(getattr(route, "undo_records", [])),
                             rerouted_nets=getattr(route, "rerouted_nets", 0))
        _say(f"round {number}: after extraction {self.summary_line(state)}; cell area {area:.1f} um2")
        return RoundResult(number, route.db, route.verilog, route.def_file, spefs, state, route.markers, record,
                           area, list(self.round_fixes), setup), pool

    def drop_undone(self, undone: list[Fix], records: list[dict]) -> None:
        """Takes the fixes that the routing step undid out of the round's counts, and gives the misses that they
        were kept for the reason crowded_channel."""
        gone = {id(fix) for fix in undone}
        self.round_fixes = [fix for fix in self.round_fixes if id(fix) not in gone]
        self.round_trees = [tree for tree in self.round_trees if all(tree is not fix.tree for fix in undone)]
        self.trees_by_round[self.context.round] = self.round_trees
        for fix in undone:
            counts = self.round_cells.get(fix.kind)
            if counts is not None:
                counts["added"] -= fix.added
                counts["resized"] -= fix.resized
                counts["removed"] -= fix.removed
            self.round_used[fix.kind] = self.round_used.get(fix.kind, 0.0) - fix.area
            for estimate in fix.estimates:
                self.kept_estimates.pop(estimate.net, None)
        for record in records:
            first = record["forcing"][0] if record["forcing"] else None
            where = (f", first forcing cell {first['box']} {first['direction']} at {first['ratio']:.2f}" if first
                     else "")
            lengths = (f" with a guide of {record['guide_um']:.0f} um against a pin spread of "
                       f"{record['spread_um']:.0f} um" if record["guide_um"] is not None else " with router markers")
            detail = (f"round {self.context.round}'s routing step undid edits {record['edits']} because net "
                      f"{record['net']} stayed a detour{lengths}{where}" if record["cause"] == "detour" else
                      f"round {self.context.round}'s routing step undid edits {record['edits']} because net "
                      f"{record['net']} held router markers")
            for fix in undone:
                if f"{fix.kind} {fix.target}" not in record["targets"]:
                    continue
                for net in [fix.target] + [sta_name(net) for net in fix.nets]:
                    self.remember(("net", net), "crowded_channel", detail)
                for endpoint in fix.endpoints:
                    self.remember(("endpoint", endpoint), "crowded_channel", detail)

    def area_used_total(self) -> dict:
        total = {}
        for used in list(self.used_by_round.values()) + [getattr(self, "round_used", {})]:
            for kind, value in used.items():
                total[kind] = total.get(kind, 0.0) + value
        return total

    def room_left(self) -> float:
        # fixes planned into the batch not yet judged hold their area too, so that a batch cannot overrun it
        waiting = sum(fix.area for fix, _ in getattr(self, "planned", []))
        return self.round_limit - sum(self.round_used.values()) - waiting

    # transactions

    def apply(self, fix: Fix):
        pool = self.context.pool
        for line in fix.lines:
            pool.call_all(line)

    def annotate(self, fixes: list[Fix]):
        pool = self.context.pool
        restore = list(dict.fromkeys(name for fix in fixes for name in fix.restore))
        if restore:
            for name, server in pool.servers.items():
                store = pool.stores.get(name)
                if store is None:
                    continue
                for text in store.restore(restore):
                    server.annotate(text)
        estimates = {}
        for fix in fixes:
            for estimate in fix.estimates:
                estimates[estimate.net] = estimate
        if estimates:
            pool.annotate(list(estimates.values()), self.context.wire)

    def attempt(self, fixes: list[Fix], purpose: str, view: str | None = None) -> tuple[bool, str]:
        """Applies fixes as one transaction on every server, judges them in every
        view and keeps or undoes them. An electrical fix that opens hold misses
        gets the hold cells they need in the same transaction, and is judged with
        them."""
        pool = self.context.pool
        before = self.state
        companions: list[Fix] = []
        companion_nets: list[str] = []
        companion_before: dict = {}
        opened: list[str] = []
        # pins near their limits matter only to electrical fixes, and cost time to list
        near = self.near if purpose in ("electrical", "clock") else None
        keys: list[str] = []
        crowded = self.wire_room(fixes, keys)
        if crowded:
            self.log_decision(fixes, [], False, [crowded])
            return False, crowded
        watched = list(dict.fromkeys(net for fix in fixes for net in fix.nets))
        loading_before = self.first_seen(self.loading(watched))
        pool.begin()
        try:
            for fix in fixes:
                self.apply(fix)
            self.annotate(fixes)
            after = judge(pool, self.hold_limit, near)
            ok, problems, new_hold = self.verdict(before, after, fixes, purpose, view)
            # a critical tree's earlier arrivals may open hold misses behind its selects
            if not ok and new_hold and purpose in ("electrical", "clock", "hold", "critical") \
                    and all(problem.startswith("hold") for problem in problems):
                failures = [Failure(pin, min(after[name].hold.get(pin, math.inf) for name in after),
                                    min(after, key=lambda name: after[name].hold.get(pin, math.inf)), 0.0)
                            for pin in sorted(new_hold)]
                for failure in failures:
                    failure.need = self.context.guard.hold_ns - failure.slack
                opened = [problem for problem in problems if problem.startswith("hold")]
                companions, conflicts = self.hold.plan(failures)
                crowded = ""
                if companions and not conflicts and sum(fix.area for fix in companions) <= self.room_left() \
                        and not (crowded := self.wire_room(companions, keys)):
                    # the companions' nets as they stand before the companions go in
                    companion_nets = list(dict.fromkeys(net for fix in companions for net in fix.nets))
                    # read inside the transaction, so not recorded as the round's first sight
                    companion_before = self.first_seen(self.loading([net for net in companion_nets
                                                                     if net not in watched]), record=False)
                    for fix in companions:
                        self.apply(fix)
                    self.annotate(companions)
                    after = judge(pool, self.hold_limit, near)
                    ok, problems, new_hold = self.verdict(before, after, fixes, purpose, view)
                elif conflicts:
                    problems.append(f"hold cells for the opened misses: {conflicts[0].detail}")
                elif crowded:
                    problems.append(crowded)
            if ok:
                problems = self.guard_problems(loading_before, self.loading(watched), purpose)
                if companions:
                    # companions are hold fixes, whose own pins keep the guard too
                    problems += self.guard_problems({**companion_before, **loading_before},
                                                    self.loading(companion_nets), "hold")
                ok = not problems
        except CommandError as error:
            ok, problems = False, [f"refused: {str(error).splitlines()[0]}"]
        self.log_decision(fixes, companions, ok, problems, purpose, opened)
        if ok:
            pool.commit()
            if purpose in SPENDING:
                self.round_tns_spent += self.tns_spend(before, after)
            for fix in fixes + companions:
                self.changes.add_all(fix.lines)
                self.keep(fix)
            # A trial kept without companions gives one transaction per fix, so that an undo takes one fix and
            # what names its cells. Companions answer hold misses that the trial's fixes opened together, so a
            # trial kept with companions stays one transaction.
            kept = [fixes + companions] if companions else [[fix] for fix in fixes]
            self.round_transactions = getattr(self, "round_transactions", []) + kept
            self.state = after
            return True, ""
        for key in reversed(keys):
            self.context.wires.undo(key)
        self.undo(fixes + companions)
        for fix in companions:
            self.electrical.release(fix)
        if any(problem.startswith("electrical:") for problem in problems):
            self.refresh_after_undo(before, near)
        return False, "; ".join(problems[:3])

    def wire_room(self, fixes: list[Fix], keys: list[str]) -> str:
        """Lays the fixes' wires on the round's wire map, each under a key added to keys, and returns the first
        refusal, with every key of this call undone. A fix refused there is planned once more around the
        refused gcells."""
        wires = getattr(self.context, "wires", None)
        if wires is None:
            return ""
        laid = []
        for fix in fixes:
            destroyed, planned = wire_change(fix)
            refused = wires.check(destroyed, planned)
            if refused and fix.replan is not None:
                replan, fix.replan = fix.replan, None
                self.electrical.release(fix)
                try:
                    with self.context.avoiding([wires.box(row, column) for row, column, _ in refused]):
                        again = replan()
                except (PlanError, CommandError):
                    again = None
                if again is not None:
                    for item in fields(Fix):
                        setattr(fix, item.name, getattr(again, item.name))
                    fix.replan = None
                    destroyed, planned = wire_change(fix)
                    refused = wires.check(destroyed, planned)
            if refused:
                for key in reversed(laid):
                    wires.undo(key)
                return f"{CROWDED}: new wires of {fix.target} through {wires.describe(*refused[0])}"
            key = f"{self.context.round}:{self.context.serial()}"
            wires.commit(destroyed, planned, key)
            laid.append(key)
        keys += laid
        return ""

    def refresh_after_undo(self, before, near):
        """Times every view again after a fix undone for an electrical violation, and makes that the state that
        the next fix is judged against. On the full pktbuf, a slew miss that the judged state did not hold showed
        up in such a trial and was then blamed on every later fix of the round, which were all undone."""
        self.state = judge(self.context.pool, self.hold_limit, near)
        drift = sorted({f"{name} {key[0]} at {key[1]}" for name in self.state
                        for key in self.state[name].electrical_violations()
                        if key not in before[name].electrical_violations()})
        if drift:
            with open(self.out / f"round{self.context.round}" / "decisions.log", "a") as stream:
                stream.write(f"  state after the undo holds {len(drift)} electrical violations that the state "
                             f"before did not: {'; '.join(drift[:4])}\n")

    def log_decision(self, fixes, companions, ok, problems, purpose=None, opened=()):
        with open(self.out / f"round{self.context.round}" / "decisions.log", "a") as stream:
            verdict = "kept" if ok else "undone: " + "; ".join(problems[:4])
            for fix in fixes:
                stream.write(f"{fix.kind} {fix.target} {fix.note} ({fix.added} added, {fix.resized} resized, "
                             f"{fix.area:.1f} um2) {verdict}\n")
            for fix in companions:
                stream.write(f"  with hold cells for {fix.target} ({fix.added} added)\n")
            record = decisions.trial_record(purpose or (fixes[0].kind if fixes else ""), fixes, companions, ok,
                                            problems, list(opened))
            stream.write(decisions.line("trial", record))

    def write_decision(self, tag, record):
        with open(self.out / f"round{self.context.round}" / "decisions.log", "a") as stream:
            stream.write(decisions.line(tag, record))

    def undo(self, fixes: list[Fix]):
        pool = self.context.pool
        touched = set()
        for result in pool.call_all("isonzo::transaction_nets").values():
            touched.update(sta_name(name) for name in result)
        for fix in fixes:
            touched.update(sta_name(name) for name in fix.nets)
        try:
            pool.rollback(sorted(touched))
        except CommandError as error:
            # The servers compare each driver's load after the undo with the load
            # before it, exactly. A difference in the last bits of a double is no
            # lost parasitic. A net that no kept edit of the round has changed is
            # read again from the extraction; anything else stops the round.
            if undo_within_rounding(str(error)):
                _say(f"undo: loads agree to rounding ({str(error).splitlines()[0][:160]})")
                return
            nets = sorted(set(re.findall(r"(\S+) \([-\d.eE+]+ F before", str(error))))
            if not nets or any(sta_name(net) in self.kept_nets for net in nets):
                raise
            pool.reread([sta_name(net) for net in nets])
            _say(f"undo: {', '.join(nets)} read again from the extraction after {str(error).splitlines()[0][:160]}")
        finally:
            # An edit that followed an undo before any timing update was seen timed nanoseconds off in other
            # views, so every server brings its timing up to date here (arrivals and required times; the
            # checks of the next judgement walk the pins anyway).
            pool.call_all("isonzo::settle")

    def keep(self, fix: Fix):
        counts = self.round_cells.setdefault(fix.kind, {"added": 0, "resized": 0, "removed": 0})
        counts["added"] += fix.added
        counts["resized"] += fix.resized
        counts["removed"] += fix.removed
        self.round_used[fix.kind] = self.round_used.get(fix.kind, 0.0) + fix.area
        if fix.tree is not None:
            self.round_trees.append(fix.tree)
            if fix.tree.kept in ("rebuild", "critical"):
                self.tree_reroutes = getattr(self, "tree_reroutes", 0) + (fix.tree.rerouted_nets or 0)
        for estimate in fix.estimates:
            self.kept_estimates[estimate.net] = estimate
        self.kept_nets.update(sta_name(net) for net in fix.nets)
        self.kept_db_nets.update(fix.nets)
        if fix.kind == "hold":
            self.hold_targeted.update(fix.endpoints)
        self.round_fixes.append(fix)

    def loading(self, nets: list[str]) -> dict[tuple[str, str, str], dict]:
        """Slew and load of every pin on nets against its limit, keyed (view, kind, pin)."""
        if not nets:
            return {}
        results = self.context.pool.call_all(f"isonzo::nets_loading {tcl_list(nets)}")
        return {(view, item["kind"], item["pin"]): item for view, items in results.items() for item in items}

    def first_seen(self, loading: dict, record: bool = True) -> dict:
        """Each pin's loading as the round first saw it, so that a pin above the guard cannot creep up by the
        allowance in trial after trial."""
        if record:
            for key, item in loading.items():
                self.loading_seen.setdefault(key, item)
        return {key: self.loading_seen.get(key, item) for key, item in loading.items()}

    def guard_problems(self, before: dict, after: dict, purpose: str) -> list[str]:
        """The guard on the nets that a trial changes. Their parasitics are the round's estimates until the
        reroute, so a pin there may not end above the guard fraction of its slew or load limit where it was
        below it or lower before. Pins that the trial brings are left to the planner's own bounds in electrical
        and clock trials; in the others they keep the guard as well. On the full pktbuf, trials that took a
        pin to within 4% of its limit left a slew miss at a buffer input (1.013 ns against 1.0) and load
        misses at SRAM read outputs (66.3 and 68.4 fF against 64) at the extraction after the round."""
        if not after:
            return []
        guard = self.context.guard
        fraction = {"max_slew": guard.slew_fraction, "max_capacitance": guard.capacitance_fraction}
        problems = []
        for key in sorted(after):
            record = after[key]
            view, kind, pin = key
            value, limit = record.get("value"), record.get("limit")
            if value is None or limit is None or float(limit) <= 0 or kind not in fraction \
                    or self.is_macro_pin(record):
                continue
            value, limit = float(value), float(limit)
            if value <= fraction[kind] * limit:
                continue
            old = before.get(key)
            if old is None or old.get("value") is None:
                if purpose in ("electrical", "clock"):
                    continue
            elif float(old["value"]) > fraction[kind] * limit and value <= float(old["value"]) * (1.0 + GUARD_GROWTH):
                continue
            was = "new" if old is None or old.get("value") is None else f"{float(old['value']):.4g}"
            problems.append(f"guard: {view} {kind} at {pin} {value:.4g} of {limit:.4g} (was {was})")
        return problems

    def verdict(self, before, after, fixes, purpose, asking_view):
        noise = self.context.guard.setup_noise_ns
        problems = []
        new_hold = set()
        targets = {key for fix in fixes for key in fix.violations}
        endpoints = {pin for fix in fixes for pin in fix.endpoints}
        # No trial may take an endpoint that it does not target below the hold limit, as the acceptance rule
        # says; hold and electrical trials bring that endpoint's delay cells along in the same transaction.
        floor = self.hold_limit
        slow = set(self.slow_view_names())
        for name in after:
            old, new = before[name], after[name]
            for key, record in new.electrical_violations().items():
                if key not in old.electrical_violations() and not self.is_macro_pin(record):
                    problems.append(f"electrical: {name} new {key[0]} at {key[1]}")
            for pin, slack in new.hold.items():
                previous = old.hold.get(pin, math.inf)
                if slack >= floor or pin in endpoints:
                    continue
                if previous >= floor or slack < previous - noise:
                    new_hold.add(pin)
                    problems.append(f"hold: {name} {pin} at {slack:.3f} ns")
            if new.summary["setup_wns"] < old.summary["setup_wns"] - noise:
                problems.append(f"setup: {name} WNS {old.summary['setup_wns']:.3f} to {new.summary['setup_wns']:.3f}")
            spending = purpose in SPENDING and name in slow
            if not spending and new.summary["setup_tns"] < old.summary["setup_tns"] - noise:
                problems.append(f"setup: {name} TNS {old.summary['setup_tns']:.3f} to {new.summary['setup_tns']:.3f}")
        if purpose in SPENDING:
            spend = self.tns_spend(before, after)
            allowance = self.tns_allowance(len(fixes))
            if spend > allowance + noise:
                losses = ", ".join(f"{name} {before[name].summary['setup_tns'] - after[name].summary['setup_tns']:.3f}"
                                   for name in self.slow_view_names())
                problems.append(f"setup: slow TNS cost {spend:.3f} ns over the allowance of {allowance:.3f} ns "
                                f"({losses})")

        if purpose in ("electrical", "clock") and targets:
            left_before = sum(key in before[name].electrical for name in before for key in targets)
            left_after = sum(key in after[name].electrical for name in after for key in targets)
            if left_after >= left_before:
                problems.append(f"progress: {left_after} of {left_before} targeted violations remain")
        if purpose == "hold" and endpoints:
            for pin in sorted(endpoints):
                old = min(before[name].hold.get(pin, math.inf) for name in before)
                new = min(after[name].hold.get(pin, math.inf) for name in after)
                if new <= old + IMPROVEMENT_NS and not math.isinf(old):
                    problems.append(f"progress: hold at {pin} from {old:.3f} to {new:.3f} ns")
        if purpose in ("setup", "critical") and asking_view is not None:
            old = before[asking_view].summary["setup_tns"]
            new = after[asking_view].summary["setup_tns"]
            if new <= old + IMPROVEMENT_NS:
                problems.append(f"progress: {asking_view} TNS {old:.4f} to {new:.4f}")
        return not problems, problems, new_hold

    def tns_spend(self, before, after) -> float:
        """Slow setup TNS lost between two states, summed over the slow views (ns, positive for a loss)."""
        return sum(max(0.0, before[name].summary["setup_tns"] - after[name].summary["setup_tns"])
                   for name in self.slow_view_names())

    def tns_allowance(self, count: int) -> float:
        start = abs(self.start_tns)
        left = max(0.0, TNS_SPEND_PER_ROUND * start - self.round_tns_spent)
        return min(left, TNS_SPEND_PER_FIX * start * count)

    def attempt_many(self, fixes: list[Fix], purpose: str) -> list[tuple[Fix, bool, str]]:
        """Judges fixes together, and halves a rejected batch until each rejected
        fix stands alone."""
        if not fixes:
            return []
        ok, why = self.attempt(fixes, purpose)
        if ok:
            return [(fix, True, "") for fix in fixes]
        if len(fixes) == 1:
            return [(fixes[0], False, why)]
        middle = len(fixes) // 2
        return self.attempt_many(fixes[:middle], purpose) + self.attempt_many(fixes[middle:], purpose)

    def remember(self, key, reason, detail=""):
        self.reasons[key] = (reason, detail)

    # electrical

    def electrical_targets(self) -> dict[str, list[dict]]:
        nets: dict[str, list[dict]] = {}
        for figures in self.state.values():
            for record in figures.electrical.values():
                if self.is_macro_pin(record) or not record["net"]:
                    continue
                nets.setdefault(record["net"], []).append(record)
        return nets

    def electrical_step(self):
        try:
            self.electrical_passes()
        finally:
            self.planned = []

    def electrical_passes(self):
        settled = set()
        self.tree_reroutes = 0
        for _ in range(ELECTRICAL_PASSES):
            targets = self.electrical_targets()
            order = sorted((net for net in targets if net not in settled), key=lambda net: (-len(targets[net]), net))
            if not order:
                return
            trees = TreeStep(self, targets)
            pending: list[tuple[Fix, list]] = []
            self.planned = pending
            for position, net in enumerate(order):
                if self.guard_stops(f"round {self.context.round} electrical"):
                    # fixes planned but not yet judged are dropped with the nets not reached
                    for fix, _ in pending:
                        self.electrical.release(fix)
                    for other in [fix.target for fix, _ in pending] + order[position:]:
                        self.remember(("net", other), "not_converged", GUARD_DETAIL.format("net"))
                    return
                if net in settled:
                    continue
                # nets of large buffer trees, priced against a rebuild of their subtree
                if trees.take(net, settled, pending):
                    if len(pending) >= BATCH:
                        self.flush_electrical(pending)
                        pending = []
                        self.planned = pending
                    continue
                settled.add(net)
                records = targets[net]
                try:
                    choices = self.electrical.alternatives(net, records)
                except PlanError as error:
                    self.remember(("net", net), error.reason, error.detail)
                    continue
                except CommandError as error:
                    self.remember(("net", net), "not_converged", str(error).splitlines()[0])
                    continue
                fix, rest = self.first_fix(net, choices)
                if fix is None:
                    continue
                pending.append((fix, rest))
                if len(pending) >= BATCH:
                    self.flush_electrical(pending)
                    pending = []
                    self.planned = pending
            self.flush_electrical(pending)

    def first_fix(self, net, choices):
        reason = None
        for index, choice in enumerate(choices):
            try:
                fix = choice()
                fix.replan = choice
            except PlanError as error:
                reason = (error.reason, error.detail)
                continue
            except CommandError as error:
                reason = ("not_converged", str(error).splitlines()[0])
                continue
            if fix.area > self.room_left():
                self.electrical.release(fix)
                reason = ("area_budget", f"needs {fix.area:.1f} um2, {self.room_left():.1f} um2 left")
                continue
            return fix, choices[index + 1:]
        if reason is not None:
            self.remember(("net", net), *reason)
        return None, []

    def flush_electrical(self, pending):
        # the batch is judged now, so its area is counted as used or released from here on
        self.planned = []
        if not pending:
            return
        results = self.attempt_many([fix for fix, _ in pending], "electrical")
        rest_of = {id(fix): rest for fix, rest in pending}
        for fix, kept, why in results:
            if kept:
                self.reasons.pop(("net", fix.target), None)
                continue
            self.electrical.release(fix)
            last = why
            done = False
            unplanned = None
            rest = rest_of[id(fix)]
            while rest and not done:
                other, rest = self.first_fix(fix.target, rest)
                if other is None:
                    unplanned = self.reasons.get(("net", fix.target))
                    break
                done, last = self.attempt([other], other.kind)
                if not done:
                    self.electrical.release(other)
            if done:
                continue
            # a clock net is clock_net only where the split was judged too; a split that could not be placed
            # leaves the net for want of room or area, with the resize's refusal beside it
            if fix.kind == "clock" and unplanned is not None:
                self.remember(("net", fix.target), unplanned[0], f"{unplanned[1]}; fix rejected: {last}")
                continue
            reason = CROWDED if last.startswith(CROWDED) else "clock_net" if fix.kind == "clock" \
                else "not_converged"
            self.remember(("net", fix.target), reason, f"fix rejected: {last}")

    # hold

    def near_hold(self) -> dict[str, dict[str, float]]:
        """Hold slack of every endpoint below the run's hold limit, per view."""
        return {view: dict(figures.hold) for view, figures in self.state.items()}

    def observe_hold_band(self) -> None:
        """Keeps the lowest hold slack seen in the round of every endpoint below the guard band, with its view."""
        band = self.context.guard.hold_ns
        results = self.context.pool.call_all(f"isonzo::failing min {band!r}")
        for view, items in results.items():
            for item in items:
                slack = float(item["slack"])
                if item["pin"] not in self.hold_low or slack < self.hold_low[item["pin"]][0]:
                    self.hold_low[item["pin"]] = (slack, view)

    def disturbed_hold(self) -> dict[str, dict[str, float]]:
        """Endpoints below the guard band on nets that kept fixes of the round changed, other than the
        endpoints that kept hold fixes aimed at, each at the lowest hold slack seen in the round, per view.
        Such a net is routed again, so its estimate may miss the extraction either way: on the full pktbuf an
        SRAM input at +9.7 ps, whose buffer also drove the same bit of the bank's other SRAM, came out at
        -9.6 ps once that SRAM's input got delay cells, and no fix of it was tried."""
        self.observe_hold_band()
        nets = sorted(self.kept_db_nets)
        if not nets:
            return {}
        # every server holds the same netlist; asking all of them keeps the step's calls in one form
        found = next(iter(self.context.pool.call_all(f"isonzo::net_pins {tcl_list(nets)}").values()))
        loads = {name for items in found.values() for name, _x, _y in (items or [])[1:]}
        disturbed: dict[str, dict[str, float]] = {}
        for pin, (slack, view) in self.hold_low.items():
            if pin in loads and pin not in self.hold_targeted:
                disturbed.setdefault(view, {})[pin] = slack
        return disturbed

    def hold_candidates(self) -> dict[str, dict[str, float]]:
        """The endpoints that the hold step works on: those below the hold limit now, and the disturbed
        endpoints of disturbed_hold."""
        merged = {view: dict(pins) for view, pins in self.near_hold().items()}
        added = []
        for view, pins in self.disturbed_hold().items():
            into = merged.setdefault(view, {})
            for pin, slack in pins.items():
                if pin not in into:
                    added.append(f"{pin} {slack:.4f} ({view})")
                into[pin] = min(slack, into.get(pin, math.inf))
        if added:
            with open(self.out / f"round{self.context.round}" / "decisions.log", "a") as stream:
                stream.write(f"hold pass: {len(added)} disturbed endpoints at their lowest slack: "
                             f"{'; '.join(sorted(added))}\n")
        return merged

    def hold_step(self):
        """Passes over the failing endpoints. An endpoint whose kept cells fell short
        gets more in the next pass, and one whose fix was undone is planned again
        without that fix's master."""
        undone: dict[str, set] = {}
        final = set()
        passes = 0
        # a pass that put fixes off does not count
        for _ in range(2 * HOLD_PASSES):
            if passes >= HOLD_PASSES:
                return
            if self.guard_stops(f"round {self.context.round} hold"):
                for failure in self.hold.failures(self.near_hold()):
                    if failure.pin not in final and ("endpoint", failure.pin) not in self.reasons:
                        self.remember(("endpoint", failure.pin), "not_converged", GUARD_DETAIL.format("endpoint"))
                return
            failures = [failure for failure in self.hold.failures(self.hold_candidates()) if failure.pin not in final]
            if not failures:
                return
            fixes, conflicts = self.hold.plan(failures, undone)
            for conflict in conflicts:
                self.remember(("endpoint", conflict.pin), conflict.reason, conflict.detail)
                final.add(conflict.pin)
            chosen = []
            for fix in fixes:
                if fix.area > self.room_left() - sum(other.area for other in chosen):
                    self.electrical.release(fix)
                    for pin in fix.endpoints:
                        self.remember(("endpoint", pin), "area_budget", f"needs {fix.area:.1f} um2")
                        final.add(pin)
                    continue
                chosen.append(fix)
            # A fix planned on a net that a kept fix has since changed estimates pins that left it, and would be
            # refused for that alone (SRAM data nets shared by two banks). It waits for the next plan.
            edited: set[str] = set()
            deferred = 0
            batches = disjoint_batches(chosen, BATCH)
            for position, batch in enumerate(batches):
                if self.guard_stops(f"round {self.context.round} hold"):
                    for fix in (fix for later in batches[position:] for fix in later):
                        self.electrical.release(fix)
                        for pin in fix.endpoints:
                            if ("endpoint", pin) not in self.reasons:
                                self.remember(("endpoint", pin), "not_converged", GUARD_DETAIL.format("endpoint"))
                    return
                stale = [fix for fix in batch if edited & set(fix.nets)]
                for fix in stale:
                    self.electrical.release(fix)
                deferred += len(stale)
                batch = [fix for fix in batch if not any(fix is other for other in stale)]
                if not batch:
                    continue
                for fix, kept, why in self.attempt_many(batch, "hold"):
                    if kept:
                        edited.update(fix.nets)
                        for pin in fix.endpoints:
                            self.reasons.pop(("endpoint", pin), None)
                        continue
                    self.electrical.release(fix)
                    crowded = why.startswith(CROWDED)
                    for pin in fix.endpoints:
                        undone.setdefault(pin, set()).add(fix.note)
                        self.remember(("endpoint", pin), CROWDED if crowded else "not_converged",
                                      f"fix rejected: {why}")
                        # its second plan, around the refused gcell, has been tried already
                        if crowded:
                            final.add(pin)
            if deferred:
                _say(f"hold repair: {deferred} fixes planned on nets that a kept fix changed wait for the next pass")
            else:
                passes += 1

    # setup

    def critical_step(self):
        CriticalStep(self).setup()

    def setup_step(self):
        self.critical_step()
        trials = self.config.budget.setup_trials
        attempts = 0
        kept = True
        # Each pass ranks the paths afresh, because kept moves change them.
        while kept:
            kept = False
            for view in self.slow_view_names():
                for move in self.setup.moves(view):
                    if attempts >= trials:
                        self.setup_limits.append((self.context.round, f"{trials} trials"))
                        return
                    if self.guard_stops(f"round {self.context.round} setup"):
                        self.setup_limits.append((self.context.round, "the runaway guard"))
                        return
                    try:
                        fix = move()
                        fix.replan = move
                    except (PlanError, CommandError):
                        continue
                    if fix.area > self.room_left():
                        self.electrical.release(fix)
                        continue
                    attempts += 1
                    ok, _ = self.attempt([fix], "setup", view)
                    if ok:
                        self.setup.keep(fix)
                        kept = True
                    else:
                        self.electrical.release(fix)

    # stop rule and the returned round

    def unfixed(self, state) -> int:
        """Electrical and hold violations that still have no final reason."""
        return sum(1 for violation in self.classify(state) if violation.reason == "not_converged")

    def should_stop(self, result: RoundResult) -> bool:
        previous = self.rounds[-2].state
        slow = self.slow_view_names()
        gain = sum(result.state[view].summary["setup_tns"] - previous[view].summary["setup_tns"] for view in slow)
        threshold = STOP_GAIN * abs(self.start_tns)
        if self.unfixed(result.state) == 0 and gain < threshold:
            _say(f"stop: no fixable electrical or hold violation and a setup gain of {gain:.3f} ns")
            return True
        return False

    def violations(self, state) -> int:
        count = 0
        for figures in state.values():
            count += sum(1 for record in figures.electrical_violations().values() if not self.is_macro_pin(record))
            count += len(figures.hold_violations())
        return count

    def round_bars(self, result: RoundResult) -> dict[str, bool]:
        slow = self.slow_view_names()
        return round_bars(result.state, self.rounds[0].state, slow, result.markers, self.violations(result.state),
                          result.area, self.start_area, self.config.guard.setup_noise_ns, self.config.budget.area_pct)

    def best(self) -> RoundResult:
        slow = self.slow_view_names()

        def key(result):
            met = sum(self.round_bars(result).values())
            tns = sum(result.state[view].summary["setup_tns"] for view in slow)
            return (-met, self.violations(result.state), -tns, result.number)

        return min(self.rounds, key=key)

    def best_reason(self, best: RoundResult) -> str:
        """Why best was chosen over the last round, in the terms of the best-round rule."""
        last = self.rounds[-1]
        if best is last:
            return "the last round is the best"
        ours, theirs = self.round_bars(best), self.round_bars(last)
        if sum(ours.values()) != sum(theirs.values()):
            missed = [name for name, met in theirs.items() if not met and ours[name]]
            return "; ".join(self.missed_bar(name, best, last) for name in missed)
        ours, theirs = self.violations(best.state), self.violations(last.state)
        if ours != theirs:
            return f"{ours} electrical and hold violations against {theirs} in round {last.number}"
        slow = self.slow_view_names()
        ours = sum(best.state[view].summary["setup_tns"] for view in slow)
        theirs = sum(last.state[view].summary["setup_tns"] for view in slow)
        if abs(ours - theirs) > 1e-9:
            return f"slow setup TNS {ours:.3f} ns against {theirs:.3f} ns in round {last.number}, with as many bars met"
        return f"equal to round {last.number} on every figure, and earlier"

    def missed_bar(self, name: str, best: RoundResult, last: RoundResult) -> str:
        if name == "no router marker":
            return f"round {last.number} has {last.markers} router markers"
        if name == "no electrical or hold violation":
            return (f"{self.violations(best.state)} electrical and hold violations against "
                    f"{self.violations(last.state)} in round {last.number}")
        if name == "no slow WNS worse":
            return f"round {last.number} has a slow-view WNS worse than the start's"
        if name == "slow TNS halved in every mode":
            return f"round {last.number} does not halve the slow setup TNS in every mode"
        return f"round {last.number} grows the cell area by more than {self.config.budget.area_pct:g}%"

    # outputs

    def finish(self) -> int:
        best = self.best()
        reason = self.best_reason(best)
        _say(f"returning round {best.number}: {reason}")
        self.changes.cut_after_round(best.number)
        self.changes.close()
        out = self.out
        if best.number == 0:
            export(best.db, out / "final.def", out / "final.v", self.openroad, out)
            shutil.copyfile(best.db, out / "final.odb")
        else:
            shutil.copyfile(best.db, out / "final.odb")
            shutil.copyfile(best.verilog, out / "final.v")
            shutil.copyfile(best.def_file, out / "final.def")
        for corner, path in best.spefs.items():
            shutil.copyfile(path, out / f"final_{corner}.spef")

        report = Report(config=str(self.config.path), start_sha256=self.sha,
                        dont_touch=DontTouchRecord.of(self.config.dont_touch))
        start = self.rounds[0].state
        for view in start:
            report.views[view] = ViewReport(start[view].figures(), best.state[view].figures())
        counts = CellCounts()
        used = {}
        for number in range(1, best.number + 1):
            for kind, values in self.cells_by_round.get(number, {}).items():
                mine = counts.by_kind.setdefault(kind, {"added": 0, "resized": 0, "removed": 0})
                for action, value in values.items():
                    mine[action] += value
                    setattr(counts, action, getattr(counts, action) + value)
            for kind, value in self.used_by_round.get(number, {}).items():
                used[kind] = used.get(kind, 0.0) + value
            report.trees += self.trees_by_round.get(number, [])
        report.critical_trees = [dict(record.line(), round=record.round)
                                 for record in getattr(self, "critical_records", [])]
        report.cells = counts
        other = best.area - self.start_area - sum(used.values())
        if abs(other) > 1e-6:
            used["routing (antenna diodes)"] = other
        report.area = AreaFigures(start_um2=round(self.start_area, 3), final_um2=round(best.area, 3),
                                  growth_pct=round(100 * (best.area - self.start_area) / self.start_area, 4)
                                  if self.start_area else 0.0,
                                  budget_um2=round(self.budget, 3), reserve_um2=round(self.reserve, 3),
                                  used={kind: round(value, 3) for kind, value in used.items()})
        for result in self.rounds:
            record = result.record or RoundRecord(round=result.number)
            record.returned = result.number == best.number and best.number > 0
            if record.returned:
                record.reason = reason
            report.rounds.append(record)
        self.returned_round = best.number
        self.returned_detours = {plain_name(detour["net"]): detour for detour in best.record.detours} \
            if best.record else {}
        report.remaining = self.classify(best.state) + self.classify_setup(best.setup, best.number)
        report.reproducible = self.guard_cut is None
        report.guard = self.guard_cut
        report.runtime_s = round(clock.monotonic() - self.began, 1)
        write_report(report, out)
        _say(f"done in {report.runtime_s:.0f} s: {len(report.remaining)} violations left; report in "
             f"{out / 'report.txt'}")
        markers = best.markers
        return EXIT_STEP_FAILED if self.failed_step or markers else EXIT_OK


def run(config, out, findings, openroad="openroad") -> int:
    return RepairRun(config, out, findings, openroad).execute()


# Timing alone

def time(config, out, findings, openroad="openroad") -> int:
    job = Run(config, out, findings, openroad)
    began = clock.monotonic()
    job.spefs, extract_seconds = job.start_spefs()
    pool = job.pool(job.start_db, job.spefs, 0)
    try:
        state = judge(pool)
        area = job.area(pool)
        job.mark_unreachable(pool, state)
    finally:
        pool.stop()
    report = Report(config=str(config.path), start_sha256=job.sha,
                    dont_touch=DontTouchRecord.of(config.dont_touch))
    for view, figures in state.items():
        report.views[view] = ViewReport(figures.figures(), None)
    report.area = AreaFigures(start_um2=round(area, 3), final_um2=round(area, 3),
                              budget_um2=round(config.budget.area_pct / 100 * area, 3),
                              reserve_um2=round(config.budget.reserve_fraction * config.budget.area_pct / 100 * area, 3))
    report.rounds.append(RoundRecord(round=0, steps={"extract": round(extract_seconds, 1),
                                                     "time": round(clock.monotonic() - began - extract_seconds, 1)}))
    report.remaining = job.classify(state)
    report.runtime_s = round(clock.monotonic() - job.began, 1)
    write_report(report, out)
    _say(f"timed {len(state)} views in {report.runtime_s:.0f} s; report in {Path(out) / 'report.txt'}")
    return EXIT_OK


# Replay

def replay(config, changes_path, out, findings, openroad="openroad") -> int:
    try:
        changes = read_changes(changes_path)
        check_start(changes, config.design.db)
    except ChangeListError as error:
        raise InputError(str(error)) from None
    job = Run(config, out, findings, openroad)
    # the routing sessions run on the thread count that made the list, whatever the configuration says now
    threads = changes.route_threads
    if threads is None:
        threads = config.route.threads
        _say(f"replay: the change list names no route thread count, so the configuration's {threads} is used")
    elif threads != config.route.threads:
        _say(f"replay: routing on the change list's {threads} threads, not the configuration's {config.route.threads}")
    if Path(changes_path).resolve() != (job.out / "changes.tcl").resolve():
        shutil.copyfile(changes_path, job.out / "changes.tcl")
    db = job.start_db
    verilog = def_file = None
    job.spefs, _ = job.start_spefs()
    spefs = job.spefs
    records = []
    markers = 0
    for number in sorted(changes.rounds):
        lines = changes.rounds[number]
        if not lines:
            continue
        route, spefs, times = finish_round(config, db, changes.round_lines(number), job.out / f"round{number}",
                                           number, openroad, threads=threads)
        _say(f"replay round {number}: routed in {times['route']:.0f} s with {route.markers} markers, extracted in "
             f"{times['extract']:.0f} s")
        db, verilog, def_file = route.db, route.verilog, route.def_file
        markers = route.markers
        records.append(RoundRecord(round=number, steps={key: round(value, 1) for key, value in times.items()},
                                   edits=len(lines), router_markers=route.markers,
                                   detours=round_detours(config, route), rerouted_nets=route.rerouted_nets))
    if records:
        records[-1].returned = True
    pool = job.pool(db, spefs, len(records) + 1)
    try:
        state = judge(pool)
        area = job.area(pool)
        job.mark_unreachable(pool, state)
    finally:
        pool.stop()
    if verilog is None:
        export(db, job.out / "final.def", job.out / "final.v", openroad, job.out)
    else:
        shutil.copyfile(verilog, job.out / "final.v")
        shutil.copyfile(def_file, job.out / "final.def")
    shutil.copyfile(db, job.out / "final.odb")
    for corner, path in spefs.items():
        shutil.copyfile(path, job.out / f"final_{corner}.spef")
    report = Report(config=str(config.path), start_sha256=job.sha,
                    dont_touch=DontTouchRecord.of(config.dont_touch))
    for view, figures in state.items():
        report.views[view] = ViewReport(None, figures.figures())
    report.area = AreaFigures(final_um2=round(area, 3))
    report.rounds = records
    report.remaining = job.classify(state)
    report.runtime_s = round(clock.monotonic() - job.began, 1)
    write_report(report, job.out)
    _say(f"replayed {len(records)} rounds in {report.runtime_s:.0f} s")
    return EXIT_STEP_FAILED if markers else EXIT_OK
