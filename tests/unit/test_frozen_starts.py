"""Frozen starts: the listed hashes against the repository, and the checks that `make baseline` runs on a
frozen configuration, each seen to refuse a changed input."""

import hashlib
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
LIST = ROOT / "blocks" / "frozen.toml"

# (block, config, sources)
STARTS = [
    ("pktbuf", "full", "blocks/pktbuf/frozen/full"),
    ("pktbuf", "drop", "blocks/pktbuf"),
    ("hdrparse", "full", "blocks/hdrparse"),
]
KEYS = ("block", "config", "inputs_sha256", "tools_sha256", "tools", "start_sha256", "flow_threads")
NOT_FROZEN = re.compile(r"not (a )?frozen|not listed|unlisted", re.IGNORECASE)


def listed():
    with open(LIST, "rb") as handle:
        return {(entry["block"], entry["config"]): entry for entry in tomllib.load(handle)["start"]}


def sha256(data: bytes) -> str:
    return hashlib.sha256(data).hexdigest()


def names(block, config):
    return re.compile(rf"\b{block}\W+{config}\b")


# Inputs hash as the specification defines it, computed here without the project's script

def spec_inputs_hash(root: Path, sources: str, block: str, config: str) -> str:
    folder = root / sources
    rtl = sorted((path for path in (folder / "rtl").rglob("*") if path.is_file()),
                 key=lambda path: str(path.relative_to(root)).encode())
    flow = sorted((path for path in (folder / "flow").iterdir()
                   if path.is_file() and not re.fullmatch(r"area_.*\.mk", path.name)),
                  key=lambda path: str(path.relative_to(root)).encode())
    files = rtl + flow + [folder / "flow" / f"area_{config}.mk"]
    own = f"blocks/{block}"
    lines = []
    for path in files:
        name = str(path.relative_to(root))
        if name.startswith(sources + "/"):
            name = own + name[len(sources):]
        lines.append(f"{sha256(path.read_bytes())}  {name}\n")
    return sha256("".join(lines).encode())


@pytest.mark.parametrize("block,config,sources", STARTS)
def test_listed_inputs_hash_follows_the_definition(block, config, sources):
    assert listed()[(block, config)]["inputs_sha256"] == spec_inputs_hash(ROOT, sources, block, config)


def test_definition_sees_one_changed_byte(tmp_path):
    copy = tmp_path / "repo"
    shutil.copytree(ROOT / "blocks", copy / "blocks")
    before = spec_inputs_hash(copy, "blocks/hdrparse", "hdrparse", "full")
    flip_byte(copy / "blocks/hdrparse/rtl/hdrparse_sync.sv")
    assert spec_inputs_hash(copy, "blocks/hdrparse", "hdrparse", "full") != before


def test_every_start_is_listed_once_with_every_key():
    with open(LIST, "rb") as handle:
        entries = tomllib.load(handle)["start"]
    assert sorted((entry["block"], entry["config"]) for entry in entries) == sorted(
        (block, config) for block, config, _ in STARTS)
    for entry in entries:
        assert set(KEYS) <= set(entry), entry


def test_every_listed_start_checksum_is_a_whole_sha256():
    for key, entry in listed().items():
        assert re.fullmatch(r"[0-9a-f]{64}", entry["start_sha256"]), key


def test_listed_tools_hash_is_this_machine():
    # the starts were all built with one set of tools
    tools = {entry["tools_sha256"] for entry in listed().values()}
    assert len(tools) == 1
    result = frozen(ROOT, "tools")
    assert result.returncode == 0, result.stderr
    assert result.stdout.split()[-1] == tools.pop()


# The checks as the Makefile runs them, in a copy of the repository's Makefile, scripts and blocks, so that no
# build of the worktree is touched. make's own sub-make is replaced by one that leaves a mark and fails, so a
# check that lets a changed start through is seen without any flow running.

