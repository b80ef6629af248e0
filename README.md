# isonzo

isonzo is a post-route timing ECO tool for routed IHP SG13G2 blocks. It reads the routed OpenROAD database, the
Verilog netlist, one Liberty set per corner, one SDC per mode and the extracted SPEF, and repairs max-slew,
max-capacitance, max-fanout and hold violations in every mode and corner while cutting slow-corner setup TNS. It
writes a replayable change list (`changes.tcl`), the edited design and a report that gives a reason for every
violation it leaves.

The repository also holds the test blocks that the tool is judged on, each built by the stock ORFS flow with its own
repair steps on: `pktbuf`, a packet buffer with its output scheduler, 12 SRAMs and three clocks (with a drop
configuration that adds a ninth priority class), `hdrparse`, a header parser with two clocks and no macro, and
`imgfilt`, a streaming 5x5 image filter with eight two-port SRAMs, per-lane clock gates, a multicycle path and an
asynchronous register bus, which is to be the tool's first block never tuned on (`doc/imgfilt.rst`).

## Use

```
isonzo validate CONFIG                   # input checks only
isonzo time CONFIG --out DIR             # time every view, no edit
isonzo run CONFIG --out DIR              # repair rounds
isonzo replay CHANGES --config CONFIG --out DIR
isonzo plan CONFIG [--tree PIN] --out DIR   # plan whole buffer-tree rebuilds, no edit
```

Two scripts judge a run from outside the tool. `scripts/dont_touch_check.py CONFIG START RESULT` shows that every
object listed under `[dont_touch]`, and every buffer or delay cell that the tool keeps between them, keeps its
master, placement, connections and wires, and `scripts/hold_conflicts.py RUN` tabulates the hold and setup
conflicts between corners per mode from the run's decisions logs.

`doc/user_guide.rst` takes a block owner through a first run. `doc/spec.rst` gives the run configuration, the
change-list format, the report and the reasons.
`doc/internals.rst` fixes the module interfaces. `doc/pktbuf.rst` specifies the test block and
`doc/design_review.rst` keeps the review of the plan.

## Tests

The test command is `make test`. `.ci/run` installs what it needs and calls it. It runs in four stages, the jobs
of each side by side: the unit tests, the testbenches of the reduced pktbuf and of the full imgfilt, and the
reduced pktbuf through the stock flow; then the tool on the reduced block for two rounds, sign-off's timing group
on the start, the integration tests that need only the start and the planted faults; then the replay check beside
sign-off's timing group on the tool's result; and last the integration tests of the tool's run, which judge that
replay instead of routing the two rounds again. Every stage runs even after a failure in an earlier one, so that
one log shows every miss, and `make test` fails if any job failed.

The reduced start has too few misses to exercise the repair, so the tool's run in CI, its replay and the
integration tests use `tests/cases/ci/eco_reduced.toml`. Its SDCs source the block's own and then tighten them:

| mode | added constraint | misses added on the reduced start |
|---|---|---|
| func, div | `set_max_transition 0.38` | 323 slew pins at the slow corner |
| div | setup uncertainty of 1.2 ns within `clk_div` | 16 setup endpoints on `out_ready`'s paths, WNS -0.356 ns, TNS -1.98 ns |

Sign-off judges the result on the block's own constraints (`signoff/pktbuf_reduced.toml`). Every sign-off group
is judged from its `report.json` by `scripts/signoff_verdict.py`. A group that does not run, crashes or leaves a
named check out fails. A start may fail only in the slack and electrical items that the tool repairs, and a result
only in setup items. CI then fails unless `scripts/check_bars.py` finds these bars met on the result:

- no slew, load or hold miss in any view, by the worst-pin report of `scripts/view_figures.py`, and sign-off's
  slew, capacitance, fanout and hold items passed in every view. The worst-pin report is needed because OpenSTA's
  violator count takes a load within 1 fF of its limit as met.
- slow-corner setup TNS at most half the start's in each mode that has any.
- no mode's slow-corner WNS worse than the start's by more than 1 ps. A positive WNS may shrink but must stay
  positive.

CI runs no layout group, so its `make bars` leaves the cell area bar out with `--no-area` and prints that it did.
`make bars` after `make judge` and `make judge-eco` judges it from sign-off's `cell_area_um2` of start and result
(at most 3% growth).

