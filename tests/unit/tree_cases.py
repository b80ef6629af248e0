"""Sink sets, floors and drivers shared by the tree and criticality tests."""

import importlib.util
from pathlib import Path

from isonzo.model import Bounds, Rect, Sink
from isonzo.room import Floor

import sg13g2_cells as kit

_spec = importlib.util.spec_from_file_location(
    "sink_sets", Path(__file__).resolve().parents[1] / "cases" / "trees" / "sink_sets.py")
sink_sets = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(sink_sets)

BOUNDS = Bounds(max_fanout=8, max_slew_fraction=0.9, max_cap_fraction=0.9, max_depth=5)
MASTERS = kit.masters()


def make_sinks(points, pin, polarities=None, dont_touch=()):
    sinks = []
    for index, (name, x, y) in enumerate(points):
        pin_name = name if "/" in name else name + "/" + pin[0]
        sinks.append(Sink(
            name=pin_name,
            x=x,
            y=y,
            cap={corner: pin[1][corner][0] for corner in kit.CORNERS},
            max_slew={corner: pin[1][corner][1] for corner in kit.CORNERS},
            polarity=polarities[index] if polarities else 0,
            dont_touch=pin_name in dont_touch,
        ))
    return sinks


def make_driver(x, y, name="u_drv/X"):
    return Sink(name=name, x=x, y=y, cap={c: 0.0 for c in kit.CORNERS},
                max_slew={c: kit.CELL_INPUT_MAX_SLEW for c in kit.CORNERS})


def make_floor(rows, placed, obstacles=()):
    cells = [{"name": p["name"], "master": p["master"], "box": Rect(*p["box"]), "fill": p["fill"]} for p in placed]
    return Floor(rows, cells, [Rect(*o) for o in obstacles], [])


RESET = ("RESET_B", kit.FLOP_RESET)
DATA = ("D", kit.FLOP_D)
