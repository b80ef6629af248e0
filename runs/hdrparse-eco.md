# hdrparse full: the tool's first run (run A)

Run A is the first run of the tool on the header parser, and it came before any tool change made while working on
this block. The tool was the one at commit cf3772e (release 1.0's candidate), given only a run configuration,
`blocks/hdrparse/eco_full.toml` (commit 62e41ba). The start is the frozen full start of runs/hdrparse-baseline.md
(inputs `4df49997...`). The run was made with `make eco BLOCK=hdrparse CONFIG=full ECO=eco-a` and judged with
`make -j2 judge-eco replay-check BLOCK=hdrparse CONFIG=full ECO=eco-a CORES=9` and `make bars`. The machine was
shared with the pktbuf release run and a CI run, at a load average of 10 to 39 on 15 cores.

## The run configuration

The configuration is pktbuf's with the paths, the Liberty (no SRAM), the modes' SDCs and the routing layers of
hdrparse's flow (Metal2 to Metal5, with `blocks/hdrparse/flow/fastroute.tcl`'s adjustments). Its dont_touch list
comes from the specification's crossings and clocks: the reset synchronisers of each domain and of the divider, the
receive-reset status synchroniser, the metadata FIFO's Gray pointer synchronisers, and the output clock divider,
its phase flop and the clock mux. The hold band is pktbuf's 0.06 ns.

`isonzo plan` on the start (1,144 s) measured the start's own routes at up to 1.02 of the global router's capacity
(14 vertical gcells above 0.90, none horizontal above 0.86) with no router marker. As on pktbuf, the room limit is
therefore 1.0, so that a new wire is refused only past the router's capacity. This was read from the start before
the run, not from a failed run.

## Result

Two rounds in 942 s, reproducible. Round 1 kept 65 fixes and routed them in 404 s with 0 markers. Round 2 found
only setup misses, and no move passed acceptance, so it kept nothing and round 1 was returned.

Figures from fresh sessions on sign-off's SPEF (`scripts/view_figures.py`), start against result:

| view | figure | start | run A |
|---|---|---|---|
| func_slow, div_slow | slew / capacitance misses | 9 / 0 | 0 / 0 |
| func_fast, div_fast | slew / capacitance misses | 0 / 0 | 0 / 0 |
| every view | hold misses | 0 | 0 |
| func_slow | setup WNS / TNS (ns) | -0.437 / -3.07 | -0.170 / -0.789 (74.3% cut) |
| div_slow | setup WNS / TNS (ns) | -0.066 / -0.527 | -0.005 / -0.005 (99.1% cut) |
| all | cell area, sign-off (um2) | 694,848 | 695,100 (+0.04%) |

13 cells were added (1 electrical, 12 setup), 16 resized and 7 removed. `scripts/check_bars.py` gives `PASS: 0 bars
missed or not judged`.

Sign-off judged the result in fresh processes, each group in its own folder. Every group passes as a result:
timing (its slack check fails on the two setup items only; electrical passes all 19 items), layout (placement,
grid, routing, antenna; hdrparse has no macro), structure, drc (0 markers in 2,771 s on 3 cores of the loaded
machine, against 0 on the start and on the no-edit rerun), equiv and frozen. Sign-off's lines:

    fail setup/func/slow_1p08V_125C: -0.17039 ns (at least 0), u_fifo.read_bin[1]$_DFFE_PN0P_/Q to u_output.out_class[4]$_DFFE_PP_/D; 9 of 5680 endpoints miss, by 0.7894 ns in all
    fail setup/div/slow_1p08V_125C: -0.004639 ns (at least 0), in_valid to u_capture.length[1]$_DFFE_PN0P_/D; 1 of 5680 endpoints miss, by 0.004639 ns in all
    hold/func/fast_1p32V_m40C pass 0.04312 ns (at least 0), reg_wdata[14] to u_regs.rule_value[142]$_DFFE_PN0P_/D
    hold/func/typ_1p20V_25C pass 0.10796 ns (at least 0)

