# Reset handshakes, a stalled core reset and asynchronous levels: benches before and after the mends

Six cases broke the rules of the block specifications on the reset of one domain. For each, a test went into the
block's own testbench first and was run on the RTL before the mend, then on the mended RTL. pktbuf's tests are in
both of its benches (`blocks/pktbuf/tb` and the first start's copy in `blocks/pktbuf/frozen/full/tb`).

## Before the mends

| block | run or monitor | configurations | first failing line |
|---|---|---|---|
| pktbuf | `core_reset_stall`, receiver holds payload word 4 | reduced, full, drop, first start | `word 1 after the hold is data 000f0120 sop 0 eop 0 err 0, expected data 00000000 sop 0 eop 1 err 1` (the new packet's header) |
| pktbuf | `core_reset_stall`, receiver holds the last payload word | reduced | `word 1 after the hold is data cca9ada5 sop 0 eop 1 err 0, expected ... err 1` (the old packet's CRC word) |
| pktbuf | `read_abandon` (mode 2, clk_reg 12.8 ns) | reduced, full, drop | 28, 24 and 20 of 60 second reads wrong, e.g. `TX_BYTES[0] after TX_PACKETS[0] read 00000002, expected 00000080` |
| pktbuf | `read_abandon_slow` (clk_eg 32 ns, clk_reg 3.2 ns) | reduced, full, drop | 14, 14 and 4 of about 55 egress-side reads wrong; 25 to 39 of about 59 core-side reads with the short reset |
| pktbuf | handshake monitor, a copy after a short register reset | all | `u_egress_config.u_handshake_check: request raised while the acknowledge of the previous one is high` |
| pktbuf | level monitor | all | `u_regs.u_core_alive_check.core_alive went 0 between edges of its reader's clock` (registers, reset_core, core_reset_stall), `egress_alive` (reset_egress, mode2_resets, egress_resets) |
| hdrparse | level monitor | reduced, full | `u_fifo.full changed at 9330.900 ns between rising edges of its reader's clock, reader out of reset` (reset_out, reset_alone, mode2_reset_alone), `u_output.fifo_empty changed at 10750.200 ns` (mode2_resets) |
| imgfilt | `reset_px_resume` | full | `frame 3 line 1 word 0 lane 2: out_data b8fa, expected f0b1` |
| imgfilt | `reset_px_first` | full, reduced | `frame 2 line 0 word 0 lane 0: out_data 0000, expected 9fe7` |
| imgfilt | `reset_reg_coef` (clk_px 20 ns, clk_reg 12.8 ns) | full | `frame 6 line 0 word 0 lane 0: out_data fd06, expected c298` |
| imgfilt | `reset_reg_gain` (clk_px 6.4 ns, clk_reg 2.0 ns) | full | `frame 4 line 0 word 0 lane 0: out_data 6e84, expected f674` |

The level monitors stop a run at its first violation, so each pktbuf run recorded the status bits, whose events
come first; the `flush_n` violations of the same runs were not reached. With the monitors left out, pktbuf's
`egress_resets` passed on the old RTL: the lost slot needs the flops of one decision to see the flush on different
edges, which zero-delay simulation does not give. hdrparse's `reset_rx` passed on the old RTL only because the
FIFO was empty at each of its receive resets.

## The mends

| block | cause | mend |
|---|---|---|
| pktbuf | the error word of a core reset was loaded only while `flush_n` was low and the output register free | a `cut` flop keeps the cut until the error word is loaded, and no FIFO word is framed meanwhile |
| pktbuf | after a register reset the request rose at once, while a target could still hold the abandoned request or its acknowledge | each target's request synchronizer and acknowledge reset high, from a reset of its own domain or of the register domain, and the register block starts a read or a copy only while the target's synchronized acknowledge is low |
| pktbuf | FIFO flushes and status bits cleared at once into logic that keeps running | each flush goes through a capture flop cleared by either reset and two flops on the reader's clock; the status bits are two-flop synchronizers on clk_reg |
| hdrparse | the FIFO's `full`, `empty` and head entry were cleared by the AND of both resets | each side is reset by its own domain and empties itself on its own clock when it sees the other side's flush request, returned as an acknowledge; STATUS bit 0 takes two more flops |
| imgfilt | a word with `in_sol` after a pixel reset shifted a row into the mask | a `started` flop, set by a lane's first word, is what a line start shifts in |
| imgfilt | the disable acknowledge rose from the synchronizer's reset value | no acknowledge until the synchronizers hold the real requests, from the fourth clk_px edge |
| imgfilt | a register reset took a low commit acknowledge as proof that no take was under way | a check handshake after the register reset: the commit reads as pending, and the shadow set refuses writes, until clk_px has answered it with the request seen low |

## After the mends

Every run passes in every configuration: pktbuf 12 of 12 in reduced, full, drop and the first start's copy,
hdrparse 9 of 9 in reduced and full, imgfilt 11 of 11 in full and reduced. imgfilt's older runs had allowed a frame
in the first cycles after a pixel reset to come out as zeros, and now check it exactly.

On the first start's copy, pktbuf's handshake monitor first failed `egress_resets` on the mended RTL: a copy was
raised 0.44 ns after the egress domain's release, 21.9 ns after its reset, before the register domain's
synchronizer could show the target's reset acknowledge. The reset value answers such a request (a read returns 0,
a copy leaves the defaults until the next one), which the specification allows, so the monitor now lets through a
request raised in the two clk_reg cycles after a reset of the target's own domain, and still fails the copy after
a register reset on the old RTL.

Sign-off's crossings check, with the reset entries narrowed to the synchronizers and capture flops that the raw
resets clear, passes 10 of 10 items on the mended first start's synthesized netlist, and fails the old reduced
start's with 10 unlisted crossings from `rst_in_n` and `rst_eg_n` to the old FIFO reset synchronizers, and entries
that match nothing. hdrparse's narrowed entries pass 9 of 9 on both configurations' flow netlists. imgfilt's commit check handshake is listed with the other
handshakes; on the reduced configuration's flow netlist (synthesis and floorplan only, no imgfilt layout was
built) the crossings check passes 8 of 8 items, and fails with `u_px_control.commit_idle` and `u_regs.commit_check`
unlisted when the entry leaves them out.

Not checked: a metastable flush flop that resolves one edge late can let pktbuf's other FIFO side use a pointer
that has just jumped, which no simulation here shows, and nothing states a least reset width for pktbuf, where a
core reset much shorter than an egress cycle may not have flushed the egress side before the next packet arrives.
