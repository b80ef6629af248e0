"""Setup moves whose endpoints already meet setup are passed over, untried."""

from types import SimpleNamespace

import pytest

from isonzo.setupfix import SetupRepair

VIEW = "func_slow"
OTHER_VIEW = "div_slow"
NAND = "sg13g2_nand2_1"
FLOP = "sg13g2_dfrbpq_1"

GRANT = "u_sched.grant_q[0]$_DFF_PN0_/D"
CREDIT = "u_sched.credit_q[4]$_DFF_PN0_/D"
DEPTH = "u_desc.depth_q[2]$_DFF_PN0_/D"
# the path cell in front of each endpoint, and one that lies on the paths of both GRANT and CREDIT
CELLS = {GRANT: "u_sched._1207_", CREDIT: "u_sched._1311_", DEPTH: "u_desc._0452_"}
SHARED = "u_sched._0988_"
NETS = {CELLS[GRANT]: "u_sched._2041_", CELLS[CREDIT]: "u_sched._2077_", CELLS[DEPTH]: "u_desc._0913_",
        SHARED: "u_sched._2003_"}

# what the timer answers for a pin it does not find, and for a pin without a setup check
GONE = "gone"
UNCONSTRAINED = "unconstrained"


def stage(instance, entry, previous_net):
    """The input and output pins of one path cell."""
    return [{"pin": f"{instance}/{entry}", "direction": "input", "master": NAND, "inst": instance,
             "net": previous_net},
            {"pin": f"{instance}/Y", "direction": "output", "master": NAND, "inst": instance, "net": NETS[instance]}]


def path(endpoint, instances, port, entries=None):
    """The worst path from an input port through instances to endpoint."""
    entries = entries or ["A"] * len(instances)
    pins = [{"pin": port, "direction": "input", "master": "", "inst": "", "net": port}]
    previous = port
    for instance, entry in zip(instances, entries):
        pins += stage(instance, entry, previous)
        previous = NETS[instance]
    flop = endpoint.rsplit("/", 1)[0]
    return pins + [{"pin": endpoint, "direction": "input", "master": FLOP, "inst": flop, "net": previous}]


def separate_paths(*endpoints):
    """Each endpoint behind a path cell of its own."""
    return {endpoint: path(endpoint, [CELLS[endpoint]], f"in_{index}") for index, endpoint in enumerate(endpoints)}


def shared_paths():
    """GRANT and CREDIT behind their own cells and then the shared one."""
    return {GRANT: path(GRANT, [CELLS[GRANT], SHARED], "in_0", ["A", "A"]),
            CREDIT: path(CREDIT, [CELLS[CREDIT], SHARED], "in_1", ["A", "B"])}


class Server:
    """One view's timer, its slacks changed by the test between moves."""

    def __init__(self, slacks, paths):
        self.slacks = dict(slacks)
        self.paths = paths

    def report(self, pin):
        slack = self.slacks[pin]
        if slack == GONE:
            return None
        if slack == UNCONSTRAINED:
            return {"setup": None, "hold": None}
        return {"setup": slack, "hold": 0.05}

    def query(self, command, *arguments):
        if command == "isonzo::failing":
            min_max, limit = arguments
            assert min_max == "max"
            found = [{"pin": pin, "slack": slack} for pin, slack in self.slacks.items()
                     if isinstance(slack, float) and slack < limit]
            return sorted(found, key=lambda item: item["slack"])
        if command == "isonzo::worst_path":
            pin, min_max = arguments
            assert min_max == "max"
            return {"pins": self.paths[pin]}
        if command == "isonzo::pins_slack":
            (names,) = arguments
            return {name: self.report(name) for name in names}
        raise AssertionError(f"unexpected query {command}")


class Library:
    masters = {}

    def liberty_cell(self, master, corner=None):
        return None


def setup_repair(slacks, paths):
    servers = {VIEW: Server(slacks, paths), OTHER_VIEW: Server(slacks, paths)}
    context = SimpleNamespace(
        config=SimpleNamespace(cells=SimpleNamespace(delays=[], buffers=[])), library=Library(),
        pool=SimpleNamespace(servers=servers, call_all=lambda tcl: None),
        is_dont_touch_instance=lambda name: False)
    repair = SetupRepair(context)

    # every kind of move answers with its kind and the cell or net it acts on
    for kind in ("swap", "remove_buffer", "upsize", "rebuffer", "isolate"):
        setattr(repair, kind, lambda first, *rest, kind=kind: (kind, first["inst"] if isinstance(first, dict)
                                                               else first))
    repair.downsizes = lambda net, on_path: iter([lambda: ("downsize", net)])
    return repair


def ranked(slacks, paths):
    """How many moves a pass tries when nothing is kept."""
    return len(one_pass(setup_repair(slacks, paths)))


def one_pass(repair, keeps=None, view=VIEW):
    """Plans every move that one pass of a view yields. keeps maps a move to the slacks that keeping it
    leaves, per view, and they are set before the pass goes on."""
    keeps = keeps or {}
    servers = repair.context.pool.servers
    planned = []
    for move in repair.moves(view):
        found = move()
        planned.append(found)
        for kept_view, slacks in keeps.get(found, {}).items():
            servers[kept_view].slacks.update(slacks)
    return planned


def cell_moves(instance):
    return [("swap", instance), ("upsize", instance), ("rebuffer", instance)]


