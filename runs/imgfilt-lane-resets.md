# imgfilt: a lane enabled after a pixel reset, and a lane disable cut by a register reset

Two cases broke the imgfilt specification's rules on the reset of one domain, both in the lane handshakes. Each
got a testbench run first, which failed on the RTL before the mend, and then the mend.

**Row mask of a lane enabled after a pixel reset.** The words after a pixel reset run as a frame whose line 0 is
the first of them, and no frame is open until the next `in_sof`, so a `LANE_ENABLE` change takes effect among
them at once. Each lane counted lines only from its own words, on its gated clock, so a lane that became active
there started its count at its own first word and blanked rows that exist. With the default set it gave
`TONE[l][0]` where `TONE[l][p(x-2, y-2)]` was due, on the line where it became active and the next. The mask is
now one register set beside the window stage, on the free `clk_px`, updated by every word taken whatever its
lanes, and fed to every lane's masked window copy, as the window itself is. The full configuration has 5 mask
flops instead of 20.

**Disable cut by a register reset.** After its reset the register domain raised a new disable request as soon as
its synchronized acknowledge read 0. A request cut short by the reset could still be acknowledged, and that late
acknowledge opened the table to the new request. Where `clk_px` saw the request low between the two requests it
dropped the acknowledge again, so the next table write was refused, and a lane could become active while `STATUS`
showed its table open. The commit's check handshake after a register reset now covers the disables too: no
disable request rises until the check and its answer have gone round, and the `clk_px` side answers only on an
edge at which it sees the commit and every disable request low. The pair is renamed `reset_check` and
`requests_idle`. No flop is added. A `LANE_ENABLE` write during the check is accepted, and the lanes that it
clears are disabled once the check has gone round.

## Runs

| run | clocks (ns) | what it drives |
|---|---|---|
| `reset_px_enable` | clk_px 6.4, clk_reg 12.8 | lane l disabled, a frame of 12 lines of 6 to 11 words (pixels 1 to 255) cut by a pixel reset in its third line, the rest from the start of its fourth line without `in_sof` at about one word in four cycles, every lane enabled after two of those lines; 8 frames a lane |
| `reset_reg_disable` | clk_px 6.4, clk_reg 2.0 | every lane active and no frame open, lane l disabled, a register reset of 0.4 ns at 240 times spread evenly over the six clk_px cycles after the write's `reg_ack`, the write offered again at the release, `STATUS` read until bit 4+l is set, 12 table writes with 4 readbacks, `STATUS` once settled, the lane enabled, one refused write, one frame |
| `reset_reg_disable_slow` | clk_px 12.8, clk_reg 2.0 | as `reset_reg_disable` |

The reference model gives every word taken while no frame is open after a pixel reset the lanes in effect when it
is taken. A word taken less than one clk_reg cycle and three clk_px cycles after a `LANE_ENABLE` write's `reg_ack`
may have either set (the specification's figure for a frame's first word), but a lane that has switched may not
switch back.

## Before and after the mends

Each run stops at its first failing line.

| run | configuration | before | after |
|---|---|---|---|
| `reset_px_enable` | full | `frame 3 line 2 word 4 lane 0: out_data 4bba, expected 32fe` | pass, 0.2 s |
| `reset_px_enable` | reduced | `frame 3 line 2 word 5 lane 0: out_data 4bba, expected 0000 or, switched, 3fd0` | pass, 0.0 s |
| `reset_reg_disable` | full | `table open after a register reset 9.12 ns after reg_ack: register write of 400: reg_err 1, expected 0` | pass, 0.7 s |
| `reset_reg_disable` | reduced | `... 10.24 ns after reg_ack: register write of 100: reg_err 1, expected 0` | pass, 0.4 s |
| `reset_reg_disable_slow` | full | `... 23.68 ns after reg_ack: register write of 23c: reg_err 1, expected 0` | pass, 1.4 s |
| `reset_reg_disable_slow` | reduced | `... 23.04 ns after reg_ack: register write of 157: reg_err 1, expected 0` | pass, 0.7 s |

`4bba` is entry 0 of lane 0's table. Before the mends the same runs failed with seeds 12 to 14 and 20 to 29 in every
configuration, and with the refusals counted instead of failed (a copy of the testbench, not kept) 41 to 50 of the
240 reset times gave a refused write. After the mends all fourteen runs pass in both configurations
(`make tb BLOCK=imgfilt CONFIG=full` and `CONFIG=reduced` at the merge of both branches), and the three new runs
pass with seeds 20 to 29 in both, 60 runs in all.

Directed benches outside the testbench, written with the mends, gave the same picture: the first case failed for
100 of 100 seeds over the four lanes before and none after, and the second failed at 63 to 79 of 384 reset times
(clk_px 6.4 ns), 129 to 140 of 769 (12.8 ns) and 27 of 1,201 (clk_px 20 ns, clk_reg 12.8 ns) before and at none
after.

## Power-on reset in the testbench

`frames` with seed 14 failed in the reduced configuration before any of this (`frame 2 line 1 word 1 lane 0:
out_data e935, expected 3117`). Verilator starts every flop at a random value, and when the pixel reset
synchronizer started low its output never fell, so the flops on the lane's gated clock, closed during the reset,
got no reset edge. The testbench now releases the pixel reset for two edges at power-on and asserts it again. A
four-state simulator takes the first fall from X for an edge, and silicon resets on the level, so we take this
for a fault of the testbench alone; no four-state run was made.

## Crossings

On the reduced configuration's flow netlist (synthesis and floorplan only), with the handshake entry naming the
new pair:

    PASS  crossings    8 of 8 items passed, 13 s
            pass synchroniser/u_regs.commit_request: 6 crossings

The full configuration's synthesized netlist passes too (8 of 8 items, 936 crossings). With `u_regs.reset_check`
and `u_px_control.requests_idle` left out of the entry, the reduced netlist fails:

    fail unlisted/func: 2 crossings with no [[crossing]] entry: u_px_control.requests_idle (clk_px) to
      u_regs.u_idle_sync.stage (clk_reg), u_regs.reset_check (clk_reg) to u_px_control.u_check_sync.stage (clk_px)

## Not checked

No layout of either configuration was built, so the shared mask's fanout into four lanes' window copies has not
been timed after placement. On the full configuration's synthesized netlist (slow corner, ideal clocks, no wires)
the worst path from the mask, `s2_rows[1]` (fanout 57) to a window copy register of lane 2, arrives at 2.20 ns
against 6.10 ns required at 6.4 ns. `reset_px_enable` only enables a lane among the words after a pixel reset; a
lane disabled there has no run. `reset_reg_disable` sweeps one reset width (0.4 ns) with no frame open, and
zero-delay simulation decides at exact edges whether `clk_px` samples the short low request, with no metastable
sample modelled. A register reset whose check is still going round when `clk_px` is reset holds every new disable
until `clk_px` is out of reset, which the reset runs reach only by chance.
