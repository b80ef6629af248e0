# Release 3.0 runs

Release 3.0 is the tool with critical trees rebuilt for delay, detoured nets routed again or undone, per-fix undo
transactions and the frozen starts rebuilt from main. Each release run is one `make results` per frozen start from
a clean clone whose `build/` is a link to a new, empty folder, the three side by side:

    make results BLOCK=pktbuf CONFIG=full CORES=5 JUDGE_CORES=5
    make results BLOCK=pktbuf CONFIG=drop CORES=5 JUDGE_CORES=5
    make results BLOCK=hdrparse CONFIG=full CORES=5 JUDGE_CORES=5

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