def net_moves(instance):
    return [("downsize", NETS[instance]), ("isolate", NETS[instance])]


def moves_on(instance):
    return cell_moves(instance) + net_moves(instance)


def in_both_views(slacks):
    return {VIEW: slacks, OTHER_VIEW: slacks}


# one endpoint met in the pass

def test_move_of_an_endpoint_that_now_meets_setup_is_passed_over():
    slacks = {GRANT: -0.30, CREDIT: -0.10}
    first = ("swap", CELLS[GRANT])

    # nothing kept, so every ranked move is tried
    repair = setup_repair(slacks, separate_paths(GRANT, CREDIT))
    planned = one_pass(repair)
    assert sorted(planned) == sorted(moves_on(CELLS[GRANT]) + moves_on(CELLS[CREDIT]))
    assert planned[0] == first
    assert repair.passed_over == 0

    # the first move is kept and GRANT meets setup
    repair = setup_repair(slacks, separate_paths(GRANT, CREDIT))
    planned = one_pass(repair, {first: in_both_views({GRANT: 0.02})})
    assert planned[0] == first
    assert sorted(planned) == sorted([first] + moves_on(CELLS[CREDIT]))
    assert repair.passed_over == len(moves_on(CELLS[GRANT])) - 1


def test_move_shared_with_a_failing_endpoint_is_still_tried():
    first = ("swap", SHARED)
    repair = setup_repair({GRANT: -0.30, CREDIT: -0.10}, shared_paths())
    planned = one_pass(repair, {first: in_both_views({GRANT: -0.05, CREDIT: 0.01})})
    assert planned[0] == first

    # the shared cell still helps GRANT, and the moves only on CREDIT's path are left
    for move in cell_moves(SHARED) + moves_on(CELLS[GRANT]):
        assert move in planned
    for move in moves_on(CELLS[CREDIT]):
        assert move not in planned
    assert repair.passed_over == len(moves_on(CELLS[CREDIT]))


# what counts as meeting setup

def test_zero_slack_meets_setup():
    first = ("swap", CELLS[GRANT])
    slacks = {GRANT: -0.30, CREDIT: -0.10}
    rest = moves_on(CELLS[GRANT])[1:]

    repair = setup_repair(slacks, separate_paths(GRANT, CREDIT))
    planned = one_pass(repair, {first: in_both_views({GRANT: 0.0})})
    assert not set(rest) & set(planned)
    assert repair.passed_over == len(rest)

    # a picosecond short still fails
    repair = setup_repair(slacks, separate_paths(GRANT, CREDIT))
    planned = one_pass(repair, {first: in_both_views({GRANT: -0.001})})
    assert set(rest) <= set(planned)
    assert repair.passed_over == 0


@pytest.mark.parametrize("lost", [GONE, UNCONSTRAINED])
def test_endpoint_without_setup_slack_keeps_no_move_alive(lost):
    first = ("swap", SHARED)
    shared_rest = cell_moves(SHARED)[1:]

    # GRANT loses its slack and CREDIT meets setup, so nothing on either path is left to try
    repair = setup_repair({GRANT: -0.30, CREDIT: -0.10}, shared_paths())
    planned = one_pass(repair, {first: in_both_views({GRANT: lost, CREDIT: 0.01})})
    assert planned == [first]
    assert repair.passed_over == ranked({GRANT: -0.30, CREDIT: -0.10}, shared_paths()) - 1

    # with CREDIT still failing the shared cell's moves are tried, but not those on GRANT's path alone
    repair = setup_repair({GRANT: -0.30, CREDIT: -0.10}, shared_paths())
    planned = one_pass(repair, {first: in_both_views({GRANT: lost, CREDIT: -0.02})})
    assert set(shared_rest + cell_moves(CELLS[CREDIT])) <= set(planned)
    assert not set(cell_moves(CELLS[GRANT])) & set(planned)


def test_only_the_asking_view_decides():
    first = ("swap", CELLS[GRANT])
    slacks = {GRANT: -0.30, CREDIT: -0.10}
    rest = moves_on(CELLS[GRANT])[1:]

    # GRANT meets setup in the view that asked, and still fails in the other mode
    repair = setup_repair(slacks, separate_paths(GRANT, CREDIT))
    planned = one_pass(repair, {first: {VIEW: {GRANT: 0.01}, OTHER_VIEW: {GRANT: -0.2}}})
    assert not set(rest) & set(planned)
    assert repair.passed_over == len(rest)

    # GRANT meets setup only in the other mode
    repair = setup_repair(slacks, separate_paths(GRANT, CREDIT))
    planned = one_pass(repair, {first: {VIEW: {GRANT: -0.2}, OTHER_VIEW: {GRANT: 0.01}}})
    assert set(rest) <= set(planned)
    assert repair.passed_over == 0


# endpoints recorded as worked

def test_worked_holds_only_endpoints_of_tried_moves():
    first = ("swap", CELLS[GRANT])
    repair = setup_repair({GRANT: -0.30, CREDIT: -0.20, DEPTH: -0.10}, separate_paths(GRANT, CREDIT, DEPTH))

    # keeping the first move lifts CREDIT too, before any move on its path is tried
    planned = one_pass(repair, {first: in_both_views({GRANT: 0.01, CREDIT: 0.0})})
    assert planned[0] == first
    assert not set(moves_on(CELLS[CREDIT])) & set(planned)
    assert repair.worked == {GRANT, DEPTH}
