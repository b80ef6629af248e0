# The tool at 91a605b on the three frozen starts

The tool at commit 91a605b ran once on each frozen start (`runs/frozen-starts.md`), from one clean clone with
`build/` a link to a new folder into which the starts, their judges and their no-edit reruns were copied
(`runs/third-release-trials.md` gives those). Each run was `make eco`, then `make judge-eco` (sign-off's timing,
layout, structure, drc, equiv and frozen groups in fresh processes) beside `make replay-check`, then `make bars`.
The three tools ran side by side with each other, with sign-off and with CI, at load averages of 20 to 44 on 15
cores, so the times are loaded ones. Sign-off's drc on each result and the first start's replay had not finished when
this record was written, and the session ended them; what each judged is said below.

## Results (sign-off in fresh processes)

| | pktbuf, first start | pktbuf drop | hdrparse |
|---|---|---|---|
| func_slow WNS (ns) | -0.285 to -0.200 | -0.561 to -0.511 | -0.436 to -0.172 |
| func_slow TNS (ns) | -11.75 to -4.46 (62.0%) | -10.80 to -4.37 (59.5%) | -3.07 to -1.04 (66.0%) |
| div_slow WNS / TNS (ns) | -0.250 / -1.20 to -0.012 / -0.012 | -0.295 / -1.52 to -0.149 / -0.229 | -0.067 / -0.527 to -0.013 / -0.030 |
| slew / load misses, slow views | 77 / 10 to 2 / 0: bar missed | 65 / 4 to 0 / 0 | 9 / 0 to 0 / 0 |
| hold misses, slow and fast | 47 and 94 to 0 | 7 and 29 to 0 | none |
| cell area growth | 0.61% | 0.27% | 0.34% |
| sign-off groups of the result | layout, structure, equiv, frozen pass; timing fails on the 2 slew pins | timing, layout, structure, equiv, frozen pass | timing, layout, structure, equiv, frozen pass |
| `make bars` | fails: slew in func_slow and div_slow | passes | passes |
| dont_touch check | passes | passes | passes |
| replay | not finished | run and replay agree | run and replay agree |
| tool run time | 5,126 s | 3,589 s | 4,190 s |

The last release's func WNS on these starts was -0.205, -0.520 and -0.170 ns. The drop ends 9 ps better, hdrparse
2 ps worse, and the first start 5 ps better.

