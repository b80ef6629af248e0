"""Transactions, fixes and rebuilds of the routing step's undo."""

from types import SimpleNamespace

import pytest

from isonzo import coordinator
from isonzo.changes import insert_cell_line, remove_fill_line, resize_line, tcl_split, undo_line
from isonzo.config import Guard
from isonzo.coordinator import RepairRun, RoutingDecisions
from isonzo.detour import cascade, round_edits, undo_for
from isonzo.electrical import Fix

SIZES = {"sg13g2_buf_2": (1.92, 3.78), "sg13g2_buf_4": (2.88, 3.78), "sg13g2_buf_8": (5.76, 3.78),
         "sg13g2_dlygate4sd3_1": (3.84, 3.78)}


def buffer(number, net, loads, master="sg13g2_buf_2", x=10.08, y=22.68):
    return insert_cell_line(f"isonzo_1_{number}", master, net, f"isonzo_net_1_{number}", x, y, "R0", loads)


def touched_by(lines, resized=None):
    """Touched nets by edit number: an insert_cell its two nets, a resize the nets given for its instance."""
    resized = resized or {}
    touched = {}
    for index, line in enumerate(line for line in lines if not line.startswith("isonzo::remove_fill ")):
        words = tcl_split(line)
        if words[0] == "isonzo::insert_cell":
            touched[index + 1] = {words[3], words[4]}
        else:
            touched[index + 1] = set(resized.get(words[1], ()))
    return touched


def same_fix(edits):
    return {(first.index, second.index): first.fix == second.fix for first in edits for second in edits}


def same_transaction(edits):
    return {(first.index, second.index): first.transaction == second.transaction
            for first in edits for second in edits}


# Fix numbers

MIXED = [buffer(1, "n_a", ["u_l1/A"]),
         "isonzo::resize u_drv sg13g2_buf_4",
         buffer(3, "n_b", ["u_l2/A"]),
         "isonzo::resize u_other sg13g2_buf_4"]


def test_given_fix_numbers_are_carried():
    edits = round_edits(MIXED, {1: 1, 2: 1, 3: 1, 4: 2}, None, {1: 1, 2: 1, 3: 2, 4: 3})
    assert [edit.fix for edit in edits] == [1, 1, 2, 3]
    assert [edit.transaction for edit in edits] == [1, 1, 1, 2]


def test_without_fix_numbers_each_transaction_is_one_fix():
    edits = round_edits(MIXED, {1: 4, 2: 4, 3: 5})
    assert same_fix(edits) == same_transaction(edits)

    # two buffers of one transaction are then one fix, so a rebuild
    edits = round_edits(MIXED, {1: 4, 3: 4})
    assert edits[0].fix == edits[2].fix
    assert cascade(edits, 1) is None
    assert undo_for(round_edits(MIXED, {1: 4, 3: 4}, touched_by(MIXED)), "n_a") is None


def test_edit_missing_from_the_fix_numbers_is_a_fix_of_its_own():
    # edit 2 would make fix 2 a rebuild if it were taken into it
    lines = [buffer(1, "n_a", ["u_l1/A"]), buffer(2, "n_b", ["u_l2/A"]), "isonzo::resize u_drv sg13g2_buf_4"]
    edits = round_edits(lines, {1: 1, 2: 1, 3: 1}, touched_by(lines), {1: 2, 3: 2})
    assert edits[0].fix == edits[2].fix
    assert edits[1].fix not in (edits[0].fix, edits[2].fix)
    assert cascade(edits, 2) == [1, 2, 3]
    assert undo_for(edits, "n_b") == [1, 2, 3]


def test_empty_fix_numbers_make_every_edit_a_fix_of_its_own():
    lines = [buffer(1, "n_a", ["u_l1/A"]), buffer(2, "n_b", ["u_l2/A"])]
    edits = round_edits(lines, {1: 1, 2: 1}, touched_by(lines), {})
    assert edits[0].fix != edits[1].fix
    assert cascade(edits, 1) == [1, 2]


# A batch of single buffers is no rebuild

