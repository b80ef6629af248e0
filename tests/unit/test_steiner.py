import random

import pytest

from isonzo.model import Rect
from isonzo.steiner import ObstacleGrid, rsmt

import plan_checks


def mst_length(points):
    """Rectilinear minimum spanning tree length, by Prim."""
    inside = {0}
    best = {i: plan_checks.manhattan(points[0], points[i]) for i in range(1, len(points))}
    total = 0.0
    while best:
        nearest = min(best, key=best.get)
        total += best.pop(nearest)
        inside.add(nearest)
        for other in best:
            best[other] = min(best[other], plan_checks.manhattan(points[nearest], points[other]))
    return total


def tree_length(points, nodes, edges):
    assert nodes[:len(points)] == [tuple(p) for p in points], "input points must come first"
    assert len(edges) == len(nodes) - 1, "not a tree"
    adjacent = {i: set() for i in range(len(nodes))}
    for a, b in edges:
        adjacent[a].add(b)
        adjacent[b].add(a)
    seen, stack = {0}, [0]
    while stack:
        for other in adjacent[stack.pop()]:
            if other not in seen:
                seen.add(other)
                stack.append(other)
    assert seen == set(range(len(nodes))), "not connected"
    return sum(plan_checks.manhattan(nodes[a], nodes[b]) for a, b in edges)


def steiner(points):
    nodes, edges = rsmt(points)
    return [tuple(n) for n in nodes], [tuple(e[:2]) for e in edges]


def test_three_points_take_the_median_point():
    points = [(0.0, 0.0), (10.0, 5.0), (4.0, 10.0)]
    nodes, edges = steiner(points)
    assert tree_length(points, nodes, edges) == pytest.approx(20.0)    # half perimeter of the three


def test_cross_uses_the_centre():
    points = [(0.0, 10.0), (10.0, 0.0), (20.0, 10.0), (10.0, 20.0)]
    nodes, edges = steiner(points)
    assert mst_length(points) == pytest.approx(60.0)
    assert tree_length(points, nodes, edges) == pytest.approx(40.0)


@pytest.mark.parametrize("count, seed", [(2, 1), (10, 2), (50, 3), (300, 4), (2000, 5)])
def test_no_longer_than_mst_and_within_the_usual_ratio(count, seed):
    generator = random.Random(seed)
    points = [(round(generator.uniform(0, 1000), 2), round(generator.uniform(0, 1000), 2)) for _ in range(count)]
    nodes, edges = steiner(points)
    length = tree_length(points, nodes, edges)
    spanning = mst_length(points)
    assert length <= spanning + 1e-6
    # A rectilinear Steiner tree is never shorter than 2/3 of the spanning tree (Hwang).
    assert length >= 2.0 / 3.0 * spanning - 1e-6
    if count >= 50:
        # On uniform random points a Steiner heuristic saves several percent over the spanning tree.
        assert length <= 0.97 * spanning


def test_duplicate_and_collinear_points():
    points = [(0.0, 0.0), (0.0, 0.0), (5.0, 0.0), (10.0, 0.0), (10.0, 0.0)]
    nodes, edges = steiner(points)
    assert tree_length(points, nodes, edges) == pytest.approx(10.0)


# Obstacle grid

DIE = Rect(0.0, 0.0, 200.0, 200.0)
WALL = Rect(20.0, 90.0, 180.0, 110.0)


def path_length(path):
    for a, b in zip(path, path[1:]):
        assert a[0] == pytest.approx(b[0]) or a[1] == pytest.approx(b[1]), f"segment {a}-{b} is not rectilinear"
    return sum(plan_checks.manhattan(a, b) for a, b in zip(path, path[1:]))


def assert_clear(grid, path, rect, step=0.5):
    for a, b in zip(path, path[1:]):
        length = plan_checks.manhattan(a, b)
        for k in range(int(length / step) + 1):
            t = k * step / length if length else 0.0
            x, y = a[0] + (b[0] - a[0]) * t, a[1] + (b[1] - a[1]) * t
            assert not grid.blocked(x, y), f"path point {(x, y)} is blocked"
            assert not (rect.x0 < x < rect.x1 and rect.y0 < y < rect.y1), f"path point {(x, y)} inside {rect}"


def test_blocked():
    grid = ObstacleGrid(DIE, 5.0, [WALL])
    assert grid.blocked(100.0, 100.0)
    assert grid.blocked(25.0, 95.0)
    assert not grid.blocked(100.0, 50.0)
    assert not grid.blocked(10.0, 100.0)


def test_open_path_is_manhattan():
    grid = ObstacleGrid(DIE, 5.0, [])
    path = grid.path((10.0, 10.0), (150.0, 170.0))
    assert plan_checks.manhattan(path[0], (10.0, 10.0)) <= 5.0
    assert plan_checks.manhattan(path[-1], (150.0, 170.0)) <= 5.0
    assert 300.0 - 10.0 <= path_length(path) <= 300.0 + 10.0


def test_path_goes_around_the_wall():
    pitch = 5.0
    grid = ObstacleGrid(DIE, pitch, [WALL])
    a, b = (100.0, 40.0), (100.0, 160.0)
    path = grid.path(a, b)
    assert plan_checks.manhattan(path[0], a) <= pitch and plan_checks.manhattan(path[-1], b) <= pitch
    assert_clear(grid, path, WALL)
    shortest = plan_checks.manhattan(a, b) + plan_checks.barrier_detour(a, b, WALL)     # 120 + 2 x 80
    assert shortest == pytest.approx(280.0)
    length = path_length(path)
    assert shortest - 2 * pitch <= length <= shortest + 4 * pitch


def test_tree_spans_the_points_around_the_wall():
    pitch = 5.0
    grid = ObstacleGrid(DIE, pitch, [WALL])
    root = (100.0, 40.0)
    points = [(60.0, 160.0), (140.0, 170.0), (100.0, 20.0), (190.0, 100.0)]
    nodes, edges = grid.tree(root, points)
    nodes = [tuple(n) for n in nodes]
    assert plan_checks.manhattan(nodes[0], root) <= pitch
    for given, node in zip(points, nodes[1:]):
        assert plan_checks.manhattan(given, node) <= pitch
    assert len(edges) == len(nodes) - 1
    for a, b, length in edges:
        assert length >= plan_checks.manhattan(nodes[a], nodes[b]) + \
            plan_checks.barrier_detour(nodes[a], nodes[b], WALL) - 2 * pitch
    for x, y in nodes:
        assert not (WALL.x0 < x < WALL.x1 and WALL.y0 < y < WALL.y1)
    # No tree over these points is shorter than their half perimeter, 130 + 150 um.
    assert sum(length for _, _, length in edges) >= 280.0 - 2 * pitch
