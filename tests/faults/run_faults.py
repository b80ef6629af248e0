#!/usr/bin/env python3
"""Plants each active fault of tests/faults/table.csv in a copy of the repository and requires its check to fail."""

from __future__ import annotations

import argparse
import json
import os
import shlex
import shutil
import signal
import subprocess
import sys
import tempfile
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE))

import operators  # noqa: E402
from draw import TABLE, previous_line, read_rows  # noqa: E402

JOBS = 3
TIMEOUT = 270


class FaultError(Exception):
    pass


@dataclass
class Job:
    name: str
    check: str
    expected: str
    row: dict | None = None
    copy: Path | None = None
    error: str = ""
    code: int | None = None
    output: str = ""
    report: dict = field(default_factory=dict)
    seconds: float = 0.0


# Repository copy
def repository_files() -> list[str]:
    listing = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                             cwd=ROOT, check=True, capture_output=True, text=True).stdout
    return sorted({name for name in listing.split("\0") if name and not name.startswith("build/")})


def make_copy(destination: Path, files: list[str]) -> None:
    for name in files:
        source = ROOT / name
        if not source.is_file() and not source.is_symlink():
            continue
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target, follow_symlinks=False)
    (destination / "build").mkdir(exist_ok=True)


# Inputs under build/ that a check reads
def build_inputs(check: str) -> list[str]:
    words = shlex.split(check)
    if words[:2] != ["signoff", "run"] or len(words) < 3:
        return []
    config = tomllib.loads((ROOT / words[2]).read_text())
    values = dict(config.get("vars", {}))
    for option, setting in zip(words, words[1:]):
        if option == "-D" and "=" in setting:
            name, value = setting.split("=", 1)
            values[name] = value
    paths = []
    for value in config.get("files", {}).values():
        for name, replacement in sorted(values.items(), key=lambda item: -len(item[0])):
            value = value.replace(f"${name}", replacement)
        if value.startswith("build/"):
            paths.append(value)
    return sorted(set(paths))


def stage_inputs(paths: list[str], staged: Path) -> str:
    # Each check reads a private copy of the start, so a check that writes there cannot touch the real one.
    missing = [path for path in paths if not (ROOT / path).is_file()]
    if missing:
        return f"missing {', '.join(missing)} (built by make baseline)"
    for path in paths:
        target = staged / path
        if not target.exists():
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2((ROOT / path).resolve(), target)
            target.chmod(0o444)
    return ""


def link_inputs(copy: Path, paths: list[str], staged: Path) -> None:
    for path in paths:
        link = copy / path
        link.parent.mkdir(parents=True, exist_ok=True)
        link.symlink_to(staged / path)


# Planting
def find_line(lines: list[str], anchor: str, context: str) -> int:
    matches = [index for index, line in enumerate(lines) if line.strip() == anchor]
    if not matches:
        raise FaultError("anchor not found")
    if len(matches) > 1:
        count = len(matches)
        matches = [index for index in matches if previous_line(lines, index) == context]
        if not matches:
            raise FaultError(f"anchor found {count} times, none below its context")
    if len(matches) > 1:
        raise FaultError(f"anchor found {len(matches)} times with the same context")
    return matches[0]


def plant(copy: Path, row: dict) -> None:
    path = copy / row["file"]
    if not path.is_file():
        raise FaultError(f"{row['file']} does not exist")
    text = path.read_text()
    lines = text.splitlines()
    index = find_line(lines, row["anchor"], row["context"])
    line = lines[index]
    if line.count(row["original"]) != 1:
        raise FaultError(f"original text occurs {line.count(row['original'])} times in the anchor line")
    lines[index] = line.replace(row["original"], row["mutated"], 1)
    planted = "\n".join(lines) + ("\n" if text.endswith("\n") else "")
    if not operators.builds(row["file"], planted):
        raise FaultError("the planted file does not build")
    path.write_text(planted)


