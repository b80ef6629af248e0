"""Run configuration (TOML) for isonzo."""

from __future__ import annotations

import os
import re
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

from .model import InputError


ROLES = ("slow", "fast")
NAME_PATTERN = re.compile(r"^[A-Za-z][A-Za-z0-9]*$")
DEFAULT_RULES = "$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
DEFAULT_TECH_LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"


@dataclass
class Design:
    db: Path
    netlist: Path
    top: str


@dataclass
class Corner:
    name: str
    role: str
    liberty: list[Path]
    spef: Path | None = None
    capacitance_scale: float = 1.0


@dataclass
class Mode:
    name: str
    sdc: Path


@dataclass
class Extraction:
    rules: Path
    # via resistances per cut layer are read from the technology LEF
    tech_lef: Path | None = None


@dataclass
class DontTouch:
    nets: list[str] = field(default_factory=list)
    cells: list[str] = field(default_factory=list)
    # Validation fills these from the start database: how many objects the patterns match, and the chain cells
    # and nets derived from them, which every session marks as it marks the listed ones.
    matched_cells: int = 0
    matched_nets: int = 0
    derived_cells: list[str] = field(default_factory=list)
    derived_nets: list[str] = field(default_factory=list)


def name_pattern(pattern: str) -> re.Pattern:
    """A [dont_touch] glob as a regular expression on the name as the netlist and the timer spell it. Only *
    and ? are wildcards, so that u_port[0].* stands for itself."""
    wild = {"*": ".*", "?": "."}
    return re.compile("".join(wild.get(char, re.escape(char)) for char in pattern) + r"\Z", re.S)


@dataclass
class MacroPin:
    pins: list[str] = field(default_factory=list)


@dataclass
class Cells:
    buffers: list[str] = field(default_factory=lambda: [
        "sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"])
    inverters: list[str] = field(default_factory=lambda: [
        "sg13g2_inv_1", "sg13g2_inv_2", "sg13g2_inv_4", "sg13g2_inv_8", "sg13g2_inv_16"])
    delays: list[str] = field(default_factory=lambda: [
        "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"])
    fill: list[str] = field(default_factory=lambda: ["sg13g2_fill_1", "sg13g2_fill_2"])
    dont_use: list[str] = field(default_factory=list)


@dataclass
class Budget:
    area_pct: float = 3.0
    reserve_fraction: float = 0.2
    rounds: int = 2
    setup_trials: int = 800
    # runaway guard only; no decision of the run depends on the time taken
    minutes: float = 120


@dataclass
class Trees:
    min_leaves: int = 64
    reroute_cap: int = 200


@dataclass
class Guard:
    slew_fraction: float = 0.90
    capacitance_fraction: float = 0.90
    hold_ns: float = 0.02
    setup_noise_ns: float = 0.005


@dataclass
class Room:
    search_radius_um: float = 40
    crowded_channel_um: float = 60
    congestion_limit: float = 0.90


@dataclass
class Route:
    min_layer: str = "Metal2"
    max_layer: str = "Metal5"
    layer_adjustments: dict[str, float] = field(default_factory=lambda: {
        "Metal2": 0.65, "Metal3": 0.5, "Metal4": 0.15, "Metal5": 0.15})
    antenna_cell: str = "sg13g2_antennanp"
    threads: int = 12
    # Layers closed to global routing over each macro, except macro_pin_margin_um at the edges that hold its
    # signal pins; the flow that built the start should have done the same
    macro_closed_layers: list[str] = field(default_factory=list)
    macro_pin_margin_um: float = 3.0
    # detailed-router passes of a round, 0 for the router's own limit
    max_passes: int = 0
    detour_ratio: float = 3.0
    detour_min_um: float = 200.0


@dataclass
class View:
    name: str
    mode: Mode
    corner: Corner


