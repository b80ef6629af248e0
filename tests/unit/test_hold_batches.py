"""Hold fixes judged in batches of up to eight, never two on one net, and a rejected batch halved."""

import pytest

from isonzo.changes import insert_cell_line
from isonzo.coordinator import BATCH, disjoint_batches
from isonzo.electrical import Fix
from isonzo.holdfix import Failure

from bare_run import bare_run

VIEWS = ("func_slow", "func_fast", "div_slow", "div_fast")
FAST = ("func_fast", "div_fast")
DELAY = "sg13g2_dlygate4sd3_1"
AREA = 16.33
MISS = -0.03
WNS = -0.5
# two endpoints behind one driver net, fixed by a delay cell each
SHARED = "u_sched.grant_next[2]"


def endpoint(index):
    return f"u_eg.q_reg[{index}]$_DFF_PN0_/D"


def hold_fix(index, net=None):
    pin = endpoint(index)
    net = net or f"u_eg.d_next[{index}]"
    cell = f"isonzo_1_{index + 1}"
    output = f"isonzo_net_1_{index + 1}"
    line = insert_cell_line(cell, DELAY, net, output, 100.0 + 5 * index, 37.8, "R0", [pin])
    return Fix(kind="hold", target=pin, lines=[line], nets=[net, output], endpoints=[pin], note=DELAY, area=AREA,
               added=1)


def shares_a_net(batch):
    nets = [net for fix in batch for net in fix.nets]
    return len(nets) != len(set(nets))


# disjoint_batches on its own

def test_fixes_on_separate_nets_go_in_order_eight_at_a_time():
    fixes = [hold_fix(index) for index in range(20)]
    batches = disjoint_batches(fixes, BATCH)
    assert BATCH == 8
    assert batches == [fixes[0:8], fixes[8:16], fixes[16:20]]


def test_two_fixes_on_one_net_are_never_in_one_batch():
    fixes = [hold_fix(index, SHARED if index in (0, 1, 5) else None) for index in range(12)]
    batches = disjoint_batches(fixes, BATCH)
    assert sorted(id(fix) for batch in batches for fix in batch) == sorted(id(fix) for fix in fixes)
    assert all(len(batch) <= BATCH for batch in batches)
    assert not any(shares_a_net(batch) for batch in batches)
    shared = [index for index, batch in enumerate(batches) for fix in batch if SHARED in fix.nets]
    assert len(set(shared)) == 3
    # each batch keeps the planned order
    for batch in batches:
        positions = [fixes.index(fix) for fix in batch]
        assert positions == sorted(positions)
    # the first fix on the shared net leads the run, and the fixes around the others keep their places
    assert batches[0][:2] == [fixes[0], fixes[2]]


# the hold step and its transactions

class Pool:
    """Every view times the hold endpoints from the delay cells applied so far. A fix in bad takes
    func_slow's WNS down, so its transaction is refused."""

    def __init__(self, fixes, bad=()):
        self.owner = {fix.lines[0]: fix for fix in fixes}
        self.missing = {pin for fix in fixes for pin in fix.endpoints}
        self.bad = {fix.lines[0] for fix in bad}
        self.servers, self.stores = {}, {}
        self.kept: set[str] = set()
        self.current: list[str] = []
        self.transactions: list[list[Fix]] = []

    def begin(self):
        self.current = []

    def commit(self):
        self.transactions.append([self.owner[line] for line in self.current])
        self.kept.update(self.current)
        self.current = []

    def rollback(self, nets=()):
        self.transactions.append([self.owner[line] for line in self.current])
        self.current = []

    def state(self):
        applied = self.kept | set(self.current)
        fixed = {pin for line in applied for pin in self.owner[line].endpoints}
        worse = any(line in self.bad for line in self.current)
        result = {}
        for name in VIEWS:
            hold = [{"pin": pin, "slack": MISS} for pin in sorted(self.missing - fixed)] if name in FAST else []
            summary = {"setup_wns": WNS - (0.3 if worse and name == "func_slow" else 0.0),
                       "setup_tns": -10.0 if name.endswith("slow") else -0.4, "max_slew": 0, "max_capacitance": 0,
                       "max_fanout": 0, "hold_wns": MISS if hold else 0.0, "hold_tns": MISS * len(hold),
                       "hold_count": len(hold), "setup_count": 3}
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
            return {name: "" for name in VIEWS}
        if command == "isonzo::transaction_nets":
            return {name: [] for name in VIEWS}
        if command == "isonzo::settle":
            return {name: "" for name in VIEWS}
        raise AssertionError(f"unexpected command {command}")


