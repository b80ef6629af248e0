# Critical trees and the routing step on the three frozen starts: the trial runs

The tool with critical-tree rebuilds, the routing step's retries and undos, the bars-first best round and the
recorded route threads was first run at full size on the three frozen starts rebuilt this session
(`runs/frozen-starts.md`). Each run was `make eco` in a clean clone with the starts copied in, then
`make judge-eco` and `make replay-check`, with the start's judge and its no-edit rerun from one build of each
start. The machine was shared by three tool runs, sign-off and CI, at load averages of 20 to 44 on 15 cores, so
every time here is a loaded one. Two runs failed, and each failure gave a fix. The run at the commit with both
fixes is recorded in `runs/third-release-runs.md`.

## The starts

Sign-off's drc found 0 markers on each start and on each no-edit rerun, and every rerun's `6_final.odb` is
byte-identical to its start's, so the DRC noise is zero on all three, as at releases 1.0 and 2.0.

| start | func_slow WNS / TNS (ns) | div_slow WNS / TNS (ns) | slew / load misses (slow) | hold misses (slow, fast) |
|---|---|---|---|---|
| pktbuf, first start | -0.285 / -11.75 | -0.250 / -1.20 | 77 / 10 | 47, 94 |
| pktbuf drop | -0.561 / -10.80 | -0.295 / -1.52 | 65 / 4 | 7, 29 |
| hdrparse | -0.437 / -3.07 | -0.067 / -0.527 | 9 / 0 | 0, 0 |

## Run at 15e50ed: a reroute left as inherent on the first start

The first start returned round 0, the start itself:

    isonzo: round 1: after extraction func_slow ... setup -0.328/-5.31; ... div_slow ... setup -0.328/-1.05
    isonzo: returning round 0: round 2 has a slow-view WNS worse than the start's

Round 1 had cut func TNS from -11.75 to -5.31 ns, but both slow views ended at -0.328 ns against -0.285 and
-0.250 ns at the start. The worst path runs through `net18053`, which a setup upsize of one of its loads
(`_48354_`, `nand2_1` to `nand2_2`) sent back to the global router. Its guide came out at 2,225 um against a pin
spread of 601 um and a start length of 949 um, and the wire added 0.29 ns:

    3     0.336    0.512    0.492    4.158 ^ place18054/X (sg13g2_buf_4)
                   0.745    0.293    4.451 ^ _48354_/A (sg13g2_nand2_2)

The detour check counted it as inherent, since a net was caused by the round only at three times its start
length. Commit 54c8c7a takes a detour as the round's doing at one and a half times its start length and
`detour_min_um` beyond it (specification, Detour check), so such a net is retried and, where it still detours,
its edit undone. On the same commit the drop met every bar (func WNS -0.561 to -0.509 ns, TNS -10.80 to -4.19 ns,
replay agreeing, sign-off's drc and logic passing). The hdrparse run was not judged.

## Run at 54c8c7a: rebuilt trees that changed the logic

| | pktbuf, first start | pktbuf drop | hdrparse |
|---|---|---|---|
| tool run time | 3,228 s | 2,619 s | 3,013 s |
| returned round | 2 | 2 | 1 |
| func_slow WNS / TNS after (tool) | -0.206 / -4.42 | -0.511 / -4.21 | -0.181 / -1.10 |
| critical trees kept | `u_port[1].u_core.last_owner[0]`, `[1]` | none | `_05992_`, `reg_addr[0]`, `_31564_` |
| sign-off equiv and frozen | fail: 569 registers and 12 SRAM inputs differ | pass | fail: 520 registers differ |

The first start now ended round 1 at -0.207 ns and returned round 2, but sign-off's equivalence check failed on
it and on hdrparse. A parity walk from every cell input back through buffers and inverters, start against result,
found the cause: on hdrparse `_52594_/B` saw `reg_addr[0]` through one inverter at the start and through a single
planned `buf_16` in the result, and on the first start four selects of the `last_owner` trees lost their inversion
the same way. The planner's last step moves the worst critical load up one level while that raises the worst
slack, and it took a load out of an inverter's group to the buffer's net above it. Commit 91a605b never moves a
load out of an inverter's group and refuses any plan in which a load would see another parity than the one it
needs (`tests/unit/test_critical_parity.py`, which fails on the old code). The unit tests of the planner had an
inverting tree, but none in which the moved load sat under an inverter.

The drop, where no critical tree was kept, passed sign-off's timing, layout, structure, equiv and frozen groups
with func WNS -0.511 ns and TNS -4.21 ns.

## Undos at full size

These runs gave the first undos decided by a run. On the drop, round 1's net `net17876` still detoured after its
retry, and its undo took the four electrical fixes of its batch (`net17876`, `net17878`, `net18127`, `net18129`),
whose six slew misses round 2 then repaired again. On the first start three undos took 24 electrical fixes, three
whole batches of eight, and round 1 ended with 54 slew misses, which round 2 repaired:

    undo {"net": "net17300", "cause": "detour", "edits": [9, 10, 11, 12, 13, 14, 15, 16], "targets": ["electrical net18726", ...

A batch is kept as one transaction, so an undo's cascade takes every fix of the batch with it, although the
fixes of a batch share no net. The specification's undo is meant for the one edit and what names its cells; this
is listed as a known issue, with per-fix transactions as the fix.
