# pktbuf: start and baseline

The start is the stock ORFS flow's result with its own repair steps on (repair_design, repair_timing for setup and
hold with a 0.05 ns hold margin), routed, filled and extracted. Every figure below comes from sign-off in a fresh
process (`make judge`) and from `scripts/view_figures.py`, which times each view in a fresh OpenROAD session on
sign-off's extracted SPEF. The block's sources and flow settings are frozen at the commit named in each section;
`make baseline` checks their content hash before it reuses a start.

## Reduced configuration (CI)

This is the start that CI builds. Its flow inputs were last changed at commit f63f543 (the reduced core of
550 x 530 um) and hash to `5201e644...`, the same at 8826a94, where it was judged with
`make judge-start-timing CONFIG=reduced` and sign-off's layout group. The build took 4 min 27 s wall with
NUM_CORES = 4 (1.05 GB peak). CI's clean-checkout run at aeae574 built it again in 11 min 52 s on a shared
machine, and its figures were the same. The reduced configuration reads none of the full configuration's routing hooks, so
its start stands for later commits too, until the RTL, SDC or shared flow files change. It has one port, two
classes and two SRAMs.

| view | setup WNS (ns) | setup TNS (ns) | setup endpoints | hold WNS (ns) | hold TNS (ns) | hold endpoints | max slew | max cap |
|---|---|---|---|---|---|---|---|---|
| func_slow | -0.157 | -1.80 | 24 | -0.072 | -0.072 | 1 | 0 | 2 |
| func_fast | 2.404 | 0 | 0 | -0.079 | -0.224 | 6 | 0 | 0 |
| div_slow | 0.394 | 0 | 0 | -0.072 | -0.072 | 1 | 0 | 2 |
| div_fast | 3.430 | 0 | 0 | -0.079 | -0.224 | 6 | 0 | 0 |

The setup misses are the egress CRC update on clk_eg (5.4 ns), for example
`u_port[0].u_fifo.read_bin[0]` to `u_port[0].u_egress.crc[14]`, 2.9% of the period. Div mode has none, since
its egress runs at 12.8 ns. The hold misses end at the SRAMs' address inputs, and the two load misses are
descriptor SRAM read outputs (`u_desc_sram/A_DOUT[20]` at 77.9 fF and `A_DOUT[21]` at 71.9 fF against 64 fF).
No TNS lies on macro paths. Sign-off's timing group fails only in its slack and electrical checks, as a start
may:

    fail setup/func/slow_1p08V_125C -0.1571 ns (at least 0), ... 24 of 895 endpoints miss, by 1.801 ns in all
    fail hold/func/fast_1p32V_m40C -0.078597 ns (at least 0), ... 6 of 879 endpoints miss, by 0.2238 ns in all
    fail capacitance/func/slow_1p08V_125C 2 pins over; worst u_port[0].u_core.u_desc_sram/A_DOUT[20] 77.88 fF (at most 64)

| figure | value |
|---|---|
| cell area (fill, tap and decap excluded) | 105,021 um2 |
| core area | 290,848 um2 |
| wire length | 212 mm |
| router markers | 0 |
| layout group (placement, macros, grid, routing, antenna, power, ir) | pass |
| KLayout DRC and structure | not run on this start |

The README's reduced column is not a bar. This start comes from a shortened stock repair (TNS_END_PERCENT = 5
and no last-gasp repair, `blocks/pktbuf/flow/config.mk`), so its TNS is not what the full stock repair would
leave. The section of the same name at commit 01d3afb described an earlier reduced start (func TNS -5.06 ns),
which CI no longer builds.

The first reduced start (commit 5b0bde8, clk_eg at 5.2 ns) had 3 slew and 2 capacitance misses at the slow corner,
2 and 7 hold misses, and a WNS of -0.797 ns; its figures and the tool's two-round result on it are kept in
`runs/pktbuf-reduced-eco.md`.

## Full configuration, third start (SRAM middle pair)

Built from commit 81de130 (`make baseline CONFIG=full CORES=12`), inputs hash `df6928b4...` (doc/pktbuf.rst,
section Frozen start). The second start's detailed route had stalled over the inner SRAM rows, so the floorplan
was changed: one SRAM row along each of the top and bottom edges and a back-to-back pair across the middle, every
row facing a logic region, on a core 100 um wider (doc/pktbuf.rst, section Floorplan). Everything else is as in
the second start. Synthesis was kept from the second start's build, since the RTL and SDC are unchanged.

