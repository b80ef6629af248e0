"""Hold fixes planned on a net that a fix kept earlier in the same pass has changed."""

import pytest

from isonzo.changes import insert_cell_line
from isonzo.coordinator import BATCH
from isonzo.electrical import Fix
from isonzo.holdfix import Failure
from isonzo.server import CommandError

from bare_run import bare_run

VIEWS = ("func_slow", "func_fast", "div_slow", "div_fast")
FAST = ("func_fast", "div_fast")
DELAY = "sg13g2_dlygate4sd3_1"
AREA = 16.33
MISS = -0.03
WNS = -0.5
SHARED = "u_sched.grant_next[2]"
# far more passes than the hold repair may take
RUNAWAY = 12


def endpoint(index):
    return f"u_eg.q_reg[{index}]$_DFF_PN0_/D"


def own_net(index):
    return f"u_eg.d_next[{index}]"


class Pool:
    """View servers reduced to a netlist of hold endpoints and the delay cells in front of them. An endpoint
    misses hold until it has its share of kept cells. A kept cell moves its endpoint to the cell's output net
    and changes every net that it touches.

    The servers refuse a fix whose driver net a kept transaction has changed since the fix was planned, as the
    real ones do when the fix's estimate names a pin that has left that net. A fix for an endpoint in bad takes
    func_slow's WNS down, so its transaction is refused on timing."""

    def __init__(self, drivers, needs=None, bad=()):
        self.driver = dict(drivers)
        self.order = list(drivers)
        self.needs = dict(needs or {})
        self.bad = set(bad)
        self.version: dict[str, int] = {}
        self.owner: dict[str, Fix] = {}
        self.planned: dict[str, int] = {}
        self.cells = {pin: 0 for pin in drivers}
        self.current: list[str] = []
        self.transactions: list[tuple[int, list[Fix], bool]] = []
        self.pass_number = 0
        self.servers, self.stores = {}, {}

    def register(self, fix):
        self.owner[fix.lines[0]] = fix
        self.planned[fix.lines[0]] = self.version.get(fix.nets[0], 0)

    def begin(self):
        self.current = []

    def commit(self):
        fixes = [self.owner[line] for line in self.current]
        self.transactions.append((self.pass_number, fixes, True))
        for fix in fixes:
            for net in fix.nets:
                self.version[net] = self.version.get(net, 0) + 1
            for pin in fix.endpoints:
                self.driver[pin] = fix.nets[1]
                self.cells[pin] += 1
        self.current = []

    def rollback(self, nets=()):
        self.transactions.append((self.pass_number, [self.owner[line] for line in self.current], False))
        self.current = []

    def missing(self):
        applied = dict(self.cells)
        for line in self.current:
            for pin in self.owner[line].endpoints:
                applied[pin] += 1
        slacks = {}
        for pin in self.order:
            need = self.needs.get(pin, 1)
            if applied[pin] < need:
                slacks[pin] = MISS * (need - applied[pin]) / need
        return slacks

    def state(self):
        slacks = self.missing()
        worse = any(pin in self.bad for line in self.current for pin in self.owner[line].endpoints)
        result = {}
        for name in VIEWS:
            hold = [{"pin": pin, "slack": slack} for pin, slack in slacks.items()] if name in FAST else []
            summary = {"setup_wns": WNS - (0.3 if worse and name == "func_slow" else 0.0),
                       "setup_tns": -10.0 if name.endswith("slow") else -0.4, "max_slew": 0, "max_capacitance": 0,
                       "max_fanout": 0, "hold_wns": min(slacks.values(), default=0.0) if hold else 0.0,
                       "hold_tns": sum(slacks.values()) if hold else 0.0, "hold_count": len(hold),
                       "setup_count": 3}
            result[name] = {"summary": summary, "electrical": [], "hold": hold}
        return result

    def call_all(self, command, timeout=600):
        # the guard on changed nets' loading and the hold band: nothing near a limit or disturbed here
        if command.split()[0] in ("isonzo::nets_loading", "isonzo::failing"):
            return {view: [] for view in VIEWS}
        if command.split()[0] == "isonzo::net_pins":
            return {view: {} for view in VIEWS}
        if command.startswith("isonzo::judge"):
            return self.state()
        if command.startswith("isonzo::insert_cell"):
            self.current.append(command)
            net = self.owner[command].nets[0]
            if self.version.get(net, 0) != self.planned[command]:
                raise CommandError(f"the estimate of {net} names a pin that is not on it")
            return {name: "" for name in VIEWS}
        if command == "isonzo::transaction_nets":
            return {name: [] for name in VIEWS}
        if command == "isonzo::settle":
            return {name: "" for name in VIEWS}
        raise AssertionError(f"unexpected command {command}")


