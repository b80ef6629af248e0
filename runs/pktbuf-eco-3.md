# pktbuf full: the tool on the third start

The third full start (commit 81de130, inputs `df6928b4...`, runs/pktbuf-baseline.md) is the first on which the
tool's reroute converged. Every figure below is from sign-off in a fresh process on the flow's final report and
GDS of the result (`make judge-eco CONFIG=full`), and from `scripts/view_figures.py` on sign-off's SPEF. The tool's
own figures after its extraction agreed with sign-off's to the picosecond in every view, except where a section
says otherwise (runs C, E and H have the tool's figures only).

Run J, the last section, is the first to meet every bar: no slew, load or hold miss in any view or at sign-off's
typical corner, func TNS cut by 64% with WNS better, +0.57% area, drc clean, in 1,768 s, and its replay agrees.

## First attempt: antenna repair refused its own guides

`make eco CONFIG=full` with the tool at commit f755bda planned round 1 in 11 minutes and routed it to zero markers
in five passes. The reroute then broke 14 antenna rules, and the antenna repair's own global route marked its
guides as congested, since the session's incremental route allows congestion. The detailed router refused them:

    [INFO GRT-0012] Found 14 antenna violations.
    [ERROR DRT-0352] Input route guides are congested.

The tool returned the start after 1,847 s. Fix (commit d170c96): `repair_antennas -allow_congestion`.

## Run A (tool at commit d170c96)

One round in 2,190 s. Round 2 was not started, since round 1 had taken 2,116 s and 1,410 s were left of the hour.

| step of round 1 | time (s) |
|---|---|
| timing the start (extraction 18, views 54) | 72 |
| prepare | 15 |
| electrical repair | 71 |
| hold repair | 285 |
| setup repair (capped at 600 s) | 606 |
| reroute: 5 passes to 0 markers, 14 antenna repairs, 4 passes to 0 | 1,051 |
| extraction and timing | 83 |

| view | figure | start | result |
|---|---|---|---|
| func_slow | max slew / max capacitance | 77 / 9 | 10 / 1 |
| func_slow | hold WNS (ns) / TNS (ns) / endpoints | -0.379 / -4.95 / 47 | -0.262 / -0.92 / 9 |
| func_slow | setup WNS (ns) / TNS (ns) / endpoints | -0.285 / -11.75 / 101 | -0.254 / -9.87 / 99 |
| func_fast | max slew / max capacitance | 0 / 2 | 0 / 0 |
| func_fast | hold WNS (ns) / TNS (ns) / endpoints | -0.253 / -5.80 / 94 | -0.195 / -1.02 / 18 |
| div_slow | max slew / max capacitance | 77 / 9 | 10 / 1 |
| div_slow | hold WNS (ns) / TNS (ns) / endpoints | -0.379 / -4.95 / 47 | -0.262 / -0.92 / 9 |
| div_slow | setup WNS (ns) / TNS (ns) / endpoints | -0.250 / -1.20 / 15 | -0.084 / -0.52 / 12 |
| div_fast | hold WNS (ns) / TNS (ns) / endpoints | -0.253 / -5.80 / 94 | -0.195 / -1.02 / 18 |
| all | cell area (um2) | 698,524 | 701,159 (+0.38%) |
| all | router markers | 0 | 0 |

The tool added 174 cells (134 hold delay cells, 35 electrical, 5 setup), resized 22 and removed 5. Sign-off's
typical corner went from 70 hold misses to 10. Setup TNS fell by 16% in func and 57% in div, WNS improved in both,
so the TNS bar is met in div only.

What was left, with the report's reasons:

- 8 slew misses at four `out_data` ports and their output buffers (1.06 to 1.20 ns): `no_room`, no free site
  beside the buffer for a larger one.
- 2 slew misses on long nets and one SRAM read output at 71 fF: `not_converged`.
- Hold at SRAM inputs. Seven address pins of `u_port[3].u_core.u_desc_sram` and two data pins of
  `u_port[2].u_core.u_data_bank[1]` found no free site within 40 um (`no_room`). The rest were undone for a "new
  max_slew" at `u_port[2]` data inputs. The decision log holds 52 such trials on 11 endpoints or endpoint groups,
  most of them on other SRAMs: once a delay cell on a data net shared by two banks had been tried and undone,
  every later trial saw the same slew miss, which the state that it was judged against did not hold.
- Setup: 99 func and 12 div endpoints. The report named every one "not reached", because the repair's list of
  worked endpoints used database names and the endpoint list the timer's; the egress CRC endpoints at the top were
  in fact worked on.

Fixes that followed (commit 390ce70): a delay cell that finds no site within the search radius looks within three
times it; after a fix is undone for an electrical violation, every view is timed again and that state becomes the
one that the next fix is judged against, with any drift written to the decision log; the setup reasons compare
timer names.

The change list replayed on a clean copy of the start (`make replay-check CONFIG=full`, 1,866 s on a loaded
machine) routed through the same passes to zero markers and gave the same instances, placements, nets, router
markers and view figures: "run and replay agree". Sign-off's layout group passed on the result (placement, macros,
grid, routing, antenna, power at 101.9 mW, IR drop), its structure check passed as on the start, equiv and
frozen passed against the start's netlist, and its drc found no marker (62 minutes on 4 cores), as on the start
and the no-edit rerun.

