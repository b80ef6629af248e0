"""Checks of a TreePlan recomputed from its own cells, loads and net estimates."""

import math
from collections import defaultdict, deque
from dataclasses import dataclass, field

# The kit's libraries measure slew between 20% and 80%, so a single RC pole gives ln(4) RC. The wire term is
# combined with the cell slew as a root sum of squares. Both choices make this the smallest usual estimate,
# so a plan that meets its own bound under any usual wire model meets this one.
LN4 = math.log(4.0)
TOLERANCE = 1e-6

# A planned cell's pins lie within its box, and the widest candidate is 12 um by one 3.78 um row
CELL_REACH = 16.0


@dataclass
class Analysis:
    errors: list = field(default_factory=list)
    depth: dict = field(default_factory=dict)            # sink -> cells between the driver and the sink
    inversions: dict = field(default_factory=dict)       # sink -> inverting cells on that path
    net_of_sink: dict = field(default_factory=dict)      # sink -> net that drives it
    fanout: dict = field(default_factory=dict)           # net -> loads
    load: dict = field(default_factory=dict)             # (net, corner) -> wire plus pin capacitance, pF
    slew: dict = field(default_factory=dict)             # (pin, corner) -> lower slew estimate, ns

    @property
    def max_depth(self):
        return max(self.depth.values(), default=0)

    def report(self, limit=25):
        lines = self.errors[:limit]
        if len(self.errors) > limit:
            lines.append(f"... and {len(self.errors) - limit} more")
        return "\n".join(lines)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def analyse(plan, driver, driver_model, sinks, masters, wire, bounds, input_max_slew):
    """Recompute structure, fanout, load and a lower slew estimate of every net of the plan.

    masters maps a master name to its CellModel per corner; input_max_slew is the max_transition of the
    planned cells' input pins.
    """
    result = Analysis()
    errors = result.errors
    sink_by_name = {sink.name: sink for sink in sinks}
    cell_by_name = {cell.name: cell for cell in plan.cells}
    corners = list(driver_model)

    # Cells and nets
    if len(cell_by_name) != len(plan.cells):
        errors.append("planned cell names are not unique")
    driver_of_net = {plan.net: None}
    for cell in plan.cells:
        if cell.master not in masters:
            errors.append(f"{cell.name}: master {cell.master} is not a candidate")
        if cell.output_net in driver_of_net:
            errors.append(f"{cell.name}: output net {cell.output_net} already has a driver")
        driver_of_net[cell.output_net] = cell
    for cell in plan.cells:
        if cell.input_net not in driver_of_net:
            errors.append(f"{cell.name}: input net {cell.input_net} is not a net of the plan")
    if errors:
        return result

    # Loads of every net
    loads = defaultdict(list)                            # net -> [(pin name, kind, object)]
    placed_sinks = {}
    for cell in plan.cells:
        for load in cell.loads:
            if load in sink_by_name:
                if load in placed_sinks:
                    errors.append(f"sink {load} is a load of {placed_sinks[load]} and {cell.name}")
                placed_sinks[load] = cell.name
                loads[cell.output_net].append((load, "sink", sink_by_name[load]))
                continue
            owner = load.rsplit("/", 1)[0]
            child = cell_by_name.get(owner)
            if child is None:
                errors.append(f"{cell.name}: load {load} is neither a sink nor a planned cell pin")
            elif child.input_net != cell.output_net:
                errors.append(f"{cell.name}: load {load} has input net {child.input_net}")
            else:
                loads[cell.output_net].append((load, "cell", child))
    for sink in sinks:
        if sink.name not in placed_sinks:
            loads[plan.net].append((sink.name, "sink", sink))
    for cell in plan.cells:
        if cell.input_net == plan.net:
            loads[plan.net].append((cell.name + "/", "cell", cell))
        elif not any(kind == "cell" and obj is cell for _, kind, obj in loads[cell.input_net]):
            errors.append(f"{cell.name}: not listed among the loads of {cell.input_net}")

    # Paths from the driver
    parent = {}
    for cell in plan.cells:
        parent[cell.name] = None if cell.input_net == plan.net else driver_of_net[cell.input_net].name
    for sink in sinks:
        path = []
        holder = placed_sinks.get(sink.name)
        while holder is not None:
            if len(path) > len(plan.cells):
                errors.append(f"sink {sink.name}: the path to the driver has a loop")
                break
            path.append(cell_by_name[holder])
            holder = parent[holder]
        result.depth[sink.name] = len(path)
        result.inversions[sink.name] = sum(1 for cell in path if masters[cell.master][corners[0]].inverting)
        holder = placed_sinks.get(sink.name)
        result.net_of_sink[sink.name] = cell_by_name[holder].output_net if holder else plan.net

    # Every net: fanout, load, estimate and slew
    for net, net_loads in loads.items():
        driving = driver_of_net[net]
        models = driver_model if driving is None else masters[driving.master]
        result.fanout[net] = len(net_loads)
        max_fanout = min(bounds.max_fanout, min(model.max_fanout for model in models.values()))
        if len(net_loads) > max_fanout:
            errors.append(f"net {net}: fanout {len(net_loads)} above {max_fanout}")

        estimate = plan.estimates.get(net)
        if estimate is None:
            errors.append(f"net {net}: no estimate")
            continue
        tree = _estimate_tree(estimate, net, driving, driver, net_loads, errors)
        if tree is None:
            continue
        node_of_load, order, parent_edge, children = tree
        wire_um = sum(length for _, _, length in estimate.edges)

        for corner in corners:
            model = models[corner]
            pin_cap = {}
            for name, kind, obj in net_loads:
                pin_cap[node_of_load[name]] = obj.cap[corner] if kind == "sink" else masters[obj.master][corner].input_cap
            total = wire_um * wire.c_per_um[corner] + sum(pin_cap.values())
            result.load[(net, corner)] = total
            if total > model.max_cap + TOLERANCE:
                errors.append(f"net {net} ({corner}): load {total:.4f} pF above {model.name} bound {model.max_cap:.4f}")

            # Elmore delay of the estimated tree, root first
            downstream = defaultdict(float)
            for node in reversed(order):
                downstream[node] += pin_cap.get(node, 0.0)
                edge = parent_edge.get(node)
                if edge is not None:
                    up, length = edge
                    downstream[node] += length * wire.c_per_um[corner]
                    downstream[up] += downstream[node]
            elmore = {order[0]: 0.0}
            for node in order[1:]:
                up, length = parent_edge[node]
                resistance = length * wire.r_per_um[corner]
                elmore[node] = elmore[up] + resistance * (downstream[node] - length * wire.c_per_um[corner] / 2) * 1e-3
            cell_slew = model.slew[0] + model.slew[1] * total
            for name, kind, obj in net_loads:
                slew = math.hypot(cell_slew, LN4 * elmore[node_of_load[name]])
                result.slew[(name, corner)] = slew
                limit = obj.max_slew[corner] if kind == "sink" else input_max_slew
                if slew > bounds.max_slew_fraction * limit + TOLERANCE:
                    errors.append(f"pin {name} ({corner}): slew at least {slew:.3f} ns, above "
                                  f"{bounds.max_slew_fraction} x {limit} ns")
    return result


