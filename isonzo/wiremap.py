"""Measured wire use per global-routing cell and layer, and the room test of an edit's wires."""

from __future__ import annotations

import json
import math
from pathlib import Path

import numpy as np

from .congestion import crossings
from .model import Rect

# use and capacity are compared in tracks; smaller differences are rounding
EPS = 1e-6

Segment = tuple[float, float, float, float]


def _direction(segment) -> str:
    x0, y0, x1, y1 = segment[:4]
    return "H" if abs(x1 - x0) >= abs(y1 - y0) else "V"


def ells(x0: float, y0: float, x1: float, y1: float) -> list[list[Segment]]:
    """The ways of laying an edge over the grid: a straight run, or the two Ls, horizontal leg first."""
    if abs(x1 - x0) < EPS or abs(y1 - y0) < EPS:
        return [[(x0, y0, x1, y1)]]
    return [[(x0, y0, x1, y0), (x1, y0, x1, y1)], [(x0, y0, x0, y1), (x0, y1, x1, y1)]]


def estimate_segments(estimate) -> list[Segment]:
    """The edges of a net estimate between their node coordinates."""
    nodes = estimate.nodes
    return [(nodes[a][1], nodes[a][2], nodes[b][1], nodes[b][2]) for a, b, _length in estimate.edges]


