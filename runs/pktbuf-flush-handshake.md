# pktbuf: a flush handshake in the egress FIFOs, and status and register handshakes through a reset of one side

Three reset cases broke the pktbuf specification (sections Queues and scheduling, Registers and Reset of one
domain) after the reset mends in `runs/reset-mends.md`. All three were mended in the block's own RTL and in the
first start's frozen copy, identically in the files that the two copies have in common, at commit 1a3eca5.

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

## Before and after

The cases were run as their descriptions give them, in a copy of the testbench with four directed runs that is
not part of the project. Each ran in the full, drop and reduced configurations, in mode 1 and mode 2 where the
case allows both, on the RTL before (af1d5d5) and after the mends.

| case | first failing line before | after |
|---|---|---|
| packet after a core reset, then an egress reset | `case 1: port 2 word 0 after the egress reset (6 cycles) is missing, expected data 00070622 sop 1 eop 0 err 0 (0 words after it)` | passes, the packet whole with `out_sop` |
| STATUS with `rst_in_n` or `rst_eg_n` held, register reset 0.05 to 6 cycles | `STATUS read 00000003 with rst_in_n held in reset, register reset 21.36 ns, read requested in the first cycle after it`, 37 of 40 reads wrong | 40 of 40 right |
| egress resets under one egress cycle, traffic on every port, `clk_in` 18 ns and `clk_eg` 5.4 ns | `port 3 unknown header 6507265f` | passes, 15 resets |
| as above, `clk_in` 6.9 ns and `clk_eg` 2.07 ns | `port 3 unknown header fe41d7cd` | passes |

At the specified periods (6.4 and 5.4 ns) the short egress resets passed before and after. A second core reset
while the error word waits, the other form of the first case, passed on the RTL before the mends too, both with
the cut still pending and with the error word loaded, so this copy of the bench did not reproduce it.

## Benches

`make tb BLOCK=pktbuf` with `CONFIG=reduced`, `CONFIG=drop` and `CONFIG=full` (the first start's copy), and the
block's own full configuration through `blocks/pktbuf/tb/tb.mk` with a build folder of its own, with the updated
monitors:

| bench | runs passed |
|---|---|
| reduced | 12 of 12 |
| full, block's own RTL | 12 of 12 |
| full, first start's copy | 12 of 12 |
| drop | 11 of 12 |

The drop's `mode2_resets` fails with `BENCH FAIL port 2 unexpected error word in packet 171`. The packet's header
was loaded in the two egress edges between the core reset and the egress side's flush, which the specification
allows (the error word ends a packet whose first word has been presented at that edge), but the testbench takes
its allowance at the reset's assertion. The RTL before the mends has the same race. Over seeds 41 to 160 the
drop's `mode2_resets` failed 30 times before the mends and 28 times after, all on this line, and over seeds 101
to 112 the full configuration's `reset_core` failed 7 times, on the same seeds and lines before and after. Seed 7
passed before by chance. The bench needs to allow the cut of a header presented up to three egress edges after a
core reset. It stays a listed miss until then.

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

## Not checked

A metastable flop that resolves one edge late is reasoned about, not simulated. The run configurations' dont_touch lists
were checked only against the reduced synthesis netlist's names, not against a routed netlist.