def test_two_single_buffer_fixes_in_one_transaction_are_no_rebuild():
    lines = [remove_fill_line(10.08, 22.68, 12.0, 26.46), buffer(1, "n_a", ["u_l1/A"]),
             remove_fill_line(30.0, 7.56, 31.92, 11.34), buffer(2, "n_b", ["u_l2/A", "u_l3/A"], x=30.0, y=7.56)]
    edits = round_edits(lines, {1: 1, 2: 1}, touched_by(lines), {1: 1, 2: 2})
    assert cascade(edits, 1) == [1, 2]
    assert cascade(edits, 2) == [1, 2]
    assert undo_for(edits, "n_a") == [1, 2]
    assert undo_for(edits, "isonzo_net_1_2") == [1, 2]


# A rebuild is never undone

def subtree(first, root, leaves):
    """A fix that rebuilds part of root's tree: one buffer per group of leaves, then one above them."""
    lines = []
    groups = [leaves[start:start + 3] for start in range(0, len(leaves), 3)]
    for offset, group in enumerate(groups):
        lines.append(buffer(first + offset, root, group))
    top = first + len(groups)
    lines.append(buffer(top, root, [f"isonzo_1_{first + offset}/A" for offset in range(len(groups))],
                        master="sg13g2_buf_4", x=35.0, y=7.56))
    return lines


def test_fix_with_two_insertions_is_a_rebuild():
    lines = subtree(1, "n_root", ["u_x/A", "u_y/A"])
    assert len(lines) == 2
    edits = round_edits(lines, {1: 1, 2: 1}, touched_by(lines), {1: 1, 2: 1})
    assert cascade(edits, 1) is None
    assert cascade(edits, 2) is None
    assert undo_for(edits, "n_root") is None
    assert undo_for(edits, "isonzo_net_1_1") is None
    assert undo_for(edits, "isonzo_net_1_2") is None


def test_companion_of_a_rebuild_is_not_undone():
    # a critical tree rebuild kept with the delay cell that its earlier arrival called for
    lines = subtree(1, "n_root", ["u_mux_1/S", "u_mux_2/S"]) + [
        insert_cell_line("isonzo_1_3", "sg13g2_dlygate4sd3_1", "n_q", "isonzo_net_1_3", 50.0, 3.78, "R0",
                         ["u_ff/D"])]
    edits = round_edits(lines, {1: 1, 2: 1, 3: 1}, touched_by(lines), {1: 1, 2: 1, 3: 2})
    assert cascade(edits, 3) is None
    assert undo_for(edits, "n_q") is None
    assert undo_for(edits, "isonzo_net_1_3") is None


def test_single_buffer_kept_beside_a_rebuild_in_its_own_transaction_is_undone_alone():
    lines = [buffer(1, "n_a", ["u_l1/A"])] + subtree(2, "n_root", ["u_x/A", "u_y/A"])
    edits = round_edits(lines, {1: 1, 2: 2, 3: 2}, touched_by(lines), {1: 1, 2: 2, 3: 2})
    assert undo_for(edits, "n_a") == [1]
    assert undo_for(edits, "n_root") is None


# Companions

def test_undo_of_a_companion_net_takes_the_fixes_of_its_trial():
    # two electrical fixes that opened one hold miss, and the delay cell that answers it
    lines = [buffer(1, "u_pb.wdata_q[5]", ["u_pb.bank_2/A_DIN[5]"]),
             "isonzo::resize u_pb.wbuf_6 sg13g2_buf_4",
             buffer(3, "n_c", ["u_l3/A"], x=20.0),
             insert_cell_line("isonzo_1_4", "sg13g2_dlygate4sd3_1", "u_pb.wdata_d[5]", "isonzo_net_1_4", 50.0,
                              3.78, "R0", ["u_pb.wreg_5/D"]),
             "isonzo::resize u_far sg13g2_buf_4"]
    touched = touched_by(lines, {"u_pb.wbuf_6": ["n_wbuf_6_in", "n_wbuf_6_out"], "u_far": ["n_far_in", "n_far"]})
    edits = round_edits(lines, {1: 1, 2: 1, 3: 1, 4: 1, 5: 2}, touched, {1: 1, 2: 2, 3: 3, 4: 4, 5: 5})
    assert undo_for(edits, "u_pb.wdata_d[5]") == [1, 2, 3, 4]
    assert undo_for(edits, "isonzo_net_1_4") == [1, 2, 3, 4]
    assert undo_for(edits, "n_wbuf_6_out") == [1, 2, 3, 4]
    assert undo_for(edits, "n_far") == [5]


