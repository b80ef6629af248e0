"""Command line: isonzo run | time | replay | validate | plan."""

from __future__ import annotations

import argparse
import importlib
import json
import sys
import traceback
from pathlib import Path

from .config import load_config, named_files
from .model import InputError
from .validate import Finding, OpenroadSession, errors, validate

EXIT_OK = 0
EXIT_STEP_FAILED = 1
EXIT_BAD_INPUT = 2


def _parser() -> argparse.ArgumentParser:
    parser = argparse.ArgumentParser(prog="isonzo", description="Post-route timing ECO for routed IHP SG13G2 blocks.")
    parser.add_argument("--openroad", default="openroad", help="OpenROAD executable (default: openroad on PATH)")
    commands = parser.add_subparsers(dest="command", required=True, metavar="command")

    run = commands.add_parser("run", help="validate the inputs, run repair rounds and write every output")
    run.add_argument("config", type=Path)
    run.add_argument("--out", type=Path, required=True)
    run.add_argument("--rounds", type=int, help="round limit, in place of [budget] rounds of the configuration")

    timing = commands.add_parser("time", help="validate the inputs and time every view once, with no edit")
    timing.add_argument("config", type=Path)
    timing.add_argument("--out", type=Path, required=True)

    replay = commands.add_parser("replay", help="apply a change list to a clean copy of the start database")
    replay.add_argument("changes", type=Path)
    replay.add_argument("--config", type=Path, required=True)
    replay.add_argument("--out", type=Path, required=True)

    plan = commands.add_parser("plan", help="plan the whole rebuild of buffer trees, with no edit")
    plan.add_argument("config", type=Path)
    plan.add_argument("--tree", metavar="PIN", help="the root driver pin (inst/pin) or input port of one tree")
    plan.add_argument("--out", type=Path, required=True)

    check = commands.add_parser("validate", help="the input checks alone")
    check.add_argument("config", type=Path)
    check.add_argument("--json", type=Path, help="also write the findings to this JSON file")
    check.add_argument("--workdir", type=Path, help="keep the OpenROAD session files and log here")
    return parser


def _say(text: str) -> None:
    print(text, file=sys.stderr, flush=True)


def _check_inputs(args) -> tuple[object, list, int]:
    """Loads the configuration and runs every input check; returns the exit status they call for."""
    try:
        config = load_config(args.config)
    except InputError as error:
        findings = [Finding("configuration", "error", str(args.config), "", line)
                    for line in str(error).splitlines()]
        for finding in findings:
            _say(str(finding))
        return None, findings, EXIT_BAD_INPUT

    out = getattr(args, "out", None)
    if out is not None:
        folder = out.resolve()
        for what, path in named_files(config):
            if folder in path.resolve().parents:
                _say(f"error: files: {path} ({what}) lies inside the output folder {out}; choose another "
                     f"folder so that no input is written")
                return config, [], EXIT_BAD_INPUT

    workdir = getattr(args, "workdir", None)
    if workdir is None and out is not None:
        workdir = out / "validate"
    timings = {}
    findings = validate(config, OpenroadSession(args.openroad), workdir=workdir, timings=timings)
    for finding in findings:
        _say(str(finding))
    failed = errors(findings)
    steps = ", ".join(f"{key[:-2]} {value:.1f} s" for key, value in timings.items() if key != "total_s")
    _say(f"isonzo validate: {len(failed)} errors, {len(findings) - len(failed)} warnings and notes "
         f"({steps}; total {timings.get('total_s', 0):.1f} s)")
    if not failed:
        return config, findings, EXIT_OK
    if all(finding.check == "session" for finding in failed):
        return config, findings, EXIT_STEP_FAILED
    return config, findings, EXIT_BAD_INPUT


def _coordinator():
    try:
        return importlib.import_module(".coordinator", __package__)
    except ModuleNotFoundError as error:
        if error.name == f"{__package__}.coordinator":
            _say("error: isonzo.coordinator is not part of this installation, so only 'isonzo validate' can run")
            return None
        raise


def main(argv: list[str] | None = None) -> int:
    args = _parser().parse_args(argv)
    try:
        return _main(args)
    except KeyboardInterrupt:
        _say("isonzo: interrupted")
        return EXIT_STEP_FAILED
    except Exception as error:
        traceback.print_exc()
        _say(f"isonzo: tool error: {type(error).__name__}: {error}")
        return EXIT_STEP_FAILED


def _main(args) -> int:
    if getattr(args, "rounds", None) is not None and args.rounds < 1:
        _say(f"error: configuration: --rounds must be at least 1, not {args.rounds}")
        return EXIT_BAD_INPUT
    if args.command == "replay" and not args.changes.is_file():
        _say(f"error: files: {args.changes}: change list not found")
        return EXIT_BAD_INPUT

    config, findings, status = _check_inputs(args)
    if args.command == "validate":
        if args.json is not None:
            args.json.write_text(json.dumps([finding.as_dict() for finding in findings], indent=2) + "\n")
        return status
    if status != EXIT_OK:
        return status

    try:
        coordinator = _coordinator()
        if coordinator is None:
            return EXIT_STEP_FAILED
        if args.command == "run":
            if args.rounds is not None:
                config.budget.rounds = args.rounds
            result = coordinator.run(config, args.out, findings)
        elif args.command == "time":
            result = coordinator.time(config, args.out, findings)
        elif args.command == "plan":
            from .plan import plan_trees
            result = plan_trees(config, args.out, findings, root=args.tree)
        else:
            result = coordinator.replay(config, args.changes, args.out, findings)
    except InputError as error:
        for line in str(error).splitlines():
            _say(f"error: {line}")
        return EXIT_BAD_INPUT
    return EXIT_OK if result is None else int(result)
