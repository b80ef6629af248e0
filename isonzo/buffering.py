"""Delay-driven buffering of critical sinks, and repeaters on long routes."""

from __future__ import annotations

import math
from dataclasses import dataclass

from .model import Bounds, CellModel, NoRoom, PlannedCell, Sink, TreePlan, Unbuildable, WireModel
from .room import Floor
from .steiner import ObstacleGrid, manhattan
from .tree import LN9, RC_NS, INNER_SLEW, derive_net_prefix, elmore, estimate, lower_bound, output_pin
from .tree import route as route_tree

# candidate buffer points along every wire
STEP_UM = 50.0
MAX_SOLUTIONS = 32
# placement moves cells off their planned points, so a plan that breaks a bound once placed is planned
# again with the targets tightened by this factor, up to RETRIES times
TIGHTEN = 0.95
RETRIES = 4
# required times within this much of the best count as equal, and the fewest cells win
TIE_NS = 0.005


class _Missed(Exception):
    pass


@dataclass
class _Solution:
    q: float                      # required time at this point, timing corner
    cost: tuple                   # (inserted cells, their area)
    cap: tuple                    # load per corner
    spread: tuple                 # worst (wire slew - limit) over the pins below, per corner
    fanout: int
    parity: int
    pinned: bool                  # holds a dont_touch sink, which stays on the driver's net
    link: tuple


@dataclass
class _Node:
    x: float
    y: float
    kind: str                     # driver, sink, steiner, point
    sink: int = -1
    parent: int = -1
    length: float = 0.0           # wire to the parent
    children: list | None = None


