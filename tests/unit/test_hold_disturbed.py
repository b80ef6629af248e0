"""Hold endpoints disturbed by the round's kept fixes, planned at the lowest slack that the round has seen."""

import time
from dataclasses import dataclass, field
from types import SimpleNamespace

import pytest

from isonzo import coordinator
from isonzo.changes import ChangeList, insert_cell_line, resize_line, tcl_list
from isonzo.config import Budget, Guard
from isonzo.electrical import Fix
from isonzo.holdfix import HoldRepair

from bare_run import bare_run

VIEWS = ("func_slow", "func_fast", "div_slow", "div_fast")
FAST = ("func_fast", "div_fast")
WNS = -0.5
DELAY = "sg13g2_dlygate4sd3_1"
AREA = 16.33
# the pktbuf run configurations' hold band, so the hold limit is 20 ps
BAND = 0.04
RUNAWAY = 12

# run G: one write-data buffer drives the same bit of both SRAMs of a bank, 540 um apart
SHARED = "u_pb.wdata_q[5]"
BUFFER = "u_pb.wdata_buf_5"
FIRST = "u_pb.bank_0_lo/A_DIN[5]"
SECOND = "u_pb.bank_0_hi/A_DIN[5]"
PLACES = {FIRST: (210.0, 1460.0), SECOND: (750.0, 1460.0)}

# flops elsewhere, on nets of their own
NEAR = "u_eg.hdr_q[3]$_DFF_PN0_/D"
OWN = "u_eg.cnt_q[2]$_DFF_PN0_/D"
LENGTH = "u_ing.len_q[4]$_DFF_PN0_/D"
SLEW_PIN = f"{BUFFER}/A"


def tcl_items(text):
    """The words of a list as tcl_list writes it."""
    assert text.startswith("{") and text.endswith("}"), text
    body = text[1:-1]
    words = []
    index = 0
    while index < len(body):
        if body[index] == " ":
            index += 1
        elif body[index] == "{":
            end = body.index("}", index)
            words.append(body[index + 1:end])
            index = end + 1
        else:
            word = []
            while index < len(body) and body[index] != " ":
                if body[index] == "\\":
                    index += 1
                word.append(body[index])
                index += 1
            words.append("".join(word))
    assert tcl_list(words) == text, text
    return words


# fake view servers

@dataclass
class Edit:
    hold: dict = field(default_factory=dict)      # fast hold slack moved, by pin
    clears: bool = False                          # the slew miss at SLEW_PIN
    wns: float = 0.0                              # func_slow setup WNS moved