@dataclass
class RunConfig:
    path: Path
    design: Design
    corners: list[Corner]
    modes: list[Mode]
    extraction: Extraction
    dont_touch: DontTouch = field(default_factory=DontTouch)
    macro_pin: MacroPin = field(default_factory=MacroPin)
    cells: Cells = field(default_factory=Cells)
    budget: Budget = field(default_factory=Budget)
    trees: Trees = field(default_factory=Trees)
    guard: Guard = field(default_factory=Guard)
    room: Room = field(default_factory=Room)
    route: Route = field(default_factory=Route)

    @property
    def folder(self) -> Path:
        return self.path.parent

    @property
    def views(self) -> list[View]:
        return [View(f"{mode.name}_{corner.name}", mode, corner)
                for mode in self.modes for corner in self.corners]

    def corner(self, name: str) -> Corner:
        for corner in self.corners:
            if corner.name == name:
                return corner
        raise KeyError(name)

    def mode(self, name: str) -> Mode:
        for mode in self.modes:
            if mode.name == name:
                return mode
        raise KeyError(name)

    def corners_with_role(self, role: str) -> list[Corner]:
        return [corner for corner in self.corners if corner.role == role]


REQUIRED = object()

# key: (kind, default); the kinds are checked in _Reader.convert
SECTIONS = {
    "design": {"db": ("path", REQUIRED), "netlist": ("path", REQUIRED), "top": ("str", REQUIRED)},
    "corner": {"name": ("name", REQUIRED), "role": ("str", REQUIRED), "liberty": ("paths", REQUIRED),
               "spef": ("path", None), "capacitance_scale": ("positive", 1.0)},
    "mode": {"name": ("name", REQUIRED), "sdc": ("path", REQUIRED)},
    "extraction": {"rules": ("path", DEFAULT_RULES), "tech_lef": ("path", DEFAULT_TECH_LEF)},
    "dont_touch": {"nets": ("globs", []), "cells": ("globs", [])},
    "macro_pin": {"pins": ("globs", [])},
    "cells": {"buffers": ("strs", None), "inverters": ("strs", None), "delays": ("strs", None),
              "fill": ("strs", None), "dont_use": ("globs", [])},
    "budget": {"area_pct": ("positive", 3.0), "reserve_fraction": ("fraction", 0.2), "rounds": ("count", 2),
               "setup_trials": ("count", 800), "minutes": ("positive", 120)},
    "trees": {"min_leaves": ("count", 64), "reroute_cap": ("count", 200)},
    "guard": {"slew_fraction": ("fraction", 0.90), "capacitance_fraction": ("fraction", 0.90),
              "hold_ns": ("float", 0.02), "setup_noise_ns": ("float", 0.005)},
    "room": {"search_radius_um": ("positive", 40), "crowded_channel_um": ("float", 60),
             "congestion_limit": ("fraction", 0.90)},
    "route": {"min_layer": ("str", "Metal2"), "max_layer": ("str", "Metal5"), "layer_adjustments": ("layers", None),
              "antenna_cell": ("str", "sg13g2_antennanp"), "threads": ("count", 12),
              "macro_closed_layers": ("strs", []), "macro_pin_margin_um": ("float", 3.0),
              "max_passes": ("count", 0), "detour_ratio": ("above_one", 3.0),
              "detour_min_um": ("nonnegative", 200.0)},
}
ARRAY_SECTIONS = {"corner", "mode"}