class _Buffering:
    def __init__(self, driver, driver_model, sinks, candidates, wire, bounds, floor, prefix, net, target=None,
                 banned=(), first=1):
        self.first = first
        self.target = target or bounds
        self.banned = set(banned)
        self.room: dict[tuple[int, float], bool] = {}
        self.driver = driver
        self.driver_model = driver_model or {}
        self.sinks = sinks
        self.wire = wire
        self.bounds = bounds
        self.floor = floor
        self.prefix = prefix
        self.net = net
        self.corners = sorted(wire.r_per_um)
        self.masters = []
        for models in candidates:
            missing = [c for c in self.corners if c not in models]
            if missing:
                raise ValueError(f"cell model lacks corners {missing}")
            self.masters.append(models)
        self.masters.sort(key=lambda m: (m[self.corners[0]].area, m[self.corners[0]].name))
        self.timing = self._timing_corner()
        limits = {c: [s.max_slew[c] for s in sinks if c in s.max_slew] for c in self.corners}
        self.inner = {c: bounds.max_slew_fraction * min(max(limits[c], default=math.inf), INNER_SLEW)
                      for c in self.corners}
        self.cap_limit = {c: max([m[c].max_cap for m in self.masters]
                                 + ([self.driver_model[c].max_cap] if c in self.driver_model else []))
                          * bounds.max_cap_fraction for c in self.corners}
        self.max_fanout = bounds.max_fanout
        inverting = any(m[self.corners[0]].inverting for m in self.masters)
        if any(s.polarity & 1 for s in sinks) and not inverting:
            raise ValueError("inverted sinks need inverters")

    def _timing_corner(self) -> str:
        # the corner with the slowest cells sets the required times
        def slowness(c):
            models = [m[c] for m in self.masters] + ([self.driver_model[c]] if c in self.driver_model else [])
            return sum(m.delay[0] + m.delay[1] * 0.05 for m in models)
        return max(self.corners, key=lambda c: (slowness(c), c))

    # the routed tree with candidate points

    def _tree(self, parts) -> list[_Node]:
        # parts: (nodes, edges, sink indices) routed from the driver at node 0; the parts share the root
        out = [_Node(self.driver.x, self.driver.y, "driver", children=[])]
        for nodes, edges, sink_of in parts:
            adjacency = [[] for _ in nodes]
            for a, b, length in edges:
                adjacency[a].append((b, length))
                adjacency[b].append((a, length))
            mapping = {0: 0}
            stack = [0]
            while stack:
                v = stack.pop()
                for w, length in sorted(adjacency[v]):
                    if w in mapping:
                        continue
                    is_sink = 1 <= w <= len(sink_of)
                    child = len(out)
                    out.append(_Node(nodes[w][0], nodes[w][1], "sink" if is_sink else "steiner",
                                     sink=sink_of[w - 1] if is_sink else -1, children=[]))
                    mapping[w] = child
                    self._chain(out, mapping[v], child, length)
                    stack.append(w)
        return out

    def _chain(self, out, parent, child, length):
        # candidate points every STEP_UM from the child up to the parent, the first at the child itself
        a = out[parent]
        b = out[child]
        offsets = []
        if b.kind == "sink":
            offsets.append(0.0)
        k = 1
        while k * STEP_UM < length - 1e-6:
            offsets.append(k * STEP_UM)
            k += 1
        below = child
        walked = 0.0
        for offset in offsets:
            x, y = _along(b, a, offset)
            node = len(out)
            out.append(_Node(x, y, "point", children=[below]))
            out[below].parent = node
            out[below].length = offset - walked
            walked = offset
            below = node
        out[below].parent = parent
        out[below].length = length - walked
        a.children.append(below)

    # dynamic program

    def _leaf(self, index: int) -> _Solution:
        sink = self.sinks[index]
        q = sink.required if sink.required is not None else (sink.slack if sink.slack is not None else 0.0)
        cap = tuple(sink.cap[c] for c in self.corners)
        spread = tuple(-self.bounds.max_slew_fraction * sink.max_slew.get(c, math.inf) for c in self.corners)
        return _Solution(q, (0, 0.0), cap, spread, 1, sink.polarity & 1, sink.dont_touch, ("sink", index))

    def _wire(self, solutions, length):
        if length <= 0:
            return solutions
        out = []
        t = self.corners.index(self.timing)
        for s in solutions:
            cap = []
            spread = []
            for i, c in enumerate(self.corners):
                r = self.wire.r_per_um[c]
                cw = self.wire.c_per_um[c]
                term = RC_NS * r * length * (cw * length / 2 + s.cap[i])
                cap.append(s.cap[i] + cw * length)
                spread.append(s.spread[i] + LN9 * term)
            r = self.wire.r_per_um[self.timing]
            cw = self.wire.c_per_um[self.timing]
            q = s.q - RC_NS * r * length * (cw * length / 2 + s.cap[t])
            out.append(_Solution(q, s.cost, tuple(cap), tuple(spread), s.fanout, s.parity, s.pinned, s.link))
        return [s for s in out if self._alive(s)]

    def _alive(self, s: _Solution) -> bool:
        if s.fanout > self.max_fanout:
            return False
        for i, c in enumerate(self.corners):
            if s.cap[i] > self.cap_limit[c]:
                return False
            best = min([m[c].slew[0] for m in self.masters]
                       + ([self.driver_model[c].slew[0]] if c in self.driver_model else []))
            if best + s.spread[i] > 0:
                return False
        return True

    def _merge(self, left, right):
        out = []
        for a in left:
            for b in right:
                if a.parity != b.parity:
                    continue
                out.append(_Solution(min(a.q, b.q), (a.cost[0] + b.cost[0], a.cost[1] + b.cost[1]),
                                     tuple(x + y for x, y in zip(a.cap, b.cap)),
                                     tuple(max(x, y) for x, y in zip(a.spread, b.spread)),
                                     a.fanout + b.fanout, a.parity, a.pinned or b.pinned, ("merge", a.link, b.link)))
        return self._prune([s for s in out if self._alive(s)])

    def _fits(self, models: dict[str, CellModel], s: _Solution) -> bool:
        limit = self.bounds.max_fanout
        if models:
            limit = min(limit, min(m.max_fanout for m in models.values()))
        if s.fanout > limit:
            return False
        for i, c in enumerate(self.corners):
            m = models.get(c)
            if m is None:
                continue
            if s.cap[i] > m.max_cap * self.bounds.max_cap_fraction or m.slew_at(s.cap[i]) + s.spread[i] > 0:
                return False
        return True

    def _has_room(self, node: _Node, point: int, k: int) -> bool:
        if (point, k) in self.banned:
            return False
        if self.floor is None:
            return True
        width = self.masters[k][self.corners[0]].width
        key = (point, width)
        if key not in self.room:
            self.room[key] = self.floor.find_site(node.x, node.y - self.floor.row_height / 2, width) is not None
        return self.room[key]

    def _buffered(self, solutions, point: int, node: _Node):
        out = list(solutions)
        t = self.corners.index(self.timing)
        for s in solutions:
            if s.pinned:
                continue
            for k, models in enumerate(self.masters):
                if not self._fits(models, s) or not self._has_room(node, point, k):
                    continue
                m = models[self.timing]
                out.append(_Solution(
                    s.q - m.delay_at(s.cap[t]), (s.cost[0] + 1, s.cost[1] + m.area),
                    tuple(models[c].input_cap for c in self.corners),
                    tuple(-self.inner[c] for c in self.corners),
                    1, s.parity ^ int(m.inverting), False, ("buffer", k, point, s.link)))
        return self._prune(out)

    def _prune(self, solutions):
        solutions.sort(key=lambda s: (-s.q, s.cost, s.cap, s.fanout))
        kept = []
        for s in solutions:
            dominated = False
            for k in kept:
                if (k.parity == s.parity and k.pinned == s.pinned and k.q >= s.q and k.cost <= s.cost and k.fanout <= s.fanout
                        and all(x <= y for x, y in zip(k.cap, s.cap))
                        and all(x <= y for x, y in zip(k.spread, s.spread))):
                    dominated = True
                    break
            if not dominated:
                kept.append(s)
        if len(kept) > MAX_SOLUTIONS:
            # keep the best required times and an even spread over the loads
            by_cap = sorted(kept, key=lambda s: (s.cap, -s.q))
            step = len(by_cap) / (MAX_SOLUTIONS // 2)
            chosen = {id(s): s for s in kept[:MAX_SOLUTIONS // 2]}
            for i in range(MAX_SOLUTIONS // 2):
                s = by_cap[int(i * step)]
                chosen[id(s)] = s
            kept = sorted(chosen.values(), key=lambda s: (-s.q, s.cost, s.cap, s.fanout))
        return kept

    def solve(self, tree: list[_Node], fewest: bool):
        order = []
        stack = [0]
        while stack:
            v = stack.pop()
            order.append(v)
            stack.extend(tree[v].children)
        at = {}
        for v in reversed(order):
            node = tree[v]
            solutions = None
            if node.kind == "sink":
                solutions = [self._leaf(node.sink)]
            for child in node.children:
                branch = self._wire(at.pop(child), tree[child].length)
                solutions = branch if solutions is None else self._merge(solutions, branch)
            if solutions is None:
                solutions = []
            if node.kind in ("point", "steiner"):
                solutions = self._buffered(solutions, v, node)
            if not solutions:
                raise Unbuildable("not_converged", f"no buffering of {self.net} meets the bounds")
            at[v] = solutions

        t = self.corners.index(self.timing)
        finals = []
        for s in at[0]:
            if s.parity != 0 or not self._fits(self.driver_model, s):
                continue
            model = self.driver_model.get(self.timing)
            q = s.q - (model.delay_at(s.cap[t]) if model else 0.0)
            finals.append((q, s))
        if not finals:
            raise Unbuildable("not_converged", f"the driver of {self.net} cannot meet the bounds")
        if fewest:
            least = min(s.cost for _, s in finals)
            finals = [f for f in finals if f[1].cost == least]
        best = max(q for q, _ in finals)
        pick = min((f for f in finals if f[0] >= best - TIE_NS), key=lambda f: (f[1].cost, -f[0]))
        return pick[1]

    # turning the chosen solution into cells

    def plan(self, tree: list[_Node], solution: _Solution) -> TreePlan:
        placed: dict[int, int] = {}
        stack = [solution.link]
        while stack:
            link = stack.pop()
            if link[0] == "buffer":
                placed[link[2]] = link[1]
                stack.append(link[3])
            elif link[0] == "merge":
                stack.extend(link[1:])

        # nets top-down, numbered in that order
        order = []
        stack = [0]
        while stack:
            v = stack.pop()
            order.append(v)
            stack.extend(reversed(tree[v].children))
        buffers = [v for v in order if v in placed]
        net_prefix = derive_net_prefix(self.prefix)
        names = {v: f"{self.prefix}_{k}" for k, v in enumerate(buffers, start=self.first)}
        nets = {v: f"{net_prefix}_{k}" for k, v in enumerate(buffers, start=self.first)}
        nets[0] = self.net

        sites = {}
        try:
            for v in buffers:
                try:
                    sites[v] = self._site(tree[v], self.masters[placed[v]], names[v])
                except NoRoom as error:
                    error.point = (v, placed[v])
                    raise
            return self._nets(tree, placed, order, buffers, names, nets, sites)
        except BaseException:
            if self.floor is not None:
                for v in sites:
                    self.floor.release(names[v])
            raise

    def _nets(self, tree, placed, order, buffers, names, nets, sites) -> TreePlan:
        def owner(v):
            u = tree[v].parent
            while u not in nets:
                u = tree[u].parent
            return u

        members: dict[int, list[int]] = {v: [] for v in nets}
        for v in order[1:]:
            members[owner(v)].append(v)

        estimates = {}
        arrival = {c: {0: 0.0} for c in self.corners}
        sink_slew = {}
        sink_delay = {}
        cells = []
        depth = {0: 0}
        for v in [0] + buffers:
            if v == 0:
                models = self.driver_model
                pin = (tree[0].x, tree[0].y)
                driver_name = self.driver.name
            else:
                models = self.masters[placed[v]]
                pin = sites[v][3]
                driver_name = f"{names[v]}/{output_pin(models[self.corners[0]])}"
            inside = members[v]
            index = {u: i + 1 for i, u in enumerate(inside)}
            coords = [pin] + [sites[u][3] if u in placed else (tree[u].x, tree[u].y) for u in inside]
            edges = []
            for u in inside:
                p = tree[u].parent
                a = 0 if p == v else index[p]
                moved = u in placed or p in placed
                length = manhattan(coords[a], coords[index[u]]) if moved else tree[u].length
                edges.append((a, index[u], length))
            labels = [driver_name]
            caps = {c: [0.0] for c in self.corners}
            loads = []
            for u in inside:
                if u in placed:
                    labels.append(f"{names[u]}/A")
                    loads.append(f"{names[u]}/A")
                    for c in self.corners:
                        caps[c].append(self.masters[placed[u]][c].input_cap)
                elif tree[u].kind == "sink":
                    sink = self.sinks[tree[u].sink]
                    labels.append(sink.name)
                    loads.append(sink.name)
                    for c in self.corners:
                        caps[c].append(sink.cap[c])
                else:
                    labels.append(f"{nets[v]}:{index[u]}")
                    for c in self.corners:
                        caps[c].append(0.0)
            load, delay = elmore(coords, edges, caps, self.wire, self.corners)
            self._check(models, load, delay, [u for u in inside if u in placed or tree[u].kind == "sink"],
                        index, placed, tree, sites, names)
            estimates[nets[v]] = estimate(nets[v], driver_name, labels, coords, edges)
            for u in inside:
                if u not in placed and tree[u].kind != "sink":
                    continue
                per_corner = {}
                slews = {}
                for c in self.corners:
                    model = models.get(c)
                    stage = model.delay_at(load[c]) if model else 0.0
                    per_corner[c] = arrival[c][v] + stage + delay[c][index[u]]
                    slews[c] = (model.slew_at(load[c]) if model else 0.0) + LN9 * delay[c][index[u]]
                    arrival[c][u] = per_corner[c]
                depth[u] = depth[v] + (1 if u in placed else 0)
                if u not in placed:
                    sink = self.sinks[tree[u].sink]
                    sink_slew[sink.name] = max(slews.values())
                    sink_delay[sink.name] = max(per_corner.values())
            if v != 0:
                x, y, orient, _ = sites[v]
                cells.append(PlannedCell(name=names[v], master=models[self.corners[0]].name, x=round(x, 4),
                                         y=round(y, 4), orient=orient, input_net=nets[owner(v)],
                                         output_net=nets[v], loads=loads))
        sink_depth = max((depth[u] for u in depth if u not in placed and u != 0), default=0)
        movable = [sink for sink in self.sinks if not sink.dont_touch]
        bound_cap = max(min(model.max_cap for model in models.values()) for models in self.masters)
        root_cap = min(m.max_cap for m in self.driver_model.values()) * self.bounds.max_cap_fraction \
            if self.driver_model else None
        bound = lower_bound(movable, bound_cap * self.bounds.max_cap_fraction, self.bounds.max_fanout, root_cap)
        return TreePlan(net=self.net, cells=cells, depth=sink_depth, lower_bound=bound, estimates=estimates,
                        sink_slew=sink_slew, sink_delay=sink_delay)

    def _check(self, models, load, delay, loads, index, placed, tree, sites, names):
        # the placed net against the caller's own bounds
        fraction = self.target.max_slew_fraction
        inner = {c: self.inner[c] * fraction / self.bounds.max_slew_fraction for c in self.corners}
        for c in self.corners:
            model = models.get(c)
            if model is None:
                continue
            if load[c] > model.max_cap * self.target.max_cap_fraction:
                raise _Missed()
            slew = model.slew_at(load[c])
            for u in loads:
                if u in placed:
                    limit = inner[c]
                else:
                    limit = fraction * self.sinks[tree[u].sink].max_slew.get(c, math.inf)
                if slew + LN9 * delay[c][index[u]] > limit + 1e-12:
                    raise _Missed()

    def _site(self, node: _Node, models, name):
        width = models[self.corners[0]].width
        if self.floor is None:
            return node.x - width / 2, node.y, "R0", (node.x, node.y)
        height = self.floor.row_height
        site = self.floor.find_site(node.x, node.y - height / 2, width)
        if site is None:
            raise NoRoom("no_room", f"no free site near ({node.x:.1f}, {node.y:.1f})")
        x, y, orient = site
        pin = (x + width / 2, y + height / 2)
        self.floor.reserve(name, x, y, width)
        return x, y, orient, pin


def _along(start: _Node, end: _Node, distance: float) -> tuple[float, float]:
    # walk from start towards end, first along x, then along y
    dx = end.x - start.x
    dy = end.y - start.y
    if distance <= abs(dx):
        return start.x + math.copysign(distance, dx), start.y
    rest = min(distance - abs(dx), abs(dy))
    return end.x, start.y + math.copysign(rest, dy)


def _solve(driver, driver_model, sinks, candidates, wire, bounds, floor, prefix, net, first, build, fewest):
    # Two planned buffers can want the same free sites; the loser's point is barred for that master and
    # the program runs again.
    banned = set()
    tightened = 0
    for _ in range(RETRIES + 1 + 16):
        factor = TIGHTEN ** tightened
        tight = Bounds(bounds.max_fanout, bounds.max_slew_fraction * factor, bounds.max_cap_fraction * factor,
                       bounds.max_depth)
        job = _Buffering(driver, driver_model, sinks, candidates, wire, tight, floor, prefix, net, bounds, banned,
                         first)
        tree = build(job)
        try:
            return job.plan(tree, job.solve(tree, fewest))
        except _Missed:
            tightened += 1
            if tightened > RETRIES:
                break
        except NoRoom as error:
            if not hasattr(error, "point"):
                raise
            banned.add(error.point)
    raise Unbuildable("not_converged", f"placed buffers of {net} keep missing the bounds")


def van_ginneken(driver: Sink, driver_model, sinks: list[Sink], candidates, wire: WireModel, bounds: Bounds,
                 floor: Floor | None = None, grid: ObstacleGrid | None = None, prefix: str = "isonzo_1",
                 net: str | None = None, first: int = 1) -> TreePlan:
    if not sinks:
        raise ValueError("buffering needs at least one sink")
    # dont_touch sinks stay on the driver's net, on wires of their own
    parts = []
    for kept in (False, True):
        chosen = [i for i, s in enumerate(sinks) if s.dont_touch == kept]
        if chosen:
            nodes, edges = route_tree((driver.x, driver.y), [(sinks[i].x, sinks[i].y) for i in chosen], grid)
            parts.append((nodes, edges, chosen))
    return _solve(driver, driver_model, sinks, candidates, wire, bounds, floor, prefix,
                  net if net is not None else driver.name, first, lambda job: job._tree(parts), False)


def repeaters(driver: Sink, driver_model, sink: Sink, route: list[tuple[float, float]], candidates,
              wire: WireModel, bounds: Bounds, floor: Floor | None = None, prefix: str = "isonzo_1",
              net: str | None = None, first: int = 1) -> TreePlan:
    points = [(driver.x, driver.y)] + [tuple(p) for p in route] + [(sink.x, sink.y)]
    path = [points[0]]
    for p in points[1:]:
        if manhattan(p, path[-1]) > 1e-9:
            path.append(p)
    # the sink is node 1, as for routed trees
    nodes = [path[0], path[-1]] + path[1:-1]
    chain = [0] + list(range(2, len(nodes))) + [1]
    edges = [(chain[i], chain[i + 1], manhattan(nodes[chain[i]], nodes[chain[i + 1]])) for i in range(len(chain) - 1)]
    # a sink with negative slack is buffered for delay, any other for the fewest cells
    critical = sink.slack is not None and sink.slack < 0
    return _solve(driver, driver_model, [sink], candidates, wire, bounds, floor, prefix,
                  net if net is not None else driver.name, first, lambda job: job._tree([(nodes, edges, [0])]),
                  not critical)
