# pktbuf starts built from the flush-handshake RTL, and the tool on them

The first pktbuf start and the drop were built again from the RTL of 1a3eca5 (`runs/pktbuf-reset-cases.md`), each
with `make baseline` in a clone of its own (flow threads 4, both side by side with CI and the imgfilt benches,
load averages of 2 to 18 on 15 cores). Each build took about 1 h 52 min (`flow.time`: 1:52:49 for the first
start, 1:52:08 for the drop), and `blocks/frozen.toml` lists them:

| start | inputs SHA-256 | start SHA-256 |
|---|---|---|
| first start (full) | `48f96298...` | `58129ea0...` |
| drop | `d5339e1b...` | `78a7904a...` |

The tool's run configurations, sign-off entries and dont_touch lists are those of 6aac7ab, whose RTL and flow files
are those of 1a3eca5. hdrparse's RTL did not change, so its start and its runs in `runs/mended-starts.md` stand.

## The starts

Sign-off's timing group on each start (`make judge-start-timing`, per-view figures from `scripts/view_figures.py`):

| figure (slow corner) | first start | drop |
|---|---|---|
| func WNS, TNS, endpoints | -0.516 ns, -23.09 ns, 126 | -0.957 ns, -6.67 ns, 49 |
| div WNS, TNS, endpoints | -0.411 ns, -1.03 ns, 8 | -0.957 ns, -4.41 ns, 29 |
| hold misses, slow and fast | 50 and 90 | 48 and 54 |
| slew and load misses (slow) | 80 and 15 | 80 and 16 |
| WNS against the period | 9.6% of 5.4 ns | 16.5% of 5.8 ns |
| sign-off's clocks check | pass | pass |

The first start is inside the WNS band of 5 to 10% and passes sign-off's clocks check, which its predecessor
failed on one register's clock pin. Its worst path runs from `out_ready[3]` to port 3's egress counters.

The drop is outside the band. Its worst paths are the core counter read's crossing from the register domain's
held index to the core's data register (`u_regs.core_read_index[5]` to `u_core_counters.data[13]`, bounded at
6.4 ns by the crossing's `set_max_delay`), which arrives at 7.14 ns through long buffered wires across the die:

    Startpoint: u_regs.core_read_index[5]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_reg)
    Endpoint: u_core_counters.data[13]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_in)
         4  374.4117    0.9695    0.6406    3.0207 v place19619/X (sg13g2_buf_2)
         1   39.3887    0.8580    1.2961    4.3168 ^ _51365_/Y (sg13g2_nor3_1)
                                       -0.9566   slack (VIOLATED)

The mends do not touch that mux or its select. On the drop's start before them the same path had +0.12 ns and
the worst path was the CRC path behind port 3's FIFO read pointer (-0.330 ns), so the loss is put down to the
flow's placement of the changed netlist, which was not shown. The period was not derived again.

Both starts have hold misses at the descriptor SRAMs' address pins (worst -0.326 ns on the drop, from
`u_port[1].u_core.head[35]`), as the first start before them had.

## The tool on the new starts

`make eco` ran in each clone as soon as its start's timing had been judged, the two side by side (load averages
of 3 to 18). The tool's report and sign-off's timing group on each result:

| figure (slow corner) | first start | drop |
|---|---|---|
| func WNS, TNS | -0.516/-23.09 to -0.287/-6.23 ns (73.0%) | -0.957/-6.67 to -0.029/-0.032 ns (99.5%) |
| div WNS, TNS | -0.411/-1.03 ns to +0.012 ns, none | -0.957/-4.41 to -0.029/-0.029 ns (99.3%) |
| slew, load, hold (slow) | 80, 15, 50 to 0, 7, 0 | 80, 16, 48 to 0, 1, 0 |
| hold (fast) | 90 to 0 | 54 to 0 |
| cells added, resized, removed | 251, 107, 53 | 209, 95, 16 |
| cell area (tool's count) | +0.54% | +0.51% |
| run time | 3,948 s | 2,427 s |
| rounds kept | 2 | 2 |

    isonzo: done in 3948 s: 78 violations left; report in .../pktbuf/full/eco/report.txt
    isonzo: done in 2427 s: 7 violations left; report in .../pktbuf/drop/eco/report.txt

Every load miss left is an SRAM read output (`A_DOUT`) whose fix was refused for setup, on the drop as
`fix rejected: setup: func_slow WNS -0.026 to -0.188; setup: div_slow WNS -0.026 to -0.188` and on the first start
as `setup: div_slow WNS -0.004 to -0.016` up to `0.000 to -0.237`. On the first start's func view, 57 of the 58
endpoints left carry `setup repair planned moves on its worst path in round 1; no further move passed acceptance`
and one was not reached within round 1's 800 trials.

The drop's worst paths at the start, the counter read's crossing, were mended by the setup step although the
critical-tree planner refused the three index trees for want of room (`no_room no free site near (734.8, 557.4)`).
The first start's round 1 took 3,090 s, 1,873 s of it in setup repair, beside the drop's run, so the hour was
missed there; it was not run again alone.

Sign-off's timing group passes each result as a result except for its capacitance items, the load misses above,
in every corner (the first start's typical corner has 5). Both results and both starts pass the clocks check.
`make bars` with sign-off's cell areas on the drop:

    area: 727251.4 um2 to 730941.9 um2 (+0.51%)
    missed: func_slow: max_capacitance 1 (start 16)
    FAIL: 8 bars missed or not judged

The eight are the one load miss in four views and in sign-off's four capacitance items. The drop's result passes
sign-off's layout group (placement, macros, grid, routing, antenna, power 102.95 mW, ir) and its logic group
(equiv, frozen), the start its layout group, and `scripts/dont_touch_check.py` passes the drop's result with 128
cells and 69 nets listed and 4 and 4 derived.

## The rest of sign-off, and the replays

The drop's result passes sign-off's structure group and its drc (the kit's main deck and its extra rules, 0
markers in every marker file, 2,409 s with `CORES=4`). `make replay-check` replayed the drop's change list on a
clean copy of its start in 2,090 s (round 2 routed in 1,157 s with 0 markers), and `isonzo.compare` printed
`run and replay agree`.

The first start's result passes sign-off's layout group (placement, macros, grid, routing, antenna, power
102.80 mW, ir) and its logic group (equiv, frozen), and its start the layout group. Sign-off's cell area grows
from 704,270 to 708,077 um2 (+0.54%). `scripts/dont_touch_check.py` passes the result with 128 cells and 69 nets
listed and 2 and 2 derived.
Its result and its start pass sign-off's structure group, as do the drop's start and result. `make replay-check`
replayed the first start's change list in 2,304 s (round 1 routed in 1,333 s with 1 marker, round 2 in 858 s with
0), and `isonzo.compare` printed `run and replay agree`.

Sign-off's drc finds 0 markers on the first start (2,932 s) and on its result (2,876 s), and on the drop's start
(3,459 s, `CORES=3` beside the drop's replay); each group passes.

## Not run or not ended

The no-edit reruns of both starts (`make rerun`, `OR_SEED` = 2) were started after the replays. The first start's
ended with a `6_final.odb` byte for byte the start's (`58129ea0...`, wire length 1,831,647 um and 279,386 vias in
both detailed routes), so its DRC noise is zero, but sign-off's drc of the rerun had not ended when these records
were written. The drop's rerun was still in its detailed route's later passes, so its noise is not measured. With
0 markers on each start and result the bar holds for any noise. Neither start was built a
second time to compare bytes, and the first start's tool run was not made again with the machine to itself.
