"""Endpoints that a transaction does not target, held above half the hold band."""

from dataclasses import dataclass, field
from types import SimpleNamespace

import pytest

from isonzo.changes import insert_cell_line, resize_line
from isonzo.config import Guard
from isonzo.coordinator import ViewState
from isonzo.electrical import Fix

from bare_run import bare_run

VIEWS = ("func_slow", "func_fast", "div_slow", "div_fast")
FAST = ("func_fast", "div_fast")
SLOW_TNS = -10.0
FAST_TNS = -0.4
WNS = -0.5
DELAY = "sg13g2_dlygate4sd3_1"
AREA = 16.33

# a band of 60 ps puts the limit at 30 ps, well clear of the 5 ps noise
HOLD_NS = 0.06
LIMIT = HOLD_NS / 2
NOISE = Guard().setup_noise_ns

# two SRAM address inputs behind one buffer, and a slew miss at that buffer
TARGET = "u_sram_0/A_ADDR[3]"
BYSTANDER = "u_sram_1/A_ADDR[3]"
BUFFER = "u_pb.addr_buf_3"
SLEW_PIN = f"{BUFFER}/X"
SHARED = "u_pb.addr_q[3]"

PURPOSES = ["hold", "electrical", "setup"]


def hold_run(tmp_path, pool, planner=None):
    run = bare_run(tmp_path, pool, planner)
    guard = Guard(hold_ns=HOLD_NS)
    run.config.guard = guard
    run.context.guard = guard
    run.hold_limit = guard.hold_ns / 2
    return run


def judged(results):
    return {name: ViewState.parse(result) for name, result in results.items()}


# states for the verdict

def views(hold=None, slew=False, tns=None):
    """Every view's state, with the fast views' hold slacks given by pin. As the servers do, a view lists
    only the endpoints below the limit it is judged at."""
    results = {}
    for name in VIEWS:
        listed = [{"pin": pin, "slack": slack} for pin, slack in (hold or {}).items()
                  if name in FAST and slack < LIMIT]
        electrical = [{"kind": "max_slew", "pin": SLEW_PIN, "net": SHARED, "master": "sg13g2_buf_2",
                       "value": 1.3, "limit": 1.0}] if slew and name not in FAST else []
        summary = {"setup_wns": WNS, "setup_tns": (tns or {}).get(name, SLOW_TNS if name not in FAST else FAST_TNS),
                   "max_slew": len(electrical), "max_capacitance": 0, "max_fanout": 0,
                   "hold_wns": min([0.0] + [item["slack"] for item in listed]),
                   "hold_tns": sum(min(0.0, item["slack"]) for item in listed), "hold_count": len(listed),
                   "setup_count": 3}
        results[name] = {"summary": summary, "electrical": electrical, "hold": listed}
    return judged(results)


def delay_fix(pin, serial):
    output = f"isonzo_net_1_{serial}"
    line = insert_cell_line(f"isonzo_1_{serial}", DELAY, SHARED, output, 120.0 + 5 * serial, 37.8, "R0", [pin])
    return Fix(kind="hold", target=pin, lines=[line], nets=[SHARED, output], endpoints=[pin], note=DELAY,
               area=AREA, added=1)


def upsize_fix():
    return Fix(kind="electrical", target=SHARED, lines=[resize_line(BUFFER, "sg13g2_buf_8")], nets=[SHARED],
               violations=[("max_slew", SLEW_PIN)], note="sg13g2_buf_8", area=3.6, resized=1)


def setup_fix():
    return Fix(kind="setup", target="u_sched.grant_reg[2]", lines=[resize_line("u_sched.g_41", "sg13g2_nand2_2")],
               nets=["u_sched.n_41"], note="sg13g2_nand2_2", area=1.8, resized=1)


@dataclass
class Trial:
    fixes: list
    before: dict = field(default_factory=dict)
    after: dict = field(default_factory=dict)
    slew: bool = False
    view: str | None = None
    tns: dict | None = None


def trial(purpose):
    """One fix of the purpose that does its own work and disturbs nothing else."""
    if purpose == "hold":
        return Trial([delay_fix(TARGET, 1)], before={TARGET: -0.030}, after={TARGET: 0.040})
    if purpose == "electrical":
        return Trial([upsize_fix()], slew=True)
    return Trial([setup_fix()], view="func_slow", tns={"func_slow": SLOW_TNS + 0.2})


