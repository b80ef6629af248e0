# pktbuf: the cut packet's wait, STATUS through a register reset, and a flush handshake in the egress FIFOs

Three reset cases broke the pktbuf specification (sections Queues and scheduling, Registers and Reset of one
domain) after the mends of `runs/reset-mends.md`. A run for each went into both benches first, written from the
specification, and failed on the RTL before the mend in the reduced, full and drop configurations and on the first
start's frozen copy. The mends went into the block's own RTL and the frozen copy, identically in the files that
the two copies share, at 1a3eca5.

## Causes and mends

| case | cause | mend |
|---|---|---|
| a packet sent to a port after a core reset was lost to a later egress reset while the cut packet's error word still waited at the receiver | the scheduler took the next packet once the flushed FIFO read empty, with the egress framer still holding the cut | the egress side returns a core-side flush only once its framer is idle (no packet open, output register empty), and the scheduler stays held until then |
| STATUS showed a domain held in reset as out of reset in the first reads during and after a register reset | the status synchronizers were reset to 1 by the register domain | the status synchronizers have no reset |
| after an egress reset shorter than an egress cycle, a port sent an old FIFO word with `out_sop` | the read side was cleared at once and came back before the write side's flush, comparing a cleared read pointer with the old write pointer | each FIFO side is reset by its own domain and empties the other through a request and acknowledge, as hdrparse's FIFO does; neither Gray pointer has an asynchronous clear |

The same rule, that running logic never reads a level that another domain's reset clears at once, also changed
the register handshakes. They are now reset only while both of their domains are in reset, so a copy or read in
flight finishes across a reset of either side. The configuration registers take their defaults only while no
copy is raised and read as the defaults until then, and the counter data register has no reset and is
acknowledged one edge after it samples the counter, only if no reset of its domain came in between.

## Runs

| run | input | expected |
|---|---|---|
| `stall_queued` | packet A (31 payload words) held at the receiver after a few words, a core reset 50 cycles later, packet B (1 to 7 words) for the same port 40 cycles after the release, then either an egress reset of 2 to 20 egress cycles 100 cycles later with the receiver ready 40 cycles after it, or a second core reset just after the receiver becomes ready, before the egress side can load anything; both modes | after the egress reset B whole, header first; after the second core reset only A's held word and its error word. The port counters count exactly those words |
| `status_reads` | the core or egress domain held in reset, a register reset of part of a `clk_reg` cycle and of 1 to 6 cycles, a STATUS read requested during it or in the first cycle after it; both modes, 56 reads | the held domain's bit reads 0 |
| `short_egress_resets` | mode 1, traffic on every port, 50 egress resets of 0.1 to 0.9 egress cycles, asserted at 0 to 0.9 of the `clk_in` cycle; `clk_in` 18 ns and `clk_eg` 5.4 ns, then 6.9 and 2.07 ns | after each release only the header of a queued packet, then its words and CRC; counters as the model's |

The second form of `stall_queued` needs the receiver ready at the reset. With the receiver held for 40 cycles more,
as in the egress form, the words after the hold came out right, because the egress side's flush had emptied the
FIFO long before. With the receiver ready, the error word leaves on the first egress edge and B's header on the
second, before the flush comes on the third.

## Before the mends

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

## After the mends

