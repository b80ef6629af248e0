"""Slew and load of the pins on the nets that a transaction changes, held to the guard bands."""

import time
from dataclasses import dataclass, field
from types import SimpleNamespace

import pytest

from isonzo import coordinator, decisions
from isonzo.changes import ChangeList, insert_cell_line, tcl_list
from isonzo.config import Budget, Guard
from isonzo.electrical import Fix

from bare_run import bare_run

VIEWS = ("func_slow", "func_fast", "div_slow", "div_fast")
FAST = ("func_fast", "div_fast")
SLOW_TNS = -10.0
FAST_TNS = -0.4
WNS = -0.5
PURPOSES = ["hold", "setup", "electrical", "clock"]

# a read-data buffer that drives the scheduler's mux and an SRAM input
SHARED = "u_pb.rd_q[7]"
CLOCK_NET = "clknet_2_1_leaf_clk_in"
NEW_NET = "isonzo_net_1_1"
NEW_CELL = "isonzo_1_1"
LOAD = "u_eg.sel_mux_7/A0"
DRIVER = "u_pb.rd_buf_7/X"
TARGET = "u_pb.bank_1/A_DIN[7]"
MISS_PIN = "u_eg.hdr_mux_2/A1"

# the bank's other SRAM input behind a second buffer, for the delay cells that a trial brings along
OTHER = "u_pb.wdata_q[5]"
BYSTANDER = "u_pb.bank_2/A_DIN[5]"
PEER = "u_pb.bank_3/A_DIN[5]"

SLEW_LIMIT = 1.0
SRAM_SLEW_LIMIT = 0.595
CAP_LIMIT = 0.3
SRAM_READ = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
SRAM_OUT = "u_pb.bank_4/A_DOUT[12]"
SRAM_OUT_LIMIT = 0.064

# the read-data buffer's input net, and a slew miss at another of its loads
UPSTREAM = "u_pb.rd_d[7]"
UPSTREAM_MISS = "u_pb.rd_par_7/A"


def slew(pin, fraction, net=None, master="sg13g2_mux2_1", limit=SLEW_LIMIT):
    return {"kind": "max_slew", "pin": pin, "net": net, "master": master, "value": fraction * limit,
            "limit": limit}


def load(pin, fraction, net=None, master="sg13g2_buf_2", limit=CAP_LIMIT):
    return {"kind": "max_capacitance", "pin": pin, "net": net, "master": master, "value": fraction * limit,
            "limit": limit}


def on_net(records, net):
    return [dict(record, net=record["net"] or net) for record in records]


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
    loading: list = field(default_factory=list)   # records that the edit sets
    views: tuple = VIEWS                          # views whose loading it moves
    hold: dict = field(default_factory=dict)      # fast hold slack moved, by pin
    clears: bool = False                          # the slew miss at MISS_PIN
    tns: float = 0.0                              # func_slow setup TNS gained


