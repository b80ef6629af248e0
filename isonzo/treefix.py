"""Electrical repair of nets in large buffer trees: a subtree's rebuild against the local fixes of its nets."""

from __future__ import annotations

import math

from . import critical, forest
from .electrical import Fix
from .model import PlanError
from .report import TreeRecord
from .server import CommandError
from .setupfix import CriticalStep


class TreeStep:
    """The buffer-tree candidates of one electrical pass. A tree is read again once a kept fix has changed one
    of its nets."""

    def __init__(self, run, targets: dict[str, list[dict]]):
        self.run = run
        self.repair = run.electrical
        self.config = run.config
        self.targets = targets
        self.violating = {net for net, records in targets.items() if any(not record.get("near") for record in records)}
        self.read_at = None
        self.critical = None

    def _fresh(self, net: str):
        """The tree of net, read again where a fix kept since the last reading changed it."""
        if self.read_at is None:
            self.repair.read_forest()
            self.read_at = set(self.run.kept_db_nets)
        root = self.repair.root_of.get(net)
        if root is None:
            return None
        tree = self.repair.trees[root]
        changed = self.run.kept_db_nets - self.read_at
        if changed and changed & set(tree.nets()):
            self.repair.read_forest()
            self.read_at = set(self.run.kept_db_nets)
            root = self.repair.root_of.get(net)
            return self.repair.trees[root] if root is not None else None
        return tree

    def candidate(self, net: str):
        if net not in self.violating:
            return None
        tree = self._fresh(net)
        if tree is None or tree.leaf_count() < self.config.trees.min_leaves:
            return None
        return tree

    def cap(self) -> int:
        return max(0, self.config.trees.reroute_cap - self.run.tree_reroutes)

    def take(self, net: str, settled: set, pending: list) -> bool:
        """Handles every violating net of net's tree when that tree is a candidate. The cheaper of the rebuild
        and the local fixes is tried first, the other as the fallback. Returns False for a net that is not in
        a candidate tree."""
        tree = self.candidate(net)
        if tree is None:
            return False
        if self.critical_first(tree):
            # the removed cells' nets are gone, and what is left of the tree is read again
            gone = self.critical.gone
            settled.update(gone)
            if net in gone:
                return True
            tree = self.candidate(net)
            if tree is None:
                return False
        run = self.run
        repair = self.repair
        violating = [name for name in tree.nets() if name in self.violating and name not in settled]
        settled.update(violating)
        whole = run.context.round == 1
        fanout = repair.fanout_limit(None)

        local_fixes: dict[str, tuple[Fix, list] | None] = {}

        def local(nets):
            rerouted = cells = 0
            for name in nets:
                if name not in local_fixes:
                    local_fixes[name] = self.plan_local(name)
                found = local_fixes[name]
                if found is None:
                    return forest.NO_LOCAL_FIX
                fix = found[0]
                rerouted += len(set(fix.nets))
                cells += fix.added - fix.removed
            return forest.Price(rerouted, cells)

        feasible: list[forest.Rebuild] = []
        refusals = {}

        def rebuild(name):
            # the new nets alone would pass the cap
            leaves = tree.leaf_count(name)
            if 1 + max(0, math.ceil((leaves - fanout) / max(1, fanout - 1))) > self.cap():
                return None
            try:
                planned = repair.plan_rebuild(tree, name)
            except (PlanError, CommandError) as error:
                refusals[name] = str(error).splitlines()[0]
                return None
            # A rebuild meets the bounds only where it replans: a violating net of a kept cell stays as it is.
            left = forest.left_violating(planned, self.violating)
            if left:
                refusals[name] = f"leaves the violating net {left[0]} of a kept cell"
                return None
            if not planned.removed and not planned.plan.cells and not planned.moved:
                refusals[name] = "the plan changes nothing"
                return None
            feasible.append(planned)
            return planned

        chosen = forest.choose(tree, violating, rebuild, local, self.cap(), whole)
        if chosen is None:
            fallback = self.smallest(tree, feasible, whole)
            self.log(tree, f"local fixes first for {len(violating)} violating nets"
                     + (f"; rebuild under {fallback.subtree.root_net} as the fallback" if fallback else "")
                     + (f"; refused: {'; '.join(f'{k}: {v}' for k, v in sorted(refusals.items())[:3])}"
                        if refusals else ""))
            for name in violating:
                found = local_fixes.get(name, "unplanned")
                if found == "unplanned":
                    found = self.plan_local(name)
                rest = []
                if fallback is not None and name in set(fallback.subtree.nets()):
                    rest.append(lambda subtree=fallback.subtree.root_net: self.fallback_fix(subtree))
                if found is None:
                    if rest:
                        pending_fix = self.try_first(name, rest)
                        if pending_fix is not None:
                            pending.append(pending_fix)
                    continue
                fix, others = found
                self.mark_local(fix, tree)
                pending.append((fix, rest + others))
            return True

        for found in local_fixes.values():
            if found is not None:
                repair.release(found[0])
        inside = set(chosen.subtree.nets())
        covered = [name for name in violating if name in inside]
        self.log(tree, f"rebuild under {chosen.subtree.root_net} first ({chosen.price.rerouted} rerouted nets, "
                       f"{chosen.price.cells:+d} cells), local fixes as the fallback")
        kept = False
        try:
            fix = repair.rebuild_fix(chosen, tree, [(record["kind"], record["pin"]) for name in covered
                                                    for record in self.targets[name]])
        except PlanError as error:
            self.log(tree, f"rebuild under {chosen.subtree.root_net} not placed: {error}")
        else:
            if fix.area > run.room_left():
                repair.release(fix)
                self.log(tree, f"rebuild under {chosen.subtree.root_net} needs {fix.area:.1f} um2, "
                               f"{run.room_left():.1f} um2 left")
            else:
                kept, why = run.attempt([fix], "electrical")
                if kept:
                    for name in covered:
                        run.reasons.pop(("net", name), None)
                else:
                    repair.release(fix)
        for name in violating:
            if kept and name in inside:
                continue
            found = self.plan_local(name)
            if found is not None:
                fix, others = found
                self.mark_local(fix, tree)
                pending.append((fix, others))
        return True

    def critical_first(self, tree) -> bool:
        """Tries a critical tree's rebuild before any electrical fix of its nets; True when it was kept."""
        run = self.run
        if getattr(run, "last_round", False) or not hasattr(run, "setup"):
            return False
        if self.critical is None:
            self.critical = CriticalStep(run)
        paths = [pins for _, _, pins in self.critical.worst_paths()]
        if tree.root_net in self.critical.tried \
                or not critical.candidate(tree, paths, self.config.trees.min_leaves):
            return False
        targets = [(record["kind"], record["pin"]) for name in tree.nets() for record in self.targets.get(name, [])]
        return self.critical.attempt(tree, "electrical", targets)

    def plan_local(self, net: str):
        """The first local alternative of net that plans, with the others, or None."""
        run = self.run
        try:
            choices = self.repair.alternatives(net, self.targets[net])
        except PlanError as error:
            run.remember(("net", net), error.reason, error.detail)
            return None
        except CommandError as error:
            run.remember(("net", net), "not_converged", str(error).splitlines()[0])
            return None
        fix, rest = run.first_fix(net, choices)
        return (fix, rest) if fix is not None else None

    def try_first(self, net, choices):
        fix, rest = self.run.first_fix(net, choices)
        return (fix, rest) if fix is not None else None

    def fallback_fix(self, subtree_net: str) -> Fix:
        """The rebuild of the subtree at subtree_net, planned again on the design as it now stands."""
        tree = self._fresh(subtree_net)
        if tree is None:
            raise PlanError("not_converged", f"{subtree_net} is no longer in a buffer tree")
        # Cells of a rebuild are the tool's own and end the walk, so a rebuilt tree is not read as one again.
        if any(fix.tree is not None and fix.tree.kept == "rebuild" and fix.tree.root_net == tree.root_net
               for fix in self.run.round_fixes):
            raise PlanError("not_converged", f"the tree of {tree.root_net} was rebuilt in this round already")
        planned = self.repair.plan_rebuild(tree, subtree_net)
        if planned.price.rerouted > self.cap():
            raise PlanError("not_converged", f"the rebuild under {subtree_net} would reroute "
                                             f"{planned.price.rerouted} nets, {self.cap()} are left this round")
        members = set(planned.subtree.nets())
        targets = [(record["kind"], record["pin"]) for name in sorted(self.violating & members)
                   for record in self.targets.get(name, [])]
        return self.repair.rebuild_fix(planned, tree, targets)

    @staticmethod
    def smallest(tree, feasible: list[forest.Rebuild], whole: bool):
        usable = [item for item in feasible if whole or item.subtree.root_net != tree.root_net]
        if not usable:
            return None
        return min(usable, key=lambda item: (item.subtree.leaf_count(), item.subtree.root_net))

    def mark_local(self, fix: Fix, tree) -> None:
        record = fix.tree or TreeRecord(net=fix.target, sinks=0, buffers=fix.added, lower_bound=0, depth=0)
        record.root, record.root_net = tree.root_driver, tree.root_net
        record.leaves, record.stock_cells, record.depth_before = tree.leaf_count(), len(tree.cells), tree.depth()
        record.cells_after = len(tree.cells) + fix.added - fix.removed
        record.rerouted_nets = len(set(fix.nets))
        record.kept, record.round = "local", self.run.context.round
        fix.tree = record

    def log(self, tree, text: str) -> None:
        with open(self.run.out / f"round{self.run.context.round}" / "decisions.log", "a") as stream:
            stream.write(f"tree {tree.root_net} ({tree.leaf_count()} leaves, {len(tree.cells)} stock cells): "
                         f"{text}\n")