def _estimate_tree(estimate, net, driving, driver, net_loads, errors):
    nodes = estimate.nodes
    names = [node[0] for node in nodes]
    index_of = {}
    for index, name in enumerate(names):
        index_of.setdefault(name, index)

    if estimate.driver not in index_of:
        errors.append(f"net {net}: driver {estimate.driver} is not a node of the estimate")
        return None
    root = index_of[estimate.driver]
    if driving is not None and manhattan(nodes[root][1:], (driving.x, driving.y)) > CELL_REACH:
        errors.append(f"net {net}: driver node at {nodes[root][1:]}, cell at {(driving.x, driving.y)}")
    expected_driver = driver.name if driving is None else driving.name + "/"
    if driving is None and estimate.driver != expected_driver:
        errors.append(f"net {net}: estimate driver {estimate.driver}, expected {expected_driver}")
    if driving is not None and not estimate.driver.startswith(expected_driver):
        errors.append(f"net {net}: estimate driver {estimate.driver} is not a pin of {driving.name}")

    node_of_load = {}
    for name, kind, obj in net_loads:
        if kind == "sink":
            index = index_of.get(name)
            if index is not None and manhattan(nodes[index][1:], (obj.x, obj.y)) > 1.0:
                errors.append(f"net {net}: node {name} at {nodes[index][1:]}, sink at {(obj.x, obj.y)}")
        else:
            index = next((i for i, n in enumerate(names) if n.startswith(obj.name + "/")), None)
            if index is not None and manhattan(nodes[index][1:], (obj.x, obj.y)) > CELL_REACH:
                errors.append(f"net {net}: node {nodes[index][0]} at {nodes[index][1:]}, cell at {(obj.x, obj.y)}")
        if index is None:
            errors.append(f"net {net}: load {name} is not a node of the estimate")
            return None
        node_of_load[name] = index

    if len(estimate.edges) != len(nodes) - 1:
        errors.append(f"net {net}: {len(estimate.edges)} edges for {len(nodes)} nodes is not a tree")
        return None
    adjacent = defaultdict(list)
    for a, b, length in estimate.edges:
        if length < manhattan(nodes[a][1:], nodes[b][1:]) - TOLERANCE:
            errors.append(f"net {net}: edge {nodes[a][0]}-{nodes[b][0]} of {length} um is shorter than its ends' distance")
        adjacent[a].append((b, length))
        adjacent[b].append((a, length))
    order, parent_edge, seen = [root], {}, {root}
    queue = deque([root])
    while queue:
        node = queue.popleft()
        for other, length in adjacent[node]:
            if other not in seen:
                seen.add(other)
                parent_edge[other] = (node, length)
                order.append(other)
                queue.append(other)
    if len(seen) != len(nodes):
        errors.append(f"net {net}: estimate is not connected")
        return None
    return node_of_load, order, parent_edge, adjacent