class Planner:
    """Plans the given fixes, in their order, for the endpoints that still miss hold; an endpoint whose
    fix was undone has no other master to try."""

    def __init__(self, fixes):
        self.fixes = fixes

    def failures(self, slacks):
        worst = {}
        for view, pins in slacks.items():
            for pin, slack in pins.items():
                if pin not in worst or slack < worst[pin][0]:
                    worst[pin] = (slack, view)
        return [Failure(pin, slack, view, 0.04 - slack) for pin, (slack, view) in sorted(worst.items())]

    def plan(self, failures, undone=None):
        missing = {failure.pin for failure in failures}
        fixes = [fix for fix in self.fixes
                 if fix.target in missing and DELAY not in (undone or {}).get(fix.target, set())]
        return fixes, []


def repair_run(tmp_path, fixes, bad=()):
    pool = Pool(fixes, bad)
    return bare_run(tmp_path, pool, Planner(fixes))


def kept(run):
    return [fix.target for fix in run.round_fixes]


def test_hold_step_never_puts_two_fixes_on_one_net_in_a_transaction(tmp_path):
    fixes = [hold_fix(index, SHARED if index in (0, 1) else None) for index in range(12)]
    run = repair_run(tmp_path, fixes)
    run.hold_step()
    transactions = run.context.pool.transactions
    assert not any(shares_a_net(batch) for batch in transactions)
    assert all(0 < len(batch) <= BATCH for batch in transactions)
    together = [batch for batch in transactions if fixes[0] in batch]
    assert together and all(fixes[1] not in batch for batch in together)
    assert sorted(kept(run)) == sorted(fix.target for fix in fixes)
    assert run.reasons == {}


def test_hold_step_takes_at_most_eight_fixes_a_transaction_in_planned_order(tmp_path):
    fixes = [hold_fix(index) for index in range(19)]
    run = repair_run(tmp_path, fixes)
    run.hold_step()
    assert run.context.pool.transactions == [fixes[0:8], fixes[8:16], fixes[16:19]]
    assert kept(run) == [fix.target for fix in fixes]


@pytest.mark.parametrize("position", [0, 5, 7])
def test_rejected_batch_is_halved_until_the_bad_fix_stands_alone(tmp_path, position):
    fixes = [hold_fix(index) for index in range(8)]
    bad = fixes[position]
    run = repair_run(tmp_path, fixes, bad=[bad])
    results = run.attempt_many(fixes, "hold")

    assert [fix for fix, _, _ in results] == fixes
    assert [fix for fix, ok, _ in results if not ok] == [bad]
    (why,) = [why for fix, ok, why in results if not ok]
    assert "WNS" in why
    transactions = run.context.pool.transactions
    assert transactions[0] == fixes
    assert [bad] in transactions
    # every later transaction is one half of a refused one
    refused = [fixes]
    for batch in transactions[1:]:
        assert any(batch in (parent[:len(parent) // 2], parent[len(parent) // 2:]) for parent in refused)
        if bad in batch:
            refused.append(batch)
    assert sorted(kept(run)) == sorted(fix.target for fix in fixes if fix is not bad)


def test_two_bad_fixes_each_end_alone_and_the_rest_are_kept(tmp_path):
    fixes = [hold_fix(index) for index in range(8)]
    bad = [fixes[2], fixes[3]]
    run = repair_run(tmp_path, fixes, bad=bad)
    results = run.attempt_many(fixes, "hold")
    assert [fix for fix, ok, _ in results if not ok] == bad
    transactions = run.context.pool.transactions
    assert [bad[0]] in transactions and [bad[1]] in transactions
    assert sorted(kept(run)) == sorted(fix.target for fix in fixes if fix not in bad)


def test_hold_step_keeps_the_rest_of_a_batch_refused_for_one_fix(tmp_path):
    fixes = [hold_fix(index, SHARED if index in (0, 1) else None) for index in range(12)]
    bad = fixes[4]
    run = repair_run(tmp_path, fixes, bad=[bad])
    run.hold_step()
    assert sorted(kept(run)) == sorted(fix.target for fix in fixes if fix is not bad)
    assert [bad] in run.context.pool.transactions
    reason, detail = run.reasons[("endpoint", bad.target)]
    assert reason == "not_converged" and "fix rejected" in detail and "WNS" in detail
    assert set(run.reasons) == {("endpoint", bad.target)}
    assert not any(shares_a_net(batch) for batch in run.context.pool.transactions)
