"""Use of each global-routing cell by the routed wires of a database.

The global router skips every net that already has wires, so an incremental global route in a fresh session
sees an empty die and sends new nets through cells that the start's routes fill. The use measured here goes
back to the global router as region adjustments. Run inside `openroad -python`, or call `measure` from a
session that has a database loaded.
"""

import json
import math

# global-routing cells are this many pitches of the lowest routing layer on a side
CELL_PITCHES = 15
# adjustments are rounded up to this step, so that neighbouring cells merge into one region
STEP = 0.05
# A cell is never closed for its use alone: the pins inside it must stay reachable.
HIGHEST = 0.9


def measure(block, layers, odb, wires=None):
    """Wire length per layer and global-routing cell, in tracks: {layer: (cell_um, columns, rows, grid)}. Where
    wires is a dict, it takes each net's centre lines (x0, y0, x1, y1 um, layer index), from which the same use
    is spread again."""
    tech = block.getDb().getTech()
    dbu = block.getDbUnitsPerMicron()
    first = tech.findLayer(layers[0])
    cell = CELL_PITCHES * first.getPitch()
    die = block.getDieArea()
    columns = math.ceil(die.xMax() / cell)
    rows = math.ceil(die.yMax() / cell)
    grids = {name: [[0.0] * columns for _ in range(rows)] for name in layers}
    index = {name: number for number, name in enumerate(layers)}

    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lines = [] if wires is not None else None
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    continue
                name = shape.getTechLayer().getName()
                if name not in grids:
                    continue
                line = centre_line(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                grid = grids[name]
                for row, column, span in crossings(*line, cell, columns, rows):
                    grid[row][column] += span
                if lines is not None:
                    lines.append([round(value / dbu, 4) for value in line] + [index[name]])
        if lines:
            wires[net.getName()] = lines
    return {name: (cell / dbu, columns, rows, grid) for name, grid in grids.items()}, \
        {name: tech.findLayer(name).getPitch() / dbu for name in layers}, (die.xMax() / dbu, die.yMax() / dbu)


def centre_line(x0, y0, x1, y1):
    # a wire counts along its longer side, less half its width at each end
    if (x1 - x0) >= (y1 - y0):
        half = (y1 - y0) / 2
        return x0 + half, (y0 + y1) / 2, x1 - half, (y0 + y1) / 2
    half = (x1 - x0) / 2
    return (x0 + x1) / 2, y0 + half, (x0 + x1) / 2, y1 - half


def crossings(x0, y0, x1, y1, cell, columns, rows):
    """(row, column, share) of every cell that a centre line crosses, the share in cell widths."""
    horizontal = (x1 - x0) >= (y1 - y0)
    if horizontal:
        low, high, middle, count, across = min(x0, x1), max(x0, x1), (y0 + y1) / 2, columns, rows
    else:
        low, high, middle, count, across = min(y0, y1), max(y0, y1), (x0 + x1) / 2, rows, columns
    fixed = min(across - 1, max(0, int(middle // cell)))
    for index in range(max(0, int(low // cell)), min(count - 1, int(high // cell)) + 1):
        span = max(0, min(high, (index + 1) * cell) - max(low, index * cell)) / cell
        yield (fixed, index, span) if horizontal else (index, fixed, span)


def _spread(grid, x0, y0, x1, y1, cell, columns, rows):
    for row, column, span in crossings(*centre_line(x0, y0, x1, y1), cell, columns, rows):
        grid[row][column] += span


def adjustments(usage, pitches, base, die, eased=()):
    """Region adjustments {x0 y0 x1 y1 layer value} for every run of cells whose use raises the layer's
    own adjustment by a step or more. Cells that an eased box (x0, y0, x1, y1) covers get none, so that only the
    layer's own adjustment holds there."""
    regions = []
    for name, (cell, columns, rows, grid) in usage.items():
        tracks = cell / pitches[name]
        floor = base.get(name, 0.0)
        eased_cells = _covered(eased, cell, columns, rows)
        for row in range(rows):
            run_start, run_value = None, None
            for column in range(columns + 1):
                value = None
                if column < columns:
                    used = 0.0 if (row, column) in eased_cells else grid[row][column] / tracks
                    wanted = min(HIGHEST, floor + used)
                    wanted = min(HIGHEST, math.ceil(wanted / STEP - 1e-9) * STEP)
                    if wanted >= floor + STEP - 1e-9:
                        value = round(wanted, 2)
                if value != run_value:
                    if run_value is not None:
                        regions.append((run_start * cell, row * cell, min(column * cell, die[0]),
                                        min((row + 1) * cell, die[1]), name, run_value))
                    run_start, run_value = column, value
    return regions


def _covered(boxes, cell, columns, rows):
    cells = set()
    for x0, y0, x1, y1 in boxes:
        for row in range(max(0, int(y0 // cell)), min(rows - 1, int(y1 // cell)) + 1):
            for column in range(max(0, int(x0 // cell)), min(columns - 1, int(x1 // cell)) + 1):
                cells.add((row, column))
    return cells


def tcl_lines(regions):
    return [f"set_global_routing_region_adjustment {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}} -layer {layer}"
            f" -adjustment {value}" for x0, y0, x1, y1, layer, value in regions]


def routing_layers(tech, low, high):
    names = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    return names[names.index(low):names.index(high) + 1]


def main():
    # settings come in the environment, since openroad -python passes no arguments to the script
    import os

    import odb
    from openroad import Design, Tech

    db_path, out = os.environ["ISONZO_DB"], os.environ["ISONZO_OUT"]
    base = json.loads(os.environ["ISONZO_ADJUSTMENTS"])
    wires_path = os.environ.get("ISONZO_WIRES")
    # the Tech object must outlive the design, or reading the database crashes
    tech = Tech()
    design = Design(tech)
    design.readDb(db_path)
    block = design.getBlock()
    layers = routing_layers(block.getDb().getTech(), os.environ["ISONZO_MIN_LAYER"], os.environ["ISONZO_MAX_LAYER"])
    wires = {} if wires_path else None
    usage, pitches, die = measure(block, layers, odb, wires)
    regions = adjustments(usage, pitches, base, die)
    with open(out, "w") as stream:
        stream.write("\n".join(tcl_lines(regions)) + "\n")
    if wires_path:
        write_wires(wires_path, block.getDb().getTech(), layers, usage, pitches, die, wires)
    summary = {name: round(sum(map(sum, grid)) * cell, 1) for name, (cell, _, _, grid) in usage.items()}
    print("@@isonzo " + json.dumps({"regions": len(regions), "length_um": summary}))


def write_wires(path, tech, layers, usage, pitches, die, wires):
    """The measured use with each layer's pitch and direction, and every net's centre lines, for the wire map."""
    cell, columns, rows, _ = usage[layers[0]]
    directions = {}
    for name in layers:
        direction = tech.findLayer(name).getDirection()
        directions[name] = "H" if direction == "HORIZONTAL" else "V" if direction == "VERTICAL" else ""
    data = {"cell_um": cell, "columns": columns, "rows": rows, "die": list(die),
            "layers": [{"name": name, "direction": directions[name], "pitch": pitches[name]} for name in layers],
            "usage": {name: usage[name][3] for name in layers}, "nets": wires}
    with open(path, "w") as stream:
        json.dump(data, stream, separators=(",", ":"))


if __name__ == "__main__":
    main()