# Later edits on the undone fix's cells

def test_later_edit_on_a_cell_of_the_undone_fix_is_taken_with_its_transaction():
    lines = [buffer(1, "n_a", ["u_l1/A", "u_l2/A"]),
             "isonzo::resize u_other sg13g2_buf_4",
             # a setup move on the new buffer, kept with a delay cell for the hold miss that it opened
             "isonzo::resize isonzo_1_1 sg13g2_buf_4",
             insert_cell_line("isonzo_1_4", "sg13g2_dlygate4sd3_1", "n_q", "isonzo_net_1_4", 50.0, 3.78, "R0",
                              ["u_ff/D"]),
             "isonzo::move_loads isonzo_net_1_1 {u_l5/A}",
             "isonzo::resize u_l1 sg13g2_nand2_2",
             "isonzo::resize u_far sg13g2_buf_4",
             # names the delay cell, which came in only with the transaction
             "isonzo::resize isonzo_1_4 sg13g2_dlygate4sd3_1"]
    transactions = {1: 1, 2: 2, 3: 3, 4: 3, 5: 4, 6: 5, 7: 6, 8: 7}
    fixes = {index: index for index in range(1, 9)}
    touched = touched_by(lines, {"u_other": ["n_other"], "isonzo_1_1": ["n_a", "isonzo_net_1_1"],
                                 "u_l1": ["isonzo_net_1_1", "n_l1"], "u_far": ["n_far"],
                                 "isonzo_1_4": ["n_q", "isonzo_net_1_4"]})
    touched[5] = {"isonzo_net_1_1", "n_l5"}
    edits = round_edits(lines, transactions, touched, fixes)
    assert cascade(edits, 1) == [1, 3, 4, 5, 6, 8]
    assert undo_for(edits, "n_a") == [1, 3, 4, 5, 6, 8]
    assert undo_for(edits, "n_other") == [2]
    assert undo_for(edits, "n_far") == [7]


# The electrical batch of eight on the first pktbuf start

# net17300 still detoured after its retry, and its undo must leave the other seven fixes, _34992_'s among them
TARGETS = ["net18726", "net2855", "_34992_", "net17300", "n_slew_5", "n_slew_6", "n_slew_7", "n_slew_8"]
DETOUR_EDIT = 12

# Kept as one transaction, the batch with one buffer was undone whole, and with several buffers it counted as a
# rebuild and was never undone.
BUFFERS = {"one buffer": (DETOUR_EDIT,), "four buffers": (9, 11, DETOUR_EDIT, 14)}


def batch(buffers):
    """The batch's lines (edits 9 to 16) with their targets, and the nets of every resized driver."""
    fixes, resized = [], {}
    for index, target in enumerate(TARGETS, 9):
        if index in buffers:
            loads = [f"u_sched.sel_{index}_{load}/S" for load in range(2)]
            fixes.append((target, buffer(index, target, loads, x=100.0 + 40.0 * index, y=75.6)))
        else:
            fixes.append((target, resize_line(f"{target}_driver", "sg13g2_buf_4")))
            resized[f"{target}_driver"] = [f"{target}_input", target]
    return fixes, resized


RESET_LEAVES = [f"u_port[{port}].u_core.state_reg_{bit}/RESET_B" for port in range(3) for bit in range(7)]