class Pool:
    """Fast-view hold slacks of endpoints on their nets, moved by the edits applied so far. A kept delay cell
    takes its endpoint onto the cell's output net, and its own input joins the endpoint's old net. Every view
    lists the endpoints below the limit it is asked about, as the servers do."""

    def __init__(self, slacks, nets, cells=None, edits=None, miss=False):
        self.base = {pin: (dict(value) if isinstance(value, dict) else {name: value for name in FAST})
                     for pin, value in slacks.items()}
        self.net_of = dict(nets)
        self.cell_effect = dict(cells or {})
        self.edits = dict(edits or {})
        self.miss = miss
        self.owner: dict[str, Fix] = {}
        self.kept: list[str] = []
        self.current: list[str] = []
        self.cell_inputs: list[tuple[str, str]] = []
        self.commits: list[list[str]] = []
        self.rollbacks: list[list[str]] = []
        self.serial = 0
        self.servers, self.stores = {}, {}

    def delay_cell(self, pin):
        """A delay cell in front of pin, on the net that drives it now."""
        self.serial += 1
        cell = f"isonzo_1_{self.serial}"
        output = f"isonzo_net_1_{self.serial}"
        net = self.net_of[pin]
        x, y = PLACES.get(pin, (100.0, 37.8))
        line = insert_cell_line(cell, DELAY, net, output, x, y - 3.78, "R0", [pin])
        fix = Fix(kind="hold", target=pin, lines=[line], nets=[net, output], endpoints=[pin], note=DELAY,
                  area=AREA, added=1)
        self.edits[line] = Edit(hold=dict(self.cell_effect.get(pin, {pin: 0.07})))
        self.owner[line] = fix
        return fix

    def begin(self):
        self.current = []

    def commit(self):
        for line in self.current:
            fix = self.owner.get(line)
            if fix is None:
                continue
            (pin,) = fix.endpoints
            self.cell_inputs.append((fix.lines[0].split()[1] + "/A", self.net_of[pin]))
            self.net_of[pin] = fix.nets[1]
        self.commits.append(self.current)
        self.kept += self.current
        self.current = []

    def rollback(self, nets=()):
        self.rollbacks.append(self.current)
        self.current = []

    def slack(self, pin, view):
        applied = self.kept + self.current
        return self.base[pin][view] + sum(self.edits[line].hold.get(pin, 0.0) for line in applied)

    def below(self, view, limit):
        if view not in FAST:
            return []
        found = [{"pin": pin, "slack": self.slack(pin, view)} for pin in self.base]
        return sorted((item for item in found if item["slack"] < limit), key=lambda item: item["slack"])

    def state(self, limit=BAND / 2):
        applied = [self.edits[line] for line in self.kept + self.current]
        miss = self.miss and not any(edit.clears for edit in applied)
        wns = WNS + sum(edit.wns for edit in applied)
        results = {}
        for name in VIEWS:
            listed = self.below(name, limit)
            electrical = [{"kind": "max_slew", "pin": SLEW_PIN, "net": "u_pb.wdata_d[5]", "master": "sg13g2_buf_2",
                           "value": 1.2, "limit": 1.0}] if miss and name not in FAST else []
            summary = {"setup_wns": wns if name == "func_slow" else WNS,
                       "setup_tns": -10.0 if name not in FAST else -0.4, "max_slew": len(electrical),
                       "max_capacitance": 0, "max_fanout": 0,
                       "hold_wns": min([0.0] + [item["slack"] for item in listed]),
                       "hold_tns": sum(min(0.0, item["slack"]) for item in listed), "hold_count": len(listed),
                       "setup_count": 3}
            results[name] = {"summary": summary, "electrical": electrical, "hold": listed}
        return results

    def net_pins(self, nets):
        found = {}
        for net in nets:
            if net == SHARED:
                driver = f"{BUFFER}/X"
            elif net.startswith("isonzo_net_"):
                driver = "isonzo_" + net[len("isonzo_net_"):] + "/X"
            else:
                driver = net + "_reg/Q"
            loads = [pin for pin, on in self.net_of.items() if on == net]
            loads += [pin for pin, on in self.cell_inputs if on == net]
            found[net] = [[driver, 0.0, 0.0]] + [[pin, *PLACES.get(pin, (100.0, 37.8))] for pin in loads]
        return found

    def call_all(self, command, timeout=600):
        words = command.split()
        if words[0] in ("isonzo::judge", "isonzo::judge_near"):
            return self.state(float(words[1]))
        if words[0] == "isonzo::failing":
            assert words[1] == "min", command
            return {name: self.below(name, float(words[2])) for name in VIEWS}
        if words[0] == "isonzo::net_pins":
            found = self.net_pins(tcl_items(command.split(" ", 1)[1]))
            return {name: found for name in VIEWS}
        if words[0] == "isonzo::nets_loading":
            return {name: [] for name in VIEWS}
        if words[0] in ("isonzo::insert_cell", "isonzo::resize"):
            assert command in self.edits, command
            self.current.append(command)
            return {name: "" for name in VIEWS}
        if command == "isonzo::transaction_nets":
            return {name: [] for name in VIEWS}
        if command == "isonzo::settle":
            return {name: "" for name in VIEWS}
        raise AssertionError(f"unexpected command {command}")


class Planner(HoldRepair):
    """The hold repair's own list of failures, and one delay cell in front of every endpoint on it."""

    def __init__(self, context, pool):
        self.context = context
        self.pool = pool
        self.passes: list[dict] = []

    def plan(self, failures, avoid=None):
        if len(self.passes) >= RUNAWAY:
            raise AssertionError(f"hold repair still planning after {RUNAWAY} passes")
        self.passes.append({failure.pin: failure for failure in failures})
        return [self.pool.delay_cell(failure.pin) for failure in failures], []