class Pool:
    """Every view's loading of the pins on the nets asked about, a slew miss in the slow views (at MISS_PIN
    unless miss_at says otherwise) and fast hold slacks, all moved by the edits applied so far."""

    def __init__(self, loading, edits, slacks=None, miss=False, miss_at=(MISS_PIN, SHARED)):
        self.base = list(loading)
        self.edits = dict(edits)
        self.slacks = dict(slacks or {})
        self.miss = miss
        self.miss_pin, self.miss_net = miss_at
        self.kept: list[str] = []
        self.current: list[str] = []
        self.commits: list[list[str]] = []
        self.rollbacks: list[list[str]] = []
        self.asked: list[tuple[list[str], list[str]]] = []
        self.servers, self.stores = {}, {}

    def begin(self):
        self.current = []

    def commit(self):
        self.commits.append(self.current)
        self.kept += self.current
        self.current = []

    def rollback(self, nets=()):
        self.rollbacks.append(self.current)
        self.current = []

    def applied(self):
        return [self.edits[line] for line in self.kept + self.current]

    def loading(self, view, nets):
        records = {(record["kind"], record["pin"]): record for record in self.base}
        for edit in self.applied():
            if view in edit.views:
                records.update({(record["kind"], record["pin"]): record for record in edit.loading})
        return [dict(record) for record in records.values() if record["net"] in nets]

    def slack(self, pin):
        return self.slacks[pin] + sum(edit.hold.get(pin, 0.0) for edit in self.applied())

    def state(self, limit=0.01):
        applied = self.applied()
        miss = self.miss and not any(edit.clears for edit in applied)
        gain = sum(edit.tns for edit in applied)
        results = {}
        for name in VIEWS:
            listed = [{"pin": pin, "slack": self.slack(pin)} for pin in self.slacks
                      if name in FAST and self.slack(pin) < limit]
            electrical = [slew(self.miss_pin, 1.2, net=self.miss_net)] if miss and name not in FAST else []
            tns = (SLOW_TNS + (gain if name == "func_slow" else 0.0)) if name not in FAST else FAST_TNS
            summary = {"setup_wns": WNS, "setup_tns": tns, "max_slew": len(electrical), "max_capacitance": 0,
                       "max_fanout": 0, "hold_wns": min([0.0] + [item["slack"] for item in listed]),
                       "hold_tns": sum(min(0.0, item["slack"]) for item in listed), "hold_count": len(listed),
                       "setup_count": 3}
            results[name] = {"summary": summary, "electrical": electrical, "hold": listed}
        return results

    def call_all(self, command, timeout=600):
        word = command.split()[0]
        if word == "isonzo::nets_loading":
            nets = tcl_items(command.split(" ", 1)[1])
            self.asked.append((nets, list(self.kept + self.current)))
            return {name: self.loading(name, set(nets)) for name in VIEWS}
        if word in ("isonzo::judge", "isonzo::judge_near"):
            return self.state(float(command.split()[1]))
        if word == "isonzo::failing":
            return {name: result["hold"] for name, result in self.state(float(command.split()[2])).items()}
        if word == "isonzo::insert_cell":
            assert command in self.edits, command
            self.current.append(command)
            return {name: "" for name in VIEWS}
        if command == "isonzo::transaction_nets":
            return {name: [] for name in VIEWS}
        if command == "isonzo::settle":
            return {name: "" for name in VIEWS}
        raise AssertionError(f"unexpected command {command}")


class Planner:
    """Plans the given delay cells for the endpoints it is asked about."""

    def __init__(self, fixes):
        self.fixes = {fix.target: fix for fix in fixes}
        self.asked: list[list[str]] = []

    def plan(self, failures, avoid=None):
        self.asked.append([failure.pin for failure in failures])
        return [self.fixes[failure.pin] for failure in failures if failure.pin in self.fixes], []


# trials

def net_of(purpose):
    return CLOCK_NET if purpose == "clock" else SHARED


def trial_fix(purpose, number=1):
    """One inserted cell of each kind: a delay cell in front of an SRAM input, an isolation buffer for
    off-path loads, a buffer that splits a net's loads."""
    net = net_of(purpose)
    cell, output = f"isonzo_1_{number}", f"isonzo_net_1_{number}"
    if purpose == "hold":
        master, loads, endpoints, violations = "sg13g2_dlygate4sd3_1", [TARGET], [TARGET], []
    elif purpose == "setup":
        master, loads, endpoints, violations = "sg13g2_buf_2", [TARGET], [], []
    else:
        master, loads, endpoints, violations = "sg13g2_buf_4", [LOAD], [], [("max_slew", MISS_PIN)]
    line = insert_cell_line(cell, master, net, output, 120.0 + 4.8 * (number - 1), 37.8, "R0", loads)
    return Fix(kind=purpose, target=TARGET if purpose == "hold" else net, lines=[line], nets=[net, output],
               endpoints=endpoints, violations=violations, note=master, area=3.6, added=1)


def own_work(purpose):
    """What each trial does for the view that asked for it."""
    if purpose == "hold":
        return {"hold": {TARGET: 0.07}}
    if purpose == "setup":
        return {"tns": 0.2}
    return {"clears": True}


@dataclass
class Case:
    run: object
    pool: Pool
    fix: Fix
    recorded: list
    purpose: str

    def attempt(self):
        return self.run.attempt([self.fix], self.purpose, "func_slow" if self.purpose == "setup" else None)


