"""Decisions of the routing step: the capacity model, retries of detours, undone edits and the reroute cost."""

from __future__ import annotations

import math
from dataclasses import dataclass, field

import numpy as np

from .changes import tcl_split
from .congestion import centre_line, crossings

# untouched nets routed along with one retry
ALONG = 16


def capacity_use(usage: dict, wires: dict, destroyed, cell_um: float, columns: int, rows: int) -> dict:
    """The measured use by layer less the centre lines of the destroyed nets, never below zero."""
    use = {layer: np.array(grid, dtype=float).reshape(rows, columns) for layer, grid in usage.items()}
    for net in destroyed:
        for line in wires.get(net, ()):
            grid = use.get(line[4])
            if grid is None:
                continue
            for row, column, span in crossings(*centre_line(*line[:4]), cell_um, columns, rows):
                grid[row, column] -= span
    return {layer: np.clip(grid, 0.0, None) for layer, grid in use.items()}


def _cell_range(low: float, high: float, cell_um: float, count: int) -> range:
    first = max(0, int(low // cell_um) - 1)
    last = min(count - 1, int(high // cell_um) + 1)
    return range(first, last + 1)


def forcing_cells(use: dict, room: dict, cell_um: float, box, limit: float) -> list[tuple[int, int, str, float]]:
    """Cells around a pin box, in the directions that the net needs, whose use is at least limit of their room."""
    x0, y0, x1, y1 = box
    rows, columns = next(iter(use.values())).shape
    needed = []
    if int(x0 // cell_um) != int(x1 // cell_um):
        needed.append("H")
    if int(y0 // cell_um) != int(y1 // cell_um):
        needed.append("V")
    found = []
    for row in _cell_range(y0, y1, cell_um, rows):
        for column in _cell_range(x0, x1, cell_um, columns):
            for direction in needed:
                capacity = room[direction][row, column]
                used = use[direction][row, column]
                ratio = used / capacity if capacity > 1e-9 else (math.inf if used > 1e-9 else 0.0)
                if ratio >= limit - 1e-9:
                    found.append((row, column, direction, float(ratio)))
    return sorted(found, key=lambda cell: (-cell[3], cell[0], cell[1], cell[2]))


def retry_box(box, cell_um: float, die) -> tuple[float, float, float, float]:
    x0, y0, x1, y1 = box
    return (max(0.0, x0 - cell_um), max(0.0, y0 - cell_um), min(die[0], x1 + cell_um), min(die[1], y1 + cell_um))


def along(wires: dict, forcing, cell_um: float, excluded, count: int = ALONG) -> list[str]:
    """Untouched nets whose wires run through the forcing cells in the cells' direction, longest run first."""
    cells = {(row, column, direction) for row, column, direction, *_ in forcing}
    if not cells:
        return []
    # a grid wide enough for every line, since crossings() folds what lies beyond its edge into the last cell
    far = max((max(line[0], line[2], line[1], line[3]) for lines in wires.values() for line in lines), default=0.0)
    rows = columns = int(far // cell_um) + 2
    excluded = set(excluded)
    runs = {}
    for net, lines in wires.items():
        if net in excluded:
            continue
        total = 0.0
        for line in lines:
            direction = line[4]
            for row, column, span in crossings(*centre_line(*line[:4]), cell_um, columns, rows):
                if (row, column, direction) in cells:
                    total += span
        if total > 1e-9:
            runs[net] = total
    return sorted(runs, key=lambda net: (-runs[net], net))[:count]


# edits of a round

@dataclass
class Edit:
    index: int
    line: str
    command: str
    cells: set = field(default_factory=set)
    nets: set = field(default_factory=set)
    creates: set = field(default_factory=set)
    transaction: int = 0
    # the fix that wrote it; a rebuild is a fix with two insert_cell lines or more
    fix: int = 0
    touched: set = field(default_factory=set)
    # the remove_fill lines that belong to it
    fill: list = field(default_factory=list)


def _instance(pin: str) -> str | None:
    cut = pin.rfind("/")
    return pin[:cut] if cut > 0 else None


def round_edits(lines, transactions: dict | None = None, nets: dict | None = None,
                fixes: dict | None = None) -> list[Edit]:
    edits = []
    fill = []
    for line in lines:
        words = tcl_split(line.strip())
        if not words or not words[0].startswith("isonzo::"):
            continue
        command = words[0][len("isonzo::"):]
        if command in ("round_begin", "round_end", "retry", "undo", "start"):
            continue
        if command == "remove_fill":
            fill.append(line)
            continue
        edit = Edit(len(edits) + 1, line, command, fill=fill)
        fill = []
        arguments = words[1:]
        if command == "insert_cell":
            name, _master, in_net, out_net = arguments[:4]
            loads = tcl_split(arguments[7]) if len(arguments) > 7 else []
            edit.cells = {name} | {cell for cell in map(_instance, loads) if cell}
            edit.nets = {in_net, out_net}
            edit.creates = {out_net}
        elif command in ("remove_cell", "resize", "swap_pins"):
            edit.cells = {arguments[0]}
        elif command == "move_loads":
            edit.cells = {cell for cell in map(_instance, tcl_split(arguments[1])) if cell}
            edit.nets = {arguments[0]}
        edit.transaction = (transactions or {}).get(edit.index, -edit.index)
        # without fix numbers, each transaction is one fix
        edit.fix = fixes.get(edit.index, -edit.index) if fixes is not None else edit.transaction
        edit.touched = set((nets or {}).get(edit.index, ()))
        edits.append(edit)
    return edits


def _rebuilds(edits: list[Edit]) -> set:
    """The transactions that hold a rebuild: a fix with two insert_cell lines or more."""
    inserts = {}
    for edit in edits:
        if edit.command == "insert_cell":
            inserts[edit.fix] = inserts.get(edit.fix, 0) + 1
    fixes = {fix for fix, count in inserts.items() if count >= 2}
    return {edit.transaction for edit in edits if edit.fix in fixes}


def cascade(edits: list[Edit], first: int) -> list[int] | None:
    by_index = {edit.index: edit for edit in edits}
    members: dict[int, list[Edit]] = {}
    for edit in edits:
        members.setdefault(edit.transaction, []).append(edit)
    taken = {edit.index for edit in members[by_index[first].transaction]}
    while True:
        cells = set().union(*(by_index[index].cells for index in taken))
        created = set().union(*(by_index[index].creates for index in taken))
        more = set()
        for edit in edits:
            if edit.index <= first or edit.index in taken:
                continue
            if edit.cells & cells or edit.nets & created:
                more.update(member.index for member in members[edit.transaction])
        if not more - taken:
            break
        taken |= more
    rebuilds = _rebuilds(edits)
    if any(by_index[index].transaction in rebuilds for index in taken):
        return None
    return sorted(taken)


def undo_for(edits: list[Edit], net: str) -> list[int] | None:
    touching = [edit.index for edit in edits if net in edit.touched]
    if not touching:
        return None
    undone = set()
    for index in touching:
        taken = cascade(edits, index)
        if taken is None:
            return None
        undone.update(taken)
    return sorted(undone)


def reserved_sites(edits: list[Edit], undone, sizes: dict, origins: dict) -> list[tuple[float, float, float, float]]:
    boxes = []
    by_index = {edit.index: edit for edit in edits}
    for index in sorted(undone):
        edit = by_index[index]
        words = tcl_split(edit.line.strip())[1:]
        if edit.command == "insert_cell":
            master, x, y = words[1], float(words[4]), float(words[5])
        elif edit.command == "resize":
            master = words[1]
            if len(words) >= 4:
                x, y = float(words[2]), float(words[3])
            elif words[0] in origins:
                x, y = origins[words[0]]
            else:
                continue
        else:
            continue
        width, height = sizes[master]
        boxes.append((x, y, x + width, y + height))
    return boxes


# reroute cost

def reroute_fit(points) -> tuple[float, float]:
    """Least-squares fixed time and time per net through (nets, seconds) points."""
    points = [(float(nets), float(seconds)) for nets, seconds in points]
    if len(points) < 2:
        raise ValueError("the reroute fit needs at least two rounds")
    count = len(points)
    mean_n = sum(n for n, _ in points) / count
    mean_t = sum(t for _, t in points) / count
    spread = sum((n - mean_n) ** 2 for n, _ in points)
    if spread <= 0:
        raise ValueError("the reroute fit needs rounds with different net counts")
    per_net = sum((n - mean_n) * (t - mean_t) for n, t in points) / spread
    return mean_t - per_net * mean_n, per_net


def reroute_cap(fixed_s: float, per_net_s: float, budget_s: float) -> int:
    if per_net_s <= 0:
        raise ValueError("a reroute cap needs a positive time per net")
    return max(0, math.floor((budget_s - fixed_s) / per_net_s + 1e-9))


# detours that the round caused

def start_lengths(wires: dict) -> dict[str, float]:
    """Each net's measured centre-line length in microns."""
    return {net: sum(abs(line[2] - line[0]) + abs(line[3] - line[1]) for line in lines)
            for net, lines in wires.items()}


# A reroute on the same pins lays about its start length (CI's out_data[30]: 626 um of guide against 543 um). One
# half again as long, and detour_min_um longer, was the round's doing (the first pktbuf start's net18053: 2,225 um
# against 949 um after a resize of one load, 0.29 ns of wire delay on the worst path).
CAUSED_GROWTH = 1.5


def caused(detours, start: dict, min_um: float, growth: float = CAUSED_GROWTH) -> list:
    """The detours of new nets, and of nets whose guide runs growth times past their start length and at least
    min_um beyond it."""
    found = []
    for item in detours:
        length = start.get(item.net)
        if length is None or (item.guide_um > growth * length and item.guide_um - length >= min_um):
            found.append(item)
    return found
