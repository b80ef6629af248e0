# pktbuf full: buffer trees, room on the wire use, count budgets and dont_touch

Runs K and L are the first full-size runs of the tool with buffer-tree rebuilds, the room test on the measured wire
use, step budgets as counts, per-sink clock periods in the criticality margin, the stub buffer at macro outputs and
the dont_touch lists of the block owner. Both ran on the third full start (commit 81de130, inputs `df6928b4...`,
runs/pktbuf-baseline.md) with `make eco CONFIG=full`, on a machine shared with CI and a flow run of another block
(load average 10 to 30 on 15 cores). Run J (runs/pktbuf-eco-3.md) stays the record of the tool before these
changes.

## Run K (tool at f0e6bc9): refused by the room test

Two rounds in 2,212 s. Round 2 planned fixes for every miss left after round 1's extraction, and the room test
refused each of them, so the run ended with 2 slew and 3 hold misses in the tool's own figures:

    func_slow max_slew _72725_/Y 1.429 crowded_channel | new wires of _34992_ through gcell (1044.0, 475.2)-(1051.2, 482.4) V: 18.4 of 20.1 tracks, limit 0.90
    func_fast hold u_port\[2\].u_core.u_data_bank\[1\].u_sram/A_DIN[1] -0.049 crowded_channel | ... H: 20.6 of 22.9 tracks, limit 0.90

The wire map compares each gcell's use with the global router's capacity, from which the flow's layer adjustments
are taken off. The start's own routes fill gcells up to 1.09 (horizontal) and 1.07 (vertical) of that capacity with
no router marker, and 15 horizontal and 40 vertical gcells lie above 0.90. Run J had made and routed the same kind
of repairs there. Fix (3ec57ef): the pktbuf run configurations set `congestion_limit = 1.0`, so a new wire is
refused only where it takes a gcell past the router's capacity. The same commit raised the reduced block's hold band
to 0.06 ns, after CI's round put a delay cell planned to +40 ps at an SRAM data input that came out at -5 ps.

## Run L (tool at 3ec57ef)

Two rounds in 1,896 s, reproducible (no guard cut). Figures of the tool's own extraction:

| view | figure | start | run L |
|---|---|---|---|
| func_slow, div_slow | slew / capacitance misses | 77 / 10 | 0 / 0 |
| func_fast, div_fast | slew / capacitance misses | 0 / 2 | 0 / 0 |
| func_slow, div_slow | hold misses | 47 | 0 |
| func_fast, div_fast | hold misses | 94 | 0 |
| func_slow | setup WNS / TNS (ns) | -0.285 / -11.75 | -0.205 / -4.52 |
| div_slow | setup WNS / TNS (ns) | -0.250 / -1.20 | -0.026 / -0.07 |
| all | cell area (um2) | 698,524 | 702,403 (+0.56%) |

261 cells were added (17 electrical, 215 hold, 29 setup), 78 resized and 33 removed.

Sign-off judged the result in fresh processes, each group in its own folder, five side by side in 26 minutes
(`make judge-eco bars CONFIG=full ECO=eco-l`). Every group passes as a result: timing (its slack check fails on the
setup items only), layout (placement, macros, grid, routing, antenna), structure, drc (0 markers, 1,449 s on 5
cores), equiv and frozen. `scripts/check_bars.py` on the per-view figures from fresh sessions on sign-off's SPEF:

| view | figure | start | run L |
|---|---|---|---|
| func_slow, div_slow | slew / capacitance misses | 77 / 10 | 0 / 0 |
| func_fast, div_fast | slew / capacitance misses | 0 / 2 | 0 / 0 |
| func_slow, div_slow | hold misses | 47 | 0 |
| func_fast, div_fast | hold misses | 94 | 0 |
| func_slow | setup WNS / TNS (ns) | -0.285 / -11.75 | -0.205 / -4.52 (61.5% cut) |
| div_slow | setup WNS / TNS (ns) | -0.250 / -1.20 | -0.026 / -0.068 (94.4% cut) |
| all | cell area, sign-off (um2) | 698,524 | 702,400 (+0.56%) |