def load_config(path, check_files: bool = True) -> RunConfig:
    """Reads a run configuration; check_files=False leaves out the test that every named file exists, for
    scripts that need only some of them."""
    path = Path(path).absolute()
    try:
        with open(path, "rb") as stream:
            data = tomllib.load(stream)
    except FileNotFoundError:
        raise InputError(f"{path}: configuration file not found") from None
    except OSError as error:
        raise InputError(f"{path}: cannot read configuration: {error.strerror}") from None
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: TOML syntax error: {error}") from None

    reader = _Reader(path)

    for key in data:
        if key not in SECTIONS:
            raise InputError(f"{path}: unknown section [{key}]")
    for key in ARRAY_SECTIONS:
        if key in data and not isinstance(data[key], list):
            raise InputError(f"{path}: [{key}] must be an array of tables, written [[{key}]]")
    for key in SECTIONS.keys() - ARRAY_SECTIONS:
        if key in data and not isinstance(data[key], dict):
            raise InputError(f"{path}: [{key}] must be a table")

    if "design" not in data:
        raise InputError(f"{path}: missing section [design]")
    design = Design(**reader.section("design", data["design"]))

    # corners and modes
    corners = [Corner(**reader.section(f"corner {i + 1}", table, "corner"))
               for i, table in enumerate(data.get("corner", []))]
    modes = [Mode(**reader.section(f"mode {i + 1}", table, "mode"))
             for i, table in enumerate(data.get("mode", []))]
    if not corners:
        raise InputError(f"{path}: no [[corner]] given")
    if not modes:
        raise InputError(f"{path}: no [[mode]] given")
    for corner in corners:
        if corner.role not in ROLES:
            raise InputError(f"{path}: corner {corner.name}: role must be one of {', '.join(ROLES)},"
                             f" not {corner.role!r}")
        if not corner.liberty:
            raise InputError(f"{path}: corner {corner.name}: liberty list is empty")
    for role in ROLES:
        if not any(corner.role == role for corner in corners):
            raise InputError(f"{path}: no corner has role {role!r}")
    _unique(path, "corner", [corner.name for corner in corners])
    _unique(path, "mode", [mode.name for mode in modes])

    sections = {}
    for key in ("extraction", "dont_touch", "macro_pin", "cells", "budget", "trees", "guard", "room", "route"):
        values = reader.section(key, data.get(key, {}))
        sections[key] = {name: value for name, value in values.items() if value is not None}

    config = RunConfig(
        path=path,
        design=design,
        corners=corners,
        modes=modes,
        extraction=Extraction(**sections["extraction"]),
        dont_touch=DontTouch(**sections["dont_touch"]),
        macro_pin=MacroPin(**sections["macro_pin"]),
        cells=Cells(**sections["cells"]),
        budget=Budget(**sections["budget"]),
        trees=Trees(**sections["trees"]),
        guard=Guard(**sections["guard"]),
        room=Room(**sections["room"]),
        route=Route(**sections["route"]),
    )
    if config.route.min_layer == config.route.max_layer:
        raise InputError(f"{path}: [route] min_layer and max_layer are both {config.route.min_layer}")

    missing = [f"{path}: {what} names {file}, which does not exist" for what, file in named_files(config)
               if check_files and not file.exists()]
    if missing:
        raise InputError("\n".join(missing))
    return config


def named_files(config: RunConfig) -> list[tuple[str, Path]]:
    """Every input file of a configuration with the key that names it."""
    files = [("design.db", config.design.db), ("design.netlist", config.design.netlist)]
    for corner in config.corners:
        files += [(f"corner {corner.name} liberty", path) for path in corner.liberty]
        if corner.spef is not None:
            files.append((f"corner {corner.name} spef", corner.spef))
    files += [(f"mode {mode.name} sdc", mode.sdc) for mode in config.modes]
    # every round extracts again, whether or not the start's SPEF is given
    files.append(("extraction.rules", config.extraction.rules))
    files.append(("extraction.tech_lef", config.extraction.tech_lef))
    return files


def _unique(path, what, names):
    seen = set()
    for name in names:
        if name in seen:
            raise InputError(f"{path}: {what} name {name!r} is used twice")
        seen.add(name)


