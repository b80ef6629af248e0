"""Setup repair on the worst slow-view endpoints: upsizing path cells, taking out
path buffers and isolating off-path loads."""

from __future__ import annotations

import numpy as np

from .changes import insert_cell_line, remove_cell_line, remove_fill_line
from .electrical import Fix, detour, scaled, star_estimate
from .liberty import TRANSITION_TABLES
from .model import NoRoom, PlanError

ENDPOINTS_PER_VIEW = 100
# loads off the path are moved behind a buffer only with this much setup slack to spare (ns)
ISOLATION_SLACK = 0.3
# A faster output edge speeds the stages behind it too. The share of the output slew that is counted with
# the stage delay stands for that, and a move that the tables show a little slower is still tried, because
# the timer judges it in the end.
SLEW_WEIGHT = 0.5
PREDICTED_LOSS_NS = 0.005


class SetupRepair:
    def __init__(self, context):
        self.context = context
        self.config = context.config
        self.library = context.library
        # instance -> master of every kept move; a kept move is never taken back
        self.kept: dict[str, str] = {}
        self.tried: set[tuple] = set()

    def endpoints(self, view: str) -> list[dict]:
        failing = self.context.pool.servers[view].query("isonzo::failing", "max", 0.0)
        return failing[:ENDPOINTS_PER_VIEW]

    def moves(self, view: str):
        """Candidate moves for the worst endpoints of a view, planned lazily so that
        each sees the moves kept before it. Cells and nets that lie on the paths of
        many failing endpoints come first, weighted by the endpoints' slack."""
        context = self.context
        server = context.pool.servers[view]
        cells: dict[str, float] = {}
        nets: dict[str, float] = {}
        where: dict[str, dict] = {}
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
                entry = pins[index - 1] if index >= 1 and pins[index - 1]["inst"] == item["inst"] else None
                upstream = pins[index - 2] if entry is not None and index >= 2 else None
                where[item["inst"]] = dict(item, entry=entry, upstream=upstream)
                if index + 1 < len(pins) and item["net"]:
                    key = (item["net"], item["pin"], pins[index + 1]["pin"])
                    nets[key] = nets.get(key, 0.0) + weight

        for instance in sorted(cells, key=lambda name: (-cells[name], name)):
            item = where[instance]
            if context.is_dont_touch_instance(instance) or self.library.masters.get(item["master"], {}).get("block"):
                continue
            cell = self.library.liberty_cell(item["master"])
            if cell is not None and cell.unate() == "buffer" and ("remove", instance) not in self.tried:
                self.tried.add(("remove", instance))
                yield lambda instance=instance, item=item: self.remove_buffer(instance, item)
            yield lambda instance=instance, item=item: self.upsize(instance, item)
        for key in sorted(nets, key=lambda key: (-nets[key], key)):
            net, driver_pin, on_path = key
            if ("isolate", net) in self.tried:
                continue
            self.tried.add(("isolate", net))
            yield lambda net=net, driver_pin=driver_pin, on_path=on_path: self.isolate(net, driver_pin, on_path)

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
        if (instance, bigger) in self.tried:
            raise PlanError("not_converged", f"{instance} to {bigger} was tried")
        self.tried.add((instance, bigger))
        fix = context.electrical.resize_fix(item["net"], instance, master, bigger, [], "setup")
        return fix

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
        view = context.electrical.net_view(net)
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

    def keep(self, fix: Fix):
        for instance, master in fix.cells:
            self.kept[instance] = master