## Run B (tool at commit 390ce70)

The same start and command, `make eco CONFIG=full ECO=eco-b`, with the fixes above. One round in 2,590 s on a
machine that was also running sign-off, the replay and CI (round 1: hold 361 s, setup 606 s, reroute 1,360 s);
round 2 was skipped for the hour again. Sign-off's timing group and the fresh-session figures:

| view | figure | start | run A | run B |
|---|---|---|---|---|
| func_slow | max slew / max capacitance | 77 / 9 | 10 / 1 | 8 / 1 |
| func_slow | hold WNS (ns) / TNS (ns) / endpoints | -0.379 / -4.95 / 47 | -0.262 / -0.92 / 9 | -0.149 / -0.51 / 4 |
| func_slow | setup WNS (ns) / TNS (ns) / endpoints | -0.285 / -11.75 / 101 | -0.254 / -9.87 / 99 | -0.254 / -9.94 / 99 |
| func_fast | hold WNS (ns) / TNS (ns) / endpoints | -0.253 / -5.80 / 94 | -0.195 / -1.02 / 18 | -0.107 / -0.43 / 10 |
| div_slow | setup WNS (ns) / TNS (ns) / endpoints | -0.250 / -1.20 / 15 | -0.084 / -0.52 / 12 | -0.082 / -0.54 / 12 |
| all | cell area (um2) | 698,524 | 701,159 (+0.38%) | 701,344 (+0.40%) |

The wider search placed the delay cells of the `u_port[3]` descriptor SRAM's address pins, and the hold misses
fell to 4 and 10. The cascade of refused hold fixes was still there: the decision log again names new slew misses
at `u_port[2]` data inputs for fixes on other SRAMs, and no state after an undo held them, so the miss appears
only while a trial is timed. The remaining hold misses are on the four data nets shared by two banks
(`u_port[2]` A_DIN[18], [19] and [21], `u_port[3]` A_DIN[30]), at both banks in the fast views, and two descriptor
SRAM data pins at under 10 ps.

Run B also shows a cost of rerouting a long net. A delay cell went in front of `A_DIN[1]` of
`u_port[2].u_core.u_data_bank[1]`, on a data net that also runs 540 um to the same pin of bank 0. The driver's net
(`place17968`) lost its wires and was routed again, the new route broke its antenna rule, and the antenna repair
put 8 diodes on it, which the tool's timer then counted as a fanout of 10 against 8. Sign-off's electrical check
does not count antenna diodes as fanout, and passed it. Equiv and frozen passed on run B's own netlist, its drc
found no marker (57 minutes on 6 cores), and its replay agreed with the run (1,395 s). Run B's layout and structure
groups were not run.

## Run C (tool at commit 84ab8cb)

`make eco CONFIG=full ECO=eco-c` on the same start, after four changes: the judgement of a trial walks the timer's
checks once (1.9 s against 4.9 s a judgement on this start, the same figures); endpoints on one net share a hold
cell only within 40 um of their centre; a resized cell with no free sites beside it moves; and `isonzo::worst_path`
takes the worst of the paths that the timer gives per path group (it had taken the first group's, which for a
reduced-block CRC endpoint at -0.357 ns was a path at +0.214 ns). A first start of run C, at commit e656e3b without
the last change, was stopped after 8 minutes and started again. The figures below are the tool's own, after its
extraction of the routed round; run C was not judged by sign-off (run D, below, is).

One round in 2,356 s; round 2 would have needed about 2,271 s with 1,245 s left, and was not started.

