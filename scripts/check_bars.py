#!/usr/bin/env python3
"""The timing and area bars on a result against its start, from view_figures.py's JSON of both and sign-off's
timing and layout report.json files: exit 0 only if every judged bar is met."""
import argparse
import json
import math
import pathlib
import sys

FIGURES = ["setup_wns", "setup_tns", "hold_count", "max_slew", "max_capacitance"]
COUNTS = ["max_slew", "max_capacitance", "hold_count"]
# sign-off's items that must pass in each view, by kind
ITEMS = {"electrical": ["slew", "capacitance", "fanout"], "slack": ["hold", "output_hold"]}
# WNS within a picosecond counts as no worse
WNS_NOISE_NS = 0.001
AREA_GROWTH_PCT = 3.0


def split_view(name):
    mode, _, corner = name.rpartition("_")
    return mode, corner


def read_views(views, label):
    faults = []
    if not isinstance(views, dict) or not views:
        return [f"{label}: no views"]
    for name, figures in views.items():
        mode, corner = split_view(name)
        if not mode or corner not in ("slow", "fast"):
            faults.append(f"{label}: view {name} is not MODE_slow or MODE_fast")
        for key in FIGURES:
            value = figures.get(key) if isinstance(figures, dict) else None
            if not isinstance(value, (int, float)) or math.isnan(value):
                faults.append(f"{label}: {name} has no {key}")
    return faults


def signoff_items(report, name):
    """Sign-off's items of one check by name, or None when the check is missing."""
    checks = report.get("checks") if isinstance(report, dict) else None
    check = checks.get(name) if isinstance(checks, dict) else None
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        return None
    return {item.get("name"): item for item in check["items"] if isinstance(item, dict)}


def bars(start, result, report):
    """Returns the list of missed or unjudged bars; empty means every bar is met."""
    faults = read_views(start, "start") + read_views(result, "result")
    if faults:
        return faults
    if set(start) != set(result):
        return [f"views differ: {sorted(start)} against {sorted(result)}"]

    for view in sorted(result):
        for key in COUNTS:
            if result[view][key] != 0:
                faults.append(f"{view}: {key} {result[view][key]:g} (start {start[view][key]:g})")

    modes = sorted({split_view(view)[0] for view in result})
    for mode in modes:
        slow = f"{mode}_slow"
        if slow not in result:
            faults.append(f"{mode}: no slow view")
            continue
        before, after = start[slow], result[slow]
        if before["setup_tns"] < 0 and after["setup_tns"] < 0.5 * before["setup_tns"]:
            faults.append(f"{slow}: setup TNS {before['setup_tns']:g} to {after['setup_tns']:g} ns, "
                          f"not cut by half")
        if min(after["setup_wns"], 0) < min(before["setup_wns"], 0) - WNS_NOISE_NS:
            faults.append(f"{slow}: setup WNS {before['setup_wns']:g} to {after['setup_wns']:g} ns, worse")

    for check, kinds in ITEMS.items():
        items = signoff_items(report, check)
        if items is None:
            faults.append(f"sign-off: no {check} check in the report")
            continue
        for view in sorted(result):
            mode, corner = split_view(view)
            for kind in kinds:
                found = [item for name, item in items.items()
                         if isinstance(name, str) and name.startswith(f"{kind}/{mode}/{corner}_")]
                if len(found) != 1:
                    faults.append(f"sign-off: {len(found)} items {kind}/{mode}/{corner}_*")
                elif found[0].get("status") != "pass":
                    faults.append(f"sign-off: {found[0]['name']} {found[0].get('status')}: "
                                  f"{str(found[0].get('text', ''))[:160]}")
    return faults


def cell_area(path):
    """Sign-off's cell area from a layout group's report.json, or the reason it cannot be read."""
    try:
        report = json.loads(pathlib.Path(path).read_text())
        value = report["checks"]["placement"]["figures"]["cell_area_um2"]["value"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return None, f"{path}: no cell area ({type(error).__name__}: {error})"
    if isinstance(value, bool) or not isinstance(value, (int, float)) or math.isnan(value):
        return None, f"{path}: cell area {value!r} is not a number"
    return float(value), ""


def area_bar(start_path, result_path):
    """(line, faults) for the cell area growth from the start's layout report to the result's."""
    (before, why_start), (after, why_result) = cell_area(start_path), cell_area(result_path)
    faults = [why for why in (why_start, why_result) if why]
    if faults:
        return None, [f"area: {fault}" for fault in faults]
    if before <= 0:
        return None, [f"area: start cell area {before:g} um2 is not above zero"]
    growth = 100 * (after - before) / before
    line = f"area: {before:.1f} um2 to {after:.1f} um2 ({growth:+.2f}%)"
    if growth > AREA_GROWTH_PCT:
        return line, [f"area: growth {growth:.2f}% above {AREA_GROWTH_PCT:g}%"]
    return line, []


def table(start, result):
    lines = ["| view | figure | start | result |", "|---|---|---|---|"]
    for view in sorted(set(start) & set(result)):
        for key in FIGURES:
            before, after = start[view].get(key), result[view].get(key)
            lines.append(f"| {view} | {key} | {before} | {after} |")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="views.json of the start")
    parser.add_argument("result", help="views.json of the result")
    parser.add_argument("--signoff", required=True, help="report.json of sign-off's timing group on the result")
    area = parser.add_mutually_exclusive_group(required=True)
    area.add_argument("--area", nargs=2, metavar=("START_LAYOUT", "RESULT_LAYOUT"),
                      help="report.json of sign-off's layout group on the start and on the result")
    area.add_argument("--no-area", metavar="REASON", help="leave the area bar out, for the reason given")
    parser.add_argument("--listed-miss", nargs=2, action="append", default=[], metavar=("MISS", "REASON"),
                        help="a known miss, by the start of its line, that is printed but not counted; "
                             "the run fails if it does not occur")
    args = parser.parse_args()
    if args.no_area is not None and not args.no_area.strip():
        parser.error("--no-area needs a reason")
    if any(not miss.strip() or not reason.strip() for miss, reason in args.listed_miss):
        parser.error("--listed-miss needs a miss and a reason")

    loaded = []
    for path in (args.start, args.result, args.signoff):
        try:
            loaded.append(json.loads(pathlib.Path(path).read_text()))
        except (OSError, ValueError) as error:
            print(f"FAIL {path}: {error}")
            return 1
    start, result, report = loaded
    faults = bars(start, result, report)
    if isinstance(start, dict) and isinstance(result, dict) and not read_views(start, "") + read_views(result, ""):
        print(table(start, result))

    skipped = ""
    if args.area:
        line, area_faults = area_bar(*args.area)
        if line:
            print(line)
        faults += area_faults
    else:
        print(f"skipped: cell area ({args.no_area})")
        skipped = "; cell area skipped"
    # A listed miss that no longer occurs fails too, so that its listing goes with it.
    for miss, reason in args.listed_miss:
        listed = [fault for fault in faults if fault.startswith(miss)]
        for fault in listed:
            print(f"listed miss: {fault} ({reason})")
        faults = [fault for fault in faults if fault not in listed]
        if not listed:
            faults.append(f"listed miss did not occur: {miss}")
    for fault in faults:
        print("missed:", fault)
    print(f"{'FAIL' if faults else 'PASS'}: {len(faults)} bars missed or not judged{skipped}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