| stage | time | worst setup slack after the stage's repair |
|---|---|---|
| synthesis (second start's build) | 1 min 15 s | |
| floorplan and placement | 9 min 52 s | |
| tree and repair | 11 min 13 s | -0.073 ns, TNS -95.4 ns |
| global route and repair | 55 min 2 s | -0.630 ns at global-route parasitics, TNS -102.7 ns; hold repaired to +0.050 ns |
| detailed route and antenna repair | 24 min 28 s | |
| fill and finish | 2 min 41 s | |

![placement of the third full start](pktbuf-full-placement.png)

Global routing ended with no overflow, TopMetal1 at 3.5% and Metal2 at 52%. The detailed route went 8,133,
1,916, 1,442, 46 and 26 violations and reached 0, and after the 11 antenna repairs 158, 31, 21 and 0. The second
start, on the stacked rows, had needed three hours and more than 50 passes to reach 6. The flow's own log
(`flow.log`) of this build was overwritten halfway by a dry run of the make target; the stage logs are complete.

Sign-off's timing group (`make judge`) and the fresh-session figures (`scripts/view_figures.py`) agree to the
picosecond:

| view | setup WNS (ns) | setup TNS (ns) | setup endpoints | hold WNS (ns) | hold TNS (ns) | hold endpoints | max slew | max cap |
|---|---|---|---|---|---|---|---|---|
| func_slow | -0.285 | -11.75 | 101 | -0.379 | -4.95 | 47 | 77 | 9 |
| func_fast | 2.193 | 0 | 0 | -0.253 | -5.80 | 94 | 0 | 2 |
| div_slow | -0.250 | -1.20 | 15 | -0.379 | -4.95 | 47 | 77 | 9 |
| div_fast | 2.990 | 0 | 0 | -0.253 | -5.80 | 94 | 0 | 2 |

The max-cap column counts with OpenSTA's violator count, which takes a load within 1 fF over its limit as met.
Read from the report itself, each slow view has 10 (the tenth is `u_port[1].u_core.u_data_bank[1].u_sram/A_DOUT[11]`
at 64.095 fF), as `make judge-start-timing` at commit 631b104 gives.

The func WNS is -0.285 ns, 5.3% of clk_eg's 5.4 ns, inside the band of 5 to 10%. Its worst path is the egress
CRC of port 1 (`u_port[1].u_fifo.read_bin[0]` to `u_port[1].u_egress.crc[5]`). The div mode's worst path is on
clk_in, from `u_port[0].u_core.owner[0]` to a packet counter (-0.250 ns of 6.4 ns). No setup TNS lies on paths
that start or end at an SRAM. The hold misses end at SRAM inputs (address and write data), worst at
`u_port[3].u_core.u_desc_sram/A_ADDR[3]`, although the flow's repair at global routing had left every endpoint at
+0.05 ns or more. The capacitance misses are SRAM read outputs over the view's 64 fF (112 fF worst on
`u_port[1].u_core.u_data_bank[1].u_sram/A_DOUT[21]`), and the slew misses are long nets, worst 1.59 ns at
`_73086_/A1`. Sign-off's typical corner adds 70 hold and 7 capacitance misses.

| figure | value |
|---|---|
| placed cells | 46,605 |
| cell area (fill, tap and decap excluded) | 698,524 um2 |
| macro area | 593,862 um2 |
| core area | 1,706,124 um2 (die 1,872,000 um2) |
| standard-cell utilisation of the core left after the macros | 62.8% |
| wire length | 1,812 mm, 33 mm of it on TopMetal1 |
| router markers | 0 |
| layout group (placement, macros, grid, routing, antenna, power, ir) | pass, IR drop 0.55%, 101.8 mW |
| KLayout DRC markers | 0 (SRAMs as black boxes, density not checked), 53 min on 4 cores |
| structure | pass, with the register bus's unread and constant bits listed |

The 4 um row halo removed the first start's 399 NW.b1 markers.

The no-edit rerun (`make rerun CONFIG=full CORES=4`, OR_SEED = 2) routed the start's global-route database again
in 58 minutes on 4 cores. It went through exactly the same passes (8,133 violations down to 0, then 158 to 0
after antenna repair) and ended with the same wire length to the micron (1,812,274 um), so the seed did not change
this router's result, and the rerun is the start's layout again. Sign-off's drc found no marker in it either
(70 min on 4 cores, `make judge-rerun`). The DRC noise of this block is therefore zero, and the tool's
result must add no marker.

## Full configuration, second start (superseded)

The first full start (below) missed the WNS band and broke NW.b1, so the flow was changed and the start rebuilt:
the SRAM closure of Metal2 to Metal4 now applies from global routing on, so that the repair there sees the
detours; cell rows stop 4 um from each SRAM; clk_eg runs at 5.4 ns (doc/pktbuf.rst, section Period); and the
detailed router has Metal2 to Metal4 obstructed over the SRAMs. The stages up to global routing ran from commit
01d3afb; the detailed-routing obstructions came in at commit 1add0b8, after a first detailed route of this start
had stalled, and only that stage was run again.

| stage | time | worst setup slack after the stage's repair |
|---|---|---|
| synthesis | 1 min 15 s | |
| floorplan and placement | 9 min 22 s | |
| tree and repair | 16 min 42 s | -0.233 ns (4.3% of 5.4 ns), TNS -92.5 ns |
| global route and repair | 48 min 30 s | -0.646 ns at global-route parasitics, TNS -96.4 ns; hold repaired to +0.051 ns |

