"""A violation that `isonzo time` reports names no round: the command repairs nothing."""

from isonzo.coordinator import RepairRun, Run

RECORD = {"pin": "u_fifo.rd_ptr_reg/D", "net": "u_fifo.rd_ptr_next", "kind": "max_slew", "master": "sg13g2_dfrbpq_1"}


def bare(kind):
    run = kind.__new__(kind)
    run.reasons, run.macro_pins = {}, set()
    return run


def test_time_names_no_round():
    reason, detail = bare(Run).reason_for_net(RECORD)
    assert reason == "not_converged"
    assert "round" not in detail and "no repair" in detail


def test_a_repair_run_names_the_last_extraction():
    reason, detail = bare(RepairRun).reason_for_net(RECORD)
    assert reason == "not_converged" and "after the last round" in detail
