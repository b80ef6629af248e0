"""Rectilinear Steiner trees, on the open plane and around obstacles."""

from __future__ import annotations

import heapq
import math
from collections import deque

import numpy as np

from .model import NoRoom, Rect

Point = tuple[float, float]

# Iterated 1-Steiner is quadratic in the Hanan grid, so it is kept to small sets.
ONE_STEINER_LIMIT = 8


def manhattan(a: Point, b: Point) -> float:
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def tree_length(points: list[Point], edges) -> float:
    return sum(manhattan(points[e[0]], points[e[1]]) for e in edges)


def rsmt(points: list[Point]) -> tuple[list[Point], list[tuple[int, int]]]:
    points = [(float(x), float(y)) for x, y in points]
    n = len(points)
    if n < 2:
        return points, []
    if n == 2:
        return points, [(0, 1)]
    if n == 3:
        return _three_point(points)
    if n <= ONE_STEINER_LIMIT:
        return _one_steiner(points)
    return steinerized_mst(points)


def _three_point(points):
    xs = sorted(p[0] for p in points)
    ys = sorted(p[1] for p in points)
    median = (xs[1], ys[1])
    for i, p in enumerate(points):
        if p == median:
            return points, [(i, j) for j in range(3) if j != i]
    return points + [median], [(0, 3), (1, 3), (2, 3)]


# minimum spanning trees

def _mst_small(points: list[Point]) -> list[tuple[int, int]]:
    n = len(points)
    if n < 2:
        return []
    key = [math.inf] * n
    parent = [-1] * n
    done = [False] * n
    key[0] = 0.0
    edges = []
    for _ in range(n):
        best = -1
        for i in range(n):
            if not done[i] and (best < 0 or key[i] < key[best]):
                best = i
        done[best] = True
        if parent[best] >= 0:
            edges.append((parent[best], best))
        bx, by = points[best]
        for i in range(n):
            if not done[i]:
                d = abs(points[i][0] - bx) + abs(points[i][1] - by)
                if d < key[i]:
                    key[i] = d
                    parent[i] = best
    return edges


def _mst_length_small(points: list[Point]) -> float:
    return tree_length(points, _mst_small(points))