def guarded(tmp_path, purpose, before=(), after=(), views=VIEWS, macro_pins=(), guard=None):
    """A trial of the purpose over servers whose loading is before, with the trial's edit setting after."""
    fix = trial_fix(purpose)
    net = net_of(purpose)
    edit = Edit(loading=on_net(after, net), views=views, **own_work(purpose))
    pool = Pool(on_net(before, net), {fix.lines[0]: edit}, slacks={TARGET: -0.03} if purpose == "hold" else {},
                miss=purpose in ("electrical", "clock"))
    run = bare_run(tmp_path, pool, None)
    run.macro_pins = set(macro_pins)
    if guard is not None:
        run.config.guard = guard
        run.context.guard = guard
    recorded: list[str] = []
    run.changes = SimpleNamespace(add_all=recorded.extend)
    return Case(run, pool, fix, recorded, purpose)


def assert_kept(case, ok, why):
    assert ok, why
    assert case.pool.commits == [case.fix.lines]
    assert case.pool.rollbacks == []
    assert case.recorded == case.fix.lines
    assert case.run.round_fixes == [case.fix]


def assert_refused(case, ok, why, pin, before_state):
    assert not ok
    assert "guard" in why and pin in why, why
    assert case.pool.commits == []
    assert case.pool.rollbacks == [case.fix.lines]
    assert case.pool.kept == [] and case.pool.current == []
    assert case.recorded == []
    assert case.run.round_fixes == []
    assert case.run.kept_db_nets == set()
    assert case.run.state is before_state


# the trials on their own

@pytest.mark.parametrize("purpose", PURPOSES)
def test_trial_that_leaves_every_pin_where_it_was_is_kept(tmp_path, purpose):
    """Acceptance: the trials below are refused for the guard alone, since each one does its own work."""
    records = [slew(LOAD, 0.85), load(DRIVER, 0.85), slew(TARGET, 0.5, limit=SRAM_SLEW_LIMIT)]
    case = guarded(tmp_path, purpose, before=records, after=records)
    ok, why = case.attempt()
    assert_kept(case, ok, why)


@pytest.mark.parametrize("purpose", PURPOSES)
def test_guard_is_read_on_the_trials_nets_before_and_inside_the_transaction(tmp_path, purpose):
    case = guarded(tmp_path, purpose, before=[slew(LOAD, 0.85)], after=[slew(LOAD, 0.86)])
    ok, why = case.attempt()
    assert_kept(case, ok, why)
    assert [(sorted(nets), lines) for nets, lines in case.pool.asked] == [
        (sorted(case.fix.nets), []), (sorted(case.fix.nets), case.fix.lines)]


# existing pins crossing the guard

@pytest.mark.parametrize("purpose", PURPOSES)
def test_pin_taken_from_085_to_095_of_its_slew_limit_is_undone(tmp_path, purpose):
    """Acceptance: on a net that the transaction changes, no pin ends above the slew guard times its limit
    where it lay lower before."""
    case = guarded(tmp_path, purpose, before=[slew(LOAD, 0.85)], after=[slew(LOAD, 0.95)])
    before_state = case.run.state
    ok, why = case.attempt()
    assert_refused(case, ok, why, LOAD, before_state)
    assert "max_slew" in why


@pytest.mark.parametrize("purpose", PURPOSES)
def test_pin_taken_from_085_to_095_of_its_load_limit_is_undone(tmp_path, purpose):
    """Acceptance: the same for the capacitance guard."""
    case = guarded(tmp_path, purpose, before=[load(DRIVER, 0.85)], after=[load(DRIVER, 0.95)])
    before_state = case.run.state
    ok, why = case.attempt()
    assert_refused(case, ok, why, DRIVER, before_state)
    assert "max_capacitance" in why


def test_refusal_is_written_to_the_decisions_log(tmp_path):
    case = guarded(tmp_path, "setup", before=[slew(LOAD, 0.85)], after=[slew(LOAD, 0.95)])
    case.attempt()
    (line, trial) = (tmp_path / "round1" / "decisions.log").read_text().splitlines()
    assert line.startswith(f"setup {SHARED}") and "undone" in line and "guard" in line and LOAD in line
    tag, record = decisions.parse(trial)
    assert tag == "trial" and record["verdict"] == "undone"
    assert {(item["kind"], item["pin"]) for item in record["refusals"]} == {("guard", LOAD)}


