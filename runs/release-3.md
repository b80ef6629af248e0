# Release 3.0 runs

Release 3.0 is the tool with critical trees rebuilt for delay, detoured nets routed again or undone, per-fix undo
transactions and the frozen starts rebuilt from main. Each release run is one `make results` per frozen start from
a clean clone whose `build/` is a link to a new, empty folder, the three side by side:

    make results BLOCK=pktbuf CONFIG=full CORES=5 JUDGE_CORES=5
    make results BLOCK=pktbuf CONFIG=drop CORES=5 JUDGE_CORES=5
    make results BLOCK=hdrparse CONFIG=full CORES=5 JUDGE_CORES=5

Release 3.0 is the tool at e9b70b5 (version 3.0.0). Its run met every bar on all three starts. The run before it,
at 9f4fb72, missed the WNS bar on the first start and is kept below with its cause and fix.

## The release run at e9b70b5

All three started at 10:42 UTC from a clean clone at e9b70b5 on a machine that had just been replaced, with
`build/` a link to a new folder, and each exited 0 with no step run by hand. Every start was rebuilt from committed
files and matched its recorded checksum (`b3ec088b...`, `d9b7246d...`, `4fa0153f...`, the same as at 9f4fb72), and
every no-edit rerun was byte-identical to its start. Each step's start and end, from `results.times`:

| step | first start | drop | hdrparse |
|---|---|---|---|
| start through the stock flow | 10:42 to 12:00 (1 h 18 min) | 10:42 to 11:39 (57 min) | 10:42 to 11:55 (1 h 13 min) |
| judge of the start beside the no-edit rerun | 12:00 to 12:50 | 11:39 to 12:43 | 11:55 to 12:40 |
| the tool, two rounds | 12:50 to 13:36, 2,705 s | 12:43 to 13:23, 2,410 s | 12:40 to 13:00, 1,207 s (round 2 kept nothing) |
| judge of the result beside the replay | 13:36 to 14:00 | 13:23 to 13:52 | 13:00 to 13:28 |

Load averages, logged each minute, were 2 to 25 during the flow builds (CI at e9b70b5 ran beside them from 10:49
to 11:06), 7 to 28 during the judges, 7 to 36 while the tools ran and 1 to 34 during the judges of the results.
Every tool run is under the hour at that load, so none was repeated on a quiet machine. The tool's steps per
round, in seconds, from each report (round 0 is the start's extraction and timing):

| start | round | edits | prepare | electrical | hold | setup | route | extract and time | total |
|---|---|---|---|---|---|---|---|---|---|
| first start | 0 | | | | | | | 7 and 23 | |
| first start | 1 | 386 | 13 | 97 | 29 | 1,204 | 772 | 11 and 22 | 2,151 |
| first start | 2 | 24 | 16 | 14 | 4 | | 459 | 7 and 21 | 523 |
| drop | 0 | | | | | | | 8 and 23 | |
| drop | 1 | 200 | 13 | 46 | 11 | 426 | 629 | 8 and 24 | 1,159 |
| drop | 2 | 24 | 20 | 22 | 7 | | 1,137 | 8 and 23 | 1,220 |
| hdrparse | 0 | | | | | | | 8 and 21 | |
| hdrparse | 1 | 287 | 13 | 17 | 0 | 564 | 534 | 10 and 23 | 1,164 |

The setup step of the first start's round 1 is the longest (13 critical-tree candidates, then the 800 setup
trials), and round 2 runs no setup step, since it is the last round of the run.

### Before and after

Sign-off's timing, layout, structure, drc, equiv and frozen groups judged each result in fresh processes, and each
passes as a result (the timing group's own status is a fail on the slack check, which fails any negative WNS; the
verdict judges it against the start). `make bars` printed `PASS: 0 bars missed or not judged` on all three. Figures
in ns, slow views unless named:

| figure | first start | drop | hdrparse |
|---|---|---|---|
| func WNS | -0.285 to -0.207 | -0.561 to -0.509 | -0.437 to -0.172 |
| func TNS | -11.75 to -4.38 (62.7%) | -10.80 to -3.97 (63.2%) | -3.07 to -1.04 (66.0%) |
| div WNS / TNS | -0.250 / -1.20 to -0.017 / -0.017 | -0.295 / -1.52 to -0.015 / -0.036 | -0.067 / -0.527 to -0.013 / -0.030 |
| slew / load misses | 77 / 10 to 0 / 0 (load 2 to 0 at the fast views) | 65 / 4 to 0 / 0 (load 1 to 0 at the fast views) | 9 / 0 to 0 / 0 |
| hold misses, slow and fast | 47 and 94 to 0, worst fast hold slack +15.7 ps | 7 and 29 to 0, worst +6.5 ps | none, worst +40.7 ps |
| cell area (um2) | 698,524 to 702,614 (+0.59%) | 722,240 to 724,171 (+0.27%) | 694,848 to 697,191 (+0.34%) |
| cells added, resized, removed | 277, 76, 57 | 115, 80, 29 | 148, 18, 121 |
| drc markers: start, rerun, result | 0, 0, 0 (1,585, 1,167 and 1,372 s) | 0, 0, 0 (2,064, 1,164 and 1,626 s) | 0, 0, 0 (1,446, 902 and 1,498 s) |
| replay | run and replay agree | run and replay agree | run and replay agree |
| dont_touch check | passes: 92 cells and 51 nets listed, 5 and 5 derived | passes: 92 and 51 listed, 5 and 5 derived | passes: 28 and 19 listed, 1 and 1 derived |

Against the last release on each start, func WNS is 2 ps worse on the first start (-0.205 in release 1.0), 11 ps
better on the drop (-0.520 in release 2.0) and 1.5 ps worse on hdrparse (-0.170 in release 2.0), so the goal of a
better WNS is met on the drop only. On the first start and hdrparse the worst path starts at a FIFO read pointer
(`u_port[1].u_fifo.read_bin[0]` and `u_fifo.read_bin[1]`) whose tree the planner refuses (`bounds` and
`near_wns`, table below), and the setup moves on those paths end within 2 ps of release 1.0 and 2.0. func TNS is
better than the last release on the first start and the drop (-4.52 and -4.17 ns there) and worse on hdrparse
(-0.789 ns in release 2.0); the hdrparse round spent its setup step on the critical rebuilds and their 800 trials
went elsewhere, which was not traced further. hdrparse's area grows 0.34% against 0.04% in release 2.0, mostly the
rebuilt trees (104 cells where the stock `_05992_` tree had 85).

### Critical trees

| start | tree | leaves (critical) | stock cells, depth | planned cells, depth | worst critical slack, stock to plan (ns) | expected gain (ns) | outcome |
|---|---|---|---|---|---|---|---|
| first start | `u_port[1].u_fifo.read_bin[0]` (worst path) | 137 (129) | 30, 5 | | | | refused, `bounds`: no master drives `_45216_/A` within its bounds |
| first start | `_12009_` (worst path) | 64 (62) | 18, 4 | | | | refused, `near_wns`: `_51356_/A1` 3.263 against 2.966 ns |
| first start | `u_port[1].u_core.last_owner[0]` | 211 (50) | 35, 6 | 18, 10 | -0.047 to 0.190 | 0.236 | kept |
| first start | `u_port[1].u_core.last_owner[1]` | 112 (28) | 18, 5 | 9, 8 | -0.035 to 0.271 | 0.306 | kept |
| first start | `u_port[3].u_fifo.read_bin[0]` | 141 (135) | 37, 6 | 44, 8 | -0.099 to -0.082 | 0.017 | undone: func_slow TNS -11.718 to -13.104 |
| drop | `u_port[1].u_fifo.read_bin[1]` (worst path) | 71 (59) | 17, 5 | | | | refused, `near_wns`: `_46611_/A` 2.541 against 2.422 ns |
| drop | `_12868_` (worst path) | 66 (64) | 18, 4 | | | | refused, `near_wns`: `_60468_/A` 3.133 against 2.816 ns |
| hdrparse | `_05992_` (worst path) | 420 (383) | 85, 7 | 94, 9 | -0.437 to 0.143 | 0.580 | kept |
| hdrparse | `u_fifo.read_bin[1]` | 374 (97) | 70, 9 | | | | refused, `near_wns`: `_39291_/B` 2.458 against 2.274 ns |
| hdrparse | `reg_addr[0]` | 86 (67) | 18, 5 | 19, 7 | -0.151 to 0.099 | 0.250 | kept |
| hdrparse | `_31564_` | 97 (48) | 16, 5 | 16, 5 | -0.047 to 0.059 | 0.106 | kept |
| hdrparse | `_31647_` | 415 (397) | 74, 5 | 76, 5 | -0.007 to 0.746 | 0.754 | refused, `reroute_cap`: 77 rerouted nets, 60 left |