FAKE_MAKE = """#!/bin/sh
echo "$@" >>"{mark}"
exit 1
"""


def environment(**extra):
    env = dict(os.environ)
    env["PYTHONPATH"] = os.pathsep.join(filter(None, [str(ROOT), env.get("PYTHONPATH")]))
    env.update(extra)
    return env


@pytest.fixture
def sandbox(tmp_path):
    copy = tmp_path / "repo"
    copy.mkdir()
    shutil.copy(ROOT / "Makefile", copy / "Makefile")
    shutil.copytree(ROOT / "scripts", copy / "scripts")
    shutil.copytree(ROOT / "blocks", copy / "blocks")
    shutil.copytree(ROOT / "signoff", copy / "signoff")
    return copy


def frozen(root, *arguments, env=None):
    return subprocess.run([sys.executable, str(root / "scripts" / "frozen.py"), *arguments], cwd=root,
                          capture_output=True, text=True, env=env or environment(), timeout=600)


def baseline(root, block, config, *extra):
    mark = root / "flow-started"
    fake = root / "fake-make"
    fake.write_text(FAKE_MAKE.format(mark=mark))
    fake.chmod(0o755)
    result = subprocess.run(["make", "--no-print-directory", "baseline", f"BLOCK={block}", f"CONFIG={config}",
                             f"MAKE={fake}", f"PYTHON={sys.executable}", *extra], cwd=root, capture_output=True,
                            text=True, env=environment(), timeout=900)
    return result, mark.exists()


def flip_byte(path: Path):
    data = bytearray(path.read_bytes())
    middle = len(data) // 2
    data[middle] ^= 0x01
    path.write_bytes(bytes(data))


def dry_commands(root, *arguments):
    """`make -n` output. A recipe line that calls $(MAKE) runs even under -n, so this too runs in a copy."""
    return subprocess.run(["make", "-n", "--no-print-directory", *arguments, f"PYTHON={sys.executable}"], cwd=root,
                          capture_output=True, text=True, env=environment(), timeout=600)


@pytest.mark.parametrize("block,config,sources", STARTS)
def test_inputs_hash_as_make_computes_it_is_the_listed_one(sandbox, block, config, sources):
    result = dry_commands(sandbox, "baseline", f"BLOCK={block}", f"CONFIG={config}")
    found = re.search(r"hash=\$\((scripts/inputs_hash\.sh [^)]*)\)", result.stdout)
    assert found, result.stdout + result.stderr
    assert f"--as {sources} blocks/{block}" in found.group(1)

    # the same command on the repository's own files
    hashed = subprocess.run(found.group(1), shell=True, cwd=ROOT, capture_output=True, text=True, timeout=120)
    assert hashed.returncode == 0, hashed.stderr
    assert hashed.stdout.strip() == listed()[(block, config)]["inputs_sha256"]


@pytest.mark.parametrize("block,config,sources", STARTS)
def test_an_unchanged_frozen_start_reaches_the_flow(sandbox, block, config, sources):
    result, started = baseline(sandbox, block, config)
    assert started, result.stdout + result.stderr
    assert names(block, config).search(result.stdout + result.stderr)


def one_file_of(sources, kind, config):
    return {"rtl": f"{sources}/rtl/{sorted(os.listdir(ROOT / sources / 'rtl'))[0]}",
            "config": f"{sources}/flow/config.mk",
            "area": f"{sources}/flow/area_{config}.mk"}[kind]


@pytest.mark.parametrize("kind", ["rtl", "config", "area"])
@pytest.mark.parametrize("block,config,sources", STARTS)
def test_one_changed_byte_is_refused(sandbox, block, config, sources, kind):
    flip_byte(sandbox / one_file_of(sources, kind, config))
    result, started = baseline(sandbox, block, config)
    output = result.stdout + result.stderr
    assert result.returncode != 0
    assert not started, "the flow was started on a changed frozen configuration"
    assert not (sandbox / "build" / block / config / "flow.time").exists()
    assert names(block, config).search(output), output


