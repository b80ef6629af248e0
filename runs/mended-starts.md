# The frozen starts built again from the mended RTL and the corrected mode-2 constraints

The reset mends (`runs/reset-mends.md`) change the logic of all three frozen starts, and the mode-2 port budgets
(`runs/mode2-port-budgets.md`) their constraints, so each start was built again by one `make results` in a clean
clone of its own with an empty build folder (`CORES=5`), the three side by side with CI runs on the same machine
(load averages 10 to 20 on 15 cores). The stock flow is unchanged. The starts had left `blocks/frozen.toml` for the
builds; each is listed again with the hashes below. Each was later rebuilt from main (section Rebuilds below)
and came out byte for byte the same.

| start | commit | wall time | peak memory | inputs SHA-256 | `6_final.odb` SHA-256 |
|---|---|---|---|---|---|
| hdrparse full | 2869719 | 2 h 32 min | 2.44 GB | `8ee89d86...` | `6ba50815...` |
| pktbuf drop | 44e11d0 (RTL and flow as at 42c9ebe) | 1 h 50 min | 2.86 GB | `1dfdd999...` | `49cb417e...` |
| pktbuf full, first start | 44e11d0 (RTL and flow as at 42c9ebe) | 2 h 27 min | 3.01 GB | `b34c47f3...` | `501414cd...` |

## Rebuilds

At 1b2e708, `make baseline` rebuilt each start in a clean clone of its own with an empty build folder, the three side
by side with sign-off's drc runs, one CI run and the replays (load averages of 1 to 30 on 15 cores). Each checked
the inputs' and tools' hashes against `blocks/frozen.toml` and then the built `6_final.odb`:

| start | wall time | peak memory | printed |
|---|---|---|---|
| hdrparse full | 3 h 26 min | 2.42 GB | `hdrparse/full start 6ba50815... as listed` |
| pktbuf drop | 2 h 50 min | 2.85 GB | `pktbuf/drop start 49cb417e... as listed` |
| pktbuf full, first start | 3 h 26 min | 3.10 GB | `pktbuf/full start 501414cd... as listed` |

