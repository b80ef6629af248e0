"""Liberty reader: cells, pins, limits, table ranges and fitted buffer models."""

from __future__ import annotations

import os
import re
from collections.abc import Mapping
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from .model import CellModel, InputError


REFERENCE_SLEW_NS = 0.174
ROW_HEIGHT_UM = 3.78

SLEW_VARIABLES = {"input_net_transition", "input_transition_time", "constrained_pin_transition",
                  "related_pin_transition"}
LOAD_VARIABLES = {"total_output_net_capacitance"}
DELAY_TABLES = {"cell_rise", "cell_fall"}
TRANSITION_TABLES = {"rise_transition", "fall_transition"}
CONSTRAINT_TABLES = {"rise_constraint", "fall_constraint"}
KEPT_TABLES = DELAY_TABLES | TRANSITION_TABLES | CONSTRAINT_TABLES
SKIPPED_GROUPS = {"internal_power", "leakage_power", "test_cell", "wire_load", "wire_load_table",
                  "power_lut_template", "output_current_template", "ccsn_first_stage", "ccsn_last_stage",
                  "receiver_capacitance", "output_current_rise", "output_current_fall", "statetable",
                  "dynamic_current", "intrinsic_parasitic"}


class LibertyError(InputError):
    pass


# Syntax

_SPACE = re.compile(r'(?:\s+|\\\r?\n|/\*.*?\*/)*', re.S)
_NAME = re.compile(r'[A-Za-z_][A-Za-z0-9_.]*')
_GAP = re.compile(r'[ \t]*(?:\\\r?\n[ \t]*)?')
_VALUE = re.compile(r'"((?:[^"\\]|\\.)*)"|([^;\n}]*)', re.S)
_END = re.compile(r'[ \t]*(?:;|(?=\r?\n)|(?=\})|\Z)')
_ARGS = re.compile(r'\(((?:"(?:[^"\\]|\\.)*"|[^")])*)\)', re.S)
_STRING = re.compile(r'"((?:[^"\\]|\\.)*)"|([^,\s"\\]+)', re.S)


@dataclass
class Group:
    kind: str
    args: list[str]
    attrs: dict[str, str] = field(default_factory=dict)
    complex: dict[str, str] = field(default_factory=dict)
    groups: list["Group"] = field(default_factory=list)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def _split_args(text: str) -> list[str]:
    items = []
    for match in _STRING.finditer(text):
        item = match.group(1) if match.group(1) is not None else match.group(2)
        items.append(item.replace("\\\n", " ").replace("\\\r\n", " "))
    return items


def parse(text: str, path: str = "<liberty>") -> Group:
    """Parse Liberty text into a group tree. Power and test groups are skipped."""
    position = 0
    length = len(text)
    stack: list[Group] = []
    root: Group | None = None

    def fail(message, at):
        line = text.count("\n", 0, at) + 1
        raise LibertyError(f"{path}:{line}: {message}")

    while True:
        position = _SPACE.match(text, position).end()
        if position >= length:
            break
        if text[position] == "}":
            if not stack:
                fail("unbalanced '}'", position)
            group = stack.pop()
            position += 1
            if text.startswith(";", _GAP.match(text, position).end()):
                position = _GAP.match(text, position).end() + 1
            if not stack:
                root = group
                break
            continue
        if text[position] == ";":
            position += 1
            continue

        match = _NAME.match(text, position)
        if not match:
            fail(f"unexpected {text[position:position + 20]!r}", position)
        name = match.group(0)
        start = position
        position = _GAP.match(text, match.end()).end()

        if position < length and text[position] == ":":
            position = _GAP.match(text, position + 1).end()
            value = _VALUE.match(text, position)
            if value.group(1) is not None:
                content = value.group(1)
            else:
                content = value.group(2).strip()
            end = _END.match(text, value.end())
            if not end:
                fail(f"expected ';' after the value of {name}", value.end())
            position = end.end()
            if not stack:
                fail(f"attribute {name} outside a group", start)
            stack[-1].attrs[name] = content
            continue

        if position < length and text[position] == "(":
            args = _ARGS.match(text, position)
            if not args:
                fail(f"unclosed argument list of {name}", position)
            position = _SPACE.match(text, args.end()).end()
            if position < length and text[position] == "{":
                group = Group(name, _split_args(args.group(1)))
                if name in SKIPPED_GROUPS and stack:
                    position = _skip_group(text, position + 1, path)
                    continue
                if stack:
                    stack[-1].groups.append(group)
                stack.append(group)
                position += 1
                continue
            if position < length and text[position] == ";":
                position += 1
            if not stack:
                fail(f"statement {name} outside a group", start)
            stack[-1].complex.setdefault(name, args.group(1))
            continue

        fail(f"expected ':' or '(' after {name}", position)

    if stack:
        raise LibertyError(f"{path}: end of file inside group {stack[-1].kind}({', '.join(stack[-1].args)})")
    if root is None:
        raise LibertyError(f"{path}: no library group")
    return root