Global routing ended with no overflow (TopMetal1 at 8.9%, Metal4 at 16.3%). The first detailed route (no
obstructions) went 10,202, 3,156, 2,992, 1,231, then 615, 554, 516, 408, 368, 325 and 307 violations over 13
passes; its pass-5 report held 828 markers, 462 of them on Metal4 and 292 naming VSS or VDD, over the lower
middle SRAMs. The second went 10,076, 3,005, 2,703, 902, 769, 708, 636, 620, 592 and 517 over 10 passes; its
pass-5 report held 708 markers, 455 on TopMetal1 and 159 on Metal4, in the same place. The obstructions moved the
trouble from shorts against the SRAMs' supply pins to crowding on TopMetal1, which every net to the outer SRAM
row's pins must use to cross the inner row.

Its later passes went 389, 292, 160, 146, 50, 46, 46 and 65 violations, up to 20 minutes each, then fell to 15
by pass 21 and to 6 by pass 52 in passes of a minute or two. The route had not ended at landing (pass 53, nearly
three hours into the second attempt), so the rebuilt start, its sign-off figures, the no-edit rerun and its DRC
count are all open. Its
inputs' hash is in doc/pktbuf.rst, section Frozen start.

## Full configuration, first start

Built from commit acf7032 (the block's RTL, SDC and flow as frozen there), 2 h 50 min of stage time: synthesis
1.5 min, placement 11 min, tree and repair 27 min, global route and repair 70 min, detailed route with the
global route again, antenna repair and two more detailed routes 57 min, finish 2.5 min. Four ports, eight classes,
twelve SRAMs. Synthesis gave 33,600 cells once the flow removed ABC's 9,500 buffers; the routed start holds 47,376
placed cells, about 10,100 of them buffers and delay cells from repair and the tree.

| view | setup WNS (ns) | setup TNS (ns) | setup endpoints | hold WNS (ns) | hold TNS (ns) | hold endpoints | max slew | max cap |
|---|---|---|---|---|---|---|---|---|
| func_slow | -1.232 | -235.79 | 633 | -0.061 | -0.185 | 5 | 456 | 46 |
| func_fast | 1.615 | 0 | 0 | -0.060 | -0.536 | 23 | 29 | 27 |
| div_slow | -1.232 | -139.29 | 433 | -0.061 | -0.185 | 5 | 456 | 46 |
| div_fast | 2.468 | 0 | 0 | -0.060 | -0.536 | 23 | 29 | 27 |

Sign-off's electrical check also finds 9 fanout violations per view (the tool's count), and at the typical corner
87 slew, 39 capacitance and 9 hold misses. Its clocks check fails on 2 clock pins whose slew is 195 ps at the
typical corner against 150 ps. We did not trace the worst slews (3.77 ns at _44113_/A2) and loads (559 fF on
place20604/X, 126 fF on an SRAM A_DOUT against 64 fF) to a cause. Two candidates are the global route that the
detailed-route hook redid after the stock repair, and the antenna diodes, which sign-off counts as load.

The worst setup path is on clk_in, from an ingress header flop to a byte counter of port 3
(u_ingress[3].u_port.header[19] to u_port[3].u_core.g_stats[4].bytes[15]): -1.232 ns, 19% of the 6.4 ns period.
The calibration had read the egress CRC paths at the tree, where clk_in's cross-die paths were still met, so the
WNS band of 5 to 10% is not met by this start. Paths that start or end at an SRAM carry -6.9 ns of the -235.8 ns
of func_slow TNS (3%). Whether every SRAM read itself keeps positive slack was not checked path by path.

| figure | value |
|---|---|
| cell area (fill, tap and decap excluded) | 708,592 um2 |
| macro area | 593,862 um2 |
| core area | 1,592,528 um2 (die 1,752,000 um2) |
| standard-cell utilisation of the core left after the macros | 71% |
| router markers | 0 |
| KLayout DRC markers | 399, all NW.b1 (p-well between n-wells of different nets under 1.8 um), at the SRAMs' upper edges (y 365.5 and 947.5 um); density not checked; 46 min |
| wire length | 2,096 mm, 31 mm of it on TopMetal1 |
| layout group (placement, macros, grid, routing, antenna, power, ir) | pass, IR drop 0.35% |
| structure | pass, with the register bus's unread and constant bits listed |
| power at the workload | 105 mW |

The 399 DRC markers sit where cell rows meet the upper edge of an SRAM in the lower row of each half: the cells'
n-well comes within 1.8 um of the macro's. The 20 um halo did not keep the placer off those edges with manual
macro placement. The fix is a placement blockage around each SRAM in the flow, which needs the start rebuilt.
The no-edit rerun of the full start was stopped in its detailed route to free the machine, so the full block's
DRC noise is not measured.
