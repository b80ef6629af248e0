#!/usr/bin/env python3
"""Hold and setup conflicts between corners in a run, per mode, from its decisions logs and report.json."""
import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from isonzo import decisions  # noqa: E402

KINDS = [
    ("hold_undone_for_setup", "hold trials undone for slow-corner setup"),
    ("hold_passed_for_setup", "hold pins passed over for slow-corner setup room"),
    ("hold_upstream", "hold fixes kept upstream of a pin without setup room"),
    ("electrical_companions", "electrical fixes kept with companion delay cells"),
    ("setup_undone_for_hold", "setup moves undone for opening hold"),
    ("hold_setup_conflict", "hold_setup_conflict left in the report"),
]
# what the plain lines of a log without structured lines can give
OLD_FORMAT = {
    "hold_undone_for_setup": "first four problems of each undone trial only",
    "hold_passed_for_setup": None,
    "hold_upstream": None,
    "electrical_companions": "count and example, mode not logged",
    "setup_undone_for_hold": "first four problems of each undone trial only",
    "hold_setup_conflict": "from report.json, path not logged",
}


# A slow view whose TNS fell by no more than the default setup noise did not refuse a trial.
NOISE_NS = 0.005


class Tally:
    def __init__(self):
        self.counts = {key: {} for key, _ in KINDS}
        self.events = {key: 0 for key, _ in KINDS}
        self.examples = {key: None for key, _ in KINDS}
        self.unknown_mode = "mode not logged"

    def add(self, key, modes, example):
        for mode in sorted(set(modes)) or [self.unknown_mode]:
            self.counts[key][mode] = self.counts[key].get(mode, 0) + 1
        self.events[key] += 1
        if self.examples[key] is None:
            self.examples[key] = example


def round_logs(run):
    found = []
    for folder in run.glob("round*"):
        match = re.fullmatch(r"round(\d+)", folder.name)
        if match and (folder / "decisions.log").is_file():
            found.append((int(match.group(1)), folder / "decisions.log"))
    return sorted(found)


def split_view(view):
    # view names are MODE_CORNER, and neither part may hold an underscore
    return view.split("_", 1)[0] if view else None


def stages(count):
    return "at the endpoint" if count == 0 else f"{count} stage{'s' if count != 1 else ''} up"


def path_text(plan):
    if not plan:
        return "path not logged"
    return " -> ".join(plan["path"])


def tally_new(number, entries, views, tally):
    def mode_of(view):
        return views.get(view, {}).get("mode") or split_view(view)

    def slow(view):
        return views.get(view, {}).get("role", "slow") == "slow"

    plans = {}
    for line, tag, record in entries:
        where = f"round {number}, line {line}"
        if tag == "hold-plan":
            plans[record["endpoint"]] = record
            passed = [item for item in record["passed"] if item["reason"] == "setup"]
            if passed:
                first = passed[0]
                tally.add("hold_passed_for_setup", [item["mode"] or mode_of(item["view"]) for item in passed],
                          f"{where}: endpoint {record['endpoint']}, {first['pin']} ({stages(first['stage'])}) "
                          f"passed over at {first['view']} with {first['room']:.3f} ns of setup room against "
                          f"{first['needs']:.3f} ns needed; path {path_text(record)}")
            continue
        if tag != "trial":
            continue

        purpose, kept = record["purpose"], record["verdict"] == "kept"
        if purpose == "hold" and not kept:
            modes = [mode_of(item["view"]) for item in record["refusals"]
                     if item["kind"] == "setup" and item["view"] and slow(item["view"])
                     and item.get("loss", 1.0) > NOISE_NS]
            if modes:
                endpoint = record["fixes"][0]["endpoints"][0] if record["fixes"][0]["endpoints"] else \
                    record["fixes"][0]["target"]
                texts = sorted({item["text"] for item in record["refusals"] if item["kind"] == "setup"})
                tally.add("hold_undone_for_setup", modes,
                          f"{where}: {len(record['fixes'])} hold fixes with endpoint {endpoint} undone for "
                          f"{'; '.join(texts)}; path {path_text(plans.get(endpoint))}")
        if kept:
            for fix in record["fixes"] + record["companions"]:
                for endpoint in fix["endpoints"]:
                    plan = plans.get(endpoint)
                    if not plan or not plan.get("chosen") or not plan["chosen"].get("stage"):
                        continue
                    passed = [item for item in plan["passed"] if item["reason"] == "setup"]
                    if not passed:
                        continue
                    skipped = ", ".join(f"{item['pin']} ({item['view']} {item['room']:.3f} ns)" for item in passed)
                    tally.add("hold_upstream", [item["mode"] or mode_of(item["view"]) for item in passed],
                              f"{where}: endpoint {endpoint} took {plan['chosen']['cells']} "
                              f"{plan['chosen']['master']} at {plan['chosen']['pin']}, "
                              f"{stages(plan['chosen']['stage'])}, past {skipped}; path {path_text(plan)}")
        if purpose in ("electrical", "clock") and kept and record["companions"]:
            opened = [item for item in record["opened"] if item["kind"] == "hold"]
            first = record["companions"][0]
            endpoint = first["endpoints"][0] if first["endpoints"] else first["target"]
            plan = plans.get(endpoint)
            at = f" at {plan['chosen']['pin']}" if plan and plan.get("chosen") else ""
            misses = ", ".join(f"{item['pin']} ({item['view']})" for item in opened[:3])
            tally.add("electrical_companions", [mode_of(item["view"]) for item in opened],
                      f"{where}: {purpose} fix of {record['fixes'][0]['target']} opened hold at {misses}; "
                      f"{first['added']} {first['master']}{at} for {endpoint}; path {path_text(plan)}")
        if purpose == "setup" and not kept:
            holds = [item for item in record["refusals"] if item["kind"] == "hold"]
            if holds:
                fix = record["fixes"][0]
                tally.add("setup_undone_for_hold", [mode_of(item["view"]) for item in holds],
                          f"{where}: setup move on {fix['target']} ({fix['note']}) undone for "
                          f"{'; '.join(item['text'] for item in holds[:3])}")
    return plans