The full configuration of pktbuf's own RTL and the first start's frozen copy (`blocks/pktbuf/frozen/full/rtl`)
carry the same mends. In a scratch clone of 1b2e708 the copy was committed in place of `blocks/pktbuf/rtl` and the
block's own RTL put back in the working tree; `scripts/rtl_equiv.sh pktbuf HEAD OUT` then proved 18,982 of 18,982
equivalences (1,777 s). The flow's synthesis of the rebuilt starts gives 43,179 cells for the first start and
44,743 for the drop (ABC's buffers in), or 635,248 and 661,448 um2 of standard cells beside the 12 SRAMs.

## Sign-off on the starts

Sign-off's groups ran on each start in folders of their own (`make judge`, started by `make results`).

| figure (slow corner) | hdrparse | pktbuf drop | pktbuf first start |
|---|---|---|---|
| func WNS, share of the period | -0.787 ns, 13.8% of 5.7 ns | -0.330 ns, 5.7% of 5.8 ns | -0.594 ns, 11.0% of 5.4 ns |
| func TNS, endpoints | -13.63 ns, 52 | -3.96 ns, 37 | -20.72 ns, 112 |
| div WNS, TNS, endpoints | -0.408 ns, -7.07 ns, 38 | -0.030 ns, -0.042 ns, 5 | -0.146 ns, -0.424 ns, 7 |
| slew and load misses | 0 and 0 | 43 and 13 (fast 0 and 5) | 23 and 10 (fast 0 and 5) |
| hold misses, slow and fast | 0 and 0 | 2 and 13 | 82 and 102, worst -0.405 ns |
| layout group (placement, macros, grid, routing, antenna, power, ir) | pass | pass | pass |
| structure | pass | pass | pass |
| drc | pass, 0 markers | pass, 0 markers | pass, 0 markers |
| clocks check | pass | pass | fail: 216.8 ps of clock slew at the typical corner on `u_port[3].u_core.bank_word[16]$_DFF_P_/CLK` (at most 150), one pin of 5,383, in both modes |

The earlier starts, which build from e9b70b5 (release 3.0), had func WNS -0.437 ns (hdrparse, 7.7%), -0.561 ns
(drop, 9.7%) and -0.285 ns (first start, 5.3%).

hdrparse's start is outside the WNS band of 5 to 10% of the period. Its worst path runs from the FIFO's read
pointer through the match table's compare to `u_output.out_class[1]`, with an `sg13g2_a221oi_1` that the flow's
repair left driving 40 fF at a 0.85 ns slew (0.83 ns for the gate). The earlier start's worst path was the
register read `reg_addr[3]` to `u_regs.reg_rdata[1]` at -0.437 ns. The FIFO's read side gained a synchronous
clear of its pointers, which lies on the pointer's next-state logic, not on the path from the pointer to the
match table, so the move of the worst path is put down to the flow's placement and repair of a changed netlist;
the period was not derived again, which takes another build of about 2.5 hours on this machine.

On the corrected div views, hdrparse's register read from `reg_addr[3]` misses by 0.228 ns in mode 2 as well,
where the old budgets gave it about +3.5 ns.

The first start is outside the band too, and it fails sign-off's clocks check on one register's clock pin, which
the tool does not repair (its slew repair works to the SDC's 1.0 ns), so that check fails on its result as well.
Its worst path is the CRC path behind port 1's FIFO read pointer, as on the earlier start (-0.285 ns), and its hold
misses at the descriptor SRAMs' address pins grew from 47 and 94 to 82 and 102, worst -0.405 ns. The mends add
ten flops to the full configuration and none to the CRC path's data, so the loss is put down to the flow's
placement and repair of a changed netlist, which was not shown. The drop, from the same RTL, came out 0.23 ns
better than its earlier start.

## The tool on the new starts

`make eco` ran in each clone once its start's judge had begun (the `make results` runs were stopped after the
start's groups were launched, because sign-off's drc ran on one core each and would have held the tool back by
hours; the start and rerun drc runs went on by themselves). Then `make judge-eco` and `make replay-check` ran
with `CORES=9`. The tool's own report (`eco/report.txt`) and sign-off's views:

| figure (slow corner) | hdrparse | pktbuf drop | pktbuf first start |
|---|---|---|---|
| func WNS, TNS | -0.787/-13.63 to -0.473/-6.56 ns | -0.330/-3.96 to -0.105/-0.162 ns | -0.594/-20.72 to -0.446/-11.41 ns |
| div WNS, TNS | -0.408/-7.07 to -0.306/-4.03 ns | -0.030/-0.042 ns to +0.013 ns, none | -0.146/-0.424 to -0.097/-0.097 ns |
| slew, load, hold (slow) | none before or after | 43, 13, 2 to 0, 3, 0 | 23, 10, 82 to 0, 1, 0 |
| cell area | +0.34% | +0.18% | +0.51% |
| run time | 4,718 s | 7,425 s | 8,027 s |
| rounds kept | 1 (round 2 kept nothing) | 2 | 2 |

    isonzo: done in 4718 s: 44 violations left; report in .../hdrparse/full/eco/report.txt
    isonzo: done in 7425 s: 15 violations left; report in .../pktbuf/drop/eco/report.txt
    isonzo: done in 8027 s: 68 violations left; report in .../pktbuf/full/eco/report.txt

The drop's and the first start's load misses are SRAM read outputs (`A_DOUT`) whose fixes were refused as
`setup: div_slow WNS 0.000 to -0.085` and `-0.093 to -0.131`. hdrparse's result passes sign-off's timing verdict
for a result, its layout group with power (108.5 mW) and ir, structure, equiv and frozen, and its replay agrees;
`make bars` fails it on div TNS (`missed: div_slow: setup TNS -7.0741 to -4.0264 ns, not cut by half`). The drop's
layout group failed because sign-off's routing check lost its router on one tile (`openroad exited with -9`), with
placement, macros, grid, antenna, power and ir passing. The dont_touch check passes on all three results with the
configurations as committed; the runs' own configurations still listed two net patterns that match nothing.

The first start's result passes sign-off's structure, equiv and frozen, and its timing group gives the figures
above with one load miss (67.11 fF on `u_port[3].u_core.u_data_bank[1].u_sram/A_DOUT[20]`) and the clocks check
failed as on the start (218.33 ps on `u_port[3].u_core.bank_word[16]$_DFF_P_/CLK`).

## The rest of sign-off, and the replays

The groups left open above ran later in the same clones, on the same databases, with nothing else of the tool's
running (load averages of 13 to 30 on 15 cores, beside the three rebuilds below and one CI run). Each `signoff run`
had a folder of its own.

Sign-off's drc (the kit's main deck and its extra rules, each GDS held to its database first), with `CORES=4`, so
that the extra deck runs in six parts side by side; the hdrparse start's ran earlier on one core:

