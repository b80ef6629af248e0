"""The modes and SDC files that scripts/view_figures.py times, taken from a sign-off configuration."""
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from view_figures import modes  # noqa: E402


@pytest.fixture(autouse=True)
def at_root(monkeypatch):
    monkeypatch.chdir(ROOT)


@pytest.mark.parametrize("block", ["pktbuf", "hdrparse"])
@pytest.mark.parametrize("suffix", ["", "_reduced"])
def test_block_modes(block, suffix):
    found = modes(f"signoff/{block}{suffix}.toml")
    assert list(found) == ["func", "div"]
    # the first pktbuf start reads its frozen copy of the block's SDC
    for mode in ("func", "div"):
        [sdc] = found[mode]
        assert sdc.startswith(f"blocks/{block}/") and sdc.endswith(f"/flow/{block}_{mode}.sdc")
        assert (ROOT / sdc).is_file()


def test_no_mode_fails(tmp_path):
    config = tmp_path / "bare.toml"
    config.write_text('design = "blocks/hdrparse/design.json"\n')
    with pytest.raises(SystemExit, match="no \\[\\[mode\\]\\]"):
        modes(config)


def test_mode_without_sdc_fails(tmp_path):
    config = tmp_path / "nosdc.toml"
    config.write_text('[[mode]]\nname = "func"\n')
    with pytest.raises(SystemExit, match="mode func has no SDC"):
        modes(config)


def test_missing_sdc_fails(tmp_path):
    config = tmp_path / "missing.toml"
    config.write_text('[[mode]]\nname = "func"\nsdc = ["blocks/hdrparse/flow/absent_func.sdc"]\n')
    with pytest.raises(SystemExit, match="absent_func.sdc not found"):
        modes(config)