def hold_run(tmp_path, pool):
    run = bare_run(tmp_path, pool, None)
    guard = Guard(hold_ns=BAND)
    run.config.guard = guard
    run.context.guard = guard
    run.hold_limit = BAND / 2
    run.hold = Planner(run.context, pool)
    run.state = {name: coordinator.ViewState.parse(result) for name, result in pool.state().items()}
    # the round's start, as one_round observes it before its repairs
    run.observe_hold_band()
    return run


def planned(run, pin):
    """The passes, counted from 1, whose plan held pin, with its failure."""
    return {number: found[pin] for number, found in enumerate(run.hold.passes, 1) if pin in found}


def g_case(tmp_path, estimate, second=0.0097):
    """The first SRAM input misses hold and gets a delay cell, which unloads the shared buffer and puts the
    second input at estimate."""
    slacks = {FIRST: -0.025, SECOND: second}
    nets = {FIRST: SHARED, SECOND: SHARED}
    lowest = min(second.values()) if isinstance(second, dict) else second
    cells = {FIRST: {FIRST: 0.07, SECOND: estimate - lowest}, SECOND: {SECOND: 0.05}}
    pool = Pool(slacks, nets, cells)
    return hold_run(tmp_path, pool), pool


# run G

@pytest.mark.parametrize("estimate", [0.045, 0.080])
def test_second_sram_input_of_a_shared_buffer_is_planned_at_its_start_slack(tmp_path, estimate):
    """Hold repair: the second input lay at +9.7 ps at the round's start and sits on the net that the first
    input's delay cell changed. Its estimate after that cell is above half the band, and above the band
    itself, yet it is worked on, from +9.7 ps."""
    run, pool = g_case(tmp_path, estimate)
    run.hold_step()

    # the first pass keeps the first cell and puts the second off, since both edit the shared net
    assert set(run.hold.passes[0]) == {FIRST, SECOND}
    assert [pool.owner[line].endpoints for line in pool.commits[0]] == [[FIRST]]

    # planned again although its estimate no longer asks for it
    later = {number: failure for number, failure in planned(run, SECOND).items() if number > 1}
    assert later, [sorted(found) for found in run.hold.passes]
    first_later = min(later)
    failure = later[first_later]
    assert failure.slack == pytest.approx(0.0097)
    assert failure.need == pytest.approx(BAND - 0.0097)
    assert failure.view in FAST

    # the second input's cell is kept
    kept = [pool.owner[line] for lines in pool.commits for line in lines]
    assert [fix.endpoints for fix in kept] == [[FIRST], [SECOND]]
    assert SECOND in run.hold_targeted
    assert pool.slack(SECOND, "func_fast") == pytest.approx(estimate + 0.05)


@pytest.mark.parametrize("estimate", [0.045, 0.080])
def test_second_sram_input_estimate_is_above_the_limit_before_the_pass_that_plans_it(tmp_path, estimate):
    """Hold repair: what the pass plans from is the round's lowest slack, not the estimate that the
    servers give at the time."""
    run, pool = g_case(tmp_path, estimate)
    first = pool.delay_cell(FIRST)
    assert run.attempt([first], "hold") == (True, "")
    assert pool.slack(SECOND, "func_fast") == pytest.approx(estimate)
    assert SECOND not in run.near_hold()["func_fast"]

    candidates = run.hold_candidates()
    assert candidates["func_fast"][SECOND] == pytest.approx(0.0097)
    assert FIRST not in {pin for pins in candidates.values() for pin in pins}


@pytest.mark.parametrize("lowest, other", [("func_fast", "div_fast"), ("div_fast", "func_fast")])
def test_planned_slack_and_view_are_the_lowest_over_the_views(tmp_path, lowest, other):
    """Hold repair: a disturbed endpoint is planned at the lowest hold slack that the round has seen of it."""
    run, pool = g_case(tmp_path, 0.045, second={lowest: 0.0097, other: 0.0131})
    run.hold_step()
    later = {number: failure for number, failure in planned(run, SECOND).items() if number > 1}
    failure = later[min(later)]
    assert failure.slack == pytest.approx(0.0097)
    assert failure.view == lowest


# what counts as seen

