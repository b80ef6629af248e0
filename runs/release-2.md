# Release 2.0: hdrparse and the pktbuf drop

Release 2.0 is commit 2f43c57 (version 2.0.0), judged on two new starts: the full hdrparse
(`runs/hdrparse-baseline.md`) and the pktbuf drop (`runs/pktbuf-drop-baseline.md`). Its tool, flows, sign-off
configurations and scripts are those of 7512f89, at which the first release run was made; the commits between change
only `runs/`, the README and the inputs-hash table of `doc/pktbuf.rst`. From one clean clone at 2f43c57, whose
`build/` was a link to a new, empty folder, one `make results` for each block ran side by side to its end with no
step run by hand, and every bar is met on both blocks. It gave the same starts, change lists and figures as the
first run, which is kept below as it was recorded.

## The release run at 2f43c57

    make results BLOCK=hdrparse CONFIG=full CORES=7 JUDGE_CORES=4
    make results CONFIG=drop CORES=7 JUDGE_CORES=4

Both started at 15:30 UTC on the 15-core machine and exited 0, hdrparse after 214 min 31 s and the drop after
249 min 19 s. `JUDGE_CORES` gave each sign-off group 4 cores in place of the default 2 that `CORES=7` gives. Beside
them the machine ran one CI run of a later branch (16:06 to 16:33), a few OpenROAD sessions of under a minute each,
and, from 19:38, CI at 2f43c57. Load averages were 5 to 28. Each step's start and end, from `results.times`:

| step | pktbuf drop | hdrparse full |
|---|---|---|
| start through the stock flow (`make baseline`) | 15:30 to 16:37, 1 h 07 min | 15:30 to 17:02, 1 h 31 min |
| judge of the start beside the no-edit rerun and its drc | 16:37 to 18:09, 1 h 32 min | 17:02 to 18:08, 1 h 06 min |
| the tool, two rounds (`make eco`) | 18:09 to 18:52, the tool's own 2,539 s | 18:08 to 18:32, 1,410 s |
| judge of the result beside the replay check | 18:52 to 19:40 | 18:32 to 19:05 |

Each start came out byte-identical to the first run's (`6_final.odb` SHA-256 `d9b7246d...` for the drop and
`4fa0153f...` for hdrparse, inputs hashes `4d034b70...` and `4df49997...`), and each no-edit rerun byte-identical to
its start. Sign-off's drc found 0 markers on both starts (2,996 s and 2,173 s), both reruns (2,605 s and 1,786 s) and
both results (2,754 s and 1,824 s), so the DRC noise is zero and the results add no marker. The tool's change lists
are byte-identical to those of the first run, and so are the per-view figures of start and result
(`views.json`), so the table under Before and after holds for this run as well.

| figure | hdrparse full | pktbuf drop |
|---|---|---|
| tool's run time | 1,410 s (round 2 kept nothing) | 2,539 s (two rounds) |
| cells added, resized, removed | 13, 16, 7 | 116, 84, 29 |
| cell area | 694,848 to 695,100 um2 (+0.04%) | 722,240 to 724,147 um2 (+0.26%) |
| sign-off groups of the result | timing, layout, structure, drc, equiv and frozen pass as a result | the same |
| replay | run and replay agree (1,044 s) | run and replay agree (1,792 s) |
| `make bars` | `PASS: 0 bars missed or not judged` | the same |
| dont_touch check | passed: 28 cells and 19 nets listed, 1 and 1 derived | passed: 92 cells and 51 nets listed, 5 and 5 derived |
| hold conflicts (`scripts/hold_conflicts.py`) | none | 2 electrical fixes kept with companion delay cells; none of the other kinds |

`make bars` at 2f43c57 judges the timing bars only. `scripts/check_bars.py` of 3dfbf91, which also judges the area
bar from the layout groups, was run afterwards on the same judge folders and gives `area: 694848.1 um2 to 695100.3
um2 (+0.04%)` and `area: 722240.1 um2 to 724147.0 um2 (+0.26%)`, each with `PASS: 0 bars missed or not judged`.
The dont_touch and hold-conflict scripts are not part of `make results` and were run by hand on its outputs. The
placement pictures equal the committed ones byte for byte.

## The first run at 7512f89

The clone was made at 116c901, and both `make results` started there at 09:10 UTC. The clone was moved twice while
the starts were being built and judged, each time to a commit whose flow inputs hash the same, so `make` kept the
starts (it rebuilds a start only when that hash changes):

- to 8e5f15b at 09:47, during the flow builds. CI at 116c901 had failed on the reduced block (six slew misses that
  only a second round repairs, `runs/pktbuf-reduced-ci.md`), and 8e5f15b changes only CI's target and the docs.
- to 7512f89 at 12:04. The drop's start judge had failed at 8e5f15b on sign-off's own configuration: the shared
  limits held clk_eg to 5.4 ns, and the drop's bench workload still ran it at 5.4 ns, which failed the sdc, power
  and ir checks. 7512f89 gives the drop its own limits and workloads at 5.8 ns, and also carries a fix of the
  reason that a clock net gets when its split cannot be placed (design review C28), unit tests and docs.

The drop's `make results` stopped there, after its no-edit rerun, because its judge had failed. Its timing and
layout groups were run again at 7512f89 (the drc and structure groups do not read the changed keys), and its
remaining steps were run by hand in the order of the target: `make eco`, then `make -j2 judge-eco replay-check`,
`make bars` and `make placement-png`. hdrparse's `make results` was stopped once its judge and rerun had passed, so
that the tool could start beside the rerun's DRC, and its remaining steps were run by hand in the same way. Each
step's start and end went to `results.times`:

