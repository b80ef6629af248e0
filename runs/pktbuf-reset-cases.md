# pktbuf bench: three reset cases before their mends

Three more inputs break the specification's rules on the reset of one domain. We wrote a run for each from the
specification's Packets, Queues and scheduling, Registers and Reset of one domain sections, and ran it on the present
RTL in the reduced, full and drop configurations and on the first start's frozen copy. Every one fails there. The
RTL is not changed here.

| run | input | expected |
|---|---|---|
| `stall_queued` | packet A (31 payload words) held at the receiver after a few words, a core reset 50 cycles later, packet B (1 to 7 words) for the same port 40 cycles after the release, then either an egress reset of 2 to 20 egress cycles 100 cycles later with the receiver ready 40 cycles after it, or a second core reset just after the receiver becomes ready, before the egress side can load anything; both modes | after the egress reset B whole, header first; after the second core reset only A's held word and its error word. The port counters count exactly those words |
| `status_reads` | the core or egress domain held in reset, a register reset of part of a `clk_reg` cycle and of 1 to 6 cycles, a STATUS read requested during it or in the first cycle after it; both modes, 56 reads | the held domain's bit reads 0 |
| `short_egress_resets` | mode 1, traffic on every port, 50 egress resets of 0.1 to 0.9 egress cycles, asserted at 0 to 0.9 of the `clk_in` cycle; `clk_in` 18 ns and `clk_eg` 5.4 ns, then 6.9 and 2.07 ns | after each release only the header of a queued packet, then its words and CRC; counters as the model's |

The second form of `stall_queued` needs the receiver ready at the reset. With the receiver held for 40 cycles more,
as in the egress form, the words after the hold came out right, because the egress side's flush had emptied the
FIFO long before. With the receiver ready, the error word leaves on the first egress edge and B's header on the
second, before the flush comes on the third.

## First failing lines on the present RTL

`stall_queued` and `status_reads` print every wrong case and then fail; the line given is the first printed.

| run | configuration | first failing line |
|---|---|---|
| `stall_queued` | reduced | `mode 1, egress reset: port 0 held payload word 3: word 0 after the hold is missing, expected data 00060120 sop 1 eop 0 err 0` |
| | full | `mode 1, egress reset: port 2 held payload word 5: word 0 after the hold is missing, expected data 00050422 sop 1 eop 0 err 0` |
| | drop | `mode 1, egress reset: port 3 held payload word 2: word 0 after the hold is missing, expected data 00060323 sop 1 eop 0 err 0` |
| | first start | as full |
| `stall_queued`, second core reset | reduced | `mode 1, second core reset: port 0 held payload word 2: 2 words more than expected, the first data 00070040 sop 1 eop 0 err 0` |
| | full, first start | `mode 1, second core reset: port 3 held payload word 4: 2 words more than expected, the first data 00020343 sop 1 eop 0 err 0` |
| | drop | `mode 1, second core reset: port 3 held payload word 5: 2 words more than expected, the first data 00070143 sop 1 eop 0 err 0` |
| `status_reads` | reduced | `mode 1, core held in reset, register reset of 0.48 clk_reg cycles, STATUS read requested during it: read 00000003, expected 00000002` |
| | full, first start | `... register reset of 0.71 clk_reg cycles, STATUS read requested during it: read 00000003, expected 00000002` |
| | drop | `... register reset of 0.30 clk_reg cycles, STATUS read requested during it: read 00000003, expected 00000002` |
| `short_egress_resets` | reduced | `BENCH FAIL port 0 unknown header 47aa8dca (test short_egress_resets, after an egress reset of 1.62 ns at 0.01 ns past a clk_in edge, clk_in 18.00 ns, clk_eg 5.40 ns, time 2051000)` |
| | full, drop, first start | `BENCH FAIL port 3 unknown header c086686d (... after an egress reset of 0.54 ns at 0.01 ns past a clk_in edge, clk_in 18.00 ns, clk_eg 5.40 ns, time 1241000)` |

