# pktbuf: finding the egress period and a routable floorplan

Three copies of the full pktbuf went through the stock flow side by side (4 cores each), identical but for the
egress clock's period (clk_in 6.4 ns and clk_reg 12.8 ns in all three). The aim was a routed slow-corner WNS of
5 to 10% of the period, with the SRAM reads (5.13 ns at the slow corner) at positive slack on clk_in.

Synthesis alone showed where the long paths are. With ideal clocks and no wires, the worst clk_in paths were the
SRAM reads (5.38 ns with the late derate, which leaves about 0.7 ns of slack at 6.4 ns), and the worst
logic path was the egress CRC update (5.46 ns). So clk_in stays at 6.4 ns and the egress clock sets the WNS.

| clk_eg period | worst slack after the tree's setup repair | share of the period |
|---|---|---|
| 4.8 ns | -1.069 ns | 22% |
| 5.2 ns | -0.395 ns | 7.6% |
| 5.6 ns | -0.276 ns | 4.9% |

The stock repair stops on the CRC update paths (u_port[*].u_egress.crc[*]) in all three. We chose 5.2 ns.

## Global routing overflow over the inner SRAM rows

The 5.6 ns copy reached global routing and did not converge: after 30 extra iterations and a second pass with
the clock NDR dropped, 1,943 global cells still overflowed (2,270 vertical and 485 horizontal overflows in the
iteration-25 report). Every one of them lay at y 800 to 1000 um, over the inner top row of SRAMs and the band
just below it. The SRAMs block Metal1 to Metal4, and Metal5 runs across, so the nets to the outer row's pins can
only cross the inner row in the 37 um gaps between macros. The bottom half, built the same way, showed none; we
did not find out why.

Fix: the full configuration routes signals up to TopMetal1 (MAX_ROUTING_LAYER), which runs upright over the
macros, with an adjustment of 0.3 there. The reduced configuration has one SRAM row at each edge and keeps Metal5.
The two other copies were stopped during repair, and the final baseline was started from the committed files with
the chosen period.

## Not checked

The 5.2 ns copy never reached routing, so the routed WNS of the chosen period is only known from the baseline run
itself (runs/pktbuf-baseline.md). Sign-off's sdc check on the reduced block also found a crossing bound of 12.8 ns
in the second mode (clk_div to clk_reg) against the specification's 6.4 ns. The SDC now caps every crossing bound
at clk_in's period, and both baselines were started again after that change.

## Detailed routing over the SRAMs

The baseline's first detailed route (8 threads) still had 9,801 violations after its first pass, then 2,677,
787, 538, 475 and 399 after passes 2, 5, 8, 9 and 10, with the passes growing from 3 to 10 minutes. The report
of pass 5 held 553 shorts, 203 metal-spacing and 31 cut violations, nearly all at y 0 to 400 um, over the bottom
SRAM rows: signals on Metal4 against the SRAMs' Metal4 supply pins (for example in_data[65] against VSS at
x 600 um), on Via4 beside the Metal5 straps, and on TopMetal1. The SRAM views obstruct Metal4 only in strips, so
global routing had sent nets across the macros between the supply pins.

The run was stopped there. Fix: a PRE_DETAIL_ROUTE_TCL hook of the full configuration routes globally again,
with Metal2 to Metal4 closed over each SRAM except 3 um at its pin edges, before the detailed route starts. That
global route ended with no overflow (TopMetal1 at 8%, Metal4 at 17%). The stages before it were not run again,
because the hook changes nothing ahead of detailed routing.
