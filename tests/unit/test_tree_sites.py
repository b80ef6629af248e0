"""Candidate sites for a lone load's cell, one search radius apart along its route to the driver."""
import types

from isonzo import tree


def lone_load_sites(distance, radius=40.0):
    planner = tree._Planner.__new__(tree._Planner)
    planner.floor = types.SimpleNamespace(radius=radius)
    planner.grid = None
    planner.driver = types.SimpleNamespace(x=0.0, y=0.0)
    planner._reach = lambda item: 1000.0
    load = types.SimpleNamespace(x=distance, y=0.0, cost={0: 1.0})
    return list(planner._sites_to_try([load], (distance, 0.0)))


def test_taken_first_site_leaves_a_second_one_radius_nearer_the_load():
    sites = lone_load_sites(80.0)
    assert len(sites) == 2
    assert sorted(round(x, 6) for x, _ in sites) == [0.0, 40.0]


def test_long_route_gets_a_site_every_radius():
    sites = lone_load_sites(200.0)
    assert [round(x, 6) for x, _ in sites] == [0.0, 40.0, 80.0]
