# pktbuf: start and baseline

The start is the stock ORFS flow's result with its own repair steps on (repair_design, repair_timing for setup and
hold with a 0.05 ns hold margin), routed, filled and extracted. Every figure below comes from sign-off in a fresh
process (`make judge`) and from `scripts/view_figures.py`, which times each view in a fresh OpenROAD session on
sign-off's extracted SPEF. The block's sources and flow settings are frozen at the commit named in each section;
`make baseline` checks their content hash before it reuses a start.

## Reduced configuration (CI)

Built from commit 5b0bde8 (`make baseline CONFIG=reduced CORES=4`, 15 min 46 s wall, 1.07 GB peak). One port, two
classes, two SRAMs, 7,133 placed cells.

| view | setup WNS (ns) | setup TNS (ns) | setup endpoints | hold WNS (ns) | hold TNS (ns) | hold endpoints | max slew | max cap |
|---|---|---|---|---|---|---|---|---|
| func_slow | -0.797 | -14.00 | 32 | -0.051 | -0.062 | 2 | 3 | 2 |
| func_fast | 2.211 | 0 | 0 | -0.038 | -0.129 | 7 | 0 | 0 |
| div_slow | 0.376 | 0 | 0 | -0.051 | -0.062 | 2 | 3 | 2 |
| div_fast | 3.275 | 0 | 0 | -0.038 | -0.129 | 7 | 0 | 0 |

Sign-off's timing group adds the typical corner, where hold misses by 0.037 ns on 3 endpoints and A_DOUT[18] of
the descriptor SRAM carries 68 fF. The electrical misses at the slow corner are the descriptor SRAM's address pins
(0.740 ns against the pin's own 0.595 ns) and two of its A_DOUT pins (76 and 70 fF against 64 fF). The kit's view
of this SRAM gives 0.064 pF, so these are real limits, repaired on the net side. The hold misses end at the data
SRAM's A_DIN pins. The setup misses are the egress CRC update on clk_eg (5.2 ns), 15% of the period: the reduced
configuration was not tuned to the band, and no TNS lies on macro paths.

| figure | value |
|---|---|
| cell area (fill, tap and decap excluded) | 104,618 um2 |
| macro area | 98,977 um2 |
| core area | 237,988 um2 |
| standard-cell utilisation of the core left after the macros | 75% |
| router markers | 0 |
| KLayout DRC markers | 0 (density not checked) |
| layout group (placement, macros, grid, routing, antenna, power, ir) | pass |
| structure | pass, with the register bus's unread and constant bits listed |

Stage times on 4 cores: synthesis 13 s, placement 50 s, tree and repair 99 s, global route and repair 163 s,
detailed route 513 s, finish 35 s. Sign-off's drc took 296 s.

## Full configuration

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