class Planner:
    """Plans one delay cell for every endpoint that still misses hold, on the net that drives it now, as new fix
    objects each pass. An endpoint whose cell was undone has no other master to try."""

    def __init__(self, pool):
        self.pool = pool
        self.passes = 0
        self.serial = 0
        self.plans: list[list[Fix]] = []
        self.undone: list[dict[str, set]] = []

    def failures(self, slacks):
        worst = {}
        for view, pins in slacks.items():
            for pin, slack in pins.items():
                if pin not in worst or slack < worst[pin][0]:
                    worst[pin] = (slack, view)
        return [Failure(pin, worst[pin][0], worst[pin][1], 0.04 - worst[pin][0])
                for pin in self.pool.order if pin in worst]

    def plan(self, failures, undone=None):
        self.passes += 1
        if self.passes > RUNAWAY:
            raise AssertionError(f"hold repair still planning after {RUNAWAY} passes")
        self.pool.pass_number = self.passes
        undone = undone or {}
        self.undone.append({pin: set(masters) for pin, masters in undone.items()})
        fixes = []
        for failure in failures:
            if DELAY in undone.get(failure.pin, set()):
                continue
            fixes.append(self.delay_cell(failure.pin))
        self.plans.append(fixes)
        return fixes, []

    def delay_cell(self, pin):
        self.serial += 1
        net = self.pool.driver[pin]
        cell = f"isonzo_1_{self.serial}"
        output = f"isonzo_net_1_{self.serial}"
        line = insert_cell_line(cell, DELAY, net, output, 100.0 + 5 * self.serial, 37.8, "R0", [pin])
        fix = Fix(kind="hold", target=pin, lines=[line], nets=[net, output], endpoints=[pin], note=DELAY,
                  area=AREA, added=1)
        self.pool.register(fix)
        return fix


def repair_run(tmp_path, drivers, needs=None, bad=()):
    pool = Pool(drivers, needs, bad)
    return bare_run(tmp_path, pool, Planner(pool))


def chain(count, extra=()):
    """count endpoints on the shared net, then endpoints on their own nets."""
    drivers = {endpoint(index): SHARED for index in range(count)}
    drivers.update({endpoint(index): own_net(index) for index in extra})
    return drivers


# what the passes did

def tried(pool, number):
    return [fix for pass_number, fixes, _ in pool.transactions if pass_number == number for fix in fixes]


def tried_pins(pool, number):
    return [pin for fix in tried(pool, number) for pin in fix.endpoints]


def kept_pins(pool, number):
    return [pin for pass_number, fixes, kept in pool.transactions if pass_number == number and kept
            for fix in fixes for pin in fix.endpoints]


def waiting_passes(run):
    """Passes in which some planned endpoint went untried."""
    pool = run.context.pool
    return [number for number, plan in enumerate(run.hold.plans, 1)
            if {pin for fix in plan for pin in fix.endpoints} - set(tried_pins(pool, number))]


def ever_undone(run):
    return {pin for undone in run.hold.undone for pin in undone}


def rejected(run):
    return {key[1] for key, (_, detail) in run.reasons.items() if "fix rejected" in detail}


# the fake servers

def test_pool_refuses_a_fix_planned_before_its_net_changed(tmp_path):
    run = repair_run(tmp_path, chain(2))
    first, second = run.hold.plan(run.hold.failures(run.near_hold()))[0]
    assert first.nets[0] == second.nets[0] == SHARED

    assert run.attempt([first], "hold") == (True, "")
    ok, why = run.attempt([second], "hold")
    assert not ok and "refused" in why and "not on it" in why

    (again,) = run.hold.plan(run.hold.failures(run.near_hold()))[0]
    assert again is not second and again.nets[0] == SHARED
    assert run.attempt([again], "hold") == (True, "")
    assert run.context.pool.missing() == {}


# the deferral

def test_second_fix_on_a_shared_net_waits_for_the_next_plan(tmp_path):
    run = repair_run(tmp_path, chain(2))
    pool = run.context.pool
    first, second = endpoint(0), endpoint(1)
    run.hold_step()

    assert [fix.target for fix in run.hold.plans[0]] == [first, second]
    assert tried_pins(pool, 1) == [first] and kept_pins(pool, 1) == [first]
    assert run.hold.passes == 2

    # put off without a refusal
    assert second not in ever_undone(run)
    assert all(kept for _, fixes, kept in pool.transactions)
    assert run.reasons == {}

    # kept from a fresh plan
    (replanned,) = run.hold.plans[1]
    assert replanned.target == second
    assert replanned is not run.hold.plans[0][1]
    assert replanned.lines != run.hold.plans[0][1].lines
    assert tried(pool, 2) == [replanned] and kept_pins(pool, 2) == [second]

    assert pool.missing() == {}
    assert sorted(fix.target for fix in run.round_fixes) == [first, second]


def test_passes_that_only_put_fixes_off_leave_three_counted_passes(tmp_path):
    # four endpoints on one net wait on each other for three passes, and a fifth on its own net needs a delay
    # cell in each of the six passes
    last = endpoint(4)
    run = repair_run(tmp_path, chain(4, extra=[4]), needs={last: 6})
    pool = run.context.pool
    run.hold_step()

    assert run.hold.passes == 6
    assert waiting_passes(run) == [1, 2, 3]
    for number in range(1, 5):
        assert kept_pins(pool, number) == [endpoint(number - 1), last]
    assert kept_pins(pool, 5) == [last] and kept_pins(pool, 6) == [last]

    assert pool.missing() == {}
    assert pool.cells[last] == 6
    assert run.reasons == {} and not ever_undone(run)


