"""Setup repair on the worst slow-view endpoints: upsizing path cells, swapping
commutative inputs, taking out path buffers, downsizing and isolating off-path loads."""

from __future__ import annotations

import itertools
import re
import sys
from dataclasses import asdict, dataclass

import numpy as np

from . import critical, criticality, decisions
from .changes import insert_cell_line, move_loads_line, remove_cell_line, remove_fill_line, swap_pins_line, tcl_word
from .electrical import Fix, _limited, detour, plan_cells, scaled, sta_name, star_estimate
from .liberty import DELAY_TABLES, REFERENCE_SLEW_NS, TRANSITION_TABLES, _interpolate
from .model import NoRoom, PlanError
from .report import TreeRecord
from .server import TCL, CommandError

ENDPOINTS_PER_VIEW = 100
# loads off the path are moved behind a buffer only with this much setup slack to spare (ns)
ISOLATION_SLACK = 0.3
# A faster output edge speeds the stages behind it too. The share of the output slew that is counted with
# the stage delay stands for that, and a move that the tables show a little slower is still tried, because
# the timer judges it in the end.
SLEW_WEIGHT = 0.5
PREDICTED_LOSS_NS = 0.005
# a pin swap is tried when the tables promise at least this much on the path (ns)
SWAP_GAIN_NS = 0.002
# an off-path load is made smaller only with this much setup slack to spare (ns)
DOWNSIZE_SLACK = 0.1
# and only if that takes at least this much off the critical net (pF)
DOWNSIZE_CAP_PF = 0.0005
# a buffer behind a weak path driver must promise this much (ns)
REBUFFER_GAIN_NS = 0.01
# a buffer is taken out only if the tables show it losing no more than this (ns)
REMOVAL_LOSS_NS = 0.02
# Buffers tried behind one driver, best promise first. A second trial on a net whose first was
# undone left the servers timing other views nanoseconds off (reduced pktbuf), so there is one.
REBUFFER_CHOICES = 1
FUNCTION_WORD = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


def truth_table(function: str, names: list[str]) -> tuple[int, ...] | None:
    """The values of a Liberty function over every input combination, or None for
    a function written in a form that is not read here (implied AND, postfix not,
    XOR mixed with other operators, whose precedence differs from Python's)."""
    text = function.strip().strip('"')
    if re.search(r"[^A-Za-z0-9_!*+^()\s]", text) or re.search(r"[A-Za-z0-9_)]\s+[A-Za-z_(!]", text):
        return None
    if "^" in text and re.search(r"[*+]", text):
        return None
    used = FUNCTION_WORD.findall(text)
    if any(word not in names for word in used):
        return None
    expression = FUNCTION_WORD.sub(lambda match: f"v[{names.index(match.group())}]", text.replace(" ", ""))
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    try:
        code = compile(expression, "<function>", "eval")
        return tuple(eval(code, {"__builtins__": {}}, {"v": values}) & 1
                     for values in itertools.product((0, 1), repeat=len(names)))
    except (SyntaxError, TypeError, NameError):
        return None


def commutative_pins(cell) -> dict[str, list[str]]:
    """For each input of a combinational cell, the other inputs that it can trade
    places with without changing any output."""
    if cell is None or any(pin.clock for pin in cell.pins.values()):
        return {}
    names = sorted(pin.name for pin in cell.inputs)
    outputs = [pin.function for pin in cell.outputs]
    if len(names) < 2 or not outputs or any(not function for function in outputs):
        return {}
    tables = [truth_table(function, names) for function in outputs]
    if any(table is None for table in tables):
        return {}
    partners: dict[str, list[str]] = {}
    for first, second in itertools.combinations(range(len(names)), 2):
        same = True
        for values in itertools.product((0, 1), repeat=len(names)):
            swapped = list(values)
            swapped[first], swapped[second] = values[second], values[first]
            index = int("".join(map(str, values)), 2)
            other = int("".join(map(str, swapped)), 2)
            if any(table[index] != table[other] for table in tables):
                same = False
                break
        if same:
            partners.setdefault(names[first], []).append(names[second])
            partners.setdefault(names[second], []).append(names[first])
    return partners


def arc_delay(cell, output: str, related: str, load: float, slew: float = REFERENCE_SLEW_NS) -> float | None:
    """The worse of the rise and fall delays from one input to an output."""
    if cell is None or output not in cell.pins:
        return None
    worst = None
    for table in cell.pins[output].tables:
        if table.kind not in DELAY_TABLES or table.related_pin != related or not table.load_index:
            continue
        curve = _interpolate(table.slew_index, table.values, slew)
        if len(curve) != len(table.load_index):
            continue
        value = float(np.interp(load, np.asarray(table.load_index), curve))
        worst = value if worst is None else max(worst, value)
    return worst


def still_failing(server, endpoints) -> bool:
    slacks = server.query("isonzo::pins_slack", sorted(endpoints))
    return any(item is not None and item["setup"] is not None and item["setup"] < 0 for item in slacks.values())


def swap_gain(slack_on_path: float, slack_other: float, delay_on_path: float, delay_other: float) -> float:
    """Slack gained on the path when its signal moves to the other pin and the
    other pin's signal takes its place, the cell's load unchanged."""
    shift = delay_on_path - delay_other
    return min(slack_on_path + shift, slack_other - shift) - slack_on_path