def test_an_added_rtl_file_is_refused(sandbox):
    (sandbox / "blocks/hdrparse/rtl/hdrparse_spare.sv").write_text("module hdrparse_spare; endmodule\n")
    result, started = baseline(sandbox, "hdrparse", "full")
    assert result.returncode != 0 and not started


def test_the_block_moving_on_leaves_the_first_start_alone(sandbox):
    # the R25 case: a fix for the drop in a file that the block's own folder holds
    flip_byte(sandbox / "blocks/pktbuf/rtl/pktbuf_port.sv")
    result, started = baseline(sandbox, "pktbuf", "drop")
    assert result.returncode != 0 and not started
    result, started = baseline(sandbox, "pktbuf", "full")
    assert started, result.stdout + result.stderr


def test_a_changed_byte_in_an_unlisted_configuration_builds(sandbox):
    flip_byte(sandbox / "blocks/pktbuf/flow/area_reduced.mk")
    result, started = baseline(sandbox, "pktbuf", "reduced")
    assert started, result.stdout + result.stderr


# Tools hash

@pytest.fixture
def other_openroad(tmp_path):
    """A PATH on which openroad reports another version and passes everything else to the real one."""
    real = shutil.which("openroad")
    assert real, "openroad is needed for the tools hash"
    folder = tmp_path / "bin"
    folder.mkdir()
    wrapper = folder / "openroad"
    wrapper.write_text(f'#!/bin/sh\nif [ "$1" = "-version" ]; then echo "26Q3-test"; exit 0; fi\n'
                       f'exec {real} "$@"\n')
    wrapper.chmod(0o755)
    return f"{folder}{os.pathsep}{os.environ['PATH']}"


def test_another_tool_version_changes_the_tools_hash(other_openroad):
    plain = frozen(ROOT, "tools")
    other = frozen(ROOT, "tools", env=environment(PATH=other_openroad))
    assert plain.returncode == 0 and other.returncode == 0, plain.stderr + other.stderr
    assert plain.stdout.split()[-1] != other.stdout.split()[-1]


def test_a_changed_tools_hash_is_refused(other_openroad):
    good = listed()[("pktbuf", "full")]["inputs_sha256"]
    passed = frozen(ROOT, "inputs", "pktbuf", "full", good)
    assert passed.returncode == 0, passed.stdout + passed.stderr
    refused = frozen(ROOT, "inputs", "pktbuf", "full", good, env=environment(PATH=other_openroad))
    assert refused.returncode != 0
    assert names("pktbuf", "full").search(refused.stdout + refused.stderr)


def test_a_changed_tool_file_is_refused(tmp_path):
    # a copy of the platform's folder in a flow tree with one changed byte
    flow = Path(os.environ.get("FLOW_HOME", ""))
    assert (flow / "Makefile").is_file(), "FLOW_HOME must name the flow for the tools hash"
    copy = tmp_path / "flow"
    copy.mkdir()
    for item in flow.iterdir():
        (copy / item.name).symlink_to(item)
    (copy / "platforms").unlink()
    (copy / "platforms").mkdir()
    for item in (flow / "platforms").iterdir():
        (copy / "platforms" / item.name).symlink_to(item)
    (copy / "platforms" / "ihp-sg13g2").unlink()
    shutil.copytree(flow / "platforms" / "ihp-sg13g2", copy / "platforms" / "ihp-sg13g2", symlinks=True)
    good = listed()[("pktbuf", "full")]["inputs_sha256"]
    same = frozen(ROOT, "inputs", "pktbuf", "full", good, env=environment(FLOW_HOME=str(copy)))
    assert same.returncode == 0, same.stdout + same.stderr
    flip_byte(copy / "platforms" / "ihp-sg13g2" / "config.mk")
    refused = frozen(ROOT, "inputs", "pktbuf", "full", good, env=environment(FLOW_HOME=str(copy)))
    assert refused.returncode != 0


