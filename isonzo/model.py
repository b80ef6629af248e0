"""Types shared by the isonzo modules."""

from __future__ import annotations

from dataclasses import dataclass, field

# Units everywhere: um, ns, pF, ohm.

REASONS = (
    "dont_touch",
    "macro_pin",
    "clock_net",
    "no_room",
    "crowded_channel",
    "hold_setup_conflict",
    "area_budget",
    "port_constraint",
    "not_converged",
)


class InputError(Exception):
    """Bad or unsupported input, found before any edit."""


class PlanError(Exception):
    def __init__(self, reason: str, detail: str = ""):
        if reason not in REASONS:
            raise ValueError(f"unknown reason {reason!r}")
        super().__init__(f"{reason}: {detail}" if detail else reason)
        self.reason = reason
        self.detail = detail


class NoRoom(PlanError):
    """No legal site takes a planned cell."""


class Unbuildable(PlanError):
    """No plan meets the bounds."""


@dataclass
class Rect:
    x0: float
    y0: float
    x1: float
    y1: float

    @property
    def width(self) -> float:
        return self.x1 - self.x0

    @property
    def height(self) -> float:
        return self.y1 - self.y0

    def contains(self, x: float, y: float) -> bool:
        return self.x0 <= x <= self.x1 and self.y0 <= y <= self.y1

    def overlaps(self, other: "Rect") -> bool:
        # shared edges do not count
        return (self.x0 < other.x1 and other.x0 < self.x1
                and self.y0 < other.y1 and other.y0 < self.y1)

    def __iter__(self):
        return iter((self.x0, self.y0, self.x1, self.y1))

    def __getitem__(self, index):
        return (self.x0, self.y0, self.x1, self.y1)[index]

    def grown(self, margin: float) -> "Rect":
        return Rect(self.x0 - margin, self.y0 - margin, self.x1 + margin, self.y1 + margin)


@dataclass
class Sink:
    name: str
    x: float
    y: float
    cap: dict[str, float]
    max_slew: dict[str, float]
    slack: float | None = None
    required: float | None = None
    polarity: int = 0
    dont_touch: bool = False
    # period of the clock that captures the sink's worst setup or recovery path, the shortest over the
    # slow views (ns); None when the sink is untimed
    period: float | None = None


@dataclass
class CellModel:
    name: str
    inverting: bool
    area: float
    width: float
    input_cap: float
    max_cap: float
    max_fanout: int
    delay: tuple[float, float]
    slew: tuple[float, float]

    def delay_at(self, load: float) -> float:
        return self.delay[0] + self.delay[1] * load

    def slew_at(self, load: float) -> float:
        return self.slew[0] + self.slew[1] * load


@dataclass
class WireModel:
    r_per_um: dict[str, float]
    c_per_um: dict[str, float]


@dataclass
class Bounds:
    max_fanout: int = 8
    max_slew_fraction: float = 0.9
    max_cap_fraction: float = 0.9
    max_depth: int | None = None


@dataclass
class PlannedCell:
    name: str
    master: str
    x: float
    y: float
    orient: str
    input_net: str
    output_net: str
    loads: list[str]


@dataclass
class NetEstimate:
    net: str
    driver: str
    nodes: list[tuple[str, float, float]]
    edges: list[tuple[int, int, float]]

    def length(self) -> float:
        return sum(edge[2] for edge in self.edges)


@dataclass
class TreePlan:
    net: str
    cells: list[PlannedCell]
    depth: int
    lower_bound: int
    estimates: dict[str, NetEstimate] = field(default_factory=dict)
    sink_slew: dict[str, float] = field(default_factory=dict)
    sink_delay: dict[str, float] = field(default_factory=dict)
