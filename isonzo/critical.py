"""Critical buffer trees rebuilt for delay: candidates, the split of a tree, and the plan for the worst slack."""

from __future__ import annotations

import math
from dataclasses import dataclass, field

from .forest import BufferTree
from .model import Bounds, CellModel, PlannedCell, Sink, TreePlan, WireModel
from .room import Floor
from .spef import unescape
from .steiner import ObstacleGrid, manhattan
from .tree import INNER_SLEW, LN9, _median, derive_net_prefix, elmore, estimate, lower_bound, output_pin, route

# masters and driver sizes within this much of the best count as equal (ns)
TIE_NS = 0.005
RULES = ("near_wns", "slew", "no_gain", "polarity", "bounds", "no_room", "no_critical_leaf")
# A weak root driver is better off with few loads, however many it could take within the bounds, so the tree
# is planned for each of these limits on the driver's own loads and the best is kept.
ROOT_LIMITS = (1, 2, 3, 8)
# A group gathers the items nearest its seed among those whose required times lie within this share of a stage
# delay of the seed's. Half a stage did better than a whole one or a third on CI's three critical trees and on
# the 141-select cases of the unit tests.
WINDOW = 0.5
# moves of the worst critical load up one level after the tree is formed
PROMOTIONS = 16
# planned figures are compared with the timer's to this precision (ns)
EPSILON = 1e-9


@dataclass
class Leaf(Sink):
    arrival: float = 0.0
    slew: float = 0.0
    critical: bool = False
    sensitivity: float = 0.0
    # the stock tree timed with the planner's own models, where known
    model_arrival: float | None = None
    model_slew: float | None = None

    def offsets(self) -> tuple[float, float]:
        """What the timer adds to the planner's models at this load: arrival and slew (ns)."""
        arrival = 0.0 if self.model_arrival is None else self.arrival - self.model_arrival
        slew = 0.0 if self.model_slew is None else self.slew - self.model_slew
        return arrival, slew


@dataclass
class Driver:
    name: str
    x: float
    y: float
    launch: float
    sizes: list[dict[str, CellModel]]


@dataclass
class Split:
    removed: list[str] = field(default_factory=list)
    branches: list[str] = field(default_factory=list)
    pinned: list[str] = field(default_factory=list)
    loads: list[str] = field(default_factory=list)
    fixed: list[str] = field(default_factory=list)
    moved: list[str] = field(default_factory=list)


@dataclass
class CriticalPlan:
    plan: TreePlan
    driver_master: str
    arrival: dict[str, float]
    slew: dict[str, float]
    required: dict[str, float]
    depth: dict[str, int]
    slack_before: float
    slack_after: float
    gain: float


@dataclass
class Refusal:
    rule: str
    detail: str

    def __post_init__(self):
        if self.rule not in RULES:
            raise ValueError(f"unknown rule {self.rule!r}")

    def __str__(self) -> str:
        return f"{self.rule}: {self.detail}"


# Candidates and the split

def candidate(tree: BufferTree, paths: list[list[str]], min_leaves: int) -> bool:
    if tree.root_driver is None or tree.leaf_count() < min_leaves:
        return False
    root = unescape(tree.root_driver)
    return any(root in {unescape(pin) for pin in path} for path in paths)


