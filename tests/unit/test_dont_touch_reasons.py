"""A violation left on a cell or net that the run configuration lists as dont_touch carries that reason."""

from types import SimpleNamespace

from isonzo.config import DontTouch
from isonzo.coordinator import RepairRun, ViewState

SYNC = "u_port[0].u_fifo.write_gray_sync[1]$_DFF_PN0_"
META_NET = "u_port\\[0\\].u_fifo.write_gray_meta\\[1\\]"
OTHER = "u_port[0].u_core.count[3]$_DFF_PN0_"


def run():
    found = RepairRun.__new__(RepairRun)
    found.config = SimpleNamespace(dont_touch=DontTouch(nets=["u_port[*].u_fifo.*_gray_meta[*]"],
                                                        cells=["u_port[*].u_fifo.*_gray_sync[*]$_DFF_PN0_"]))
    found.reasons = {}
    found.macro_pins = set()
    found.setup_worked = {}
    found.setup_limits = []
    return found


def test_listed_cells_and_nets_in_either_spelling():
    repair = run()
    assert repair.listed_dont_touch(f"{SYNC}/D")[0] == "dont_touch"
    assert repair.listed_dont_touch(f"{SYNC}/D".replace("[", "\\[").replace("]", "\\]"))[0] == "dont_touch"
    assert repair.listed_dont_touch("u_core.gate_1/A", META_NET)[0] == "dont_touch"
    assert repair.listed_dont_touch(f"{OTHER}/D", "u_port\\[0\\].u_core.count_next\\[3\\]") is None
    assert repair.listed_dont_touch("out_valid[0]") is None


def test_every_kind_of_violation_left_on_a_listed_object_is_dont_touch():
    repair = run()
    record = {"kind": "max_slew", "pin": "u_core.gate_1/A", "net": META_NET, "value": 1.2, "limit": 1.0}
    state = {"func_fast": ViewState(summary={}, electrical={("max_slew", record["pin"]): record},
                                    hold={f"{SYNC}/D": -0.01, f"{OTHER}/D": -0.02})}
    reasons = {(item.kind, item.object): item.reason for item in repair.classify(state)}
    assert reasons == {("max_slew", "u_core.gate_1/A"): "dont_touch", ("hold", f"{SYNC}/D"): "dont_touch",
                       ("hold", f"{OTHER}/D"): "not_converged"}
    setup = {item.object: item.reason for item in repair.classify_setup({"func_slow": {f"{SYNC}/D": -0.1,
                                                                                        f"{OTHER}/D": -0.2}})}
    assert setup == {f"{SYNC}/D": "dont_touch", f"{OTHER}/D": "not_converged"}