# Start checksum

@pytest.fixture
def dummy_start(sandbox):
    """A stand-in start database whose SHA-256 the copy's list gives for pktbuf full."""
    odb = sandbox / "start.odb"
    odb.write_bytes(b"routed start of the frozen-start tests\n" * 1000)
    text = (sandbox / "blocks/frozen.toml").read_text()
    text = text.replace(listed()[("pktbuf", "full")]["start_sha256"], sha256(odb.read_bytes()))
    (sandbox / "blocks/frozen.toml").write_text(text)
    return odb


def test_listed_start_passes_and_another_fails(sandbox, dummy_start):
    passed = frozen(sandbox, "start", "pktbuf", "full", str(dummy_start))
    assert passed.returncode == 0, passed.stdout + passed.stderr

    flip_byte(dummy_start)
    failed = frozen(sandbox, "start", "pktbuf", "full", str(dummy_start))
    assert failed.returncode != 0
    assert names("pktbuf", "full").search(failed.stdout + failed.stderr)


def test_a_missing_start_fails(sandbox, dummy_start):
    assert frozen(sandbox, "start", "pktbuf", "full", str(sandbox / "absent.odb")).returncode != 0


@pytest.mark.parametrize("block,config,sources", STARTS)
def test_repository_list_refuses_a_stand_in_start(tmp_path, block, config, sources):
    odb = tmp_path / "6_final.odb"
    odb.write_bytes(b"not the routed start\n")
    result = frozen(ROOT, "start", block, config, str(odb))
    assert result.returncode != 0
    assert names(block, config).search(result.stdout + result.stderr)


def test_a_shortened_start_checksum_matches_nothing(sandbox, dummy_start):
    # eight hex digits are no SHA-256, whatever database they begin
    text = (sandbox / "blocks/frozen.toml").read_text()
    whole = sha256(dummy_start.read_bytes())
    (sandbox / "blocks/frozen.toml").write_text(text.replace(whole, whole[:8]))
    result = frozen(sandbox, "start", "pktbuf", "full", str(dummy_start))
    assert result.returncode != 0, result.stdout + result.stderr


# Configurations that are not listed

def test_unlisted_configuration_passes_both_checks_as_not_frozen(tmp_path):
    odb = tmp_path / "6_final.odb"
    odb.write_bytes(b"reduced start\n")
    for arguments in (("inputs", "pktbuf", "reduced", "0" * 64), ("start", "pktbuf", "reduced", str(odb))):
        result = frozen(ROOT, *arguments)
        assert result.returncode == 0, result.stdout + result.stderr
        assert NOT_FROZEN.search(result.stdout + result.stderr), result.stdout + result.stderr


# Flow threads

@pytest.mark.parametrize("block,config", [("pktbuf", "full"), ("pktbuf", "drop"), ("hdrparse", "full"),
                                          ("pktbuf", "reduced"), ("hdrparse", "reduced")])
def test_thread_count_of_the_repository_list(block, config):
    result = frozen(ROOT, "threads", block, config)
    assert result.returncode == 0, result.stderr
    expected = listed()[(block, config)]["flow_threads"] if (block, config) in listed() else 4
    assert result.stdout.strip() == str(expected)


def test_listed_thread_count_is_read_from_the_list(sandbox):
    text = (sandbox / "blocks/frozen.toml").read_text()
    entry = text.index('config = "drop"')
    cut = text.index("flow_threads = 4", entry)
    (sandbox / "blocks/frozen.toml").write_text(text[:cut] + "flow_threads = 6" + text[cut + 16:])
    assert frozen(sandbox, "threads", "pktbuf", "drop").stdout.strip() == "6"
    assert frozen(sandbox, "threads", "pktbuf", "full").stdout.strip() == "4"
    output = dry_commands(sandbox, "baseline", "BLOCK=pktbuf", "CONFIG=drop", "CORES=13").stdout
    assert re.findall(r"NUM_CORES=(\S*)", output) == ["6"]