def test_sram_read_output_taken_past_the_guard_is_undone(tmp_path):
    """Acceptance: an SRAM read output whose limit validation did not flag is held like any other pin (the
    run H load misses, 66.3 and 68.4 fF against 64)."""
    before = [load(SRAM_OUT, 0.85, master=SRAM_READ, limit=SRAM_OUT_LIMIT)]
    after = [load(SRAM_OUT, 0.95, master=SRAM_READ, limit=SRAM_OUT_LIMIT)]
    case = guarded(tmp_path, "setup", before=before, after=after)
    before_state = case.run.state
    ok, why = case.attempt()
    assert_refused(case, ok, why, SRAM_OUT, before_state)


@pytest.mark.parametrize("purpose", PURPOSES)
@pytest.mark.parametrize("view", VIEWS)
def test_one_view_past_the_guard_undoes_the_trial(tmp_path, purpose, view):
    """Acceptance: a fix is kept only when the rule holds in every view."""
    case = guarded(tmp_path, purpose, before=[slew(LOAD, 0.85)], after=[slew(LOAD, 0.95)], views=(view,))
    before_state = case.run.state
    ok, why = case.attempt()
    assert_refused(case, ok, why, LOAD, before_state)
    assert view in why


@pytest.mark.parametrize("purpose", PURPOSES)
@pytest.mark.parametrize("make", [slew, load])
def test_pin_crossing_the_guard_by_less_than_half_a_percent_is_undone(tmp_path, purpose, make):
    """Acceptance: the 0.5% allowance is for a pin that was already above the guard. One that lay below it
    may not end above it, however little it grew."""
    pin = LOAD if make is slew else DRIVER
    assert 0.9014 <= 0.897 * 1.005
    case = guarded(tmp_path, purpose, before=[make(pin, 0.897)], after=[make(pin, 0.9014)])
    before_state = case.run.state
    ok, why = case.attempt()
    assert_refused(case, ok, why, pin, before_state)


# pins already above the guard

@pytest.mark.parametrize("purpose", PURPOSES)
@pytest.mark.parametrize("make", [slew, load])
@pytest.mark.parametrize("end", [0.92, 0.921, 0.9245])
def test_pin_above_the_guard_growing_by_half_a_percent_at_most_is_kept(tmp_path, purpose, make, end):
    """Acceptance: a pin that was already above the guard may grow by 0.5% at most."""
    pin = LOAD if make is slew else DRIVER
    assert end <= 0.92 * 1.005
    case = guarded(tmp_path, purpose, before=[make(pin, 0.92)], after=[make(pin, end)])
    ok, why = case.attempt()
    assert_kept(case, ok, why)


@pytest.mark.parametrize("purpose", PURPOSES)
@pytest.mark.parametrize("make", [slew, load])
@pytest.mark.parametrize("end", [0.925, 0.95])
def test_pin_above_the_guard_growing_by_more_than_half_a_percent_is_undone(tmp_path, purpose, make, end):
    """Acceptance: growth beyond 0.5% of a pin already above the guard refuses the trial."""
    pin = LOAD if make is slew else DRIVER
    assert end > 0.92 * 1.005
    case = guarded(tmp_path, purpose, before=[make(pin, 0.92)], after=[make(pin, end)])
    before_state = case.run.state
    ok, why = case.attempt()
    assert_refused(case, ok, why, pin, before_state)


@pytest.mark.parametrize("purpose", PURPOSES)
@pytest.mark.parametrize("start, end", [(1.2, 0.95), (0.97, 0.93), (1.05, 1.02)])
def test_pin_that_falls_is_not_refused(tmp_path, purpose, start, end):
    """Acceptance: a pin above the guard that falls, still above it, grew by nothing (1.2 to 0.95 of the limit
    is an electrical fix's own target)."""
    before = [slew(MISS_PIN, start), load(DRIVER, start)]
    after = [slew(MISS_PIN, end), load(DRIVER, end)]
    case = guarded(tmp_path, purpose, before=before, after=after)
    ok, why = case.attempt()
    assert_kept(case, ok, why)


# the value the round first saw

def upstream_fix(number):
    """A buffer that takes the read-data buffer off its input net, for a slew miss at another load there. The
    buffer's slower edge raises the slew on SHARED, a net that the fix does not change."""
    output = f"isonzo_net_1_{number}"
    line = insert_cell_line(f"isonzo_1_{number}", "sg13g2_buf_4", UPSTREAM, output, 96.0, 37.8, "R0",
                            ["u_pb.rd_buf_7/A"])
    return Fix(kind="electrical", target=UPSTREAM, lines=[line], nets=[UPSTREAM, output],
               violations=[("max_slew", UPSTREAM_MISS)], note="sg13g2_buf_4", area=3.6, added=1)