| layout | hdrparse | pktbuf drop | pktbuf first start |
|---|---|---|---|
| start | pass, 0 markers (10,091 s) | pass, 0 markers (2,477 s) | pass, 0 markers (2,297 s) |
| no-edit rerun (`OR_SEED` = 2) | pass, 0 markers (2,317 s) | pass, 0 markers (2,878 s) | pass, 0 markers (2,913 s) |
| tool's result | pass, 0 markers (2,283 s) | pass, 0 markers (3,227 s) | pass, 0 markers (3,168 s) |

The hdrparse start's drc printed its pass and `SIGNOFF PARTIAL`, whose exit status is 0, but its status file was
not written before that machine's runs were stopped; `scripts/signoff_verdict.py` judged its `report.json` with
exit status 0 and passed it. An earlier drc of the first start with `-j 1` ran the extra deck whole on one core and
had not ended after 3 h 20 min at a load average near 40; it was stopped and is not counted. The results' earlier
drc runs with `-j 3` were stopped unfinished in the same way.

The drop's result: the layout group's routing check had stopped when the kernel's out-of-memory killer took one
of its router processes (`openroad.bin`, 4.6 GB resident) while three tool runs and sign-off shared the machine.
`signoff run --only routing -j 2` passed alone (4 of 4 items, 542 s); the group's other six checks had passed.

The first start's result: the layout group passes (placement, macros, grid, routing, antenna, power 103.69 mW, ir;
747 s with `-j 3`). Sign-off's cell area is 698,228 um2 on the start and 701,814 um2 on the result (+0.51%), the
drop's 717,862 to 719,186 um2 (+0.18%).

`make replay-check` replayed each change list on a clean copy of its start: the drop's in 2,556 s (routes of 1,559 s
and 846 s, 0 markers), the first start's in 1,940 s (965 s and 851 s, 0 markers). `isonzo.compare` printed
`run and replay agree` for both.

`make bars`, with sign-off's cell areas, on the drop and the first start (the misses are those of the table above):

    area: 717861.9 um2 to 719186.4 um2 (+0.18%)
    missed: func_slow: max_capacitance 3 (start 13)
    FAIL: 8 bars missed or not judged

    area: 698228.3 um2 to 701813.5 um2 (+0.51%)
    missed: func_slow: setup TNS -20.7194 to -11.4145 ns, not cut by half
    FAIL: 5 bars missed or not judged

The drop's eight misses are its three SRAM load misses in each of four views and in sign-off's four capacitance
items; the first start's five are its one load miss in two views and two items, and func TNS.

## hdrparse and the drop run again, alone

`make eco ECO=eco-quiet` ran the tool again on hdrparse in its clone at 89f280d, with nothing else running but a
one-core equivalence proof (load averages of 2 to 12 on 15 cores, the upper figures from the tool's own 12 routing
threads). It took 2,496 s, against 4,718 s at load averages near 40, and its `changes.tcl` is byte for byte that of
the first run (`cmp`). Its report's rounds:

      round  edits  router markers  returned  extract (s)  time (s)  prepare (s)  electrical (s)  hold (s)  setup (s)  route (s)  total (s)
      0          0               0                     15        46            -               -         -          -          -          -
      1        255               0       yes           25        52           28               9         1       1640        641       2401

Then the drop's, the same way in its clone, with nothing else running (load averages of 2 to 11): 3,268 s, against
7,425 s at load averages near 40, and its `changes.tcl` again byte for byte that of the first run:

      round  edits  router markers  returned  extract (s)  time (s)  prepare (s)  electrical (s)  hold (s)  setup (s)  route (s)  total (s)
      0          0               0                     16        81            -               -         -          -          -          -
      1        135               0                     22        57           31             175        13       1020       1065       2387
      2         16               0       yes           22        49           32              59         7          -        610        783

The first start was not run again alone; its 8,027 s stand as a miss.

## Placements

Placements of the new starts (`scripts/placement_png.py` on each `3_place.odb`):
`pktbuf-full-mended-placement.png`, `pktbuf-drop-mended-placement.png` and `hdrparse-full-mended-placement.png`.

![placement of the first start, built again](pktbuf-full-mended-placement.png)
