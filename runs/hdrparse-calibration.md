# hdrparse: finding the period

The aim is a routed slow-corner WNS of 5 to 10% of the period, as for pktbuf. hdrparse has no SRAM, so the period
only has to sit where the stock repair runs out. Both clocks get the same period (clk_div is twice that), because
the FIFO entries are read into the output domain's classification through a crossing bounded by the faster clock,
so the output logic sees the same budget either way. Every trial ran the stock flow on 4 cores of a machine shared
with other full-size jobs. The WNS figures below are the flow's own, from the repair reports at the end of the clock
tree step and of global routing (estimated parasitics), unless marked as sign-off's.

## Trials

| trial | RTL, core | period | after the tree | after global routing | routed, by sign-off (func_slow) |
|---|---|---|---|---|---|
| A, reduced | first version, 741 um | 4.0 ns | stopped in placement | | |
| B, reduced | checksum in four 8-word sums (c66ffdd), 741 um | 4.5 ns | -2.265 ns | -2.907 ns | -0.850 ns, timed at 6.0 ns |
| C, full | as B, 965 um | 4.5 ns | stopped in the tree step | | |
| D, full | as B, 965 um | 5.4 ns | stopped at -1.37 ns, still repairing | | |
| E, full | carry-save checksum (946ffaf), 965 um | 6.0 ns | -0.010 ns | -0.115 ns | -0.282 ns (4.7%), TNS -0.70 ns, 6 endpoints |
| F, full | as E, 965 um | 5.4 ns | -0.385 ns | -0.640 ns | -0.528 ns (9.8%), TNS -17.5 ns, 97 endpoints |
| G, full | cf2c605, 1025 um | 5.7 ns | -0.350 ns | -0.428 ns | -0.437 ns (7.7%), TNS -3.07 ns, 29 endpoints |
| R, reduced | cf2c605, 780 um | 5.7 ns | | | -0.182 ns (3.2%), TNS -0.35 ns, 3 endpoints |

