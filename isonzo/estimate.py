"""Wire resistance and capacitance per micron fitted to an extraction, and the gap
between a round's estimates and the next extraction."""

from __future__ import annotations

import re
from dataclasses import dataclass

from .model import NetEstimate, WireModel
from .spef import SpefIndex, unescape
from .steiner import steinerized_mst, manhattan

SAMPLE_NETS = 600
MIN_LENGTH_UM = 10.0
# Resistance is fitted on longer nets only, because the vias at the pins dominate a short net's resistance
# but add little delay.
MIN_RESISTANCE_LENGTH_UM = 30.0
MAX_PINS = 16
# used only where an extraction gives no routed net to fit
FALLBACK_R_PER_UM = 0.25
FALLBACK_C_PER_UM = 2.0e-4

_UNIT = {"": 1.0, "F": 1e12, "PF": 1.0, "FF": 1e-3, "NF": 1e3, "UF": 1e6, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


@dataclass
class NetFigures:
    """Extracted total capacitance (pF, coupling included) and resistance (ohm) of a net."""
    capacitance: float
    resistance: float


def units(index: SpefIndex) -> tuple[float, float]:
    """pF per capacitance unit and ohm per resistance unit of a SPEF header."""
    found = []
    for key in ("C_UNIT", "R_UNIT"):
        match = re.search(rf"^\*{key}\s+([\d.eE+-]+)\s+(\w+)", index.header, re.M)
        if match is None:
            raise ValueError(f"{index.path}: no *{key}")
        found.append(float(match.group(1)) * _UNIT[match.group(2).upper()])
    return found[0], found[1]


def net_figures(index: SpefIndex, net: str) -> NetFigures | None:
    """Figures of one net by database or timer name, or None if the SPEF lacks it."""
    name = unescape(net)
    if name not in index:
        return None
    c_unit, r_unit = units(index)
    text = index.block(name)
    header = text.split("\n", 1)[0].split()
    capacitance = float(header[2]) * c_unit if len(header) > 2 else 0.0
    resistance = 0.0
    if "*RES" in text:
        for line in text.split("*RES", 1)[1].splitlines():
            words = line.split()
            if len(words) >= 4 and words[0].isdigit():
                resistance += float(words[3])
    return NetFigures(capacitance, resistance * r_unit)


def steiner_length(points: list[tuple[float, float]]) -> float:
    if len(points) < 2:
        return 0.0
    nodes, edges = steinerized_mst(points)
    return sum(manhattan(nodes[a], nodes[b]) for a, b in edges)


def fit_wire(server, spefs: dict[str, object], indexes: dict[str, SpefIndex] | None = None) -> tuple[WireModel, dict]:
    """Resistance and capacitance per micron of Steiner length, per corner. Fitting
    against the Steiner length that the planners estimate, not the routed length,
    takes the router's detours into the figures."""
    nets = server.query("isonzo::signal_nets")
    candidates = sorted(name for name, count in nets if 2 <= count <= MAX_PINS)
    step = max(1, len(candidates) // SAMPLE_NETS)
    sample = candidates[::step][:SAMPLE_NETS]
    pins = server.query("isonzo::net_pins", sample) if sample else {}
    lengths = {}
    for net, items in pins.items():
        length = steiner_length([(float(x), float(y)) for _, x, y in items])
        if length >= MIN_LENGTH_UM:
            lengths[net] = length

    r_per_um = {}
    c_per_um = {}
    detail = {}
    for corner, path in spefs.items():
        index = (indexes or {}).get(corner) or SpefIndex(path)
        total_length = total_capacitance = 0.0
        long_length = total_resistance = 0.0
        for net, length in lengths.items():
            figures = net_figures(index, net)
            if figures is None:
                continue
            total_length += length
            total_capacitance += figures.capacitance
            if length >= MIN_RESISTANCE_LENGTH_UM:
                long_length += length
                total_resistance += figures.resistance
        if total_length > 0:
            c_per_um[corner] = total_capacitance / total_length
            r_per_um[corner] = max(total_resistance / long_length, 1e-3) if long_length > 0 else FALLBACK_R_PER_UM
        else:
            c_per_um[corner] = FALLBACK_C_PER_UM
            r_per_um[corner] = FALLBACK_R_PER_UM
        detail[corner] = {"nets": len(lengths), "length_um": round(total_length, 1),
                          "c_per_um": c_per_um[corner], "r_per_um": r_per_um[corner]}
    return WireModel(r_per_um=r_per_um, c_per_um=c_per_um), detail


def estimated_capacitance(estimate: NetEstimate, wire: WireModel, corner: str) -> float:
    return wire.c_per_um[corner] * estimate.length()


def estimate_gap(estimates: dict[str, NetEstimate], wire: WireModel, spefs: dict[str, object]) -> dict[str, float]:
    """Median ratio of extracted to estimated wire capacitance over the kept
    estimates, per corner. Above 1 the estimates were optimistic."""
    gaps = {}
    for corner, path in spefs.items():
        index = SpefIndex(path)
        ratios = []
        for net, estimate in estimates.items():
            planned = estimated_capacitance(estimate, wire, corner)
            if planned <= 1e-6:
                continue
            figures = net_figures(index, net)
            if figures is None:
                continue
            ratios.append(figures.capacitance / planned)
        if ratios:
            ratios.sort()
            gaps[corner] = ratios[len(ratios) // 2]
    return gaps