Sign-off's own lines:

    hold/func/fast_1p32V_m40C pass 0.025698 ns (at least 0), u_ingress[0].u_port.header[9]$_DFFE_PN0P_/Q to u_port[3].u_core.u_desc_sram/A_DIN[25]
    hold/func/typ_1p20V_25C pass 0.05184 ns (at least 0), u_ingress[1].u_port.write_data[7]$_DFFE_PN0P_/Q to u_port[1].u_core.u_data_bank[1].u_sram/A_DIN[7]
    setup/func/slow_1p08V_125C fail -0.20488 ns (at least 0), ... 63 of 5816 endpoints miss, by 4.523 ns in all
    PASS  drc          3 of 3 items passed, 1449 s
    PASS: 0 bars missed or not judged

The electrical check passes all 19 of its items, the typical corner included, and every hold item passes.

### Time and reroute per round

| step | round 1 (s) | round 2 (s) |
|---|---|---|
| prepare (wire map, views) | 14 | 15 |
| electrical | 91 | 4 |
| hold | 30 | 4 |
| setup (800 trials) | 857 | |
| reroute | 467 | 295 |
| extraction and timing | 35 | 44 |
| nets rerouted (pins changed) / wires destroyed | 917 / 649 | 54 / 28 |
| detailed route / antenna repair and second route | 176 / 274 | 139 / 145 |

Timing the start took 35 s before round 1. Round 1's reroute of 917 nets took 467 s, 0.51 s a net, against
run J's 0.73 s.

### Buffer trees

`isonzo plan blocks/pktbuf/eco_full.toml` (tool at 3ec57ef, 950 s on the loaded machine) reads 56 trees of 64
leaves or more on the start. Two carry a violation. The table gives the trees of 100 leaves or more, the two with a
violation, and what run L did; the other rows are in the plan's own output. A whole rebuild's `removed` counts
the stock cells that go and `kept` those left on paths to critical leaves.

| root net | leaves | stock cells | depth | worst slew (ns) / load (pF) against limit | violating nets | whole rebuild planned | run L |
|---|---|---|---|---|---|---|---|
| `core_rst_n` | 2,983 | 482 | 10 | 0.591 / 1.0, 0.093 / 0.3 | 0 | 332 cells (bound 324), depth 5, 385 rerouted, 351 removed, 131 kept | no violation |
| `core_read_index[3]` | 1,068 | 184 | 8 | 0.424 / 1.0, 0.066 / 0.3 | 0 | 109 cells (bound 101), depth 5, 132 rerouted | no violation |
| `core_read_index[4]` | 595 | 96 | 7 | 0.590 / 1.0, 0.178 / 0.6 | 0 | 39 cells (bound 36), depth 3, 52 rerouted | no violation |
| `egress_rst_n` | 570 | 93 | 5 | 0.496 / 1.0, 0.079 / 0.3 | 0 | 84 cells (bound 80), depth 4, 87 rerouted | no violation |
| `core_read_index[1]` | 484 | 84 | 6 | 0.475 / 1.0, 0.075 / 0.3 | 0 | 79 cells (bound 68), depth 6, 80 rerouted | no violation |
| `core_read_index[2]` | 472 | 80 | 6 | 0.741 / 1.0, 0.117 / 0.3 | 0 | 46 cells (bound 43), depth 3, 60 rerouted | no violation |
| `_16093_` | 339 | 55 | 6 | 0.563 / 1.0, 0.174 / 0.6 | 0 | 54 cells (bound 48), depth 6, 55 rerouted | no violation |
| `reg_rst_n` | 308 | 50 | 9 | 0.691 / 1.0, 0.109 / 0.3 | 0 | 48 cells (bound 43), depth 5, 49 rerouted | no violation |
| `u_port[0..3].u_core.last_owner[0]` | 211 each | 32 to 36 | 6 to 9 | up to 0.711 / 1.0 | 0 | 19 to 22 cells, 25 to 28 rerouted | no violation |
| `core_read_index[5]` | 198 | 33 | 6 | **1.214** / 1.0, 0.367 / 0.6 | 1 | 18 cells (bound 16), depth 3, 23 rerouted | local fix kept: `place19669` buf_2 to buf_4 (2 nets rerouted); the subtree rebuild was refused, since it would leave the violating net on a kept cell |
| `egress_read_index[3]` | 185 | 50 | 6 | 0.369 / 1.0, 0.058 / 0.3 | 0 | 27 cells (bound 26), depth 2, 28 rerouted | no violation |
| `u_port[0..3].u_fifo.read_bin[0]` | 137 to 141 | 30 to 40 | 5 to 6 | up to 0.319 / 1.0 | 0 | three: nothing to plan (every leaf critical, dont_touch or a port); `[2]`: 2 cells, 4 rerouted | no violation |
| `u_port[0..3].u_core.last_owner[1]` | 111 to 114 | 18 to 19 | 5 to 8 | up to 0.586 / 1.0 | 0 | 9 to 11 cells, 12 to 13 rerouted; `[2]`: the root cannot take its loads | no violation |
| `_15725_` | 64 | 11 | 4 | **1.207** / 1.0, 0.189 / 0.3 | 1 | 12 cells (bound 8), depth 4, 13 rerouted | local fix kept: `place17799` buf_1 to buf_2 (2 nets rerouted against 13) |