On the reduced start built from the FIFO reset notice (5ee64b6), 729128a failed a clean-checkout run with an empty
HOME after 51 min 50 s at load averages of 20 to 33: the tool cut CI's func TNS by 24% only, and the dont_touch
integration test, then a strict expected failure, passed. a179ea8 lists that bar as a known miss in CI's `make bars`
and runs the dont_touch test as a plain test; on that run's outputs both steps pass with it. 2521d2b, with the same code and tests, then passed a
clean-checkout run with an empty HOME in 28 min 41 s at load averages of 1 to 10 beside the last sign-off drc of
the drop: the reduced flow 10 min 9 s, the tool's two rounds 704 s, the replay 364 s, the integration tests of the
run 10 passed, and `make bars` with the setup miss listed (`runs/pktbuf-reduced-ci.md`). On the reduced start built from the flush-handshake RTL, 6aac7ab passed a clean-checkout run with an empty HOME
in 34 min 13 s at load averages of 7 to 18 beside the two full-size pktbuf builds, with every bar met on CI's
block; its reduced flow took 11 min 23 s and the tool's two rounds 1,021 s (`runs/pktbuf-reduced-ci.md`). That is
over the twenty-minute aim. On the reduced start built from the earlier mended RTL, c897891, where the integration tests of the tool's run judge the
replay check's replay instead of replaying again beside it, passed a clean-checkout run with an empty HOME in
31 min 48 s at load averages of 12 to 19 beside two flow builds, over the twenty-minute aim; its reduced flow took
13 min 29 s of that and the tool's two rounds 730 s (`runs/pktbuf-reduced-ci.md`). Before that change 1b2e708
passed in 40 min 29 s, and 94bf881 in 64 min 23 s at load averages of 15 to 40.
With imgfilt's testbench added, 8405736 passed a clean-checkout run with an empty HOME in 13 min 25 s, 72ede51 in
12 min 16 s and d2fbf13 in 17 min 46 s, at load averages of 6 to 14, 6 to 21 and 6 to 25 beside two to four imgfilt
flow builds.
Release 3.0's tool, e9b70b5, passed a clean-checkout run with an empty HOME in 16 min 48 s at load averages of 9 to
25, beside the three release starts' flow builds (`runs/release-3.md`, section CI, which gives 02574ef and 9f4fb72
too), and 45834ba, the same tool with the check-pass tests and release records added, in 13 min 11 s
on an otherwise idle machine (load averages of 1 to 14 from CI's own jobs). The tool of 91a605b (critical trees, the routing step's retries and undos) passed one in 42 min 45 s at load averages of 25 to 50 from three full-size tool runs and sign-off beside it, and
54c8c7a in 34 min 27 s at a load near 30. Neither was on a quiet machine, and the routing step's extra sessions
doubled the reduced block's round-1 route time on the detour branch. A clean-checkout run with an empty HOME passed at release 2.0's commit 2f43c57 in 22 min 32 s on a machine that
was otherwise idle after its first two minutes, and at 5952d33 (the branch that added the detour check and the
area bar) in 27 min 12 s beside two full-size flow runs, and at 19db2ea, with both, in 19 min 27 s on an idle machine. One passed at release 1.0's commit cf3772e in 10 min 15 s, and in 28 min 44 s
in an earlier run on the same commit at a load average near 30 from full-size runs beside it, whose tool round took
547 s and kept two tree rebuilds. The runs before them, and why they failed, are in `runs/pktbuf-reduced-ci.md`.

Full-size runs are make targets outside CI:

| target | what it does |
|---|---|
| `make baseline CONFIG=full` | pktbuf through the stock flow to routing, fill and extraction (`build/pktbuf/full/start/`) |
| `make judge CONFIG=full` | sign-off groups on the start, each in its own folder, and per-view figures from fresh sessions |
| `make rerun CONFIG=full` | the start's detailed routing again with another seed, for the DRC noise |
| `make eco CONFIG=full` | the tool on the start |
| `make judge-eco CONFIG=full` | the tool's result through the flow's final report and GDS, judged the same way, with equiv and frozen |
| `make replay-check CONFIG=full` | the change list replayed on a clean copy of the start, compared with the run |
| `make repro CONFIG=reduced` | two runs side by side, each with its own hash seed, and their change lists compared byte for byte |
| `make results CONFIG=full` | all of the above in order, with the rerun's DRC, the bars (`make bars`) and the placement pictures |

`build/` may be a link to a folder elsewhere. A stage is redone only when the content of its inputs changes.
`baseline`, `judge`, `rerun` and `judge-rerun` take `CONFIG=drop` as well, and `make tb` runs the testbench in any
of the three configurations. `scripts/rtl_equiv.sh pktbuf REVISION OUT [DEFINE]` proves that the RTL of the
working tree gives the same logic as at REVISION for one configuration.

## Releases

| release | commit | record | what it is |
|---|---|---|---|
| 1.0 | cf3772e | `runs/pktbuf-release-1.0.md` | every bar met on the full pktbuf by one `make results CONFIG=full` from a clean clone with an empty build folder; CI passed on the same commit from a clean checkout with an empty HOME in 10 min 15 s |
| 2.0 | 2f43c57 | `runs/release-2.md`, `runs/hdrparse-eco.md`, `runs/pktbuf-drop-eco.md` | every bar met on the full hdrparse and the pktbuf drop, each from one uninterrupted `make results` in one clean clone with an empty build folder; the tool is that of 7512f89, where a first, partly hand-run release run gave the same change lists and figures; CI passed on the same commit from a clean checkout with an empty HOME in 22 min 32 s |
| 3.0 | e9b70b5 | `runs/release-3.md` | every bar met on the first pktbuf start, the drop and hdrparse, each from one uninterrupted `make results` in one clean clone with an empty build folder, each start rebuilt from committed files and matched against its recorded checksum; the func WNS goal (better than the last release) is met on the drop only; CI passed on the same commit from a clean checkout with an empty HOME in 16 min 48 s |

## Status

Since 5ee64b6 the pktbuf RTL, in both copies, tells the other side of each egress FIFO of a reset at once and
runs the flush request as a four-phase handshake that a reset of one side never cuts short, and the egress
configuration copy takes its fields from a register of its own, so no register write waits for an egress reset
(`runs/pktbuf-second-resets.md`). hdrparse keeps its RTL and states the clock range that its FIFO needs: in mode 1
`clk_out`'s period must be more than half and less than twice `clk_rx`'s (`runs/hdrparse-clock-range.md`). The
first pktbuf start and the drop were built again from 5ee64b6, and `blocks/frozen.toml` lists them
(`runs/reset-notice-starts.md`). Both are inside the WNS band (first start -0.328 ns, 6.1% of 5.4 ns; drop
-0.468 ns, 8.1% of 5.8 ns) and pass sign-off's clocks check. hdrparse is not (-0.787 ns, 13.8% of 5.7 ns); its
start, built at 2869719 with the earlier reset mends and the corrected mode-2 budgets (`runs/mended-starts.md`), is
unchanged. The tool's runs on these starts, with the bars that they meet and miss, are in section Mended starts
below.

Release 3.0 met every bar on its three starts (section Release 3.0 below), which build from e9b70b5
(`runs/frozen-starts.md`). The tables of releases 1.0 and 2.0 follow first.

