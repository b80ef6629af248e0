#!/usr/bin/env python3
"""Judges one sign-off group from its report.json: exit 0 only if every named check ran and passed, or failed
only in items that the layout's role allows."""
import argparse
import json
import pathlib
import sys

# A start is judged for what the tool repairs, so its slack and electrical misses are expected. A result may
# miss setup only, since the bar halves setup TNS and does not clear it.
MAY_FAIL = {
    "start": {"slack": {"setup", "output_setup", "hold", "output_hold", "recovery", "removal"},
              "electrical": {"slew", "capacitance", "fanout"}},
    "result": {"slack": {"setup", "output_setup"}},
}
STATUSES = {"pass", "fail", "n/a", "error"}
VERDICTS = {"PASS", "OPEN", "PARTIAL", "FAIL"}


def judge(report, checks, role, exit_status=None):
    """Returns the list of faults; empty means the group passes for that role."""
    faults = []
    if exit_status is not None and exit_status not in (0, 1):
        faults.append(f"signoff exited with status {exit_status}")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        return faults + ["report has no checks section"]
    verdict = report.get("verdict")
    if verdict not in VERDICTS:
        faults.append(f"verdict {verdict!r}")
    not_run = report.get("not_run")
    if not isinstance(not_run, list):
        faults.append("report has no not_run list")
        not_run = []
    allowed = MAY_FAIL[role]

    for name in checks:
        check = report["checks"].get(name)
        if name in not_run or check is None:
            faults.append(f"{name}: not run")
            continue
        status = check.get("status") if isinstance(check, dict) else None
        items = check.get("items") if isinstance(check, dict) else None
        if status not in STATUSES or not isinstance(items, list) or not items:
            faults.append(f"{name}: no status or no items")
            continue
        if status in ("n/a", "error"):
            faults.append(f"{name}: {status}")
            continue

        failed = []
        for item in items:
            item_status = item.get("status") if isinstance(item, dict) else None
            item_name = item.get("name") if isinstance(item, dict) else None
            if item_status not in STATUSES or not isinstance(item_name, str) or not item_name:
                faults.append(f"{name}: unreadable item {item!r:.120}")
                continue
            if item_status == "pass":
                continue
            failed.append(item_name)
            kind = item_name.split("/")[0]
            if item_status != "fail" or kind not in allowed.get(name, set()) or item_name.count("/") != 2:
                faults.append(f"{name}: {item_name} {item_status}: {str(item.get('text', ''))[:160]}")
        if (status == "fail") != bool(failed):
            faults.append(f"{name}: status {status} with {len(failed)} failed items")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of one sign-off run")
    parser.add_argument("--checks", required=True, help="comma-separated checks that must have run")
    parser.add_argument("--role", choices=sorted(MAY_FAIL), default="result")
    parser.add_argument("--exit", type=int, dest="exit_status", help="sign-off's exit status")
    args = parser.parse_args()

    path = pathlib.Path(args.report)
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL {path}: {error}")
        return 1
    checks = [name for name in args.checks.split(",") if name]
    faults = judge(report, checks, args.role, args.exit_status)
    for fault in faults:
        print("fault:", fault)
    print(f"{'FAIL' if faults else 'PASS'} {path} as a {args.role}: {', '.join(checks)}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