def verdict(run, purpose, before=None, after=None, extra=()):
    """The verdict on a trial of the purpose, with the bystanders' fast slacks before and after."""
    case = trial(purpose)
    fixes = case.fixes + list(extra)
    old = views({**case.before, **(before or {})}, slew=case.slew)
    new = views({**case.after, **(after or {})}, tns=case.tns)
    return run.verdict(old, new, fixes, purpose, case.view)


@pytest.fixture
def run(tmp_path):
    return hold_run(tmp_path, Pool({}, {}))


# a bystander that stays clear

@pytest.mark.parametrize("purpose", PURPOSES)
def test_trial_that_leaves_the_bystander_above_the_limit_is_kept(run, purpose):
    """Acceptance: the trials below are refused for the bystander alone, since each fix does its own work."""
    ok, problems, new_hold = verdict(run, purpose, before={BYSTANDER: 0.045}, after={BYSTANDER: 0.040})
    assert ok, problems
    assert not new_hold


# falling below half the band

@pytest.mark.parametrize("purpose", PURPOSES)
@pytest.mark.parametrize("landing", [0.010, 0.0, 0.029])
def test_untargeted_endpoint_falling_below_the_limit_is_refused(run, purpose, landing):
    """Acceptance: no endpoint that the transaction does not target falls below half the hold band, for
    electrical and hold fixes as for setup moves, even where its slack stays positive."""
    ok, problems, new_hold = verdict(run, purpose, before={BYSTANDER: 0.040}, after={BYSTANDER: landing})
    assert not ok
    assert new_hold == {BYSTANDER}
    assert any(BYSTANDER in problem for problem in problems)


@pytest.mark.parametrize("purpose", PURPOSES)
def test_untargeted_endpoint_falling_below_zero_is_refused(run, purpose):
    """Acceptance: an untargeted endpoint above half the band that is taken past zero is a new miss."""
    ok, problems, new_hold = verdict(run, purpose, before={BYSTANDER: 0.040}, after={BYSTANDER: -0.010})
    assert not ok
    assert new_hold == {BYSTANDER}


# already below half the band

@pytest.mark.parametrize("purpose", PURPOSES)
@pytest.mark.parametrize("start, end", [(0.020, 0.012), (0.025, 0.0), (-0.010, -0.020)])
def test_endpoint_below_the_limit_falling_more_than_the_noise_is_refused(run, purpose, start, end):
    """Acceptance: an untargeted endpoint already below half the band may not fall by more than
    setup_noise_ns."""
    assert start - end > NOISE
    ok, problems, new_hold = verdict(run, purpose, before={BYSTANDER: start}, after={BYSTANDER: end})
    assert not ok
    assert new_hold == {BYSTANDER}
    assert any(BYSTANDER in problem for problem in problems)


@pytest.mark.parametrize("purpose", PURPOSES)
@pytest.mark.parametrize("start, end", [(0.020, 0.017), (0.020, 0.020), (-0.010, -0.013), (0.012, 0.025)])
def test_endpoint_below_the_limit_moving_within_the_noise_is_kept(run, purpose, start, end):
    """Acceptance: an untargeted endpoint already below half the band may fall by less than setup_noise_ns."""
    assert start - end < NOISE
    ok, problems, new_hold = verdict(run, purpose, before={BYSTANDER: start}, after={BYSTANDER: end})
    assert ok, problems
    assert not new_hold


# targeted endpoints

@pytest.mark.parametrize("purpose", ["electrical", "setup"])
@pytest.mark.parametrize("start, end", [(0.040, 0.010), (0.040, -0.010), (0.020, 0.010)])
def test_endpoint_the_fix_targets_is_not_held_to_the_limit(run, purpose, start, end):
    """Acceptance: the floor is for endpoints that the transaction does not target, so one that a fix lists
    among its endpoints may end below half the band."""
    case = trial(purpose)
    case.fixes[0].endpoints = [BYSTANDER]
    old = views({BYSTANDER: start}, slew=case.slew)
    new = views({BYSTANDER: end}, tns=case.tns)
    ok, problems, new_hold = run.verdict(old, new, case.fixes, purpose, case.view)
    assert ok, problems
    assert not new_hold