_BRACE = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)


def _skip_group(text, position, path):
    depth = 1
    for match in _BRACE.finditer(text, position):
        token = match.group(0)
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                return match.end()
    raise LibertyError(f"{path}: end of file inside a group")


# Library model

@dataclass
class Table:
    kind: str
    related_pin: str
    timing_type: str
    timing_sense: str
    slew_index: tuple[float, ...] | None
    load_index: tuple[float, ...] | None
    raw_values: str
    transpose: bool
    time_scale: float

    @property
    def values(self) -> np.ndarray:
        """Table in ns, rows by input slew and columns by load (one row when the table has no slew axis)."""
        rows = [[float(item) for item in row.replace(",", " ").split()] for row in _split_args(self.raw_values)]
        array = np.array(rows, dtype=float) * self.time_scale
        if self.transpose:
            array = array.T
        if array.ndim == 1:
            array = array.reshape(1, -1)
        return array


@dataclass
class Pin:
    name: str
    direction: str = ""
    capacitance: float | None = None
    rise_capacitance: float | None = None
    fall_capacitance: float | None = None
    max_capacitance: float | None = None
    max_transition: float | None = None
    max_fanout: int | None = None
    function: str | None = None
    clock: bool = False
    tables: list[Table] = field(default_factory=list)
    first_load_index: float | None = None
    first_slew_index: float | None = None
    least_slew: float | None = None

    @property
    def input_cap(self) -> float:
        return max(value for value in (self.capacitance, self.rise_capacitance, self.fall_capacitance, 0.0)
                   if value is not None)


@dataclass
class Cell:
    name: str
    area: float = 0.0
    dont_use: bool = False
    dont_touch: bool = False
    filler: bool = False
    macro: bool = False
    footprint: str = ""
    pins: dict[str, Pin] = field(default_factory=dict)

    @property
    def inputs(self) -> list[Pin]:
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    @property
    def outputs(self) -> list[Pin]:
        return [pin for pin in self.pins.values() if pin.direction in ("output", "inout")]

    def unate(self) -> str | None:
        """'buffer' or 'inverter' for a one-input, one-output cell whose function says so."""
        inputs, outputs = self.inputs, self.outputs
        if len(inputs) != 1 or len(outputs) != 1 or not outputs[0].function:
            return None
        function = outputs[0].function.replace(" ", "")
        name = inputs[0].name
        while function.startswith("(") and function.endswith(")"):
            function = function[1:-1]
        if function == name:
            return "buffer"
        if function in (f"!{name}", f"!({name})", f"{name}'", f"({name})'"):
            return "inverter"
        return None


@dataclass
class Library:
    name: str
    path: Path
    time_unit_ns: float = 1.0
    cap_unit_pf: float = 1.0
    default_max_transition: float | None = None
    default_max_capacitance: float | None = None
    default_max_fanout: float | None = None
    cells: dict[str, Cell] = field(default_factory=dict)