| step | pktbuf drop | hdrparse full |
|---|---|---|
| start through the stock flow (`make baseline`, 7 cores) | 09:10 to 10:31, 1 h 21 min | 09:10 to 11:05, 1 h 55 min |
| judge of the start beside the no-edit rerun and its DRC | 10:31 to 13:22 (timing and layout again 12:05 to 12:12) | 11:05 to 13:05 |
| the tool, two rounds (`make eco`) | 12:19 to 13:06, the tool's own 2,769 s | 13:00 to 13:36, 2,156 s |
| judge of the result beside the replay check | 13:06 to 14:10 | 13:36 to 14:22 |

The machine was shared throughout by the two blocks' steps, three CI runs and a flow build of hdrparse's reduced
start, at load averages of 4 to 25. Sign-off's drc took 7,423 s on the drop's start at 2 cores, against 2,237 s on
the full pktbuf's start at 5 cores in release 1.0.

### The starts

Both starts came out of the stock flow with the inputs hashes that their records freeze: `4df49997...` for
hdrparse, whose per-view figures equal the recorded start's to the picosecond, and `4d034b70...` for the drop,
which was first built in this run and recorded from it before the tool ran on it. Each no-edit rerun (OR_SEED = 2)
gave a `6_final.odb` byte-identical to its start's, and sign-off's drc found 0 markers on both starts and both
reruns, so the DRC noise is zero on each block.

### Before and after

Per-view figures from fresh OpenROAD sessions on sign-off's SPEF, start against result.

| figure | hdrparse start | hdrparse result | drop start | drop result |
|---|---|---|---|---|
| slow slew / capacitance misses | 9 / 0 | 0 / 0 | 65 / 4 | 0 / 0 |
| fast capacitance misses | 0 | 0 | 1 | 0 |
| hold misses, slow / fast | 0 / 0 | 0 / 0 | 7 / 29 | 0 / 0 |
| func setup WNS / TNS (ns) | -0.437 / -3.07 | -0.170 / -0.789 (74.3% cut) | -0.561 / -10.80 | -0.520 / -4.17 (61.4% cut) |
| div setup WNS / TNS (ns) | -0.066 / -0.527 | -0.005 / -0.005 (99.1% cut) | -0.295 / -1.52 | -0.021 / -0.036 (97.6% cut) |
| cell area (um2) | 694,848 | 695,100 (+0.04%) | 722,240 | 724,147 (+0.26%) |
| tool's run time | | 2,156 s | | 2,769 s |

`make bars` gives `PASS: 0 bars missed or not judged` on both blocks. Worst hold slack at the fast corner is
+43 ps on hdrparse and +1.1 ps on the drop (an SRAM data input of `u_port[1]`). hdrparse's change list gives the
same figures as run A, its first run with the tool at cf3772e.

The blocks' own records give the sign-off lines, rounds, hold-conflict tables and dont_touch checks:
`runs/hdrparse-eco.md` (section Release 2.0) and `runs/pktbuf-drop-eco.md`. Both runs are under the hour (2,156 s
and 2,769 s) on the shared machine.

### Sign-off groups

| group | hdrparse result | drop result |
|---|---|---|
| timing | pass as a result (only slow setup items fail) | pass as a result (only slow setup items fail; electrical 19 of 19) |
| layout | pass: placement, grid, routing, antenna, power, ir | pass: placement, macros, grid, routing, antenna, power (103.2 mW), ir |
| structure | pass | pass |
| equiv, frozen | pass, 5 of 5 and 3 of 3 | pass, 6 of 6 and 3 of 3 |
| drc | pass, 0 markers (2,482 s), as on the start and its rerun | pass, 0 markers (3,642 s), as on the start and its rerun |
| replay | run and replay agree (1,253 s) | run and replay agree (2,616 s) |

## CI

CI passed on 2f43c57 from a clean checkout with an empty HOME in 22 min 32 s, started at 19:38 UTC, two minutes
before the drop's `make results` ended, with nothing else on the machine after that (load averages of 5 to 9, from
CI's own jobs). The tool's two rounds took 451 s, and the change list is byte-identical to that of CI at 7512f89,
which passed in 27 min 15 s on the machine loaded by the first release run (load average near 20). Release 1.0's
commit took 10 min 15 s; CI has since gained the second round, the routing-session tests beside stage 2 and a
larger reduced start.

## What failed or went unchecked

- The first run at 7512f89 was not one uninterrupted `make results` per block: its clone moved twice, and the last
  steps of both blocks were run by hand, as told above. Its hdrparse rerun's drc lost its exit status when the make
  process was stopped, and its verdict was taken from the report. The run at 2f43c57 replaced it as the release
  run, and gave the same starts, change lists and figures.
- `make bars` at 2f43c57 does not judge the area bar; the area figures above come from sign-off's layout reports,
  read by the later `scripts/check_bars.py`.
- The dont_touch and hold-conflict scripts ran by hand on the outputs of `make results`, which does not call them.
- Neither block had `isonzo plan` run on it in this release; hdrparse's tree table is in `runs/hdrparse-eco.md`
  from run A.
- The time of each step includes waiting for cores on a shared machine; the tool's own times are its reports'.