def legality(plan, masters, rows, placed=(), obstacles=()):
    """Cells on legal sites, inside rows, off obstacles, off other cells; returns a list of errors."""
    errors = []
    boxes = []
    allowed = {"R0": {"R0", "MY"}, "MX": {"MX", "R180"}, "MY": {"MY", "R0"}, "R180": {"R180", "MX"}}
    for cell in plan.cells:
        width = next(iter(masters[cell.master].values())).width
        row = next((r for r in rows if abs(r["y"] - cell.y) < TOLERANCE), None)
        if row is None:
            errors.append(f"{cell.name}: y = {cell.y} is not a row")
            continue
        sites = (cell.x - row["x"]) / row["site_width"]
        if abs(sites - round(sites)) > 1e-4:
            errors.append(f"{cell.name}: x = {cell.x} is off the site grid of {row['name']}")
        if cell.x < row["x"] - TOLERANCE or cell.x + width > row["x"] + row["count"] * row["site_width"] + TOLERANCE:
            errors.append(f"{cell.name}: outside row {row['name']}")
        if cell.orient not in allowed.get(row["orient"], {row["orient"]}):
            errors.append(f"{cell.name}: orientation {cell.orient} in a {row['orient']} row")
        boxes.append((cell.name, (cell.x, cell.y, cell.x + width, cell.y + row["site_height"])))

    def overlap(a, b):
        return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE

    for name, box in boxes:
        for obstacle in obstacles:
            if overlap(box, obstacle):
                errors.append(f"{name}: box {box} overlaps obstacle {obstacle}")
        for other in placed:
            if not other["fill"] and overlap(box, tuple(other["box"])):
                errors.append(f"{name}: box {box} overlaps {other['name']}")
    boxes.sort(key=lambda item: item[1][0])
    for i, (name, box) in enumerate(boxes):
        for other_name, other in boxes[i + 1:]:
            if other[0] >= box[2]:
                break
            if overlap(box, other):
                errors.append(f"{name} overlaps {other_name}")
    return errors


def barrier_detour(a, b, rect):
    """Least extra length of a rectilinear path from a to b that must go around rect (0 when none)."""
    x0, x1 = sorted((a[0], b[0]))
    y0, y1 = sorted((a[1], b[1]))
    if not (rect[0] < x1 and x0 < rect[2] and rect[1] < y1 and y0 < rect[3]):
        return 0.0
    extra = []
    if rect[0] <= x0 and rect[2] >= x1 and y0 < rect[1] and rect[3] < y1:
        extra.append(2 * min(x0 - rect[0], rect[2] - x1))
    if rect[1] <= y0 and rect[3] >= y1 and x0 < rect[0] and rect[2] < x1:
        extra.append(2 * min(y0 - rect[1], rect[3] - y1))
    return min(extra) if extra else 0.0
