"""Setup repair on the worst slow-view endpoints: upsizing path cells, swapping
commutative inputs, taking out path buffers, downsizing and isolating off-path loads."""

from __future__ import annotations

import itertools
import re

import numpy as np

from .changes import insert_cell_line, remove_cell_line, remove_fill_line, swap_pins_line, tcl_word
from .electrical import Fix, detour, scaled, sta_name, star_estimate
from .liberty import DELAY_TABLES, REFERENCE_SLEW_NS, TRANSITION_TABLES, _interpolate
from .model import NoRoom, PlanError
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