def round_of_trials(tmp_path, before, trials, miss_at=(MISS_PIN, SHARED)):
    """Servers whose loading on SHARED is before, for trials given as (purpose, fix, records that its edit
    sets). Each trial does its own work, as in guarded."""
    edits = {fix.lines[0]: Edit(loading=on_net(records, SHARED), **own_work(purpose))
             for purpose, fix, records in trials}
    pool = Pool(on_net(before, SHARED), edits, slacks={TARGET: -0.03}, miss=True, miss_at=miss_at)
    run = bare_run(tmp_path, pool, None)
    recorded: list[str] = []
    run.changes = SimpleNamespace(add_all=recorded.extend)
    return run, pool


def attempt(run, fix, purpose):
    return run.attempt([fix], purpose, "func_slow" if purpose == "setup" else None)


@pytest.mark.parametrize("purpose", ["hold", "setup", "electrical"])
@pytest.mark.parametrize("make", [slew, load])
def test_pin_above_the_guard_is_held_to_the_value_at_which_the_round_first_saw_it(tmp_path, purpose, make):
    """Acceptance: two setup moves take a pin from 0.92 of its limit, as the round first saw it, to 0.9218 and
    0.9236, within 0.5% of 0.92. A third trial that takes it to 0.925 grows it by 0.15% over where it lies,
    but ends 0.54% above 0.92, so it is undone."""
    pin = LOAD if make is slew else DRIVER
    assert 0.9236 <= 0.92 * 1.005 < 0.925 <= 0.9236 * 1.005
    first, second, third = trial_fix("setup", 1), trial_fix("setup", 2), trial_fix(purpose, 3)
    run, pool = round_of_trials(tmp_path, [make(pin, 0.92)], [
        ("setup", first, [make(pin, 0.9218)]), ("setup", second, [make(pin, 0.9236)]),
        (purpose, third, [make(pin, 0.925)])])

    for fix in first, second:
        ok, why = attempt(run, fix, "setup")
        assert ok, why
    kept_state = run.state

    ok, why = attempt(run, third, purpose)
    assert not ok and "guard" in why and pin in why, why
    assert pool.kept == first.lines + second.lines
    assert pool.rollbacks == [third.lines]
    assert run.round_fixes == [first, second]
    assert run.state is kept_state


@pytest.mark.parametrize("purpose", ["hold", "setup"])
@pytest.mark.parametrize("end", [0.95, 0.952])
def test_pin_first_seen_below_the_guard_is_judged_against_that_value(tmp_path, purpose, end):
    """Acceptance: a setup move on SHARED first sees the mux input at 0.85 of its slew limit. A kept electrical
    fix upstream, which SHARED is not watched for, leaves it at 0.95. A later trial on SHARED is judged
    against 0.85, so it may not leave the pin above the guard, even where it grows it by nothing or by less
    than 0.5%."""
    first, upstream, last = trial_fix("setup", 1), upstream_fix(2), trial_fix(purpose, 3)
    run, pool = round_of_trials(tmp_path, [slew(LOAD, 0.85)], [
        ("setup", first, []), ("electrical", upstream, [slew(LOAD, 0.95)]), (purpose, last, [slew(LOAD, end)])],
        miss_at=(UPSTREAM_MISS, UPSTREAM))

    ok, why = attempt(run, first, "setup")
    assert ok, why
    ok, why = attempt(run, upstream, "electrical")
    assert ok, why
    assert pool.loading("func_slow", {SHARED}) == on_net([slew(LOAD, 0.95)], SHARED)

    ok, why = attempt(run, last, purpose)
    assert not ok and "guard" in why and LOAD in why, why
    assert pool.kept == first.lines + upstream.lines
    assert pool.rollbacks == [last.lines]


