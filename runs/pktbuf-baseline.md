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