class SetupRepair:
    def __init__(self, context, record: dict | None = None):
        self.context = context
        self.config = context.config
        self.library = context.library
        # The kept moves are shared by every round of a run through record, so that a later round cannot take
        # one back for another mode.
        record = {} if record is None else record
        # instance -> master of every kept move
        self.kept: dict[str, str] = record.setdefault("kept", {})
        # instance -> +1 or -1 for a kept upsize or downsize
        self.direction: dict[str, int] = record.setdefault("direction", {})
        self.swapped: set[str] = record.setdefault("swapped", set())
        self.rebuffered: set[str] = record.setdefault("rebuffered", set())
        self.tried: set[tuple] = set()
        self.unsettled = False
        # endpoints whose worst path this round's repair planned moves on
        self.worked: set[str] = set()
        # moves not tried since every endpoint behind them already met setup
        self.passed_over = 0
        context.pool.call_all(f"source {tcl_word(TCL / 'setup.tcl')}")

    def endpoints(self, view: str) -> list[dict]:
        failing = self.context.pool.servers[view].query("isonzo::failing", "max", 0.0)
        return failing[:ENDPOINTS_PER_VIEW]

    def moves(self, view: str):
        """Candidate moves for the worst endpoints of a view, planned lazily so that
        each sees the moves kept before it. Cells and nets that lie on the paths of
        many failing endpoints come first, weighted by the endpoints' slack."""
        server = self.context.pool.servers[view]
        for move, endpoints in self.ranked_moves(view):
            # The ranking is a pass old. In run D on the full pktbuf, 159 of 540 trials left TNS exactly as it
            # was, mostly on paths whose endpoints moves kept earlier in the pass had already met.
            if not still_failing(server, endpoints):
                self.passed_over += 1
                continue
            self.worked.update(endpoints)
            yield lambda move=move: self.settled(move)

    def settled(self, move) -> Fix:
        """Plans a move once every server has brought its timing up to date after the
        last trial. Without that, some edits that followed an undo were timed several
        nanoseconds off (reduced pktbuf, after buffer removals and resizes) and good
        moves were refused. An update after the planning queries was not enough."""
        if self.unsettled:
            self.context.pool.call_all("isonzo::settle")
            self.unsettled = False
        fix = move()
        self.unsettled = True
        return fix

    def ranked_moves(self, view: str):
        context = self.context
        server = context.pool.servers[view]
        cells: dict[str, float] = {}
        nets: dict[str, float] = {}
        where: dict[str, dict] = {}
        # the failing endpoints whose worst path holds each cell or net
        reach: dict = {}
        for endpoint in self.endpoints(view):
            path = server.query("isonzo::worst_path", endpoint["pin"], "max")
            if not path:
                continue
            pins = path["pins"]
            weight = -float(endpoint["slack"])
            for index, item in enumerate(pins):
                if item["direction"] != "output" or "/" not in item["pin"] or not item["master"]:
                    continue
                cells[item["inst"]] = cells.get(item["inst"], 0.0) + weight
                reach.setdefault(item["inst"], set()).add(endpoint["pin"])
                entry = pins[index - 1] if index >= 1 and pins[index - 1]["inst"] == item["inst"] else None
                upstream = pins[index - 2] if entry is not None and index >= 2 else None
                where[item["inst"]] = dict(item, entry=entry, upstream=upstream)
                if index + 1 < len(pins) and item["net"]:
                    key = (item["net"], item["pin"], pins[index + 1]["pin"])
                    nets[key] = nets.get(key, 0.0) + weight
                    reach.setdefault(key, set()).add(endpoint["pin"])

        for instance in sorted(cells, key=lambda name: (-cells[name], name)):
            item = where[instance]
            if context.is_dont_touch_instance(instance) or self.library.masters.get(item["master"], {}).get("block"):
                continue
            cell = self.library.liberty_cell(item["master"])
            if item.get("entry") is not None and instance not in self.swapped:
                yield (lambda instance=instance, item=item, view=view: self.swap(instance, item, view)), reach[instance]
            if cell is not None and cell.unate() == "buffer" and ("remove", instance) not in self.tried:
                self.tried.add(("remove", instance))
                yield (lambda instance=instance, item=item: self.remove_buffer(instance, item)), reach[instance]
            yield (lambda instance=instance, item=item: self.upsize(instance, item)), reach[instance]
            if item["master"] in self.config.cells.delays:
                for faster in self.faster_delays(item):
                    yield (lambda instance=instance, item=item, faster=faster:
                           self.swap_delay(instance, item, faster)), reach[instance]
            if item["net"] and ("rebuffer", item["net"]) not in self.tried:
                self.tried.add(("rebuffer", item["net"]))
                for rank in range(REBUFFER_CHOICES):
                    yield (lambda item=item, rank=rank: self.rebuffer(item, rank)), reach[instance]
        for key in sorted(nets, key=lambda key: (-nets[key], key)):
            net, driver_pin, on_path = key
            if ("downsize", net) in self.tried:
                continue
            self.tried.add(("downsize", net))
            for move in self.downsizes(net, on_path):
                yield move, reach[key]
        for key in sorted(nets, key=lambda key: (-nets[key], key)):
            net, driver_pin, on_path = key
            if ("isolate", net) in self.tried:
                continue
            self.tried.add(("isolate", net))
            yield (lambda net=net, driver_pin=driver_pin, on_path=on_path: self.isolate(net, driver_pin, on_path)), reach[key]

    def upsize(self, instance: str, item: dict) -> Fix:
        context = self.context
        place = context.instance(instance)
        if place is None:
            raise PlanError("not_converged", f"no instance {instance}")
        master = place["master"]
        variants = self.library.variants(master)
        if master not in variants or variants.index(master) + 1 >= len(variants):
            raise PlanError("not_converged", f"{instance} ({master}) has no larger variant")
        bigger = self.faster(master, variants[variants.index(master) + 1:], item)
        if bigger is None:
            raise PlanError("not_converged", f"no larger variant of {master} is faster on {instance}")
        if instance in self.kept and variants.index(bigger) < variants.index(self.kept[instance]):
            raise PlanError("not_converged", f"{instance} would go back on a kept move")
        if self.direction.get(instance, 1) < 0:
            raise PlanError("not_converged", f"{instance} was made smaller in a kept move")
        if (instance, bigger) in self.tried:
            raise PlanError("not_converged", f"{instance} to {bigger} was tried")
        self.tried.add((instance, bigger))
        fix = context.electrical.resize_fix(item["net"], instance, master, bigger, [], "setup")
        return fix

    def faster_delays(self, item: dict) -> list[str]:
        """The configured delay cells that the slow-corner tables show as faster than the path's delay cell at
        its load, slowest first, so that each trial gives up as little hold slack as it can."""
        context = self.context
        corner = context.slow_corner
        pin = item["pin"].rsplit("/", 1)[1]
        load = context.pool.servers[context.first_view].query("isonzo::total_loads", [item["net"]]).get(item["net"])
        if load is None:
            return []
        now = self.library.stage_delay(item["master"], pin, float(load), corner)
        if now is None:
            return []
        found = []
        for name in self.config.cells.delays:
            if name == item["master"] or not self.library.usable(name):
                continue
            delay = self.library.stage_delay(name, pin, float(load), corner)
            if delay is not None and delay < now - REBUFFER_GAIN_NS:
                found.append((delay, name))
        return [name for _, name in sorted(found, reverse=True)]

    def swap_delay(self, instance: str, item: dict, faster: str) -> Fix:
        """A delay cell on the path, most often one that the flow's hold repair placed, swapped for a faster one.
        The fast views' hold checks in the acceptance rule decide whether the endpoints behind it can spare the
        delay."""
        context = self.context
        place = context.instance(instance)
        if place is None:
            raise PlanError("not_converged", f"no instance {instance}")
        if instance in self.kept and self.kept[instance] != place["master"]:
            raise PlanError("not_converged", f"{instance} was changed in a kept move")
        if (instance, faster) in self.tried:
            raise PlanError("not_converged", f"{instance} to {faster} was tried")
        self.tried.add((instance, faster))
        return context.electrical.resize_fix(item["net"], instance, place["master"], faster, [], "setup")

    def remove_buffer(self, instance: str, item: dict) -> Fix:
        """Takes out a buffer of the path, its loads going back onto its input net.
        Buffers that this run placed stay, since a kept move is never taken back."""
        context = self.context
        if instance.startswith("isonzo_") or instance in self.kept:
            raise PlanError("not_converged", f"{instance} is a kept move")
        pins = context.pool.servers[context.first_view].query("isonzo::inst_pins", instance)
        inputs = [pin for pin in pins if pin["direction"] == "INPUT"]
        outputs = [pin for pin in pins if pin["direction"] == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1 or not inputs[0]["net"] or not outputs[0]["net"]:
            raise PlanError("not_converged", f"{instance} is no connected buffer")
        source, drain = inputs[0]["net"], outputs[0]["net"]
        if context.is_dont_touch_net(source) or context.is_dont_touch_net(drain):
            raise PlanError("dont_touch", f"a net of {instance} is dont_touch")
        found = context.pool.servers[context.first_view].query("isonzo::net_pins", [source, drain])
        if source not in found or drain not in found or not found[source]:
            raise PlanError("not_converged", f"the nets of {instance} are not found")
        if any("/" not in name for name, _, _ in found[drain]):
            # a port would leave its own net behind
            raise PlanError("port_constraint", f"{instance} drives a port")
        driver = found[source][0]
        if "/" not in driver[0]:
            raise PlanError("port_constraint", f"{instance} buffers the port {driver[0]}")
        self.removal_gain(instance, item["master"], driver[0], source, drain, outputs[0]["pin"])
        own = {f"{instance}/{inputs[0]['pin']}", f"{instance}/{outputs[0]['pin']}"}
        loads = [(name, float(x), float(y)) for name, x, y in found[source][1:] + found[drain] if name not in own]
        fix = Fix(kind="setup", target=drain, note=f"{instance} ({item['master']}) removed")
        fix.lines.append(remove_cell_line(instance))
        fix.area = -self.library.area(item["master"])
        fix.removed = 1
        fix.nets += [source, drain]
        # The merged net keeps the detour that the two nets had between them.
        wires = {}
        found_wires = context.pool.servers[context.first_view].query("isonzo::wire_loads", [source, drain])
        if found_wires.get(source) is not None and found_wires.get(drain) is not None:
            wires[context.view_corner[context.first_view]] = found_wires[source] + found_wires[drain]
        points = [(float(driver[1]), float(driver[2]))] + [(x, y) for _, x, y in loads]
        estimate = star_estimate(source, (driver[0], float(driver[1]), float(driver[2])), loads, context.grid)
        fix.estimates.append(scaled(estimate, detour(context, wires, points)))
        return fix

    def removal_gain(self, instance, master, driver_pin, source, drain, output) -> float:
        """The stage that a buffer's removal saves, less what its driver loses to the
        load that it takes over, from the slow-corner tables. Most buffers on these
        paths were placed for long wires and are worth keeping, and the timer would
        take a second per refusal."""
        context = self.context
        corner = context.slow_corner
        place = context.instance(driver_pin.rsplit("/", 1)[0])
        cell = self.library.liberty_cell(master, corner)
        loads = context.pool.servers[context.first_view].query("isonzo::total_loads", [source, drain])
        if place is None or cell is None or loads.get(source) is None or loads.get(drain) is None:
            return 0.0
        pin = driver_pin.rsplit("/", 1)[1]
        before = float(loads[source])
        after = before - cell.inputs[0].input_cap + float(loads[drain])
        saved = self.library.stage_delay(master, output, float(loads[drain]), corner)
        slower = [self.library.stage_delay(place["master"], pin, value, corner) for value in (before, after)]
        if saved is None or None in slower:
            return 0.0
        gain = saved - (slower[1] - slower[0])
        if gain < -REMOVAL_LOSS_NS:
            raise PlanError("not_converged", f"taking out {instance} would cost {-gain * 1000:.0f} ps by the tables")
        return gain

    def faster(self, master: str, larger: list[str], item: dict) -> str | None:
        """The larger variant that the slow-corner models show as the fastest on the
        path, counting its output stage at the net's load and the delay that its
        larger input adds to the stage in front. Larger cells are slower at light
        loads, so many upsizes lose time."""
        context = self.context
        corner = context.slow_corner
        pin = item["pin"].rsplit("/", 1)[1]
        load = context.pool.servers[context.first_view].query("isonzo::total_loads", [item["net"]]).get(item["net"])
        if load is None:
            return larger[0] if larger else None
        entry = item.get("entry")
        upstream = item.get("upstream")
        slope = 0.0
        if upstream is not None and upstream["direction"] == "output" and upstream["master"]:
            models = self.library.driver_model(upstream["master"], upstream["pin"].rsplit("/", 1)[1])
            slope = models[corner].delay[1] if models else 0.0

        def cost(name):
            delay = self.library.stage_delay(name, pin, float(load), corner)
            slew = self.library.stage_delay(name, pin, float(load), corner, TRANSITION_TABLES)
            if delay is None or slew is None:
                return None
            delay += SLEW_WEIGHT * slew
            if entry is not None:
                cell = self.library.liberty_cell(name, corner)
                entry_pin = entry["pin"].rsplit("/", 1)[1]
                if cell is not None and entry_pin in cell.pins:
                    delay += slope * cell.pins[entry_pin].input_cap
            return delay

        now = cost(master)
        if now is None:
            return larger[0] if larger else None
        best = None
        for name in larger:
            value = cost(name)
            if value is not None and value < now + PREDICTED_LOSS_NS and (best is None or value < best[0]):
                best = (value, name)
        return best[1] if best else None

    def isolate(self, net: str, driver_pin: str, on_path: str) -> Fix:
        """A buffer in front of the loads that are off the critical path and have
        slack to spare, so that the path sees less load."""
        context = self.context
        view = context.electrical.net_view(net, periods=False)
        info = view.any
        if info["dont_touch"] or info["clock"]:
            raise PlanError("dont_touch", f"{net} is dont_touch or a clock net")
        sinks = context.electrical.sinks(view)
        off = [sink for sink in sinks if sink.name != on_path and not sink.dont_touch
               and sink.slack is not None and sink.slack > ISOLATION_SLACK]
        if len(off) < 2:
            raise PlanError("not_converged", f"{net} has too few off-path loads to isolate")
        buffers = [name for name in self.config.cells.buffers if self.library.usable(name)]
        load = {corner: sum(sink.cap.get(corner, 0.0) for sink in off) for corner in context.corners}
        chosen = None
        for name in buffers:
            models = self.library.model(name)
            if all(load[corner] < 0.5 * models[corner].max_cap for corner in context.corners):
                chosen = name
                break
        if chosen is None:
            raise PlanError("not_converged", f"no buffer takes the off-path loads of {net}")
        width = self.library.width(chosen)
        height = self.library.height(chosen)
        mx = float(np.median([sink.x for sink in off]))
        my = float(np.median([sink.y for sink in off]))
        site = context.floor.find_site(mx, my - height / 2, width)
        if site is None:
            raise NoRoom("no_room", f"no free site near ({mx:.1f}, {my:.1f})")
        x, y, orient = site
        name = context.new_name()
        output = context.new_net_name(name)
        context.floor.reserve(name, x, y, width)
        fix = Fix(kind="setup", target=net, note=f"{len(off)} off-path loads of {net} behind {chosen}")
        fix.reserved.append(name)
        fix.lines.append(remove_fill_line(x, y, x + width, y + height))
        fix.lines.append(insert_cell_line(name, chosen, net, output, x, y, orient, [sink.name for sink in off]))
        fix.area = self.library.area(chosen)
        fix.added = 1
        fix.cells.append((name, chosen))
        fix.nets += [net, output]
        centre = (x + width / 2, y + height / 2)
        fix.estimates.append(star_estimate(output, (f"{name}/X", *centre), [(s.name, s.x, s.y) for s in off],
                                           context.grid))
        kept = [(sink.name, sink.x, sink.y) for sink in sinks if sink not in off]
        fix.estimates.append(star_estimate(net, (info["driver"], float(info["driver_x"]), float(info["driver_y"])),
                                           kept + [(f"{name}/A", *centre)], context.grid))
        return fix

    def swap(self, instance: str, item: dict, view: str) -> Fix:
        """Moves the path's signal to a commutative input that the tables show as
        faster, when the signal that comes off that input arrives early enough to
        take the slower one. Each instance is swapped at most once in a run, so a
        kept swap is never swapped back."""
        context = self.context
        if instance in self.swapped or ("swap", instance) in self.tried:
            raise PlanError("not_converged", f"{instance} was swapped or tried")
        self.tried.add(("swap", instance))
        cell = self.library.liberty_cell(item["master"], context.slow_corner)
        entry = item["entry"]["pin"].rsplit("/", 1)[1]
        output = item["pin"].rsplit("/", 1)[1]
        partners = commutative_pins(cell).get(entry, [])
        if not partners:
            raise PlanError("not_converged", f"{instance} has no input to swap with {entry}")
        pins = context.pool.servers[context.first_view].query("isonzo::inst_pins", instance)
        nets = {pin["pin"]: pin["net"] for pin in pins}
        candidates = [pin for pin in partners if nets.get(pin) and nets.get(pin) != nets.get(entry)
                      and not context.is_dont_touch_net(nets[pin])]
        if not candidates or not nets.get(entry) or context.is_dont_touch_net(nets[entry]):
            raise PlanError("not_converged", f"{instance} has no other net to swap {entry} with")
        server = context.pool.servers[view]
        names = [sta_name(f"{instance}/{pin}") for pin in [entry] + candidates]
        slacks = server.query("isonzo::pins_slack", names)
        load = server.query("isonzo::total_loads", [item["net"]]).get(item["net"]) if item["net"] else None
        if load is None or slacks.get(names[0]) is None or slacks[names[0]]["setup"] is None:
            raise PlanError("not_converged", f"no slack or load at {instance}")
        on_path = float(slacks[names[0]]["setup"])
        delay_on_path = arc_delay(cell, output, entry, float(load))
        best = None
        for pin, name in zip(candidates, names[1:]):
            found = slacks.get(name)
            delay = arc_delay(cell, output, pin, float(load))
            if found is None or found["setup"] is None or delay is None or delay_on_path is None:
                continue
            gain = swap_gain(on_path, float(found["setup"]), delay_on_path, delay)
            if gain > SWAP_GAIN_NS and (best is None or gain > best[0]):
                best = (gain, pin)
        if best is None:
            raise PlanError("not_converged", f"no swap of {instance}/{entry} gains on the path")
        gain, pin = best
        fix = Fix(kind="setup", target=item["net"], note=f"{instance} {entry} and {pin} swapped ({gain * 1000:.0f} ps)")
        fix.lines.append(swap_pins_line(instance, entry, pin))
        fix.nets += [nets[entry], nets[pin]]
        fix.target_instance = instance
        return fix

    def rebuffer(self, item: dict, rank: int = 0) -> Fix:
        """A buffer beside a path driver that takes over its whole net, for a driver
        that is slow at its load and has no faster variant (XOR and XNOR cells come
        in one size). rank picks the buffer by its promised gain, best first."""
        context = self.context
        net = item["net"]
        if net in self.rebuffered:
            raise PlanError("not_converged", f"{net} was buffered in a kept move")
        corner = context.slow_corner
        view = context.electrical.net_view(net, periods=False)
        info = view.any
        if info["dont_touch"] or info["clock"] or not info["driver_master"]:
            raise PlanError("dont_touch", f"{net} is dont_touch, a clock net or driven by a port")
        sinks = context.electrical.sinks(view)
        if not sinks or any(sink.dont_touch or "/" not in sink.name for sink in sinks):
            raise PlanError("not_converged", f"{net} has dont_touch or port loads")
        master = info["driver_master"]
        pin = info["driver"].rsplit("/", 1)[1]
        load = info.get("total_capacitance")
        if load is None:
            raise PlanError("not_converged", f"no load on {net}")
        load = float(load)

        def cost(name, output, at):
            delay = self.library.stage_delay(name, output, at, corner)
            slew = self.library.stage_delay(name, output, at, corner, TRANSITION_TABLES)
            return None if delay is None or slew is None else delay + SLEW_WEIGHT * slew

        now = cost(master, pin, load)
        if now is None:
            raise PlanError("not_converged", f"no tables for {master}")
        ranked = []
        for name in self.config.cells.buffers:
            if not self.library.usable(name):
                continue
            cell = self.library.liberty_cell(name, corner)
            if cell is None or len(cell.inputs) != 1 or len(cell.outputs) != 1:
                continue
            models = self.library.model(name)
            if any(load >= models[other].max_cap for other in context.corners):
                continue
            front = cost(master, pin, cell.inputs[0].input_cap)
            back = cost(name, cell.outputs[0].name, load)
            if front is None or back is None:
                continue
            gain = now - front - back + SLEW_WEIGHT * self.library.stage_delay(master, pin, cell.inputs[0].input_cap,
                                                                                corner, TRANSITION_TABLES)
            if gain > REBUFFER_GAIN_NS:
                ranked.append((gain, name))
        ranked.sort(key=lambda choice: (-choice[0], choice[1]))
        if len(ranked) <= rank:
            raise PlanError("not_converged", f"no buffer speeds up {info['driver']} on {net}")
        gain, chosen = ranked[rank]
        width = self.library.width(chosen)
        height = self.library.height(chosen)
        x, y = float(info["driver_x"]), float(info["driver_y"])
        site = context.floor.find_site(x, y - height / 2, width)
        if site is None:
            raise NoRoom("no_room", f"no free site near ({x:.1f}, {y:.1f})")
        x0, y0, orient = site
        name = context.new_name()
        output = context.new_net_name(name)
        context.floor.reserve(name, x0, y0, width)
        fix = Fix(kind="setup", target=net, note=f"{chosen} behind {info['driver']} ({gain * 1000:.0f} ps)")
        fix.rebuffered_net = net
        fix.reserved.append(name)
        fix.lines.append(remove_fill_line(x0, y0, x0 + width, y0 + height))
        fix.lines.append(insert_cell_line(name, chosen, net, output, x0, y0, orient, [sink.name for sink in sinks]))
        fix.area = self.library.area(chosen)
        fix.added = 1
        fix.cells.append((name, chosen))
        fix.nets += [net, output]
        centre = (x0 + width / 2, y0 + height / 2)
        # the loads keep the detour that the extraction found on the net
        wires = {context.view_corner[view_name]: found.get("wire_capacitance")
                 for view_name, found in view.infos.items()}
        points = [centre] + [(sink.x, sink.y) for sink in sinks]
        estimate = star_estimate(output, (f"{name}/{self.library.liberty_cell(chosen, corner).outputs[0].name}",
                                          *centre), [(sink.name, sink.x, sink.y) for sink in sinks], context.grid)
        fix.estimates.append(scaled(estimate, detour(context, wires, points)))
        fix.estimates.append(star_estimate(net, (info["driver"], x, y),
                                           [(f"{name}/{self.library.liberty_cell(chosen, corner).inputs[0].name}",
                                             *centre)], context.grid))
        return fix

    def downsizes(self, net: str, on_path: str):
        """Smaller variants of the loads that hang off a critical net with slack to
        spare, largest saving first. Each is a move of its own."""
        context = self.context
        try:
            view = context.electrical.net_view(net, periods=False)
        except CommandError:
            return
        info = view.any
        if info["dont_touch"] or info["clock"]:
            return
        corner = context.slow_corner
        choices = []
        for sink in context.electrical.sinks(view):
            if sink.name == on_path or sink.dont_touch or sink.slack is None or sink.slack < DOWNSIZE_SLACK:
                continue
            instance, pin = sink.name.rsplit("/", 1)
            if context.is_dont_touch_instance(instance) or self.direction.get(instance, -1) > 0:
                continue
            place = context.instance(instance)
            if place is None:
                continue
            master = place["master"]
            variants = self.library.variants(master)
            if master not in variants or variants.index(master) == 0:
                continue
            cell = self.library.liberty_cell(master, corner)
            if cell is None or pin not in cell.pins:
                continue
            now = cell.pins[pin].input_cap
            for smaller in reversed(variants[:variants.index(master)]):
                other = self.library.liberty_cell(smaller, corner)
                if other is None or pin not in other.pins or not self.library.usable(smaller):
                    continue
                saving = now - other.pins[pin].input_cap
                if saving >= DOWNSIZE_CAP_PF:
                    choices.append((saving, instance, master, smaller))
                break
        for saving, instance, master, smaller in sorted(choices, key=lambda item: (-item[0], item[1])):
            if (instance, smaller) in self.tried:
                continue
            self.tried.add((instance, smaller))
            yield lambda instance=instance, master=master, smaller=smaller: self.downsize(net, instance, master,
                                                                                         smaller)

    def downsize(self, net: str, instance: str, master: str, smaller: str) -> Fix:
        place = self.context.instance(instance)
        if place is None or place["master"] != master:
            raise PlanError("not_converged", f"{instance} is no longer {master}")
        if self.direction.get(instance, -1) > 0:
            raise PlanError("not_converged", f"{instance} was made larger in a kept move")
        fix = self.context.electrical.resize_fix(net, instance, master, smaller, [], "setup")
        fix.note += " (off-path load)"
        return fix

    def keep(self, fix: Fix):
        for instance, master in fix.cells:
            if fix.resized and fix.area:
                self.direction[instance] = 1 if fix.area > 0 else -1
            self.kept[instance] = master
        if fix.lines and fix.lines[0].startswith("isonzo::swap_pins "):
            self.swapped.add(fix.target_instance)
        if getattr(fix, "rebuffered_net", None):
            self.rebuffered.add(fix.rebuffered_net)


# Critical trees

def slew_sensitivity(cell, pin: str, loads: dict[str, float], slew: float) -> float:
    """The slope of the worst delay from pin through the cell over its input slew, between half the stock slew
    and the stock slew, at each output's load (ns of delay per ns of slew, never below zero)."""
    if cell is None or slew <= 0:
        return 0.0
    worst = 0.0
    for output in cell.outputs:
        load = loads.get(output.name)
        if load is None:
            continue
        high = arc_delay(cell, output.name, pin, load, slew)
        low = arc_delay(cell, output.name, pin, load, slew / 2)
        if high is not None and low is not None:
            worst = max(worst, (high - low) / (slew / 2))
    return worst


@dataclass
class CriticalRecord:
    step: str
    root: str | None
    root_net: str
    leaves: int
    critical_leaves: int = 0
    stock_cells: int = 0
    stock_depth: int = 0
    cells: int | None = None
    depth: int | None = None
    driver_master: str | None = None
    slack_before: float | None = None
    slack_after: float | None = None
    expected_gain: float | None = None
    rerouted_nets: int | None = None
    outcome: str = "refused"
    rule: str | None = None
    view: str | None = None
    figure: str | None = None
    round: int | None = None
    # for isonzo plan only
    removed: int | None = None
    kept_cells: int | None = None
    arrival_before: float | None = None
    arrival_after: float | None = None

    def line(self) -> dict:
        fields = asdict(self)
        for name in ("removed", "kept_cells", "arrival_before", "arrival_after", "round"):
            fields.pop(name)
        return fields


@dataclass
class CriticalDesign:
    """One candidate as planned: the tree, its split, the planner's loads and driver, and the plan."""
    tree: object
    split: critical.Split
    leaves: list
    driver: critical.Driver
    master: str
    views: dict
    view: str
    result: object
    stage_delay: float
    wns: float
    critical_leaves: int


class CriticalStep:
    """Critical buffer trees rebuilt for delay. The setup step tries every candidate before any other move, and
    the electrical step a candidate that carries an electrical miss."""

    def __init__(self, run):
        self.run = run
        self.context = run.context
        self.config = run.config
        self.library = self.context.library
        self.electrical = self.context.electrical
        self.paths: list[tuple[str, float, list[str]]] | None = None
        # the nets that the last kept rebuild removed
        self.gone: set[str] = set()
        self.records = getattr(run, "critical_records", None)
        if self.records is None:
            self.records = run.critical_records = []
        # roots tried this round, so that a tree is tried once
        tried = getattr(run, "critical_tried", None)
        if tried is None or tried[0] != self.context.round:
            run.critical_tried = (self.context.round, set())
        self.tried = run.critical_tried[1]

    # candidates

    def worst_paths(self) -> list[tuple[str, float, list[str]]]:
        """(view, slack, pins) of the worst path of each of the setup repair's endpoints in every slow view."""
        if self.paths is None:
            self.paths = []
            for view in self.context.slow_views:
                server = self.context.pool.servers[view]
                for endpoint in server.query("isonzo::failing", "max", 0.0)[:ENDPOINTS_PER_VIEW]:
                    path = server.query("isonzo::worst_path", endpoint["pin"], "max")
                    if path:
                        self.paths.append((view, float(path["slack"]), [item["pin"] for item in path["pins"]]))
        return self.paths

    def asking(self, tree) -> tuple[str, float] | None:
        """The slow view and slack of the worst path that holds the tree's root."""
        root = sta_name(tree.root_driver or "")
        found = [(slack, view) for view, slack, pins in self.worst_paths() if root in {sta_name(pin) for pin in pins}]
        if not found:
            return None
        slack, view = min(found)
        return view, slack

    def candidates(self, trees: dict) -> list:
        paths = [pins for _, _, pins in self.worst_paths()]
        found = [tree for tree in trees.values() if tree.root_net not in self.tried
                 and critical.candidate(tree, paths, self.config.trees.min_leaves)]
        return sorted(found, key=lambda tree: (self.asking(tree)[1], tree.root_net))

    # planning

    def stage_delay(self) -> float:
        buffers = self.library.models(self.config.cells.buffers)
        if not buffers:
            raise PlanError("not_converged", "no usable buffer master")
        return buffers[min(2, len(buffers) - 1)][self.context.slow_corner].delay_at(0.05)

    def design(self, tree, asking: str) -> CriticalDesign:
        """The candidate's loads, driver and plan, or a design whose result is a Refusal. Raises PlanError where
        the tree cannot be read."""
        context = self.context
        electrical = self.electrical
        corner = context.slow_corner
        views = electrical.net_views(tree.nets())
        top = views[tree.root_net]
        if top.any["dont_touch"]:
            raise PlanError("dont_touch", f"net {tree.root_net} is dont_touch")
        sinks = {}
        macros = set()
        for name, view in views.items():
            for sink in electrical.sinks(view):
                sinks[sink.name] = sink
            macros.update(item["name"] for info in view.infos.values() for item in info["sinks"] if item.get("macro"))
        leaves = tree.all_leaves()
        missing = [pin for pin in leaves if pin not in sinks]
        if missing:
            raise PlanError("not_converged", f"no timing data for the leaf {missing[0]}")
        held = {pin for pin in leaves if sinks[pin].dont_touch or pin in macros}
        bounds = electrical.bounds(top)
        critical_pins = {sink.name for sink in criticality.split(
            [sinks[pin] for pin in leaves], electrical.margin(len(leaves), bounds))[0]}
        part = critical.split(tree, critical_pins, held)
        stage = self.stage_delay()
        wns = min(self.run.state[view].summary["setup_wns"] for view in context.slow_views)

        # each load's figures from the slow view where its slack is lowest, referred to the launch in the
        # asking view, so that one launch time serves every load
        driver_sink, models, master = electrical.driver(top)
        names = list(dict.fromkeys(part.loads + part.fixed))
        timing = {view: context.pool.servers[view].query("isonzo::pins_timing",
                                                         [sta_name(name) for name in names + [driver_sink.name]])
                  for view in context.slow_views}
        launch = {}
        for view in context.slow_views:
            found = timing[view].get(sta_name(driver_sink.name))
            load = top.infos[view].get("total_capacitance")
            if found is None or found.get("arrival") is None or load is None or corner not in models:
                continue
            launch[view] = float(found["arrival"]) - models[corner].delay_at(float(load))
        if asking not in launch:
            raise PlanError("not_converged", f"no arrival at the root driver {driver_sink.name} in {asking}")
        outputs = self.output_loads([name for name in names if "/" in name])
        loads = []
        for name in names:
            sink = sinks.get(name)
            if sink is None:
                raise PlanError("not_converged", f"no net data for the load {name}")
            figures = [(float(timing[view][sta_name(name)]["slack"]), view) for view in launch
                       if timing[view].get(sta_name(name)) and timing[view][sta_name(name)].get("slack") is not None
                       and timing[view][sta_name(name)].get("arrival") is not None]
            if not figures:
                raise PlanError("not_converged", f"no setup timing at the load {name}")
            slack, view = min(figures)
            item = timing[view][sta_name(name)]
            arrival = float(item["arrival"]) - launch[view] + launch[asking]
            slew = float(item["slew"]) if item.get("slew") is not None else 0.0
            polarity = tree.polarity(name) if tree.net_of(name) is not None else \
                tree.parity(tree.cells[name.rsplit("/", 1)[0]].input_net)
            instance, pin = name.rsplit("/", 1) if "/" in name else (None, None)
            master_name = context.instance(instance)["master"] if instance else None
            cell = self.library.liberty_cell(master_name, corner) if master_name else None
            sensitivity = slew_sensitivity(cell, pin, outputs.get(instance, {}), slew) if cell else 0.0
            loads.append(critical.Leaf(
                name=name, x=sink.x, y=sink.y, cap=dict(sink.cap), max_slew=dict(sink.max_slew), slack=slack,
                required=arrival + slack, polarity=polarity, dont_touch=name in part.fixed, period=sink.period,
                arrival=arrival, slew=slew, critical=name in critical_pins, sensitivity=sensitivity))

        sizes = [models]
        instance = driver_sink.name.rsplit("/", 1)[0] if "/" in driver_sink.name else None
        if instance and master and not context.is_dont_touch_instance(instance) \
                and not self.library.masters.get(master, {}).get("block"):
            pin = driver_sink.name.rsplit("/", 1)[1]
            variants = self.library.variants(master)
            for name in variants[variants.index(master) + 1:] if master in variants else []:
                found = self.library.driver_model(name, pin)
                if found:
                    sizes.append({c: _limited(model, top, c, context) for c, model in found.items()})
        driver = critical.Driver(driver_sink.name, driver_sink.x, driver_sink.y, launch[asking], sizes)
        # the stock tree timed with the planner's models, so that plan and stock tree are compared alike
        cells = {name: self.library.model(cell.master) for name, cell in tree.cells.items()}
        stock = critical.stock_timing(tree, driver, cells, sinks, context.wire, corner)
        for leaf in loads:
            if leaf.name in stock:
                leaf.model_arrival, leaf.model_slew = stock[leaf.name]
        buffers = self.library.models(self.config.cells.buffers)
        inverters = self.library.models(self.config.cells.inverters)
        try:
            result = critical.plan_critical(driver, loads, buffers, inverters or None, context.wire, bounds, stage,
                                            wns, corner, context.floor, context.grid,
                                            prefix=f"isonzo_{context.round}", net=tree.root_net,
                                            first=context.next_index)
        except ValueError as error:
            raise PlanError("not_converged", f"critical tree of {tree.root_net}: {error}") from None
        return CriticalDesign(tree, part, loads, driver, master, views, asking, result, stage, wns,
                              len(critical_pins - held))

    def output_loads(self, pins: list[str]) -> dict[str, dict[str, float]]:
        """Instance -> output pin -> load (pF) in the first slow view, for the cells of the given input pins."""
        context = self.context
        server = context.pool.servers[context.slow_views[0]]
        nets = {}
        for pin in pins:
            instance = pin.rsplit("/", 1)[0]
            if instance in nets:
                continue
            nets[instance] = {item["pin"]: item["net"]
                              for item in server.query("isonzo::inst_pins", instance)
                              if item["direction"] == "OUTPUT" and item["net"]}
        names = sorted({net for outputs in nets.values() for net in outputs.values()})
        totals = server.query("isonzo::total_loads", [sta_name(name) for name in names]) if names else {}
        return {instance: {pin: float(totals[sta_name(net)]) for pin, net in outputs.items()
                           if totals.get(sta_name(net)) is not None}
                for instance, outputs in nets.items()}

    def record(self, design: CriticalDesign | None, tree, step: str) -> CriticalRecord:
        record = CriticalRecord(step=step, root=tree.root_driver, root_net=tree.root_net, leaves=tree.leaf_count(),
                                stock_cells=len(tree.cells), stock_depth=tree.depth(), round=self.context.round)
        if design is None:
            return record
        record.critical_leaves = design.critical_leaves
        record.removed = len(design.split.removed)
        kept = set(design.split.branches) | set(design.split.pinned)
        record.kept_cells = sum(1 + len(tree.subtree(tree.cells[cell].output_net).cells)
                                for cell in design.split.branches) + len(design.split.pinned)
        result = design.result
        critical_loads = [leaf for leaf in design.leaves if leaf.critical]
        if critical_loads:
            worst = min(critical_loads, key=lambda leaf: (critical.stock_slack(leaf), leaf.name))
            record.slack_before = round(critical.stock_slack(worst), 4)
            record.arrival_before = round(worst.arrival, 4)
        if isinstance(result, critical.Refusal):
            record.rule, record.figure = result.rule, result.detail
            return record
        plan = result.plan
        record.cells = len(plan.cells)
        below = {}
        for cell in kept:
            below[cell] = 1 + tree.depth(tree.cells[cell].output_net)
        record.depth = max([result.depth.get(load, 0) + below.get(load.rsplit("/", 1)[0], 0)
                            for load in result.depth], default=0)
        record.driver_master = result.driver_master
        record.slack_after = round(result.slack_after, 4)
        record.expected_gain = round(result.gain, 4)
        if critical_loads:
            record.arrival_after = round(result.arrival[worst.name], 4)
        record.rerouted_nets = 1 + len({tree.cells[cell].output_net for cell in design.split.pinned}) \
            + len(plan.cells)
        return record

    # the transaction

    def fix(self, design: CriticalDesign, targets=()) -> Fix:
        context = self.context
        electrical = self.electrical
        tree = design.tree
        plan = design.result.plan
        part = design.split
        net = tree.root_net
        fix = Fix(kind="setup", target=net, violations=list(targets),
                  note=f"critical tree of {net}: {len(part.removed)} tree cells out, {len(plan.cells)} in")
        for cell in plan.cells:
            try:
                context.floor.reserve(cell.name, cell.x, cell.y, self.library.width(cell.master))
            except ValueError as error:
                electrical.release(fix)
                raise NoRoom("no_room", f"critical tree of {net}: {error}") from None
            fix.reserved.append(cell.name)
        numbers = [int(cell.name.rsplit("_", 1)[1]) for cell in plan.cells]
        context.next_index = max([context.next_index] + [number + 1 for number in numbers])

        if design.result.driver_master != design.master:
            instance = tree.root_driver.rsplit("/", 1)[0]
            try:
                grown = electrical.resize_fix(net, instance, design.master, design.result.driver_master, [], "setup")
            except PlanError:
                electrical.release(fix)
                raise
            fix.lines += grown.lines
            fix.reserved += grown.reserved
            fix.area += grown.area
            fix.resized += grown.resized
            fix.cells += grown.cells
            fix.nets += grown.nets
            fix.restore += grown.restore
            fix.estimates += [estimate for estimate in grown.estimates if sta_name(estimate.net) != sta_name(net)]

        gone = set(part.removed)
        for name in part.removed:
            cell = tree.cells[name]
            fix.lines.append(remove_cell_line(name))
            fix.area -= self.library.area(cell.master)
            fix.removed += 1
            fix.nets.append(cell.output_net)

        def landing(load):
            home = tree.net_of(load)
            if home is None:
                home = tree.cells[load.rsplit("/", 1)[0]].input_net
            while home in tree.driven_by and tree.driven_by[home] in gone:
                home = tree.cells[tree.driven_by[home]].input_net
            return home

        away = [load for load in part.loads if landing(load) != net]
        if away:
            fix.lines.append(move_loads_line(net, away))
        reserved = list(fix.reserved)
        plan_cells(fix, plan, net, self.library)
        fix.reserved = reserved

        # the nets of pinned cells keep their driver and what stays on them
        taken = set(part.loads) | gone
        for cell in part.pinned:
            name = tree.cells[cell].output_net
            view = design.views[name]
            driver, _, _ = electrical.driver(view)
            original = electrical.sinks(view)
            stay = [sink for sink in original if sink.name not in taken and sink.name.rsplit("/", 1)[0] not in gone]
            if stay:
                estimate = star_estimate(name, (driver.name, driver.x, driver.y),
                                         [(sink.name, sink.x, sink.y) for sink in stay], context.grid)
                fix.estimates.append(scaled(estimate, electrical.detour(view, driver, original)))
            fix.nets.append(name)

        record = self.record(design, tree, "")
        fix.tree = TreeRecord(net=net, sinks=len(part.loads), buffers=len(plan.cells), lower_bound=plan.lower_bound,
                              depth=plan.depth, root=tree.root_driver, root_net=net, leaves=tree.leaf_count(),
                              stock_cells=len(tree.cells), depth_before=tree.depth(),
                              cells_after=len(tree.cells) - fix.removed + fix.added, depth_after=record.depth,
                              rerouted_nets=record.rerouted_nets, kept="critical", round=context.round)
        return fix

    def attempt(self, tree, step: str, targets=()) -> bool:
        """Plans and tries the rebuild of one candidate; True when it was kept."""
        run = self.run
        self.tried.add(tree.root_net)
        found = self.asking(tree)
        view = found[0] if found else self.context.slow_views[0]
        design = None
        try:
            design = self.design(tree, view)
        except PlanError as error:
            record = self.record(None, tree, step)
            record.rule, record.figure = error.reason, error.detail
            return self.finish(record, tree)
        except CommandError as error:
            record = self.record(None, tree, step)
            record.rule, record.figure = "not_converged", str(error).splitlines()[0]
            return self.finish(record, tree)
        record = self.record(design, tree, step)
        if isinstance(design.result, critical.Refusal):
            return self.finish(record, tree)
        cap = max(0, self.config.trees.reroute_cap - getattr(run, "tree_reroutes", 0))
        if record.rerouted_nets > cap:
            record.rule, record.figure = "reroute_cap", f"{record.rerouted_nets} rerouted nets, {cap} left this round"
            return self.finish(record, tree)
        try:
            fix = self.fix(design, targets)
        except PlanError as error:
            record.rule, record.figure = error.reason, error.detail
            return self.finish(record, tree)
        fix.replan = lambda: self.fix(self.design(tree, view), targets)
        if fix.area > run.room_left():
            self.electrical.release(fix)
            record.rule, record.figure = "area_budget", f"needs {fix.area:.1f} um2, {run.room_left():.1f} um2 left"
            return self.finish(record, tree)
        ok, why = run.attempt([fix], "critical", view)
        if ok:
            record.outcome = "kept"
            self.gone = {tree.cells[cell].output_net for cell in design.split.removed}
        else:
            self.electrical.release(fix)
            record.outcome = "undone"
            first = why.split("; ")[0]
            found = decisions.problem(first)[0] if first else {"kind": "other", "view": None}
            record.rule = "crowded_channel" if first.startswith("crowded_channel") else found["kind"]
            record.view, record.figure = found.get("view"), first
        return self.finish(record, tree)

    def finish(self, record: CriticalRecord, tree) -> bool:
        record.step = record.step or "setup"
        self.records.append(record)
        self.run.write_decision("critical-tree", record.line())
        print(f"isonzo: round {self.context.round}: critical tree {tree.root_net}: {record.outcome}"
             + (f" ({record.rule}: {record.figure})" if record.outcome != "kept" else
                f", expected gain {record.expected_gain} ns"), file=sys.stderr, flush=True)
        return record.outcome == "kept"

    def setup(self) -> None:
        """Every candidate, worst first, before any other setup move of the round."""
        trees = self.electrical.read_forest()
        for tree in self.candidates(trees):
            self.attempt(tree, "setup")
