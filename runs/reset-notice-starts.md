# pktbuf starts built from the FIFO reset notice, and the tool on them

The first pktbuf start and the drop were built again from the RTL of 5ee64b6 (`runs/pktbuf-second-resets.md`),
each with `make baseline` in a clone of its own, side by side (flow threads 4, load averages of 4 to 11 on 15
cores). `flow.time` gave 1:23:09 for the first start and 2:06:01 for the drop, whose detailed route took longer to
converge. `blocks/frozen.toml` lists them:

| start | inputs SHA-256 | start SHA-256 |
|---|---|---|
| first start (full) | `66fd46b8...` | `16e26d68...` |
| drop | `57041a61...` | `0d72d15d...` |

The tool, its run configurations and the flow are those of 6aac7ab; the dont_touch lists and sign-off's crossing
entries add the notice synchronizers, the flush handshakes' reset synchronizers and the egress copy's register.
hdrparse's RTL did not change, so its start and its runs in `runs/mended-starts.md` stand.

## The starts

Sign-off's timing group on each start (`make judge-start-timing`, per-view figures from `scripts/view_figures.py`):

| figure (slow corner) | first start | drop |
|---|---|---|
| func WNS, TNS, endpoints | -0.328 ns, -8.32 ns, 92 | -0.468 ns, -16.74 ns, 105 |
| div WNS, TNS, endpoints | -0.837 ns, -20.28 ns, 78 | -0.349 ns, -2.49 ns, 25 |
| hold misses, slow and fast | 32 and 98 | 94 and 147 |
| slew and load misses (slow) | 97 and 11 | 121 and 13 |
| func WNS against the period | 6.1% of 5.4 ns | 8.1% of 5.8 ns |
| sign-off's clocks check | pass | pass |

Both starts are inside the WNS band of 5 to 10%. Their func worst paths run from port 2's FIFO read pointer
(`u_port[2].u_fifo.read_bin`) to its egress CRC register. The drop's counter read crossing, its worst path before
(-0.957 ns), now comes to -0.349 ns and is the drop's worst div path. The first start's div worst paths are mode
2's output ports, from the egress registers to `out_err[1]` and `out_data[85]`.

Among the first start's slew misses are the divided clock's buffer and the clock mux input behind it
(`u_eg_div_buf/X` 1.869 ns and `u_eg_clk_mux/A1` 1.901 ns against 1 ns at sign-off), which the run configuration
keeps as built (dont_touch). The drop's start has no such miss on its clock nets.

RESULTS_PLACEHOLDER