def split(tree: BufferTree, critical: set[str], held: set[str]) -> Split:
    on_path: set[str] = set()
    for net in tree.nets():
        if not any(pin in critical and pin not in held for pin in tree.leaves.get(net, [])):
            continue
        while net in tree.driven_by:
            cell = tree.driven_by[net]
            if cell in on_path:
                break
            on_path.add(cell)
            net = tree.cells[cell].input_net

    order = [cell for net in tree.nets() for cell in tree.below.get(net, [])]
    pinned = [cell for cell in order if cell in on_path
              and any(pin in held for pin in tree.leaves.get(tree.cells[cell].output_net, []))]
    removed = [cell for cell in order if cell in on_path and cell not in pinned]
    rebuilt = [tree.root_net] + [tree.cells[cell].output_net for cell in removed]

    result = Split(removed=list(reversed(removed)), pinned=pinned)
    leaves = []
    for net in rebuilt:
        for cell in tree.below.get(net, []):
            if cell not in on_path:
                result.branches.append(cell)
        for pin in tree.leaves.get(net, []):
            if pin in held:
                # a held leaf off the root net sits under a pinned cell, never on a removed cell's net
                result.fixed.append(pin)
            else:
                leaves.append(pin)
    for cell in pinned:
        net = tree.cells[cell].output_net
        for pin in tree.leaves.get(net, []):
            if pin in critical and pin not in held:
                leaves.append(pin)
                result.moved.append(pin)
        for below in tree.below.get(net, []):
            if below in pinned:
                result.moved.append(tree.cells[below].input_pin)
    result.loads = leaves + [tree.cells[cell].input_pin for cell in result.branches] + \
        [tree.cells[cell].input_pin for cell in pinned]
    return result


# Required times at planned slews

def required_at(leaf: Leaf, slew: float) -> float:
    return leaf.required - leaf.sensitivity * (slew - leaf.slew)


def rank(leaves: list[Leaf], slews: dict[str, float] | None = None) -> list[Leaf]:
    slews = slews or {}
    return sorted(leaves, key=lambda leaf: (-required_at(leaf, slews.get(leaf.name, leaf.slew)), leaf.name))


def stock_slack(leaf: Leaf) -> float:
    return leaf.required - leaf.arrival


def path_gain(stage_delays: list[float], critical_leaves: int, stage_delay: float, fanout: int = 8) -> float:
    levels = 0
    while fanout ** levels < critical_leaves:
        levels += 1
    return sum(stage_delays) - max(0, levels - 1) * stage_delay


# The planner

class _Refused(Exception):
    def __init__(self, rule: str, detail: str):
        super().__init__(detail)
        self.refusal = Refusal(rule, detail)


@dataclass(eq=False)
class _Item:
    name: str
    x: float
    y: float
    cap: dict[str, float]
    limit: dict[str, float]
    q: float
    polarity: int = 0
    leaf: Leaf | None = None
    group: "_Group | None" = None
    # a load's slow-corner stock slew, which its planned slew may not exceed
    stock: float = math.inf


@dataclass(eq=False)
class _Group:
    members: list[_Item]
    master: dict[str, CellModel]
    x: float
    y: float
    orient: str
    pin: tuple[float, float]
    nodes: list
    edges: list
    load: dict
    delay: dict
    name: str = ""
    net: str = ""
    item: _Item | None = None
    arrival: float = 0.0
    level: int = 0
    # the free run of sites found for the widest master of the group's kind
    site_x: float = 0.0
    site_width: float = 0.0


