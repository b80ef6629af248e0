# make results on a failing tool run

Up to 0071e8f, `make results` stopped at `make eco` whenever the tool exited with an error, for example with 1 when
a router marker was left. The judge of the result, the replay and the bars then never ran, and the run had no
figures from sign-off. `results` now runs the tool's command itself (`ECO_RUN`, which `make eco` runs too) and keeps
its exit status in `build/BLOCK/CONFIG/ECO.status` and in a line of `results.times`. Then `judge-eco`,
`replay-check`, `bars` and `placement-png` run whatever that status was, each keeping the status of its own make in
`ECO-STEP.status` and a line of `results.times`. The last line of the recipe names the tool's status and the failed
steps, and `results` exits non-zero if any of them is not zero. Make then prints its own `*** ... Error 1` line after
it.

The tool does not clear its output folder, so a run rejected before any edit would have left the previous run's
`final.odb` and `changes.tcl` to be judged. `results` therefore removes `ECO/`, `replay-ECO/`, the result's judge
folder, `ECO-placement.png` and the status files before the tool starts. A missing result then fails every later
step on its own (`cp` in `eco-layout`, `change list not found` in the replay, a missing `views.json` in
`check_bars.py`).

## Runs

Every run was on the reduced pktbuf start built by `make baseline BLOCK=pktbuf CONFIG=reduced CORES=4` (5 min 10 s)
from 0071e8f's tree, with the tool unchanged. Each was one command of this form, on CPUs 0 to 7 (`taskset -c 0-7`),
and the routing session kept its fixed 12 threads:

    make results BLOCK=pktbuf CONFIG=reduced ECO_CONFIG=CONFIGURATION CORES=8 JUDGE_CORES=3

| run | run configuration | tool | judge-eco | replay-check | bars | placement-png | make results | time |
|---|---|---|---|---|---|---|---|---|
| A, routing stopped at one pass | `tests/cases/ci/eco_reduced_one_pass.toml` | 1 | 2 (layout and drc fail) | 2 (replay exits 1 on the same markers) | 0 | 0 | 2 | 15 min 52 s |
| B, CI's configuration | `tests/cases/ci/eco_reduced.toml` | 0 | 0 | 0 | 0 | 0 | 0 | 13 min 38 s |
| C, rejected input (`ROUNDS=0`) | `tests/cases/ci/eco_reduced.toml` | 2, nothing written | 2 | 2 | 2 | 2 | 2 | 5 min 38 s |

The step statuses are those of `make STEP`, which is 2 when any of its commands failed. Runs A and B were made
before `ECO-placement.png` joined the files removed at the start. Run C was made once before that change and once
after it, with the same statuses, and after the second no `eco/`, `judge-eco/` or `eco-placement.png` was left.

## Run A

`eco_reduced_one_pass.toml` is CI's configuration with `[route] max_passes = 1`, so the detailed router stops after
one pass and leaves markers. The tool edited, routed and extracted both rounds, returned round 2 and exited 1:

```
isonzo: round1: 308 router markers; 36 nets undone and routed again
isonzo: round 1: routed in 186 s with 121 markers, extracted in 1 s
isonzo: round2: 196 router markers; 29 nets undone and routed again
isonzo: round 2: routed in 97 s with 72 markers, extracted in 1 s
isonzo: returning round 2: the last round is the best
isonzo: done in 381 s: 203 violations left; report in /var/cache/t8-build/pktbuf/reduced/eco/report.txt
```

Its `results.times` and status file:

```
2026-12-24T16:07:13Z baseline start
2026-12-24T16:07:14Z baseline end; judge and rerun start
2026-12-24T16:12:48Z judge and rerun end; eco start
2026-12-24T16:19:12Z eco end with exit status 1; judge-eco and replay-check start
2026-12-24T16:22:10Z replay-check end with exit status 2
2026-12-24T16:23:04Z judge-eco end with exit status 2
2026-12-24T16:23:04Z judge-eco and replay-check end
2026-12-24T16:23:04Z bars end with exit status 0
2026-12-24T16:23:06Z placement-png end with exit status 0
2026-12-24T16:23:06Z results end; results pktbuf/reduced: tool exit status 1, failed steps: judge-eco replay-check
$ cat build/pktbuf/reduced/eco.status
1
```

Sign-off judged the result as it should. Timing, structure, equiv and frozen pass. The layout group fails on routing
(13 Metal2 spacing and 36 short markers from the router's checker, and 20 shorts in the wire trace), and the drc
group on 8 M2.b markers against none on the start and on its no-edit rerun. `check_bars.py` passes (func_slow TNS
-0.516 to -0.072 ns, WNS -0.108 to -0.046 ns, area +0.95%), because the bars that it judges are timing and area. The
DRC bar is the drc group's verdict inside `judge-eco`. The replay laid the same 121 and 72 markers and exited 1, so
`replay-check` stopped before its comparison. Run by hand afterwards, `python3 -m isonzo.compare
build/pktbuf/reduced/eco build/pktbuf/reduced/replay-eco` gave `run and replay agree`.

Run B, on CI's configuration, routed both rounds with 0 markers, passed every sign-off group, the bars (func_slow
TNS -0.516 to -0.065 ns, WNS -0.108 to -0.019 ns, area +1.20%) and the replay, and ended with `results
pktbuf/reduced: tool exit status 0, failed steps: none`.

Run C's tool stopped with `error: configuration: --rounds must be at least 1, not 0` and wrote nothing. Every
later step failed on the missing result, and the last line was `results pktbuf/reduced: tool exit status 2, failed
steps: judge-eco replay-check bars placement-png`.

## First attempt

The first run A, at 15:46, ran the tool as `$(MAKE) eco` and recorded make's status, so `eco.status` held 2 where
the tool had exited 1. `results` now runs the tool's command directly, and the second run A recorded 1.

## Not run

No full-size block, hdrparse or `make test` was run with this change. `results` stops as before when the start's
build, its judge or the no-edit rerun fails, since there is then nothing to judge a result against.