@pytest.mark.parametrize("purpose", ["hold", "setup"])
@pytest.mark.parametrize("end", [0.95, 0.952])
def test_pin_that_the_round_first_sees_above_the_guard_starts_there(tmp_path, purpose, end):
    """Acceptance: the same, with no trial on SHARED before the electrical fix. The round first sees the pin
    at 0.95, and 0.952 is within 0.5% of that."""
    upstream, last = upstream_fix(2), trial_fix(purpose, 3)
    run, pool = round_of_trials(tmp_path, [slew(LOAD, 0.85)], [
        ("electrical", upstream, [slew(LOAD, 0.95)]), (purpose, last, [slew(LOAD, end)])],
        miss_at=(UPSTREAM_MISS, UPSTREAM))

    ok, why = attempt(run, upstream, "electrical")
    assert ok, why
    ok, why = attempt(run, last, purpose)
    assert ok, why
    assert pool.kept == upstream.lines + last.lines


def test_next_round_forgets_the_values_that_the_round_before_saw(tmp_path, monkeypatch):
    """Acceptance: the first value is the round's own. A move refused in round 1 for taking the pin from
    0.92, where round 1 first saw it, to 0.925 is kept in round 2, which first sees the pin at 0.9236, where
    round 1's kept move left it."""
    kept, retried = trial_fix("setup", 1), trial_fix("setup", 2)
    run, pool = round_of_trials(tmp_path, [slew(LOAD, 0.92)], [
        ("setup", kept, [slew(LOAD, 0.9236)]), ("setup", retried, [slew(LOAD, 0.925)])])
    pool.stop = lambda: None

    # every round of the change list stays empty, so no round goes on to the reroute
    empty = ChangeList(tmp_path / "changes.tcl", "0" * 64)
    for number in 1, 2:
        empty.round_begin(number)
        empty.round_end(number)
    empty.close()
    recorded: list[str] = []
    run.changes = SimpleNamespace(path=empty.path, round_begin=lambda number: None,
                                  round_end=lambda number: None, cut_after_round=lambda number: None,
                                  add_all=recorded.extend)

    run.config.budget = Budget(rounds=3)
    run.deadline, run.guard_cut = time.monotonic() + 3600, None
    run.rounds = [SimpleNamespace(state=run.state)]
    run.gap = {}
    run.setup_record, run.setup_worked, run.setup_limits = {}, {}, []
    run.used_by_round, run.cells_by_round, run.trees_by_round = {}, {}, {}
    run.budget, run.reserve = 100.0, 10.0

    planned = {1: [kept, retried], 2: [retried]}
    outcomes = {}

    def setup_step():
        number = run.context.round
        outcomes[number] = [attempt(run, fix, "setup")[0] for fix in planned[number]]

    run.electrical_step = lambda: None
    run.hold_step = lambda: None
    run.setup_step = setup_step
    monkeypatch.setattr(coordinator, "Context", lambda run, pool, number, guard: SimpleNamespace(
        wire_detail="", electrical=None, guard=guard, pool=pool, round=number))
    monkeypatch.setattr(coordinator, "HoldRepair", lambda context: None)
    monkeypatch.setattr(coordinator, "SetupRepair",
                        lambda context, record: SimpleNamespace(worked=[], passed_over=0))

    assert run.one_round(1, pool, False) == (None, None)
    assert outcomes[1] == [True, False]
    run.rounds.append(SimpleNamespace(state=run.state))
    assert run.one_round(2, pool, False) == (None, None)
    assert outcomes[2] == [True]
    assert pool.kept == kept.lines + retried.lines
    assert recorded == kept.lines + retried.lines


# pins that the transaction adds

@pytest.mark.parametrize("purpose", ["hold", "setup"])
@pytest.mark.parametrize("added", [slew(f"{NEW_CELL}/A", 0.95), load(f"{NEW_CELL}/X", 0.95, net=NEW_NET)])
def test_new_pin_past_the_guard_is_refused_in_hold_and_setup_trials(tmp_path, purpose, added):
    """Acceptance: pins that the transaction adds are held to the same guard in hold and setup fixes."""
    case = guarded(tmp_path, purpose, after=[added])
    before_state = case.run.state
    ok, why = case.attempt()
    assert_refused(case, ok, why, added["pin"], before_state)


@pytest.mark.parametrize("purpose", ["electrical", "clock"])
@pytest.mark.parametrize("added", [slew(f"{NEW_CELL}/A", 0.95), load(f"{NEW_CELL}/X", 0.95, net=NEW_NET)])
def test_new_pin_past_the_guard_is_left_to_the_planner_in_electrical_and_clock_trials(tmp_path, purpose, added):
    """Acceptance: pins that electrical and clock-net fixes add are left to the planner's bounds."""
    case = guarded(tmp_path, purpose, after=[added])
    ok, why = case.attempt()
    assert_kept(case, ok, why)


