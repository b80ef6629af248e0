import os
from pathlib import Path

import pytest

from isonzo.liberty import read_libraries
from isonzo.validate import check_liberty_limits, low_limits

LIMIT_CASE = Path(__file__).resolve().parents[1] / "cases" / "liberty" / "limit_below_table.lib"
SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"


def kit_file(variable, relative):
    root = os.environ.get(variable)
    assert root, f"{variable} must be set for this test"
    path = Path(root) / relative
    assert path.is_file(), f"{path} is missing"
    return path


def test_limit_below_own_table_is_flagged():
    libraries = {"slow": read_libraries([LIMIT_CASE])}
    found = low_limits(libraries, macros={"isonzo_macro"})
    assert [(item.master, item.pin, item.kind) for item in found] == [("isonzo_macro", "DOUT_BAD", "max_capacitance")]
    assert found[0].limit == pytest.approx(6.4e-14)
    assert found[0].floor == pytest.approx(0.0008)


def test_flagged_pin_is_one_validation_finding_naming_file_and_pin():
    libraries = {"slow": read_libraries([LIMIT_CASE])}
    findings = check_liberty_limits(libraries, macros={"isonzo_macro"})
    assert len(findings) == 1
    finding = findings[0]
    assert finding.check == "liberty_limits"
    assert "DOUT_BAD" in finding.object and "DOUT_OK" not in finding.object
    assert LIMIT_CASE.name in finding.file or LIMIT_CASE.name in finding.message
    assert "macro_pin" in finding.message


def test_listed_macro_pin_is_marked_listed():
    libraries = {"slow": read_libraries([LIMIT_CASE])}
    found = low_limits(libraries, macros={"isonzo_macro"}, macro_pins=["isonzo_macro/DOUT_BAD"])
    assert [item.listed for item in found] == [True]


def test_platform_sram_view_flags_a_dout():
    # The platform copy writes A_DOUT max_capacitance as 6.4e-14 pF against tables from 0.0008 pF.
    path = kit_file("FLOW_HOME", f"platforms/ihp-sg13g2/lib/{SRAM}_slow_1p08V_125C.lib")
    found = low_limits({"slow": read_libraries([path])})
    dout = [item for item in found if item.pin.startswith("A_DOUT") and item.kind == "max_capacitance"]
    assert len(dout) == 64
    assert all(item.master == SRAM and item.macro for item in dout)
    findings = [f for f in check_liberty_limits({"slow": read_libraries([path])}) if "A_DOUT" in f.object]
    assert len(findings) == 1, "the A_DOUT bus is reported once per corner"


def test_kit_sram_view_is_clean():
    path = kit_file("PDK_ROOT", f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{SRAM}_slow_1p08V_125C.lib")
    found = low_limits({"slow": read_libraries([path])})
    assert not [item for item in found if item.pin.startswith("A_DOUT") and item.kind == "max_capacitance"]


def test_inserted_cells_have_no_low_limit():
    path = kit_file("PDK_ROOT", "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    found = low_limits({"slow": read_libraries([path])})
    inserted = [item for item in found if item.master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate"))]
    assert not inserted, inserted[:5]
