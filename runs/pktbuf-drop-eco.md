# pktbuf drop: the tool's run

The tool ran on the drop's start (`runs/pktbuf-drop-baseline.md`, inputs `4d034b70...`) with
`blocks/pktbuf/eco_drop.toml`, which is `eco_full.toml` with only its paths changed. The run is part of release
2's `make results CONFIG=drop` from a clean clone (`runs/release-2.md`): tool at 7512f89, `make eco CONFIG=drop`,
two rounds. It is the tool's first run on the drop, made after the start's record was committed, and no tool change
was made for this block. Every figure below is sign-off's in fresh processes (`make judge-eco`) and
`scripts/view_figures.py` on sign-off's SPEF, unless it is named as the tool's.

The release's uninterrupted `make results CONFIG=drop` at 2f43c57, whose tool is that of 7512f89, rebuilt the
same start byte for byte and gave a change list byte-identical to this run's, in 2,539 s beside hdrparse's steps.
Every sign-off group passes as a result again (drc 0 markers in 2,754 s), the replay agrees (1,792 s), `make bars`
passes and the per-view figures are the same file, so the tables below hold for both runs.

## Before and after

| view | figure | start | result |
|---|---|---|---|
| func_slow, div_slow | slew / capacitance misses | 65 / 4 | 0 / 0 |
| func_fast, div_fast | capacitance misses | 1 | 0 |
| func_slow, div_slow | hold misses (WNS ns) | 7 (-0.074) | 0 (+0.061) |
| func_fast, div_fast | hold misses (WNS ns) | 29 (-0.063) | 0 (+0.001) |
| func_slow | setup WNS / TNS (ns), endpoints | -0.561 / -10.80, 59 | -0.520 / -4.17, 30 (61.4% cut) |
| div_slow | setup WNS / TNS (ns), endpoints | -0.295 / -1.52, 7 | -0.021 / -0.036, 3 (97.6% cut) |
| all | cell area, sign-off (um2) | 722,240 | 724,147 (+0.26%) |

116 cells were added (21 electrical, 84 hold, 11 setup), 84 resized and 29 removed. `make bars` gives
`PASS: 0 bars missed or not judged`.

Sign-off's lines on the result:

    fail setup/func/slow_1p08V_125C -0.52034 ns (at least 0), u_port[1].u_fifo.read_bin[1]$_DFFE_PN0P_/Q to u_port[1].u_egress.crc[19]$_DFFE_PN0P_/D; 30 of 6083 endpoints miss, by 4.168 ns in all
    fail setup/div/slow_1p08V_125C -0.020769 ns (at least 0), u_port[1].u_core.owner[0]$_DFFE_PN0P_/Q to u_port[1].u_core.g_stats[3].packets[15]$_DFFE_PN0P_/D; 3 of 6083 endpoints miss, by 0.0364 ns in all
    hold/func/fast_1p32V_m40C pass 0.001107 ns (at least 0), u_ingress[0].u_port.write_data[16]$_DFFE_PN0P_/Q to u_port[1].u_core.u_data_bank[0].u_sram/A_DIN[16]
    hold/func/typ_1p20V_25C pass 0.027728 ns (at least 0), u_ingress[0].u_port.write_data[16]$_DFFE_PN0P_/Q to u_port[1].u_core.u_data_bank[0].u_sram/A_DIN[16]

Every sign-off group passes as a result: timing (only the two slow setup items fail, and electrical passes all 19
items, the typical corner included), layout (placement, macros, grid, routing, antenna, power at 103.2 mW and ir),
structure, equiv (6 of 6) and frozen (3 of 3). Sign-off's drc finds no marker in the result (3,642 s on 5 cores), as on the start and its no-edit rerun, so no
marker is new.

The worst fast hold slack is +1.1 ps, at an SRAM data input of `u_port[1]` bank 0. It meets the bar, but lies far
inside the configuration's 60 ps hold band: the round ends once no endpoint misses, and this one came out of round
2's extraction above zero, so no round was left to widen it. The README lists the best-round rule's tie on slacks
inside the band among the known issues.

## Rounds

The tool took 2,769 s, reproducible (no guard cut), on a machine at load averages of 10 to 25, beside the hdrparse
start's judge, its rerun's DRC and a CI run. The report's step times:

| step | round 0 (s) | round 1 (s) | round 2 (s) |
|---|---|---|---|
| extraction and timing of the start | 58 | | |
| prepare (wire map, views) | | 35 | 24 |
| electrical | | 136 | 36 |
| hold | | 30 | 17 |
| setup (800 trials) | | 756 | |
| reroute | | 659 | 850 |
| extraction and timing | | 64 | 68 |

Round 1 kept 266 fixes and its extraction left 3 fast hold misses per mode; round 2 kept 23 fixes and cleared
them. The run stopped there, since nothing fixable was left and round 2 had lost 0.024 ns of setup against its
estimate. The 33 violations left are the slow setup endpoints of the two modes, each `not_converged`:

    isonzo: round 2: after extraction func_slow slew 0 cap 0 fanout 0 hold 0 setup -0.520/-4.17; func_fast slew 0 cap 0 fanout 0 hold 0 setup 0.000/0.00; div_slow slew 0 cap 0 fanout 0 hold 0 setup -0.021/-0.04; div_fast slew 0 cap 0 fanout 0 hold 0 setup 0.000/0.00; cell area 724147.0 um2
    isonzo: stop: no fixable electrical or hold violation and a setup gain of -0.024 ns
    isonzo: done in 2769 s: 33 violations left; report in .../eco/report.txt

Setup repair cut func TNS by 61% and left the worst path, the egress CRC of port 1, 41 ps better. On the full
start the same configuration cut 61.5%. Round 2's reroute took 850 s for 23 edits, against 308 s on the full
start in release 1.0, since it ran beside two sign-off DRC runs.

## Replay

`make replay-check CONFIG=drop` replayed the change list on a clean copy of the start in 2,616 s beside the
result's judge (round 1 routed in 1,178 s), and `isonzo.compare` reports that run and replay agree.

## Hold conflicts and dont_touch

`scripts/hold_conflicts.py build/pktbuf/drop/eco` reads both rounds' structured logs. In each mode 2 electrical
fixes were kept with a companion delay cell (for example round 1's fix of `out_data[50]`, which opened hold at
`u_port[2].u_core.u_data_bank[1].u_sram/A_ADDR[6]`). No hold trial was undone for setup, no setup move for hold, no
pin was passed over for setup room, and no `hold_setup_conflict` is left.

`scripts/dont_touch_check.py blocks/pktbuf/eco_drop.toml build/pktbuf/drop/start/6_final.odb build/pktbuf/drop/eco/final.odb`
passes: the 92 listed cells and 51 nets, and the 5 cells and 5 nets that validation derived as buffer chains
between kept objects (`hold22857`, `input2789` and three more), are unchanged. On the drop the chain rule met a new
start for the first time, and it found the chains without a list naming them.

![placement of the drop's result](pktbuf-drop-eco-placement.png)

## Not run

- `isonzo plan` was not run on the drop, so there is no table of its trees of 64 leaves or more. The report lists
  the nets that the electrical step rebuffered, none of them a tree rebuild.
- Metal density is not checked, as on every start.