All twelve runs pass in every configuration: `make tb BLOCK=pktbuf CONFIG=reduced`, `CONFIG=drop`, `CONFIG=full`
(the first start's copy) and the block's own full RTL through `make -f blocks/pktbuf/tb/tb.mk run CONFIG=full`,
with the bound monitors. `stall_queued`, `status_reads`, `short_egress_resets`, `reset_core`, `reset_egress`,
`mode2_resets` and `core_reset_stall` also pass with seeds 20 to 29 in all four, 280 runs. Before the reference
model's rework below, the drop's `mode2_resets` failed on the mended RTL with `BENCH FAIL port 2 unexpected error
word in packet 171`, a header loaded between the core reset and the egress side's flush; it failed on 30 of 120
seeds before the mends and 28 after, so it was the model's and not the RTL's.

The bench written first also showed a fourth fault, which the mends remove. An egress reset of 0.54 ns between two
`clk_reg` edges left `egress_alive` high while the egress target's acknowledge rose from its reset, and the
register block took that pulse for the answer to its next request, dropped a later request before it was taken
and raised the next over a high acknowledge (`pktbuf_tb.dut.u_egress_config.u_handshake_check: request raised while
the acknowledge of the previous one is high`, at 6.4 and 5.4 ns). The register handshakes are now reset only while
both of their domains are in reset, and `short_egress_resets` passes with the monitors.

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

## Monitors

Each new or changed check of `tb/pktbuf_monitors.sv` was seen to fail once on a broken copy of the mended RTL
(reduced configuration):

| broken copy | run | first failing line |
|---|---|---|
| `write_gray` cleared asynchronously by the core reset | `reset_core` | `u_write_gray_check.write_gray went from 8 to 0 between edges of its own clock` |
| `read_gray` cleared asynchronously by the egress reset | `reset_egress` | `u_read_gray_check.read_gray went from 8 to 0 between edges of its own clock` |
| write side clears on its own request, before the read side is held | `reset_core` | `u_write_gray_check.write_gray jumped from 9 to 0 while the other side runs` |
| read side returns a core-side flush without waiting for the framer | `core_reset_stall` | `u_release_check: write side left its flush while the egress still holds a word of an earlier packet` |
| a counter read starts while the previous acknowledge may be high | `read_abandon` | `u_core_counters.u_handshake_check: request raised while the acknowledge of the previous one is high` |

## Crossings at sign-off

The flow's synthesis step alone was run for the mended reduced and drop configurations and for the first start's
copy (full), and sign-off's crossings check on each netlist (`--only crossings`, layout given as the synthesis
database):

| netlist | entries | result |
|---|---|---|
| reduced, mended | as committed | PASS, 11 of 11 items |
| full (first start's copy), mended | as committed | PASS, 11 of 11 items |
| reduced, mended | flush handshake entry left out | FAIL, `unlisted/func: 4 crossings with no [[crossing]] entry: u_port[0].u_fifo.read_request (clk_eg) to u_port[0].u_fifo.read_request_meta (clk_in), ...` |
| drop, mended | as committed | PASS, 11 of 11 items |
| reduced, before the mends | as committed | FAIL, unlisted crossings from `rst_in_n` and `rst_eg_n` to the old flush capture flops, and entries that match nothing |

The Gray pointer chains name the flush handshake's levels under `gated_by`, since each side clears its chain on
its own clock while it is held.

## Size and timing

| configuration | cells before | cells after | standard-cell area before (um2) | after (um2) |
|---|---|---|---|---|
| full (first start's copy) | 43,179 | 43,522 | 635,248 | 638,132 |
| drop | 44,743 | 45,413 | 661,448 | 665,740 |
| reduced | 5,274 | 5,412 | 83,064 | 85,046 |

Figures are from the flow's synthesis (ABC's buffers in), SRAMs left out of the area. OpenSTA on the full
synthesized netlists (slow corner, ideal clocks, no wires) gives the worst CRC endpoint at -0.136 ns before and
-0.255 ns after. The worst path holds no new logic (FIFO entry, then the CRC's XOR tree), so the difference is
ABC's mapping. The scheduler's worst endpoints gained 0.5 to 0.8 ns. The counter read targets now take their
domain's synchronized reset as a data input, so that reset tree has two setup endpoints in each domain beside
its recovery checks. Routed timing was not measured here.

## The two copies

In a scratch clone the first start's copy was committed in place of `blocks/pktbuf/rtl` and the block's own RTL
put back in the working tree, as for `runs/mended-starts.md`. `scripts/rtl_equiv.sh pktbuf HEAD OUT` then proved
19,085 of 19,085 equivalences (`Equivalence successfully proven!`, 1,557 s), so the full configuration of the
block's own RTL has the same logic as the copy.

## Run time

At reduced size the new runs take 0.01 to 0.06 s each and all twelve runs 1.5 s, plus about 25 s to build. At
full size they take 0.02 to 0.08 s and the twelve 2.1 s, plus 60 to 90 s to build. Sign-off's bench took 23 s on the
reduced configuration and 36 s on the first start, builds included.

## Not checked

A metastable flop that resolves one edge late is reasoned about, not simulated, and so are the configuration
copies and counter reads across a reset of one side. The RTL now has flops without a reset (the status
synchronizers, the configuration registers, the read indices, the counter data registers and the Gray pointers),
so all three resets must be asserted together at power-on, as the benches do; no four-state run was made. The run
configurations' dont_touch lists were checked only against the reduced synthesis netlist's names. Coverage,
mutants and gate-level runs of sign-off were not run on the new run list, and sign-off's bench was not run on the
drop.