def _neighbour_pairs(xy, k):
    n = len(xy)
    low = xy.min(axis=0)
    span = np.maximum(xy.max(axis=0) - low, 1e-9)
    side = max(1, int(math.sqrt(n / max(1, k // 2))))
    size = span / side
    bucket = np.minimum((xy - low) // size, side - 1).astype(np.int64)
    key = bucket[:, 1] * side + bucket[:, 0]
    order = np.argsort(key, kind="stable")
    sorted_keys = key[order]
    starts = np.searchsorted(sorted_keys, np.arange(side * side))
    ends = np.searchsorted(sorted_keys, np.arange(side * side), side="right")

    pairs = []
    for cell in np.unique(sorted_keys).tolist():
        cy, cx = divmod(cell, side)
        members = order[starts[cell]:ends[cell]]
        reach = 1
        while True:
            near = [order[starts[j]:ends[j]]
                    for yy in range(max(0, cy - reach), min(side, cy + reach + 1))
                    for j in range(yy * side + max(0, cx - reach), yy * side + min(side, cx + reach + 1))]
            near = np.concatenate(near)
            if len(near) > k or reach >= side:
                break
            reach += 1
        d = (np.abs(xy[members, None, 0] - xy[None, near, 0])
             + np.abs(xy[members, None, 1] - xy[None, near, 1]))
        d[near[None, :] == members[:, None]] = np.inf
        take = min(k, len(near) - 1)
        if take <= 0:
            continue
        nearest = near[np.argpartition(d, take - 1, axis=1)[:, :take]]
        rows = np.repeat(members, take)
        cols = nearest.ravel()
        pairs.append(np.stack([np.minimum(rows, cols), np.maximum(rows, cols)], axis=1))
    return np.concatenate(pairs) if pairs else np.zeros((0, 2), dtype=np.int64)


def mst(points: list[Point]) -> list[tuple[int, int]]:
    n = len(points)
    if n <= 64:
        return _mst_small(points)

    # candidate edges to the nearest neighbours found through buckets, then Kruskal
    xy = np.asarray(points, dtype=float)
    k = min(10, n - 1)
    pairs = _neighbour_pairs(xy, k)
    pairs = np.unique(pairs, axis=0)
    lengths = np.abs(xy[pairs[:, 0]] - xy[pairs[:, 1]]).sum(axis=1)
    order = np.lexsort((pairs[:, 1], pairs[:, 0], lengths))

    parent = list(range(n))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    edges = []
    for a, b in pairs[order].tolist():
        ra, rb = find(a), find(b)
        if ra != rb:
            parent[ra] = rb
            edges.append((a, b))
            if len(edges) == n - 1:
                return edges

    # join the parts that the neighbour graph left apart, along a tree over their centres
    roots = np.array([find(i) for i in range(n)])
    _, part = np.unique(roots, return_inverse=True)
    order = np.argsort(part, kind="stable")
    bounds = np.searchsorted(part[order], np.arange(part.max() + 2))
    members = [order[bounds[c]:bounds[c + 1]] for c in range(part.max() + 1)]
    centres = [tuple(((xy[m].min(axis=0) + xy[m].max(axis=0)) / 2).tolist()) for m in members]
    for a, b in mst(centres):
        inside, outside = members[a], members[b]
        d = (np.abs(xy[inside, None, 0] - xy[None, outside, 0])
             + np.abs(xy[inside, None, 1] - xy[None, outside, 1]))
        i, j = np.unravel_index(int(np.argmin(d)), d.shape)
        p, q = int(inside[i]), int(outside[j])
        edges.append((min(p, q), max(p, q)))
    return edges


# iterated 1-Steiner

def _one_steiner(points: list[Point]):
    terminals = len(points)
    xs = sorted({p[0] for p in points})
    ys = sorted({p[1] for p in points})
    nodes = list(points)
    length = _mst_length_small(nodes)
    for _ in range(2 * terminals):
        taken = set(nodes)
        best_gain = 1e-9
        best = None
        for x in xs:
            for y in ys:
                if (x, y) in taken:
                    continue
                gain = length - _mst_length_small(nodes + [(x, y)])
                if gain > best_gain:
                    best_gain = gain
                    best = (x, y)
        if best is None:
            break
        nodes.append(best)
        nodes = _drop_weak_steiner(nodes, terminals)
        length = _mst_length_small(nodes)
    edges = _mst_small(nodes)
    return _prune_steiner(nodes, edges, terminals)


def _drop_weak_steiner(nodes, terminals):
    # A Steiner point of degree two or less never shortens a rectilinear tree.
    while True:
        edges = _mst_small(nodes)
        degree = [0] * len(nodes)
        for a, b in edges:
            degree[a] += 1
            degree[b] += 1
        weak = [i for i in range(terminals, len(nodes)) if degree[i] <= 2]
        if not weak:
            return nodes
        nodes = [p for i, p in enumerate(nodes) if i not in set(weak)]


def _prune_steiner(nodes, edges, terminals):
    # remove Steiner leaves and pass-through points, renumber
    adjacency = {i: set() for i in range(len(nodes))}
    for a, b in edges:
        adjacency[a].add(b)
        adjacency[b].add(a)
    changed = True
    while changed:
        changed = False
        for i in range(terminals, len(nodes)):
            if i not in adjacency:
                continue
            neighbours = adjacency[i]
            if len(neighbours) <= 1:
                for j in neighbours:
                    adjacency[j].discard(i)
                del adjacency[i]
                changed = True
            elif len(neighbours) == 2:
                a, b = sorted(neighbours)
                if manhattan(nodes[a], nodes[b]) <= manhattan(nodes[a], nodes[i]) + manhattan(nodes[i], nodes[b]):
                    adjacency[a].discard(i)
                    adjacency[b].discard(i)
                    adjacency[a].add(b)
                    adjacency[b].add(a)
                    del adjacency[i]
                    changed = True
    keep = sorted(adjacency)
    index = {old: new for new, old in enumerate(keep)}
    out_nodes = [nodes[i] for i in keep]
    out_edges = sorted({(min(index[a], index[b]), max(index[a], index[b]))
                        for a in adjacency for b in adjacency[a]})
    return out_nodes, out_edges


# MST with Steiner points at the overlap of neighbouring edges

def steinerized_mst(points: list[Point], passes: int = 4):
    points = [(float(x), float(y)) for x, y in points]
    n = len(points)
    if n < 2:
        return points, []
    nodes = list(points)
    adjacency: dict[int, set[int]] = {i: set() for i in range(n)}
    for a, b in mst(nodes):
        adjacency[a].add(b)
        adjacency[b].add(a)

    for _ in range(passes):
        moves = []
        for v in range(len(nodes)):
            neighbours = sorted(adjacency[v])
            if len(neighbours) < 2:
                continue
            vx, vy = nodes[v]
            best = None
            for i in range(len(neighbours)):
                ax, ay = nodes[neighbours[i]]
                for j in range(i + 1, len(neighbours)):
                    bx, by = nodes[neighbours[j]]
                    mx = sorted((vx, ax, bx))[1]
                    my = sorted((vy, ay, by))[1]
                    before = abs(ax - vx) + abs(ay - vy) + abs(bx - vx) + abs(by - vy)
                    after = (abs(mx - vx) + abs(my - vy) + abs(ax - mx) + abs(ay - my)
                             + abs(bx - mx) + abs(by - my))
                    gain = before - after
                    if gain > 1e-9 and (best is None or gain > best[0]):
                        best = (gain, neighbours[i], neighbours[j], (mx, my))
            if best is not None:
                moves.append((-best[0], v, best[1], best[2], best[3]))
        if not moves:
            break
        moves.sort()
        used = set()
        applied = 0
        for _, v, a, b, median in moves:
            if (min(v, a), max(v, a)) in used or (min(v, b), max(v, b)) in used:
                continue
            if a not in adjacency[v] or b not in adjacency[v]:
                continue
            adjacency[v].discard(a)
            adjacency[a].discard(v)
            adjacency[v].discard(b)
            adjacency[b].discard(v)
            if median == nodes[a] or median == nodes[b]:
                near, far = (a, b) if median == nodes[a] else (b, a)
                pairs = [(v, near), (near, far)]
            else:
                m = len(nodes)
                nodes.append(median)
                adjacency[m] = set()
                pairs = [(v, m), (m, a), (m, b)]
            for p, q in pairs:
                adjacency[p].add(q)
                adjacency[q].add(p)
                used.add((min(p, q), max(p, q)))
            applied += 1
        if not applied:
            break

    edges = [(a, b) for a in adjacency for b in adjacency[a] if a < b]
    return _prune_steiner(nodes, edges, n)


# obstacle grid

def _summed(grid):
    summed = np.zeros((grid.shape[0] + 1, grid.shape[1] + 1), dtype=np.int64)
    summed[1:, 1:] = np.cumsum(np.cumsum(grid, axis=0), axis=1)
    return summed


_STEPS = ((0, 1), (0, -1), (1, 0), (-1, 0))


class ObstacleGrid:
    def __init__(self, die: Rect, pitch: float, obstacles: list[Rect], channels: list[Rect] = ()):
        if pitch <= 0:
            raise ValueError("grid pitch must be positive")
        self.die = die
        self.pitch = float(pitch)
        self.obstacles = list(obstacles)
        # channels block like obstacles, but a tree opens every channel that holds one of its points
        self.channels = list(channels)
        self.cols = max(1, math.ceil((die.x1 - die.x0) / pitch - 1e-9))
        self.rows = max(1, math.ceil((die.y1 - die.y0) / pitch - 1e-9))
        grid = np.zeros((self.rows, self.cols), dtype=bool)
        for box in self.obstacles:
            span = self._cell_span(box)
            if span is not None:
                r0, r1, c0, c1 = span
                grid[r0:r1 + 1, c0:c1 + 1] = True
        self._hard = grid.copy()
        for box in self.channels:
            span = self._cell_span(box)
            if span is not None:
                r0, r1, c0, c1 = span
                grid[r0:r1 + 1, c0:c1 + 1] = True
        self._grid = grid
        self._flat = grid.ravel().tolist()
        self._summed = _summed(grid)

    def with_obstacles(self, boxes: list[Rect]) -> "ObstacleGrid":
        return ObstacleGrid(self.die, self.pitch, self.obstacles + list(boxes), self.channels)

    def _opened(self, points: list[Point]):
        # the grid and its summed table with the channels that hold a point opened
        opened = [box for box in self.channels if any(box.contains(x, y) for x, y in points)]
        if not opened:
            return self._grid, self._summed
        grid = self._grid.copy()
        for box in opened:
            span = self._cell_span(box)
            if span is not None:
                r0, r1, c0, c1 = span
                grid[r0:r1 + 1, c0:c1 + 1] = self._hard[r0:r1 + 1, c0:c1 + 1]
        return grid, _summed(grid)

    # cells

    def _cell_span(self, box: Rect):
        # cells that overlap the box with positive area
        p = self.pitch
        c0 = max(0, math.floor((box.x0 - self.die.x0) / p + 1e-9))
        c1 = min(self.cols - 1, math.ceil((box.x1 - self.die.x0) / p - 1e-9) - 1)
        r0 = max(0, math.floor((box.y0 - self.die.y0) / p + 1e-9))
        r1 = min(self.rows - 1, math.ceil((box.y1 - self.die.y0) / p - 1e-9) - 1)
        if c1 < c0 or r1 < r0:
            return None
        return r0, r1, c0, c1

    def cell(self, x: float, y: float) -> tuple[int, int]:
        c = int((x - self.die.x0) // self.pitch)
        r = int((y - self.die.y0) // self.pitch)
        return min(max(r, 0), self.rows - 1), min(max(c, 0), self.cols - 1)

    def center(self, r: int, c: int) -> Point:
        return (self.die.x0 + (c + 0.5) * self.pitch, self.die.y0 + (r + 0.5) * self.pitch)

    def blocked(self, x: float, y: float) -> bool:
        if not self.die.contains(x, y):
            return True
        r, c = self.cell(x, y)
        return bool(self._grid[r, c])

    def any_blocked(self, box: Rect) -> bool:
        r0, c0 = self.cell(box.x0, box.y0)
        r1, c1 = self.cell(box.x1, box.y1)
        s = self._summed
        count = s[r1 + 1, c1 + 1] - s[r0, c1 + 1] - s[r1 + 1, c0] + s[r0, c0]
        return bool(count)

    def nearby(self, start: Point, limit: float) -> list[tuple[float, Point]]:
        # free cell centres reachable from start within limit um of routed length, nearest first
        origin = self._free_cell(self.cell(*start))
        if origin is None:
            return []
        steps = int(limit // self.pitch)
        seen = {origin: 0}
        queue = deque([origin])
        out = []
        while queue:
            here = queue.popleft()
            d = seen[here]
            out.append((d * self.pitch, self.center(*here)))
            if d >= steps:
                continue
            r, c = here
            for dr, dc in _STEPS:
                there = (r + dr, c + dc)
                if 0 <= there[0] < self.rows and 0 <= there[1] < self.cols and there not in seen \
                        and not self._grid[there]:
                    seen[there] = d + 1
                    queue.append(there)
        return out

    def _free_cell(self, origin):
        # nearest free cell, for points on or in a macro
        if not self._grid[origin]:
            return origin
        seen = {origin}
        queue = deque([origin])
        while queue:
            r, c = queue.popleft()
            for dr, dc in _STEPS:
                there = (r + dr, c + dc)
                if 0 <= there[0] < self.rows and 0 <= there[1] < self.cols and there not in seen:
                    if not self._grid[there]:
                        return there
                    seen.add(there)
                    queue.append(there)
        return None

    # routing

    def path(self, a: Point, b: Point) -> list[Point]:
        nodes, edges = self.tree(a, [b])
        adjacency = {i: [] for i in range(len(nodes))}
        for i, j, _ in edges:
            adjacency[i].append(j)
            adjacency[j].append(i)
        route = [0]
        previous = -1
        while route[-1] != 1:
            here = route[-1]
            step = next(j for j in adjacency[here] if j != previous)
            previous = here
            route.append(step)
        return [nodes[i] for i in route]

    def tree(self, root: Point, points: list[Point]):
        root = (float(root[0]), float(root[1]))
        points = [(float(x), float(y)) for x, y in points]
        cells = [self.cell(*root)] + [self.cell(*p) for p in points]
        r0 = min(c[0] for c in cells)
        r1 = max(c[0] for c in cells)
        c0 = min(c[1] for c in cells)
        c1 = max(c[1] for c in cells)
        margin = max(3, (max(r1 - r0, c1 - c0) + 1) // 4)
        window = self._settle_window(r0 - margin, r1 + margin, c0 - margin, c1 + margin)
        blocked = self._opened([root] + points)
        result = self._grow(root, points, window, blocked)
        if result is None and window != (0, self.rows - 1, 0, self.cols - 1):
            result = self._grow(root, points, (0, self.rows - 1, 0, self.cols - 1), blocked)
        if result is None:
            raise NoRoom("no_room", "a point cannot be reached around the obstacles")
        return result

    def _settle_window(self, r0, r1, c0, c1):
        # grow the window over every obstacle that it touches, so detours fit
        r0, r1 = max(0, r0), min(self.rows - 1, r1)
        c0, c1 = max(0, c0), min(self.cols - 1, c1)
        while True:
            grown = (r0, r1, c0, c1)
            for box in self.obstacles + self.channels:
                span = self._cell_span(box)
                if span is None:
                    continue
                br0, br1, bc0, bc1 = span
                if br0 <= r1 and r0 <= br1 and bc0 <= c1 and c0 <= bc1:
                    r0 = max(0, min(r0, br0 - 2))
                    r1 = min(self.rows - 1, max(r1, br1 + 2))
                    c0 = max(0, min(c0, bc0 - 2))
                    c1 = min(self.cols - 1, max(c1, bc1 + 2))
            if (r0, r1, c0, c1) == grown:
                return grown

    def _grow(self, root: Point, points: list[Point], window, blocked):
        grid, summed = blocked
        r0, r1, c0, c1 = window
        width = c1 - c0 + 1
        height = r1 - r0 + 1
        size = width * height
        free = (~grid[r0:r1 + 1, c0:c1 + 1]).ravel().tolist()

        def local_cell(x, y):
            r, c = self.cell(x, y)
            r = min(max(r, r0), r1)
            c = min(max(c, c0), c1)
            return (r - r0) * width + (c - c0)

        def snap(index):
            # nearest free cell, for pins that sit on or in a macro
            if free[index]:
                return index
            seen = {index}
            queue = deque([index])
            while queue:
                here = queue.popleft()
                hr, hc = divmod(here, width)
                for dr, dc in _STEPS:
                    nr, nc = hr + dr, hc + dc
                    if 0 <= nr < height and 0 <= nc < width:
                        there = nr * width + nc
                        if there in seen:
                            continue
                        if free[there]:
                            return there
                        seen.add(there)
                        queue.append(there)
            return None

        def centre(index):
            lr, lc = divmod(index, width)
            return self.center(lr + r0, lc + c0)

        def clear(a, b):
            # straight run of free cells between two cells of one row or column
            (ar, ac), (br, bc) = divmod(a, width), divmod(b, width)
            lo_r, hi_r = min(ar, br) + r0, max(ar, br) + r0
            lo_c, hi_c = min(ac, bc) + c0, max(ac, bc) + c0
            count = (summed[hi_r + 1, hi_c + 1] - summed[lo_r, hi_c + 1]
                     - summed[hi_r + 1, lo_c] + summed[lo_r, lo_c])
            return count == 0

        def corners(route):
            # replace staircases by single bends where the bend is free
            out = [route[0]]
            i = 0
            last = len(route) - 1
            while i < last:
                best = i + 1
                ir, ic = divmod(route[i], width)
                j = i + 1
                while j <= last:
                    jr, jc = divmod(route[j], width)
                    if abs(jr - ir) + abs(jc - ic) != j - i:
                        break
                    if ir == jr or ic == jc:
                        if clear(route[i], route[j]):
                            best = j
                    else:
                        for bend in (ir * width + jc, jr * width + ic):
                            if clear(route[i], bend) and clear(bend, route[j]):
                                best = j
                                break
                    j += 1
                jr, jc = divmod(route[best], width)
                if ir != jr and ic != jc:
                    bend = ir * width + jc
                    if not (clear(route[i], bend) and clear(bend, route[best])):
                        bend = jr * width + ic
                    out.append(bend)
                out.append(route[best])
                i = best
            # drop points in the middle of straight runs
            kept = [out[0]]
            for k in range(1, len(out) - 1):
                pr, pc = divmod(kept[-1], width)
                hr, hc = divmod(out[k], width)
                nr, nc = divmod(out[k + 1], width)
                if (pr == hr == nr) or (pc == hc == nc):
                    continue
                kept.append(out[k])
            kept.append(out[-1])
            return kept

        def cells_between(a, b):
            (ar, ac), (br, bc) = divmod(a, width), divmod(b, width)
            if ar == br:
                step = 1 if bc > ac else -1
                return [ar * width + c for c in range(ac + step, bc, step)]
            step = 1 if br > ar else -1
            return [r * width + ac for r in range(ar + step, br, step)]

        nodes: list[Point] = [root] + list(points)
        edges: list[list] = []               # [a, b, alive]
        edge_cells: list[list[int]] = []
        cell_node: dict[int, int] = {}
        cell_edge: dict[int, int] = {}
        in_tree = [False] * size
        tree_cells: list[int] = []

        start = snap(local_cell(*root))
        if start is None:
            return None
        terminal_cells = []
        for p in points:
            index = snap(local_cell(*p))
            if index is None:
                return None
            terminal_cells.append(index)
        waiting: dict[int, list[int]] = {}
        for t, index in enumerate(terminal_cells):
            waiting.setdefault(index, []).append(t)

        def add_edge(a, b, interior):
            e = len(edges)
            edges.append([a, b, True])
            edge_cells.append(interior)
            for index in interior:
                cell_edge[index] = e
            return e

        def attach_node(index):
            # the node at a tree cell, splitting an edge where needed
            if index in cell_node:
                return cell_node[index]
            e = cell_edge[index]
            a, b, _ = edges[e]
            interior = edge_cells[e]
            k = interior.index(index)
            w = len(nodes)
            nodes.append(centre(index))
            cell_node[index] = w
            del cell_edge[index]
            edges[e][2] = False
            add_edge(a, w, interior[:k])
            add_edge(w, b, interior[k + 1:])
            return w

        def join(index):
            in_tree[index] = True
            tree_cells.append(index)
            for t in waiting.pop(index, ()):
                anchor = attach_node(index)
                add_edge(anchor, t + 1, [])

        cell_node[start] = 0
        join(start)

        stamp = [0] * size
        pred = [0] * size
        cost = [0] * size
        search = 0
        while waiting:
            search += 1
            targets = list(waiting)
            guided = len(targets) <= 8
            target_rc = [divmod(t, width) for t in targets]

            def guess(index):
                hr, hc = divmod(index, width)
                return min(abs(hr - tr) + abs(hc - tc) for tr, tc in target_rc)

            heap = []
            order = 0
            for index in tree_cells:
                stamp[index] = search
                cost[index] = 0
                pred[index] = -1
                heap.append((guess(index) if guided else 0, order, index))
                order += 1
            heapq.heapify(heap)
            found = -1
            while heap:
                _, _, here = heapq.heappop(heap)
                if here in waiting and not in_tree[here]:
                    found = here
                    break
                g = cost[here] + 1
                hr, hc = divmod(here, width)
                for dr, dc in _STEPS:
                    nr, nc = hr + dr, hc + dc
                    if 0 <= nr < height and 0 <= nc < width:
                        there = nr * width + nc
                        if free[there] and (stamp[there] != search or g < cost[there]):
                            stamp[there] = search
                            cost[there] = g
                            pred[there] = here
                            order += 1
                            heapq.heappush(heap, ((g + guess(there)) if guided else g, order, there))
            if found < 0:
                return None

            route = [found]
            while pred[route[-1]] >= 0:
                route.append(pred[route[-1]])
            anchor = attach_node(route[-1])
            bends = corners(route)

            # nodes at the terminal cell, at every bend and at the anchor
            first = waiting[found][0] + 1
            previous_node = first
            cell_node[found] = first
            for k in range(1, len(bends)):
                interior = cells_between(bends[k - 1], bends[k])
                if k == len(bends) - 1:
                    add_edge(previous_node, anchor, interior)
                else:
                    bend = len(nodes)
                    nodes.append(centre(bends[k]))
                    cell_node[bends[k]] = bend
                    add_edge(previous_node, bend, interior)
                    previous_node = bend
                for index in interior:
                    if not in_tree[index]:
                        in_tree[index] = True
                        tree_cells.append(index)
            for index in bends[1:-1]:
                in_tree[index] = True
                tree_cells.append(index)
            in_tree[found] = True
            tree_cells.append(found)
            others = waiting.pop(found)[1:]
            for t in others:
                add_edge(first, t + 1, [])
            # pending terminals that the new wire passes over join it here
            for index in [i for i in waiting if in_tree[i]]:
                for t in waiting.pop(index):
                    add_edge(attach_node(index), t + 1, [])

        # Pins sit off the cell centres, so their short edges get corner points to stay rectilinear.
        node_cell = {node: index for index, node in cell_node.items()}
        node_cell[0] = start
        for t, index in enumerate(terminal_cells):
            node_cell[t + 1] = index
        out_edges = []
        for a, b, alive in edges:
            if not alive:
                continue
            (ax, ay), (bx, by) = nodes[a], nodes[b]
            if abs(ax - bx) < 1e-9 or abs(ay - by) < 1e-9:
                out_edges.append((a, b, manhattan(nodes[a], nodes[b])))
                continue
            ca, cb = node_cell.get(a), node_cell.get(b)
            if ca is None or cb is None or ca == cb:
                bends = [(ax, by)]
            else:
                (cax, cay), (cbx, cby) = centre(ca), centre(cb)
                if abs(cay - cby) < 1e-9:
                    bends = [(ax, cay), (bx, cay)]
                elif abs(cax - cbx) < 1e-9:
                    bends = [(cax, ay), (cax, by)]
                else:
                    bends = [(ax, by)]
            chain = [a]
            for point in bends:
                if manhattan(point, nodes[chain[-1]]) > 1e-9 and manhattan(point, (bx, by)) > 1e-9:
                    nodes.append(point)
                    chain.append(len(nodes) - 1)
            chain.append(b)
            for u, v in zip(chain, chain[1:]):
                out_edges.append((u, v, manhattan(nodes[u], nodes[v])))
        return nodes, out_edges
