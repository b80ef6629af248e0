# isonzo on the reduced pktbuf

## Current start, one round

Tool at commit 44afd9a, start built from the block of commit 01d3afb (clk_eg at 5.4 ns, 4 um row halo at the
SRAMs), run configuration `blocks/pktbuf/eco_reduced.toml`, one round (`make eco CONFIG=reduced ROUNDS=1`), 692 s
wall with three cores shared with a full-size flow. Judged by sign-off's timing group in a fresh process, with each
view timed again on sign-off's SPEF by `scripts/view_figures.py`. `make replay-check` rerouted the change list on a
clean copy of the start with no marker, and run and replay agree.

| view | figure | start | after 1 round |
|---|---|---|---|
| func_slow | hold endpoints (WNS) | 3 (-0.073 ns) | 0 (+0.085 ns) |
| func_slow | setup WNS / TNS | -0.357 / -5.06 ns | -0.169 / -1.64 ns |
| func_slow | setup endpoints | 30 | 23 |
| func_fast | hold endpoints (WNS) | 8 (-0.081 ns) | 0 (+0.018 ns) |
| div_slow | setup WNS | +0.441 ns | +0.440 ns |
| div_fast | hold endpoints (WNS) | 8 (-0.081 ns) | 0 (+0.018 ns) |

This start has no slew or capacitance miss, so the round exercises hold and setup repair only. Setup TNS fell by
68%, past the bar of half, and WNS improved. Cell area grew 0.45% (481 um2 of a 3,179 um2 budget): hold 290 um2
for 20 delay cells, setup 185 um2 (10 resizes, 15 stock buffers removed and 15 cells added), antenna diodes 5 um2.
Sign-off's slack check still fails on the 23 setup endpoints left at func/slow, and the report lists each of them
with its reason.

| step | seconds |
|---|---|
| hold | 4 |
| setup | 332 |
| route | 328 |
| extract and time | 11 |

Before this run, every hold and electrical trial on the reduced block was refused with a TypeError: a new helper
procedure that lists a net's pins with its ports had the name of an existing repair query. The clash was found
by this run (0 fixes kept) and fixed by renaming.

## Earlier start, two rounds

Tool at commit f5846b3, start from commit 5b0bde8's block (`runs/pktbuf-baseline.md`), run configuration
`blocks/pktbuf/eco_reduced.toml`, two rounds (`isonzo run ... --rounds 2`), 890 s wall on a shared machine. The
result was judged by sign-off's timing group in a fresh process, and each view timed again on sign-off's SPEF by
`scripts/view_figures.py`.

| view | figure | start | after 2 rounds |
|---|---|---|---|
| func_slow | max slew / max capacitance | 3 / 2 | 0 / 0 |
| func_slow | hold endpoints (WNS) | 2 (-0.051 ns) | 0 (+0.108 ns) |
| func_slow | setup WNS / TNS | -0.797 / -14.00 ns | -0.456 / -10.55 ns |
| func_fast | hold endpoints (WNS) | 7 (-0.038 ns) | 0 (+0.023 ns) |
| div_slow | max slew / max capacitance | 3 / 2 | 0 / 0 |
| div_slow | hold endpoints | 2 | 0 |
| div_slow | setup WNS | +0.376 ns | +0.187 ns |
| div_fast | hold endpoints (WNS) | 7 (-0.038 ns) | 0 (+0.023 ns) |

Sign-off's slack check fails only on setup at func/slow (31 of 895 endpoints). Cell area grew 0.21% (219.5 um2 of a
3,138.5 um2 budget): electrical 39.9, hold 174.2, setup 5.4 (21 stock buffers removed, 8 added). Both rounds
routed with no marker.

| round | edits | setup (s) | route (s) | total (s) |
|---|---|---|---|---|
| 1 | 59 | 349 | 320 | 689 |
| 2 | 1 | - | 168 | 187 |

Round 1 left one fast-corner hold miss at an SRAM address pin after its reroute, and round 2 fixed it with one
delay cell. The last round repairs only electrical and hold violations.

The electrical misses were the descriptor SRAM's address pins (slew 0.740 ns against 0.595 ns) and two of its
A_DOUT pins (76 and 70 fF against 64 fF): each got one buffer beside the pin, and the report gives each net's
buffer count beside the lower bound. For a one-sink net the report's lower bound read 0 where the specification's
formula gives 1, because plans of the delay-driven buffering carried no bound; they carry the formula's since
commit 3c5fbe2.

## Earlier runs

One round with the setup repair of commit 8b71873 (CI, commit acf7032) cut TNS to -11.01 ns with WNS -0.686 ns, and
left two fast-corner hold misses of 2.1 and 0.8 ps. Pin swaps and rebuffering of one-size XOR cells took TNS to
-10.55 ns. The setup bar (half the TNS) is still missed: the failing paths run from the FIFO read pointer through
30 or more nand2 and xnor2 stages into the CRC flops, and no stage is worth more than 20 ps.

## Not checked

The report lists remaining electrical and hold violations only, so the 31 setup endpoints carry no reason. The DRC of
this result was not run. Its replay on a clean copy of the start (497 s) gave the same netlist, placement and
figures (`python -m isonzo.compare`: run and replay agree).
