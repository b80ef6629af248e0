import json
from pathlib import Path

import pytest

from isonzo.hold import PathPin, choose_point

HOLD_CASES = sorted((Path(__file__).resolve().parents[1] / "cases" / "hold").glob("*.json"))
FIXABLE = [path for path in HOLD_CASES if json.loads(path.read_text())["expect"] is not None]


def load(path):
    case = json.loads(path.read_text())
    pins = [PathPin(pin=p["pin"], setup_room=p["setup_room"], hold_gain_per_cell=p["hold_gain_per_cell"],
                    setup_cost_per_cell=p["setup_cost_per_cell"]) for p in case["path"]]
    return case, pins


def test_cases_present():
    names = {path.stem for path in HOLD_CASES}
    assert {"upstream_room", "no_room", "cell_count"} <= names


@pytest.mark.parametrize("path", HOLD_CASES, ids=lambda p: p.stem)
def test_choose_point(path):
    case, pins = load(path)
    result = choose_point(pins, case["need"], case["margin"])
    expect = case["expect"]
    if expect is None:
        assert result is None, f"{result} chosen where no pin has setup room (hold_setup_conflict)"
        return
    assert result == (expect["pin"], expect["cells"])


@pytest.mark.parametrize("path", FIXABLE, ids=lambda p: p.stem)
def test_chosen_point_is_allowed_and_covers_the_need(path):
    case, pins = load(path)
    result = choose_point(pins, case["need"], case["margin"])
    assert result is not None
    name, cells = result
    pin = next(p for p in pins if p.pin == name)
    assert cells * pin.hold_gain_per_cell >= case["need"] - 1e-9
    assert (cells - 1) * pin.hold_gain_per_cell < case["need"]
    assert cells * pin.setup_cost_per_cell + case["margin"] <= min(pin.setup_room.values()) + 1e-9


def test_endpoint_without_room_is_not_a_conflict_when_upstream_has_room():
    case, pins = load(Path(__file__).resolve().parents[1] / "cases" / "hold" / "upstream_room.json")
    endpoint = pins[-1]
    assert min(endpoint.setup_room.values()) < endpoint.setup_cost_per_cell + case["margin"]
    assert choose_point(pins, case["need"], case["margin"]) is not None
