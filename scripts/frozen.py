#!/usr/bin/env python3
"""Checks of the frozen starts listed in blocks/frozen.toml."""

import argparse
import hashlib
import os
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIST = ROOT / "blocks" / "frozen.toml"
# flow threads of a configuration that is not frozen
DEFAULT_THREADS = 4


class FrozenError(RuntimeError):
    pass


def load(path=LIST) -> list[dict]:
    with open(path, "rb") as stream:
        entries = tomllib.load(stream).get("start", [])
    for entry in entries:
        for key in ("block", "config", "inputs_sha256", "tools_sha256", "start_sha256", "flow_threads"):
            if key not in entry:
                raise FrozenError(f"{path}: the frozen start {entry.get('block')}/{entry.get('config')} has no {key}")
    return entries


def find(block: str, config: str, path=LIST) -> dict | None:
    found = [entry for entry in load(path) if entry["block"] == block and entry["config"] == config]
    if len(found) > 1:
        raise FrozenError(f"{path} lists {block}/{config} {len(found)} times")
    return found[0] if found else None


def sha256_file(path) -> str:
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def tool_versions() -> list[str]:
    """The version lines of the tools that build a start; a tool that does not answer fails the check."""
    lines = []
    for command in (["openroad", "-version"], ["yosys", "-V"]):
        try:
            done = subprocess.run(command, capture_output=True, text=True, timeout=120, check=True)
        except (OSError, subprocess.SubprocessError) as error:
            raise FrozenError(f"cannot read the version of {command[0]}: {error}") from error
        text = done.stdout.strip().splitlines()
        if not text:
            raise FrozenError(f"{command[0]} printed no version")
        lines.append(f"{command[0]} {text[0].strip()}")
    return lines


def tool_trees() -> list[Path]:
    """The flow scripts, the platform and the SRAMs that a start is built from, where they lie."""
    flow, pdk = os.environ.get("FLOW_HOME"), os.environ.get("PDK_ROOT")
    if not flow or not pdk:
        raise FrozenError("FLOW_HOME and PDK_ROOT must be set")
    return [Path(flow) / "Makefile", Path(flow) / "scripts", Path(flow) / "platforms" / "ihp-sg13g2",
            Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell", Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"]


def tools_hash() -> str:
    """SHA-256 over the tool version lines and the content of the tool trees, named relative to their roots."""
    digest = hashlib.sha256()
    for line in tool_versions():
        digest.update((line + "\n").encode())
    for tree in tool_trees():
        if not tree.exists():
            raise FrozenError(f"{tree} does not exist")
        files = [tree] if tree.is_file() else sorted(path for path in tree.rglob("*") if path.is_file())
        for path in files:
            name = path.relative_to(tree.parent)
            digest.update(f"{sha256_file(path)}  {name}\n".encode())
    return digest.hexdigest()


def check_inputs(block: str, config: str, inputs: str, tools: str | None = None) -> str:
    entry = find(block, config)
    if entry is None:
        return f"{block}/{config} is not a frozen start"
    if inputs != entry["inputs_sha256"]:
        raise FrozenError(f"{block}/{config} is frozen with inputs {entry['inputs_sha256'][:8]}..., and its sources"
                          f" now hash to {inputs[:8]}...: a changed start comes as a new configuration")
    tools = tools if tools is not None else tools_hash()
    if tools != entry["tools_sha256"]:
        raise FrozenError(f"{block}/{config} was built with tools {entry['tools_sha256'][:8]}..., and the tools"
                          f" here hash to {tools[:8]}...")
    return f"{block}/{config} frozen: inputs {inputs[:8]}... and tools {tools[:8]}... as listed"


def check_start(block: str, config: str, odb) -> str:
    entry = find(block, config)
    if entry is None:
        return f"{block}/{config} is not a frozen start"
    actual = sha256_file(odb)
    if actual != entry["start_sha256"]:
        raise FrozenError(f"{odb} is {actual[:8]}..., and the frozen start {block}/{config} is"
                          f" {entry['start_sha256'][:8]}...")
    return f"{block}/{config} start {actual[:8]}... as listed"


def threads(block: str, config: str) -> int:
    entry = find(block, config)
    if entry is None:
        return DEFAULT_THREADS
    count = entry["flow_threads"]
    if not isinstance(count, int) or isinstance(count, bool) or count < 1:
        raise FrozenError(f"{block}/{config}: flow_threads must be a positive whole number, not {count!r}")
    return count


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    inputs = commands.add_parser("inputs", help="refuse a frozen configuration whose inputs or tools changed")
    inputs.add_argument("block")
    inputs.add_argument("config")
    inputs.add_argument("inputs_sha256")
    start = commands.add_parser("start", help="compare a built start with its listed checksum")
    start.add_argument("block")
    start.add_argument("config")
    start.add_argument("odb")
    count = commands.add_parser("threads", help="the flow threads of a configuration")
    count.add_argument("block")
    count.add_argument("config")
    commands.add_parser("tools", help="print the tools hash of this machine")
    args = parser.parse_args(argv)
    try:
        if args.command == "inputs":
            print(check_inputs(args.block, args.config, args.inputs_sha256))
        elif args.command == "start":
            print(check_start(args.block, args.config, args.odb))
        elif args.command == "threads":
            print(threads(args.block, args.config))
        else:
            print(tools_hash())
    except (FrozenError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"frozen: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
