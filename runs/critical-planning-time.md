# Critical-tree planning time on hdrparse

At 91a605b the setup step of hdrparse's round 1 took 2,945 s of the tool's 4,190 s (`runs/third-release-runs.md`),
against 393 s for 800 setup trials in release 2.0. The first release-3 run at 02574ef was stopped in its flow
builds once a profile showed where that time goes, and the release run was started again at 9f4fb72.

## Profile

`isonzo run blocks/hdrparse/eco_full.toml --rounds 1` on the frozen hdrparse start, under Python's cProfile, with
the profile dumped on a signal after ten minutes or so. The machine was building the three release starts at the
same time (load averages 11 to 24). The tool's Python process used 78 to 84% of one core while its four view
servers used about 15% each, so the time was the planner's own and not the timer's.

| figure | 02574ef | with the planner's net cache (9f4fb72) |
|---|---|---|
| time profiled | 650 s | 447 s |
| critical step in that time | 515 s, first two candidates | 338 s, all eight candidates |
| `critical.plan_critical` | 443 s | 48 s |
| `tree.route` (the planner's nets) | 418 s in 205,897 calls | 23 s in 13,814 calls |
| `steiner.ObstacleGrid.tree`, routes around macros | 368 s in 6,415 calls | 21 s in 1,663 calls |
| `electrical.net_views` (`isonzo::nets` on four servers) | 61 s in 3 calls | 274 s in 7 calls |

The planner times the same nets again and again while it forms groups, tries each master and recovers sizes, and
the driver fit of `build` routed every remaining load, hundreds of them around the SRAMs, before it found that
they were more than the driver's fanout. The planner now keeps each net's route and delays by its pin, load points
and load capacitances, and refuses a driver fit over more loads than its fanout before routing it.

## Same plans

With the cache, the eight candidates got the outcomes and expected gains of the run at 91a605b (`_05992_` kept
at 0.5798 ns, `reg_addr[0]` at 0.2497 ns, `_31564_` at 0.1059 ns, the refusals with the same rules and figures),
and round 1 kept the same 69 fixes in 484 change-list lines with the same state (func_slow setup -0.157/-0.82 ns).
The first 133 lines of its decisions log equal the run at 91a605b's, which is as far as the stopped run had
written. All eight candidates were planned and tried within about 8 minutes of the round's start, and the round's
setup step ended after about 11 minutes.

The rest of the critical step is now the timer queries for the candidates' nets (`isonzo::nets`, 39 s a call),
which are not changed here.
