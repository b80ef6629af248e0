# imgfilt: finding the pipeline and the period

The aim is a routed slow-corner WNS of 5 to 10% of clk_px's period on logic, with every SRAM read at positive
slack, and a deepest single-cycle stage 5 to 10% beyond the macro floor. The floor is set by the line store's
read into a register (doc/imgfilt.rst, section Period). Every figure below was taken on the commit's working tree
of the day, in copies of the repository with only the period and the adder grouping changed, on a machine shared
with up to four other flow builds. Times are UTC on 2026-12-24.

## Stage depths on the synthesized netlist

Slow corner, ideal clocks, no wires, ABC's buffers taken out and `repair_design` run for fanout
(`openroad` on `1_2_yosys.v` of `make baseline`'s synthesis step), at a 6.4 ns period:

| pipeline | cells without buffers | line-store read to register | multiply | first adder stage | second adder stage | gain (two cycles) |
|---|---|---|---|---|---|---|
| one adder stage of 25 products | 75,116 | 5.742 ns | 6.384 ns | 7.198 ns | | 7.500 ns |
| two adder stages, 13 and 12 products, then 2 | 77,090 | 5.742 ns | 6.376 ns | 6.737 ns | 4.870 ns | 7.013 ns |

Setup (0.21 ns) and uncertainty (0.10 ns) come on top of each arrival.

## Trials

**Stock clock tree, five row sums (16:04 to 16:30).** Two copies at 6.3 and 6.5 ns. After the tree, the
line-store reads missed by 0.93 ns at 6.3 ns: the stock tree clocked the SRAMs (clustered four to a branch across
the die) 0.63 ns after the registers that take their data, and synthesis had put the registers' load enable (a
nand2, a buf_16 and an o21ai, 0.6 ns) between the macro and the register. The window registers also fed the
write-back port, so hold repair for the macro's 0.8 to 1.0 ns input hold time put a 0.95 ns delay cell on nets
that the multipliers read. Global-route repair went from -2.13 to -0.93 ns (6.3 ns) and from -1.74 to
-0.56 ns (6.5 ns) before both were stopped. Fixes: the window and output registers take the macros' data on
every edge with no enable (the macros keep their read data between reads), and the write-back port and the read
address have registers of their own.

**CTS with `-balance_levels -macro_clustering_size 1` (16:30 to 16:40).** `-balance_levels` is obsolete in
this OpenROAD, and the tree builder crashed (SIGSEGV in `TritonCTS::writeClockNetsToDb`) in both copies.

**Clock tree step only, on that placement, 6.4 ns.** With the stock flags the line-store read missed by
0.39 ns, the tone-table read by 0.93 ns (its output register still had an enable) and a row sum by 3.7 ns behind a
chain of 25 `rebuffer` cells left by the repair after the tree. With `-macro_clustering_max_diameter 100` each
SRAM got its own branch: the read missed by 0.29 ns (SRAM clock 2.834 ns, register 2.323 ns) and the tone read by
0.39 ns. The flow keeps that flag.

**Adder grouping on the reduced configuration, 6.8 ns.** The reduced block (one lane) routes in about 25 minutes,
so it served to set the adder grouping:

| first adder stage | WNS after global-route repair | routed, by sign-off (func slow) |
|---|---|---|
| 2 groups (13 and 12 products) | -1.190 ns | -0.827 ns, `product[0][222]` to `partial_sum[0][41]` |
| 3 groups (9, 8 and 8) | -0.587 ns | -0.660 ns, a partial sum |
| 5 groups (one a row) | +0.003 ns | +0.065 ns |