def test_lowest_slack_seen_after_a_pass_is_the_one_planned(tmp_path):
    """Hold repair: the lowest slack counts whether the round saw it at its start or after any pass. Here the
    endpoint lay above the band at the start, fell below it after the first pass and was then planned at
    that slack."""
    pool = Pool({FIRST: -0.025, NEAR: 0.05}, {FIRST: SHARED, NEAR: SHARED},
                cells={FIRST: {FIRST: 0.07, NEAR: -0.02}, NEAR: {NEAR: 0.05}})
    run = hold_run(tmp_path, pool)
    run.hold_step()

    assert set(run.hold.passes[0]) == {FIRST}
    failure = run.hold.passes[1][NEAR]
    assert failure.slack == pytest.approx(0.03)
    assert failure.need == pytest.approx(BAND - 0.03)


def test_lowest_slack_seen_before_the_present_estimate_rose_is_the_one_planned(tmp_path):
    """Hold repair: an electrical fix on another net takes the endpoint from 35 to 25 ps, and the first input's
    delay cell then lifts it to 80 ps. It is planned at 25 ps."""
    resize = resize_line("u_pb.wdata_drv_5", "sg13g2_buf_4")
    pool = Pool({FIRST: -0.025, SECOND: 0.035}, {FIRST: SHARED, SECOND: SHARED},
                cells={FIRST: {FIRST: 0.07, SECOND: 0.055}, SECOND: {SECOND: 0.05}},
                edits={resize: Edit(hold={SECOND: -0.010}, clears=True)}, miss=True)
    run = hold_run(tmp_path, pool)
    upsize = Fix(kind="electrical", target="u_pb.wdata_d[5]", lines=[resize], nets=["u_pb.wdata_d[5]"],
                 violations=[("max_slew", SLEW_PIN)], note="sg13g2_buf_4", area=3.6, resized=1)
    assert run.attempt([upsize], "electrical") == (True, "")
    run.hold_step()

    assert set(run.hold.passes[0]) == {FIRST}
    failure = run.hold.passes[1][SECOND]
    assert pool.slack(SECOND, "func_fast") == pytest.approx(0.08 + 0.05)
    assert failure.slack == pytest.approx(0.025)
    assert failure.need == pytest.approx(BAND - 0.025)


def test_endpoint_on_a_net_that_a_kept_electrical_fix_changed_is_planned(tmp_path):
    """Hold repair: any fix kept earlier in the round counts, and electrical repair comes first. An upsize of
    the shared buffer lifts the second input from 30 ps to 60 ps, and the first hold pass plans it at 30 ps."""
    resize = resize_line(BUFFER, "sg13g2_buf_8")
    pool = Pool({SECOND: 0.03}, {SECOND: SHARED}, edits={resize: Edit(hold={SECOND: 0.03}, clears=True)},
                miss=True)
    run = hold_run(tmp_path, pool)
    upsize = Fix(kind="electrical", target=SHARED, lines=[resize], nets=[SHARED],
                 violations=[("max_slew", SLEW_PIN)], note="sg13g2_buf_8", area=3.6, resized=1)
    assert run.attempt([upsize], "electrical") == (True, "")
    assert SECOND not in run.near_hold()["func_fast"]
    run.hold_step()

    failure = run.hold.passes[0][SECOND]
    assert failure.slack == pytest.approx(0.03)
    assert failure.need == pytest.approx(BAND - 0.03)


# what is left alone

@pytest.mark.parametrize("after", [0.042, 0.09])
def test_endpoint_on_a_changed_net_that_never_fell_below_the_band_is_not_planned(tmp_path, after):
    """Hold repair: only an endpoint whose hold slack has lain below the band at some time in the round is
    disturbed."""
    pool = Pool({FIRST: -0.025, NEAR: 0.05}, {FIRST: SHARED, NEAR: SHARED},
                cells={FIRST: {FIRST: 0.07, NEAR: after - 0.05}})
    run = hold_run(tmp_path, pool)
    run.hold_step()

    assert not planned(run, NEAR)
    assert len(run.hold.passes) == 1
    assert SHARED in run.kept_db_nets


def test_endpoint_that_a_kept_hold_fix_aimed_at_is_not_planned_again_as_disturbed(tmp_path):
    """Hold repair: the first input's cell leaves it at 30 ps, within the band but above half of it. It lies on
    a changed net and lay at -25 ps, but a kept fix aimed at it, so only the untargeted endpoint on the same
    net is planned in the next pass."""
    pool = Pool({FIRST: -0.025, NEAR: 0.03}, {FIRST: SHARED, NEAR: SHARED},
                cells={FIRST: {FIRST: 0.055}, NEAR: {NEAR: 0.05}})
    run = hold_run(tmp_path, pool)
    run.hold_step()

    assert pool.slack(FIRST, "func_fast") == pytest.approx(0.03)
    assert FIRST in run.hold_targeted
    assert set(run.hold.passes[0]) == {FIRST}
    assert set(run.hold.passes[1]) == {NEAR}
    assert list(planned(run, FIRST)) == [1]