| step of round 1 | run B (s) | run C (s) |
|---|---|---|
| electrical repair | 64 | 318 |
| hold repair | 361 | 59 |
| setup repair (cap 600 s) | 606 | 603 |
| reroute (first detailed route 628, antenna repair and second route 531) | 1,360 | 1,193 |

| view | figure | start | run C |
|---|---|---|---|
| func_slow | max slew / max capacitance | 77 / 9 | 6 / 0 |
| func_slow | hold endpoints | 47 | 0 |
| func_slow | setup WNS (ns) / TNS (ns) / endpoints | -0.285 / -11.75 / 101 | -0.215 / -7.80 / 87 |
| func_fast | max capacitance / hold endpoints (WNS ns) | 2 / 94 (-0.253) | 0 / 5 (-0.010) |
| div_slow | setup WNS (ns) / TNS (ns) | -0.250 / -1.20 | -0.082 / -0.50 |
| all | cell area (um2) | 698,524 | 701,242 (+0.39%) |

Setup repair made 267 trials in its 600 s (2.3 s each, against 9.6 s in run B) and kept 86: 50 pin swaps, 15
buffer removals, 13 buffers behind weak drivers, 8 upsizes. func TNS fell by 34% (16% in run B); the gain per
trial was still about 4 ps at the cap.

The cascade of refused hold fixes in runs A and B had a plain cause. Endpoints on one net went into one fix with
a delay cell at their centre; for the data nets shared by two banks 540 um apart, that cell drove the long wire to
both pins and broke their slew limit, and each batch that held such a fix was refused and halved until the fix stood
alone. The "new max_slew" was real in every trial that held the fix; the other fixes of the batch were kept once
the halving had parted them from it, as the decision logs show. Planned pin by pin, every one of those endpoints
was fixed in run C. Two fixes in front of two pins of one net then met in one batch, and each one's estimate of
the net named a pin that the other had moved (`refused: ... which is not on it`); batches now hold no two fixes on
one net (commit f63f543).

What was left:

- 6 slew misses: three `out_data` ports and their output buffers. The buffers' upsize to buf_2 was refused for a
  fast-corner slew miss at the port; no larger size was tried (commit 13113da tries the next and the largest).
- 5 fast-corner hold misses of 1 to 10 ps at SRAM data pins that round 1 had fixed with a delay cell: the estimates
  had them met with the 40 ps guard. The full block's guard is now 60 ps (commit 13113da).
- 87 func setup endpoints. On 12 of them the worst path holds one of the flow's own hold delay cells
  (sg13g2_dlygate4sd3_1, about 0.7 ns at the slow corner); setup repair now offers a faster delay cell in its place
  and has 1,200 s (commit 95c3e70).
- The electrical step took 318 s, against 64 s in run B: upsizes that raised their input net's slew past its limit
  were refused in batches of eight and halved.
- The antenna repair left one antenna violation after its second detailed route (13 before it).

## Run D (tool at commit 95c3e70)

The machine was replaced before run D, so the full start was built again from the committed flow (`make baseline
CONFIG=full CORES=12`, 1 h 26 min). The inputs hash matched (`df6928b4...`), the detailed route went through the
same passes (8,133 down to 0, then 158, 31, 21 and 0 after the antenna repair), and sign-off's timing group gave
the recorded figures to the picosecond (func -0.285 / -11.75 ns, 101 endpoints; hold 47 / 94). Run D is
`make eco CONFIG=full ECO=eco-d` on that start, with the changes since run C: batches hold no two fixes on one
net, larger resize alternatives, a 60 ps hold guard, the faster-delay-cell swap and 1,200 s of setup repair. It
was judged by `make judge-eco` (timing, layout, structure, drc, equiv and frozen) and replayed.

One round in 2,828 s. Round 2 would have needed about 2,753 s with 772 s left, and was not started.

| step of round 1 | run C (s) | run D (s) |
|---|---|---|
| electrical repair | 318 | 360 |
| hold repair | 59 | 69 |
| setup repair (cap) | 603 (600) | 1,203 (1,200) |
| reroute: detailed route, then antenna repair and a second detailed route | 1,193 | 1,012 (508 + 475) |

