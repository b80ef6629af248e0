# hdrparse: finding the period

The aim is a routed slow-corner WNS of 5 to 10% of the period, as for pktbuf. hdrparse has no SRAM, so the period
only has to sit where the stock repair runs out. Both clocks get the same period (clk_div is twice that), because
the FIFO entries are read into the output domain's classification through a crossing bounded by the faster clock,
so the output logic sees the same budget either way. Every trial ran the stock flow on 4 cores of a machine shared
with other full-size jobs. The WNS figures below are the flow's own, from the repair reports at the end of the clock
tree step and of global routing (estimated parasitics), unless marked as sign-off's.

## Trials

| trial | RTL | period | after the tree | after global routing | routed |
|---|---|---|---|---|---|
| A, reduced | first version | 4.0 ns | stopped in placement | | |
| B, reduced | checksum in four 8-word sums (c66ffdd) | 4.5 ns | -2.265 ns | -2.907 ns | -0.850 ns by sign-off, timed at 6.0 ns |
| C, full | as B | 4.5 ns | stopped in the tree step | | |
| D, full | as B | 5.4 ns | stopped at -1.37 ns, still repairing | | |
| E, full | carry-save checksum (946ffaf) | 6.0 ns | -0.010 ns | -0.115 ns (1.9%) | |
| F, full | as E | 5.4 ns | | | |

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

**F.** With the repair closing everything above about 5.9 ns, a 10% shorter period should leave it about 6% short,
so F runs at 5.4 ns beside E.