All four `stall_queued` cases and all 56 STATUS reads are wrong in every configuration. In the second form B's
header comes after A's error word and is cut by a second error word (`TX_ERRORS` reads 2 against 1). The second
sweep of `short_egress_resets` is reached only once the first passes. Started at 6.9 and 2.07 ns, the run fails at
its first reset as well: `port 1 unknown header 51ae6054` (full, drop, first start) and `port 0 started packet 1,
which is not next in class 1` (reduced), an old header sent again.

Sign-off's bench check, which runs design.json's list without the bound monitors, gives the same three failures on
the reduced configuration and on the first start, and its design check passes with 12 runs. `short_egress_resets`
ran there at 18 ns, since its `+period_ns` comes ahead of the one that sign-off appends. The first attempt on the
first start stopped in the compile with `Terminated` and no other message; the second ran through.

## Run time

At reduced size the new runs take 0.01 to 0.06 s each and all twelve runs 1.5 s, plus about 25 s to build. At
full size they take 0.02 to 0.08 s and the twelve 2.1 s, plus 60 to 90 s to build. Sign-off's bench took 23 s on the
reduced configuration and 36 s on the first start, builds included.

## Changes to the bench

Sign-off takes at most twelve runs, and the list had twelve. `mode2` and `drift` now run as the first halves of
`mode2_resets` and `reset_core`, and `egress_resets` as the end of `reset_egress`. Each keeps its content and passes.

The model's allowance for egress resets was one lost packet a port, which the next reset replaced. With many resets
that fails on correct behaviour: `reset_egress` at seed 109 (full) stopped on a packet behind a loss that an earlier
reset had left open. Each reset between packets at the receiver now opens one possible loss of a packet committed
before it, and a packet that starts behind older entries of its class must have them all explained by open
resets. With traffic before its resets, `reset_core` at seed 3 (full) also stopped, on the error word of a header
that the egress side had loaded 12 ns after a core reset, in the two or three edges before its flush, which the
specification allows. Such a header is now taken as cut. Both models were run on the listed runs, and the new one
also on seeds 100 to 111 of `reset_core`, `reset_egress` and `mode2_resets` (full), which pass.

The first start's bench built into the same folder as the block's own full bench, so either could run the other's
binary. It now builds into `build/pktbuf-tb/frozen-full`.

## A trial of the mends

To see that the runs pass where the rules are kept, we ran them on a copy of the RTL with three changes, which is
not committed: the status synchronizers without the register reset, the scheduler held while the egress side still
holds a packet or the write side has not yet flushed, and the read side's flush held until the write side has
flushed. The last two are zero-delay stand-ins with no synchronizer, not mends. On that copy all twelve runs pass
in the reduced configuration, and in the full one all but `short_egress_resets`. Without the bound monitors
`short_egress_resets` passes at seeds 15 to 20 in both, at both pairs of clocks and at 6.4 and 5.4 ns.

With the monitors it fails on the egress configuration's handshake, at 6 of 8 seeds (reduced) and at seed 15
(full), first `pktbuf_tb.dut.u_egress_config.u_handshake_check: request raised while the acknowledge of the previous
one is high`. The present RTL fails the same way at the specified 6.4 and 5.4 ns, where the FIFOs come through. A
trace at seed 15 (reduced, 6.4 and 5.4 ns) shows the cause. The egress reset of 0.54 ns at 483.2 ns falls between
`clk_reg` edges, so `egress_alive` never drops, while the target's acknowledge rises at once from its reset. The
register block takes that pulse for the answer to its next request (raised 495.5 ns, dropped 521.1 ns), and from
then on acts one phase late. It raises a request at 533.9 ns, drops it at 546.7 ns before the target's acknowledge at
549.5 ns, and raises the next at 559.5 ns while that acknowledge is still high. A copy whose request is dropped early
can be torn by a write. No run shows that on the outputs, and none isolates this case. It is listed in the README.

## Not run

Coverage, mutants and gate-level runs of sign-off were not run on the new list, and sign-off's bench was not run on
the drop. `stall_queued` was checked against the case's own input, not against every timing of the second core
reset. The other cases that the README gives for the flush race (a chain that resolves one edge late, configuration
copies and counter reads sampling levels that a reset clears at once) cannot be shown by zero-delay simulation, and
no run here tries.
