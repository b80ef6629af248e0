# isonzo on the full pktbuf: trials on the first start

The full start was being rebuilt (runs/pktbuf-baseline.md), so this trial ran on the first full start (built at
commit acf7032), with the tool at commit 44afd9a and today's SDC, in which clk_eg runs at 5.4 ns instead of 5.2.
The start's figures below are the tool's own at that period, so func_slow TNS reads -201.98 ns where sign-off read
-235.79 ns at 5.2 ns. Configuration as `blocks/pktbuf/eco_full.toml` with the database path changed, two rounds
asked for (`isonzo run ... --rounds 2`), 10 routing threads, on a machine shared with the flow's own detailed route.

## Round 1 plan

The plan took 16 minutes from the start of the run, validation, extraction and four view servers included.

| view | figure | start | planned (tool's estimate) |
|---|---|---|---|
| func_slow | max slew / max capacitance / max fanout | 456 / 46 / 9 | 55 / 2 / 0 |
| func_slow | hold endpoints | 5 | 0 |
| func_slow | setup WNS / TNS | -1.232 / -201.98 ns | -1.172 / -75.58 ns |
| func_fast | max slew / max capacitance / hold | 29 / 27 / 23 | 9 / 2 / 0 |
| div_slow | setup WNS / TNS | -1.232 / -139.29 ns | -1.172 / -25.04 ns |

| repair | fixes kept | cells added | resized | area (um2) |
|---|---|---|---|---|
| electrical | 213 | 256 | 61 | 3,705 |
| clock net (clknet_1_0_1_clk_in split over two buffers) | 1 | 2 | 0 | 91 |
| hold | 38 | 38 | 0 | 551 |
| setup | 28 | 10 | 7 | 347 |

That is 0.66% of the start's cell area. No trial was refused with an error this time. Of 63 undone trials, 24 lost
more setup TNS than the allowance, 20 opened a new electrical violation and 19 made no progress on their target.
The first trial had 145 trials undone for their setup cost and 37 refused because an input port's net seemed to
have no driver.

## Round 1 reroute

| pass | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 |
|---|---|---|---|---|---|---|---|---|---|---|
| router violations | 4,995 | 911 | 687 | 205 | 189 | 177 | 177 | 169 | 154 | 151 |

Against the first trial's change list replayed in the same session (runs/pktbuf-eco-route.md), the markers after
pass 4 fell from 462 to 189, but the last passes took about 10 minutes each for a handful of markers. After pass 8,
94 of the 154 markers were on TopMetal1 and 36 on Metal4, all within x 550 to 750 um and y 200 to 400 um, over
`u_port[3].u_core.u_data_bank[1]`. The nets involved are new ones that cross that SRAM row:

- `isonzo_net_1_176`, from a buffer at y 226.8 um below the row to `place19388/A` at y 372 um above it. The net has
  eight sinks, so the tree puts all of them behind one buffer whatever their distance around the macro.
- `isonzo_net_1_187` and `isonzo_net_1_189`, a two-level tree for `u_ingress[1].u_port.write_data[15]` below the row.
- `clknet_1_0_1_clk_in`, the clock net that the clock-net repair split over two buffers.

The start's own routes already fill TopMetal1 over that row, because the outer SRAM row's pins face the inner row
and every net to them crosses it. The flow's own detailed route of the rebuilt start stalls in the same place.

## Second trial

The first trial was stopped after pass 9, and the tool was changed (commit c8cb227): a sink whose way around a
macro from its cluster's seed is over 1.5 times the straight distance and over 40 um longer goes to another
cluster, the detailed router stops after `max_passes` (10 for this block), and a round left with markers is never
the one returned. The second trial ran one round on the same start. Its plan took 24 minutes and came to the same
estimates (287 fixes kept, slew 55, capacitance 2, hold 0, TNS -75.57 and -25.04 ns).

| pass | 0 | 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|
| first trial | 4,995 | 911 | 687 | 205 | 189 |
| second trial | 5,144 | 742 | 558 | 120 | 95 |

| pass | 5 | 6 | 7 | 8 | 9 |
|---|---|---|---|---|---|
| second trial | 60 | 52 | 42 | 38 | 38 |

After pass 4 the second trial had 95 markers: 37 on TopMetal1, 24 on Metal4 and 23 on Metal5, again over
`u_port[3].u_core.u_data_bank[1]`, now on fewer and different new nets (`isonzo_net_1_182`, `isonzo_net_1_91`,
`isonzo_net_1_196`). Pass 5 alone took about 30 minutes, and the ten passes 55 minutes in all. The router stopped
at its limit with 38 markers. The antenna check then found 24 nets over the ratio, and `repair_antennas` could not
place 19 of its diodes (DPL-0036), because the start's fill still held the free sites. The round failed, and the
run returned round 0 after 77 minutes. The session now removes the fill before antenna repair; this was not yet
run at full size.

## Not done

No full-size result was extracted, judged by sign-off or replayed. The trials ran on the superseded first start with
a different clk_eg period from the one it was built for, so their start figures are the tool's own, not the
baseline's.