class WireMap:
    def __init__(self, cell_um: float, columns: int, rows: int, layers: dict[str, str],
                 usage: dict[str, np.ndarray], capacity: dict[str, np.ndarray], limit: float):
        self.cell = float(cell_um)
        self.columns = int(columns)
        self.rows = int(rows)
        self.layers = dict(layers)
        self.limit = float(limit)
        shape = (self.rows, self.columns)
        self.usage = {name: np.array(usage[name], dtype=float).reshape(shape) for name in self.layers}
        self.capacity = {name: np.array(capacity[name], dtype=float).reshape(shape) for name in self.layers}
        # each direction's layers taken together
        self.use = {}
        self.room = {}
        for direction in ("H", "V"):
            names = [name for name, way in self.layers.items() if way == direction]
            self.use[direction] = sum((self.usage[name] for name in names), np.zeros(shape))
            self.room[direction] = sum((self.capacity[name] for name in names), np.zeros(shape))
        self.wires: dict[str, list[tuple[float, float, float, float, str]]] = {}
        self._kept: dict[str, tuple[dict, dict, dict]] = {}

    # measured wires

    def route_use(self, nets: dict[str, list]) -> None:
        """Keeps the routed segments of each net, (x0, y0, x1, y1) or (x0, y0, x1, y1, layer), whose use the
        measured usage already holds. A segment without a layer counts in the direction that it runs."""
        for net, segments in nets.items():
            kept = []
            for segment in segments:
                if len(segment) > 4 and segment[4] in self.layers:
                    direction = self.layers[segment[4]]
                else:
                    direction = _direction(segment)
                kept.append((float(segment[0]), float(segment[1]), float(segment[2]), float(segment[3]), direction))
            self.wires[net] = kept

    # the room test

    def _cells(self, segment, direction, change: dict, sign: float) -> None:
        for row, column, span in crossings(*segment[:4], self.cell, self.columns, self.rows):
            if span > 0:
                key = (row, column, direction)
                change[key] = change.get(key, 0.0) + sign * span

    def _over(self, key, added: float) -> bool:
        row, column, direction = key
        before = self.use[direction][row, column]
        after = before + added
        bound = self.limit * self.room[direction][row, column]
        return after > bound + EPS and (before <= bound + EPS or after > before + EPS)

    def _lay(self, segments: list[Segment], change: dict) -> tuple[dict, list]:
        """Lays planned edges one by one, each the way that takes fewest cells over the limit, then the one
        that leaves the fullest cell lowest. Returns the use added and the pieces laid."""
        laid = []
        for edge in segments:
            best = None
            for pieces in ells(*edge[:4]):
                trial = dict(change)
                for piece in pieces:
                    self._cells(piece, _direction(piece), trial, 1.0)
                touched = {key for piece in pieces
                           for key in ((r, c, _direction(piece)) for r, c, span in
                                       crossings(*piece, self.cell, self.columns, self.rows) if span > 0)}
                over = sum(self._over(key, trial[key]) for key in touched)
                fullest = max((self.ratio(*key, added=trial[key]) for key in touched), default=0.0)
                if best is None or (over, fullest) < best[0]:
                    best = ((over, fullest), trial, pieces)
            change = best[1]
            laid += [(*piece, _direction(piece)) for piece in best[2]]
        return change, laid

    def _change(self, destroyed: list[str], planned) -> tuple[dict, dict, set]:
        change: dict = {}
        for net in destroyed:
            for segment in self.wires.get(net, ()):
                self._cells(segment, segment[4], change, -1.0)
        if isinstance(planned, dict):
            groups = planned
        else:
            groups = {None: list(planned)}
        laid = {}
        new_cells = set()
        for net, segments in groups.items():
            before = dict(change)
            change, pieces = self._lay(list(segments), change)
            laid[net] = pieces
            new_cells.update(key for key, value in change.items() if value > before.get(key, 0.0) + EPS)
        return change, laid, new_cells

    def check(self, destroyed: list[str], planned) -> list[tuple[int, int, str]]:
        """Grid cells (row, column, direction) on the planned wires that the change takes above the limit of
        the capacity of their direction's layers, where they lay lower before or rose. planned is a list of
        (x0, y0, x1, y1) edges, or a dict of such lists by net."""
        change, _laid, new_cells = self._change(destroyed, planned)
        return sorted(key for key in new_cells if self._over(key, change[key]))

    def commit(self, destroyed: list[str], planned, key: str) -> None:
        """Takes the destroyed nets off and lays the planned wires, remembered under key for undo. Wires of a
        net given in a planned dict can be destroyed again by a later edit."""
        if key in self._kept:
            raise ValueError(f"wire map change {key} is already committed")
        change, laid, _new = self._change(destroyed, planned)
        for (row, column, direction), value in change.items():
            self.use[direction][row, column] += value
        removed = {net: self.wires.pop(net) for net in destroyed if net in self.wires}
        replaced = {net: self.wires.get(net) for net in laid if net is not None}
        for net, pieces in laid.items():
            if net is not None:
                self.wires[net] = pieces
        self._kept[key] = (change, removed, replaced)

    def undo(self, key: str) -> None:
        change, removed, replaced = self._kept.pop(key)
        for (row, column, direction), value in change.items():
            self.use[direction][row, column] -= value
        for net, old in replaced.items():
            if old is None:
                self.wires.pop(net, None)
            else:
                self.wires[net] = old
        self.wires.update(removed)

    # figures

    def ratio(self, row: int, column: int, direction: str, added: float = 0.0) -> float:
        room = self.room[direction][row, column]
        used = self.use[direction][row, column] + added
        if room <= EPS:
            return math.inf if used > EPS else 0.0
        return used / room

    def box(self, row: int, column: int) -> Rect:
        return Rect(column * self.cell, row * self.cell, (column + 1) * self.cell, (row + 1) * self.cell)

    def cell_at(self, x: float, y: float) -> tuple[int, int]:
        return (min(self.rows - 1, max(0, int(y // self.cell))), min(self.columns - 1, max(0, int(x // self.cell))))

    def describe(self, row: int, column: int, direction: str, added: float = 0.0) -> str:
        box = self.box(row, column)
        used = self.use[direction][row, column] + added
        return (f"gcell ({box.x0:.1f}, {box.y0:.1f})-({box.x1:.1f}, {box.y1:.1f}) {direction}: "
                f"{used:.1f} of {self.room[direction][row, column]:.1f} tracks, limit {self.limit:.2f}")

    def over_limit(self, direction: str) -> int:
        return int(np.count_nonzero(self.use[direction] > self.limit * self.room[direction] + EPS))

    def set_use(self, row: int, column: int, direction: str, ratio: float) -> None:
        """Sets a cell's use to ratio of its capacity, for tests: the difference goes to the direction's first
        layer."""
        wanted = ratio * self.room[direction][row, column]
        first = next(name for name, way in self.layers.items() if way == direction)
        difference = wanted - self.use[direction][row, column]
        self.usage[first][row, column] += difference
        self.use[direction][row, column] = wanted


def capacity(cell_um: float, columns: int, rows: int, die: tuple[float, float], direction: str, pitch: float,
             adjustment: float) -> np.ndarray:
    """Tracks of one layer across each cell, less the layer's adjustment share. Cells at the die's top and
    right edges are cut to the die."""
    heights = np.minimum(cell_um, die[1] - np.arange(rows) * cell_um).clip(min=0.0)
    widths = np.minimum(cell_um, die[0] - np.arange(columns) * cell_um).clip(min=0.0)
    across = heights[:, None] * np.ones(columns) if direction == "H" else np.ones(rows)[:, None] * widths[None, :]
    return np.floor(across / pitch + EPS) * (1.0 - adjustment)


def load(path, adjustments: dict[str, float], limit: float) -> WireMap:
    """The wire map of a measurement written by congestion.write_wires."""
    data = json.loads(Path(path).read_text())
    cell, columns, rows, die = data["cell_um"], data["columns"], data["rows"], tuple(data["die"])
    layers = {}
    capacities = {}
    for layer in data["layers"]:
        name, direction = layer["name"], layer["direction"]
        if direction not in ("H", "V"):
            raise ValueError(f"routing layer {name} has no preferred direction in {path}")
        layers[name] = direction
        capacities[name] = capacity(cell, columns, rows, die, direction, layer["pitch"],
                                    float(adjustments.get(name, 0.0)))
    usage = {name: np.array(data["usage"][name], dtype=float) for name in layers}
    names = list(layers)
    wires = WireMap(cell, columns, rows, layers, usage, capacities, limit)
    wires.route_use({net: [(*line[:4], names[line[4]]) for line in lines] for net, lines in data["nets"].items()})
    return wires