The pktbuf full and reduced figures are release 1.0's (commit cf3772e), and the hdrparse and drop figures release
2.0's (commit 2f43c57, section Release 2.0 below). Since 8e5f15b CI runs the tool for two rounds on the reduced
start, which the drop's RTL changed; at 7512f89, 2f43c57 and 5952d33 it met every bar there with the same
change list (`runs/pktbuf-reduced-ci.md`). The full column comes from its one `make results CONFIG=full` at commit
cf3772e from a clean clone with an empty build folder (`runs/pktbuf-release-1.0.md`): the start rebuilt from
committed files (byte-identical to the third full start of `runs/pktbuf-baseline.md`, inputs `df6928b4...`), the
tool's two rounds, sign-off's timing, layout, structure, drc, equiv and frozen groups each in a fresh process,
per-view figures from fresh OpenROAD sessions on sign-off's SPEF, and the replay. The reduced column comes from the
clean-checkout CI runs at the same commit, which gave the same change list and figures (one round on CI's
constraints, `tests/cases/ci`, judged by sign-off's timing group on the block's constraints in a fresh process,
`runs/pktbuf-reduced-ci.md`). It checks the tool in CI and is not a bar, since the
reduced start is built with a shortened stock repair (TNS_END_PERCENT = 5 and no last-gasp repair,
`blocks/pktbuf/flow/config.mk`), not the best that the stock flow gives.

| bar | reduced pktbuf (CI at cf3772e) | full pktbuf (release 1.0) |
|---|---|---|
| zero max-slew and max-capacitance violations in every view | met: load 2 to 0 at the slow views; no slew miss under the block's 1.0 ns before or after | met: slew 77 to 0 and capacitance 10 to 0 at the slow views, 2 to 0 at the fast ones; sign-off's electrical check passes in every mode and corner, the typical one included |
| zero hold violations in every view | met: 1 (slow) and 6 (fast) misses to 0, worst hold slack +36 ps | met: 47 (slow) and 94 (fast) to 0, worst hold slack +26 ps; sign-off's typical corner passes too |
| slow-corner setup TNS halved, WNS no worse | met: func -1.80 to -0.048 ns (97%), WNS -0.157 to -0.027 ns; div has no miss on the block's constraints | met: func -11.75 to -4.52 ns (61.5%), WNS -0.285 to -0.205 ns; div -1.20 to -0.068 ns (94.4%), WNS -0.250 to -0.026 ns |
| baseline WNS within 5 to 10% of the period | not a bar for the reduced block | met: -0.285 ns, 5.3% of 5.4 ns |
| cell area growth at most 3% | met: 0.85% | met: 0.56% (261 cells added, 78 resized, 33 removed) |
| DRC within the noise of a no-edit rerun | not judged in CI | met: sign-off's drc passes with 0 markers, as on the start and on the no-edit rerun, which reproduced the start's route exactly (noise zero); the layout group passes, antenna included |
| logic unchanged | not judged in CI | met: equiv, frozen and structure pass |
| dont_touch objects unchanged | met: the dont_touch check of CI's result passes | met: 96 cells and 55 nets unchanged (`scripts/dont_touch_check.py`) |
| run time under an hour | met: 247 s for one round (547 s in the run at a load average near 30) | met: 1,880 s for two rounds on a shared machine |
| replay gives the same result | met: run and replay agree | met: the change list replayed on a clean copy of the start (1,242 s beside the judge, both rounds routed with 0 markers) gives the same instances, placement, nets, router markers and view figures |

Release 1.0's change list is byte-identical to that of run L (tool at 3ec57ef, `runs/pktbuf-eco-4.md`), the first
run to meet every bar with the buffer trees, the room test on the wire use and the count budgets in. Run K
(f0e6bc9) left 2 slew and 3 hold misses because the room test refused their repairs at 0.90 to 0.92 of the router's
capacity, which the start's own routes exceed, and the pktbuf configurations now set the limit to 1.0.

### Mended starts

hdrparse's start, built at 2869719, is unchanged, and its figures are from the tool of e9b70b5 (`isonzo/` has not
changed since), run from the clean clone that built it (`runs/mended-starts.md`). The first pktbuf start and the
drop were built again from the RTL of 5ee64b6, and the same tool ran on them from clones at c704c4d, the first
start beside the drop's build and rerun and the drop beside the first start's sign-off and CI, at load averages of
7 to 33 on 15 cores (`runs/reset-notice-starts.md`). Sign-off's groups judged each result in a fresh process.

