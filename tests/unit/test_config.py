import os
import shutil
from pathlib import Path

import pytest

from isonzo.config import InputError, load_config

CONFIG_CASES = Path(__file__).resolve().parents[1] / "cases" / "config"
DESIGN_FILES = ["design/6_final.odb", "design/6_final.v", "design/slow.spef", "sdc/pktbuf_func.sdc",
                "sdc/pktbuf_div.sdc"]


def same(a, b):
    return Path(a).resolve() == Path(b).resolve()


@pytest.fixture
def workspace(tmp_path):
    """A copy of the configuration cases beside placeholder design files, which load_config only locates."""
    for toml in CONFIG_CASES.glob("*.toml"):
        shutil.copy(toml, tmp_path / toml.name)
    for name in DESIGN_FILES:
        (tmp_path / name).parent.mkdir(parents=True, exist_ok=True)
        (tmp_path / name).write_text("placeholder for the configuration tests\n")
    return tmp_path


@pytest.fixture
def pdk_root():
    root = os.environ.get("PDK_ROOT")
    assert root, "PDK_ROOT must name the kit for the configuration example"
    return Path(root)


def test_specification_example_loads(workspace, pdk_root):
    config = load_config(workspace / "example.toml")
    assert same(config.design.db, workspace / "design" / "6_final.odb")
    assert same(config.design.netlist, workspace / "design" / "6_final.v")
    assert config.design.top == "pktbuf"
    assert [(c.name, c.role) for c in config.corners] == [("slow", "slow"), ("fast", "fast")]
    assert same(config.corners[0].spef, workspace / "design" / "slow.spef")
    assert config.corners[1].spef is None
    assert config.corners[0].capacitance_scale == pytest.approx(1.12)
    assert config.corners[1].capacitance_scale == pytest.approx(0.88)
    assert same(config.corners[0].liberty[0],
                pdk_root / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    assert [m.name for m in config.modes] == ["func", "div"]
    assert same(config.modes[1].sdc, workspace / "sdc" / "pktbuf_div.sdc")
    assert same(config.extraction.rules, pdk_root / "ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules")
    assert config.dont_touch.nets == ["u_sync_*/meta"]
    assert config.cells.buffers[-1] == "sg13g2_buf_16"
    assert config.budget.area_pct == pytest.approx(3.0)
    assert config.budget.reserve_fraction == pytest.approx(0.2)
    assert config.guard.hold_ns == pytest.approx(0.02)
    assert config.room.search_radius_um == pytest.approx(40)
    assert config.route.layer_adjustments["Metal2"] == pytest.approx(0.65)
    assert config.route.threads == 12


def test_view_names_are_mode_corner(workspace, pdk_root):
    config = load_config(workspace / "example.toml")
    assert sorted(view.name for view in config.views) == ["div_fast", "div_slow", "func_fast", "func_slow"]


def test_environment_variables_are_expanded(workspace, pdk_root, monkeypatch):
    monkeypatch.setenv("ISONZO_TEST_DESIGN", str(workspace / "design"))
    config = load_config(workspace / "env_paths.toml")
    assert same(config.design.db, workspace / "design" / "6_final.odb")
    assert same(config.corners[0].spef, workspace / "design" / "slow.spef")


def test_relative_paths_follow_the_file_not_the_working_folder(workspace, pdk_root, monkeypatch):
    monkeypatch.chdir(workspace / "design")
    config = load_config(Path("..") / "example.toml")
    assert same(config.design.db, workspace / "design" / "6_final.odb")


@pytest.mark.parametrize("case, word", [
    ("unknown_key", "search_radius"),
    ("unknown_table", "routing"),
    ("missing_role", "role"),
    ("missing_file", "6_final_missing.v"),
])
def test_bad_configuration_raises_input_error(workspace, pdk_root, case, word):
    with pytest.raises(InputError) as error:
        load_config(workspace / f"{case}.toml")
    assert word in str(error.value)


def test_missing_configuration_file(tmp_path):
    with pytest.raises(InputError):
        load_config(tmp_path / "absent.toml")


def test_example_is_the_control_for_the_bad_cases():
    # Each bad case differs from the example in one line, besides its first comment line.
    example = (CONFIG_CASES / "example.toml").read_text().splitlines()[1:]
    for case in ("unknown_key", "unknown_table", "missing_file"):
        lines = (CONFIG_CASES / f"{case}.toml").read_text().splitlines()[1:]
        assert len(lines) == len(example)
        assert sum(a != b for a, b in zip(lines, example)) == 1, case
    lines = (CONFIG_CASES / "missing_role.toml").read_text().splitlines()[1:]
    assert [line for line in example if line not in lines] == ['role = "fast"']
