# pktbuf: a second reset at the end of a flush, and writes during a mode-2 egress reset

Two faults of the RTL before 5ee64b6 broke the pktbuf specification (sections Registers, Reset of one domain and
Clock-domain crossings). A run for each went into both benches, written from the specification, and a bound
monitor went in for the first. Both runs fail on the RTL of 4a2ccec and pass on 5ee64b6, in the reduced, full and
drop configurations and on the first start's frozen copy.

| fault | rule | at 4a2ccec |
|---|---|---|
| a second core reset of 0.9 ns in the last cycles of the first one's flush | a packet accepted after the last reset leaves whole | the write side took the first flush's acknowledge for the second's, left its flush, and was cleared again under the packet, which never left |
| a `QUEUE_CFG` write during a mode-2 egress reset | a write is acknowledged within one copy, about three cycles of `clk_in` and of `clk_reg` | acknowledged only after the egress reset ended, 177 to 197 `clk_reg` cycles after it was offered |

## The mends

In each FIFO, a side's own reset cleared that side's flush handshake and raised its request at once. A reset that
came while the other side had not yet seen the previous request fall left that side's acknowledge high, and the
reset side, its acknowledge synchronizer cleared, sampled it again after the release and took it for the new one.
Now a reset raises a notice at once, which the other side sees through two flops and holds on, and marks a flush
as wanted. The flush request is raised once the side is out of reset and the previous acknowledge has fallen, and
the notice falls with the acknowledge of the first request raised after the last reset. The request, acknowledge
and notice synchronizers are reset only while both domains are in reset (a reset synchronizer of `rst_in_n |
rst_eg_n` on each side's clock), so a reset of one side never cuts a handshake short. A first version raised the
request only once the side was out of reset and had no notice; it failed `reset_egress`, `mode2_resets` and
`short_egress_resets` on the reduced bench (`port 0 started packet 2, which is not next in class 0`), since the core
learned of an egress reset an egress edge later, and in mode 2 not before the divided clock ran again. The notice
keeps the specification's two or three edges.

In `pktbuf_regs`, a write and the defaults waited for both copies to be down. In mode 2 the divided clock stops
during an egress reset, so a copy in flight then held the egress request up until the reset ended. The egress copy
now takes its fields from a register loaded as the copy starts, and a write waits only for a core copy, which the
running `clk_in` always finishes.

Sign-off's crossings check (`--only crossings`, on the flow's synthesized netlist of each configuration) needed a
qualified entry of its own for the egress copy's register, with its target named:

| netlist | entries | result |
|---|---|---|
| reduced | as committed before that entry | FAIL, `unlisted/func: 9 crossings with no [[crossing]] entry: u_regs.egress_config_bus[8] (clk_reg) to u_egress_config.config_out[8] (clk_eg)` |
| reduced | as committed | PASS, 12 of 12 items |
| drop | as committed | PASS, 12 of 12 items |
| first start's copy | as committed | PASS, 12 of 12 items |

## Runs

| run | input | expected |
|---|---|---|
| `second_core_reset` | from a restart with every receiver ready, a core reset of 3 ns, then one of 0.9 ns, then a packet for port 2 with one payload word, offered as the second reset ends. The second reset steps in eighths of a `clk_in` cycle from 3.5 egress cycles after the first to one `clk_in` cycle past the end of its flush (five egress and four `clk_in` cycles): 44.8 to 96 ns in mode 2 (64 points), 89.6 to 160 ns in mode 1 with `clk_eg` at 25.6 ns (88 points). The same with two egress resets, the second stepped in eighths of an egress cycle from 6.5 to 8.5 egress cycles (16 points a mode) | at each point that packet, header, payload word and CRC word, and no other word on any port. The run fails with the count of wrong points |
| `write_in_egress_reset` | mode 2, traffic on every port, an egress reset held for 200 `clk_reg` cycles, and 10 to 30 cycles into it (21 cases) a `QUEUE_CFG` write and then a `PORT_CTRL` write that enables the shaper at 8/256 to 23/256, on the port with the longest backlog | each write acknowledged within 10 `clk_reg` cycles, with the reset still held. After the reset both registers read back, and over 128 egress cycles the port sends at most its rate plus the bucket's 4 words |

A write waits for at most one core copy, about three `clk_in` and three `clk_reg` cycles, and takes two `clk_reg`
cycles of its own, so about 6.5 `clk_reg` cycles at 6.4 and 12.8 ns. The run allows 10, and the longest seen on
5ee64b6 was 6.

In a first draft the packet was offered 30 ns after the second reset ended. That sweep failed at no point in mode
2 on 4a2ccec, because the write side was cleared again before the scheduler had pushed the packet. Offered 2 to 10
ns after the release, the same seven mode-2 points failed as in the committed run, which offers it at once, so that
it is accepted in the first cycle in which `in_ready` is high.

In a copy of the monitor that prints each release, the write side's flush after the first core reset ended at 95.6
ns (mode 2) and 159.6 ns (mode 1) on 4a2ccec, and at 108.4 and 159.6 ns on 5ee64b6. The egress side's flush after
the first egress reset ended at 95.6 and 177.0 ns, and at 108.4 and 202.6 ns. Each lies inside its window.