| bar | hdrparse | pktbuf drop | pktbuf first start |
|---|---|---|---|
| zero slew, load and hold violations in every view | met: none before or after | missed: slew 121 to 0, load 13 and 5 to 0, hold 94 to 0 at the slow corner, but 147 to 2 at the fast one: `u_port[0].u_core.u_data_bank[0].u_sram/A_DIN[4]` (-0.041 ns), whose fixes round 1's routing step undid, and `A_DIN[2]` (-0.0001 ns), which the last round's estimates met; sign-off's typical corner also shows `A_DIN[4]` (-0.009 ns) | missed: hold 32 to 0 (slow) and 98 to 2 (fast, two SRAM `A_DIN[10]` inputs at -0.032 and -0.001 ns that the last round's estimates met); slew 97 to 8: the divided clock's buffer and the mux input behind it (`u_eg_div_buf/X`, 1.77 ns against 1), which are dont_touch, two SRAM data inputs whose fixes the wire map refused, and four pins behind two of the tool's own hold cells on input-port nets whose drivers cannot meet the bounds; load 11 to 4 (slow) and 4 to 2 (fast), SRAM `A_DOUT` pins whose fixes would take func WNS below -7 ns |
| slow-corner setup TNS halved, WNS no worse | func met: -13.63 to -6.56 ns (51.8%), WNS -0.787 to -0.473 ns; div missed: -7.07 to -4.03 ns (43.1%), WNS -0.408 to -0.306 ns | met: func -16.74 to -5.63 ns (66.3%), WNS -0.468 to -0.389 ns; div -2.49 to -0.05 ns (98.0%), WNS -0.349 to -0.046 ns | met: func -8.32 to -3.24 ns (61.1%), WNS -0.328 to -0.219 ns; div -20.28 to -4.60 ns (77.3%), WNS -0.837 to -0.611 ns |
| baseline WNS within 5 to 10% of the period | missed: -0.787 ns, 13.8% of 5.7 ns | met: -0.468 ns, 8.1% of 5.8 ns | met: -0.328 ns, 6.1% of 5.4 ns |
| cell area growth at most 3% | met: 0.34% | met: 0.61% | met: 0.82% |
| DRC within the noise of a no-edit rerun | met: sign-off's drc finds 0 markers on the start, the rerun and the result | met: sign-off's drc finds 0 markers on the start, the rerun and the result; the no-edit rerun gave a database byte for byte the start's (noise zero) | met: sign-off's drc finds 0 markers on the start, the rerun and the result; the no-edit rerun gave a database byte for byte the start's (noise zero) |
| layout, with power and ir | met: placement, grid, routing, antenna, power (108.5 mW) and ir pass | met: placement, macros, grid, routing, antenna, power (105.01 mW) and ir pass on the result and on the start | met: placement, macros, grid, routing, antenna, power (103.49 mW) and ir pass on the result and on the start |
| logic unchanged | met: equiv, frozen and structure pass | met: equiv, frozen and structure pass | met: equiv, frozen and structure pass |
| dont_touch objects unchanged | met: 34 cells and 22 nets listed, 2 and 2 derived | missed: of 148 cells and 79 nets listed and 10 and 10 derived, the routing step rerouted `eg_clock` (7 of its 33 shapes gone, 14 new) and the derived chain net `net24402` (`scripts/dont_touch_check.py` fails) | met: 148 cells and 79 nets listed, 4 and 4 derived |
| run time under an hour | met when run again alone: 2,496 s (setup repair 1,640 s, routing 641 s) at load averages of 2 to 12, with a change list byte for byte the same; 4,718 s in the first run at load averages near 40 | missed: 5,822 s (round 1's setup repair 1,488 s, routing 2,212 and 1,242 s) beside the first start's sign-off and CI | missed: 4,702 s (round 1's setup repair 1,809 s, routing 1,359 and 707 s) beside the drop's build, rerun and tool run |
| replay gives the same result | met: run and replay agree | met: run and replay agree (2,583 s) | met: run and replay agree (3,381 s) |

These runs are not a release. hdrparse is outside the WNS band. Both pktbuf results keep two hold misses at SRAM
data inputs at the fast corner. The first start's result also keeps slew and load misses, on the divided clock's
dont_touch buffer, on SRAM pins and behind the tool's own hold cells. The drop's result moved the wires of a
dont_touch clock net, and both runs took more than an hour on a loaded machine.

### imgfilt

At 25cb6a8 imgfilt has its specification, RTL, testbench, constraints, flow and sign-off configurations, and a
run configuration written from the user guide alone (`runs/imgfilt-user-guide.md`). Three reset bugs were mended
since (b5eb072, `runs/reset-mends.md`) and two more in the lane handshakes (`runs/imgfilt-lane-resets.md`), and
its testbench passes all fourteen runs at full and reduced size and runs in CI. `make results` now judges and
replays whatever the tool wrote
and records its exit status (`runs/results-exit-status.md`).

Its start is not built yet, so nothing is frozen, its period is not set and the tool has not run on it. The full
builds so far (`runs/imgfilt-period.md`) missed the WNS band, at 13.5 to 20.5% of the period, and failed
sign-off's clocks check, with every lane spread over both bands of a floorplan that had a row of tone tables
across the middle and with the window, the coefficients and the row mask shared by all lanes. Since 25cb6a8 the
macros sit on the core's top and bottom edges only and each lane keeps its own copies of its window and
coefficients, which a shared row mask on the free clock feeds a register stage ahead of the multipliers; no build
of that layout has been judged yet.

### Release 2.0

The figures come from release 2.0's run at 2f43c57 (`runs/release-2.md`), one `make results` per block from a
clean clone, side by side: each start rebuilt from committed files,
its judge and no-edit rerun, the tool's two rounds, sign-off's timing, layout, structure, drc, equiv and frozen
groups each in a fresh process, per-view figures from fresh OpenROAD sessions on sign-off's SPEF, and the replay.

| bar | hdrparse full | pktbuf drop |
|---|---|---|
| zero max-slew and max-capacitance violations in every view | met: slew 9 to 0 at the slow views, no load miss before or after | met: slew 65 to 0 and capacitance 4 to 0 at the slow views, 1 to 0 at the fast ones; sign-off's electrical check passes all 19 items |
| zero hold violations in every view | met: none before or after, worst hold slack +43 ps | met: 7 (slow) and 29 (fast) to 0, worst hold slack +1.1 ps |
| slow-corner setup TNS halved, WNS no worse | met: func -3.07 to -0.789 ns (74.3%), WNS -0.437 to -0.170 ns; div -0.527 to -0.005 ns (99.1%), WNS -0.066 to -0.005 ns | met: func -10.80 to -4.17 ns (61.4%), WNS -0.561 to -0.520 ns; div -1.52 to -0.036 ns (97.6%), WNS -0.295 to -0.021 ns |
| baseline WNS within 5 to 10% of the period | met: -0.437 ns, 7.7% of 5.7 ns | met: -0.561 ns, 9.7% of 5.8 ns, the period derived again (`runs/pktbuf-drop-baseline.md`) |
| cell area growth at most 3% | met: 0.04% | met: 0.26% |
| DRC within the noise of a no-edit rerun | met: 0 markers, as on the start and its byte-identical rerun | met: 0 markers, as on the start and its byte-identical rerun |
| logic unchanged | met: equiv, frozen and structure pass | met: equiv, frozen and structure pass |
| dont_touch objects unchanged | met: 28 cells and 19 nets listed, 1 and 1 derived | met: 92 cells and 51 nets listed, 5 and 5 derived |
| run time under an hour | met: 1,410 s, beside the drop's steps | met: 2,539 s, beside hdrparse's steps (2,156 s and 2,769 s at load averages near 20 in the first release run) |
| replay gives the same result | met: run and replay agree | met: run and replay agree |

### Release 3.0

The figures come from release 3.0's run at e9b70b5 (`runs/release-3.md`), one `make results` per start from a clean
clone, side by side: each start rebuilt from committed files and matched against its recorded checksum, its judge
and byte-identical no-edit rerun, the tool's rounds, sign-off's timing, layout, structure, drc, equiv and frozen
groups each in a fresh process, per-view figures from fresh OpenROAD sessions on sign-off's SPEF, and the replay.
The run before it, at 9f4fb72, missed the WNS bar on the first start after its detour undos, and the check passes
of e9b70b5 are its fix (same record).

| bar | pktbuf, first start | pktbuf drop | hdrparse |
|---|---|---|---|
| zero max-slew and max-capacitance violations in every view | met: slew 77 and load 10 to 0 at the slow views, load 2 to 0 at the fast ones | met: slew 65 and load 4 to 0 at the slow views, load 1 to 0 at the fast ones | met: slew 9 to 0, no load miss |
| zero hold violations in every view | met: 47 (slow) and 94 (fast) to 0, worst hold slack +15.7 ps | met: 7 and 29 to 0, worst +6.5 ps | met: none before or after, worst +40.7 ps |
| slow-corner setup TNS halved, WNS no worse | met: func -11.75 to -4.38 ns (62.7%), WNS -0.285 to -0.207; div -1.20 to -0.017 ns, WNS -0.250 to -0.017 | met: func -10.80 to -3.97 ns (63.2%), WNS -0.561 to -0.509; div -1.52 to -0.036 ns, WNS -0.295 to -0.015 | met: func -3.07 to -1.04 ns (66.0%), WNS -0.437 to -0.172; div -0.527 to -0.030 ns, WNS -0.067 to -0.013 |
| func WNS better than the last release (goal) | missed by 2 ps: -0.207 against -0.205 | met: -0.509 against -0.520 | missed by 1.5 ps: -0.172 against -0.170 |
| cell area growth at most 3% | met: 0.59% (277 cells added, 76 resized, 57 removed) | met: 0.27% | met: 0.34% |
| DRC within the noise of a no-edit rerun | met: 0 markers on start, rerun and result | met: 0, 0, 0 | met: 0, 0, 0 |
| logic unchanged | met: equiv, frozen and structure pass | met | met |
| dont_touch objects unchanged | met: 92 cells and 51 nets listed, 5 and 5 derived | met: 92 and 51 listed, 5 and 5 derived | met: 28 and 19 listed, 1 and 1 derived |
| run time under an hour | met: 2,705 s for two rounds | met: 2,410 s | met: 1,207 s (round 2 kept nothing) |
| replay gives the same result | met: run and replay agree | met | met |

The three tools ran side by side at load averages of 7 to 36. Critical trees were kept on the first start
(`last_owner[0]` and `[1]`) and on hdrparse (`_05992_` on the worst path, `reg_addr[0]`, `_31564_`); the read-pointer
trees on the worst paths were refused, as the known issues say.

## Known issues

| issue | reason |
|---|---|
| The estimate of a net that loses a far load is far off at the remaining load | when a delay cell goes in front of one of two SRAM inputs 540 um apart on one buffer, the estimate of the buffer's net put the other input's hold slack 35 ps or more above what the reroute gave (run I: three inputs of `u_port[2]` bank 0 from -13 to -3 ps at the start to above the 30 ps limit). The hold step now plans such disturbed endpoints from the lowest slack the round saw (design review C16), which costs delay cells where the estimate was right; the estimate itself is not fixed |
| Sign-off's load count misses pins less than 1 fF over their limit | sign-off counts load violations with OpenSTA's violator list, which compares a capacitance slack fuzzily in farads: on the start it reports 9 misses per slow view where its own report shows a tenth pin VIOLATED (`u_port[1].u_core.u_data_bank[1].u_sram/A_DOUT[11]`, 64.095 fF against 64). The tool and `scripts/view_timing.tcl` read the report itself (design review C17), and the full-size figures above are theirs |
| Sign-off's typical corner is not one of the tool's views | the four views are the slow and fast corners of both modes; runs J and L pass sign-off's typical corner too, with no margin kept for it |
| Round-1 estimates of SRAM read-output nets are light | after a load was put behind a buffer, two SRAM outputs estimated within the guard came out at 68 fF against 64 at round 1's extraction (run I); round 2, planned with the guard bands widened by the gap, cleared them. Where the buffer went beside a far load, the reroute could take the output's net round the whole SRAM (CI's round: 109 fF against 64), so a macro output now gets its buffer beside the pin first (design review C25). A run that stops after one round would keep a miss of the first kind |
| A pin first seen below the loading guard stays held for the round | if a kept fix on another net raises a pin above the guard, every later trial on that pin's net is refused while the pin ends above the guard, even where it does not grow |
| Disturbed hold endpoints are seen at fixed points | the lowest hold slack of each endpoint is read at the start of the round and before each hold pass, so a dip in the middle of the electrical step that recovers before the hold step is not seen |
| Electrical upsizes cost time in batches | an upsize that raises its input net's slew past the limit fails its batch of eight, which is halved until it stands alone (electrical repair took 360 s in run D against 64 s in run B, and 87 s in run G once the port buffers' upsizes stood) |
| `test_judge_hold_list_is_spelled_as_hold_endpoints` fails (listed xfail) | `isonzo::judge` gives hold endpoints by their database names and `isonzo::hold_endpoints` by the timer's; the repair compares them after unescaping |
| Estimates of a cell moved whole by a resize are approximate | the moved cell's nets are estimated from the Steiner length with the round's fitted resistance per micron, which is the lower metals'; on nets that cross an SRAM on the top metals the extraction shows a fifth of that resistance |
| The no-edit rerun reproduces the start exactly | with OR_SEED = 2 the detailed router went through the same passes to the same wire length, so the DRC noise measured is zero and the bar allows no new marker |
| The wire map counts wire centre lines only | each trial's new wires are judged against the round's measured use per gcell and layer, but vias, pin access and the layers that the routing session closes over macros are not counted. The capacity is the global router's, with the flow's layer adjustments taken off, which the start's own routes exceed by up to 9% with no marker; at the default limit of 0.90 run K refused three repairs that run J had routed, so the pktbuf configurations set the limit to 1.0 and the map refused nothing in run L. The limit is set from one start's routes and not measured against the router's markers |
| A trial after an undo was timed nanoseconds off in other views | root cause not found; every server's timing is brought up to date after each undo, which costs time |
| `test_reduced_estimate_matches_the_spef_fragment` fails (listed xfail) | the pi model of an estimated net is 30% off the timer's own reduction on one net of the reduced block |
| The tool neither keeps nor restores the wires of a dont_touch net | on CI's reduced start built from 1a3eca5 the routing session's detailed router laid `eg_clock`, a dont_touch clock net between the clock mux and the first tree buffer, 0.24 um longer in round 1 (3 of its 7 shapes moved), beside resizes one row away. The net is in the session's fixed list, so no retry routes along it, but the detailed router rips up and relays routed nets in its repair passes. On the reduced start built from 5ee64b6 the net came out unchanged and `test_dont_touch_objects_are_unchanged` passes, which shows only that this run did not move it. On the drop built from 5ee64b6 the routing step rerouted `eg_clock` (7 of its 33 shapes gone, 14 new) and one derived chain net, so that result fails the dont_touch check (`runs/reset-notice-starts.md`). The specification says that no reroute may change them; the full starts' results are checked by `scripts/dont_touch_check.py` in their records |
| The setup step cuts the func TNS of CI's block by less than half | on the reduced start built from 5ee64b6, under CI's constraints, func_slow went from -0.228 to -0.174 ns TNS (24%) and from -0.080 to -0.055 ns WNS, all on port 0's egress CRC register. Four of the ten endpoints left carry `setup repair planned moves on its worst path in round 1; no further move passed acceptance` and five `not reached: setup repair ranks the worst 100 endpoints of each slow view`; why an endpoint of a view with ten misses went unranked was not traced. CI's `make bars` lists this miss (`--listed-miss`), and fails if it no longer occurs |
| `test_cells_that_a_retry_box_only_touches_keep_their_adjustment` fails (listed xfail, `tests/unit/test_detour_retry.py`) | congestion.adjustments eases every cell that a retry box touches, so a box whose edge lies on a cell edge also frees the next row or column of its region adjustments |
| `test_tree_with_nothing_to_remove_is_no_candidate` fails (listed xfail, `tests/unit/test_critical_trees.py`) | the setup step plans a tree that removes no cell and writes a critical-tree refusal (no_gain) for it, where such a tree is no candidate at all |
| A derived dont_touch set may differ from a hand-written one | the configurations now name the clock-select ports and let validation keep the buffer and delay-cell chains between kept objects. On the three starts the derived set equals the old hand-written lists except that the select port's net and its input buffer are kept as well (`input2793`, `input577`, `input3967`), which no run had edited (`runs/pktbuf-dont-touch.md`). On the drop, a new start, it derived 5 cells and 5 nets with no list naming them, and the dont_touch check of release 2.0's result passes; no hand-written list of the drop exists to compare with |
| Decisions logs of runs I and J lack the hold planner's choices | they were written before the structured lines, so `scripts/hold_conflicts.py` can give from them the electrical trials kept with companion cells (without mode), hold trials and setup moves undone for each other (from the first four problems of a trial only) and the conflicts left, but not the pins passed over for setup room or the fixes placed upstream |
| An undone fix may find its channel crowded in the next round | the routing step gives the global router the round's capacity model, retries each detour that the round caused with its box freed of the measured use, and undoes load moves and single buffers whose nets still detour or hold markers (specification, Routing step). On CI's block `_0843_` fell from 2,009 to 245 um (`runs/pktbuf-reduced-detours.md`). Up to 91a605b an undo's cascade took every fix of the electrical batch that kept the edit: three undos on the first pktbuf start took 24 fixes (`runs/third-release-trials.md`), and at 91a605b one such undo left the first start with 2 slew misses on `_34992_`, whose repair round 2 found refused by the wire map, so that start missed the electrical bar (`runs/third-release-runs.md`). Since 02574ef each fix of a batch kept without hold delay cells is its own transaction (`tests/unit/test_undo_transactions.py`). A fix undone for its own net is still repaired again only where the next round finds room. At 9f4fb72 four such undos on the first start put the retried nets back in the final global route, which laid `net18725`, `net18053` and `net18556` at 2.0 to 2.6 times their start lengths and set WNS 9 ps below the start's (`runs/release-3.md`); since e9b70b5 each round of undos is followed by a check pass of the global route, at most two (`tests/unit/test_check_passes.py`). In release 3.0's run the check passes undid those three on the first start and its WNS bar was met, while the drop kept one caused detour (`net18702`, 1,325 um against 860 at the start) after its second check pass. The undo on router markers ran at full size once, on the drop's round 2 (four hold fixes undone, 0 markers after), and is followed by no check pass; a caused detour that gets no retry, for want of a pin box, is not undone. Every block's `congestion_limit` stays at 1.0 above the derived bound of 0.91 |
| The read-pointer trees on the worst paths are not rebuilt, and the func WNS goal is missed on two starts | on every frozen start the planner refuses the pointer tree that the worst path leaves: `near_wns` where a select near the WNS would arrive later than with the stock tree, `bounds` where no master holds a select's slew to its stock slew (one miss by 0.1 ps). The worst paths leave these trees after one or two stages for a NOR-driven tree of 62 to 64 selects, so the gain that the specification derives from the starts' own stage delays is below zero for the pointer trees and at most 0.11 and 0.16 ns for the NOR-driven ones, which are refused too (specification, Critical trees). The rebuilds kept are of other critical trees. In release 3.0 the first start and hdrparse end 2 and 1.5 ps short of the last release's func WNS, on paths from `u_port[1].u_fifo.read_bin[0]` and `u_fifo.read_bin[1]` whose trees were refused (`runs/release-3.md`); no fix of the planner's rules for these trees is made yet. The planner's estimates missed the timer by about 55 ps in the one forced trial on CI's block, against an acceptance margin of zero |
| Critical-tree planning costs setup time | the timer queries for each candidate's loads take 20 to 90 s on the full starts (`isonzo::nets`, about 39 s a call on hdrparse). Since 9f4fb72 the planner keeps each net's route by its pins and loads, which took hdrparse's critical step from about 45 to about 8 minutes with the same plans (`runs/critical-planning-time.md`), but round 1's setup step still took 426 to 1,204 s in release 3.0's run at load averages up to 36, against the 10 minutes of the step budget (`runs/release-3.md`) |
| The planner's parity was wrong once | moving the worst load up a level took it out of an inverter's group, and sign-off's equivalence check failed on two results at 54c8c7a; plans are now refused where any load would see another parity (`tests/unit/test_critical_parity.py`), and sign-off's equiv and frozen groups remain the check of every result |
| Antenna repair costs about half of a round's route time | each round's final session ends with antenna repair, which on the full starts found 3 to 24 nets and is followed by another pin access and detailed route that take about as long as the first (release 3.0: 772 s for round 1 of the first start, of which about 375 s after the first antenna repair). The reroute fit, 429 s plus 0.35 s a net at load averages up to 36, holds that cost in its fixed part, so `reroute_cap` (200) is set from it but the ten minutes of the route budget were passed in round 1 of the first start and the drop (`runs/release-3.md`) |
| hdrparse's WNS is outside the band | hdrparse, built from the earlier reset mends and the mode-2 budgets, came to -0.787 ns (13.8% of 5.7 ns) on the output domain's match path from the FIFO read pointer to `u_output.out_class[1]`. Its period was not derived again, which takes another build of its start (`runs/mended-starts.md`). Both pktbuf starts built from 5ee64b6 are inside the band (`runs/reset-notice-starts.md`) |
| The tool cuts hdrparse's div TNS by less than half | the start is outside the WNS band; on the endpoints left, no move after round 1's passed acceptance, and round 2 kept nothing (figures in section Mended starts) |
| The tool leaves electrical and hold misses on both pktbuf starts | on the first start, SRAM read outputs over their load limit (4 at the slow corner, 2 at the fast one), each fix refused because it would take func WNS far below zero; two SRAM data inputs whose slew fixes the wire map refused; four slew misses on input-port nets behind hold cells that the tool itself put in, whose drivers cannot then meet the bounds; two fast-corner hold misses at SRAM data inputs that the last round's estimates met. On the drop, two fast-corner hold misses at SRAM data inputs, one of them left by round 1's routing step undoing its fixes (`runs/reset-notice-starts.md`) |
| The tool's runs on both pktbuf starts took more than an hour | 4,702 s on the first start and 5,822 s on the drop, at load averages of 7 to 33 beside each other's flow, sign-off and CI; the drop's round 1 routed for 2,212 s. Neither was run again alone; hdrparse met the hour when run alone |
| imgfilt has no start yet | the full builds at 6.8, 7.0 and 7.3 ns ended at -1.39, -1.30 and -0.99 ns by sign-off (20.5%, 18.6% and 13.5% of the period against the band of 5 to 10%), with 147 to 213 slew misses on long single-load nets and clock-pin slews of 230 to 293 ps at the typical corner, since every lane's cells spread over both bands of a floorplan with a row of tone tables across the middle (`runs/imgfilt-period.md`). With per-lane coefficients alone, a build at 7.0 ns came to -0.576 ns (8.2%, inside the band) but still failed the clocks check on two output registers' clock slew (224 ps). The floorplan and the shared window and row mask are changed at 25cb6a8, which no judged build has tested yet. Until a start is in the band and passes sign-off's clocks check, the block is not frozen and the held-out run has not been made |
| imgfilt is 2.2 times its estimated size | the plan gave it about 35,000 cells; the datapath as specified (100 multipliers of 8 by 9 bits and eight gain products of 22 by 17 bits) synthesizes to 78,019 cells without buffers, and sign-off's planned size is set to 77,000 (`doc/imgfilt.rst`, Parameters and size). Its full build takes about 1 h 40 min |
| imgfilt's deepest synthesized stage is 11% beyond the macro floor | the multiply stage takes 6.48 ns on the synthesized netlist, 6.79 ns with setup and uncertainty, against a floor of 6.16 ns from the line-store read at the Liberty table's worst point, where the plan asked for 5 to 10% |
| imgfilt relies on the SRAMs keeping their read data | the window and output registers take the macros' outputs on every edge with no enable, which holds only because port B reads for valid words alone and the macro keeps its data between reads, as the kit's model does; the kit's datasheet does not say so |
| The tree builder crashes with one SRAM a cluster | `clock_tree_synthesis -macro_clustering_size 1` stopped with SIGSEGV in `TritonCTS::writeClockNetsToDb` on imgfilt, and `-balance_levels` is obsolete; imgfilt uses `-macro_clustering_max_diameter 100`, which still leaves the SRAMs about 0.5 ns later than the registers that take their data |
| pktbuf has flops with no reset value | the status synchronizers, the configuration registers, the egress copy's held register, the read indices, the counter data registers and the FIFOs' Gray pointers are set only by the flush and register handshakes or after two edges, so all three resets must be asserted together at power-on, as the benches do; no four-state run was made |
| hdrparse's FIFO pointers have no reset value | `write_gray`, `read_gray`, `rx_alive` and `rx_alive_meta` are cleared only by the flush handshake or after two edges, so a four-state simulation shows X on them until then; the held sides mask it, and no gate-level X run was made |
| imgfilt's bench fails sign-off's design check | the multicycle checker of each lane reads `dut.g_lane[l].u_lane.phase` and the gain stage's launch registers by hierarchical name (`imgfilt_tb.sv`, four places), which sign-off refuses (`bench/inside`) and which a flat netlist lacks, so sign-off's function checks and the power workload cannot run on imgfilt until the checker is bound into the RTL as pktbuf's and hdrparse's monitors are. pktbuf's and hdrparse's benches pass the design check |
| The first pktbuf start's divided clock has a slew miss that the tool may not touch | the flow placed the divided clock's buffer `u_eg_div_buf` beside its flop at the die's bottom edge, about 1,280 um (x plus y) from the clock mux, so its output and the mux input miss the 1 ns slew limit (1.87 and 1.90 ns at sign-off on the start); both are dont_touch in the run configuration, so the result keeps them, and sign-off's clocks check passes on start and result |
| hdrparse's clock range rests on a hand argument | the specification limits mode 1's `clk_out` period to more than half and less than twice `clk_rx`'s because the FIFO's flush handshake can take a stale acknowledge outside it; the bound comes from counting synchronizer edges (`runs/hdrparse-clock-range.md`), no tool proved it, and `double_reset` sweeps one clock phase at each ratio |
| Two halves of the new double-reset sweeps are not seen to catch anything | pktbuf's `second_core_reset` with two egress resets passed on the RTL before the mend, and hdrparse's `double_reset` with two output resets passed at every ratio tried, outside the supported range too, so both are kept as checks of the rule only (`runs/pktbuf-second-resets.md`, `runs/hdrparse-clock-range.md`) |
| `out_phase` and the divider resets are not watched by the level monitors | hdrparse's and pktbuf's monitors watch the FIFO and status levels only |
| DRT-1231 retry never exercised | no ECO route on our blocks has stopped on a pin without access |
| No non-critical tree rebuild kept at full size | on the full start `isonzo plan` reads 56 trees of 64 leaves or more, and two carry a slew miss; in run L the local upsize of each violating net's driver rerouted 2 nets against 13 and more for the smallest rebuild, so the local fixes won as the specification prices them (`runs/pktbuf-eco-4.md`). The stock trees of non-critical nets lie within a few cells of their bound on all three starts, so the price is left as it is. Critical rebuilds are kept at full size (`runs/third-release-runs.md`) |
| A rebuild's price leaves out its hold cells | the hold cells that a rebuild's trial takes as companions are known only in the trial, after the rebuild was chosen over the local fixes |
| `[macro_pin]` pins are not held to an SDC limit | every listed pin is given macro_pin; the SRAM used here has no such pin, so the path is unexercised |
| Per-sink clock periods cost timer time | each sink's period costs the timer a path search, 30 to 50 ms a sink that is not itself an endpoint on the full start; run L's electrical step took 91 s in round 1 |
| Run time varies with machine load | setup repair stops after `setup_trials` (800) trials and a round after the second starts only for fixable electrical or hold misses, so the change list no longer follows the load (`make repro`). The time still does: runs I and J spent 869 and 901 s on the 800 trials on an idle machine, so a loaded machine can take a run past the hour, and past `minutes` (120) the runaway guard stops it and the report marks it as not reproducible |
| Second mode has no setup violation on the reduced start | its egress runs at 12.8 ns there, so its TNS bar holds trivially on the block's constraints; CI's constraints give the tool 32 div setup misses to repair, but sign-off judges on the block's |
| Thread counts are fixed, not taken from the machine | The flow runs on each configuration's flow threads (4) and the tool routes on `[route] threads` (12) whatever `CORES` is; the change list records the route count and replay uses it. CI's block gave byte-identical results at 12 and 4 route threads (`runs/thread-counts.md`, at 0f4fbe7), but that is one block, so a user who lowers the count copies the configuration and may get another route |
| DRC marker databases of a start and a result may not pair | `isonzo.compare drc` pairs sign-off's marker files by name, and on the reduced block the start gave `extra0` to `extra5.lyrdb` where the result gave one `extra.lyrdb`, so that deck could not be compared by it (sign-off's own drc check passed on both) |
| The macros check is judged only where the sign-off configuration lists a macro | sign-off reports it as not applicable on hdrparse, which has none, and the verdict took that as a fault; a block with macros that its configuration left out would have the check go unjudged |
| Metal density not checked | the flow adds no metal fill, and sign-off's drc runs without density |
| hdrparse is twice its estimated size | the header parser places 46,065 cells after routing against an estimate of about 22,000 (flow synthesis 32,401), and its reduced configuration (26,805 cells) is too large for CI. The reduced start is recorded (hdrparse: reduced start), with three setup misses, no electrical or hold miss and no DRC marker, but the tool has no run configuration for it (`runs/hdrparse-reduced.md`) |
| pktbuf's SDC bounds crossings to `clk_div` at 0 ns before the clock tree | `pktbuf.sdc` takes `clk_div`'s period for its crossing bounds from `get_property`, which OpenSTA gives as 0 for a generated clock until the timer has run. Once the tree is built (the flow's post-CTS repair reads the SDC again, and sign-off and the tool source it after timing) the bounds are right, 6.4 ns. In the flow's floorplan and placement stages the crossing bounds to and from `clk_div` are 0 ns (`3_place.sdc`), so timing-driven placement sees those paths as failing. The mode-2 port budgets are computed from `clk_in`'s period and are right at every stage; hdrparse's SDC keeps its own table of periods |
| The router's report on the drop's start lists a short that sign-off does not find | the stock flow's detailed route of the drop's start (clk_eg at 5.8 ns) ended its passes with one Metal5 short between `in_data[80]` and VSS over the top row's middle SRAM, where the flow's pin placement put 190 inputs on the die edge above the SRAM; the first build at 5.4 ns had nine there, which sign-off's routing check failed. On the start, sign-off's fresh run of the router's checker and its wire trace find nothing, and `drt::check_drc` over that corner of `6_final.odb` reports nothing (`runs/pktbuf-drop-baseline.md`). The pin placement is the stock flow's and is left as it is |
