# Critical trees on the reduced start, and their plans on the full-size starts

The critical-tree rebuild (specification, Critical trees) was tried on the reduced pktbuf start, built in this
worktree by `make baseline CONFIG=reduced` from the committed sources, with CI's run configuration
(`tests/cases/ci/eco_reduced.toml`, whose 0.38 ns slew limit and tighter div clock add misses) and with the
block's own (`blocks/pktbuf/eco_reduced.toml`). Every run figure below is from one round (`--rounds 1`). On the
three full-size starts (the first pktbuf start, the drop and hdrparse), rebuilt elsewhere from the same sources,
only `isonzo plan` was run, each with its block's run configuration and the start's paths changed. No full run has
used the rebuild yet.

## Plans on the start

`isonzo plan` at commit 665405d lists these candidates:

| configuration | root | leaves (critical) | stock cells, depth | plan |
|---|---|---|---|---|
| CI | `_6625_/Y` (`_2799_`, a NOR2) | 67 (67) | 12, 3 | 12 in, 12 out, depth 4, driver to `nor2_2`; worst slack -0.379 to -0.003 ns |
| CI | `_5801_/Y` (`_1993_`, a NOR2) | 65 (65) | 14, 4 | 12 in, 14 out, depth 4, driver to `nor2_2`; worst slack -0.318 to 0.166 ns |
| CI | `u_port[0].u_fifo.read_bin[0]` | 146 (138) | 31, 6 | refused, `no_gain`: -0.105 ns against -0.108 (see below) |
| block | `u_port[0].u_fifo.read_bin[0]` | 146 (138) | 31, 6 | refused, `near_wns`: `_4890_/A` 1.642 ns against 1.627 ns |

Planning the read pointer tree takes about 35 s, nearly all of it in the timer queries for its 146 loads.

On the drop's start (commit 665405d, 19 minutes for 49 whole rebuilds and 6 candidates) every candidate is
refused:

| root | leaves (critical) | stock cells, depth | refused |
|---|---|---|---|
| `_46597_/Y` (`_12868_`) | 66 (64) | 18, 4 | `near_wns`: `_60468_/A` 3.133 ns against 2.816 ns |
| `u_port[1].u_fifo.read_bin[1]` | 71 (59) | 17, 5 | `near_wns`: `_46611_/A` 2.541 ns against 2.422 ns |
| `core_read_index[2]` | 659 (193) | 113, 11 | `no_room` near (609.8, 663.1) |
| `_46514_/Y` (`_12788_`) | 66 (64) | 20, 6 | `no_gain`: -0.346 ns against -0.180 ns |
| `u_port[2].u_fifo.read_bin[1]` | 71 (56) | 16, 5 | `bounds`: no master drives `_46514_/A` within its stock slew |
| `core_read_index[3]` | 1,300 | 219, 12 | an antenna diode's pin had no timing (fixed at 2ed9fef, not run again) |

The drop's worst path starts at `u_port[1].u_fifo.read_bin[1]`, whose tree has 71 leaves here, not the 137 to 141
of the read pointer trees on earlier starts (the `read_bin[0]` trees of the drop have 134 to 136 and are not on
the worst paths). On these trees the planner's best plan is slower than the stock tree for the leaves that matter
most, by 0.12 to 0.32 ns.

On the first pktbuf start and on hdrparse (commit b7a39d9, 23 minutes each) the list is longer. Planned
figures are the planner's estimates of the worst critical slack, before and after:

| start | root | leaves (critical) | stock cells, depth | plan |
|---|---|---|---|---|
| pktbuf | `u_port[1].u_fifo.read_bin[0]` (worst path) | 137 (129) | 30, 5 | refused, `bounds` (`_45216_/A`) |
| pktbuf | `u_port[0].u_fifo.read_bin[0]` | 138 (128) | 40, 6 | refused, `bounds` (`_60552_/A`) |
| pktbuf | `u_port[2].u_fifo.read_bin[0]` | 137 (125) | 32, 6 | refused, `near_wns` (0.224 ns later) |
| pktbuf | `u_port[3].u_fifo.read_bin[0]` | 141 (135) | 37, 6 | 43 in, 37 out, depth 8; -0.099 to -0.057 ns |
| pktbuf | `u_port[1].u_core.last_owner[0]` | 211 (53) | 35, 6 | 18 in, 15 out; -0.047 to 0.199 ns |
| pktbuf | `u_port[1].u_core.last_owner[1]` | 112 (30) | 18, 5 | 9 in, 9 out; -0.045 to 0.242 ns |
| pktbuf | eight others | 64 to 595 | | refused: seven `near_wns` (two of them `read_bin[1]` trees), one `no_room` |
| hdrparse | `u_fifo.read_bin[1]` (worst path) | 374 (97) | 70, 9 | refused, `near_wns` (0.184 ns later) |
| hdrparse | `_31647_` | 415 (399) | 74, 5 | 69 in, 74 out; -0.047 to 0.749 ns |
| hdrparse | `_05992_` | 420 (383) | 85, 7 | 94 in, 83 out; -0.436 to 0.143 ns |
| hdrparse | `_09698_` | 526 (333) | 97, 6 | 90 in, 85 out; -0.078 to 0.420 ns |
| hdrparse | `reg_addr[0]` (a port) | 86 (67) | 18, 5 | 18 in, 17 out; -0.150 to 0.100 ns |
| hdrparse | `_31564_` | 97 (48) | 16, 5 | 16 in, 14 out; -0.047 to 0.059 ns |
| hdrparse | `_09685_`, `_05694_` | 370, 655 | | refused, `bounds` and `no_gain` |