@pytest.mark.parametrize("block,config", [("pktbuf", "full"), ("hdrparse", "full"), ("pktbuf", "reduced")])
@pytest.mark.parametrize("target", ["baseline", "rerun", "eco-layout"])
def test_make_ignores_cores_for_the_flow_threads(sandbox, block, config, target):
    output = dry_commands(sandbox, target, f"BLOCK={block}", f"CONFIG={config}", "CORES=13").stdout
    counts = re.findall(r"NUM_CORES=(\S*)", output)
    assert counts and set(counts) == {"4"}, output


# A malformed list

def drop_key(sandbox, key):
    text = (sandbox / "blocks/frozen.toml").read_text()
    start = text.index('config = "full"')
    line = re.compile(rf"^{key} = .*\n", re.MULTILINE).search(text, start)
    (sandbox / "blocks/frozen.toml").write_text(text[:line.start()] + text[line.end():])


@pytest.mark.parametrize("key", ["inputs_sha256", "tools_sha256", "start_sha256", "flow_threads"])
def test_missing_key_fails(sandbox, key):
    drop_key(sandbox, key)
    good = listed()[("pktbuf", "full")]["inputs_sha256"]
    checks = {"inputs": ("pktbuf", "full", good), "start": ("pktbuf", "full", str(sandbox / "Makefile")),
              "threads": ("pktbuf", "full")}
    for check, arguments in checks.items():
        result = frozen(sandbox, check, *arguments)
        assert result.returncode != 0, (check, result.stdout, result.stderr)


def test_unreadable_list_fails(sandbox):
    (sandbox / "blocks/frozen.toml").write_text("[[start]]\nblock = \"pktbuf\nconfig = \"full\"\n")
    for arguments in (("threads", "pktbuf", "reduced"), ("inputs", "pktbuf", "reduced", "0" * 64)):
        assert frozen(sandbox, *arguments).returncode != 0, arguments


def test_a_malformed_list_stops_make_before_the_flow(sandbox):
    drop_key(sandbox, "flow_threads")
    run = sandbox / "build" / "pktbuf" / "full"
    for name in ("eco/final.odb", "start/6_final.sdc"):
        (run / name).parent.mkdir(parents=True, exist_ok=True)
        (run / name).write_text("placeholder\n")
    mark = sandbox / "flow-started"
    fake = sandbox / "fake-make"
    fake.write_text(FAKE_MAKE.format(mark=mark))
    fake.chmod(0o755)
    result = subprocess.run(["make", "--no-print-directory", "eco-layout", "BLOCK=pktbuf", "CONFIG=full",
                             f"MAKE={fake}", f"PYTHON={sys.executable}"], cwd=sandbox, capture_output=True,
                            text=True, env=environment(), timeout=600)
    assert result.returncode != 0
    assert not mark.exists(), mark.read_text()


@pytest.mark.parametrize("value", ["0", "-4", '"four"', "2.5"])
def test_a_thread_count_that_is_no_positive_integer_fails(sandbox, value):
    text = (sandbox / "blocks/frozen.toml").read_text()
    entry = text.index('config = "drop"')
    cut = text.index("flow_threads = 4", entry)
    (sandbox / "blocks/frozen.toml").write_text(text[:cut] + f"flow_threads = {value}" + text[cut + 16:])
    result = frozen(sandbox, "threads", "pktbuf", "drop")
    assert result.returncode != 0, result.stdout


def test_inputs_hash_of_a_missing_input_fails():
    result = subprocess.run(["scripts/inputs_hash.sh", "blocks/pktbuf/rtl", "blocks/pktbuf/flow/area_absent.mk"],
                            cwd=ROOT, capture_output=True, text=True, timeout=120)
    assert result.returncode != 0, result.stdout
