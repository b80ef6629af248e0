"""Where hold delay goes on a failing path."""

from __future__ import annotations

import math
from dataclasses import dataclass, field


@dataclass
class PathPin:
    pin: str
    setup_room: dict[str, float] = field(default_factory=dict)
    hold_gain_per_cell: float = 0.0
    setup_cost_per_cell: float = 0.0


def cells_for(need: float, gain: float) -> int:
    return max(1, math.ceil(need / gain - 1e-9))


def choose_point(path: list[PathPin], need: float, margin: float) -> tuple[str, int] | None:
    if not path:
        raise ValueError("a hold path needs at least its endpoint")
    if need <= 0:
        return path[-1].pin, 0

    # Any pin of the path will do when every setup path through it keeps the margin after the added
    # slow-corner delay. The pin nearest the endpoint wins, then the one that needs fewer cells.
    best = None
    for distance, pin in enumerate(reversed(path)):
        if pin.hold_gain_per_cell <= 0:
            continue
        count = cells_for(need, pin.hold_gain_per_cell)
        added = count * pin.setup_cost_per_cell
        if all(room - added >= margin - 1e-12 for room in pin.setup_room.values()):
            key = (distance, count)
            if best is None or key < best[0]:
                best = (key, pin.pin, count)
    if best is None:
        return None
    return best[1], best[2]