class _Planner:
    def __init__(self, driver, leaves, buffers, inverters, wire, bounds, stage_delay, corner, floor, grid):
        self.driver = driver
        self.leaves = leaves
        self.wire = wire
        self.bounds = bounds
        self.stage_delay = stage_delay
        self.corner = corner
        self.floor = floor
        self.grid = grid
        self.corners = sorted(wire.r_per_um)
        if corner not in self.corners:
            raise ValueError(f"the wire model lacks the timing corner {corner}")
        for models in list(buffers) + list(inverters or []) + list(driver.sizes):
            missing = [c for c in self.corners if c not in models]
            if missing:
                raise ValueError(f"cell model lacks corners {missing}")
        self.kinds = {0: sorted(buffers, key=lambda m: (m[corner].area, m[corner].name)),
                      1: sorted(inverters or [], key=lambda m: (m[corner].area, m[corner].name))}
        if not self.kinds[0]:
            raise ValueError("no buffer masters given")
        # the load slope of the middle buffer prices a master's input capacitance upstream
        middle = sorted(buffers, key=lambda m: (m[corner].area, m[corner].name))[len(buffers) // 2]
        self.upstream = middle[corner].delay[1]
        self.inner = {}
        for c in self.corners:
            limits = [leaf.max_slew[c] for leaf in leaves if c in leaf.max_slew]
            self.inner[c] = bounds.max_slew_fraction * min(max(limits, default=math.inf), INNER_SLEW)
        self.reserved: list[str] = []
        # Every net is timed many times over while groups are formed and sized, and a route around macros costs
        # tens of milliseconds, so each net's route and delays are kept by its pin, load points and load caps.
        self.timed: dict = {}

    # items

    def _leaf_item(self, leaf: Leaf, slews: dict[str, float]) -> _Item:
        limit = {}
        for c in self.corners:
            if c not in leaf.cap:
                raise ValueError(f"load {leaf.name} lacks a capacitance for corner {c}")
            limit[c] = self.bounds.max_slew_fraction * leaf.max_slew.get(c, math.inf)
        # The tree is planned in the models' time: each load's timer figures are taken back by its offsets.
        arrival, slew = leaf.offsets()
        q = required_at(leaf, slews.get(leaf.name, leaf.slew)) - arrival
        return _Item(leaf.name, leaf.x, leaf.y, dict(leaf.cap), limit, q, leaf.polarity & 1, leaf=leaf,
                     stock=leaf.slew - slew)

    @staticmethod
    def _q(item: _Item, slew: float) -> float:
        if item.leaf is None:
            return item.q
        arrival, offset = item.leaf.offsets()
        return required_at(item.leaf, slew + offset) - arrival

    # one net: a driver's models at a pin over its loads

    def _net(self, pin, members):
        points = tuple((it.x, it.y) for it in members)
        key = (tuple(pin), points, tuple(tuple(it.cap[c] for c in self.corners) for it in members))
        found = self.timed.get(key)
        if found is None:
            nodes, edges = route(pin, list(points), self.grid)
            caps = {c: [0.0] + [it.cap[c] for it in members] + [0.0] * (len(nodes) - len(members) - 1)
                    for c in self.corners}
            load, delay = elmore(nodes, edges, caps, self.wire, self.corners)
            found = self.timed[key] = (nodes, edges, load, delay)
        return found

    def _fits(self, models, members, load, delay) -> bool:
        fanout = min([self.bounds.max_fanout] + [m.max_fanout for m in models.values()])
        if len(members) > fanout:
            return False
        for c in self.corners:
            model = models[c]
            if load[c] > model.max_cap * self.bounds.max_cap_fraction:
                return False
            for i, item in enumerate(members):
                slew = model.slew_at(load[c]) + LN9 * delay[c][i + 1]
                if slew > item.limit[c] + EPSILON:
                    return False
                if c == self.corner and slew > item.stock + EPSILON:
                    return False
        return True

    def _input_required(self, models, members, load, delay) -> float:
        c = self.corner
        model = models[c]
        out = model.slew_at(load[c])
        return min(self._q(it, out + LN9 * delay[c][i + 1]) - delay[c][i + 1] for i, it in enumerate(members)) \
            - model.delay_at(load[c])

    # groups

    def _place(self, members, width, at=None):
        median = at or _median(members)
        if self.floor is None:
            return median[0] - width / 2, median[1], "R0", median, width
        height = self.floor.row_height
        site = self.floor.find_site(median[0], median[1] - height / 2, width)
        if site is None:
            return None
        x, y, orient = site
        return x, y, orient, (x + width / 2, y + height / 2), width

    def _group(self, members: list[_Item], at=None) -> _Group:
        kind = members[0].polarity
        if not self.kinds[kind]:
            raise _Refused("polarity", f"{members[0].name} needs the inverted signal and no inverter is allowed")
        members = list(members)
        while True:
            # each master on the free run of sites nearest the members that takes it
            spots = {}
            choices = []
            for models in self.kinds[kind]:
                width = models[self.corner].width
                if width not in spots:
                    spot = self._place(members, width, at)
                    spots[width] = (spot, self._net(spot[3], members)) if spot is not None else None
                if spots[width] is None:
                    continue
                spot, (nodes, edges, load, delay) = spots[width]
                if self._fits(models, members, load, delay):
                    score = self._input_required(models, members, load, delay) \
                        - self.upstream * models[self.corner].input_cap
                    choices.append((score, models, spot, (nodes, edges, load, delay)))
            if choices:
                top = max(choice[0] for choice in choices)
                _, models, spot, net = min((choice for choice in choices if choice[0] >= top - TIE_NS),
                                           key=lambda choice: (choice[1][self.corner].area, choice[1][self.corner].name))
                x, y, orient, pin, width = spot
                group = _Group(members, models, x, y, orient, pin, *net, site_x=x, site_width=width)
                self.centre(group)
                return group
            median = _median(members)
            if not any(spots.values()):
                raise _Refused("no_room", f"no free site near ({median[0]:.1f}, {median[1]:.1f})")
            if len(members) == 1:
                raise _Refused("bounds", f"no master drives {members[0].name} within its bounds")
            far = max(members, key=lambda it: (manhattan((it.x, it.y), median), it.name))
            members.remove(far)

    def centre(self, group: _Group) -> None:
        # A smaller master taken later is centred in the site run found for the first, to keep its pin where
        # the wires were estimated.
        width = group.master[self.corner].width
        if self.floor is not None:
            step = self.floor.site_width
            group.x = group.site_x + round((group.site_width - width) / 2 / step) * step
        else:
            group.x = group.pin[0] - width / 2

    def _members(self, items: list[_Item], size: int) -> list[_Item]:
        # loads that need the inverted signal are grouped first, since the driver cannot take them
        other = [it for it in items if it.polarity]
        pool = other or items
        seed = min(pool, key=lambda it: (-it.q, it.name))
        same = [it for it in items if it is not seed and it.polarity == seed.polarity]
        window = sorted((it for it in same if it.q >= seed.q - WINDOW * self.stage_delay - EPSILON),
                        key=lambda it: (manhattan((it.x, it.y), (seed.x, seed.y)), it.name))
        members = [seed] + window[:size - 1]
        if len(members) < size:
            rest = sorted((it for it in same if it not in members), key=lambda it: (-it.q, it.name))
            members += rest[:size - len(members)]
        return members

    def _driver_fit(self, models, items, fixed):
        everything = items + fixed
        if any(it.polarity for it in everything):
            return None
        if len(everything) > min([self.bounds.max_fanout] + [m.max_fanout for m in models.values()]):
            return None
        nodes, edges, load, delay = self._net((self.driver.x, self.driver.y), everything)
        if not self._fits(models, everything, load, delay):
            return None
        return nodes, edges, load, delay

    def build(self, models, slews, root_limit):
        movable = [leaf for leaf in self.leaves if not leaf.dont_touch]
        items = [self._leaf_item(leaf, slews) for leaf in movable]
        fixed = [self._leaf_item(leaf, slews) for leaf in self.leaves if leaf.dont_touch]
        if any(it.polarity for it in fixed):
            raise _Refused("polarity", "a fixed load on the root net needs the inverted signal")
        fanout = max(2, min([self.bounds.max_fanout] + [m.max_fanout for m in models.values()]))
        groups: list[_Group] = []
        top = self._driver_fit(models, items, fixed)
        limit = 4 * len(self.leaves) + 64
        while top is None:
            if not items or len(groups) > limit:
                raise _Refused("bounds", f"the driver {self.driver.name} cannot take its loads")
            n = len(items)
            keep = min(self._capacity(models, items, fixed, fanout), root_limit - 1)
            if n > keep + 1:
                count = math.ceil((n - keep - 1) / (fanout - 1))
                size = n - keep - 1 - (count - 1) * (fanout - 1) + 1
            else:
                size = max(2, n - keep)
            if n == 1:
                # a lone item out of the driver's reach gets its cell beside the driver
                group = self._group(items, at=(self.driver.x, self.driver.y))
            else:
                group = self._group(self._members(items, min(size, n)))
            self._reserve(group)
            groups.append(group)
            q = self._input_required(group.master, group.members, group.load, group.delay)
            caps = {c: group.master[c].input_cap for c in self.corners}
            group.item = _Item(f"group{len(groups)}", group.pin[0], group.pin[1], caps, dict(self.inner), q,
                               group=group)
            chosen = set(map(id, group.members))
            items = [it for it in items if id(it) not in chosen] + [group.item]
            top = self._driver_fit(models, items, fixed)
        return items + fixed, top, groups

    def _capacity(self, models, items, fixed, fanout) -> int:
        """How many of the items with the earliest required times the driver keeps beside one new buffer at the
        median of the others."""
        ordered = sorted(items, key=lambda it: (it.q, it.name))
        smallest = self.kinds[0][0]
        for keep in range(min(len(ordered) - 1, fanout - 1 - len(fixed)), 0, -1):
            rest = ordered[keep:]
            x, y = _median(rest)
            probe = _Item("probe", x, y, {c: smallest[c].input_cap for c in self.corners}, dict(self.inner), 0.0)
            if self._driver_fit(models, ordered[:keep] + [probe], fixed) is not None:
                return keep
        return 0

    def _reserve(self, group: _Group):
        if self.floor is None:
            return
        name = f"critical_{len(self.reserved) + 1}"
        self.floor.reserve(name, group.x, group.y, group.master[self.corner].width)
        self.reserved.append(name)

    def release(self):
        if self.floor is not None:
            for name in self.reserved:
                self.floor.release(name)
        self.reserved = []


def plan_critical(driver: Driver, leaves: list[Leaf], buffers: list[dict[str, CellModel]],
                  inverters: list[dict[str, CellModel]] | None, wire: WireModel, bounds: Bounds,
                  stage_delay: float, wns: float, corner: str, floor: Floor | None = None,
                  grid: ObstacleGrid | None = None, prefix: str = "isonzo_1", net: str | None = None,
                  first: int = 1) -> CriticalPlan | Refusal:
    if not leaves:
        raise ValueError("a critical tree needs at least one load")
    if not driver.sizes:
        raise ValueError("the driver needs at least its present master")
    if not any(leaf.critical and not leaf.dont_touch for leaf in leaves):
        return Refusal("no_critical_leaf", f"no load of {net or driver.name} is critical and movable")
    for leaf in leaves:
        if leaf.required is None:
            raise ValueError(f"load {leaf.name} has no required time")
    net = net if net is not None else driver.name
    near = [leaf for leaf in leaves if stock_slack(leaf) < wns + stage_delay]
    planner = _Planner(driver, leaves, buffers, inverters, wire, bounds, stage_delay, corner, floor, grid)

    def one(models, slews, root_limit):
        try:
            top_items, top, groups = planner.build(models, slews, root_limit)
            return _finish(planner, driver, models, leaves, top_items, top, groups, prefix, net, first, near)
        except _Refused as refused:
            return refused.refusal
        finally:
            planner.release()

    best = None
    for index, models in enumerate(driver.sizes):
        found = None
        for root_limit in ROOT_LIMITS:
            first_pass = one(models, {}, root_limit)
            trial = first_pass
            if isinstance(first_pass, CriticalPlan):
                again = one(models, dict(first_pass.slew), root_limit)
                if isinstance(again, CriticalPlan) and again.slack_after > first_pass.slack_after:
                    trial = again
            if found is None or isinstance(trial, CriticalPlan) and (
                    isinstance(found, Refusal) or trial.slack_after > found.slack_after):
                found = trial
        # a larger driver has to earn its place
        if index == 0 or isinstance(found, CriticalPlan) and (
                isinstance(best, Refusal) or found.slack_after > best.slack_after + TIE_NS):
            best = found
    if isinstance(best, Refusal):
        return best
    problems = check(leaves, best, stage_delay, wns)
    if problems:
        rule, detail = problems[0].split(": ", 1)
        return Refusal(rule, detail)
    return best


def _worst(planner, driver, models, top_items, ordered, floor_arrival) -> tuple[float, dict] | None:
    """The worst planned slack over the critical loads and every load's arrival, or None where a net breaks
    its bounds or a load of floor_arrival arrives later than the time given there."""
    corner = planner.corner
    start = {}
    arrival = {}
    worst = math.inf
    worst_item = None
    nets = [(models, (driver.x, driver.y), top_items, driver.launch)]
    nets += [(group.master, group.pin, group.members, None) for group in ordered]
    for source, pin, members, at_input in nets:
        if at_input is None:
            at_input = start[id(members)]
        _, _, load, delay = planner._net(pin, members)
        if not planner._fits(source, members, load, delay):
            return None
        out = at_input + source[corner].delay_at(load[corner])
        for i, item in enumerate(members):
            at = out + delay[corner][i + 1]
            if item.group is not None:
                start[id(item.group.members)] = at
                continue
            arrival[item.name] = at
            if at > floor_arrival.get(item.name, math.inf) + EPSILON:
                return None
            if item.leaf.critical:
                slew = source[corner].slew_at(load[corner]) + LN9 * delay[corner][i + 1]
                slack = planner._q(item, slew) - at
                if slack < worst:
                    worst, worst_item = slack, item
    planner.worst_item = worst_item
    return worst, arrival


def _recover(planner, driver, models, top_items, ordered, near) -> None:
    """Each cell, bottom-up, takes the smallest master of its kind that keeps the bounds and the worst slack
    within TIE_NS of the formed tree's, and delays no load of near beyond its stock arrival or its arrival in the
    formed tree."""
    corner = planner.corner
    found = _worst(planner, driver, models, top_items, ordered, {})
    if found is None:
        return
    best, arrival = found
    floor_arrival = {leaf.name: max(leaf.arrival - leaf.offsets()[0], arrival.get(leaf.name, -math.inf))
                     for leaf in near}
    for group in reversed(ordered):
        present = group.master
        kind = planner.kinds[int(present[corner].inverting)]
        for smaller in kind:
            if smaller[corner].area >= present[corner].area:
                break
            group.master = smaller
            group.item.cap = {c: smaller[c].input_cap for c in planner.corners}
            trial = _worst(planner, driver, models, top_items, ordered, floor_arrival)
            if trial is not None and trial[0] >= best - TIE_NS:
                planner.centre(group)
                break
            group.master = present
            group.item.cap = {c: present[c].input_cap for c in planner.corners}


def _promote(planner, driver, models, top_items, ordered, near) -> None:
    """Moves the critical load with the worst slack up to the net that feeds its cell, while that raises the
    worst slack, keeps every bound and delays no load of near beyond its stock arrival or its arrival before."""
    holder = {id(item.group): top_items for item in top_items if item.group is not None}
    home = {}
    for group in ordered:
        for member in group.members:
            home[id(member)] = group
            if member.group is not None:
                holder[id(member.group)] = group.members
    for _ in range(PROMOTIONS):
        found = _worst(planner, driver, models, top_items, ordered, {})
        if found is None:
            return
        best, arrival = found
        item = planner.worst_item
        group = home.get(id(item)) if item is not None else None
        if group is None or len(group.members) < 2:
            return
        # an inverter's load taken up a level would lose its inversion
        if group.master[planner.corner].inverting:
            return
        floor_arrival = {leaf.name: max(leaf.arrival - leaf.offsets()[0], arrival.get(leaf.name, -math.inf))
                         for leaf in near}
        above = holder[id(group)]
        group.members.remove(item)
        above.append(item)
        trial = _worst(planner, driver, models, top_items, ordered, floor_arrival)
        if trial is None or trial[0] <= best + EPSILON:
            above.remove(item)
            group.members.append(item)
            return
        parent = next((other for other in ordered if other.members is above), None)
        if parent is None:
            home.pop(id(item), None)
        else:
            home[id(item)] = parent


def _check_parity(planner, top_items) -> None:
    """Refuses a plan in which any load would see another polarity than the one it needs."""
    pending = [(item, 0) for item in top_items]
    while pending:
        item, parity = pending.pop()
        if item.group is None:
            if parity != item.polarity:
                raise _Refused("polarity", f"{item.name} would see the signal with parity {parity}, not "
                                           f"{item.polarity}")
            continue
        below = parity ^ int(item.group.master[planner.corner].inverting)
        pending += [(member, below) for member in item.group.members]


def _finish(planner, driver, models, leaves, top_items, top, groups, prefix, net, first, near=()) -> CriticalPlan:
    corner = planner.corner
    corners = planner.corners
    ordered = []
    queue = [it for it in top_items if it.group is not None]
    while queue:
        item = queue.pop(0)
        ordered.append(item.group)
        queue += [member for member in item.group.members if member.group is not None]
    _promote(planner, driver, models, top_items, ordered, near)
    _recover(planner, driver, models, top_items, ordered, near)
    _check_parity(planner, top_items)
    net_prefix = derive_net_prefix(prefix)
    for number, group in enumerate(ordered, start=first):
        group.name = f"{prefix}_{number}"
        group.net = f"{net_prefix}_{number}"

    def load_name(item):
        return f"{item.group.name}/A" if item.group is not None else item.name

    arrival, slew, worst_slew, delay_of, depth = {}, {}, {}, {}, {}
    estimates = {}

    def stage(source_models, pin_name, pin, members, start, level, output_net):
        nodes, edges, load, wire_delay = planner._net(pin, members)
        names = [pin_name] + [load_name(it) for it in members]
        estimates[output_net] = estimate(output_net, pin_name, names, nodes, edges)
        for i, item in enumerate(members):
            slews = {c: source_models[c].slew_at(load[c]) + LN9 * wire_delay[c][i + 1] for c in corners}
            at = start + source_models[corner].delay_at(load[corner]) + wire_delay[corner][i + 1]
            if item.group is not None:
                item.group.arrival = at
                item.group.level = level + 1
            else:
                offsets = item.leaf.offsets()
                arrival[item.name] = at + offsets[0]
                slew[item.name] = slews[corner] + offsets[1]
                worst_slew[item.name] = max(slews.values())
                delay_of[item.name] = at - driver.launch
                depth[item.name] = level

    stage(models, driver.name, (driver.x, driver.y), top_items, driver.launch, 0, net)
    cells = []
    parent = {}
    for group in ordered:
        for member in group.members:
            if member.group is not None:
                parent[member.group.name] = group.net
    for group in ordered:
        master = group.master[corner]
        pin_name = f"{group.name}/{output_pin(master)}"
        stage(group.master, pin_name, group.pin, group.members, group.arrival, group.level, group.net)
        cells.append(PlannedCell(name=group.name, master=master.name, x=round(group.x, 4), y=round(group.y, 4),
                                 orient=group.orient, input_net=parent.get(group.name, net), output_net=group.net,
                                 loads=[load_name(it) for it in group.members]))

    by_name = {leaf.name: leaf for leaf in leaves}
    required = {name: required_at(by_name[name], value) for name, value in slew.items()}
    critical = [leaf for leaf in leaves if leaf.critical]
    before = min(stock_slack(leaf) for leaf in critical)
    after = min(required[leaf.name] - arrival[leaf.name] for leaf in critical)
    bound_cap = max(min(m.max_cap for m in models_.values()) for models_ in planner.kinds[0])
    movable = [leaf for leaf in leaves if not leaf.dont_touch]
    root_cap = min(m.max_cap for m in models.values()) * planner.bounds.max_cap_fraction
    bound = lower_bound(movable, bound_cap * planner.bounds.max_cap_fraction, planner.bounds.max_fanout, root_cap)
    plan = TreePlan(net=net, cells=cells, depth=max(depth.values(), default=0), lower_bound=bound,
                    estimates=estimates, sink_slew=worst_slew, sink_delay=delay_of)
    return CriticalPlan(plan=plan, driver_master=models[corner].name, arrival=arrival, slew=slew, required=required,
                        depth=depth, slack_before=before, slack_after=after, gain=after - before)


def stock_timing(tree: BufferTree, driver: Driver, cells: dict[str, dict[str, CellModel]], pins: dict[str, Sink],
                 wire: WireModel, corner: str) -> dict[str, tuple[float, float]]:
    """Arrival and slow-corner slew (ns) at every load pin of the stock tree, with the planner's models: the
    driver's present master from its launch time, each tree cell's model at its input pin's place, and every
    net routed as the planner routes its own. pins gives the place and capacitance of every load pin."""
    corners = sorted(wire.r_per_um)
    found = {}
    start = {tree.root_net: (driver.launch, driver.sizes[0], (driver.x, driver.y))}
    for net in tree.nets():
        at_input, models, place = start[net]
        names = list(tree.leaves.get(net, [])) + [tree.cells[cell].input_pin for cell in tree.below.get(net, [])]
        names = [name for name in names if name in pins]
        nodes, edges = route(place, [(pins[name].x, pins[name].y) for name in names], None)
        caps = {c: [0.0] + [pins[name].cap.get(c, 0.0) for name in names] + [0.0] * (len(nodes) - len(names) - 1)
                for c in corners}
        load, delay = elmore(nodes, edges, caps, wire, corners)
        out = at_input + models[corner].delay_at(load[corner])
        for index, name in enumerate(names):
            found[name] = (out + delay[corner][index + 1],
                           models[corner].slew_at(load[corner]) + LN9 * delay[corner][index + 1])
        for cell in tree.below.get(net, []):
            item = tree.cells[cell]
            if item.input_pin in found and cell in cells:
                start[item.output_net] = (found[item.input_pin][0], cells[cell], (item.x, item.y))
    return found


def check(leaves: list[Leaf], plan: CriticalPlan, stage_delay: float, wns: float) -> list[str]:
    problems = []
    for leaf in sorted(leaves, key=lambda item: item.name):
        if leaf.name not in plan.arrival:
            continue
        near = stock_slack(leaf) < wns + stage_delay
        if near and plan.arrival[leaf.name] > leaf.arrival + EPSILON:
            problems.append(f"near_wns: {leaf.name} arrives at {plan.arrival[leaf.name]:.4f} ns against "
                            f"{leaf.arrival:.4f} ns with the stock tree")
    for leaf in sorted(leaves, key=lambda item: item.name):
        if leaf.name in plan.slew and plan.slew[leaf.name] > leaf.slew + EPSILON:
            problems.append(f"slew: {leaf.name} at {plan.slew[leaf.name]:.4f} ns against its stock "
                            f"{leaf.slew:.4f} ns")
    gain = expected_gain(leaves, plan)
    if gain <= 0:
        problems.append(f"no_gain: worst critical slack {plan.slack_after:.4f} ns against {plan.slack_before:.4f} "
                        f"ns with the stock tree")
    return problems


def expected_gain(leaves: list[Leaf], plan: CriticalPlan) -> float:
    critical = [leaf for leaf in leaves if leaf.critical and leaf.name in plan.arrival]
    if not critical:
        return 0.0
    before = min(stock_slack(leaf) for leaf in critical)
    after = min(required_at(leaf, plan.slew[leaf.name]) - plan.arrival[leaf.name] for leaf in critical)
    return after - before