The first start had 13 candidates and the drop 5; the rows left out were refused by `near_wns`, `bounds`,
`no_room` or `no_gain` (each report lists them). Only hdrparse's worst-path tree was rebuilt, and its func WNS moved
by 0.265 ns against the 0.580 ns expected for that tree, because the next path, from `u_fifo.read_bin[1]`
(-0.278 ns at the start), then set the WNS. The critical-tree outcomes are those of the run at 9f4fb72.

Non-critical trees of 64 leaves or more that a fix touched, from each report's *Buffer trees* table:

| start | tree root net | leaves | stock cells, depth | cells after | rerouted nets | kept |
|---|---|---|---|---|---|---|
| first start | `_15725_` | 64 | 11, 4 | 11 | 2 | local fix |
| first start | `core_read_index[5]` | 198 | 33, 6 | 33 | 2 | local fix |
| hdrparse | `_16551_` | 265 | 46, 5 | 47 | 2 | local fix |

The drop has none.

### Detours per round

| start | round | rerouted nets | detours in the first global route (caused) | retries | caused after the retries | undos, edits | check passes, caused after each | detours left (final session) | router markers |
|---|---|---|---|---|---|---|---|---|---|
| first start | 1 | 956 | 11 (6) | 6 | 4 | 7, one edit each | 2: 3, then 0 | 3, none caused | 0 |
| first start | 2 | 47 | 0 | 0 | | 0 | | 0 | 0 |
| drop | 1 | 506 | 3 (2) | 2 | 5 | 6, one edit each | 2: 2, then 1 | 1, `net18702` at 1,325 um against 860 at the start | 0 |
| drop | 2 | 48 | 0 | 0 | | 1 on markers, 4 edits | | 0 | 4, then 0 |
| hdrparse | 1 | 407 | 11 (11) | 11 | 2 | 1 | 1: 1 | 1, `isonzo_net_1_195` of a rebuild, 1,181 um against a pin spread of 382 | 0 |

On the first start the check passes did what the run at 9f4fb72 lacked. After the four undos of the second pass,
the first check pass found `net18725`, `net18053` and `net18556` caused again (2,366, 2,045 and 1,894 um), their
fixes were undone one each, and the second check pass found no caused detour:

    isonzo: round1: 11 detours in the first global route among 914 nets, 6 of them caused by the round
    isonzo: round1: 4 caused detours after 6 retries
    isonzo: round1: 3 caused detours after 4 undos
    isonzo: round1: 0 caused detours after 7 undos

One of those was a setup move (`net18053`, edit 462 on `_14587_`); the others were electrical fixes. On the drop the
second check pass left `net18702`, which stays and is reported. Round 2 of the drop ran the undo on router markers
for the first time at full size: four markers on `net18696` took back the hold fixes of four data inputs of one SRAM
(edits 20, 21, 24 and 26), and the final session ran again to 0 markers, which is why that round's route took 1,137 s. The hold bar
is still met there.

### Reroute time

| start | round | rerouted nets | route (s) | pin access (s) | detailed routes (s) | antenna nets found |
|---|---|---|---|---|---|---|
| first start | 1 | 956 | 772 | 79, 71, 47 | 173, 123, 133 | 24, 1, 0 |
| first start | 2 | 47 | 459 | 77, 74 | 137, 104 | 1, 0 |
| drop | 1 | 506 | 629 | 80, 72 | 224, 125 | 12, 0 |
| drop | 2 | 48 | 1,137 (two final sessions) | 81, 72 | 157, 124 | 3, 0 |
| hdrparse | 1 | 407 | 534 | 51, 79 | 165, 140 | 7, 0 |

The pin access and detailed-route columns are those of the final session's log (for the drop's round 2, the
second final session's). Each antenna repair is followed by another pin access and detailed route, which take
about as long as the first, so about half of a round's route time follows from antenna repair. The four rounds with
one final session give, by `isonzo.detour.reroute_fit`, 429 s plus 0.35 s a net, and `reroute_cap(429, 0.35, 600)`
= 483 nets a round, so the rebuilds' `reroute_cap` of 200 lies within it and is kept. The rounds ran at load
averages of 7 to 36, so the fit prices the load as well as the nets.

### Hold conflicts

From `scripts/hold_conflicts.py` on each run's decisions logs:

| kind | first start | drop | hdrparse |
|---|---|---|---|
| hold trials undone for slow-corner setup | 0 | 0 | 0 |
| hold pins passed over for slow-corner setup room | 3 | 0 | 0 |
| hold fixes kept upstream of a pin without setup room | 3 | 0 | 0 |
| electrical fixes kept with companion delay cells | 1 | 2 | 0 |
| setup moves undone for opening hold | 0 | 0 | 0 |
| `hold_setup_conflict` left in the report | 0 | 0 | 0 |

The first start's three are SRAM address inputs, such as `u_port[1].u_core.u_desc_sram/A_ADDR[2]`, which took two
`sg13g2_dlygate4sd2_1` one stage up at `_42386_/B`.

The placement pictures of this run's starts and results, made by `scripts/placement_png.py` in `make results`, are
`runs/pktbuf-full-placement.png`, `runs/pktbuf-drop-placement.png` and `runs/hdrparse-full-placement.png` for the starts
and the `-eco-placement.png` files beside them for the results.

### What failed or went unchecked

- The goal of a func WNS better than the last release is missed on the first start (by 2 ps) and on hdrparse (by
  1.5 ps), as above. It is a goal, not a bar.
- The drop keeps one caused detour (`net18702`) after its second check pass.
- Sign-off's drc runs without density, and the typical corner is judged by sign-off only.

## The run at 9f4fb72 (not declared)

All three started at 07:16 UTC on the 15-core machine. Every start was rebuilt byte for byte from committed files
and matched its recorded checksum before the tool ran (`6_final.odb` SHA-256 `b3ec088b...` for the first start,
`d9b7246d...` for the drop, `4fa0153f...` for hdrparse). Each step's start and end, from `results.times`:

| step | first start | drop | hdrparse |
|---|---|---|---|
| start through the stock flow | 07:16 to 08:21 (1 h 04 min) | 07:16 to 08:08 (51 min) | 07:16 to 08:20 (1 h 04 min) |
| judge of the start beside the no-edit rerun | 08:21 to 09:19 | 08:08 to 09:05 | 08:20 to 09:09 |
| the tool, two rounds | 09:19 to 10:13, 3,204 s | 09:05 to 09:41, 2,193 s | 09:09 to 09:38, 1,724 s |
| judge of the result beside the replay | not finished | 09:41 to 10:17 | 09:38 to 10:06 |

The load average, logged each minute, was 8 to 25 during the flow builds, 7 to 36 during the judges and 7.6 to 47
while the tools ran, so every tool time here is a loaded one.

### Drop and hdrparse

Both met every bar, judged by sign-off's timing, layout, structure, drc, equiv and frozen groups in fresh processes,
and `make bars` printed `PASS: 0 bars missed or not judged` for each. The replay agreed on both.

| figure | pktbuf drop | hdrparse |
|---|---|---|
| func_slow WNS (ns) | -0.561 to -0.515 | -0.436 to -0.172 |
| func_slow TNS (ns) | -10.80 to -4.26 (60.6%) | -3.07 to -1.04 (66.1%) |
| div_slow WNS / TNS (ns) | -0.295 / -1.52 to -0.044 / -0.06 | -0.067 / -0.53 to -0.013 / -0.03 |
| slew / load misses, slow views | 65 / 4 to 0 / 0 (1 load miss at the fast views to 0) | 9 / 0 to 0 / 0 |
| hold misses, slow and fast | 7 and 29 to 0, worst fast hold slack +8.4 ps | none before or after |
| cell area growth | 0.27% (116 cells added, 81 resized, 29 removed) | 0.34% |
| drc markers: start, rerun, result | 0, 0, 0 (1,541 s, 1,356 s, 1,960 s) | 0, 0, 0 (1,494 s, 1,129 s, 1,525 s) |
| dont_touch check | passes: 92 cells and 51 nets listed, 5 and 5 derived | passes |
| tool run time | 2,193 s | 1,724 s |

The drop's func WNS is 5 ps better than release 2.0's -0.520 ns and hdrparse's 2 ps worse than its -0.170 ns, so
the goal of a better WNS than the last release is missed on hdrparse. On hdrparse the worst path now starts at
`u_fifo.read_bin[1]`, whose tree the planner refuses as `near_wns`, where release 2.0's setup moves had been spent
on other paths.

### First start