The first start misses the electrical bar. `_34992_` keeps a slew of 1.369 ns against 1.0 on two pins in both slow
views, with the reason `crowded_channel`: its electrical fix of round 1 was undone in the routing step, not for
its own net, but because the undo of `net17300`, which still detoured after its retry, took the whole batch of
eight electrical fixes that the fix was kept with, and round 2's repair of it was refused by the wire map:

    undo {"net": "net17300", "cause": "detour", "edits": [9, 10, 11, 12, 13, 14, 15, 16], "targets": ["electrical net18726", "electrical net2855", "electrical _34992_", ...
    func_slow  max_slew  _72725_/Y   1.369      1  fix rejected: crowded_channel: new wires of _34992_ through gcell (1044.0, 475.2)-(1051.2, 482.4) V: 19.4 of 20.1 tracks, limit 1.00

The fix is to keep each fix of a batch as its own transaction, so that an undo takes one edit and what names its
cells, as the specification means it. It is not made in this commit, and the first start is run again after it.

## Critical trees

| start | tree | leaves (critical) | stock cells, depth | planned cells, depth | worst critical slack, stock to plan (ns) | outcome |
|---|---|---|---|---|---|---|
| first start | `u_port[1].u_core.last_owner[0]` | 211 (50) | 35, 6 | 18, 10 | -0.047 to 0.190 | kept |
| first start | `u_port[1].u_core.last_owner[1]` | 112 (28) | 18, 5 | 9, 8 | -0.035 to 0.271 | kept |
| first start | `u_port[3].u_fifo.read_bin[0]` | 141 (135) | 37, 6 | 44, 8 | -0.099 to -0.082 | undone: func_slow TNS -11.718 to -13.104 |
| first start | `u_port[1].u_fifo.read_bin[0]` (worst path) | 137 (129) | 30, 5 | | | refused, `bounds` |
| drop | `u_port[1].u_fifo.read_bin[1]` (worst path) | 71 (59) | 17, 5 | | | refused, `near_wns`: `_46611_/A` 2.541 against 2.422 ns |
| drop | `_12868_` (NOR behind it, worst path) | 66 (64) | 18, 4 | | | refused, `near_wns`: `_60468_/A` 3.133 against 2.816 ns |
| hdrparse | `_05992_` (worst path) | 420 (383) | 85, 7 | 94, 9 | -0.437 to 0.143 | kept |
| hdrparse | `reg_addr[0]` | 86 (67) | 18, 5 | 19, 7 | -0.151 to 0.099 | kept |
| hdrparse | `_31564_` | 97 (48) | 16, 5 | 16, 5 | -0.047 to 0.059 | kept |
| hdrparse | `u_fifo.read_bin[1]` | 374 (97) | 70, 9 | | | refused, `near_wns`: `_39291_/B` 2.458 against 2.274 ns |

Every other candidate was refused (`near_wns`, `bounds`, `no_gain`, `no_room` or `reroute_cap`; the report of
each run lists them). On hdrparse the rebuild of the worst path's tree was expected to gain up to 0.82 ns
(specification, Critical trees), and func WNS moved from -0.436 to -0.172 ns, where the path that starts at
`u_fifo.read_bin[1]` (-0.278 ns at the start) and other repairs set it. The drop's worst path passes its pointer tree
in two stages, for an expected gain below zero, and both trees on it were refused, so its WNS gain of 50 ps comes
from other setup moves, with a change list byte-identical to the trial at 54c8c7a. The logic of all three results is
unchanged by sign-off's equiv and frozen groups.

## Detours and the routing step per round

| start | round | rerouted nets | detours in the first global route, caused | retries | undos (edits undone) | detours left | route time |
|---|---|---|---|---|---|---|---|
| first start | 1 | 939 | 10, 6 | 6 | 2 (16) | 4 | 1,699 s |
| first start | 2 | 69 | 0 | 0 | 0 | 0 | 1,291 s |
| drop | 1 | 510 | 3, 2 | 2 | 1 (4) | 1 | 1,227 s |
| drop | 2 | 54 | 0 | 0 | 0 | 0 | 1,115 s |
| hdrparse | 1 | 407 | 11, 11 | 11 | 1 | 1 | 1,008 s |

Before these changes the drop's round 1 had 10 detours (release 2.0) and CI's 23 (`runs/detour-check.md`). The
route times follow the load more than the net count here: the drop's round 2 took 1,115 s for 54 nets at a load
near 35, against 648 s in the trial at 54c8c7a. A least-squares fit through the eight loaded rounds of the two runs
would price the load, not the nets, so no cap is derived from them, and `reroute_cap` stays at 200 as run L's fit
(284 s plus 0.20 s a net) allows. The fit is to be taken again on a quiet machine.

## Run time

Every tool run passed or neared the hour at these loads, and the setup step, with the critical trees' timer queries,
took 835 to 2,945 s of it. The drop's change list is byte-identical to the trial's at 54c8c7a, which took 2,619 s at
a lower load. None was repeated on a quiet machine in this session.

## What failed or went unchecked

- The first start's electrical bar, as above.
- Sign-off's drc on the three results and the first start's replay had not finished when the session ended them,
  so the DRC figures of this commit and the first start's replay are not recorded here. The trial at 54c8c7a, whose routing code is the same, gave 0 drc
  markers on the drop and an agreeing replay (`runs/third-release-trials.md`).
- hdrparse's func WNS goal (better than -0.170 ns) is missed by 2 ps.
- No run was on a quiet machine.
