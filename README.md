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
reduced block for one round, the replay check and the planted faults.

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

The reduced figures come from the block at commit 5b0bde8 and the tool at commit f5846b3 (two rounds), judged by
sign-off's timing group in a fresh process (`runs/pktbuf-reduced-eco.md`). CI runs one round of the same tool. The
full start was built at commit acf7032 and judged by sign-off (`runs/pktbuf-baseline.md`). The tool's first
full-size run (commit f5846b3, `runs/pktbuf-eco-1.md`) planned its first round but had not finished its reroute
when this landed, so no full-size bar is judged.

| bar | reduced pktbuf | full pktbuf |
|---|---|---|
| zero max-slew and max-capacitance violations in every view | met: 3 slew and 2 capacitance misses to 0 | open: start 456 slew, 46 capacitance, 9 fanout at the slow corner; round 1 planned 67 / 11 / 0 before its reroute |
| zero hold violations in every view | met: 2 (slow) and 7 (fast) misses to 0 | open: start 5 (slow) and 23 (fast); round 1 planned 0 |
| slow-corner setup TNS halved, WNS no worse | open: -14.00 to -10.55 ns (25%), WNS -0.797 to -0.456 ns | open: start -235.8 / -139.3 ns by mode; round 1 planned -111.7 / -31.1 ns |
| baseline WNS within 5 to 10% of the period | not a bar for the reduced block (15%) | open: -1.232 ns on clk_in, 19% of 6.4 ns |
| cell area growth at most 3% | met: 0.21% | open: not judged |
| DRC within the noise of a no-edit rerun | start 0 and rerun 0 KLayout markers; the result was not judged | open: the start has 399 NW.b1 markers at the SRAM edges; the rerun did not finish |
| logic unchanged | met on an earlier one-round result (equiv and frozen pass) | open: not judged |
| run time under an hour | met: 15 min for two rounds | open: round 1 planned in 24 min, its reroute took over 30 |
| replay gives the same result | met | open: not run |

## Known issues

| issue | reason |
|---|---|
| Full-size tool run not finished | round 1's ECO reroute ran over half an hour; its incremental global route does not close Metal2 to Metal4 over the SRAMs as the flow's hook does |
| Electrical fixes refused for their setup cost | 145 trials on the full start were undone because they cost more TNS than the noise; electrical repair should be allowed to spend TNS while WNS holds |
| Full baseline WNS outside the 5 to 10% band | clk_in's cross-die paths (ingress header to the byte counters) miss by 1.23 ns after routing; the calibration judged the egress CRC paths at the tree. clk_in's period has to be derived again and the start rebuilt |
| Full start breaks NW.b1 399 times | cells were placed against the upper edge of the inner SRAM rows; the flow needs a placement blockage around each SRAM |
| Full block's DRC noise not measured | the no-edit rerun was stopped in its detailed route to free the machine |
| Full block holds 47,376 placed cells | synthesis gives 33,600 cells without ABC's buffers, and repair and the tree add about 10,100 buffers and delay cells |
| Setup TNS bar missed | the tool cuts the reduced block's TNS by 25%. The failing paths are CRC XOR chains and the kit has one XOR size; upsizing, buffer removal, pin swaps and rebuffering are tried, gate cloning is not |
| One round leaves a fast hold miss of 1 to 2 ps | the reroute moves untouched wires at the SRAM address pins; the second round clears it, and CI runs one round |
| Setup endpoints left carry no reason in the report | the report lists remaining electrical and hold violations only |
| A trial after an undo was timed nanoseconds off in other views | root cause not found; every server's timing is brought up to date after each undo, which costs time |
| CI takes about 35 minutes | the reduced flow alone takes 10 to 15 minutes, and the integration tests 9 |
| `test_reduced_estimate_matches_the_spef_fragment` fails (listed xfail) | the pi model of an estimated net is 30% off the timer's own reduction on one net of the reduced block |
| `test_dont_touch_and_macros_are_refused` fails (listed xfail) | the test looks up an instance with escaped brackets by its timer name |
| DRT-1231 retry never exercised | no ECO route on our blocks has stopped on a pin without access |
| No congestion map | the servers have no congestion query; only channels between macros count as crowded |
| Stock repair buffers are kept on rebuilt nets | a rebuild builds on top of them instead of removing them first |
| `[macro_pin]` pins are not held to an SDC limit | every listed pin is given macro_pin; the SRAM used here has no such pin, so the path is unexercised |
| Criticality margin uses the fastest clock's period | per-clock periods are not yet looked up |
| Second mode has no setup violation on the reduced start | its egress runs at 12.8 ns there, so its TNS bar holds trivially; the full start fails setup in both modes |
| No `[[crossing]]` entries, crossings check not run | the crossings were not listed for sign-off yet |
| Metal density not checked | the flow adds no metal fill, and sign-off's drc runs without density |
| hdrparse test block not started | second release |
