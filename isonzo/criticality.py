"""Per-sink split into critical and non-critical sinks."""

from __future__ import annotations

import math
from collections.abc import Callable

from .model import Sink

# Share of the clock period held back on top of the tree delay. Sign-off times with a 5% derate, and a
# register-to-register path takes at most about one period, so the derate can cost up to a twentieth of the
# period that the tool's estimate of the rebuilt tree does not show.
PERIOD_FRACTION = 0.05


def split(sinks: list[Sink], margin_of: float | Callable[[Sink], float]) -> tuple[list[Sink], list[Sink]]:
    """(critical, non_critical): a sink is critical when its slack lies below its margin, which margin_of
    gives either for every sink at once or per sink. An untimed sink is non-critical."""
    critical = []
    non_critical = []
    for sink in sinks:
        if sink.slack is None:
            non_critical.append(sink)
            continue
        margin = margin_of(sink) if callable(margin_of) else margin_of
        if sink.slack < margin:
            critical.append(sink)
        else:
            non_critical.append(sink)
    return critical, non_critical


def margin(period: float, tree_delay: float) -> float:
    # A sink behind a rebuilt tree loses up to the tree's delay, so it stays non-critical only when its
    # slack covers that delay plus the period term.
    if period <= 0:
        raise ValueError(f"period must be positive, got {period}")
    if tree_delay < 0:
        raise ValueError(f"tree delay must not be negative, got {tree_delay}")
    return tree_delay + PERIOD_FRACTION * period


def tree_delay(sink_count: int, stage_delay: float, max_fanout: int = 8) -> float:
    # levels of a full tree of the given fanout over the sinks, one stage delay each
    if sink_count <= 1:
        return stage_delay
    levels = math.ceil(math.log(sink_count) / math.log(max_fanout) - 1e-9)
    return max(1, levels) * stage_delay