# Checks
def run_check(job: Job, out: Path) -> None:
    command = [word.replace("{out}", str(out)) for word in shlex.split(job.check)]
    env = dict(os.environ, PYTHONPATH=str(job.copy), PYTHONDONTWRITEBYTECODE="1")
    start = time.monotonic()
    process = subprocess.Popen(command, cwd=job.copy, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        job.output, _ = process.communicate(timeout=TIMEOUT)
        job.code = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        job.output, _ = process.communicate()
        job.error = f"check timed out after {TIMEOUT} s"
    job.seconds = time.monotonic() - start
    report = out / "report.json"
    if report.is_file():
        try:
            job.report = json.loads(report.read_text())
        except json.JSONDecodeError:
            job.report = {}


def verdict(job: Job) -> tuple[str, str, set[str]]:
    """The check's result: 'fail', 'pass' or 'error' (it could not judge), a detail and the failed sdc items."""
    if job.error:
        return "error", job.error, set()
    if job.expected == "pytest fails":
        summary = last_line(job.output)
        if job.code == 0:
            return "pass", summary, set()
        if job.code in (1, 2):
            return "fail", summary, set()
        return "error", f"pytest exit {job.code}: {summary}", set()
    if job.expected == "sdc fails":
        check = job.report.get("checks", {}).get("sdc")
        if not check or check.get("status") not in ("pass", "fail"):
            return "error", f"no sdc result in the report (exit {job.code}): {last_line(job.output)}", set()
        failed = {item["name"] for item in check.get("items", []) if item.get("status") != "pass"}
        if check["status"] == "pass" and not failed:
            return "pass", "sdc check passed", set()
        if check["status"] == "fail" and failed:
            return "fail", "failed: " + ", ".join(sorted(failed)), failed
        return "error", f"sdc check {check['status']} with {len(failed)} items not passed", set()
    if job.expected == "fails":
        if job.code == 0:
            return "pass", "exit 0", set()
        if job.code in (124, 126, 127) or job.code is None or job.code < 0:
            return "error", f"exit {job.code}: {last_line(job.output)}", set()
        return "fail", f"exit {job.code}", set()
    return "error", f"unknown expectation {job.expected!r}", set()


def judge(job: Job, control: tuple[str, str, set[str]]) -> tuple[str, str, bool]:
    state, detail, items = verdict(job)
    control_state, _, control_items = control
    took = f"{job.seconds:.0f} s"
    if job.error:
        return "not applied", job.error, False
    if state == "error":
        return "not applied", detail, False
    if control_state == "error":
        return "not applied", "the check does not run without the fault either", False

    # The sdc check reports items, so a fault is caught by an item that passes without it. Other checks
    # give one verdict, so they must pass without the fault.
    if job.expected == "sdc fails" and control_state == "fail":
        new = items - control_items
        if new:
            return "caught", f"failed: {', '.join(sorted(new))}; {took}", True
        return "MISSED", f"no item fails beyond those of the control run; {took}", False
    if control_state != "pass":
        return "not applied", "the check fails without the fault too", False
    if state == "fail":
        return "caught", f"{detail}; {took}", True
    return "MISSED", f"{detail}; {took}", False


def last_line(text: str) -> str:
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    return lines[-1][:160] if lines else "(no output)"


def tail(text: str, count: int = 12) -> str:
    return "\n".join("    " + line for line in text.rstrip().splitlines()[-count:])


def execute(job: Job, work: Path, files: list[str], staged: Path, inputs: dict[str, str]) -> Job:
    job.copy = work / job.name / "repo"
    make_copy(job.copy, files)
    needed = build_inputs(job.check)
    if inputs.get(job.check):
        job.error = inputs[job.check]
        return job
    link_inputs(job.copy, needed, staged)
    if job.row is not None:
        try:
            plant(job.copy, job.row)
        except FaultError as error:
            job.error = str(error)
            return job
    run_check(job, work / job.name / "out")
    return job


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", type=Path, default=TABLE)
    parser.add_argument("--only", help="fault ids, with commas between them")
    parser.add_argument("--work", type=Path, help="folder for the copies, kept after the run")
    args = parser.parse_args()
    began = time.monotonic()

    rows = read_rows(args.table)
    wanted = set(args.only.split(",")) if args.only else None
    active = []
    passed = failed = 0
    problems = []
    for row in rows:
        if wanted is not None and row["id"] not in wanted:
            continue
        if None in row or None in row.values():
            print(f"{row['id']} not applied: the row does not have the table's columns")
            failed += 1
            continue
        status = row["status"].strip()
        if status == "active":
            active.append(row)
        elif status.startswith(("removed:", "equivalent:")) and len(status.split(":", 1)[1].strip()) > 0:
            print(f"{row['id']} {status.split(':')[0]:<11} {row['file']} {row['operator']} ({status})")
        else:
            print(f"{row['id']} not applied {row['file']}: unknown status {status!r}")
            failed += 1
    if wanted is None:
        if len(active) < 3:
            problems.append(f"the table has {len(active)} active faults, at least 3 are needed")
        if not any(not row["file"].endswith(".py") for row in active):
            problems.append("no active fault lies in the constraints or flow settings")

    work = args.work.resolve() if args.work else Path(tempfile.mkdtemp(prefix="isonzo-faults-"))
    work.mkdir(parents=True, exist_ok=True)
    files = repository_files()
    staged = work / "inputs"
    checks = sorted({(row["check"], row["expected"]) for row in active})
    inputs = {check: stage_inputs(build_inputs(check), staged) for check, _ in checks}

    # one control run of each check on the unchanged copy, beside the faults
    controls = {key: Job(f"control-{index}", *key) for index, key in enumerate(checks)}
    faults = [Job(row["id"], row["check"], row["expected"], row=row) for row in active]
    with ThreadPoolExecutor(JOBS) as pool:
        list(pool.map(lambda job: execute(job, work, files, staged, inputs), list(controls.values()) + faults))

    results = {}
    for key, job in controls.items():
        results[key] = verdict(job)
        state, detail, _ = results[key]
        print(f"control {'passes' if state == 'pass' else 'FAILS'}: {job.check} ({detail}, {job.seconds:.0f} s)")
        if state != "pass":
            failed += 1
            if job.output:
                print(tail(job.output))

    for job in faults:
        row = job.row
        label, detail, ok = judge(job, results[(job.check, job.expected)])
        print(f"{row['id']} {label:<11} {row['file']} {row['operator']}: {row['original']!r} -> {row['mutated']!r} ({detail})")
        if label == "not applied" and job.output:
            print(tail(job.output))
        passed += ok
        failed += not ok

    for problem in problems:
        print(f"table: {problem}")
    if not args.work:
        shutil.rmtree(work, ignore_errors=True)
    print(f"run time {time.monotonic() - began:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or problems or not active else 0


if __name__ == "__main__":
    sys.exit(main())