Both violating trees were priced, and the local upsize of the violating net's driver rerouted 2 nets against 13
and more for the smallest subtree rebuild, so the local fix won as the specification says. No tree rebuild was kept
at full size. The rebuild itself is shown at full size by the plan-only run above, on real violations by CI's tool
round (a subtree under `net2865` and the whole `u_ingress[0].u_port.state[1]` tree kept on the reduced start under
CI's constraints), and by the unit cases of `tests/unit/test_forest_spec.py`.

### Hold conflicts between corners

`scripts/hold_conflicts.py build/pktbuf/full/eco-l`:

| kind | div | func |
|---|---|---|
| hold trials undone for slow-corner setup | 0 | 0 |
| hold pins passed over for slow-corner setup room | 3 | 3 |
| hold fixes kept upstream of a pin without setup room | 3 | 3 |
| electrical fixes kept with companion delay cells | 1 | 1 |
| setup moves undone for opening hold | 0 | 0 |
| hold_setup_conflict left in the report | 0 | 0 |

The three upstream fixes are on address pins of `u_port[1].u_core.u_desc_sram`. For example `A_ADDR[2]` needed
0.867 ns of slow-corner delay for its fast-corner hold, and had 0.586 ns of setup room in each mode, so it took two
`sg13g2_dlygate4sd2_1` one stage up, at `_42386_/B`:

    path u_port[1].u_core.tail[37]$_DFFE_PN0P_/Q -> _42385_/A2 -> _42385_/Y -> _42386_/B -> _42386_/Y -> u_desc_sram/A_ADDR[2]

The electrical fix of `net18664` (an upsize of the buffer `place18665` for a slew miss) opened hold at
`u_port[3].u_core.u_data_bank[1].u_sram/A_DIN[12]`, and its trial took one `sg13g2_dlygate4sd2_1` at that pin.
No hold trial was undone for setup, no setup move for hold, and no hold_setup_conflict was left.

### dont_touch

`scripts/dont_touch_check.py blocks/pktbuf/eco_full.toml build/pktbuf/full/start/6_final.odb
build/pktbuf/full/eco-l/final.odb` passes: 96 cells and 55 nets listed, every one with its master, placement and
connections unchanged, and every listed net's wires the same shapes (not rerouted). No violation of the start or
the result lies on a listed object, so the report gives no `dont_touch` reason here; CI's round, under its tighter
slew limit, reports the synchroniser and reset-synchroniser pins as `dont_touch`.

### Replay

`make replay-check CONFIG=full ECO=eco-l` replayed the change list on a clean copy of the start in 1,015 s (round 1
routed with 0 markers, round 2 in 327 s with 0 markers). `isonzo.compare` reports that run and replay agree:
instances, placement, nets, router markers and every view figure.

## What was not checked

The typical corner has no view in the tool. DRC noise is from the no-edit rerun of runs/pktbuf-baseline.md (zero).
No tree rebuild was kept at full size, since no tree's violation was cheaper to fix by a rebuild.