class _Reader:
    def __init__(self, path: Path):
        self.path = path
        self.folder = path.parent

    def section(self, where: str, table, schema_name: str | None = None) -> dict:
        schema = SECTIONS[schema_name or where]
        if not isinstance(table, dict):
            raise InputError(f"{self.path}: [{where}] must be a table")
        for key in table:
            if key not in schema:
                raise InputError(f"{self.path}: [{where}] unknown key {key!r}")
        values = {}
        for key, (kind, default) in schema.items():
            if key not in table:
                if default is REQUIRED:
                    raise InputError(f"{self.path}: [{where}] missing key {key!r}")
                if kind == "path" and isinstance(default, str):
                    values[key] = self.path_value(where, key, default)
                else:
                    values[key] = list(default) if isinstance(default, list) else default
                continue
            values[key] = self.convert(where, key, kind, table[key])
        return values

    def fail(self, where, key, text):
        raise InputError(f"{self.path}: [{where}] {key}: {text}")

    def convert(self, where, key, kind, value):
        if kind in ("str", "name"):
            if not isinstance(value, str) or not value:
                self.fail(where, key, "must be a non-empty string")
            if kind == "name" and not NAME_PATTERN.match(value):
                self.fail(where, key, f"{value!r} must be letters and digits, starting with a letter,"
                                      " because view names are MODE_CORNER")
            return value
        if kind == "path":
            if not isinstance(value, str) or not value:
                self.fail(where, key, "must be a path string")
            return self.path_value(where, key, value)
        if kind == "paths":
            if isinstance(value, str):
                value = [value]
            if not isinstance(value, list) or not all(isinstance(item, str) and item for item in value):
                self.fail(where, key, "must be a list of path strings")
            return [self.path_value(where, key, item) for item in value]
        if kind in ("strs", "globs"):
            if not isinstance(value, list) or not all(isinstance(item, str) and item for item in value):
                self.fail(where, key, "must be a list of strings")
            return list(value)
        if kind in ("float", "positive", "nonnegative", "above_one", "fraction"):
            if isinstance(value, bool) or not isinstance(value, (int, float)):
                self.fail(where, key, "must be a number")
            value = float(value)
            if kind == "positive" and value <= 0:
                self.fail(where, key, "must be above zero")
            if kind == "nonnegative" and not value >= 0:
                self.fail(where, key, "must be zero or more")
            if kind == "above_one" and not value > 1:
                self.fail(where, key, "must be above 1")
            if kind == "fraction" and not 0 < value <= 1:
                self.fail(where, key, "must lie in (0, 1]")
            return value
        if kind == "count":
            if isinstance(value, bool) or not isinstance(value, int) or value < 1:
                self.fail(where, key, "must be a whole number of at least 1")
            return value
        if kind == "layers":
            if not isinstance(value, dict):
                self.fail(where, key, "must be a table of layer = fraction")
            result = {}
            for layer, adjustment in value.items():
                if isinstance(adjustment, bool) or not isinstance(adjustment, (int, float)) \
                        or not 0 <= adjustment <= 1:
                    self.fail(where, key, f"{layer} must be a number in [0, 1]")
                result[layer] = float(adjustment)
            return result
        raise AssertionError(kind)

    def path_value(self, where, key, text) -> Path:
        expanded = _expand(text)
        if expanded is None:
            missing = [name for name in _variables(text) if name not in os.environ]
            self.fail(where, key, f"environment variable ${missing[0]} is not set (in {text!r})")
        expanded = os.path.expanduser(expanded)
        result = Path(expanded)
        if not result.is_absolute():
            result = self.folder / result
        return Path(os.path.normpath(result))


VARIABLE = re.compile(r"\$(?:\{([A-Za-z_][A-Za-z0-9_]*)\}|([A-Za-z_][A-Za-z0-9_]*))")


def _variables(text):
    return [match.group(1) or match.group(2) for match in VARIABLE.finditer(text)]


def _expand(text):
    missing = False

    def replace(match):
        nonlocal missing
        name = match.group(1) or match.group(2)
        if name not in os.environ:
            missing = True
            return match.group(0)
        return os.environ[name]

    result = VARIABLE.sub(replace, text)
    return None if missing else result