@dataclass
class LibrarySet:
    """The Liberty files of one corner, searched in order."""
    libraries: list[Library]

    def find(self, name: str) -> tuple[Cell, Library] | None:
        for library in self.libraries:
            cell = library.cells.get(name)
            if cell is not None:
                return cell, library
        return None

    def cell(self, name: str) -> Cell:
        found = self.find(name)
        if found is None:
            raise KeyError(name)
        return found[0]

    def library_of(self, name: str) -> Library:
        found = self.find(name)
        if found is None:
            raise KeyError(name)
        return found[1]

    def __contains__(self, name: str) -> bool:
        return self.find(name) is not None

    def cell_names(self) -> set[str]:
        return {name for library in self.libraries for name in library.cells}


_TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
_CAP_UNITS = {"f": 1e12, "mf": 1e9, "uf": 1e6, "nf": 1e3, "pf": 1.0, "ff": 1e-3}


def _time_unit(text: str, path) -> float:
    match = re.fullmatch(r"\s*([0-9.eE+-]*)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in _TIME_UNITS:
        raise LibertyError(f"{path}: time_unit {text!r} not understood")
    return float(match.group(1) or 1) * _TIME_UNITS[match.group(2).lower()]


def _cap_unit(text: str, path) -> float:
    items = _split_args(text)
    if len(items) != 2 or items[1].lower() not in _CAP_UNITS:
        raise LibertyError(f"{path}: capacitive_load_unit ({text}) not understood")
    return float(items[0]) * _CAP_UNITS[items[1].lower()]


def _number(text, path, what) -> float:
    try:
        return float(text)
    except (TypeError, ValueError):
        raise LibertyError(f"{path}: {what}: {text!r} is not a number") from None


def _flag(text) -> bool:
    return str(text).strip().lower() == "true"


def _floats(text) -> tuple[float, ...]:
    return tuple(float(item) for item in re.sub(r'["\\,]', " ", text).split())


def _bits(name: str, types: dict, bus_type: str | None) -> list[str]:
    match = re.fullmatch(r"(.+)\[(\d+)(?::(\d+))?\]", name)
    if match:
        base, first, last = match.group(1), int(match.group(2)), match.group(3)
        last = first if last is None else int(last)
        step = 1 if last >= first else -1
        return [f"{base}[{bit}]" for bit in range(first, last + step, step)]
    if bus_type is not None:
        first, last = types[bus_type]
        step = 1 if last >= first else -1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
    return [name]


class _Builder:
    def __init__(self, root: Group, path: Path):
        self.root = root
        self.path = path
        attrs = root.attrs
        self.library = Library(name=root.args[0] if root.args else path.stem, path=path)
        library = self.library
        if "time_unit" in attrs:
            library.time_unit_ns = _time_unit(attrs["time_unit"], path)
        if "capacitive_load_unit" in root.complex:
            library.cap_unit_pf = _cap_unit(root.complex["capacitive_load_unit"], path)
        if "default_max_transition" in attrs:
            library.default_max_transition = self.time(attrs["default_max_transition"], "default_max_transition")
        if "default_max_capacitance" in attrs:
            library.default_max_capacitance = self.cap(attrs["default_max_capacitance"], "default_max_capacitance")
        if "default_max_fanout" in attrs:
            library.default_max_fanout = _number(attrs["default_max_fanout"], path, "default_max_fanout")

        self.templates = {}
        for group in root.groups:
            if group.kind == "lu_table_template" and group.args:
                self.templates[group.args[0]] = group
        self.types = {}
        for group in root.children("type"):
            if group.args and "bit_from" in group.attrs and "bit_to" in group.attrs:
                self.types[group.args[0]] = (int(float(group.attrs["bit_from"])), int(float(group.attrs["bit_to"])))

    def time(self, text, what):
        return _number(text, self.path, what) * self.library.time_unit_ns

    def cap(self, text, what):
        return _number(text, self.path, what) * self.library.cap_unit_pf

    def build(self) -> Library:
        for group in self.root.children("cell"):
            for name in group.args:
                self.library.cells[name] = self.cell(name, group)
        return self.library

    def cell(self, name: str, group: Group) -> Cell:
        attrs = group.attrs
        cell = Cell(name=name,
                    area=_number(attrs.get("area", 0), self.path, f"cell {name} area"),
                    dont_use=_flag(attrs.get("dont_use", "")),
                    dont_touch=_flag(attrs.get("dont_touch", "")),
                    filler=_flag(attrs.get("is_filler_cell", "")) or _flag(attrs.get("is_decap_cell", "")),
                    macro=_flag(attrs.get("is_macro_cell", "")) or bool(group.children("memory")),
                    footprint=attrs.get("cell_footprint", ""))
        for child in group.groups:
            if child.kind == "pin":
                for pin_name in child.args:
                    for bit in _bits(pin_name, self.types, None):
                        self.pin(cell, bit, [child])
            elif child.kind == "bus":
                bus_type = child.attrs.get("bus_type")
                if bus_type not in self.types:
                    raise LibertyError(f"{self.path}: cell {name} bus {child.args}: unknown bus_type {bus_type}")
                for bus_name in child.args:
                    for bit in _bits(bus_name, self.types, bus_type):
                        self.pin(cell, bit, [child])
                    for member in child.children("pin"):
                        for member_name in member.args:
                            for bit in _bits(member_name, self.types, None):
                                self.pin(cell, bit, [member])
        self.finish(cell)
        if not cell.macro and not group.children("ff") and not group.children("latch") \
                and "clock_gating_integrated_cell" not in attrs:
            # a clocked output that Liberty gives no function for belongs to a hard macro
            cell.macro = any(pin.direction == "output" and not pin.function
                             and any(table.timing_type in ("rising_edge", "falling_edge") for table in pin.tables)
                             for pin in cell.pins.values())
        return cell

    def pin(self, cell: Cell, name: str, groups: list[Group]):
        pin = cell.pins.get(name) or Pin(name=name)
        cell.pins[name] = pin
        for group in groups:
            attrs = group.attrs
            where = f"cell {cell.name} pin {name}"
            if "direction" in attrs:
                pin.direction = attrs["direction"].strip('"')
            for key in ("capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance"):
                if key in attrs:
                    setattr(pin, key, self.cap(attrs[key], f"{where} {key}"))
            if "max_transition" in attrs:
                pin.max_transition = self.time(attrs["max_transition"], f"{where} max_transition")
            if "max_fanout" in attrs:
                pin.max_fanout = int(_number(attrs["max_fanout"], self.path, f"{where} max_fanout"))
            if "function" in attrs:
                pin.function = attrs["function"]
            if "clock" in attrs:
                pin.clock = _flag(attrs["clock"])
            for timing in group.children("timing"):
                self.timing(pin, timing, where)

    def timing(self, pin: Pin, group: Group, where: str):
        attrs = group.attrs
        related = attrs.get("related_pin", "").strip()
        for child in group.groups:
            if child.kind not in KEPT_TABLES:
                continue
            template_name = child.args[0] if child.args else "scalar"
            template = self.templates.get(template_name)
            variables = []
            indices = []
            for axis in ("1", "2", "3"):
                variable = template.attrs.get(f"variable_{axis}") if template else None
                index = child.complex.get(f"index_{axis}") or (template.complex.get(f"index_{axis}")
                                                                if template else None)
                if variable is None and index is None:
                    break
                if variable is None:
                    raise LibertyError(f"{self.path}: {where}: table {child.kind} uses template "
                                       f"{template_name} without variable_{axis}")
                if index is None:
                    raise LibertyError(f"{self.path}: {where}: table {child.kind} has no index_{axis}")
                variables.append(variable)
                try:
                    indices.append(_floats(index))
                except ValueError:
                    raise LibertyError(f"{self.path}: {where}: index_{axis} of {child.kind} is not a list of "
                                       f"numbers") from None
            slew = load = None
            slew_axis = load_axis = None
            for axis, (variable, index) in enumerate(zip(variables, indices)):
                if variable in SLEW_VARIABLES and slew is None:
                    slew = tuple(value * self.library.time_unit_ns for value in index)
                    slew_axis = axis
                elif variable in LOAD_VARIABLES:
                    load = tuple(value * self.library.cap_unit_pf for value in index)
                    load_axis = axis
            if child.kind in CONSTRAINT_TABLES:
                # keep the constrained pin's slew axis; the related pin's axis is the clock's
                constrained = [i for i, variable in enumerate(variables) if variable == "constrained_pin_transition"]
                if constrained:
                    slew = tuple(value * self.library.time_unit_ns for value in indices[constrained[0]])
                    slew_axis = constrained[0]
                else:
                    slew = None
            transpose = slew_axis is not None and load_axis is not None and load_axis < slew_axis
            pin.tables.append(Table(kind=child.kind, related_pin=related,
                                    timing_type=attrs.get("timing_type", "combinational"),
                                    timing_sense=attrs.get("timing_sense", ""),
                                    slew_index=slew, load_index=load,
                                    raw_values=child.complex.get("values", ""),
                                    transpose=transpose, time_scale=self.library.time_unit_ns))

    def finish(self, cell: Cell):
        for pin in cell.pins.values():
            loads = [table.load_index[0] for table in pin.tables
                     if table.kind in DELAY_TABLES | TRANSITION_TABLES and table.load_index]
            pin.first_load_index = min(loads) if loads else None

        slews: dict[str, list[float]] = {}
        for pin in cell.pins.values():
            for table in pin.tables:
                if not table.slew_index:
                    continue
                if table.kind in CONSTRAINT_TABLES:
                    slews.setdefault(pin.name, []).append(table.slew_index[0])
                elif table.related_pin:
                    for related in table.related_pin.split():
                        for bit in _bits(related, self.types, None):
                            if bit in cell.pins:
                                slews.setdefault(bit, []).append(table.slew_index[0])
                            else:
                                # a bus named as a whole: every bit of it
                                for other in cell.pins:
                                    if other.startswith(related + "["):
                                        slews.setdefault(other, []).append(table.slew_index[0])
        for name, values in slews.items():
            cell.pins[name].first_slew_index = min(values)

        for pin in cell.outputs:
            least = []
            for table in pin.tables:
                if table.kind in TRANSITION_TABLES and table.raw_values:
                    try:
                        least.append(float(table.values.min()))
                    except ValueError:
                        raise LibertyError(f"{self.path}: cell {cell.name} pin {pin.name}: "
                                           f"{table.kind} values are not numbers") from None
            pin.least_slew = min(least) if least else None


_CACHE: dict[tuple, Library] = {}


def read_liberty(path) -> Library:
    path = Path(path)
    try:
        status = os.stat(path)
    except OSError as error:
        raise LibertyError(f"{path}: cannot read Liberty file: {error.strerror}") from None
    key = (str(path.resolve()), status.st_mtime_ns, status.st_size)
    if key in _CACHE:
        return _CACHE[key]
    try:
        with open(path, "r", encoding="utf-8", errors="replace") as stream:
            text = stream.read()
    except OSError as error:
        raise LibertyError(f"{path}: cannot read Liberty file: {error.strerror}") from None
    root = parse(text, str(path))
    if root.kind != "library":
        raise LibertyError(f"{path}: top group is {root.kind}, not library")
    library = _Builder(root, path).build()
    _CACHE[key] = library
    return library


def read_libraries(paths) -> LibrarySet:
    return LibrarySet([read_liberty(path) for path in paths])


def load_corners(config) -> dict[str, LibrarySet]:
    """Liberty of every corner of a run configuration, keyed by corner name."""
    return {corner.name: read_libraries(corner.liberty) for corner in config.corners}


# Cell models

def _interpolate(index: tuple[float, ...] | None, table: np.ndarray, value: float) -> np.ndarray:
    if index is None or len(index) < 2 or table.shape[0] == 1:
        return table[0]
    axis = np.asarray(index)
    position = int(np.clip(np.searchsorted(axis, value) - 1, 0, len(axis) - 2))
    x0, x1 = axis[position], axis[position + 1]
    weight = (value - x0) / (x1 - x0)
    return table[position] * (1 - weight) + table[position + 1] * weight


def _fit(loads: np.ndarray, values: np.ndarray, limit: float) -> tuple[float, float]:
    keep = loads <= limit * (1 + 1e-9)
    if keep.sum() < 2:
        keep = np.zeros_like(loads, dtype=bool)
        keep[:2] = True
    slope, intercept = np.polyfit(loads[keep], values[keep], 1)
    return float(intercept), float(slope)


def arc_tables(cell: Cell) -> dict[str, Table]:
    """The delay and transition tables of the input-to-output arc of a buffer-like cell."""
    output = cell.outputs[0]
    found = {}
    for table in output.tables:
        if table.kind in DELAY_TABLES | TRANSITION_TABLES and table.kind not in found:
            found[table.kind] = table
    return found


def cell_model(library, master: str, corner: str | None = None, *, capacitance_fraction: float = 1.0,
               reference_slew: float = REFERENCE_SLEW_NS, width: float | None = None,
               row_height: float = ROW_HEIGHT_UM):
    """Linear delay and output slew against load for a buffer, inverter or delay cell at one corner.

    Each table is read at the reference input slew (0.174 ns, a row of the kit tables, unless given) and
    fitted by least squares over its load points up to the cell's max_capacitance. Each coefficient is the
    larger of the rise and fall fits. The width, which Liberty lacks, is area / row_height unless given.
    """
    if isinstance(library, Mapping):
        library = library[corner]
    if isinstance(library, Library):
        library = LibrarySet([library])
    found = library.find(master)
    if found is None:
        raise KeyError(f"{master}: no Liberty cell in corner {corner}")
    cell, owner = found
    kind = cell.unate()
    if kind is None:
        raise ValueError(f"{master}: not a one-input buffer, inverter or delay cell")
    output = cell.outputs[0]
    tables = arc_tables(cell)
    missing = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"} - tables.keys()
    if missing:
        raise ValueError(f"{master}: missing {', '.join(sorted(missing))} tables")

    max_cap = output.max_capacitance if output.max_capacitance is not None else owner.default_max_capacitance
    if max_cap is None:
        max_cap = max(tables["cell_rise"].load_index)
    fits = {}
    for name, (rise, fall) in {"delay": ("cell_rise", "cell_fall"),
                               "slew": ("rise_transition", "fall_transition")}.items():
        lines = []
        for key in (rise, fall):
            table = tables[key]
            curve = _interpolate(table.slew_index, table.values, reference_slew)
            if table.load_index is None or len(curve) != len(table.load_index):
                raise ValueError(f"{master}: {key} has no load axis that matches its values")
            lines.append(_fit(np.asarray(table.load_index), curve, max_cap))
        fits[name] = (max(lines[0][0], lines[1][0]), max(lines[0][1], lines[1][1]))

    max_fanout = output.max_fanout if output.max_fanout is not None else owner.default_max_fanout
    return CellModel(
        name=master,
        inverting=kind == "inverter",
        area=cell.area,
        width=width if width is not None else cell.area / row_height,
        input_cap=cell.inputs[0].input_cap,
        max_cap=max_cap * capacitance_fraction,
        max_fanout=int(max_fanout) if max_fanout is not None else 1_000_000,
        delay=fits["delay"],
        slew=fits["slew"],
    )