The start's worst fast hold slack was already +42 ps, inside the tool's 60 ps band but above zero, so the tool had
no hold miss to repair and added no delay cell.

### Time per round

| step | round 1 (s) |
|---|---|
| timing the start | 31 |
| prepare (wire map, views) | 17 |
| electrical | 21 |
| hold | 0 |
| setup (800 trials) | 393 |
| reroute (0 markers) | 404 |
| extraction and timing | 45 |

### What the report leaves

The report gives a reason for each of the 10 setup misses left, all `not_converged` (setup repair planned moves on
the worst path in round 1, and no further move passed acceptance). Eight are the match table's class outputs
`u_output.out_class[0..7]`, on paths from the FIFO's read count through the table lookup, and the ninth is
`u_capture.length[1]`, 5 ps short in both modes.

### Buffer trees

The plan reads 78 trees of 64 leaves or more, from `out_rst_n` (1,746 leaves, 293 stock cells) down. One carries a
violation: `_16551_` (265 leaves, worst slew 1.015 ns against 1.0). The whole rebuild planned for it took 32 cells
and 39 rerouted nets, and the local fix (a `sg13g2_buf_2` that takes eight of the net's loads) rerouted 2 nets, so
the local fix was kept. In 41 of the 78 trees every leaf is critical, dont_touch or a port, so no rebuild could be
planned for them; none of those carries a violation.

### Hold conflicts and dont_touch

`scripts/hold_conflicts.py` finds no conflict of any kind in either mode, since no hold repair was needed.
`scripts/dont_touch_check.py blocks/hdrparse/eco_full.toml` (the list at the later commit, which names the
clock-select port and derives its input buffer) passes on the result: 28 cells and 19 nets listed, 1 cell and 1
net derived, no difference.

### Replay

The replay on a clean copy of the start took 981 s for its one round, and `isonzo.compare` reports that run and
replay agree.

## Release 2.0

Release 2.0's run (`runs/release-2.md`) ran the tool at 7512f89 on the same start, rebuilt there with the same
inputs hash and the same per-view figures. Two rounds in 2,156 s on a loaded machine: round 1 kept 65 fixes and
routed them in 1,059 s with 0 markers, and round 2 kept nothing. The result's figures equal run A's in every view
(func -3.07 to -0.789 ns, WNS -0.437 to -0.170 ns; div -0.527 to -0.005 ns; slew 9 to 0; area +0.04%), and so do
its cell counts (13 added, 16 resized, 7 removed). Every sign-off group passes as a result (timing, layout with
power and ir, structure, equiv 5 of 5, frozen 3 of 3, drc 0 markers in 2,482 s), `make bars` passes, the replay
agrees (1,253 s), `scripts/hold_conflicts.py` finds nothing and `scripts/dont_touch_check.py` passes (28 cells and
19 nets listed, 1 and 1 derived).

    setup/func/slow_1p08V_125C -0.17039 ns (at least 0), u_fifo.read_bin[1]$_DFFE_PN0P_/Q to u_output.out_class[4]$_DFFE_PP_/D; 9 of 5680 endpoints miss, by 0.7894 ns in all
    setup/div/slow_1p08V_125C -0.004639 ns (at least 0), in_valid to u_capture.length[1]$_DFFE_PN0P_/D; 1 of 5680 endpoints miss, by 0.004639 ns in all

The release's uninterrupted `make results BLOCK=hdrparse CONFIG=full` at 2f43c57, whose tool is that of 7512f89,
rebuilt the same start byte for byte and gave a change list byte-identical to the one above, in 1,410 s beside the
drop's steps. Its sign-off groups pass as a result again (drc 0 markers in 1,824 s), the replay agrees (1,044 s),
`make bars` passes and the per-view figures are the same file.

## What was not checked

The typical corner is not one of the tool's views (sign-off's typical items pass). Density is not in sign-off's DRC.
The run time was taken on a loaded machine. No tree rebuild was kept, since the one violating tree was cheaper to
fix locally.