The worst path of every full-size start begins at a read pointer tree that the planner refuses. One `bounds`
refusal was looked into, on the drop's `read_bin[1]` of port 2: a select that needs the inverted signal has a stock
slew of 0.0356 ns in the models' terms, the best inverter (`inv_8`) on its nearest site reaches 0.0357 ns, and
`inv_16` finds no free site within the search radius. The two on the first pktbuf start were not looked into. Of
the `near_wns` refusals, the drop's worst-path tree was looked into: its WNS leaf `_46597_/B` gets 76 ps earlier,
but `_46611_/A`, 26 ps from the WNS, arrives 119 ps later behind a root net of three loads. The expected gain that
the specification derives has therefore not been set against a measurement on any full-size start.

## One round with and without the rebuild

The run without rebuilds is the same commit (841a5c3) with the critical step switched off by a wrapper script that
is not part of the repository. Tool figures are on CI's constraints; sign-off figures are a fresh session on the
block's own constraints (`make judge-eco-timing`), where only func_slow has setup misses.

| | start | without rebuilds | with rebuilds |
|---|---|---|---|
| critical trees kept | | 0 | 2 (`_2799_`, `_1993_`) |
| tool div_slow WNS / TNS (ns) | -0.407 / -12.573 | -0.136 / -0.494 | -0.045 / -0.045 |
| tool func_slow WNS / TNS (ns) | -0.108 / -0.516 | -0.007 / -0.008 | -0.020 / -0.067 |
| tool violations left | | 94 | 53 |
| cell area growth | | 0.88% | 1.07% |
| sign-off func_slow WNS / TNS (ns) | -0.108 / -0.516 | -0.007 / -0.008 | -0.020 / -0.067 |
| sign-off slew misses (slow views) | 0 | 6 | 0 |
| sign-off timing verdict as a result | | FAIL (electrical) | PASS |

The two NOR-driven trees feed div-mode paths under CI's constraints, and with their rebuilds div_slow ends the
round at -0.045 ns against -0.136 ns without them. Func_slow came out 13 ps worse in WNS and 59 ps in TNS than without
them. Each trial met the setup rule on the estimates, so the loss shows only after the reroute, and this record does
not say which edits it came from. The six slew misses that sign-off finds without the rebuilds are absent with
them. An earlier run at 2e546e3, with a whole stage as the clustering window, kept the same two trees
(func_slow -0.027 / -0.137 ns, div_slow 0.000 / 0.000 ns on the tool's figures), and its change list replayed to
the same result (`make replay-check`).

## Cause and fix along the way

At first the read pointer tree's plan came out 0.32 ns worse than the stock tree. The fitted linear models and
Steiner estimates put its leaves 0.19 ns later than the timer on average, and the plan was compared with the
timer's stock figures. The stock tree is now timed with the planner's own models and each load carries the
difference, so plan and stock are compared alike. With that and with root fanouts of 1, 2, 3 and 8 tried, which
suits the weak root flop (`dfrbpq_2`, 2.2 ns/pF), the gap fell to 19 ps. A clustering window of half a stage
delay instead of a whole one then gained 22 to 200 ps on the three CI trees. The two NOR trees were first refused because the grouping
looped on a lone item that the NOR could not reach; such an item now gets its cell beside the driver.

To see a trial of the read pointer tree, one run at 06be3ec accepted every plan. The plan promised a loss of 57 ps
on the worst critical leaf (-0.062 to -0.119 ns); the timer gave func_slow WNS -0.062 to -0.174 ns, and the setup
rule undid it. The estimate
missed by about 55 ps on this tree, so the acceptance rules' margin of zero is thin.

## Not checked

The electrical-step path (a candidate that also carries a violation) and a trial that takes hold companions have
unit tests only: no candidate of these runs carried a violation, and no trial opened a hold miss. On the full-size starts only the plans were run, and the expected-gain
formula of the specification has not been set beside a measured gain.