@pytest.mark.parametrize("purpose", ["electrical", "setup"])
def test_endpoint_another_fix_of_the_transaction_targets_is_not_held_to_the_limit(run, purpose):
    """Acceptance: an endpoint counts as targeted when any fix of the transaction lists it."""
    other = Fix(kind=purpose, target=BYSTANDER, endpoints=[BYSTANDER])
    ok, problems, new_hold = verdict(run, purpose, before={BYSTANDER: 0.040}, after={BYSTANDER: 0.010},
                                     extra=[other])
    assert ok, problems
    assert not new_hold


def test_hold_target_left_short_of_the_limit_is_no_new_miss(run):
    """Acceptance: a hold fix's own endpoint that improves but stays below half the band is no problem of
    the floor."""
    case = trial("hold")
    ok, problems, new_hold = run.verdict(views({TARGET: -0.030}), views({TARGET: 0.015}), case.fixes, "hold",
                                         None)
    assert ok, problems
    assert not new_hold


# companions in the same transaction

@dataclass
class Edit:
    hold: dict = field(default_factory=dict)     # fast slack moved, by pin
    clears: bool = False                         # the slew miss at the buffer
    wns: float = 0.0                             # func_slow setup WNS moved


class Pool:
    """Fast-view hold slacks and one slew miss, moved by the edits applied so far. A view lists the endpoints
    below the limit it is judged at, as the servers do."""

    def __init__(self, slacks, edits):
        self.base = dict(slacks)
        self.edits = dict(edits)
        self.kept: list[str] = []
        self.current: list[str] = []
        self.commits: list[list[str]] = []
        self.rollbacks: list[list[str]] = []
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

    def slack(self, pin):
        applied = self.kept + self.current
        return self.base[pin] + sum(self.edits[line].hold.get(pin, 0.0) for line in applied)

    def state(self, limit=LIMIT):
        applied = [self.edits[line] for line in self.kept + self.current]
        slew = not any(edit.clears for edit in applied)
        wns = WNS + sum(edit.wns for edit in applied)
        results = {}
        for name in VIEWS:
            listed = [{"pin": pin, "slack": self.slack(pin)} for pin in self.base
                      if name in FAST and self.slack(pin) < limit]
            electrical = [{"kind": "max_slew", "pin": SLEW_PIN, "net": SHARED, "master": "sg13g2_buf_2",
                           "value": 1.3, "limit": 1.0}] if slew and name not in FAST else []
            summary = {"setup_wns": wns if name == "func_slow" else WNS,
                       "setup_tns": SLOW_TNS if name not in FAST else FAST_TNS, "max_slew": len(electrical),
                       "max_capacitance": 0, "max_fanout": 0,
                       "hold_wns": min([0.0] + [item["slack"] for item in listed]),
                       "hold_tns": sum(min(0.0, item["slack"]) for item in listed), "hold_count": len(listed),
                       "setup_count": 3}
            results[name] = {"summary": summary, "electrical": electrical, "hold": listed}
        return results

    def call_all(self, command, timeout=600):
        # the guard on changed nets' loading and the hold band: nothing near a limit or disturbed here
        if command.split()[0] in ("isonzo::nets_loading", "isonzo::failing"):
            return {view: [] for view in VIEWS}
        if command.split()[0] == "isonzo::net_pins":
            return {view: {} for view in VIEWS}
        word = command.split()[0]
        if word in ("isonzo::judge", "isonzo::judge_near"):
            return self.state(float(command.split()[1]))
        if word in ("isonzo::insert_cell", "isonzo::resize"):
            assert command in self.edits, command
            self.current.append(command)
            return {name: "" for name in VIEWS}
        if command == "isonzo::transaction_nets":
            return {name: [] for name in VIEWS}
        if command == "isonzo::settle":
            return {name: "" for name in VIEWS}
        raise AssertionError(f"unexpected command {command}")


