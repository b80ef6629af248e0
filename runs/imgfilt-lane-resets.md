# imgfilt: a lane enabled after a pixel reset, and a lane disable cut by a register reset

Two reset cases of the imgfilt specification had no run in the testbench. Both now have one, and both fail on the
RTL as it stands. Nothing under `blocks/imgfilt/rtl` was changed here.

The first case follows a pixel reset. The words offered after it without `in_sof` are processed as if a frame had
started, and no frame is open for the lane enables (specification, Reset of one domain, and Lanes and tone tables),
so a lane enabled among those words becomes active at once. Only the rows above line 0 of those words may be
masked (Pipeline). Each lane counts lines on its own gated clock from its own words, so a lane that becomes active
there counts from its first word and masks two lines of rows that exist. With the default set it gives
`TONE[l][0]` on the line where it turns on and on the next, where `TONE[l][p(x-2, y-2)]` is due.

The second case follows a lane disable that a register reset cuts short. Once `STATUS` shows a table open, every
access to it must be accepted until the lane is enabled again (Lanes and tone tables). After the reset the register
domain raises the repeated disable as soon as its synchronized acknowledge reads 0, while the clk_px side can still
acknowledge the request that the reset cut. That late acknowledge opens the table, and when clk_px then sees the
request low between the two requests it drops the acknowledge and the table closes again under the bus.

## Runs

| run | clocks (ns) | what it drives |
|---|---|---|
| `reset_px_enable` | clk_px 6.4, clk_reg 12.8 | lane l disabled, a frame of 12 lines of 6 to 11 words (pixels 1 to 255) cut by a pixel reset in its third line, the rest from the start of its fourth line without `in_sof` at about one word in four cycles, every lane enabled after two of those lines; 8 frames a lane |
| `reset_reg_disable` | clk_px 6.4, clk_reg 2.0 | every lane active and no frame open, lane l disabled, a register reset of 0.4 ns at 240 times spread evenly over the six clk_px cycles after the write's `reg_ack`, the write offered again at the release, `STATUS` read until bit 4+l is set, 12 table writes with 4 readbacks, `STATUS` once settled, the lane enabled, one refused write, one frame |
| `reset_reg_disable_slow` | clk_px 12.8, clk_reg 2.0 | as `reset_reg_disable` |

A reset that falls before the bus master has seen the first write's `reg_ack` leaves the write held, and it is
served after the release, which is the same write offered again. clk_reg's phase moves by a random part of its
period before each of the 240 writes.

The reference model now gives every word taken while no frame is open after a pixel reset the lanes in effect when
it is taken. A word taken less than one clk_reg cycle and three clk_px cycles after a `LANE_ENABLE` write's
`reg_ack` may have either set (the specification's figure for a frame's first word), but a lane that has switched
may not switch back.

## Before the mends

Each run stops at its first failing line. Times are the run's wall time on the shared machine.

| run | configuration | first failing line | time |
|---|---|---|---|
| `reset_px_enable` | full | `frame 3 line 2 word 4 lane 0: out_data 4bba, expected 32fe` | 0.0 s |
| `reset_px_enable` | reduced | `frame 3 line 2 word 5 lane 0: out_data 4bba, expected 0000 or, switched, 3fd0` | 0.0 s |
| `reset_reg_disable` | full | `table open after a register reset 9.12 ns after reg_ack: register write of 400: reg_err 1, expected 0` | 0.2 s |
| `reset_reg_disable` | reduced | `table open after a register reset 10.24 ns after reg_ack: register write of 100: reg_err 1, expected 0` | 0.1 s |
| `reset_reg_disable_slow` | full | `table open after a register reset 23.68 ns after reg_ack: register write of 23c: reg_err 1, expected 0` | 0.4 s |
| `reset_reg_disable_slow` | reduced | `table open after a register reset 23.04 ns after reg_ack: register write of 157: reg_err 1, expected 0` | 0.2 s |

In both `reset_px_enable` lines, `4bba` is entry 0 of lane 0's table. Frame 3 is the words that follow the pixel
reset in the first round, and their line 2 is the first line on which the lane can be on. The reduced line comes
from a word within the switching window, where 0 (still off) or `3fd0` (on) would pass. The same runs with seeds
12 to 14 and 20 to 29 failed the same way in every configuration.

With the refusal counted rather than failed, in a copy of the testbench that was not kept, 50 of the 240 reset times
gave a refused write at clk_px 6.4 ns in full (8.8 to 21.6 ns after `reg_ack`), 43 in reduced, and 41 and 44 at
clk_px 12.8 ns (23.7 to 41.6 ns). The rest of each run then passed, so the miss is the refusal alone.

Two trial changes to a copy of the RTL, not kept, made all 14 runs pass in both configurations: the row count
moved to the free clock and counting every word, and the commit check answered only with every disable request
and acknowledge low on the clk_px side, with no disable request raised while the check is out. There
`reset_px_enable` took 0.2 s (full) and 0.0 s (reduced), `reset_reg_disable` 0.7 and 0.4 s, and
`reset_reg_disable_slow` 1.2 and 0.7 s, and the seeds above passed as well. The other eleven runs still pass on the RTL as it stands, in both
configurations.

## Power-on reset in the testbench

`frames` with seed 14 failed in the reduced configuration before any of this (`frame 2 line 1 word 1 lane 0:
out_data e935, expected 3117`). Verilator starts every flop at a random value, and when the pixel reset
synchronizer started low its output never fell, so the flops on the lane's gated clock, closed during the reset,
got no reset edge. The lane then started with a random coefficient copy. The testbench now releases the pixel
reset for two edges at power-on and asserts it again, and the run passes. A four-state simulator takes the first
fall from X for an edge, and silicon resets on the level, so we take this for a fault of the testbench alone.

## Not checked

`reset_px_enable` only enables a lane among the words after a pixel reset. A lane disabled there, whose table
then opens while those words run, has no run. `reset_reg_disable` sweeps one reset width (0.4 ns) and lets
clk_reg run at a fixed period, with no frame open during the cut. The window of the second case rests on
whether a clk_px edge samples a request that is low for about 10 ns, which zero-delay simulation decides at exact
edges, and no metastable sample is modelled.