# pins at or below the guard

@pytest.mark.parametrize("purpose", PURPOSES)
@pytest.mark.parametrize("before, after", [
    ([slew(LOAD, 0.5)], [slew(LOAD, 0.89)]),
    ([load(DRIVER, 0.3)], [load(DRIVER, 0.9)]),
    ([slew(MISS_PIN, 1.3)], [slew(MISS_PIN, 0.9)]),
    ([], [slew(f"{NEW_CELL}/A", 0.9), load(f"{NEW_CELL}/X", 0.8, net=NEW_NET)]),
], ids=["grows-below", "grows-to-the-guard", "falls-below", "new-below"])
def test_pin_at_or_below_the_guard_after_the_trial_never_refuses(tmp_path, purpose, before, after):
    """Acceptance: the rule is on pins that end above the guard."""
    case = guarded(tmp_path, purpose, before=before, after=after)
    ok, why = case.attempt()
    assert_kept(case, ok, why)


def test_pin_on_a_net_that_the_trial_does_not_change_is_not_judged_here(tmp_path):
    """Acceptance: the rule covers the nets that the transaction changes."""
    far = "u_ing.len_q[3]$_DFF_PN0_/D"
    case = guarded(tmp_path, "setup", before=[slew(far, 0.85, net="u_ing.len_d[3]")],
                   after=[slew(far, 0.95, net="u_ing.len_d[3]")])
    ok, why = case.attempt()
    assert_kept(case, ok, why)


# the fractions

@pytest.mark.parametrize("purpose", PURPOSES)
@pytest.mark.parametrize("make, setting", [(slew, "slew_fraction"), (load, "capacitance_fraction")])
def test_guard_fraction_comes_from_the_configuration(tmp_path, purpose, make, setting):
    """Guard bands: the guard is [guard] slew_fraction or capacitance_fraction times each pin's limit."""
    pin = LOAD if make is slew else DRIVER
    case = guarded(tmp_path, purpose, before=[make(pin, 0.75)], after=[make(pin, 0.85)])
    ok, why = case.attempt()
    assert_kept(case, ok, why)

    tight = Guard(**{setting: 0.80})
    case = guarded(tmp_path / "tight", purpose, before=[make(pin, 0.75)], after=[make(pin, 0.85)], guard=tight)
    before_state = case.run.state
    ok, why = case.attempt()
    assert_refused(case, ok, why, pin, before_state)


@pytest.mark.parametrize("purpose", PURPOSES)
def test_slew_and_load_keep_their_own_fractions(tmp_path, purpose):
    """Guard bands: a tight capacitance band leaves the slew guard at its own fraction."""
    guard = Guard(capacitance_fraction=0.80)
    case = guarded(tmp_path, purpose, before=[slew(LOAD, 0.75), load(DRIVER, 0.70)],
                   after=[slew(LOAD, 0.85), load(DRIVER, 0.79)], guard=guard)
    ok, why = case.attempt()
    assert_kept(case, ok, why)


# macro pins

@pytest.mark.parametrize("purpose", PURPOSES)
def test_macro_limit_pin_is_not_held_to_the_guard(tmp_path, purpose):
    """Electrical repair and Macro pins: a macro pin whose Liberty limit validation flagged keeps its own
    treatment, and the guard leaves it alone."""
    before = [load(SRAM_OUT, 0.85, master=SRAM_READ, limit=SRAM_OUT_LIMIT)]
    after = [load(SRAM_OUT, 0.95, master=SRAM_READ, limit=SRAM_OUT_LIMIT)]
    listed = {(SRAM_READ, "A_DOUT[12]", "max_capacitance")}

    case = guarded(tmp_path, purpose, before=before, after=after, macro_pins=listed)
    ok, why = case.attempt()
    assert_kept(case, ok, why)

    case = guarded(tmp_path / "unlisted", purpose, before=before, after=after)
    before_state = case.run.state
    ok, why = case.attempt()
    assert_refused(case, ok, why, SRAM_OUT, before_state)


# delay cells that a trial brings along

