"""Endpoints on one driver net share a hold fix only when they lie close together and none has an undone fix."""

import re
from types import SimpleNamespace

import pytest

from isonzo.holdfix import Failure, HoldRepair
from isonzo.room import Floor

SITE = 0.48
ROW = 3.78
RADIUS = 40.0
DELAY = "sg13g2_dlygate4sd3_1"
OTHER_DELAY = "sg13g2_dlygate4sd2_1"
WIDTH = 4.32
AREA = 16.33
NET = "u_sched.grant_next[2]"
DRIVER = ("u_sched._731_/Y", 300.0, 50 * ROW)
FIRST = "u_sched.grant[2]$_DFF_PN0_/D"
SECOND = "u_sched.grant_q[2]$_DFF_PN0_/D"
MIDDLE = 60 * ROW + ROW / 2


class Model:
    def __init__(self, delay):
        self.delay = delay

    def delay_at(self, load):
        return self.delay


class Library:
    def model(self, master):
        return {"slow": Model(0.25), "fast": Model(0.09)}

    def width(self, master):
        return WIDTH

    def height(self, master):
        return ROW

    def area(self, master):
        return AREA

    def liberty_cell(self, master):
        return None

    def usable(self, master):
        return True


class Server:
    """One view: every endpoint's worst hold path is the driver and the endpoint, on NET."""

    def __init__(self, where):
        self.where = where

    def query(self, command, *arguments, **options):
        if command == "isonzo::net_pins":
            pins = [list(DRIVER)] + [[pin, x, y] for pin, (x, y) in self.where.items()]
            return {net: pins for net in arguments[0] if net == NET}
        if command == "isonzo::worst_path":
            return {"pins": [{"pin": DRIVER[0], "net": NET, "direction": "output"},
                             {"pin": arguments[0], "net": NET, "direction": "input"}]}
        raise AssertionError(f"unexpected query {command}")

    def call(self, command, *arguments, **options):
        if command.startswith("isonzo::pins_slack"):
            return {pin: {"setup": 1.5} for pin in self.where}
        raise AssertionError(f"unexpected call {command}")


def repair(where, delays=(DELAY,)):
    rows = [{"name": f"ROW_{i}", "x": 0.0, "y": round(i * ROW, 4), "site_width": SITE, "site_height": ROW,
             "count": 2500, "orient": "R0" if i % 2 == 0 else "MX"} for i in range(120)]
    names = iter(range(1, 100))
    server = Server(where)
    context = SimpleNamespace(
        config=SimpleNamespace(cells=SimpleNamespace(delays=list(delays), buffers=[]),
                               corners=[SimpleNamespace(name="slow", role="slow"),
                                        SimpleNamespace(name="fast", role="fast")]),
        library=Library(), pool=SimpleNamespace(servers={"func_fast": server, "func_slow": server}),
        first_view="func_fast", slow_views=["func_slow"], floor=Floor(rows, [], [], [], radius=RADIUS), grid=None,
        guard=SimpleNamespace(hold_ns=0.04), is_dont_touch_net=lambda net: False,
        is_dont_touch_instance=lambda name: False)
    context.new_name = lambda: f"isonzo_1_{next(names)}"
    context.new_net_name = lambda name: f"isonzo_net_{name[len('isonzo_'):]}"
    return HoldRepair(context)


def failures():
    return [Failure(FIRST, -0.03, "func_fast", 0.07), Failure(SECOND, -0.02, "func_fast", 0.06)]


def inserts(fix):
    """(loads, centre) of each insert_cell line of a fix."""
    found = []
    for line in fix.lines:
        if line.startswith("isonzo::insert_cell"):
            words = line.split(None, 8)
            x, y = float(words[5]), float(words[6])
            loads = [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", words[8][1:-1])]
            found.append((loads, (x + WIDTH / 2, y + ROW / 2)))
    return found


def plan(where, avoid=None, delays=(DELAY,)):
    fixes, conflicts = repair(where, delays).plan(failures(), avoid)
    assert conflicts == []
    return fixes


def test_close_endpoints_share_one_cell():
    where = {FIRST: (500.0, MIDDLE), SECOND: (530.0, MIDDLE)}
    (fix,) = plan(where)
    assert sorted(fix.endpoints) == sorted([FIRST, SECOND])
    assert fix.added == 1
    ((loads, (x, y)),) = inserts(fix)
    assert sorted(loads) == sorted([FIRST, SECOND])
    assert abs(x - 515.0) + abs(y - MIDDLE) <= RADIUS


@pytest.mark.parametrize("first, second, shared", [
    ((500.0, MIDDLE), (580.0, MIDDLE), True),          # 40 um from the centre is still close
    ((500.0, MIDDLE), (581.0, MIDDLE), False),
    ((500.0, MIDDLE), (550.0, MIDDLE + 50.0), False),  # 50 um Manhattan, 35 um in a straight line
])
def test_forty_microns_manhattan_from_the_centre(first, second, shared):
    fixes = plan({FIRST: first, SECOND: second})
    assert len(fixes) == (1 if shared else 2)


def test_distance_is_taken_from_the_centre_of_all_endpoints():
    """Three endpoints, the third 75 um from the other two: the centre lies 50 um from it,
    although half of the span is only 37.5 um."""
    third = "u_sched.grant_r[2]$_DFF_PN0_/D"
    where = {FIRST: (500.0, MIDDLE), SECOND: (500.0, MIDDLE), third: (575.0, MIDDLE)}
    hold = repair(where)
    fixes, conflicts = hold.plan(failures() + [Failure(third, -0.01, "func_fast", 0.05)])
    assert conflicts == []
    assert len(fixes) == 3
    assert all(len(fix.endpoints) == 1 for fix in fixes)


def test_endpoints_far_apart_get_a_cell_each_beside_their_own_pin():
    where = {FIRST: (200.0, MIDDLE), SECOND: (740.0, MIDDLE)}
    fixes = plan(where)
    assert len(fixes) == 2
    for pin in (FIRST, SECOND):
        (fix,) = [fix for fix in fixes if fix.endpoints == [pin]]
        assert fix.added == 1
        ((loads, (x, y)),) = inserts(fix)
        assert loads == [pin]
        px, py = where[pin]
        assert abs(x - px) + abs(y - py) <= RADIUS
        other = where[SECOND if pin == FIRST else FIRST]
        assert abs(x - other[0]) + abs(y - other[1]) > 500.0


@pytest.mark.parametrize("undone", [FIRST, SECOND])
def test_an_undone_fix_splits_the_group(undone):
    where = {FIRST: (500.0, MIDDLE), SECOND: (510.0, MIDDLE)}
    fixes = plan(where, avoid={undone: {DELAY}}, delays=(DELAY, OTHER_DELAY))
    assert len(fixes) == 2
    for fix in fixes:
        (pin,) = fix.endpoints
        ((loads, _centre),) = inserts(fix)
        assert loads == [pin]
        assert fix.note == (OTHER_DELAY if pin == undone else DELAY)


def test_without_an_undone_fix_the_same_pair_is_shared():
    where = {FIRST: (500.0, MIDDLE), SECOND: (510.0, MIDDLE)}
    fixes = plan(where, avoid={}, delays=(DELAY, OTHER_DELAY))
    assert len(fixes) == 1 and fixes[0].note == DELAY