def tally_old(number, entries, tally):
    previous = None
    for line, tag, record in entries:
        where = f"round {number}, line {line}"
        if tag == "fix" and record["verdict"] == "undone":
            if record["kind"] == "hold":
                setup = [item for item in record["refusals"] if item["kind"] == "setup" and item["view"]]
                if setup:
                    tally.add("hold_undone_for_setup", [split_view(item["view"]) for item in setup],
                              f"{where}: hold fix at {record['target']} undone for "
                              f"{'; '.join(item['text'] for item in setup)}; path not logged")
            if record["kind"] == "setup":
                holds = [item for item in record["refusals"] if item["kind"] == "hold"]
                if holds:
                    tally.add("setup_undone_for_hold", [split_view(item["view"]) for item in holds],
                              f"{where}: setup move on {record['target']} ({record['note']}) undone for "
                              f"{'; '.join(item['text'] for item in holds[:3])}")
        # a trial's companions follow its last fix line
        if tag == "companion" and previous is not None and previous[1] == "fix":
            fix = previous[2]
            if fix["kind"] in ("electrical", "clock") and fix["verdict"] == "kept":
                tally.add("electrical_companions", [],
                          f"{where}: a kept {fix['kind']} trial whose last fix is on {fix['target']} took "
                          f"{record['added']} hold cells for {record['target']}; which fix opened the miss, in "
                          f"which view, and where the cells went are not logged")
        previous = (line, tag, record)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="run folder of isonzo run (report.json, roundN/decisions.log)")
    args = parser.parse_args()
    run = pathlib.Path(args.run)
    report_path = run / "report.json"
    if not report_path.is_file():
        print(f"hold conflicts: no {report_path}")
        return 1
    logs = round_logs(run)
    if not logs:
        print(f"hold conflicts: no roundN/decisions.log in {run}")
        return 1
    try:
        report = json.loads(report_path.read_text())
        remaining = report["remaining"]
        view_names = list(report["views"])
    except (ValueError, KeyError, TypeError) as error:
        print(f"hold conflicts: {report_path} cannot be read: {error}")
        return 1

    tally = Tally()
    views = {}
    formats = {}
    plans = {}
    for number, path in logs:
        try:
            entries = decisions.read(path)
        except (decisions.LogError, KeyError, TypeError) as error:
            print(f"hold conflicts: {error}")
            return 1
        header = [record for _, tag, record in entries if tag == "views"]
        try:
            if header:
                formats[number] = "structured"
                views.update(header[0])
                plans.update(tally_new(number, entries, views, tally))
            else:
                formats[number] = "plain"
                tally_old(number, entries, tally)
        except (KeyError, TypeError, IndexError) as error:
            print(f"hold conflicts: {path}: a structured line lacks a field ({error!r})")
            return 1

    for item in remaining:
        if item.get("reason") != "hold_setup_conflict":
            continue
        plan = plans.get(item["object"]) or plans.get(re.sub(r"([][])", r"\\\1", item["object"]))
        tally.add("hold_setup_conflict", [views.get(item["view"], {}).get("mode") or split_view(item["view"])],
                  f"{item['view']} {item['object']}: {item['detail']}; path {path_text(plan)}")

    modes = sorted({views.get(name, {}).get("mode") or split_view(name) for name in view_names})
    old = any(kind == "plain" for kind in formats.values())
    print(f"Hold conflicts between corners in {run}")
    print("rounds: " + ", ".join(f"{number} ({kind} log)" for number, kind in sorted(formats.items())))
    print()
    columns = modes + ([tally.unknown_mode] if any(tally.unknown_mode in counts for counts in tally.counts.values())
                       else [])
    width = max(len(text) for _, text in KINDS)
    sizes = [max(10, len(mode)) for mode in columns]
    print(f"{'kind':{width}}  " + "  ".join(f"{mode:>{size}}" for mode, size in zip(columns, sizes)))
    for key, text in KINDS:
        counts = tally.counts[key]
        if old and OLD_FORMAT[key] is None and not counts:
            cells = ["not logged".rjust(size) for size in sizes]
        else:
            cells = [f"{counts.get(mode, 0):{size}d}" for mode, size in zip(columns, sizes)]
        print(f"{text:{width}}  " + "  ".join(cells))
    print()
    for key, text in KINDS:
        if tally.examples[key]:
            print(f"{text}: {tally.events[key]}; for example {tally.examples[key]}")
        elif old and OLD_FORMAT[key] is None:
            print(f"{text}: cannot tell, the plain log does not record it")
        else:
            print(f"{text}: did not occur")
    if old:
        print()
        print("Rounds with a plain log give only part of the record:")
        for key, text in KINDS:
            print(f"  {text}: {OLD_FORMAT[key] or 'not recorded'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
