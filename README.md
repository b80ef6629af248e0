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
clean-checkout run with an empty HOME passed at commit 2a97db1 in 19 min 17 s, beside a full-size tool run on the
same machine (at e99b247, on a fresh machine: 21 min 56 s; 7 minutes for the reduced flow, 10 for the integration
tests with the tool's round at 445 s, 5.5 for the replay).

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

The full figures come from the third full start (commit 81de130, `runs/pktbuf-baseline.md`), rebuilt on a new
machine from the committed flow with the same inputs hash and the same sign-off figures, and from the tool's runs D
to H on it (`runs/pktbuf-eco-3.md`). Runs D (tool at commit 95c3e70), F (bfd411e) and G (82d1d08) were judged by
sign-off's timing, layout, structure, drc, equiv and frozen groups, each in a fresh process, and replayed; runs E
(2bd56b1) and H (386bb8e) have the tool's own figures only. The figures of run G below come from its record, committed in 129dafc. The reduced
figures come from the CI run at commit e99b247 (one round, sign-off's timing group in a fresh process).

| bar | reduced pktbuf | full pktbuf |
|---|---|---|
| zero max-slew and max-capacitance violations in every view | met: 2 capacitance misses (slow) to 0 | open: slow-corner slew 77 to 1 and capacitance 9 to 1 (run G; run F 6 and 0). Both misses (1.013 ns against 1.0 at a buffer input, 66.3 fF against 64 at an SRAM read output) show only at the extraction after the round, with no time left for a second |
| zero hold violations in every view | met: 1 (slow) and 6 (fast) misses to 0 | open: 47 (slow) and 94 (fast) to 0 and 2 (run G, -9.6 and -3.0 ps; run F 0 and 1). Both are SRAM data inputs whose shared buffer lost load when the bank's other SRAM got delay cells; hold trials accept untargeted endpoints down to 0 ns (known issues). Sign-off's typical corner, which the four views leave out, shows one of them at -7.1 ps |
| slow-corner setup TNS halved, WNS no worse | met: -1.80 to -0.004 ns, WNS -0.157 to -0.004 ns | met by runs F and G (sign-off's timing group): func -11.75 to -4.89 ns (58.4%, run G), WNS -0.285 to -0.210 ns; div -1.20 to -0.013 ns, WNS -0.250 to -0.007 ns. Runs D (46.5%) and E (48.9%) missed it |
| baseline WNS within 5 to 10% of the period | not a bar for the reduced block | met: -0.285 ns, 5.3% of 5.4 ns |
| cell area growth at most 3% | met: 0.27% | met: 0.45% (runs F and G) |
| DRC within the noise of a no-edit rerun | not judged in CI | met for runs F and G: drc passes with 0 markers, as on the start and the no-edit rerun (noise zero), and the layout group passes, antenna included. Run D had 0 drc markers but failed sign-off's antenna check on 2 nets |
| logic unchanged | not judged in CI | met: equiv, frozen and structure pass on runs D, F and G |
| run time under an hour | met: 445 s for one round | met: 2,952 s for one round (run G, idle machine; 3,179 s for run F on a shared one); round 2 is skipped to stay within the hour |
| replay gives the same result | met: run and replay agree | met for runs D, F and G: run and replay agree |

## Known issues

| issue | reason |
|---|---|
| Output-port buffers' upsizes refused at full size (runs D to F) | the port buffers of `out_data[7]`, `[13]` and `[17]` (1.06 to 1.18 ns at the slow corner, each 200 to 350 um from its port across the top SRAM row) shifted along their row when upsized, and a shifted cell's nets were estimated afresh: around the SRAM row on the obstacle grid and then stretched again by the extraction's detour ratio, 375 fF and 2.6 kilohm against 171 fF and 304 ohm extracted, so every size showed a worse port slew. Commit 82d1d08 keeps the extraction for a cell shifted along its row and measures the detour against the tree the estimate lays; its full-size run is in `runs/pktbuf-eco-3.md` |
| A second round does not fit the hour at full size | round 1 takes about 48 minutes (setup repair 20, reroute 24 with the antenna repair's repeats), so the tool skips round 2, and misses that show only at the round's extraction stay (run G: one slew, one capacitance and two hold misses, each under 10 ps or 4%) |
| Hold misses at SRAM inputs after the extraction (runs F and G) | a delay cell at one SRAM's data input unloads the buffer that it shares with the bank's other SRAM, whose input then arrives earlier and meets a longer hold time (faster slew). In run G that input was +9.7 ps at the start, within the hold limit and so a target, and no fix of it was tried; the likely reading (not yet checked inside the run's servers) is that the estimate of the unloaded net, stretched by the old route's detour (99 fF of wire), put it above the limit, and the reroute laid 79 fF: -9.6 ps at the extraction. The estimate of a net whose loads change keeps the old route's detour; not yet fixed. Commit 386bb8e also holds electrical and hold trials to the hold limit, as the acceptance rule says, which does not catch this case: run H (tool's figures) left the same two inputs at -9.6 and -3.0 ps |
| Sign-off's typical corner is not one of the tool's views | the four views are the slow and fast corners of both modes; in run G one hold endpoint misses at the typical corner (-7.1 ps) as well as at the fast one |
| Electrical upsizes cost time in batches | an upsize that raises its input net's slew past the limit fails its batch of eight, which is halved until it stands alone (electrical repair took 360 s in run D against 64 s in run B, and 87 s in run G once the port buffers' upsizes stood) |
| `test_judge_hold_list_is_spelled_as_hold_endpoints` fails (listed xfail) | `isonzo::judge` gives hold endpoints by their database names and `isonzo::hold_endpoints` by the timer's; the repair compares them after unescaping |
| Estimates of a cell moved whole by a resize are approximate | the moved cell's nets are estimated from the Steiner length with the round's fitted resistance per micron, which is the lower metals'; on nets that cross an SRAM on the top metals the extraction shows a fifth of that resistance |
| The no-edit rerun reproduces the start exactly | with OR_SEED = 2 the detailed router went through the same passes to the same wire length, so the DRC noise measured is zero and the bar allows no new marker |
| Room search ignores the measured wire use | the congestion map feeds the global router only; the placer of new cells still counts only channels between macros as crowded |
| A trial after an undo was timed nanoseconds off in other views | root cause not found; every server's timing is brought up to date after each undo, which costs time |
| `test_reduced_estimate_matches_the_spef_fragment` fails (listed xfail) | the pi model of an estimated net is 30% off the timer's own reduction on one net of the reduced block |
| `test_dont_touch_and_macros_are_refused` fails (listed xfail) | the test looks up an instance with escaped brackets by its timer name |
| DRT-1231 retry never exercised | no ECO route on our blocks has stopped on a pin without access |
| The report's lower bound can exceed a plan's buffer count | the specification's bound ignores what the driver carries itself; with a strong driver a plan may need no buffer under a bound of 2 |
| Stock repair buffers are kept on rebuilt nets | a rebuild builds on top of them instead of removing them first |
| `[macro_pin]` pins are not held to an SDC limit | every listed pin is given macro_pin; the SRAM used here has no such pin, so the path is unexercised |
| Criticality margin uses the fastest clock's period | per-clock periods are not yet looked up |
| The reduced start has no slew miss | it has 2 capacitance misses at the slow corner and none at the fast one, so CI's tool round exercises little of the electrical repair; the full-size runs exercise it |
| Setup gains vary with machine load | setup repair stops after 1,200 s, so a shared machine fits fewer trials (runs E and F differ by 1.1 ns of func TNS on the same plan up to setup) |
| Second mode has no setup violation on the reduced start | its egress runs at 12.8 ns there, so its TNS bar holds trivially |
| No `[[crossing]]` entries, crossings check not run | the crossings were not listed for sign-off yet |
| Metal density not checked | the flow adds no metal fill, and sign-off's drc runs without density |
| hdrparse test block not started | second release |