| view | figure | start | run D |
|---|---|---|---|
| func_slow | max slew / max capacitance | 77 / 9 | 6 / 1 |
| func_slow | hold endpoints | 47 | 0 |
| func_slow | setup WNS (ns) / TNS (ns) / endpoints | -0.285 / -11.75 / 101 | -0.207 / -6.28 / 78 |
| func_fast | max capacitance / hold endpoints (WNS) | 2 / 94 (-0.253 ns) | 0 / 1 (-78 fs) |
| div_slow | setup WNS (ns) / TNS (ns) / endpoints | -0.250 / -1.20 / 15 | -0.093 / -0.40 / 9 |
| all | cell area (um2) | 698,524 | 701,520 (+0.43%) |
| all | router markers | 0 | 0 |

These are sign-off's figures; the tool's own after its extraction were the same. func TNS fell by 46.5%, just
short of half, and div TNS by 67%; WNS improved in both modes. The tool added 208 cells (174 hold, 16 electrical,
18 setup), resized 49 and removed 29. Setup repair made 540 trials and kept 147 (86 pin swaps, 29 buffer
removals, 18 buffers, 13 upsizes); no faster delay cell passed, since each was either refused for hold at the fast
views or changed nothing.

Sign-off groups: timing as above; layout failed on antenna with two nets (`net18687` at the hold cell
`isonzo_1_99/A`, ratio 241, and `net18686` at `u_port[3].u_core.u_data_bank[0].u_sram/A_DIN[24]`, ratio 368,
against 200), which the tool's reroute had left after its one antenna repair (16 nets before it, 2 after);
placement, grid, macros, power, ir and routing passed; structure passed. Replay on a clean copy of the start:
"run and replay agree".

What was left, and what followed:

- The three `out_data` port buffers of runs A to C (1.06 to 1.18 ns at the slow corner). Every size tried was
  refused with the slow misses still in place and a new fast-corner miss at the port. A fresh view server on the
  same start takes the same upsize (in place, or moved one row with the tool's estimates) to 0.55 ns at the slow
  corner and 0.19 ns at the fast one, with no miss in any view, and so does the same sequence of a refused batch,
  an undo and the single upsize. The refusal comes from the state of the run's servers after the earlier trials
  of the round; the cause was not found.
- One SRAM read output at 65.8 fF against 64 fF and one hold endpoint 78 fs short, both shown only at the
  extraction after the last round.
- 159 of the 540 setup trials left func TNS exactly as it was. The ranking is a pass old, and most of those moves
  lay on paths whose endpoints earlier moves of the pass had already met. Setup repair now passes over a move
  whose endpoints all meet setup (commit 2bd56b1).
- 72 of 243 hold trials were refused because a fix planned before another fix on the same SRAM data net was kept
  named a pin that had left the net. Such a fix now waits for the next pass's plan (commit 541a10a).
- The two antenna nets: the routing session now repeats the antenna repair and detailed route while the check
  fails, three times at most, aiming 10% below the limit.

## Run E (tool at commit 2bd56b1)

Run E added the two changes to hold and setup repair that run D's logs called for (fixes on a changed net wait
for the next pass; setup moves whose endpoints all meet setup are passed over). It ran beside run D's sign-off
and replay, and was not judged by sign-off or replayed; the figures are the tool's after its extraction, which
agreed with sign-off's to the picosecond in run D.

| figure | run D | run E |
|---|---|---|
| run time (s) | 2,828 | 3,006 |
| electrical / hold / setup repair (s) | 360 / 69 / 1,203 | 372 / 50 / 1,202 |
| reroute (s) | 1,012 | 1,193 |
| hold trials refused for a net a kept fix had changed | 72 | 0 (7 fixes waited a pass) |
| setup trials / kept / TNS unchanged / passed over | 540 / 147 / 159 / - | 463 / 164 / 66 / 631 |
| func_slow setup WNS (ns) / TNS (ns) | -0.207 / -6.28 | -0.207 / -6.00 |
| div_slow setup WNS (ns) / TNS (ns) | -0.093 / -0.40 | -0.095 / -0.43 |
| max slew / max capacitance (slow) | 6 / 1 | 6 / 0 |
| hold endpoints (fast) | 1 | 0 |
| antenna nets after the reroute (before) | 2 (16) | 2 (17) |
| cell area | +0.43% | +0.43% |

func TNS fell by 48.9%, still short of half. Setup repair made fewer trials than in run D, since each passed-over
move costs a slack query and the machine was shared, but kept more moves, and the rate of kept moves was as high at
the time cap as at the start.

## Run F (tool at commit bfd411e)

