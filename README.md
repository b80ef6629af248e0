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

Two scripts judge a run from outside the tool. `scripts/dont_touch_check.py CONFIG START RESULT` shows that every
object listed under `[dont_touch]` keeps its master, placement, connections and wires, and `scripts/hold_conflicts.py
RUN` tabulates the hold and setup conflicts between corners per mode from the run's decisions logs.

`doc/spec.rst` gives the run configuration, the change-list format, the report and the reasons.
`doc/internals.rst` fixes the module interfaces. `doc/pktbuf.rst` specifies the test block and
`doc/design_review.rst` keeps the review of the plan.

## Tests

The test command is `make test`. `.ci/run` installs what it needs and calls it. It runs in three stages of jobs
side by side: the unit tests, the testbench of the reduced pktbuf and the reduced block through the stock flow;
then the tool on the reduced block for one round, sign-off's timing group on the start, the integration tests that
need only the start and the planted faults; then the replay check, sign-off's timing group on the tool's result and
the integration tests of the tool's run, with a per-view comparison of the two sign-off runs at the end. A
clean-checkout run with an empty HOME passed at commit f8af900 in 14 min 31 s, beside sign-off's groups and the
replay of a full-size run on the same machine (the tool's round on the reduced block took 235 s).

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

The full figures come from the third full start (commit 81de130, `runs/pktbuf-baseline.md`), rebuilt on this
machine from the committed flow with the same inputs hash (`df6928b4...`), and from the tool's run J on it (tool at
commit 631b104, `runs/pktbuf-eco-3.md`), judged by sign-off's timing, layout, structure, drc, equiv and frozen
groups, each in a fresh process, by per-view figures from fresh OpenROAD sessions on sign-off's SPEF, and replayed.
The reduced figures come from the CI run at commit f8af900 (one round, sign-off's timing group in a fresh process).

| bar | reduced pktbuf | full pktbuf |
|---|---|---|
| zero max-slew and max-capacitance violations in every view | met: 2 capacitance misses (slow) to 0 | met: slew 77 to 0 and capacitance 10 to 0 at the slow views, 2 to 0 at the fast ones; sign-off's electrical check passes in every mode and corner, the typical one included |
| zero hold violations in every view | met: 1 (slow) and 6 (fast) misses to 0 | met: 47 (slow) and 94 (fast) to 0, worst hold slack +22 ps; sign-off's typical corner also 70 to 0 |
| slow-corner setup TNS halved, WNS no worse | met: func -1.80 to -0.024 ns, WNS -0.157 to -0.012 ns | met: func -11.75 to -4.23 ns (64.0%), WNS -0.285 to -0.207 ns; div -1.20 to -0.156 ns (87.0%), WNS -0.250 to -0.042 ns |
| baseline WNS within 5 to 10% of the period | not a bar for the reduced block | met: -0.285 ns, 5.3% of 5.4 ns |
| cell area growth at most 3% | met: 0.32% | met: 0.57% (262 cells added, 78 resized, 33 removed) |
| DRC within the noise of a no-edit rerun | not judged in CI | met: sign-off's drc passes with 0 markers (1,554 s on 6 cores), as on the start and the no-edit rerun (noise zero, runs/pktbuf-baseline.md); the layout group passes, antenna included |
| logic unchanged | not judged in CI | met: equiv, frozen and structure pass |
| run time under an hour | met: 235 s for one round | met: 1,768 s for two rounds on an idle machine |
| replay gives the same result | met: run and replay agree | met: the change list replayed on a clean copy of the start (1,048 s, both rounds routed with 0 markers) gives the same instances, placement, nets, router markers and view figures |

Run I (tool at 5171e8d) met every bar but one load check: an SRAM read output 0.69 fF over its 64 fF limit, which
OpenSTA's violator count, and with it the tool, took as met (design review C17). Runs D to H, earlier on the same
start with one round in the hour, left 1 to 6 slew, 0 to 2 load and 0 to 2 hold misses.

## Known issues

| issue | reason |
|---|---|
| The estimate of a net that loses a far load is far off at the remaining load | when a delay cell goes in front of one of two SRAM inputs 540 um apart on one buffer, the estimate of the buffer's net put the other input's hold slack 35 ps or more above what the reroute gave (run I: three inputs of `u_port[2]` bank 0 from -13 to -3 ps at the start to above the 30 ps limit). The hold step now plans such disturbed endpoints from the lowest slack the round saw (design review C16), which costs delay cells where the estimate was right; the estimate itself is not fixed |
| Sign-off's load count misses pins less than 1 fF over their limit | sign-off counts load violations with OpenSTA's violator list, which compares a capacitance slack fuzzily in farads: on the start it reports 9 misses per slow view where its own report shows a tenth pin VIOLATED (`u_port[1].u_core.u_data_bank[1].u_sram/A_DOUT[11]`, 64.095 fF against 64). The tool and `scripts/view_timing.tcl` read the report itself (design review C17), and the full-size figures above are theirs |
| Sign-off's typical corner is not one of the tool's views | the four views are the slow and fast corners of both modes; run J passes sign-off's typical corner too, with no margin kept for it |
| Round-1 estimates of SRAM read-output nets are light | after a load was put behind a buffer, two SRAM outputs estimated within the guard came out at 68 fF against 64 at round 1's extraction (run I); round 2, planned with the guard bands widened by the gap, cleared them. A run that stops after one round would keep such misses |
| A pin first seen below the loading guard stays held for the round | if a kept fix on another net raises a pin above the guard, every later trial on that pin's net is refused while the pin ends above the guard, even where it does not grow |
| Disturbed hold endpoints are seen at fixed points | the lowest hold slack of each endpoint is read at the start of the round and before each hold pass, so a dip in the middle of the electrical step that recovers before the hold step is not seen |
| Electrical upsizes cost time in batches | an upsize that raises its input net's slew past the limit fails its batch of eight, which is halved until it stands alone (electrical repair took 360 s in run D against 64 s in run B, and 87 s in run G once the port buffers' upsizes stood) |
| `test_judge_hold_list_is_spelled_as_hold_endpoints` fails (listed xfail) | `isonzo::judge` gives hold endpoints by their database names and `isonzo::hold_endpoints` by the timer's; the repair compares them after unescaping |
| Estimates of a cell moved whole by a resize are approximate | the moved cell's nets are estimated from the Steiner length with the round's fitted resistance per micron, which is the lower metals'; on nets that cross an SRAM on the top metals the extraction shows a fifth of that resistance |
| The no-edit rerun reproduces the start exactly | with OR_SEED = 2 the detailed router went through the same passes to the same wire length, so the DRC noise measured is zero and the bar allows no new marker |
| Room search ignores the measured wire use | the congestion map feeds the global router only; the placer of new cells still counts only channels between macros as crowded |
| A trial after an undo was timed nanoseconds off in other views | root cause not found; every server's timing is brought up to date after each undo, which costs time |
| `test_reduced_estimate_matches_the_spef_fragment` fails (listed xfail) | the pi model of an estimated net is 30% off the timer's own reduction on one net of the reduced block |
| The dont_touch lists name a few cells and nets by generated names | the stock hold repair put delay cells between the flops of four synchronisers of the full start (`hold21922` and three more, with their output nets), and the clock mux's select comes through an input buffer (`net2792`, on the reduced start `net576`); a new start renames them, which validation warns of and `scripts/dont_touch_check.py` fails on |
| Decisions logs of runs I and J lack the hold planner's choices | they were written before the structured lines, so `scripts/hold_conflicts.py` can give from them the electrical trials kept with companion cells (without mode), hold trials and setup moves undone for each other (from the first four problems of a trial only) and the conflicts left, but not the pins passed over for setup room or the fixes placed upstream |
| DRT-1231 retry never exercised | no ECO route on our blocks has stopped on a pin without access |
| The report's lower bound can exceed a plan's buffer count | the specification's bound ignores what the driver carries itself; with a strong driver a plan may need no buffer under a bound of 2 |
| Stock repair buffers are kept on rebuilt nets | a rebuild builds on top of them instead of removing them first |
| `[macro_pin]` pins are not held to an SDC limit | every listed pin is given macro_pin; the SRAM used here has no such pin, so the path is unexercised |
| Criticality margin uses the fastest clock's period | per-clock periods are not yet looked up |
| The reduced start has no slew miss | it has 2 capacitance misses at the slow corner and none at the fast one, so CI's tool round exercises little of the electrical repair; the full-size runs exercise it |
| Setup gains vary with machine load | setup repair stops after 800 trials or 1,200 s, whichever comes first; runs I and J reached the 800 trials in 869 and 901 s on an idle machine, but a loaded one reaches the time cap first (runs E and F differ by 1.1 ns of func TNS on the same plan up to setup) |
| Second mode has no setup violation on the reduced start | its egress runs at 12.8 ns there, so its TNS bar holds trivially |
| No `[[crossing]]` entries, crossings check not run | the crossings were not listed for sign-off yet |
| Metal density not checked | the flow adds no metal fill, and sign-off's drc runs without density |
| hdrparse test block not started | second release |
