# imgfilt: a lane enabled after a pixel reset, and a lane disable cut by a register reset

Two more cases broke the specification's rules on the reset of one domain, both in the lane handshakes.

**Row mask of a lane enabled after a pixel reset.** The words after a pixel reset run as a frame whose line 0 is
the first of them, and no frame is open until the next `in_sof`, so a `LANE_ENABLE` change takes effect among
them at once. Each lane counted lines only from its own words, on its gated clock, so a lane that became active
there started its count at its own first word and blanked rows that exist. With the default set it gave
`TONE[l][0]` where `TONE[l][p(x-2, y-2)]` was due, on the line where it became active and the next. The mask is
now one register set beside the window stage, on the free `clk_px`, updated by every word taken whatever its lanes,
and fed to every lane's masked window copy. The full configuration has 5 mask flops instead of 20.

**Disable cut by a register reset.** After its reset the register domain raised a new disable request as soon as
its synchronized acknowledge read 0. A request cut short by the reset could still be acknowledged, and that late
acknowledge opened the table to the new request. Where `clk_px` saw the request low between the two requests it
dropped the acknowledge again, so the next table write was refused, and a lane could become active while `STATUS`
showed its table open. The commit's check handshake after a register reset now covers the disables too: no
disable request rises until the check and its answer have gone round, and the `clk_px` side answers only on an
edge at which it sees the commit and every disable request low. The pair is renamed `reset_check` and
`requests_idle`. No flop is added.

## Directed runs before and after

The runs below are directed benches written for these two cases. They are not part of the testbench, and their
clocks and reset times follow the cases. Case 1 offers a 12-line frame of 6 to 11 words (pixels 1 to 255) with one
lane disabled, pulses `rst_px_n` in its third line, offers the rest from the next line start without `in_sof`, one
word in about four cycles, and sets every enable after two of those lines. Case 2 disables one lane with no frame
open, pulses `rst_reg_n` low for 0.4 ns at times 0.1 ns apart over the six `clk_px` cycles after that write's
`reg_ack`, repeats the write from the first cycle after the release, polls `STATUS` until the table shows open,
and writes the table six times.

| case | configuration | before | after |
|---|---|---|---|
| 1, 25 seeds a lane | full, each of the 4 lanes | 100 of 100 fail | 100 pass |
| 1, 25 seeds | reduced | 25 of 25 fail | 25 pass |
| 2, `clk_px` 6.4 ns, `clk_reg` 2.0 ns | full, each of the 4 lanes | 63 to 79 of 384 reset times fail | 0 fail |
| 2, `clk_px` 12.8 ns, `clk_reg` 2.0 ns | full, each of the 4 lanes | 129 to 140 of 769 fail | 0 fail |
| 2, both periods | reduced | 69 of 384, 130 of 769 fail | 0 fail |
| 2, `clk_px` 20 ns, `clk_reg` 12.8 ns | full, lane 1 | 27 of 1,201 fail | 0 fail |

Without the register reset, case 2 passes on both versions. The first failing lines before the mends were:

    line 5 word 2 lane 0: out_data 1007, expected 1132
    offset 9.80 ns after reg_ack: table write 0 refused with reg_err after STATUS showed bit 4

Line 5 of the frame is line 2 of the words after the reset, and `1007` is `TONE[0][0]`. Case 2 at 6.4 ns also
found lane 1 active at `clk_px` edges while `STATUS` bit 5 was set. The eleven testbench runs pass at full and
reduced size after each mend, and `lanes`, `reset_px`, `reset_reg`, `clocks`, `reset_px_resume`, `reset_px_first`,
`reset_reg_coef` and `reset_reg_gain` also pass with seeds 21 to 23 or 31 to 34.

## Crossings

On the reduced configuration's flow netlist (synthesis and floorplan only, no imgfilt layout is built), with the
handshake entry naming the new pair:

    PASS  crossings    8 of 8 items passed, 13 s
            pass synchroniser/u_regs.commit_request: 6 crossings

The full configuration's synthesized netlist passes too (8 of 8 items, 936 crossings, the handshake entry 12). With
`u_regs.reset_check` and `u_px_control.requests_idle` left out of the entry, the reduced netlist fails:

    fail unlisted/func: 2 crossings with no [[crossing]] entry: u_px_control.requests_idle (clk_px) to
      u_regs.u_idle_sync.stage (clk_reg), u_regs.reset_check (clk_reg) to u_px_control.u_check_sync.stage (clk_px)

## Not checked

No layout of either configuration was built, so the shared mask's fanout into four lanes' window copies has not
been timed after placement. On the full configuration's synthesized netlist (slow corner, ideal clocks, no wires)
the worst path from the mask, `s2_rows[1]` (fanout 57) to a window copy register of lane 2, arrives at 2.20 ns
against 6.10 ns required at 6.4 ns. A register reset whose check is still going round when `clk_px` is reset holds every
new disable until `clk_px` is out of reset, which the testbench's reset runs reach only by chance.
