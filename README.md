# isonzo

isonzo is a post-route timing ECO tool for routed IHP SG13G2 blocks. It reads the routed OpenROAD database, the
Verilog netlist, one Liberty set per corner, one SDC per mode and the extracted SPEF, and repairs max-slew,
max-capacitance, max-fanout and hold violations in every mode and corner while cutting slow-corner setup TNS. It
writes a replayable change list (`changes.tcl`), the edited design and a report that gives a reason for every
violation it leaves.

The repository also holds the test block that the tool is judged on: `pktbuf`, a packet buffer with its output
scheduler, 12 SRAMs and three clocks, built by the stock ORFS flow with its own repair steps on.

## Use

```
isonzo validate CONFIG                   # input checks only
isonzo time CONFIG --out DIR             # time every view, no edit
isonzo run CONFIG --out DIR              # repair rounds
isonzo replay CHANGES --config CONFIG --out DIR
```

`doc/spec.rst` gives the run configuration, the change-list format, the report and the reasons.
`doc/internals.rst` fixes the module interfaces. `doc/pktbuf.rst` specifies the test block and
`doc/design_review.rst` keeps the review of the plan.

## Tests

The test command is `make test`. `.ci/run` installs what it needs and calls it. It runs in three stages of jobs
side by side: the unit tests, the testbench of the reduced pktbuf and the reduced block through the stock flow;
then the tool on the reduced block for one round, sign-off's timing group on the start, the integration tests that
need only the start and the planted faults; then the replay check, sign-off's timing group on the tool's result and
the integration tests of the tool's run, with a per-view comparison of the two sign-off runs at the end. A
clean-checkout run with an empty HOME on a fresh machine passed at commit e99b247 in 21 min 56 s, while the full
start was being built on the same machine: 7 minutes for the first stage (the reduced flow), 10 for the second
(the integration tests; the tool's round took 445 s) and 5.5 for the third (the replay, 286 s).

Full-size runs are make targets outside CI:

| target | what it does |
|---|---|
| `make baseline CONFIG=full` | pktbuf through the stock flow to routing, fill and extraction (`build/pktbuf/full/start/`) |
| `make judge CONFIG=full` | sign-off groups on the start, each in its own folder, and per-view figures from fresh sessions |
| `make rerun CONFIG=full` | the start's detailed routing again with another seed, for the DRC noise |
| `make eco CONFIG=full` | the tool on the start |
| `make judge-eco CONFIG=full` | the tool's result through the flow's final report and GDS, judged the same way, with equiv and frozen |
| `make replay-check CONFIG=full` | the change list replayed on a clean copy of the start, compared with the run |
| `make results CONFIG=full` | all of the above in order, with the rerun's DRC and the placement pictures |

`build/` may be a link to a folder elsewhere. A stage is redone only when the content of its inputs changes.

## Status

The full figures come from the third full start (commit 81de130, SRAM rows on the core's top and bottom edges and a
back-to-back pair across the middle, `runs/pktbuf-baseline.md`) and two full-size runs of the tool on it
(`runs/pktbuf-eco-3.md`). Run A, with the tool at commit d170c96, was judged by sign-off's timing, layout,
structure, drc, equiv and frozen groups and replayed. Run B, at commit 390ce70, was judged by the timing, drc,
equiv and frozen groups and replayed. All figures are sign-off's, or a fresh OpenROAD session's on sign-off's SPEF,
which agreed with them in every view. The reduced figures come from the CI run at commit 390ce70 (one round,
sign-off's timing group in a fresh process). Earlier full-size runs on the superseded starts are in
`runs/pktbuf-eco-1.md`, `runs/pktbuf-eco-2.md` and `runs/pktbuf-eco-route.md`, and earlier reduced runs in
`runs/pktbuf-reduced-eco.md`.

| bar | reduced pktbuf | full pktbuf |
|---|---|---|
| zero max-slew and max-capacitance violations in every view | met on the earlier start (3 slew and 2 capacitance misses to 0); the current start has none | open: slow-corner slew 77 to 10 (A) and 8 (B), capacitance 9 to 1, fast-corner capacitance 2 to 0. Left: four output ports' buffers with no free site beside them, two long nets and one SRAM read output at 71 fF |
| zero hold violations in every view | met: 3 (slow) and 8 (fast) misses to 0 | open: 47 (slow) and 94 (fast) misses to 9 and 18 (A), 4 and 10 (B), all at SRAM inputs |
| slow-corner setup TNS halved, WNS no worse | met: -5.06 to -1.62 ns (68%), WNS -0.357 to -0.168 ns | open: func -11.75 to -9.87 ns (16%, A) and -9.94 ns (B), WNS -0.285 to -0.254 ns; div met, -1.20 to -0.52 ns (57%), WNS -0.250 to -0.084 ns |
| baseline WNS within 5 to 10% of the period | 6.6% of 5.4 ns (not a bar for the reduced block) | met: -0.285 ns, 5.3% of 5.4 ns |
| cell area growth at most 3% | met: 0.45% | met: 0.38% (A), 0.40% (B) |
| DRC within the noise of a no-edit rerun | start 0 KLayout markers; the result's DRC is not judged in CI | met: 0 KLayout and 0 router markers for runs A and B, as on the start and the no-edit rerun (noise zero) |
| logic unchanged | met on an earlier one-round result (equiv and frozen pass); not judged in CI | met: equiv and frozen pass on run A (the flow's final netlist) and run B (the tool's netlist) |
| run time under an hour | met: 610 s for one round | met: 2,190 s (A) and 2,590 s (B) for one round; round 2 was skipped to stay within the hour |
| replay gives the same result | met: run and replay agree | met: run and replay agree for run A (1,866 s) and run B (1,395 s) |

## Known issues

| issue | reason |
|---|---|
| Hold fixes are refused for a slew miss that shows only during trials | on the full block, once a delay cell on an SRAM data net shared by two banks had been tried and undone, later trials on unrelated SRAM pins were undone for a new slew miss at that net (52 trials in run A, and again in run B, `runs/pktbuf-eco-3.md`). Timing every view again after the undo shows no such miss, so the miss appears only while a trial is timed; root cause not found |
| Output-port slew misses left as no_room | four `out_data` ports and their output buffers (1.06 to 1.20 ns) find no free site beside the buffer for a larger one, and the tool never moves an existing cell |
| Setup repair cuts little of the full block's TNS | in its 600 s cap it gained 16% of func TNS (egress CRC paths); the acceptance rule refuses most upsizes and buffer removals there, and the last round runs no setup repair |
| A second round does not fit the hour at full size | round 1 takes about 35 minutes (setup 10, reroute 17.5), so the tool skips round 2 rather than miss the hour |
| The no-edit rerun reproduces the start exactly | with OR_SEED = 2 the detailed router went through the same passes to the same wire length, so the DRC noise measured is zero and the bar allows no new marker |
| Antenna diodes count as fanout in the tool's timer | run B's reroute gave one SRAM data net 8 diodes, which the tool counts as a fanout of 10 against 8 and sign-off does not; the tool neither limits the diodes nor excludes them from the count |
| Room search ignores the measured wire use | the congestion map feeds the global router only; the placer of new cells still counts only channels between macros as crowded |
| A trial after an undo was timed nanoseconds off in other views | root cause not found; every server's timing is brought up to date after each undo, which costs time |
| CI takes 40 to 57 minutes, not about twenty | the reduced flow alone takes 10 to 18 minutes and the integration tests 9 to 15, and both slow down when full-size runs share the machine |
| `test_reduced_estimate_matches_the_spef_fragment` fails (listed xfail) | the pi model of an estimated net is 30% off the timer's own reduction on one net of the reduced block |
| `test_dont_touch_and_macros_are_refused` fails (listed xfail) | the test looks up an instance with escaped brackets by its timer name |
| DRT-1231 retry never exercised | no ECO route on our blocks has stopped on a pin without access |
| The report's lower bound can exceed a plan's buffer count | the specification's bound ignores what the driver carries itself; with a strong driver a plan may need no buffer under a bound of 2 |
| Stock repair buffers are kept on rebuilt nets | a rebuild builds on top of them instead of removing them first |
| `[macro_pin]` pins are not held to an SDC limit | every listed pin is given macro_pin; the SRAM used here has no such pin, so the path is unexercised |
| Criticality margin uses the fastest clock's period | per-clock periods are not yet looked up |
| The reduced start has no slew or capacitance miss | at clk_eg 5.4 ns and with the 4 um row halo the stock repair leaves none, so CI's tool round exercises hold and setup repair only; the full-size runs exercise electrical repair |
| Second mode has no setup violation on the reduced start | its egress runs at 12.8 ns there, so its TNS bar holds trivially |
| Hold misses at the full start's SRAM inputs | the flow's repair at global routing left every endpoint at +0.05 ns or more, and the routed start misses by up to 0.38 ns at SRAM address and data pins; not traced |
| No `[[crossing]]` entries, crossings check not run | the crossings were not listed for sign-off yet |
| Metal density not checked | the flow adds no metal fill, and sign-off's drc runs without density |
| hdrparse test block not started | second release |