@pytest.mark.parametrize("buffers", BUFFERS.values(), ids=BUFFERS.keys())
def test_undo_in_a_batch_of_eight_takes_one_fix(buffers):
    rebuild = subtree(1, "core_rst_n", RESET_LEAVES)
    assert len(rebuild) == 8
    kept, resized = batch(buffers)
    lines = rebuild + [line for _, line in kept]
    numbers = {**{index: 1 for index in range(1, 9)}, **{index: index - 7 for index in range(9, 17)}}
    edits = round_edits(lines, numbers, touched_by(lines, resized), numbers)
    assert undo_for(edits, "net17300") == [DETOUR_EDIT]
    assert undo_for(edits, "isonzo_net_1_12") == [DETOUR_EDIT]
    for index in range(9, 17):
        assert cascade(edits, index) == [index]
    assert undo_for(edits, "core_rst_n") is None


# RepairRun.attempt's transactions, over stub servers that take every line

class Servers:
    def __init__(self):
        self.servers, self.stores = {}, {}
        self.kept: list[str] = []
        self.current: list[str] = []

    def begin(self):
        self.current = []

    def call_all(self, command, timeout=600):
        self.current.append(command)
        return {}

    def commit(self):
        self.kept += self.current
        self.current = []


HOLD_PIN = "u_pb.wreg_5/D"


def stub_run(tmp_path, monkeypatch):
    """A round's RepairRun whose judgement is scripted: run.verdicts holds the verdicts of the trial to come, and
    run.companions the delay cells that the hold planner returns for a miss that it opens."""
    monkeypatch.setattr(coordinator, "judge", lambda pool, limit=0.0, fraction=None: {
        "func_fast": SimpleNamespace(hold={HOLD_PIN: -0.012})})
    run = RepairRun.__new__(RepairRun)
    run.config = SimpleNamespace()
    run.context = SimpleNamespace(pool=Servers(), guard=Guard(), wires=None, round=1)
    run.out = tmp_path
    (tmp_path / "round1").mkdir(parents=True, exist_ok=True)
    run.state = {}
    run.near = 0.8
    run.hold_limit = 0.01
    run.round_tns_spent = 0.0
    run.round_transactions = []
    run.round_cells, run.round_used, run.round_trees, run.round_fixes = {}, {}, [], []
    run.kept_estimates, run.kept_nets, run.kept_db_nets, run.hold_targeted = {}, set(), set(), set()
    run.lines = []
    run.changes = SimpleNamespace(add_all=run.lines.extend)
    run.verdicts = []
    run.companions = []

    run.hold = SimpleNamespace(plan=lambda failures: (list(run.companions), []))
    run.verdict = lambda before, after, fixes, purpose, view: run.verdicts.pop(0)
    run.wire_room = lambda fixes, keys: ""
    run.loading = lambda nets: {}
    run.first_seen = lambda loading, record=True: {}
    run.guard_problems = lambda before, after, purpose: []
    run.room_left = lambda: 1e9
    run.tns_spend = lambda before, after: 0.0
    return run


def electrical(target, line, nets=()):
    return Fix(kind="electrical", target=target, lines=[line], nets=list(nets), area=3.6, added=1)


def batch_fixes(buffers):
    return [electrical(target, line) for target, line in batch(buffers)[0]]


def companion_trial():
    fixes = [electrical("u_pb.wdata_q[5]", buffer(17, "u_pb.wdata_q[5]", ["u_pb.bank_2/A_DIN[5]"], x=96.0)),
             electrical("u_pb.wbuf_6", resize_line("u_pb.wbuf_6", "sg13g2_buf_4"))]
    delay = Fix(kind="hold", target=HOLD_PIN, endpoints=[HOLD_PIN], area=7.3, added=1,
                lines=[remove_fill_line(50.0, 3.78, 53.84, 7.56),
                       insert_cell_line("isonzo_1_19", "sg13g2_dlygate4sd3_1", "u_pb.wdata_d[5]", "isonzo_net_1_19",
                                        50.0, 3.78, "R0", [HOLD_PIN])])
    return fixes, [delay]


KEPT = (True, [], set())
OPENS_HOLD = (False, [f"hold: {HOLD_PIN} -0.012 ns"], {HOLD_PIN})


def test_trial_kept_without_companions_gives_one_transaction_per_fix(tmp_path, monkeypatch):
    run = stub_run(tmp_path, monkeypatch)
    fixes = batch_fixes(BUFFERS["four buffers"])
    run.verdicts = [KEPT]
    assert run.attempt(fixes, "electrical") == (True, "")
    assert run.round_transactions == [[fix] for fix in fixes]
    assert all(kept is fix for [kept], fix in zip(run.round_transactions, fixes))