def companion_case(tmp_path, purpose, before, after):
    """A trial on SHARED that takes BYSTANDER, on OTHER, from 40 ps to 5 ps of hold slack, and the delay cell
    in front of BYSTANDER that brings it back. The companion's edit sets the loading after."""
    fix = trial_fix(purpose)
    output = "isonzo_net_1_2"
    line = insert_cell_line("isonzo_1_2", "sg13g2_dlygate4sd3_1", OTHER, output, 660.0, 37.8, "R0", [BYSTANDER])
    companion = Fix(kind="hold", target=BYSTANDER, lines=[line], nets=[OTHER, output], endpoints=[BYSTANDER],
                    note="sg13g2_dlygate4sd3_1", area=16.33, added=1)
    work = own_work(purpose)
    work.setdefault("hold", {})[BYSTANDER] = -0.035
    edits = {fix.lines[0]: Edit(**work), line: Edit(loading=on_net(after, OTHER), hold={BYSTANDER: 0.035})}
    slacks = {BYSTANDER: 0.04}
    if purpose == "hold":
        slacks[TARGET] = -0.03
    pool = Pool(on_net(before, OTHER), edits, slacks=slacks, miss=purpose in ("electrical", "clock"))
    run = bare_run(tmp_path, pool, Planner([companion]))
    recorded: list[str] = []
    run.changes = SimpleNamespace(add_all=recorded.extend)
    return run, pool, fix, companion, recorded


@pytest.mark.parametrize("purpose", ["hold", "electrical"])
def test_companion_net_below_the_guard_keeps_the_trial(tmp_path, purpose):
    run, pool, fix, companion, recorded = companion_case(
        tmp_path, purpose, before=[slew(PEER, 0.5, limit=SRAM_SLEW_LIMIT)],
        after=[slew(PEER, 0.6, limit=SRAM_SLEW_LIMIT)])
    ok, why = run.attempt([fix], purpose)
    assert ok, why
    assert run.hold.asked == [[BYSTANDER]]
    assert pool.commits == [fix.lines + companion.lines]


@pytest.mark.parametrize("purpose", ["hold", "electrical"])
def test_new_pin_of_a_companion_past_the_guard_is_refused(tmp_path, purpose):
    """Acceptance: the delay cells that a hold miss needs are hold cells, and the pins they add keep the
    guard."""
    run, pool, fix, companion, recorded = companion_case(
        tmp_path, purpose, before=[], after=[load("isonzo_1_2/X", 0.95, net="isonzo_net_1_2")])
    ok, why = run.attempt([fix], purpose)
    assert not ok and "guard" in why and "isonzo_1_2/X" in why
    assert run.hold.asked == [[BYSTANDER]]
    assert pool.commits == [] and pool.rollbacks == [fix.lines + companion.lines]
    assert recorded == [] and run.round_fixes == []


def test_existing_pin_on_a_companion_net_taken_past_the_guard_is_undone(tmp_path):
    """Acceptance: the companion's net is one that the transaction changes, so the bank's other SRAM input
    on it may not be taken from 0.85 to 0.95 of its slew limit."""
    run, pool, fix, companion, recorded = companion_case(
        tmp_path, "electrical", before=[slew(PEER, 0.85, limit=SRAM_SLEW_LIMIT)],
        after=[slew(PEER, 0.95, limit=SRAM_SLEW_LIMIT)])
    ok, why = run.attempt([fix], "electrical")
    assert run.hold.asked == [[BYSTANDER]]
    assert not ok and "guard" in why and PEER in why
    assert pool.commits == [] and pool.rollbacks == [fix.lines + companion.lines]


def test_existing_pin_above_the_guard_on_a_companion_net_that_does_not_grow_is_kept(tmp_path):
    """Acceptance: a pin that was already above the guard may grow by 0.5% at most, so one that stays where
    it was refuses nothing."""
    run, pool, fix, companion, recorded = companion_case(
        tmp_path, "hold", before=[slew(PEER, 0.92, limit=SRAM_SLEW_LIMIT)],
        after=[slew(PEER, 0.92, limit=SRAM_SLEW_LIMIT)])
    ok, why = run.attempt([fix], "hold")
    assert run.hold.asked == [[BYSTANDER]]
    assert ok, why
    assert pool.commits == [fix.lines + companion.lines]
