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

The test command is `make test`. `.ci/run` installs what it needs and calls it. It runs the unit tests, the
testbench of the reduced pktbuf, the reduced block through the stock flow, the integration tests, the tool on the
reduced block for one round, the replay check and the planted faults. A clean-checkout run with an empty HOME
passed at commit 82a1543 in 40 minutes on a machine shared with full-size runs. The one code change after it
(fill removed before antenna repair in the routing session) acts only when a reroute breaks an antenna rule.

Full-size runs are make targets outside CI:

| target | what it does |
|---|---|
| `make baseline CONFIG=full` | pktbuf through the stock flow to routing, fill and extraction (`build/pktbuf/full/start/`) |
| `make judge CONFIG=full` | sign-off groups on the start, each in its own folder, and per-view figures from fresh sessions |
| `make rerun CONFIG=full` | the start's detailed routing again with another seed, for the DRC noise |
| `make eco CONFIG=full` | the tool on the start |
| `make eco-layout judge CONFIG=full LAYOUT=... JUDGE=...` | the tool's result judged the same way |

`build/` may be a link to a folder elsewhere. A stage is redone only when the content of its inputs changes.

## Status

The reduced figures come from the start built from commit 01d3afb and the tool at commit 44afd9a (one round, as in
CI), judged by sign-off's timing group in a fresh process (`runs/pktbuf-reduced-eco.md`). The full start was
rebuilt in this session with the SRAM routing closure moved ahead of the global-route repair, a 4 um row halo at
the SRAMs, clk_eg at 5.4 ns and detailed-routing obstructions over the SRAMs (`runs/pktbuf-baseline.md`). The
full-size tool figures come from two trials on the first full start (commit acf7032), timed with today's SDC,
with the tool at commits 44afd9a and c8cb227 (`runs/pktbuf-eco-2.md`). The first full-size run is in
`runs/pktbuf-eco-1.md`, and the reroute investigation that followed it in `runs/pktbuf-eco-route.md`.

| bar | reduced pktbuf | full pktbuf |
|---|---|---|
| zero max-slew and max-capacitance violations in every view | met on the earlier start (3 slew and 2 capacitance misses to 0); the current start has none | open: the trial on the first start planned 456 to 55 slew, 46 to 2 capacitance and 9 to 0 fanout misses at the slow corner (tool's estimate); its reroute ended with 38 router markers after 10 passes and failed in antenna repair, so nothing is judged |
| zero hold violations in every view | met: 3 (slow) and 8 (fast) misses to 0 | open: the trial planned 5 (slow) and 23 (fast) misses to 0 |
| slow-corner setup TNS halved, WNS no worse | met: -5.06 to -1.64 ns (68%), WNS -0.357 to -0.169 ns | open: the trial planned func TNS -201.98 to -75.57 ns and div -139.29 to -25.04 ns, WNS -1.232 to -1.172 ns (clk_eg at 5.4 ns, tool's estimate) |
| baseline WNS within 5 to 10% of the period | 6.6% of 5.4 ns (not a bar for the reduced block) | open: the rebuilt start was still in detailed routing at landing (-0.233 ns, 4.3% of 5.4 ns, after the tree's repair); the first start read -1.232 ns, 19% of 6.4 ns |
| cell area growth at most 3% | met: 0.45% | open: the trial planned 0.66% |
| DRC within the noise of a no-edit rerun | start 0 KLayout markers; the result's DRC was not judged | open: the first start has 399 NW.b1 markers; the rebuilt start's 4 um row halo is meant to remove their cause, which no DRC run has checked yet, since neither the rebuilt start nor its rerun finished |
| logic unchanged | met on an earlier one-round result (equiv and frozen pass); not judged on this one | open: not judged |
| run time under an hour | met: 692 s for one round | open: the second trial planned round 1 in 24 minutes and spent 55 minutes in ten router passes; the round failed at antenna repair after 77 minutes in all |
| replay gives the same result | met: run and replay agree | open: not run at full size |

## Known issues

| issue | reason |
|---|---|
| Full start's detailed route crawls over the inner SRAM rows | the outer SRAM rows' pins face the inner rows, so every net to them crosses an inner row on TopMetal1, which the power grid already narrows; passes of 5 to 10 minutes at 300 to 600 markers. SRAM rows along all four core edges, each facing the logic, would need no crossing |
| Full-size ECO reroute does not converge within the hour | new nets cross the same full TopMetal1 columns over the inner SRAM rows; with the fixes of this release the second trial still ended 10 passes (55 minutes) with 38 markers there (`runs/pktbuf-eco-2.md`) |
| Antenna repair in the ECO session is untested at full size | the second trial's round failed because the diodes found no free site among the start's fill; the session now removes the fill first, and that has not yet run on the full block |
| No full-size bar is judged | the rebuilt start was still in detailed routing at landing, and the trials on the first start did not produce a clean round |
| Full block's DRC noise not measured | the no-edit rerun needs the rebuilt start |
| Full block holds about 47,000 placed cells | synthesis gives 33,600 cells without ABC's buffers, and repair and the tree add about 10,000 buffers and delay cells |
| Room search ignores the measured wire use | the congestion map feeds the global router only; the placer of new cells still counts only channels between macros as crowded |
| A trial after an undo was timed nanoseconds off in other views | root cause not found; every server's timing is brought up to date after each undo, which costs time |
| CI takes about 35 to 40 minutes | the reduced flow alone takes 10 to 18 minutes, and the integration tests 9 to 15 |
| `test_reduced_estimate_matches_the_spef_fragment` fails (listed xfail) | the pi model of an estimated net is 30% off the timer's own reduction on one net of the reduced block |
| `test_dont_touch_and_macros_are_refused` fails (listed xfail) | the test looks up an instance with escaped brackets by its timer name |
| DRT-1231 retry never exercised | no ECO route on our blocks has stopped on a pin without access |
| The report's lower bound can exceed a plan's buffer count | the specification's bound ignores what the driver carries itself; with a strong driver a plan may need no buffer under a bound of 2 |
| Stock repair buffers are kept on rebuilt nets | a rebuild builds on top of them instead of removing them first |
| `[macro_pin]` pins are not held to an SDC limit | every listed pin is given macro_pin; the SRAM used here has no such pin, so the path is unexercised |
| Criticality margin uses the fastest clock's period | per-clock periods are not yet looked up |
| The reduced start has no slew or capacitance miss | at clk_eg 5.4 ns and with the 4 um row halo the stock repair leaves none, so CI's tool round exercises hold and setup repair only; the tree builder's unit tests and the full-size trial exercise electrical repair |
| Second mode has no setup violation on the reduced start | its egress runs at 12.8 ns there, so its TNS bar holds trivially; the full start fails setup in both modes |
| No `[[crossing]]` entries, crossings check not run | the crossings were not listed for sign-off yet |
| Metal density not checked | the flow adds no metal fill, and sign-off's drc runs without density |
| hdrparse test block not started | second release |