def test_endpoints_on_no_changed_net_are_planned_only_below_half_the_band(tmp_path):
    """Hold repair: below the band but on no changed net, an endpoint waits for the extraction unless it lies
    below half the band."""
    pool = Pool({FIRST: -0.025, OWN: 0.03, LENGTH: 0.015},
                {FIRST: SHARED, OWN: "u_eg.cnt_d[2]", LENGTH: "u_ing.len_d[4]"})
    run = hold_run(tmp_path, pool)
    run.hold_step()

    assert set(run.hold.passes[0]) == {FIRST, LENGTH}
    assert run.hold.passes[0][LENGTH].slack == pytest.approx(0.015)
    assert not planned(run, OWN)
    assert len(run.hold.passes) == 1


def test_refused_fix_changes_no_net(tmp_path):
    """Hold repair: a net counts as changed only by a fix kept earlier in the round. The first input's cell is
    refused every time, so the endpoint beside it at 30 ps is left alone."""
    pool = Pool({FIRST: -0.025, NEAR: 0.03}, {FIRST: SHARED, NEAR: SHARED})
    pool.cell_effect[FIRST] = {FIRST: 0.07}
    run = hold_run(tmp_path, pool)
    original = pool.delay_cell

    def refused(pin):
        fix = original(pin)
        pool.edits[fix.lines[0]].wns = -0.3
        return fix

    pool.delay_cell = refused
    run.hold_step()

    assert pool.commits == []
    assert run.kept_db_nets == set() and run.hold_targeted == set()
    assert all(set(found) == {FIRST} for found in run.hold.passes)
    assert not planned(run, NEAR)


# the round

def test_round_observes_the_band_at_its_start_and_forgets_the_round_before(tmp_path, monkeypatch):
    """Hold repair: the lowest slack is the round's own, from its start; what an earlier round saw is routed
    and extracted since."""
    pool = Pool({SECOND: 0.0097, NEAR: 0.05}, {SECOND: SHARED, NEAR: SHARED})
    pool.stop = lambda: None
    guard = Guard(hold_ns=BAND)
    run = coordinator.RepairRun.__new__(coordinator.RepairRun)
    run.config = SimpleNamespace(guard=guard, budget=Budget(rounds=3))
    run.out = tmp_path
    run.deadline, run.guard_cut = time.monotonic() + 3600, None
    run.rounds = [SimpleNamespace(state={})]
    run.gap = {}
    run.setup_record = {}
    run.setup_worked = {}
    run.setup_limits = []
    run.used_by_round, run.cells_by_round, run.trees_by_round = {}, {}, {}
    run.budget, run.reserve = 100.0, 10.0
    run.changes = ChangeList(tmp_path / "changes.tcl", "0" * 64)
    run.kept_db_nets = {"u_pb.rd_q[1]"}
    run.hold_targeted = {FIRST}
    run.hold_low = {OWN: (-0.2, "func_fast")}

    seen = {}

    def electrical_step():
        seen.update(low=dict(run.hold_low), nets=set(run.kept_db_nets), targeted=set(run.hold_targeted))

    run.electrical_step = electrical_step
    run.hold_step = lambda: None
    run.setup_step = lambda: None
    monkeypatch.setattr(coordinator, "Context", lambda run, pool, number, guard: SimpleNamespace(
        wire_detail="", electrical=None, guard=guard, pool=pool))
    monkeypatch.setattr(coordinator, "HoldRepair", lambda context: None)
    monkeypatch.setattr(coordinator, "SetupRepair",
                        lambda context, record: SimpleNamespace(worked=[], passed_over=0))

    assert run.one_round(1, pool, False) == (None, None)
    assert set(seen["low"]) == {SECOND}
    slack, view = seen["low"][SECOND]
    assert slack == pytest.approx(0.0097) and view in FAST
    assert seen["nets"] == set() and seen["targeted"] == set()
