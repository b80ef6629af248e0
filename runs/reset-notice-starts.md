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
keeps as built (dont_touch). The flow placed the buffer beside its flop at the die's bottom edge, at (1029, 49) um,
and the mux at (425, 730) um. On the drop they lie about 580 um apart and miss no limit.

## The tool's runs

`make eco` (two rounds) ran in each clone, the first start's beside the drop's build and rerun, and the drop's
beside the first start's sign-off, replay and CI, at load averages of 7 to 33. The tool's own figures on sign-off's
views:

| figure (slow corner unless named) | first start | drop |
|---|---|---|
| func WNS, TNS | -0.328/-8.32 to -0.219/-3.24 ns (61.1%) | -0.468/-16.74 to -0.389/-5.63 ns (66.3%) |
| div WNS, TNS | -0.837/-20.28 to -0.611/-4.60 ns (77.3%) | -0.349/-2.49 to -0.046/-0.05 ns (98.0%) |
| slew, load, hold | 97, 11, 32 to 8, 4, 0 | 121, 13, 94 to 0, 0, 0 |
| load, hold (fast) | 4, 98 to 2, 2 | 5, 147 to 0, 2 |
| cells added, resized, removed | 283, 169, 22 | 316, 107, 72 |
| cell area (tool's count) | +0.82% | +0.61% |
| run time | 4,702 s | 5,822 s |
| rounds kept | 2 | 2 |

    isonzo: done in 4702 s: 116 violations left; report in .../pktbuf/full/eco/report.txt
    isonzo: done in 5822 s: 45 violations left; report in .../pktbuf/drop/eco/report.txt

The first start's slew misses left are of three kinds. The divided clock's buffer and the mux input behind it are
dont_touch in the run configuration (`u_eg_div_buf/X` 1.768 ns, `u_eg_clk_mux/A1` 1.797 ns). Two SRAM data inputs
were refused by the wire map (`crowded_channel: new wires of net18623 through gcell (1008.0, 684.0)-(1015.2,
691.2) V: 20.5 of 20.1 tracks, limit 1.00`). Four pins lie on two input-port nets behind hold cells that the tool
itself put in (`hold23520/X` 1.168 ns, `input3270/A` 1.172 ns, `the driver of net23519 cannot meet the bounds`),
so the hold step traded a hold miss for a slew miss there. Its load misses are SRAM read outputs whose fixes were
refused for setup (`fix rejected: setup: func_slow WNS -0.220 to -7.954`), and its two fast-corner hold misses are
SRAM `A_DIN[10]` inputs that the last round's estimates met (-0.032 and -0.001 ns at extraction).

On the drop, round 1's extraction showed 49 slow and 74 fast hold misses where its estimates had left 1 and 3;
round 2 repaired all but two fast ones, `u_port[0].u_core.u_data_bank[0].u_sram/A_DIN[4]` (-0.041 ns), whose
fixes round 1's routing step undid, and `A_DIN[2]` (-0.0001 ns). The drop's round 1 routed for 2,212 s at load
averages near 30, which with round 2's 1,242 s took the run well past the hour.

## Sign-off, replays and reruns

The first start's result passes sign-off's layout group (placement, macros, grid, routing, antenna, power
103.49 mW against 103.34 mW at the start, ir), its logic group (equiv, frozen) and its structure group, and its
start the layout and structure groups. Sign-off's cell area grows from 710,600 to 716,460 um2 (+0.82%).
`scripts/dont_touch_check.py` passes the result with 148 cells and 79 nets listed and 4 and 4 derived. Sign-off's
timing group on the result agrees with the tool's figures and fails, as a result, on the misses above:

    fault: slack: hold/func/fast_1p32V_m40C fail: -0.032493 ns (at least 0), u_ingress[1].u_port.write_data[10]$_DFFE_PN0P_/Q to u_port[3].u_core.u_data_bank[1].u_sram/A_DIN[10]; 2 of 5912 endpoints miss
    missed: sign-off: slew/func/slow_1p08V_125C fail: 8 pins over; worst u_eg_clk_mux/A1 1.797 ns (at most 1), u_eg_div_buf/X 1.768 ns (at most 1)
    area: 710600.7 um2 to 716461.2 um2 (+0.82%)
    FAIL: 16 bars missed or not judged

`make replay-check` replayed the first start's change list in 3,381 s (routes of 1,796 and 1,437 s, 0 markers),
and `isonzo.compare` printed `run and replay agree`. Sign-off's drc finds 0 markers on the first start (4,338 s),
its result (3,869 s) and its no-edit rerun (2,822 s).

Both no-edit reruns (`make rerun`, OR_SEED 2) ended with a `6_final.odb` byte for byte the start's (`16e26d68...`
and `0d72d15d...`), so the DRC noise of both starts is zero and the bar allows no new marker.

The drop's result passes sign-off's layout group (placement, macros, grid, routing, antenna, power 105.01 mW
against 104.94 mW at the start, ir), its logic group (equiv, frozen) and its structure group, and its start the
layout and structure groups. Sign-off's cell area grows from 736,581 to 741,095 um2 (+0.61%). `make bars` on the
drop:

    area: 736581.1 um2 to 741095.3 um2 (+0.61%)
    missed: func_fast: hold_count 2 (start 147)
    FAIL: 4 bars missed or not judged

The four are the two fast views' hold counts and sign-off's two fast hold items. Sign-off's drc finds 0 markers on
the drop's no-edit rerun (3,258 s), on its start (3,264 s) and on its result (2,864 s). `make replay-check`
replayed the drop's change list in 2,583 s (routes of 1,404 and 1,064 s, 0 markers), and `isonzo.compare` printed
`run and replay agree`.

Sign-off's timing group on the drop's result agrees with the tool's figures (func -0.389/-5.63 ns, div
-0.046/-0.049 ns, no slew or load miss in any corner, electrical passing) and fails, as a result, on the hold
misses above and one at the typical corner:

    fault: slack: hold/func/fast_1p32V_m40C fail: -0.040839 ns (at least 0), u_ingress[0].u_port.write_data[4]$_DFFE_PN0P_/Q to u_port[0].u_core.u_data_bank[0].u_sram/A_DIN[4]; 2 of 6181 endpoints miss
    fault: slack: hold/func/typ_1p20V_25C fail: -0.008721 ns (at least 0), ... A_DIN[4]; 1 of 6181 endpoints miss

`scripts/dont_touch_check.py` fails the drop's result:

    FAIL net eg_clock: rerouted (33 shapes at the start, 40 in the result, 7 gone, 14 new)
    FAIL net net24402: rerouted (4 shapes at the start, 6 in the result, 2 gone, 4 new)
    dont_touch check FAILED: 148 cells and 79 nets listed, 10 cells and 10 nets derived, 2 differences or empty patterns

`eg_clock` is the egress clock between the clock mux and the first tree buffer, and `net24402` a net of a
buffer chain that the configuration keeps with the listed objects. The routing sessions keep them in their
fixed list, but the detailed router rips up and relays routed nets in its repair passes, and the tool neither
keeps nor restores their wires (known issues). The cells themselves are unchanged.

## Not run or not ended

Neither start was rebuilt a second time to compare bytes, and neither tool run was repeated alone, so the run
times are those of a loaded machine.
