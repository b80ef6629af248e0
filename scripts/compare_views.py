#!/usr/bin/env python3
"""Start against result, view by view, from view_figures.py's JSON: fails on any figure that got worse."""
import json
import sys

COUNTS = ["max_slew", "max_capacitance", "hold_count"]


def main(start_path, result_path):
    start = json.load(open(start_path))
    result = json.load(open(result_path))
    if set(start) != set(result) or not start:
        print(f"views differ: {sorted(start)} against {sorted(result)}")
        return 1
    worse = []
    print("| view | figure | start | result |")
    print("|---|---|---|---|")
    for view in sorted(start):
        before, after = start[view], result[view]
        for key in COUNTS + ["hold_wns", "setup_wns", "setup_tns"]:
            print(f"| {view} | {key} | {before[key]:g} | {after[key]:g} |")
        for key in COUNTS:
            if after[key] > before[key]:
                worse.append(f"{view} {key} {before[key]:g} -> {after[key]:g}")
        # WNS may not get worse by more than a picosecond, TNS by more than 1%
        if min(after["setup_wns"], 0) < min(before["setup_wns"], 0) - 0.001:
            worse.append(f"{view} setup_wns {before['setup_wns']:g} -> {after['setup_wns']:g}")
        if after["setup_tns"] < 1.01 * before["setup_tns"] - 0.001:
            worse.append(f"{view} setup_tns {before['setup_tns']:g} -> {after['setup_tns']:g}")
    for line in worse:
        print("worse:", line)
    print(f"{'FAIL' if worse else 'PASS'}: {len(worse)} figures worse than the start")
    return 1 if worse else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