**A.** The SDC read the divided clock's period with `get_property`, which OpenSTA gives as 0 for a generated
clock until the timer has run. The crossing bounds to and from clk_div were therefore 0 ns and the port budgets
on clk_div 0 ns, in every stage before the tree (the SDC is read again after the tree, and then the figures are
right, so the flow's final SDC does not show it). Sign-off's early check caught the budgets (`input_delay/div:
[0, 0] ns as written`). The SDC now keeps its own table of periods. pktbuf's SDC reads its clk_div period the same
way and is likely to have had the same bounds before its tree; we did not check its stage reports.

**B.** The worst path in every stage was the IPv4 checksum, from the IHL byte to the group sums in the second
parser stage, 35 cell levels and 7.1 ns at the slow corner after global routing:

    u_parser.ihl[3]/Q ... _28569_ (nand2) ... _29391_ (nand2) -> u_parser.s2_group_sum[36]/D   arrival 8.624, required 5.672

Synthesis had turned each sum of eight terms into a chain of seven adders. The repair after the tree also hung a
chain of 20 `rebuffer` buf_1 cells on one of these paths (2.4 ns). The output domain's worst path, from the FIFO
read pointer through the match to `out_class`, took 4.97 ns after the tree. The run reached the end (31 min 21 s,
1.74 GB) and served to try the sign-off configuration: its timing group failed only on setup, and crossings,
structure and size passed once the constant offset bits were listed.

**C, D.** The full trial at 4.5 ns was stopped when B's figures came in. D at 5.4 ns was stuck in the repair after
the tree at -1.37 ns on the same group sums after 600 iterations, and its placed database (ideal clocks) showed
the output path at 6.79 ns against 5.07 ns required. We stopped it and rewrote the checksum.

**E.** The header words are now reduced to two rows by carry-save adders written as plain logic, and the words that
the checksum covers are decoded one stage earlier. The checksum left the list of worst paths. For the period we
took the output path of D (6.79 ns placed), assumed the repair would gain about a tenth as on B (5.56 ns placed,
4.97 ns after the tree), added setup and uncertainty (0.33 ns) and aimed at 7.5% below: 6.4 / 1.075 = 6.0 ns.
The repair did much better than that. After the tree only one endpoint missed, by 10 ps, and after global routing
19 missed, worst -0.115 ns on `u_output.out_class[7]`.

E routed in 46 min 35 s (2.48 GB) with 45,441 cells at 73.8% of the core, so its floorplan was too small for
the 65% that the plan asks. Sign-off timed it at -0.282 ns in the func mode (`reg_addr[0]` to
`u_regs.reg_rdata[11]`, the register read multiplexer behind a port budget) and -0.070 ns in div, with two slew
misses of 1.18 ns at the slow corner and no hold miss. Note that the estimate after global routing (-0.115 ns)
was better than the routed figure here, the reverse of pktbuf.

**F.** With the repair closing everything above about 5.9 ns, a 10% shorter period should leave it about 6% short,
so F ran at 5.4 ns beside E, from the same commit. Routed, sign-off found -0.528 ns in func
(`u_fifo.read_bin[0]` to `u_output.out_class[5]`, 9.8%, 97 endpoints) and -0.397 ns in div (`in_valid` to
`u_capture.length[0]`), with no electrical miss. F lies at the band's upper edge and E below its lower edge.

**G.** Between E (4.7% at 6.0 ns) and F (9.8% at 5.4 ns) the share grows by 0.85 points per 0.1 ns, so 5.7 ns
should give about 7.2%. G also has the larger core (1025 um, from E's routed area over 0.65), whose longer wires we
expect to cost a few tenths of a point more. The reduced start R was built at the same period on its larger core
(780 um); it is not held to the band, and its three misses are on the L4 alignment in the parser's second stage.

## Result

G lands inside the band, at 7.7% of the period. It routed in 55 min 47 s (2.52 GB peak) with 46,065 cells, 9,378
of them buffers and 3,896 ties, and 694,848 um2 of cells in a 1,045,911 um2 core (66.4%). Sign-off's timing group
(`signoff run signoff/hdrparse.toml --only timing`) and fresh sessions on its SPEF (`scripts/view_figures.py` with
each mode's SDC) agree:

| view | setup WNS (ns) | setup TNS (ns) | setup endpoints | hold WNS (ns) | hold endpoints | max slew | max cap |
|---|---|---|---|---|---|---|---|
| func_slow | -0.437 | -3.07 | 29 | 0.220 | 0 | 9 | 0 |
| func_fast | 2.263 | 0 | 0 | 0.042 | 0 | 0 | 0 |
| div_slow | -0.066 | -0.53 | 16 | 0.221 | 0 | 9 | 0 |
| div_fast | 2.269 | 0 | 0 | 0.042 | 0 | 0 | 0 |

    fail setup/func/slow_1p08V_125C: -0.43651 ns (at least 0), reg_addr[3] to u_regs.reg_rdata[1]$_DFFE_PN0P_/D; 29 of 5680 endpoints miss, by 3.068 ns in all
    fail setup/div/slow_1p08V_125C: -0.066492 ns (at least 0), in_valid to u_capture.length[1]$_DFFE_PN0P_/D; 16 of 5680 endpoints miss, by 0.5267 ns in all
    fail slew/func/slow_1p08V_125C: 9 pins over; worst place20619/A 1.015 ns (at most 1), place20613/A 1.015 ns (at most 1)

The func misses end at `out_class` (9), the frame length counter (5), the register read data and the rule
registers behind `reg_wdata`. The div mode misses less because its output logic runs on the 11.4 ns divided
clock, and only the length counter and the crossings are left at 5.7 ns. Sign-off's clocks, sdc, constrained,
exceptions, crossings, structure and size checks pass on G, and so does its layout group (placement, antenna,
grid, routing, power at 112 mW, IR drop; 1,913 mm of wire) and gate-level simulation of every bench run on both
netlists. DRC, LVS and equivalence were not run on it here.

The reduced start R routed in 12 min 39 s with 26,805 cells at 61.9% of its core. Its three func and div misses
(-0.182 ns worst, TNS -0.35 ns, `u_parser.s1_ipv4` to `u_parser.s2_l4[2][1]`) leave it at 3.2%, below the band,
which the reduced configuration does not have to meet. Sign-off's timing group found no electrical or hold miss
in it, and its crossings, structure, size and gate-level simulation pass.

| start | built from | inputs SHA-256 (`scripts/inputs_hash.sh`) |
|---|---|---|
| full, G | cf2c605 | `4df49997e3d0422f5d2e57a69c573de3bdbd109d945b085def272a9d4291efaf` |
| reduced, R | cf2c605 | `d62f30c1e45c8755bcbcb352159261a7f6a936c96e9d61379f85e8994a1fe583` |

Neither is frozen yet, and the baseline record is still to be written from them.