def test_trial_kept_with_companions_is_one_transaction(tmp_path, monkeypatch):
    run = stub_run(tmp_path, monkeypatch)
    fixes, companions = companion_trial()
    run.verdicts = [OPENS_HOLD, KEPT]
    run.companions = companions
    assert run.attempt(fixes, "electrical") == (True, "")
    assert len(run.round_transactions) == 1
    assert [id(fix) for fix in run.round_transactions[0]] == [id(fix) for fix in fixes + companions]


# The round through attempt and RoutingDecisions

def kept_round(tmp_path, monkeypatch, buffers=BUFFERS["four buffers"]):
    """Round 1 as attempt keeps it: a reset subtree rebuild (edits 1 to 8), the electrical batch of eight
    (9 to 16), and a trial of two fixes with a delay cell (17 to 19)."""
    run = stub_run(tmp_path, monkeypatch)
    rebuild = Fix(kind="electrical", target="core_rst_n", lines=subtree(1, "core_rst_n", RESET_LEAVES),
                  area=28.8, added=8)
    run.verdicts = [KEPT]
    assert run.attempt([rebuild], "electrical")[0]
    run.verdicts = [KEPT]
    assert run.attempt(batch_fixes(buffers), "electrical")[0]
    fixes, companions = companion_trial()
    run.verdicts = [OPENS_HOLD, KEPT]
    run.companions = companions
    assert run.attempt(fixes, "electrical")[0]

    logged = []
    run.write_decision = lambda tag, record: logged.append((tag, record))
    resized = dict(batch(buffers)[1], **{"u_pb.wbuf_6": ["n_wbuf_6_in", "n_wbuf_6_out"]})
    nets = SimpleNamespace(edit_nets=touched_by(run.lines, resized), masters=SIZES, origins={})
    assert len(nets.edit_nets) == 19
    return run, nets, logged


@pytest.mark.parametrize("buffers", BUFFERS.values(), ids=BUFFERS.keys())
def test_undo_of_one_detour_leaves_the_rest_of_its_batch(tmp_path, monkeypatch, buffers):
    run, nets, logged = kept_round(tmp_path, monkeypatch, buffers)
    decide = RoutingDecisions(run, 1)
    lines, records = decide.undos([("net17300", None)], run.lines, nets, "markers", None)
    assert lines == [undo_line(DETOUR_EDIT)]
    [record] = records
    assert record["edits"] == [DETOUR_EDIT]
    assert len(record["targets"]) == 1 and "net17300" in record["targets"][0]
    assert logged == [("undo", record)]

    # any other fix of the batch alone
    for index, target in enumerate(TARGETS, 9):
        lines, records = RoutingDecisions(run, 1).undos([(target, None)], run.lines, nets, "markers", None)
        assert lines == [undo_line(index)], target


@pytest.mark.parametrize("buffers", BUFFERS.values(), ids=BUFFERS.keys())
def test_undo_of_a_companion_net_takes_its_trial(tmp_path, monkeypatch, buffers):
    run, nets, _ = kept_round(tmp_path, monkeypatch, buffers)
    decide = RoutingDecisions(run, 1)
    lines, records = decide.undos([("u_pb.wdata_d[5]", None)], run.lines, nets, "markers", None)
    assert lines == [undo_line(17), undo_line(18), undo_line(19)]
    [record] = records
    assert record["edits"] == [17, 18, 19]
    for name in ("u_pb.wdata_q[5]", "u_pb.wbuf_6", HOLD_PIN):
        assert sum(name in target for target in record["targets"]) == 1, name


def test_rebuild_of_the_round_is_not_undone(tmp_path, monkeypatch):
    run, nets, logged = kept_round(tmp_path, monkeypatch)
    decide = RoutingDecisions(run, 1)
    assert decide.undos([("core_rst_n", None), ("isonzo_net_1_3", None)], run.lines, nets, "markers",
                        None) == ([], [])
    assert logged == []