To keep sign-off's twelve runs, `core_reset_stall` now runs at the start of `stall_queued`, and `read_abandon_slow`
as the second half of `read_abandon`, which runs mode 2 at the listed clocks and then mode 1 with `clk_eg` at the
listed 32 ns and `clk_reg` at a quarter of the listed 12.8 ns. Both keep every check, and both pass on 4a2ccec and
on 5ee64b6.

## Before the mend (4a2ccec)

The benches were built on the old RTL through `tb.mk` with `PKTBUF_RTL` pointed at a worktree of 4a2ccec, once
with the bound monitors and once without them (`PKTBUF_MONITORS=`), as sign-off's bench runs.

| configuration | `second_core_reset`, no monitors | `write_in_egress_reset` | `second_core_reset`, with monitors |
|---|---|---|---|
| reduced | `BENCH FAIL 48 of 184 points lost the packet accepted after the last reset or sent others` | `BENCH FAIL 11 of 21 cases of writes in an egress reset wrong` | `u_port[0].u_fifo.u_write_reflush_check: write side entered a flush again with no reset since it left its flush at 20400000 (time 20412800)` |
| full | as reduced | as reduced | as reduced |
| drop | as reduced | as reduced | as reduced |
| first start | as reduced | as reduced | as reduced |

The 48 points are the same in every configuration: seven in mode 2 (second reset 57.6 to 62.4 ns after the first)
and 41 in mode 1 (100.8 to 132.8 ns), each with no word at all (`mode 2, second core reset 57.60 ns after the first,
first reset at 20304.4 ns: port 2 sent 0 words () and the other ports 0, expected packet 17 alone`). No egress point
failed. The eleven failing write cases are the even offsets, from `QUEUE_CFG acknowledged after 197 clk_reg
cycles with the reset over` (offset 10) down to 177 (offset 30), and the odd offsets passed. The monitor stops the run at the first mode-2
point that fails.

Sign-off's bench check (`signoff run signoff/pktbuf_reduced.toml --only design,bench`, and `signoff/pktbuf.toml`
for the first start) on a scratch copy of 4a2ccec with the new bench and run lists gives `FAIL bench, 15 of 17
items passed`, the two failed items being these two runs with the lines above.

## After the mend (5ee64b6)

| command | result |
|---|---|
| `make -f blocks/pktbuf/tb/tb.mk run CONFIG=reduced` | 12 of 12 `BENCH PASS` |
| `make -f blocks/pktbuf/tb/tb.mk run CONFIG=full` | 12 of 12 `BENCH PASS` |
| `make -f blocks/pktbuf/tb/tb.mk run CONFIG=drop` | 12 of 12 `BENCH PASS` |
| `make tb BLOCK=pktbuf CONFIG=full` (first start) | 12 of 12 `BENCH PASS` |
| `signoff run ... --only design,bench` on reduced, first start and drop | `PASS bench, 17 of 17 items`, `rtl_simulation_s` 1.7, 3.2 and 3.1 s |

All runs had the bound monitors in, and `second_core_reset` printed `0 of 184 points wrong` and
`write_in_egress_reset` `0 of 21 cases wrong, longest acknowledge 6 clk_reg cycles` in all four. Seeds 20 to 29 of
`read_abandon`, `stall_queued` and both new runs also pass in all four, 160 runs.

## Monitor

The new check fails a run in which a FIFO side that has left its flush enters one again with no reset of either
domain since. A reset of the other domain that fell up to three of the side's clock edges before the release still
counts, since it reaches the side through two flops. It names only ports of `pktbuf_async_fifo`. Its write-side
instance fails on 4a2ccec as above. Its read-side instance, which no run of 4a2ccec reached, fails on a broken copy
of 5ee64b6 (reduced) in which the read side wants another flush each time its notice falls: `reset_egress`,
`second_core_reset` and `traffic` all stop with `u_port[0].u_fifo.u_read_reflush_check: read side entered a flush
again with no reset since it left its flush`.

## Run time

Wall time of each run on the mended RTL with the monitors, on a machine shared with two layout builds (s):

| run | reduced | full | drop | first start |
|---|---|---|---|---|
| `second_core_reset` | 0.3 | 0.5 | 0.5 | 0.5 |
| `write_in_egress_reset` | 0.2 | 0.4 | 0.4 | 0.3 |
| `read_abandon` (folded) | 0.3 | 0.5 | 0.5 | 0.5 |
| `mode2_resets`, the longest before | 0.4 | 0.5 | 0.4 | 0.4 |
| all twelve | 2.3 | 3.7 | 3.7 | 3.6 |

## Not checked

The egress variant of `second_core_reset` found no failing point on 4a2ccec, and a trial sweep with `clk_in` at
25.6 ns and `clk_eg` at 6.4 ns found none either. As we read the old handshake, the egress side leaves its own
reset two egress edges after the release, and by then the core side has seen the new request, so the egress side
does not take the old acknowledge with a packet behind it. This was not traced in simulation. The variant stays in as a check of the rule. `write_in_egress_reset` runs mode 2 only, and
`second_core_reset` does not sweep mode 1 at the rated clocks. Coverage, mutants and gate-level runs of sign-off
were not run on the new run list.
