# isonzo on the full pktbuf: first run

This run was on the first full start, which has since been superseded. The first full-size runs on the current
start, judged by sign-off and replayed, are in `runs/pktbuf-eco-3.md`.

Tool at commit f5846b3 from a clean clone, on the full start of `runs/pktbuf-baseline.md`
(`make eco CONFIG=full ROUNDS=2`, run configuration `blocks/pktbuf/eco_full.toml`), started at 12:05 on a machine
shared with sign-off's drc of the start and, for the first 30 minutes of routing, a detailed-route rerun.

## Round 1 planning

Validation took 15 s. Extraction, starting the four view servers and round 1's planning (electrical and hold
first, then setup until its 600 s cap) took 24 minutes together, from 12:05 to 12:29. The figures below are the tool's own view servers
after the round's edits, with estimated parasitics on the edited nets, before the reroute. On the unedited start
the tool and sign-off agreed to the printed digit.

| view | figure | start (sign-off) | planned, tool's estimate |
|---|---|---|---|
| func_slow | max slew / max capacitance / max fanout | 456 / 46 / 9 | 67 / 11 / 0 |
| func_slow | hold endpoints | 5 | 0 |
| func_slow | setup WNS / TNS | -1.232 / -235.79 ns | -1.172 / -111.71 ns |
| func_fast | max slew / max capacitance | 29 / 27 | 9 / 7 |
| func_fast | hold endpoints | 23 | 0 |
| div_slow | setup WNS / TNS | -1.232 / -139.29 ns | -1.172 / -31.13 ns |

The round kept 269 fixes and wrote 743 change-list lines: 289 inserted cells, 64 resizes, 5 removals, 20 load
moves, 10 pin swaps and 353 fill removals. One clock net (clknet_1_0_1_clk_in) was split over two sg13g2_buf_16,
the first clock-net repair on our blocks.

Of the trials that were undone, 145 failed on setup alone: an electrical fix that adds a buffer in front of a
critical sink, such as an SRAM A_DOUT or A_DIN, costs a few hundred picoseconds of TNS, and the acceptance rule
allows only the noise. Those nets keep their violations (most of the 67 slews left). Electrical repair should be
allowed to spend setup TNS as long as WNS holds, because the electrical bar comes first. This is the next fix.
37 more trials were refused together with a bad neighbour in their batch (a port buffer whose driver lookup
failed, "in_data[23] does not drive in_data[23]").

## Reroute

The round's ECO route (global route from -start_incremental, the change-list lines, detailed route with 6
threads) had run for over half an hour without finishing when this record was written. The incremental global
route does not carry the flow's hook that closes Metal2 to Metal4 over the SRAMs, so rerouted nets may again cross
the macros on Metal4, which stalled the flow's first detailed route. Nothing after the reroute (extraction,
round 2, the outputs, replay, sign-off of the result) has run, so no bar is judged at full size yet.