With two groups the reduced block's line-store read had +0.42 ns and its tone-table read +0.71 ns at 6.8 ns
(OpenSTA on sign-off's slow SPEF). The routed figure came out 0.36 ns better than the global-route estimate with two
groups and 0.07 ns worse with three, so the estimate only brackets it.

The synthesized netlist with three groups has 78,019 cells without buffers. Its stages, measured as above: the
line-store read 5.516 ns (no enable in front of the register any more), the multiply stage 6.479 ns, the first
adder stage 6.310 ns, the second 4.662 ns, and the gain units 6.810 ns in their two cycles.

## Full builds with the adder grouping and the fixes above

All from the fixed RTL and clock-tree flags, each a `make baseline BLOCK=imgfilt CONFIG=full` in its own copy.
Routed figures are sign-off's timing group (`make judge-start-timing`), func mode, slow corner.

| copy | adders, period | after the tree | after global-route repair | routed WNS, TNS | slew misses (slow) | build |
|---|---|---|---|---|---|---|
| two groups, 7.0 ns | 13 and 12, 7.0 ns | -0.904 ns | stopped at -1.84 ns after 3,240 iterations | not routed | | stopped |
| two groups, 7.2 ns | 13 and 12, 7.2 ns | | | not routed | | stopped in the tree step |
| three groups, 6.8 ns | 9, 8, 8, 6.8 ns | -0.235 ns | -0.872 ns, then GRT-0116 on one gcell over by one track | not routed | | stopped |
| three groups, 7.0 ns | 9, 8, 8, 7.0 ns | -0.160 ns | -0.838 ns | -1.301 ns (18.6%), -12.2 ns, 40 endpoints; `coef[56]` to `g_lane[2].u_lane.product[0][116]` | 178, up to 1.98 ns | 1 h 40 min |
| five groups, 6.8 ns | 5 each, 6.8 ns | -0.234 ns | -0.869 ns | -1.393 ns (20.5%), -19.1 ns, 58 endpoints; `product[2][1]` to `partial_sum[0][5]` in lane 1 | 147, up to 1.62 ns | 1 h 34 min |
| three groups, 7.3 ns | 9, 8, 8, 7.3 ns | -0.090 ns | GRT-0116 after repair_design, then passed when started again with `-allow_congestion` in `GLOBAL_ROUTE_ARGS` | -0.989 ns (13.5%), -8.8 ns, 30 endpoints; `row_seen[1]` to `g_lane[2].u_lane.product[0][116]` | 213, up to 1.80 ns | 21 min to the stop, then 70 min from global routing |
| three groups, 7.15 ns | 9, 8, 8, 7.15 ns | | GRT-0116 after the repair; continued with the global-route hook and then stopped for the RTL change below | not routed | | stopped |

The three routed builds all missed the band, two of them by about twice its upper end, and all failed sign-off's
clocks check,
which a start may not: the clock pins of the coefficient registers (three groups) and of a lane's product
registers (five groups) saw 288 to 293 ps of slew at the typical corner against 150 ps. Their tone tables' port A
outputs carried 121 to 154 fF against 64 fF, which is the tool's work, and a few fast-corner hold misses ended at
a tone table's address pins.

The causes found in the routed layouts:

- **Shared coefficients.** With three groups the worst path ran from a coefficient register across the die to
  a multiplier of another lane, since every coefficient bit fed all four lanes. Each lane now keeps its own copy
  on its gated clock, which also keeps synthesis from merging the copies into one (ad4e68c).
- **The row mask is shared too.** At 7.3 ns the worst path ran from `row_seen[1]`, the register that blanks the
  window rows above the frame's first line, to a multiplier of lane 2. It feeds every lane's multipliers as the
  coefficients did, and is not yet per lane.
- **Lanes spread over the die.** Counting the named registers of each lane in the five-group build, the middle
  80% of every lane spans 800 to 1,200 um across and 600 to 700 um up, and a quarter of each lane sits in the
  band on the other side of the middle tone tables. The slew misses are single-load nets that cross the middle
  row: `partial_sum[0][106]` of lane 1 runs from its register at (1020, 571) to its one load at (959, 881), at
  1.59 ns of slew, and `centre[7]` of lane 2 from (523, 926) to (542, 552). The gated trees spread with their
  lanes, which gives the clock-pin slews and, at 7.3 ns, a port skew of 0.80 ns on `out_data`. The middle row of
  tone tables, which suits pktbuf's separate ports, cuts imgfilt's lanes in two. This is not fixed yet: the
  floorplan needs the logic in one band (the macros on the core's top and bottom edges only), or each band needs
  its own copy of what the lanes share.
- **The stock flow stops on a little overflow.** The incremental global routes after the repairs take no
  arguments from the configuration, so `-allow_congestion` in `GLOBAL_ROUTE_ARGS` did not reach them; the
  global-route hook now passes it (ad4e68c).

Two copies of ad4e68c (per-lane coefficients, the old floorplan), three groups at 7.0 and 7.2 ns, were started at
19:24; the one at 7.2 ns was stopped for the floorplan change. At 7.0 ns global-route repair ended at -0.715 ns,
against -0.838 ns with shared coefficients, and the routed build (1 h 33 min) came to -0.576 ns by sign-off, 8.2%
of the period and inside the band, with TNS -4.49 ns on 20 endpoints, the worst a partial sum of lane 2
(`product[1][87]` to `partial_sum[0][46]`), no SRAM read among the misses, 97 slew and 17 capacitance misses (the
tone tables' port A nets, up to 1.93 ns and 98 fF) and hold misses of up to 0.13 ns at a tone table's `A_WEN`. It
still fails sign-off's clocks check, which a start may not: two `out_data` registers of lane 1 see 224 ps of clock
slew at the typical corner against 150 ps. It is not frozen, since its floorplan and RTL have moved on since.

**One band of logic (248b87b).** With the macros on the core's top and bottom edges only and the row mask counted
in each lane, copies at 6.8 and 7.0 ns were started at 19:39. The lanes no longer cross a row of macros (the
middle 80% of each lane's registers lies within a strip 185 to 265 um high at placement), but they spread along
the 2,400 um band, and after the tree the worst path at 6.8 ns ran from `s2_sof`, the shared frame flag that now
drives each lane's row-mask selects, through a buf_16 to a multiplier of lane 1; global-route repair stood at
-1.08 ns after 3,060 iterations, a product register of lane 1 its endpoint. Since then each lane takes its 25
window pixels, already masked, into registers of its own on its gated clock, one cycle before its multipliers, so
that no shared net reaches the multiply stage; the latency grows to 11 cycles.

**Per-lane window copies (25cb6a8).** Copies at 6.8 and 7.0 ns were started at 20:20. At 7.0 ns the repair after
the tree ended at -0.086 ns and global-route repair at -0.808 ns, its worst endpoint a partial sum of lane 2, so
the nine-product adder stage, not the multiply stage, now sets the WNS. At 6.8 ns global-route repair stood at
-1.00 ns after 1,651 iterations. Neither had finished its detailed route when these figures were taken.