The tool's run on the first start ended with func and div WNS at -0.294 ns by its own extraction of round 2,
against -0.285 and -0.250 ns at the start, so the WNS bar is missed in both modes and the release is not declared.
Func TNS went from -11.75 to about -4.81 ns and the area grew 0.59%. Sign-off's judge of the result had not finished
when the session ended.

The cause was the routing step's undo. Round 1 retried the nets that it had detoured, and four of them still
detoured in the second global route, so their fixes were undone, one fix each (`net17300`, `net18726`, `net17426`
and `net17392`). With those nets back on their start wires, the final session's global route laid three nets that
the retries had brought back far longer than either pass had:

| net | start length | after its retry (pass 2) | final session |
|---|---|---|---|
| `net18725` | 913 um | | 2,366 um |
| `net18053` | 949 um | 994 um | 2,045 um |
| `net18556` | 776 um | 943 um | 1,894 um |

Round 1's extraction gave WNS -0.281 ns in both modes, with 6 slew, 1 load and 1 hold miss. Round 2 cleared the
electrical and hold misses but not the detours. The records had marked these detours as not caused, because the
detour record called `caused()` with the detour ratio in place of the minimum excess.

The fix (e9b70b5) runs a check pass of the global route after each round of undos, up to two, and undoes the
caused detours that it finds in the same way, so that the final session lays what the last check pass laid
(specification, Routing step). It also passes the minimum excess to `caused()` in the records.

### Critical trees and detours

| start | tree | outcome |
|---|---|---|
| first start | `u_port[1].u_core.last_owner[0]`, `[1]` | kept |
| first start | `u_port[3].u_fifo.read_bin[0]` | undone |
| drop | five candidates | refused: `near_wns` (2), `no_room`, `no_gain`, `bounds` |
| hdrparse | `_05992_` (worst path), `reg_addr[0]`, `_31564_` | kept, expected gains 0.580, 0.250 and 0.106 ns |
| hdrparse | `_09685_`, `_09698_` | refused, `bounds` |
| hdrparse | `u_fifo.read_bin[1]`, `_05694_` | refused, `near_wns` |
| hdrparse | `_31647_` | refused, `reroute_cap` |

| start | round | rerouted nets | caused detours, first pass | retries | undos | detours left | route time |
|---|---|---|---|---|---|---|---|
| first start | 1 | 963 | | | 4 | 3 far above their start (table above) | 893 s |
| first start | 2 | 48 | | | | | 322 s |
| drop | 1 | 510 | 2 of 3 (5 after the retries) | 2 | 4 | 3 (`net19572` 1,461 um against 924, `net18127` 1,281 against 841, `net18702` 907 against 860) | 607 s |
| drop | 2 | 48 | | | | | 571 s |
| hdrparse | 1 | 407 | 11 | 11 | 1 | 1, on `isonzo_net_1_195`, a net of a rebuild | 637 s |

Blank cells were not kept when the session that ran them ended. Round 1's setup step took 1,644 s on the first
start, 729 s on the drop and 900 s on hdrparse, against 2,945 s for hdrparse at 91a605b before the planner's net
cache (`runs/critical-planning-time.md`).

### Reroute time

The routing step's time is a fixed part and a part per net (specification, Budgets). The five rounds above give,
by `isonzo.detour.reroute_fit`, 418 s plus 0.48 s a net, and `reroute_cap(418, 0.48, 600)` = 382 nets a round.
The rebuilds' `reroute_cap` of 200 lies within that, so it is kept. Each round-1 total (407 to 963 nets) is past
the 382, since the cap holds the rebuilds only. All five rounds ran at load averages of 8 to 47, and the fixed
part is mostly the detailed route and the antenna repair's loops, so the fit prices the load as well as the nets.

## The stopped run at 02574ef

The first release run started from a clean clone at 02574ef and was stopped during its flow builds, once a profile
of hdrparse's critical step showed 45 minutes spent in the planner's routes around the SRAMs
(`runs/critical-planning-time.md`). The run above, at 9f4fb72, has the planner's net cache.

## CI

| commit | result | time | load average |
|---|---|---|---|
| 02574ef | passed | 20 min 27 s | 13 to 24 |
| 9f4fb72 | passed | 18 min 59 s | 15 to 23, beside the release flow builds |
| e9b70b5 | passed | 16 min 48 s | 9 to 25, beside the release flow builds |
| 45834ba (tests and records after e9b70b5) | passed | 13 min 11 s | 1 to 14, CI alone |