Run F adds the repeated antenna repair to run E. It ran on a machine shared with run D's drc and a debug run.
Sign-off's timing group gave figures equal to the tool's after its extraction (func -0.211 / -4.877 ns, 58
endpoints; div -0.024 / -0.048 ns; hold 1 at -2.6 ps; slew 6). After that stop, the result went through the flow's
final report and GDS (`make eco-layout ECO=eco-f`) and was judged group by group, each in its own folder, then
replayed:

| check | result |
|---|---|
| layout (placement, antenna, grid, routing, macros, power, ir) | all 7 pass (antenna 1 of 1: the repeated repair holds at sign-off) |
| drc | pass, 0 markers (862 KLayout rules, 2,459 s on 6 cores; density not checked) |
| structure | pass, 7 of 7 |
| equiv, frozen (against the start's netlist) | pass, 6 of 6 and 3 of 3 |
| replay (`make replay-check ECO=eco-f`, tool code of bfd411e) | run and replay agree (replay routed in 1,103 s with 0 markers) |

| figure | run E | run F |
|---|---|---|
| run time (s) | 3,006 | 3,179 |
| electrical / hold / setup repair (s) | 372 / 50 / 1,202 | 346 / 48 / 1,202 |
| reroute (s) | 1,193 | 1,395 |
| antenna nets after the reroute (before) | 2 (17) | 0 (16) |
| func_slow setup WNS (ns) / TNS (ns) | -0.207 / -6.00 | -0.211 / -4.88 |
| div_slow setup WNS (ns) / TNS (ns) | -0.095 / -0.43 | -0.024 / -0.05 |
| max slew / max capacitance (slow) | 6 / 0 | 6 / 0 |
| hold endpoints (fast) | 0 | 1 (-2.6 ps, `u_port[2].u_core.u_data_bank[0].u_sram/A_DIN[18]`) |
| cell area | +0.43% | +0.45% |

func TNS fell by 58% and WNS improved, so the setup bar is met in both modes. The same
inputs and the same code up to the reroute gave run E 48.9%; the setup step is capped by time, and the number of
trials that fit depends on the machine's load, so the figure is not reproducible to the picosecond.

The port-buffer refusals were traced further in a debug run that stopped after the electrical step: before each
trial the net `out_data[17]` held the same capacitance (171 fF) and reduced models as in a fresh server, yet the
in-place upsize of `output3008` to buf_2 moved the driver's slew only from 1.08 to 1.01 ns and the port's from
1.08 to 2.0 ns, where a fresh server gives 0.55 ns at both.

Cause, found in a second debug run (stopped at the third trial on `output3008`, querying the slow view inside the
trial): the upsize did not stay in place. With no free site beside the cell's far side, it shifted left by the
extra width, and a shifted cell was handled as a moved one, so its nets got fresh estimates. The estimate of
`out_data[17]` went around the SRAM row on the obstacle grid and was then stretched again by the detour ratio
(extracted wire capacitance over the straight Steiner length, capped at 4): 375 fF and a pi resistance of
2.6 kilohm (Elmore 952 ps to the port) against the extraction's 171 fF and 304 ohm (56 ps). The fresh-server probe
had estimated without the obstacle grid, which is why it saw no miss. The same double stretch applies to every
estimate made on the grid next to a macro, setup repair's too, and may explain the hold endpoint that missed by
2.6 ps at an SRAM input beside a kept delay cell. Fixed in commit 82d1d08 (run G).

## Run G (tool at commit 82d1d08)

Run G is run F's tool with the estimate fix above: a resized cell that shifts along its row keeps its nets'
extracted parasitics, and a detour ratio is measured against the tree that the estimate lays. It ran
(`make eco CONFIG=full ECO=eco-g`) on an otherwise idle machine, then through `make eco-layout` and sign-off's
timing, layout, structure, drc, equiv and frozen groups, each in its own folder, and the replay check.

| figure | start | run F | run G |
|---|---|---|---|
| run time (s) | | 3,179 | 2,952 |
| electrical / hold / setup repair (s) | | 346 / 48 / 1,202 | 87 / 44 / 1,204 |
| reroute (s) | | 1,395 | 1,463 |
| max slew (slow, both modes) | 77 | 6 | 1 (`place18021/A`, 1.013 ns against 1.0) |
| max capacitance (slow, both modes) | 9 | 0 | 1 (`u_port[3].u_core.u_data_bank[1].u_sram/A_DOUT[19]`, 66.3 fF against 64) |
| hold endpoints (fast, both modes) | 94 | 1 (-2.6 ps) | 2 (-9.6 and -3.0 ps, SRAM data inputs) |
| func_slow setup WNS / TNS (ns) | -0.285 / -11.751 | -0.211 / -4.877 | -0.210 / -4.886 (58.4%) |
| div_slow setup WNS / TNS (ns) | -0.250 / -1.202 | -0.024 / -0.048 | -0.007 / -0.013 |
| cell area | | +0.45% | +0.45% |

Sign-off's timing group gave the same figures as the tool's extraction after the round. All three port buffers'
upsizes were kept (two moved whole to free sites with estimates; `output3008` in place or shifted along its row, its nets' extraction kept), and electrical
repair took 87 s against 346, since failing batches no longer had to be halved down to the port buffers.

| check | result |
|---|---|
| layout (placement, antenna, grid, routing, macros, power, ir) | all 7 pass |
| drc | pass, 0 markers (2,926 s on 6 cores; density not checked) |
| structure | pass, 7 of 7 |
| equiv, frozen (against the start's netlist) | pass |
| replay (`make replay-check ECO=eco-g`) | run and replay agree (replay routed in 1,730 s with 0 markers) |
| timing | fails: the slew, capacitance and hold misses above; also one hold endpoint at the typical corner (-7.1 ps, the same SRAM input), a corner that the tool's four views do not include |

Every miss left was met by the round's estimates and shows only at the extraction after the round; round 2 would
have needed about 2,887 s with 649 s left, so it was not started.

The worst hold miss was traced in fresh OpenSTA sessions on the start and on run G at the fast corner
(`u_port[3].u_core.u_data_bank[0].u_sram/A_DIN[30]`): +9.7 ps at the start and -9.6 ps after the run. Its driver
`place18694` (buf_4) also drives the same bit of the other SRAM of the bank, which was 65 ps short of hold and got
two delay cells at its pin. The net then carried 85 fF in place of 107 fF, so the arrival came 9.5 ps earlier and the
SRAM's hold time, which grows as the input slew falls, 9.4 ps later. The input lay within the 30 ps hold limit at
the start (the tool's own extraction and timing give the same +9.7 ps), so it was a hold target, yet no fix of it
was tried. The likely reading, not yet checked inside the run's servers: the estimate of the unloaded net keeps
the old route's detour (99 fF of wire between the two SRAMs), so after the other SRAM's fix the tool saw its slack
above the limit, and the reroute then laid 79 fF. Run F's miss
had the same form (`place17998`, a bank's two SRAMs on one buffer). Not yet fixed.

## Run H (tool at commit 386bb8e)

Run H adds to run G the hold limit for every kind of trial (design review C14). It ran while CI ran on the same
machine, and has the tool's own figures only: it was neither judged by sign-off nor replayed before landing.

| figure | run G | run H |
|---|---|---|
| run time (s) | 2,952 | 2,987 |
| electrical / hold / setup repair (s) | 87 / 44 / 1,204 | 113 / 45 / 1,203 |
| max slew / max capacitance (slow) | 1 / 1 | 1 / 2 (a second SRAM read output, 68.4 fF against 64) |
| hold endpoints (fast) | 2 (-9.6, -3.0 ps) | the same 2 (-9.6, -3.0 ps) |
| func_slow setup WNS / TNS (ns) | -0.210 / -4.886 | -0.210 / -4.81 |
| div_slow setup WNS / TNS (ns) | -0.007 / -0.013 | -0.029 / -0.07 |
| cell area | +0.45% | +0.46% |

One electrical fix took a companion delay cell under the new rule. The two SRAM inputs missed hold again, as the
reading above expected: no trial showed them falling, so the rule had nothing to catch. Every miss left shows only
at the extraction after the round.

## Run I (tool at commit 5171e8d)

Run I adds two rules to run H's tool (design review C15 and C16). A trial may not take a pin on a net that it
changes above the guard fraction (0.9) of its slew or load limit where the pin lay lower before. Hold repair also
works on endpoints that sit on a net changed by a kept fix of the round, from the lowest hold slack that the round
has seen of them. The start was rebuilt on a new machine first (`make baseline CONFIG=full CORES=12`, 41 minutes
on an idle machine, inputs hash `df6928b4...` as before). `make eco CONFIG=full ECO=eco-i` ran on the otherwise
idle machine; its result went through `make eco-layout` and sign-off's groups, each in its own folder, and the
replay check.

Both rounds fit the hour for the first time: 1,908 s in all.

| step | round 1 (s) | round 2 (s) |
|---|---|---|
| prepare | 8 | 8 |
| electrical / hold / setup repair | 70 / 34 / 869 | 4 / 3 / - |
| reroute (detailed route 162 s, antenna repair of 18 nets and second route 313 s in round 1) | 492 | 314 |
| extraction / timing | 9 / 24 | 9 / 24 |
| round total | 1,508 | 365 |

Setup repair stopped at its cap of 800 trials (250 kept) after 869 s, before the 1,200 s time cap, so on an idle
machine the trial count and not the clock now bounds it. The reroute was three times faster than in run G (1,463 s),
with one antenna repair where run G needed the repeats.

The hold step's first counted pass found 18 disturbed endpoints, all SRAM data inputs of a bank whose other SRAM
had just got delay cells on the shared net. Among them was run G's miss (`u_port[3]` bank 0 `A_DIN[30]`, +9.7 ps
at the start), and three inputs of `u_port[2]` bank 0 that were below zero at the start (-13.1, -5.5 and -3.0 ps)
and that the estimate after the sibling's fix put above the 30 ps limit. All 18 got their own delay cells. The
estimate of a net that loses a far load is thus off by 35 ps or more at the remaining SRAM input, which is what
left runs F to H short. The loading guard refused 3 of 84 electrical trials, all upsizes that took
`u_port[1]` bank 1 `A_DIN[23]` from 0.529 to 0.577 ns against 0.595 ns.

The extraction after round 1 left two SRAM read outputs of `u_port[3]` bank 1 over their load limit
(`A_DOUT[19]` 68.2 fF, `A_DOUT[24]` 67.8 fF, against 64) and one hold endpoint 0.1 ps short
(`u_port[3].u_core.u_desc_sram/A_DIN[19]`). Round 2 planned with the guard bands widened by the gap, and cleared
all three with 7 electrical and 23 hold fixes. The round-1 estimate of those output nets, after a load was put
behind a buffer, was at least 15% light.

| figure | start | run G | run I (tool) | run I (sign-off) |
|---|---|---|---|---|
| max slew, slow views | 77 | 1 | 0 | 0 |
| max capacitance, slow views | 9 | 1 | 0 | 1 (`u_port[3].u_core.u_data_bank[1].u_sram/A_DOUT[16]`, 64.69 fF against 64) |
| hold endpoints, fast views (typical corner) | 94 (70) | 2 (1) | 0 | 0 (0); worst hold slack +23 ps |
| func_slow setup WNS / TNS (ns) | -0.285 / -11.751 | -0.210 / -4.886 | -0.210 / -4.232 | -0.2096 / -4.2318 (64.0%) |
| div_slow setup WNS / TNS (ns) | -0.250 / -1.202 | -0.007 / -0.013 | -0.041 / -0.141 | -0.0407 / -0.1412 |
| cell area | 698,524 um2 | +0.45% | +0.57% (702,472 um2) | |
| cells added / resized / removed | | | 265 / 79 / 33 (216 hold, 20 electrical, 29 setup added) | |

Sign-off failed one load check that the tool had passed: `A_DOUT[16]` at 64.69 fF. A fresh OpenSTA session on
sign-off's SPEF lists that pin as VIOLATED in `report_check_types`, yet `sta::max_capacitance_violation_count` and
the `-violators` list leave it out. OpenSTA compares a capacitance slack with zero fuzzily, in farads, so any pin
less than 1 fF over its limit counts as met. The tool read its violations from that list, and
`scripts/view_timing.tcl` counted with that function. Commit 631b104 reads the worst-pin report instead, in the
tool and in the view figures. With it, the tool's start shows 10 load misses at the slow views where the view
figures had 9.

| check | result |
|---|---|
| timing | fails setup only in slack (func -0.2096 ns, 63 endpoints; div -0.0407 ns, 7); hold passes in every mode and corner, the typical one included; electrical fails on `A_DOUT[16]` above |
| layout (placement, antenna, grid, routing, macros, power, ir) | all 7 pass |
| drc | pass, 3 of 3 items (1,673 s on 6 cores; density not checked) |
| structure | pass, 7 of 7 |
| equiv, frozen (against the start's netlist) | pass |
| replay (`make replay-check ECO=eco-i`, routed round 1 in 875 s and round 2 in 397 s, 0 markers) | instances, placement, nets, markers and every timing figure agree except the load count: run 0, replay 1 in both slow views. The replay's last timing servers started after commit 631b104 was in the working tree and counted `A_DOUT[16]`; the run's had not |

Sign-off's own count has the same blind spot. On the start it reports 9 load misses per slow view, while its
report lists a tenth pin as VIOLATED in a fresh session (`u_port[1].u_core.u_data_bank[1].u_sram/A_DOUT[11]`,
64.095 fF against 64). It caught run I's pin only because that was the one worst pin, which the check names
outright. The view figures now count every VIOLATED line (`judge-start/views.json`: 10 per slow view).

## Run J (tool at commit 631b104)

Run J is run I's tool with the load violations read from the worst-pin report. It ran on an otherwise idle
machine, while run I's drc and replay were still going, then through `make eco-layout` and sign-off's groups,
each in its own folder, and the replay check.

| step | round 1 (s) | round 2 (s) |
|---|---|---|
| prepare | 9 | 8 |
| electrical / hold / setup repair | 72 / 36 / 901 | 4 / 3 / - |
| reroute (detailed route 155 s, antenna repair of 19 nets and second route 307 s in round 1) | 478 | 146 |
| extraction / timing | 11 / 26 | 10 / 24 |
| round total | 1,535 | 198 |

The tool's start now shows 10 load misses at each slow view. Round 1 went as in run I with one more kept
electrical fix (56 against 55): 18 disturbed endpoints, 3 electrical trials refused by the loading guard, 800
setup trials with 250 kept. Its extraction left one load miss, which round 2 cleared along with one more disturbed
endpoint. The run
ended after 1,768 s because no fixable electrical or hold violation was left and round 2 gained under 1% of TNS.

| figure | start | run J (tool) | run J (sign-off and view figures) |
|---|---|---|---|
| max slew, slow views | 77 | 0 | 0 |
| max capacitance, slow views (fast) | 10 (2) | 0 (0) | 0 (0); sign-off's electrical check passes in every mode and corner, the typical one included |
| hold endpoints, slow / fast views | 47 / 94 | 0 / 0 | 0 / 0; typical corner 0; worst hold slack +22 ps |
| func_slow setup WNS / TNS (ns) | -0.285 / -11.751 | -0.207 / -4.23 | -0.2075 / -4.2325 (64.0% cut) |
| div_slow setup WNS / TNS (ns) | -0.250 / -1.202 | -0.042 / -0.16 | -0.0416 / -0.1558 (87.0% cut) |
| cell area | 698,524 um2 | 702,492 um2 (+0.57%) | |
| cells added / resized / removed | | 262 / 78 / 33 (215 hold, 18 electrical, 29 setup added) | |

Every electrical and hold check of the four views and of sign-off's typical corner passes; setup is the only
failing slack check, as expected, with TNS cut by 64% in func and 87% in div and WNS better in both.

The report's view table and the head of its list of what is left (`build/pktbuf/full/eco-j/report.txt`):

```
  func_slow
    figure            before   after
    max_slew              77       0
    max_capacitance       10       0
    hold_count            47       0
    setup_wns (ns)    -0.285  -0.207
    setup_tns (ns)   -11.751  -4.232
    setup_count          101      63

Remaining violations (70)
  not_converged (70)
    view       kind   object                                      value  detail
    func_slow  setup  u_port[1].u_egress.crc[18]$_DFFE_PN0P_/D  -0.2075  setup repair planned moves on its worst path in round 1; no further move passed acceptance
    func_slow  setup  u_port[1].u_egress.crc[5]$_DFFE_PN0P_/D   -0.1912  setup repair planned moves on its worst path in round 1; no further move passed acceptance
```

All 70 left are setup endpoints (63 func, 7 div), most of them on the egress CRC chains; the report gives each
one's reason. Router markers were 0 after both rounds.

![placement of run J, added and resized cells in red](pktbuf-full-eco-placement.png)

| check | result |
|---|---|
| timing | fails only setup in slack (func -0.2075 ns, 63 endpoints; div -0.0416 ns, 7); electrical and hold pass in every mode and corner |
| layout (placement, antenna, grid, routing, macros, power, ir) | all 7 pass |
| drc | pass, 0 markers (1,554 s on 6 cores; density not checked) |
| structure | pass, 7 of 7 |
| equiv, frozen (against the start's netlist) | pass |
| replay (`make replay-check ECO=eco-j`, tool code of 631b104) | run and replay agree (1,048 s; round 1 routed in 789 s, round 2 in 192 s, 0 markers) |
