import pytest

from isonzo.liberty import Cell, Pin, Table
from isonzo.setupfix import arc_delay, commutative_pins, swap_gain, truth_table


def cell(name, inputs, functions, clock=False):
    pins = {pin: Pin(pin, direction="input", capacitance=0.002, clock=clock and pin == "CLK") for pin in inputs}
    for output, function in functions.items():
        pins[output] = Pin(output, direction="output", function=function)
    return Cell(name, pins=pins)


# Functions as the kit's Liberty writes them
@pytest.mark.parametrize("function, names, expect", [
    ("!(A*B)", ["A", "B"], (1, 1, 1, 0)),
    ("!(A+B)", ["A", "B"], (1, 0, 0, 0)),
    ("(A^B)", ["A", "B"], (0, 1, 1, 0)),
    ("!(A^B)", ["A", "B"], (1, 0, 0, 1)),
    ("!(!A_N*B)", ["A_N", "B"], (1, 0, 1, 1)),
    ("!((A1*A2)+B1)", ["A1", "A2", "B1"], (1, 0, 1, 0, 1, 0, 0, 0)),
])
def test_truth_table(function, names, expect):
    assert truth_table(function, names) == expect


@pytest.mark.parametrize("function", ["A B", "A'", "!(A*C)", "A & B", "(A^B)*A"])
def test_truth_table_refuses_what_it_does_not_read(function):
    assert truth_table(function, ["A", "B"]) is None


def test_commutative_pins():
    assert commutative_pins(cell("nand2", ["A", "B"], {"Y": "!(A*B)"})) == {"A": ["B"], "B": ["A"]}
    assert commutative_pins(cell("xnor2", ["A", "B"], {"Y": "!(A^B)"})) == {"A": ["B"], "B": ["A"]}
    assert commutative_pins(cell("a21oi", ["A1", "A2", "B1"], {"Y": "!((A1*A2)+B1)"})) == \
        {"A1": ["A2"], "A2": ["A1"]}
    nand3 = commutative_pins(cell("nand3", ["A", "B", "C"], {"Y": "!(A*B*C)"}))
    assert nand3 == {"A": ["B", "C"], "B": ["A", "C"], "C": ["A", "B"]}


def test_no_swaps_on_inverted_inputs_selects_or_registers():
    assert commutative_pins(cell("nor2b", ["A", "B_N"], {"Y": "!(A+!B_N)"})) == {}
    assert commutative_pins(cell("mux2", ["A0", "A1", "S"], {"X": "(!S*A0)+(S*A1)"})) == {}
    assert commutative_pins(cell("dff", ["CLK", "D"], {"Q": "IQ"}, clock=True)) == {}
    assert commutative_pins(cell("buf", ["A"], {"X": "A"})) == {}
    assert commutative_pins(None) == {}


def test_arc_delay_by_related_pin():
    tables = [Table("cell_rise", "A", "combinational", "", (0.1, 0.3), (0.001, 0.01), '"0.1, 0.2", "0.2, 0.3"',
                    False, 1.0),
              Table("cell_fall", "A", "combinational", "", (0.1, 0.3), (0.001, 0.01), '"0.1, 0.25", "0.2, 0.35"',
                    False, 1.0),
              Table("cell_rise", "B", "combinational", "", (0.1, 0.3), (0.001, 0.01), '"0.05, 0.15", "0.1, 0.2"',
                    False, 1.0)]
    nand = cell("nand2", ["A", "B"], {"Y": "!(A*B)"})
    nand.pins["Y"].tables = tables
    assert arc_delay(nand, "Y", "A", 0.01, slew=0.1) == pytest.approx(0.25)
    assert arc_delay(nand, "Y", "B", 0.001, slew=0.3) == pytest.approx(0.1)
    assert arc_delay(nand, "Y", "C", 0.001) is None
    assert arc_delay(nand, "Z", "A", 0.001) is None


def test_swap_gain():
    # the path's pin is 30 ps slower and the other signal has 100 ps to spare
    assert swap_gain(-0.5, -0.4, 0.20, 0.17) == pytest.approx(0.03)
    # the other signal has only 40 ps to spare, so it becomes the late one
    assert swap_gain(-0.5, -0.46, 0.20, 0.17) == pytest.approx(0.01)
    # the path already has the faster pin
    assert swap_gain(-0.5, -0.1, 0.17, 0.20) < 0
    # both signals equally late gain nothing
    assert swap_gain(-0.5, -0.5, 0.20, 0.17) < 0


class FakePool:
    def __init__(self):
        self.calls = []

    def call_all(self, tcl):
        self.calls.append(tcl)


class FakeContext:
    def __init__(self):
        self.config = None
        self.library = None
        self.pool = FakePool()
        self.masters = {"u1": "sg13g2_nand2_2", "u2": "sg13g2_nand2_1"}

    def instance(self, name):
        return {"master": self.masters[name]}


def test_kept_resizes_are_never_turned_round():
    from isonzo.electrical import Fix
    from isonzo.model import PlanError
    from isonzo.setupfix import SetupRepair

    context = FakeContext()
    repair = SetupRepair(context)
    assert any("setup.tcl" in call for call in context.pool.calls)
    grown = Fix(kind="setup", target="n1", resized=1, area=3.6, cells=[("u1", "sg13g2_nand2_2")])
    shrunk = Fix(kind="setup", target="n2", resized=1, area=-3.6, cells=[("u2", "sg13g2_nand2_1")])
    repair.keep(grown)
    repair.keep(shrunk)
    with pytest.raises(PlanError, match="larger"):
        repair.downsize("n1", "u1", "sg13g2_nand2_2", "sg13g2_nand2_1")
    assert repair.direction == {"u1": 1, "u2": -1}


def test_a_kept_swap_is_never_swapped_back():
    from isonzo.changes import swap_pins_line
    from isonzo.electrical import Fix
    from isonzo.model import PlanError
    from isonzo.setupfix import SetupRepair

    repair = SetupRepair(FakeContext())
    fix = Fix(kind="setup", target="n1", lines=[swap_pins_line("u3", "A", "B")])
    fix.target_instance = "u3"
    repair.keep(fix)
    with pytest.raises(PlanError, match="swapped"):
        repair.swap("u3", {"master": "sg13g2_nand2_1"}, "func_slow")