@pytest.mark.parametrize("waiting", [0, 1, 2, 3, 4])
def test_each_pass_that_put_fixes_off_adds_one_pass_up_to_six(tmp_path, waiting):
    # the endpoint on its own net never gets enough cells, so only the pass bound ends the step
    last = endpoint(waiting + 1)
    run = repair_run(tmp_path, chain(waiting + 1, extra=[waiting + 1]), needs={last: 10})
    pool = run.context.pool
    run.hold_step()

    passes = min(waiting + 3, 6)
    assert run.hold.passes == passes
    assert waiting_passes(run) == list(range(1, waiting + 1))
    assert pool.cells[last] == passes
    assert set(pool.missing()) == {last}
    assert not ever_undone(run) and not rejected(run)


def test_hold_repair_ends_after_six_passes_while_fixes_keep_waiting(tmp_path):
    run = repair_run(tmp_path, chain(8))
    pool = run.context.pool
    run.hold_step()

    assert run.hold.passes == 6
    assert waiting_passes(run) == [1, 2, 3, 4, 5, 6]
    for number in range(1, 7):
        assert tried_pins(pool, number) == [endpoint(number - 1)]
        assert kept_pins(pool, number) == [endpoint(number - 1)]

    # the last two were planned in every pass, never tried and never refused
    left = [endpoint(6), endpoint(7)]
    assert list(pool.missing()) == left
    assert all(pin in [fix.target for fix in plan] for plan in run.hold.plans for pin in left)
    assert not set(left) & {pin for number in range(1, 7) for pin in tried_pins(pool, number)}
    assert not ever_undone(run) and not rejected(run)


# what the deferral leaves alone

def test_fixes_on_separate_nets_are_not_put_off(tmp_path):
    separate = list(range(2, 12))
    run = repair_run(tmp_path, chain(2, extra=separate))
    pool = run.context.pool
    run.hold_step()

    # only the second fix on the shared net waits, and the rest of its batch goes in the same pass
    plan = run.hold.plans[0]
    assert [[fix.target for fix in fixes] for number, fixes, _ in pool.transactions if number == 1] == [
        [endpoint(index) for index in [0] + separate[:BATCH - 1]],
        [endpoint(index) for index in separate[BATCH - 1:]]]
    assert tried(pool, 1) == [fix for fix in plan if fix.target != endpoint(1)]
    assert tried_pins(pool, 2) == [endpoint(1)]
    assert run.hold.passes == 2

    assert pool.missing() == {}
    assert run.reasons == {} and not ever_undone(run)


def test_refused_fix_is_halved_out_and_recorded_beside_a_waiting_fix(tmp_path):
    separate = list(range(2, 12))
    bad = endpoint(4)
    run = repair_run(tmp_path, chain(2, extra=separate), bad=[bad])
    pool = run.context.pool
    run.hold_step()

    # the first batch is refused and halved until the bad fix stands alone
    first = [fix for fix in run.hold.plans[0] if fix.target != endpoint(1)][:BATCH]
    passed = [(fixes, kept) for number, fixes, kept in pool.transactions if number == 1]
    assert passed[0] == (first, False)
    refused = [first]
    for fixes, kept in passed[1:]:
        if all(fix in first for fix in fixes):
            assert any(fixes in (parent[:len(parent) // 2], parent[len(parent) // 2:]) for parent in refused)
            if not kept:
                refused.append(fixes)
    (alone,) = [fix for fix in run.hold.plans[0] if fix.target == bad]
    assert ([alone], False) in passed
    assert [fixes for fixes, kept in passed if not kept] == refused

    # recorded and not tried again, while the waiting fix is kept from the next plan
    assert set(run.reasons) == {("endpoint", bad)}
    reason, detail = run.reasons[("endpoint", bad)]
    assert reason == "not_converged" and "fix rejected" in detail and "WNS" in detail
    assert run.hold.undone[1] == {bad: {DELAY}}
    assert [fix.target for fix in run.hold.plans[1]] == [endpoint(1)]
    assert kept_pins(pool, 2) == [endpoint(1)]
    assert endpoint(1) not in tried_pins(pool, 1)
    assert list(pool.missing()) == [bad]


def test_refused_fix_does_not_put_off_the_next_fix_on_its_net(tmp_path):
    run = repair_run(tmp_path, chain(2), bad=[endpoint(0)])
    pool = run.context.pool
    run.hold_step()

    # a refused fix changes no net, so nothing waits and every pass counts
    assert [(number, [fix.target for fix in fixes], kept) for number, fixes, kept in pool.transactions] == [
        (1, [endpoint(0)], False), (1, [endpoint(1)], True)]
    assert run.hold.passes == 3
    assert waiting_passes(run) == []
    assert set(run.reasons) == {("endpoint", endpoint(0))}
    assert list(pool.missing()) == [endpoint(0)]
