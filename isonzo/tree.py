"""Bounded-load buffer trees for the non-critical sinks of a net."""

from __future__ import annotations

import math
from dataclasses import dataclass, field

import numpy as np

from .model import (Bounds, CellModel, NetEstimate, NoRoom, PlannedCell, Rect, Sink, TreePlan, Unbuildable,
                    WireModel)
from .room import Floor
from .steiner import ObstacleGrid, manhattan, steinerized_mst

LN9 = math.log(9.0)
# ohm x pF is a picosecond
RC_NS = 1e-3
MAX_LEVELS = 16
# Cell inputs inside a tree are held to this slew (ns, before the guard fraction). It keeps the fitted
# linear cell models near the input slews that they were fitted at and a stage near half a nanosecond.
INNER_SLEW = 0.6
INF = math.inf


# two sinks lie across a macro when the way around it is this much longer than the straight one
ACROSS_RATIO = 1.5
ACROSS_DETOUR_UM = 40.0


def lower_bound(sinks: list[Sink], bound_cap: float, max_fanout: int = 8, root_cap: float | None = None) -> int:
    if not sinks:
        return 0
    corners = set()
    for sink in sinks:
        corners.update(sink.cap)
    load = max((sum(s.cap.get(c, 0.0) for s in sinks) for c in corners), default=0.0)
    # the root carries its own limit, and every buffer one bound more
    carried = bound_cap if root_cap is None else root_cap
    by_load = math.ceil((load - carried) / bound_cap - 1e-9) if bound_cap > 0 else 0
    # The driver takes max_fanout loads itself, and every buffer adds max_fanout - 1 more.
    by_count = math.ceil((len(sinks) - max_fanout) / max(1, max_fanout - 1))
    return max(by_load, by_count, 0)


# shared with buffering.py

def output_pin(master: CellModel) -> str:
    return "Y" if master.inverting else "X"


def derive_net_prefix(prefix: str) -> str:
    if prefix.startswith("isonzo_"):
        return "isonzo_net_" + prefix[len("isonzo_"):]
    return prefix + "_net"


def route(pin: tuple[float, float], points: list[tuple[float, float]], grid: ObstacleGrid | None):
    # node 0 is the pin and nodes 1..n the points; the grid is used only where something blocks
    if not points:
        return [pin], []
    if grid is not None:
        xs = [pin[0]] + [p[0] for p in points]
        ys = [pin[1]] + [p[1] for p in points]
        if grid.any_blocked(Rect(min(xs), min(ys), max(xs), max(ys))):
            return grid.tree(pin, points)
    nodes, edges = steinerized_mst([pin] + list(points))
    return nodes, [(a, b, manhattan(nodes[a], nodes[b])) for a, b in edges]


def elmore(nodes, edges, pin_caps: dict[str, list[float]], wire: WireModel, corners):
    # load seen at node 0 and the Elmore delay from node 0 to every node, per corner
    adjacency = [[] for _ in nodes]
    for a, b, length in edges:
        adjacency[a].append((b, length))
        adjacency[b].append((a, length))
    order = [0]
    parent = [-1] * len(nodes)
    span = [0.0] * len(nodes)
    seen = [False] * len(nodes)
    seen[0] = True
    k = 0
    while k < len(order):
        v = order[k]
        k += 1
        for w, length in adjacency[v]:
            if not seen[w]:
                seen[w] = True
                parent[w] = v
                span[w] = length
                order.append(w)
    load = {}
    delay = {}
    for c in corners:
        r = wire.r_per_um[c]
        cw = wire.c_per_um[c]
        down = list(pin_caps[c])
        for v in reversed(order[1:]):
            down[parent[v]] += down[v] + cw * span[v]
        arrival = [0.0] * len(nodes)
        for v in order[1:]:
            arrival[v] = arrival[parent[v]] + RC_NS * r * span[v] * (cw * span[v] / 2 + down[v])
        load[c] = down[0]
        delay[c] = arrival
    return load, delay


def estimate(net: str, driver: str, names: list[str], nodes, edges) -> NetEstimate:
    labelled = []
    for i, (x, y) in enumerate(nodes):
        name = names[i] if i < len(names) else f"{net}:{i - len(names) + 1}"
        labelled.append((name, float(x), float(y)))
    return NetEstimate(net=net, driver=driver, nodes=labelled, edges=[(a, b, float(l)) for a, b, l in edges])


