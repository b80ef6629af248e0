"""Figures of the kit's buffers and inverters, typed in from its Liberty and LEF files."""

from isonzo.model import CellModel, WireModel

CORNERS = ("slow", "fast")

# Liberty: sg13g2_stdcell_slow_1p08V_125C.lib and sg13g2_stdcell_fast_1p32V_m40C.lib.
# Per (cell, corner): pin A capacitance (pF), pin X/Y max_capacitance (pF), then d0 (ns), r (ns/pF) and
# s0 (ns), k (ns/pF). The last four are least-squares lines through the seven load points of the cell_rise,
# cell_fall, rise_transition and fall_transition tables (TIMING_DELAY_7x7ds1) at the 0.174 ns input slew
# row, the worse of rise and fall taken for each coefficient.
LIBERTY = {
    ("buf_1", "slow"): (0.00212, 0.3, 0.1502, 4.356, 0.0177, 6.209),
    ("buf_2", "slow"): (0.00245, 0.6, 0.1760, 2.184, 0.0207, 3.105),
    ("buf_4", "slow"): (0.00346, 1.2, 0.2055, 1.094, 0.0245, 1.547),
    ("buf_8", "slow"): (0.00800, 2.4, 0.1841, 0.546, 0.0230, 0.776),
    ("buf_16", "slow"): (0.01592, 4.8, 0.1842, 0.274, 0.0236, 0.389),
    ("inv_1", "slow"): (0.00270, 0.3, 0.1065, 4.411, 0.0302, 6.118),
    ("inv_2", "slow"): (0.00534, 0.6, 0.1031, 2.212, 0.0282, 3.062),
    ("inv_4", "slow"): (0.01055, 1.2, 0.1022, 1.109, 0.0280, 1.535),
    ("inv_8", "slow"): (0.02112, 2.4, 0.1018, 0.556, 0.0279, 0.768),
    ("inv_16", "slow"): (0.04114, 4.8, 0.1051, 0.278, 0.0292, 0.385),
    ("buf_1", "fast"): (0.00245, 0.3, 0.0777, 1.780, 0.0093, 2.585),
    ("buf_2", "fast"): (0.00282, 0.6, 0.0944, 0.893, 0.0114, 1.296),
    ("buf_4", "fast"): (0.00399, 1.2, 0.1167, 0.447, 0.0136, 0.643),
    ("buf_8", "fast"): (0.00925, 2.4, 0.0999, 0.224, 0.0125, 0.323),
    ("buf_16", "fast"): (0.01841, 4.8, 0.1008, 0.112, 0.0132, 0.162),
    ("inv_1", "fast"): (0.00306, 0.3, 0.0739, 1.902, 0.0361, 2.477),
    ("inv_2", "fast"): (0.00606, 0.6, 0.0722, 0.956, 0.0350, 1.242),
    ("inv_4", "fast"): (0.01199, 1.2, 0.0716, 0.481, 0.0346, 0.622),
    ("inv_8", "fast"): (0.02398, 2.4, 0.0715, 0.241, 0.0344, 0.312),
    ("inv_16", "fast"): (0.04627, 4.8, 0.0756, 0.121, 0.0358, 0.156),
}

# Liberty cell area (um2) and LEF SIZE width (um); every cell is one 3.78 um row high
AREA_WIDTH = {
    "buf_1": (7.2576, 1.92),
    "buf_2": (9.0720, 2.40),
    "buf_4": (14.5152, 3.84),
    "buf_8": (23.5872, 6.24),
    "buf_16": (45.3600, 12.00),
    "inv_1": (5.4432, 1.44),
    "inv_2": (7.2576, 1.92),
    "inv_4": (10.8864, 2.88),
    "inv_8": (18.1440, 4.80),
    "inv_16": (34.4736, 9.12),
}

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# default_max_fanout of both libraries, and the max_transition of every buffer and inverter input (ns)
MAX_FANOUT = 8
CELL_INPUT_MAX_SLEW = 2.5074

# Sink pins, (capacitance pF, max_transition ns) per corner.
# sg13g2_dfrbp_1 pins D and RESET_B in the two stdcell libraries above.
FLOP_D = {"slow": (0.00146, 2.5074), "fast": (0.00165, 2.5074)}
FLOP_RESET = {"slow": (0.00478, 2.5074), "fast": (0.00552, 2.5074)}
# RM_IHPSG13_1P_1024x64_c2_bm_bist, bus A_ADDR (pin A_ADDR[0] capacitance, bus max_transition), in the
# slow_1p08V_125C and fast_1p32V_m55C SRAM libraries of libs.ref.
SRAM_ADDR = {"slow": (0.00625, 0.5952), "fast": (0.00562, 0.38)}

# Library guard band as used in the specification's [guard] example
GUARD = 0.90

# Signal wire of the platform's setRC.tcl (2.07259E-03 kohm/um, 1.73072E-04 pF/um), capacitance scaled by
# the capacitance_scale of the specification's example corners (1.12 slow, 0.88 fast).
WIRE = WireModel(
    r_per_um={"slow": 2.07259, "fast": 2.07259},
    c_per_um={"slow": 1.73072e-4 * 1.12, "fast": 1.73072e-4 * 0.88},
)


def cell(name, corner):
    input_cap, max_cap, d0, r, s0, k = LIBERTY[(name, corner)]
    area, width = AREA_WIDTH[name]
    return CellModel(
        name="sg13g2_" + name,
        inverting=name.startswith("inv"),
        area=area,
        width=width,
        input_cap=input_cap,
        max_cap=GUARD * max_cap,
        max_fanout=MAX_FANOUT,
        delay=(d0, r),
        slew=(s0, k),
    )


def per_corner(name):
    return {corner: cell(name, corner) for corner in CORNERS}


def buffers():
    return [per_corner(f"buf_{size}") for size in (1, 2, 4, 8, 16)]


def inverters():
    return [per_corner(f"inv_{size}") for size in (1, 2, 4, 8, 16)]


def masters():
    return {f"sg13g2_{name}": per_corner(name) for name in AREA_WIDTH}