class Planner:
    """Plans one delay cell for each endpoint it is asked about, from the fixes it was given."""

    def __init__(self, fixes):
        self.fixes = {fix.target: fix for fix in fixes}
        self.asked: list[list] = []

    def plan(self, failures, undone=None):
        self.asked.append(list(failures))
        return [self.fixes[failure.pin] for failure in failures if failure.pin in self.fixes], []


def companion_case(tmp_path, purpose, landing, cleared, wns=0.0):
    """A trial of the purpose that takes the bystander from 40 ps to landing, and the delay cell that brings
    it to cleared."""
    companion = delay_fix(BYSTANDER, 2)
    edits = {companion.lines[0]: Edit(hold={BYSTANDER: cleared - landing})}
    slacks = {BYSTANDER: 0.040}
    if purpose == "hold":
        fix = delay_fix(TARGET, 1)
        slacks[TARGET] = -0.030
        edits[fix.lines[0]] = Edit(hold={TARGET: 0.070, BYSTANDER: landing - 0.040}, wns=wns)
    else:
        fix = upsize_fix()
        edits[fix.lines[0]] = Edit(hold={BYSTANDER: landing - 0.040}, clears=True, wns=wns)
    pool = Pool(slacks, edits)
    planner = Planner([companion])
    run = hold_run(tmp_path, pool, planner)
    recorded: list[str] = []
    run.changes = SimpleNamespace(add_all=recorded.extend)
    return run, fix, companion, recorded


def listed(run, pin):
    return [name for name in VIEWS if pin in run.state[name].hold]


@pytest.mark.parametrize("purpose", ["hold", "electrical"])
@pytest.mark.parametrize("landing", [0.010, -0.010])
def test_fix_is_kept_with_the_delay_cells_that_clear_the_miss_it_opens(tmp_path, purpose, landing):
    """Hold repair: a hold or electrical fix that opens a hold miss is not simply dropped. The delay cells
    that the new miss needs join the same transaction, and both are kept when together they pass."""
    run, fix, companion, recorded = companion_case(tmp_path, purpose, landing, cleared=0.040)
    pool = run.context.pool

    ok, why = run.attempt([fix], purpose)

    assert ok, why
    assert [[failure.pin for failure in failures] for failures in run.hold.asked] == [[BYSTANDER]]
    (failure,) = run.hold.asked[0]
    assert failure.slack == pytest.approx(landing)
    assert failure.view in FAST
    assert pool.commits == [fix.lines + companion.lines]
    assert pool.rollbacks == []
    assert fix in run.round_fixes and companion in run.round_fixes
    assert recorded == fix.lines + companion.lines
    assert listed(run, BYSTANDER) == []


@pytest.mark.parametrize("purpose", ["hold", "electrical"])
@pytest.mark.parametrize("cleared", [0.020, 0.029])
def test_fix_and_delay_cells_that_leave_the_miss_are_undone_together(tmp_path, purpose, cleared):
    """Hold repair: the fix and its delay cells are judged together, so cells that leave the bystander below
    half the band undo the fix as well."""
    run, fix, companion, recorded = companion_case(tmp_path, purpose, 0.010, cleared=cleared)
    pool = run.context.pool
    before = run.state

    ok, why = run.attempt([fix], purpose)

    assert not ok
    assert BYSTANDER in why
    assert [[failure.pin for failure in failures] for failures in run.hold.asked] == [[BYSTANDER]]
    assert pool.commits == []
    assert pool.rollbacks == [fix.lines + companion.lines]
    assert run.round_fixes == []
    assert recorded == []
    assert run.state is before


@pytest.mark.parametrize("purpose", ["hold", "electrical"])
def test_fix_refused_on_setup_as_well_is_undone_without_delay_cells(tmp_path, purpose):
    """Acceptance and Hold repair: delay cells answer only the hold misses a fix opens, so a fix that also
    worsens setup WNS beyond the noise is undone as it stands."""
    run, fix, companion, recorded = companion_case(tmp_path, purpose, 0.010, cleared=0.040, wns=-0.3)
    pool = run.context.pool

    ok, why = run.attempt([fix], purpose)

    assert not ok
    assert "WNS" in why
    assert companion.lines[0] not in [line for lines in pool.rollbacks for line in lines]
    assert pool.rollbacks == [fix.lines]
    assert run.round_fixes == []