def _median(items) -> tuple[float, float]:
    xs = sorted(it.x for it in items)
    ys = sorted(it.y for it in items)
    n = len(xs)
    return (xs[(n - 1) // 2] + xs[n // 2]) / 2, (ys[(n - 1) // 2] + ys[n // 2]) / 2


# planning records

@dataclass
class _Master:
    name: str
    inverting: bool
    area: float
    width: float
    models: dict[str, CellModel]


@dataclass(eq=False)
class _Item:
    name: str
    x: float
    y: float
    cap: dict[str, float]
    limit: dict[str, float]
    sink: Sink | None = None
    group: "_Group | None" = None
    depth: int = 0
    cost: dict[int, float] = field(default_factory=dict)   # input polarity -> area below

    def allows(self) -> set[int]:
        return {p for p, value in self.cost.items() if value < INF}


@dataclass(eq=False)
class _Group:
    members: list[_Item]
    x: float
    y: float
    orient: str
    pin: tuple[float, float]
    width: float
    nodes: list
    edges: list
    options: dict[bool, _Master]
    choice: dict[int, bool] = field(default_factory=dict)
    key: str = ""
    item: _Item | None = None
    master: _Master | None = None
    name: str = ""
    net: str = ""


class _Planner:
    def __init__(self, driver, driver_model, sinks, buffers, wire, bounds, floor, grid, inverters, prefix, net,
                 first=1):
        self.first = first
        self.driver = driver
        self.driver_model = driver_model or {}
        self.sinks = sinks
        self.wire = wire
        self.bounds = bounds
        self.floor = floor
        self.grid = grid
        self._detours: dict = {}
        self.prefix = prefix
        self.net = net
        self.corners = sorted(wire.r_per_um)
        for c in self.corners:
            if c not in wire.c_per_um:
                raise ValueError(f"wire model lacks corner {c}")

        self.masters = [self._master(m) for m in buffers]
        if inverters:
            self.masters += [self._master(m) for m in inverters]
        if not self.masters:
            raise ValueError("no buffer masters given")
        self.masters.sort(key=lambda m: (m.area, m.name))
        self.kinds = sorted({m.inverting for m in self.masters})
        self.fanout = max(1, min(bounds.max_fanout, max(self._fanout_of(m) for m in self.masters)))

        self.inner_limit = {}
        for c in self.corners:
            limits = [s.max_slew[c] for s in sinks if c in s.max_slew]
            self.inner_limit[c] = bounds.max_slew_fraction * min(max(limits, default=INF), INNER_SLEW)

        self.counter = 0
        self.reserved: list[str] = []
        self.reaches: dict = {}

    def _master(self, models: dict[str, CellModel]) -> _Master:
        missing = [c for c in self.corners if c not in models]
        if missing:
            raise ValueError(f"cell model lacks corners {missing}")
        first = models[self.corners[0]]
        return _Master(first.name, first.inverting, first.area, first.width, models)

    def _fanout_of(self, master: _Master) -> int:
        return min(self.bounds.max_fanout, min(m.max_fanout for m in master.models.values()))

    # items

    def _sink_item(self, sink: Sink) -> _Item:
        limit = {}
        for c in self.corners:
            if c not in sink.cap:
                raise ValueError(f"sink {sink.name} lacks a capacitance for corner {c}")
            limit[c] = self.bounds.max_slew_fraction * sink.max_slew.get(c, INF)
        polarity = sink.polarity & 1
        return _Item(sink.name, sink.x, sink.y, dict(sink.cap), limit, sink=sink,
                     cost={polarity: 0.0, 1 - polarity: INF})

    # bound checks

    def _fits(self, models: dict[str, CellModel], fanout_limit, load, delay, items) -> bool:
        if len(items) > fanout_limit:
            return False
        fraction = self.bounds.max_cap_fraction
        for c in self.corners:
            model = models.get(c)
            if model is None:
                continue
            if load[c] > model.max_cap * fraction:
                return False
            slew = model.slew_at(load[c])
            arrival = delay[c]
            for i, item in enumerate(items):
                if slew + LN9 * arrival[i + 1] > item.limit[c]:
                    return False
        return True

    def _evaluate(self, pin, items):
        nodes, edges = route(pin, [(it.x, it.y) for it in items], self.grid)
        caps = {c: [0.0] + [it.cap[c] for it in items] + [0.0] * (len(nodes) - len(items) - 1)
                for c in self.corners}
        load, delay = elmore(nodes, edges, caps, self.wire, self.corners)
        return nodes, edges, load, delay

    def _rough_fit(self, items, wire_length) -> _Master | None:
        # cheap check while a group grows: MST wire and the farthest member from the median
        mx, my = _median(items)
        reach = [abs(it.x - mx) + abs(it.y - my) for it in items]
        wire_length += min(reach)
        far = max(reach)
        loads = {}
        spread = {}
        limits = {}
        for c in self.corners:
            pins = sum(it.cap[c] for it in items)
            cw = self.wire.c_per_um[c]
            loads[c] = cw * wire_length + pins
            spread[c] = LN9 * RC_NS * self.wire.r_per_um[c] * far * (cw * wire_length / 2 + pins)
            limits[c] = min(it.limit[c] for it in items)
        fraction = self.bounds.max_cap_fraction
        for master in self.masters:
            if len(items) > self._fanout_of(master):
                continue
            models = master.models
            if all(loads[c] <= models[c].max_cap * fraction and models[c].slew_at(loads[c]) + spread[c] <= limits[c]
                   for c in self.corners):
                return master
        return None

    # placement

    def _place(self, members: list[_Item], width: float):
        # A site in a channel between macros is taken where no other lies near, since the wire map judges the
        # tracks that its wires need.
        median = _median(members)
        for px, py in self._sites_to_try(members, median):
            if self.floor is None:
                if self.grid is not None and self.grid.blocked(px, py):
                    continue
                x, y, orient, pin = px - width / 2, py, "R0", (px, py)
            else:
                height = self.floor.row_height
                site = self.floor.find_site(px, py - height / 2, width)
                if site is None:
                    continue
                x, y, orient = site
                pin = (x + width / 2, y + height / 2)
            return x, y, orient, pin
        raise NoRoom("no_room", f"no free site near ({median[0]:.1f}, {median[1]:.1f})")

    def _sites_to_try(self, members, median):
        spacing = self.floor.radius if self.floor is not None else 40.0
        if len(members) == 1 and members[0].cost.get(0, INF) < INF:
            # A lone load gets its cell part of the way to the driver along the route, or the next level
            # gains nothing. Only a load beside the driver or one that needs the other polarity may keep
            # its cell where it is.
            path = self._path_to_driver(median)
            total = sum(manhattan(a, b) for a, b in zip(path, path[1:]))
            if total > spacing:
                reach = 0.7 * self._reach(members[0])
                least = min(0.25 * reach, 0.5 * total)
                wanted = [min(reach, total)]
                while wanted[-1] - spacing >= least:
                    wanted.append(wanted[-1] - spacing)
                yield from self._toward_driver(path, wanted)
                return
        yield median
        yield from sorted(((it.x, it.y) for it in members), key=lambda p: (manhattan(p, median), p))[:8]

        # Where no usable site lies near the loads, as in a channel between macros, we look further out,
        # nearest first by routed length, one search radius apart, as far as the loads can be driven.
        reach = 0.7 * min(self._reach(it) for it in members)
        tried = []
        if self.grid is not None:
            around = [p for _, p in self.grid.nearby(median, reach)]
        else:
            around = [(median[0] + dx * k * spacing, median[1] + dy * k * spacing)
                      for k in range(1, int(reach // spacing) + 1)
                      for dx, dy in ((1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (1, -1), (-1, 1), (-1, -1))]
        for point in around:
            if self.floor is not None and self.floor.in_crowded(*point):
                continue
            if any(manhattan(point, other) < spacing for other in tried[-64:]):
                continue
            tried.append(point)
            yield point

    def _reserve(self, name, x, y, width):
        if self.floor is not None:
            self.floor.reserve(name, x, y, width)
            self.reserved.append(name)

    def release_all(self):
        if self.floor is not None:
            for name in self.reserved:
                self.floor.release(name)
        self.reserved = []

    def _reach(self, item: _Item) -> float:
        # longest wire that the strongest master drives to this load within its bounds
        key = (tuple(sorted(item.cap.items())), tuple(sorted(item.limit.items())))
        if key not in self.reaches:
            self.reaches[key] = self._find_reach(item)
        return self.reaches[key]

    def _find_reach(self, item: _Item) -> float:
        master = max(self.masters, key=lambda m: (min(x.max_cap for x in m.models.values()), m.area))

        def fits(length):
            for c in self.corners:
                model = master.models[c]
                cw = self.wire.c_per_um[c]
                load = cw * length + item.cap[c]
                spread = LN9 * RC_NS * self.wire.r_per_um[c] * length * (cw * length / 2 + item.cap[c])
                if load > model.max_cap * self.bounds.max_cap_fraction or model.slew_at(load) + spread > item.limit[c]:
                    return False
            return True

        low, high = 0.0, 20000.0
        if fits(high):
            return high
        for _ in range(40):
            middle = (low + high) / 2
            low, high = (middle, high) if fits(middle) else (low, middle)
        return low

    def _path_to_driver(self, start: tuple[float, float]) -> list[tuple[float, float]]:
        target = (self.driver.x, self.driver.y)
        box = Rect(min(start[0], target[0]), min(start[1], target[1]), max(start[0], target[0]),
                   max(start[1], target[1]))
        if self.grid is not None and self.grid.any_blocked(box):
            try:
                return self.grid.path(start, target)
            except NoRoom:
                return [start]
        corner = (target[0], start[1]) if abs(target[0] - start[0]) >= abs(target[1] - start[1]) \
            else (start[0], target[1])
        return [start, corner, target]

    def _toward_driver(self, path, distances: list[float]) -> list[tuple[float, float]]:
        # points at the given distances along the path
        total = sum(manhattan(a, b) for a, b in zip(path, path[1:]))
        distances = [min(d, total) for d in distances if d > 0]
        if not distances or len(path) < 2:
            return []
        points = []
        for wanted in distances:
            walked = 0.0
            point = path[-1]
            for a, b in zip(path, path[1:]):
                length = manhattan(a, b)
                if walked + length >= wanted:
                    t = (wanted - walked) / length if length else 0.0
                    point = (a[0] + (b[0] - a[0]) * t, a[1] + (b[1] - a[1]) * t)
                    break
                walked += length
            points.append(point)
        return points

    # one planned cell

    def _settle(self, members: list[_Item]) -> list[_Group]:
        guess = self._rough_fit(members, 0.0) or self.masters[-1]
        width = max(guess.width, self.masters[0].width)
        group = None
        nodes = edges = None
        for _ in range(3):
            x, y, orient, pin = self._place(members, width)
            nodes, edges, load, delay = self._evaluate(pin, members)
            options = {}
            for master in self.masters:
                if master.inverting in options:
                    continue
                if self._fits(master.models, self._fanout_of(master), load, delay, members):
                    options[master.inverting] = master
            if not options:
                break
            need = max(m.width for m in options.values())
            if need <= width + 1e-9:
                group = _Group(members, x, y, orient, pin, width, nodes, edges, options)
                break
            width = need
        if group is not None and self._polarity(group):
            self.counter += 1
            group.key = f"{self.prefix}_tmp{self.counter}"
            self._reserve(group.key, group.x, group.y, group.width)
            return [group]
        if len(members) == 1:
            raise Unbuildable("not_converged", f"no buffer meets the bounds for {members[0].name}")
        first, second = self._split(members, nodes, edges)
        return self._settle(first) + self._settle(second)

    def _polarity(self, group: _Group) -> bool:
        cost = {}
        choice = {}
        for parity in (0, 1):
            best = INF
            for inverting, master in sorted(group.options.items()):
                out = parity ^ int(inverting)
                total = master.area + sum(it.cost.get(out, INF) for it in group.members)
                if total < best:
                    best = total
                    choice[parity] = inverting
            cost[parity] = best
        if all(value == INF for value in cost.values()):
            return False
        group.choice = choice
        caps = {c: max(m.models[c].input_cap for m in group.options.values()) for c in self.corners}
        group.item = _Item(group.key, group.pin[0], group.pin[1], caps, dict(self.inner_limit), group=group,
                           depth=1 + max(it.depth for it in group.members), cost=cost)
        return True

    def _split(self, members, nodes, edges):
        # cut the routed tree at its longest edge that has members on both sides
        if nodes is not None and edges:
            adjacency = [[] for _ in nodes]
            for a, b, length in edges:
                adjacency[a].append(b)
                adjacency[b].append(a)
            for a, b, _ in sorted(edges, key=lambda e: (-e[2], e[0], e[1])):
                side = {b}
                stack = [b]
                while stack:
                    v = stack.pop()
                    for w in adjacency[v]:
                        if w not in side and not (v == b and w == a):
                            side.add(w)
                            stack.append(w)
                first = [it for i, it in enumerate(members) if i + 1 not in side]
                second = [it for i, it in enumerate(members) if i + 1 in side]
                if first and second:
                    return first, second
        xs = [it.x for it in members]
        ys = [it.y for it in members]
        axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
        ordered = sorted(members, key=lambda it: ((it.x, it.y) if axis == 0 else (it.y, it.x)))
        half = len(ordered) // 2
        return ordered[:half], ordered[half:]

    # growing a group around a seed

    def _grow(self, seed: int, items: list[_Item], xy: np.ndarray, alive: np.ndarray) -> list[int]:
        live = np.flatnonzero(alive)
        live = live[live != seed]
        members = [seed]
        if len(live) == 0:
            return members
        d = np.abs(xy[live, 0] - xy[seed, 0]) + np.abs(xy[live, 1] - xy[seed, 1])
        take = min(len(live), 6 * self.fanout)
        near = np.argpartition(d, take - 1)[:take] if take < len(live) else np.arange(len(live))
        near = near[np.lexsort((live[near], d[near]))]
        candidates = live[near].tolist()
        # Sinks on two sides of a macro are as far apart as the way around it, so that a cluster stays on one side.
        straight = d[near].tolist()
        key = [self._apart(items[seed], items[index], value) for index, value in zip(candidates, straight)]
        parities = items[seed].allows()
        wire_length = 0.0
        misses = 0
        # A sink that lies across a macro from the seed is left to another cluster, since the buffer's net
        # would cross the macro where the start's own routes already fill the layers above it.
        tried = [far > ACROSS_RATIO * near_length and far - near_length > ACROSS_DETOUR_UM
                 for far, near_length in zip(key, straight)]
        while len(members) < self.fanout and misses < 4:
            pick = -1
            for j, value in enumerate(key):
                if not tried[j] and (pick < 0 or value < key[pick]):
                    pick = j
            if pick < 0:
                break
            tried[pick] = True
            index = candidates[pick]
            item = items[index]
            allowed = parities & item.allows()
            if not allowed:
                continue
            trial = [items[i] for i in members] + [item]
            if self._rough_fit(trial, wire_length + key[pick]) is None:
                misses += 1
                continue
            members.append(index)
            wire_length += key[pick]
            parities = allowed
            for j, other in enumerate(candidates):
                if not tried[j]:
                    step = abs(items[other].x - item.x) + abs(items[other].y - item.y)
                    if step < key[j]:
                        step = self._apart(item, items[other], step)
                    if step < key[j]:
                        key[j] = step
        return members

    def _apart(self, a: _Item, b: _Item, straight: float) -> float:
        if self.grid is None:
            return straight
        box = Rect(min(a.x, b.x), min(a.y, b.y), max(a.x, b.x), max(a.y, b.y))
        if not self.grid.any_blocked(box):
            return straight
        pair = (a.x, a.y, b.x, b.y)
        if pair not in self._detours:
            try:
                _, edges = self.grid.tree((a.x, a.y), [(b.x, b.y)])
                self._detours[pair] = max(straight, sum(edge[2] for edge in edges))
            except NoRoom:
                self._detours[pair] = straight
        return self._detours[pair]

    # the driver's own net

    def _driver_fit(self, items: list[_Item]):
        limit = self.bounds.max_fanout
        models = self.driver_model
        if models:
            limit = min(limit, min(m.max_fanout for m in models.values()))
        if len(items) > limit:
            return None
        if any(it.cost.get(0, INF) == INF for it in items):
            return None
        pin = (self.driver.x, self.driver.y)
        nodes, edges, load, delay = self._evaluate(pin, items)
        if not self._fits(models, limit, load, delay, items):
            return None
        return nodes, edges, load, delay

    def _level(self, items: list[_Item], fixed: list[_Item], fanout_limit: int) -> list[_Item]:
        xy = np.array([[it.x, it.y] for it in items], dtype=float)
        alive = np.ones(len(items), dtype=bool)
        # loads that the driver cannot take at its own polarity go first, then the farthest
        away = np.abs(xy[:, 0] - self.driver.x) + np.abs(xy[:, 1] - self.driver.y)
        wrong = np.array([it.cost.get(0, INF) == INF for it in items])
        order = np.lexsort((np.arange(len(items)), -away, ~wrong)).tolist()
        groups: list[_Group] = []
        for seed in order:
            if not alive[seed]:
                continue
            members = self._grow(seed, items, xy, alive)
            alive[members] = False
            groups += self._settle([items[i] for i in members])
            left = int(alive.sum())
            if left and left + len(groups) + len(fixed) <= fanout_limit:
                rest = [items[i] for i in np.flatnonzero(alive)]
                if self._driver_fit(rest + [g.item for g in groups] + fixed) is not None:
                    return rest + [g.item for g in groups]
        return [g.item for g in groups]

    # whole tree

    def build(self) -> TreePlan:
        fixed_sinks = [s for s in self.sinks if s.dont_touch]
        movable = [s for s in self.sinks if not s.dont_touch]
        if not self.sinks:
            raise ValueError("a tree needs at least one sink")
        if True not in self.kinds and any(s.polarity & 1 for s in movable):
            raise ValueError("inverted sinks need inverters")
        fixed = [self._sink_item(s) for s in fixed_sinks]
        for item in fixed:
            if item.cost[0] == INF:
                raise ValueError(f"dont_touch sink {item.name} cannot take the inverted signal")
        items = [self._sink_item(s) for s in movable]

        driver_limit = self.bounds.max_fanout
        if self.driver_model:
            driver_limit = min(driver_limit, min(m.max_fanout for m in self.driver_model.values()))
        if fixed and self._driver_fit(fixed) is None:
            raise Unbuildable("dont_touch", f"the driver of {self.net} cannot take its dont_touch loads alone")
        top = self._driver_fit(items + fixed)
        levels = 0
        while top is None:
            if not items or levels >= MAX_LEVELS:
                reason = "dont_touch" if fixed and not items else "not_converged"
                raise Unbuildable(reason, f"the driver of {self.net} cannot take its loads")
            items = self._level(items, fixed, driver_limit)
            levels += 1
            top = self._driver_fit(items + fixed)

        depth = max((it.depth for it in items), default=0)
        if self.bounds.max_depth is not None and depth > self.bounds.max_depth:
            raise Unbuildable("not_converged",
                              f"{self.net} needs {depth} buffer levels where {self.bounds.max_depth} are allowed")
        return self._plan(items + fixed, top, depth)

    # choosing masters and writing the plan

    def _plan(self, top_items: list[_Item], top, depth) -> TreePlan:
        ordered: list[_Group] = []
        queue = [(it, 0) for it in top_items if it.group is not None]
        k = 0
        while k < len(queue):
            item, parity = queue[k]
            k += 1
            group = item.group
            inverting = group.choice[parity]
            group.master = group.options[inverting]
            ordered.append(group)
            out = parity ^ int(inverting)
            for member in group.members:
                if member.group is not None:
                    queue.append((member, out))
                elif member.cost.get(out, INF) == INF:
                    raise AssertionError(f"polarity lost at {member.name}")
        net_prefix = derive_net_prefix(self.prefix)
        for number, group in enumerate(ordered, start=self.first):
            group.name = f"{self.prefix}_{number}"
            group.net = f"{net_prefix}_{number}"

        # The site run was found for the widest option, so the chosen master is centred in it to keep its
        # pin where the wires were estimated.
        self.release_all()
        for group in ordered:
            spare = group.width - group.master.width
            if self.floor is not None:
                step = self.floor.site_width
                group.x += round(spare / 2 / step) * step
            else:
                group.x += spare / 2
            self._reserve(group.name, group.x, group.y, group.master.width)

        def load_name(item: _Item) -> str:
            return f"{item.group.name}/A" if item.group is not None else item.name

        def actual_caps(items):
            return {c: [0.0] + [(it.group.master.models[c].input_cap if it.group is not None else it.cap[c])
                                for it in items] for c in self.corners}

        estimates = {}
        sink_slew = {}
        sink_delay = {}
        plan_net = self.net

        # driver stage
        nodes, edges, _, _ = top
        caps = actual_caps(top_items)
        caps = {c: v + [0.0] * (len(nodes) - len(v)) for c, v in caps.items()}
        load, delay = elmore(nodes, edges, caps, self.wire, self.corners)
        estimates[plan_net] = estimate(plan_net, self.driver.name, [self.driver.name] + [load_name(it) for it in top_items],
                                       nodes, edges)
        arrival = {}
        for i, item in enumerate(top_items):
            per_corner = {}
            slews = {}
            for c in self.corners:
                model = self.driver_model.get(c)
                stage = model.delay_at(load[c]) if model else 0.0
                slew = model.slew_at(load[c]) if model else 0.0
                per_corner[c] = stage + delay[c][i + 1]
                slews[c] = slew + LN9 * delay[c][i + 1]
            arrival[id(item)] = per_corner
            if item.group is None:
                sink_slew[item.name] = max(slews.values())
                sink_delay[item.name] = max(per_corner.values())

        parent_of = {}
        for group in ordered:
            for member in group.members:
                if member.group is not None:
                    parent_of[member.group.name] = group.net

        cells = []
        for group in ordered:
            master = group.master
            caps = actual_caps(group.members)
            caps = {c: v + [0.0] * (len(group.nodes) - len(v)) for c, v in caps.items()}
            load, delay = elmore(group.nodes, group.edges, caps, self.wire, self.corners)
            names = [f"{group.name}/{output_pin(master.models[self.corners[0]])}"] + [load_name(it) for it in group.members]
            estimates[group.net] = estimate(group.net, names[0], names, group.nodes, group.edges)
            start = arrival[id(group.item)]
            for i, member in enumerate(group.members):
                per_corner = {}
                slews = {}
                for c in self.corners:
                    model = master.models[c]
                    per_corner[c] = start[c] + model.delay_at(load[c]) + delay[c][i + 1]
                    slews[c] = model.slew_at(load[c]) + LN9 * delay[c][i + 1]
                arrival[id(member)] = per_corner
                if member.group is None:
                    sink_slew[member.name] = max(slews.values())
                    sink_delay[member.name] = max(per_corner.values())
            cells.append(PlannedCell(
                name=group.name, master=master.name, x=round(group.x, 4), y=round(group.y, 4), orient=group.orient,
                input_net=parent_of.get(group.name, plan_net), output_net=group.net,
                loads=[load_name(it) for it in group.members]))

        movable = [s for s in self.sinks if not s.dont_touch]
        bound_cap = max(min(m.max_cap for m in master.models.values()) for master in self.masters)
        root_cap = min(m.max_cap for m in self.driver_model.values()) * self.bounds.max_cap_fraction \
            if self.driver_model else None
        bound = lower_bound(movable, bound_cap * self.bounds.max_cap_fraction, self.bounds.max_fanout, root_cap)
        return TreePlan(net=plan_net, cells=cells, depth=depth, lower_bound=bound, estimates=estimates,
                        sink_slew=sink_slew, sink_delay=sink_delay)


def build_tree(driver: Sink, driver_model: dict[str, CellModel], sinks: list[Sink],
               buffers: list[dict[str, CellModel]], wire: WireModel, bounds: Bounds,
               floor: Floor | None = None, grid: ObstacleGrid | None = None,
               inverters: list[dict[str, CellModel]] | None = None,
               prefix: str = "isonzo_1", net: str | None = None, first: int = 1) -> TreePlan:
    planner = _Planner(driver, driver_model, sinks, buffers, wire, bounds, floor, grid, inverters, prefix,
                       net if net is not None else driver.name, first)
    try:
        return planner.build()
    except BaseException:
        planner.release_all()
        raise
