imgfilt: streaming 5x5 image filter
===================================

imgfilt filters a stream of 8-bit pixels with a programmable 5x5 kernel,
scales the result by a gain, and maps it through a tone table. ``LANES``
adjacent pixels of a line arrive together in one word each ``clk_px`` cycle,
and the block returns one filtered word for every word it takes, a fixed
number of cycles later. The last four lines of the frame are kept in two-port
SRAMs, so that every output pixel sees a full 5x5 window. The coefficients, the
gain, the lane enables and the tone tables are reached over a register bus on
``clk_reg``, which is asynchronous to ``clk_px``.

The block is our third test case for the ECO tool. Unlike pktbuf and hdrparse
it has an arithmetic datapath, where the setup paths are deep adder logic
rather than wide selects, two-port macros with ports in two clock domains, a
multicycle path inside one clock, clock gates on the datapath registers, and a
second mode set by a data strap rather than a clock mux.

Pixels and frames
-----------------

A frame is a sequence of lines, and a line is a sequence of words. Word ``k``
of a line carries the pixels of columns ``LANES*k`` to ``LANES*k + LANES - 1``,
lane ``l`` in bits ``8*l+7:8*l`` of ``in_data``. Every line of a frame has the
same number of words, between 4 and 256, so a line holds up to 1,024 pixels
with four lanes and up to 256 with one. The first word of a frame carries
``in_sof``, the first word of every other line carries ``in_sol`` and the last
word of the frame carries ``in_eof``. A word with ``in_sof`` also starts a
line, whether or not ``in_sol`` is set. A frame may have any number of lines,
including one.

For an input pixel ``p(x, y)`` at column ``x`` and line ``y`` of the frame,
the output pixel at the same place is

.. code-block:: text

   s(x, y)   = sum over r = 0..4 and c = 0..4 of  C[r][c] * p(x - 4 + c, y - 4 + r)
   g(x, y)   = floor((s(x, y) * GAIN + 32768) / 65536), clamped to 0..255
   out(x, y) = TONE[l][g(x, y)]  for lane l = x mod LANES

where a pixel left of column 0 or above line 0 of the frame reads as 0. The
window is causal, so the output at ``(x, y)`` is the filter centred on
``(x - 2, y - 2)``. ``C[r][c]`` are 9-bit signed coefficients, ``GAIN`` is a
16-bit unsigned gain and ``TONE[l]`` is lane ``l``'s table of 256 16-bit
entries. The sum fits 22 bits signed. For example, with ``C[2][2] = 128``,
every other coefficient 0 and ``GAIN = 512`` (the defaults), ``g(x, y) =
p(x - 2, y - 2)``, and with ``C`` all 10 and ``GAIN = 262`` a flat area of
value 100 gives ``s = 25000``, ``g = floor((6,550,000 + 32,768) / 65,536) =
100``.

In bypass mode (the ``bypass`` strap high) the sum is replaced by the window's
centre pixel times 256, ``s(x, y) = 256 * p(x - 2, y - 2)``, and the gain and
tone table apply as before. The strap may change only while ``clk_px`` is in
reset.

A disabled lane (see Lanes and tone tables) outputs 0 for every word of a
frame in which it is disabled.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``clk_px``, ``rst_px_n``
     - in
     -
     - pixel clock and its asynchronous reset, active low
   * - ``clk_reg``, ``rst_reg_n``
     - in
     -
     - register clock and its asynchronous reset, active low
   * - ``bypass``
     - in
     - static
     - 1 sends the window's centre pixel round the filter to the gain stage
   * - ``in_valid``, ``in_sof``, ``in_sol``, ``in_eof``
     - in
     - ``clk_px``
     - input word strobe and its frame flags
   * - ``in_data[LANES*8-1:0]``
     - in
     - ``clk_px``
     - input pixels, lane 0 in the low byte
   * - ``in_ready``
     - out
     - ``clk_px``
     - high when the block takes words; low only during a ``clk_px`` reset
   * - ``out_valid``, ``out_sof``, ``out_sol``, ``out_eof``
     - out
     - ``clk_px``
     - output word strobe and the flags of the input word it belongs to
   * - ``out_data[LANES*16-1:0]``
     - out
     - ``clk_px``
     - output pixels, 16 bits a lane, lane 0 in the low half-word
   * - ``reg_req``, ``reg_write``, ``reg_addr[10:0]``, ``reg_wdata[31:0]``
     - in
     - ``clk_reg``
     - register request
   * - ``reg_ack``, ``reg_err``, ``reg_rdata[31:0]``
     - out
     - ``clk_reg``
     - register acknowledge, refusal and read data

A word is taken on a rising edge of ``clk_px`` at which ``in_valid`` and
``in_ready`` are both high. There is no back-pressure: the output side has no
ready, and ``out_valid`` is high for exactly one cycle for each word taken,
``LATENCY`` cycles after it was taken. ``LATENCY`` is ``ADD_STAGES + 9``, so
with two adder stages (the full and reduced configurations) a word taken on
edge ``n`` appears on the outputs after edge ``n + 11``. The flags ``out_sof``,
``out_sol`` and ``out_eof`` are those of the input word (``out_sol`` is also
set on a word with ``in_sof``), and are 0 when ``out_valid`` is low.
``out_data`` is undefined while ``out_valid`` is low.

Registers
---------

The bus is a request and acknowledge handshake on ``clk_reg``. The master
holds ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` until it sees
``reg_ack``, which is high for one cycle. It may start the next request in the
cycle after the acknowledge. ``reg_err`` is valid with ``reg_ack`` and is high
when the block refused the access, which then has no effect, and a refused
read returns 0. Reads of unmapped addresses return 0 and writes to them are
ignored, without ``reg_err``. Every register is 32 bits wide on the bus, and
bits not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``CTRL``
     - RW
     - write bit 0 = 1: commit the shadow set; read bit 0: commit pending
     - 0
   * - 0x001
     - ``STATUS``
     - RO
     - bit 0 commit pending, bits ``4+l`` table of lane ``l`` open to the bus, bits ``8+l`` lane ``l`` active
     - 0
   * - 0x002
     - ``LANE_ENABLE``
     - RW
     - bit ``l`` enables lane ``l``
     - all ones
   * - 0x003
     - ``GAIN``
     - RW
     - bits 15:0 shadow gain
     - none
   * - 0x010 + 5r + c
     - ``COEF[r][c]``
     - RW
     - bits 8:0 shadow coefficient, two's complement; reads sign-extended to 32 bits
     - none
   * - 0x100 * (l + 1) + e
     - ``TONE[l][e]``
     - RW
     - bits 15:0 entry ``e`` (0 to 255) of lane ``l``'s tone table
     - none

An access is acknowledged two ``clk_reg`` cycles after the request is first
seen, except a tone-table access that is not refused, which takes three
cycles for a write and four for a read. Addresses of tone tables of lanes that
the configuration lacks are unmapped.

**Coefficient set.** ``COEF`` and ``GAIN`` are shadow registers. Writing 1 to
``CTRL`` bit 0 raises a commit, and the whole shadow set is taken by the
``clk_px`` side together with the first word of the next frame, which is
filtered with it: every word of a frame is filtered with one set. A frame
whose first word is taken two or more ``clk_px`` cycles after ``reg_ack`` rises
takes the commit. An earlier frame may or may not. The commit
stays pending (``CTRL`` and ``STATUS`` bit 0) until the handshake has come
back, and while it is pending a write to ``COEF`` or ``GAIN`` is refused with
``reg_err`` and a further commit is ignored. A commit never lapses: if no frame
starts, it stays pending. The shadow registers have no reset value and are
not changed by a register reset. The set in use on the ``clk_px`` side starts
as the defaults, ``C[2][2] = 128``, every other coefficient 0 and ``GAIN =
512``, which pass the input through with a delay of two lines and two
columns.

Lanes and tone tables
---------------------

Each lane has its own tone table, a two-port SRAM of 256 16-bit entries. Port
B is read on ``clk_px`` by the lane's datapath, once per word. Port A belongs
to the register bus on ``clk_reg``. The macro does no collision handling, so
the bus may use port A of a lane's table only while the ``clk_px`` side has
stopped reading it, and the lane enable is the handshake for that.

A lane is active or inactive on the ``clk_px`` side. The lanes in effect for a
frame are fixed with its first word: clearing or setting a bit of
``LANE_ENABLE`` takes effect on the ``clk_px`` side at the next frame start, or
at once while no frame is open (after an ``in_eof`` and before the next
``in_sof``, and after a ``clk_px`` reset). A frame whose first word is taken at
least one ``clk_reg`` cycle and three ``clk_px`` cycles after ``reg_ack`` has
the new lanes. An earlier frame may have either. An inactive lane outputs 0 and does
not read its table. Once a lane is inactive and its last word has left the
pipeline, the ``clk_px`` side acknowledges the disable, and the table is open
to the bus (``STATUS`` bit ``4+l``). A tone-table access is refused with
``reg_err`` while the table is not open. When the lane is enabled again its
table closes to the bus at once, and the lane becomes active only after the
``clk_px`` side has seen the enable and dropped its acknowledge, at the next
frame start or while no frame is open.

The disable handshake is four-phase, so that toggling an enable quickly
cannot open a table early: the request to ``clk_px`` falls when the bus
enables the lane, and rises again, on a later disable, only after the
acknowledge from the previous disable has been seen to fall.

Software loads a table by clearing the lane's enable, polling ``STATUS`` until
bit ``4+l`` is set, writing the entries, and setting the enable again.

Clocks and modes
----------------

The pixel domain runs on ``clk_px``. It holds the input stage, the line
store, the lanes and the output stage, and the clk_px side of both
handshakes. The register domain runs on ``clk_reg`` and holds the bus, the
shadow set, ``LANE_ENABLE`` and port A of every tone table. The two clocks are
asynchronous, and either may be the faster.

Each lane's multiply and adder registers, and its own copies of its window and
of the coefficient set, run on a gated copy of ``clk_px``, from its own
``sg13g2_lgcp_1``. The gate is open in a cycle in which a word for that lane is
in the window stage or in one of the gated stages, and on the edge that takes a
coefficient set, so an inactive lane's gated registers do not toggle, and an
active lane's stop between frames. Every lane keeps its own copies so that the
nets of its multiply stage stay inside the lane: the first full builds, with the
window, the coefficients and the row mask shared, routed them to all four lanes
across the die, and their worst paths ran from those registers to a multiplier
(runs/imgfilt-period.md). The copies' clock also keeps synthesis from merging
them into one. The row mask is the exception. It must follow every word, also
while a lane is inactive, so one set of four registers on the free ``clk_px``
serves all lanes, and it feeds only the lanes' window copies, a register stage
ahead of the multipliers.

The main mode (func) has ``bypass`` at 0. The bypass mode has ``bypass`` at 1,
and the gain stage takes the centre pixel instead of the sum. The strap is
static, so each mode is timed with it held by case analysis.

Pipeline
--------

The table gives the register stages of a word through the block with two adder
stages. Edge ``n`` is the edge that takes the word.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - n
     - input registers
   * - n + 1
     - line-store read (port B) issued at this edge; the word is delayed beside it
   * - n + 2
     - window registers take the four stored rows and the new pixels, and the row mask register takes the word's mask
   * - n + 3
     - each lane's own copy of its 25 window pixels, with the rows above the frame's first line at 0, on the gated clock
   * - n + 4
     - 25 products per lane, on the gated clock; each lane's copy of the coefficient set changes on this edge for a frame's first word
   * - n + 5
     - three partial sums of 9, 8 and 8 products, on the gated clock
   * - n + 6
     - sum of the partial sums, on the gated clock; the gain follows the coefficient set here
   * - n + 7
     - gain unit launch register (one of two units per lane)
   * - n + 9
     - gain unit result register, two cycles after the launch
   * - n + 10
     - tone-table read (port B) issued at this edge
   * - n + 11
     - output registers take the table's data and the word's flags

The line store writes each word back (port A) at edge ``n + 4``, from write
registers of its own that take the word at ``n + 3``, to the address that port
B read at ``n + 1``. Port B reads at ``n + 4`` are for the word taken three
edges later, so the two ports of a line-store macro never address the same word
in one cycle while a line has at least four words. Within a line, the port A
write address thus trails the port B read address by three words, and at a
line start the last three writes of the previous line go to its last three
words while the new line reads from word 0.

Line store
----------

The line store has one ``RM_IHPSG13_2P_256x32`` per lane. Word ``k`` of lane
``l``'s macro holds, in its four bytes, that lane's pixel at column ``LANES*k
+ l`` of lines ``y - 4`` (bits 7:0) to ``y - 1`` (bits 31:24). Together the
macros keep the last four lines of the frame. When a word of line ``y`` comes
in, the stored word is read, the window takes it, and the word is written back
with the oldest line dropped and the new pixel in bits 31:24. The reduced
configuration has one lane and therefore one macro, which then keeps four
lines of up to 256 pixels.

The window registers take the macros' outputs on every edge, with no enable in
front of them, since port B reads only for a valid word and the macro keeps its
read data until the next read (as the kit's model does). The write address,
data and enable of port A, and the read address of port B, come straight from
registers, so that the hold buffers that the macros' long hold times call for
sit on nets that feed nothing else.

Rows of the window above line 0 of the current frame are forced to 0 in each
lane's copy of its window, so the store's contents from an earlier frame or from before a
reset are never seen. The columns left of the line's first word are held at 0
in the window registers. The mask counts the lines of every word taken since
the frame start or the pixel reset, whichever lanes the word has, so a lane
masks the same rows as the others from its first active word on. For example,
a lane enabled during line 2 of the words after a pixel reset (see Reset of
one domain), counted from 0 at the first of them, gives ``TONE[l][p(x - 2,
0)]`` there for ``x`` of 2 or more, not ``TONE[l][0]``.

Gain stage and the multicycle path
----------------------------------

The product of a 22-bit sum and the 16-bit gain, with its rounding and
saturation, takes longer than one cycle, so each lane has two gain units that
take turns. A free-running ``phase`` flop toggles on every ``clk_px`` edge.
Unit ``u`` loads its launch registers (``gain_launch_sum``,
``gain_launch_gain``) and its result register (``gain_result``) on the edges
at which ``phase`` equals ``u``, that is on every second edge. Its result
register therefore takes the product of the values launched two edges
earlier, and no launch happens on the edge between. The constraints declare a
multicycle path with setup 2 and hold 1 from each unit's launch registers to
its result register.

The testbench asserts this on every lane: the launch enable of a unit is never
high on two consecutive edges, the two units' enables alternate, and every
value taken by a result register equals the function of the launch registers'
values as they were two edges earlier (and unchanged at the edge between).

Reset of one domain
-------------------

Each reset input is asserted asynchronously and released through a two-flop
synchronizer in its domain. No port accepts a transfer while the logic behind
it is in reset. ``in_ready`` is low while ``clk_px`` is in reset, and
``reg_ack`` stays low while the register domain is in reset. Each is released
on the second edge of its clock after the release, so the first transfer is on
the third. A reset may be shorter than a clock cycle.

**Pixel reset** (``rst_px_n``). The pipeline is emptied, so words taken before
the reset never come out, and ``out_valid`` is low from the reset until the
first word taken after it has passed the pipeline. The frame in progress is
abandoned: the next frame must begin with ``in_sof``, and words before it are
processed as if a frame had started. The first such word is column 0 of line 0
of that frame, whether or not it carries ``in_sol``. These words run with the
defaults, and a pending commit waits for the next ``in_sof``. The coefficient set in use returns to the
defaults, and the shadow set is not touched, so software commits again to
restore its set. A commit that was pending and not yet taken stays pending and
is taken at the next frame start. Every lane becomes inactive, and the clk_px
side's disable acknowledges fall, so every table closes to the bus within two
``clk_reg`` cycles and stays closed until the clk_px side has come out of
reset and acknowledged again. A tone-table access that was already issued to
port A completes normally, since port B is idle during the reset. The disable
synchronizers carry the real requests from the fourth ``clk_px`` edge after the
release, and until then the clk_px side keeps every lane inactive and raises no
acknowledge. The first word that ``in_ready`` accepts, on the third edge, has
its lanes fixed on the fifth, so every word taken after the reset runs with the
lanes that ``LANE_ENABLE`` selects. The acknowledge of a disabled lane rises
again from the fifth edge on.

**Register reset** (``rst_reg_n``). The bus state, ``LANE_ENABLE`` (to all
ones) and the handshake requests return to their defaults. The shadow set is
kept. A commit that had not been taken lapses if the clk_px side sees the
request fall before a frame starts; otherwise it is taken whole, since the
shadow set does not change. The set in use is not touched, and the datapath
carries on. A register access in flight is abandoned and must be repeated. An
abandoned access, a write or a commit included, may already have taken effect.
Only its acknowledge is then lost. A
tone-table write or read issued to port A on the edge before the reset
completes inside the macro, but is not acknowledged. After the release every
lane's enable is set, so the lanes that were disabled become active at the
next frame start or at once while no frame is open.

A low acknowledge does not show that the clk_px side has seen a request fall.
A commit or disable request raised just before the reset may still be on its
way and be acknowledged after the register domain has read the acknowledge
low, and a frame can take the set up to two ``clk_px`` edges after the fall,
its lanes copying the coefficients one edge later. The register domain
therefore checks with the clk_px side after each reset. The reset raises
``reset_check``, the clk_px side answers with ``requests_idle`` on an edge at
which it has seen the check and its synchronized commit and disable requests
are all low, and the check and the answer then fall in turn. The answer rises
no earlier than the edge on which the lanes copy a set taken at the fall, and
no take can follow it. Every disable acknowledge has fallen by that edge and
stays low until the next disable request. Until the check has gone round,
about seven ``clk_reg`` and six ``clk_px`` cycles after the release, the
commit reads as pending (``CTRL`` and ``STATUS`` bit 0 read 1), no commit or
disable request is raised and writes to ``COEF`` and ``GAIN`` are refused, so a
write offered in the first cycle after the reset must be repeated once
``CTRL`` reads 0. A ``LANE_ENABLE`` write is accepted during the check, but
the lanes that it clears are disabled, and their tables open, only after the
check. For those lanes the frame timing of section Lanes and tone tables
counts from the first ``clk_reg`` cycle in which ``CTRL`` bit 0 reads 0,
instead of from ``reg_ack``. The answer needs the clk_px side out of reset,
so while ``clk_px`` is held in reset after a register reset the commit stays
pending and no table opens.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - ``rst_px_n``, ``rst_reg_n``
     - ports to each domain
     - asynchronous assertion, two-flop release
   * - ``commit_request``, ``commit_ack``
     - register to pixel, pixel to register
     - two-flop synchronizer each, four-phase handshake
   * - ``reset_check``, ``requests_idle``
     - register to pixel, pixel to register
     - two-flop synchronizer each, four-phase handshake after a register reset
   * - ``disable_request[l]``, ``disable_ack[l]``
     - register to pixel, pixel to register
     - two-flop synchronizer each, four-phase handshake
   * - ``lane_active[l]``
     - pixel to register
     - two-flop synchronizer, status only
   * - ``shadow_coef``, ``shadow_gain``
     - register to pixel
     - held: written only while no commit is pending, taken on the synchronized request
   * - tone table port A and port B
     - within the macro
     - port B idle whenever port A may be used (disable acknowledged)

The pixel domain's synchronizer of each disable request resets to "disabled",
so a lane does not start reading its table on the way out of a pixel reset
before it has seen the real request, and no acknowledge is raised from that
reset value. The register domain's synchronizers of both acknowledges reset to
1, but only the check after a register reset shows that no acknowledge of a
request cut short by that reset is still to come.

SRAMs
-----

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Port A
     - Port B
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``LANES`` (line store)
     - write, ``clk_px``
     - read, ``clk_px``
   * - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - ``LANES`` (tone tables)
     - read and write, ``clk_reg``
     - read, ``clk_px``

Every read output goes straight into a register. ``A_DLY`` and ``B_DLY`` are
tied to 1, the BIST ports are tied off and every bit is enabled. The kit's
macros do no collision handling: a read of a word that the other port writes
in the same cycle returns undefined data. The line store keeps its two ports
apart by the addressing above, and the tone tables by the disable handshake.
The testbench's SRAM model fails the run on any cycle in which both ports of a
macro address the same word and either writes.

Parameters and size
-------------------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Full
     - Reduced
     - Meaning
   * - ``LANES``
     - 4
     - 1
     - pixels a word, lanes, line-store and tone-table macros
   * - ``KERNEL``
     - 5
     - 5
     - window size; the line store holds ``KERNEL - 1`` lines, so only 5 is supported
   * - ``LINE_WORDS``
     - 256
     - 256
     - longest line in words
   * - ``ADD_STAGES``
     - 2
     - 2
     - adder-tree stages after the multiply stage (1 or 2)
   * - ``SUM_GROUPS``
     - 3
     - 3
     - partial sums in the first of two adder stages (taps 0 to 8, 9 to 16 and 17 to 24)

The plan gave the block about 35,000 cells. The datapath that the plan sets out is
larger than that, and we kept it as specified rather than cut it to the
estimate. Each lane has 25 multipliers of 8 by 9 bits, six adders of 5 terms
and two gain units, each a 22 by 17 bit product with rounding and saturation.
Synthesis with the hierarchy kept gives about 18,800 cells a lane once ABC's
buffers are taken out, and 4,600 for the input stage, window, register bus and
synchronizers. The flat netlist of the full configuration has 77,090 cells
without buffers (``build/imgfilt/synth2``-style run of ``make baseline``'s
synthesis step), 2.2 times the plan, and sign-off's planned size is set to
that figure. The reduced configuration has about a quarter of it.

The reduced configuration keeps one lane, one line-store macro, one tone table,
the clock gate and the multicycle path, and is built outside CI to try tool
fixes at a small size. It is selected by ``IMGFILT_REDUCED``.

Floorplan
---------

The macros sit in two rows, along the top and bottom edges of the core, and
every row faces its pins (all on the macro's lower edge, on Metal2) toward the
one band of logic between them. The top row (R0, pins down) holds the first half
of the lanes' macros and the bottom row (MX, pins up) the rest, each lane's
line-store macro beside its tone table. Every lane reads the window registers
that all lanes share, so a row of macros across the middle of the core cuts the
lanes in two: the first full builds, with the tone tables back to back across
the middle, spread every lane over both bands, and their worst nets crossed the
middle row (runs/imgfilt-period.md). The reduced configuration has its one
line-store macro on the top edge and its tone table on the bottom edge.
``blocks/imgfilt/flow/macro_place.tcl`` places them by their masters' names, so
it serves both configurations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Full
     - Reduced
   * - die (um)
     - 2460 x 960
     - 860 x 730
   * - core (um)
     - 2400 x 900, 30 um in from the die edge
     - 800 x 670
   * - SRAM area (um2)
     - 615,149 (4 x 96,267 and 4 x 57,521)
     - 153,787
   * - top routing layer for signals
     - TopMetal1
     - TopMetal1

The core was sized from the synthesized area. At the floorplan the full
configuration has 985,000 um2 of cells without ABC's buffers, and the tree and
the repairs add several percent more. The core leaves about 1.48 mm2 beside the
macros and their halos, so the routed cells fill about 70% of it, above the 65%
of pktbuf and hdrparse, as the plan asks. The row of macros is 2,246 um long, which
sets the core's width.

The power grid, the cut rows around the macros and the routing closures over
them are pktbuf's: Metal5 straps across every SRAM tie its Metal4 supply pins to
the TopMetal1 stripes, the rows stop 4 um above and below each macro, and
Metal2 to Metal4 are closed over each SRAM, except 3 um at its pin edges, from
global routing on (doc/pktbuf.rst, section Floorplan, gives the reasons).

Period
------

The line-store read sets the lowest period. The ``RM_IHPSG13_2P_256x32``
reads in 5.25 to 5.57 ns at the slow corner over its Liberty table, 5.57 ns at
the table's largest clock slew and load. With the 5% late derate, 0.21 ns of
setup and 0.10 ns of uncertainty, a read into a register needs at least
5.57 x 1.05 + 0.21 + 0.10 = 6.16 ns, the macro floor. The tone table reads in
4.96 to 5.39 ns, so it never binds before the line store. The
``RM_IHPSG13_2P_512x32`` would read in 6.56 to 6.70 ns and need about 7.3 ns,
which is why the line store uses the 256-word macro and packs a lane's four
lines into one word.

On the synthesized netlist of the trials' RTL (slow corner, ideal clocks, no wires, fanout
repaired) the line-store read to the window register takes 5.52 ns, the multiply
stage 6.48 ns, the first adder stage with three partial sums 6.31 ns, the
second 4.66 ns and each gain unit 6.81 ns of its two cycles. The deepest
single-cycle stage, the multiply stage, needs 6.79 ns with setup and
uncertainty, 10.2% beyond the floor. The stock tree clocks the SRAMs about
0.5 ns after the registers that take their data (runs/imgfilt-period.md), so the
routed reads need more than the floor.

``clk_px`` is to be set so that the routed slow-corner WNS lies between 5 and
10% of its period, on logic, with every SRAM read at positive slack. The trials
so far, and why none of them is in the band yet, are in
``runs/imgfilt-period.md``; until one is, the SDC keeps 6.4 ns and
``clk_reg`` twice that. The testbench runs at these periods too, since its
checks do not depend on them.

Constraints
-----------

One SDC (``blocks/imgfilt/flow/imgfilt.sdc``) serves the flow and both
sign-off modes, which set ``imgfilt_mode`` before sourcing it
(``imgfilt_func.sdc``, ``imgfilt_bypass.sdc``). The flow leaves the ``bypass``
strap free and gives it the pixel ports' input budget, so that its repair sees
both positions of the gain stage's input mux. Each sign-off mode holds the
strap by case analysis.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Value
     - Reason
   * - ``clk_px``, ``clk_reg``
     - see Period; ``clk_reg`` at twice ``clk_px``'s period
     - asynchronous to each other
   * - uncertainty
     - 0.10 ns setup, 0.05 ns hold
     - jitter and the tree's spread after extraction
   * - derate
     - 0.95 early, 1.05 late
     - on-chip variation
   * - max transition, max fanout
     - 1.0 ns, 8
     - as on pktbuf and hdrparse; 8 is the kit's Liberty default
   * - port budgets
     - 30% of the port's clock period, minimum 0, from the mean clock arrival at the registers
     - a sender or receiver of the same technology on the other side
   * - port drivers and loads
     - ``sg13g2_buf_4``, 10 fF
     -
   * - gain stage
     - multicycle path, setup 2 and hold 1, from ``gain_launch_sum`` and ``gain_launch_gain`` to ``gain_result``
     - each unit loads both on every second edge (section Gain stage)
   * - crossings
     - max delay of ``clk_px``'s period, no hold check
     - every crossing is a synchronizer or a handshake-held register
   * - resets
     - max delay of ``clk_px``'s period from the ports, no hold check
     - released through two-flop synchronizers

The multicycle path covers only paths from a unit's launch registers to its
own result register. The phase flop's path to the result register's load
enable is a single-cycle path and stays one.

Verification
------------

The testbench (``imgfilt_tb``) drives frames into the block with random gaps
between words and between frames, keeps a reference model of the filter, the
gain and the tone tables that follows the formula of section Pixels and
frames, and checks every output word and its flags at the exact latency. Its
own models of the two SRAMs fail the run on any cycle in which both ports of a
macro address the same word and either writes (for a tone table, whose ports
run on two clocks, on any two accesses less than the slower clock's period
apart). One checker a lane asserts the multicycle path as section Gain stage
states it. Each domain is reset in mid-traffic, and a transfer is offered in the
first cycle after each reset ends.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``frames``
     - random and structured frames (flat, ramps, impulses, checkerboard), lines of 4 to 256 words, 1 to 10 lines a frame, sets committed between frames, values that saturate at both ends (prints ``FIGURE words``)
   * - ``registers``
     - reset values, unmapped addresses, refusals, a commit that stays pending while no frame starts, readback of every register class
   * - ``lanes``
     - lanes disabled and enabled between frames and in mid-frame, tables loaded through the handshake, quick toggles, ``STATUS``
   * - ``bypass``
     - the strap at 1, changed only in pixel resets
   * - ``reset_px``, ``reset_reg``
     - each domain reset alone in mid-traffic, an access during each reset and one in the first cycle after it
   * - ``clocks``
     - ``clk_reg`` faster and slower than ``clk_px``, its period drifting during the run
   * - ``reset_px_resume``
     - a pixel reset after a frame's first line and two words of its second, and the rest of the frame from the start of its third line without ``in_sof``, 3 to 10 cycles after the release, for lines of 4 to 12 words
   * - ``reset_px_first``
     - frames that wait at the input through a pixel reset and are taken on the first edge at which ``in_ready`` is high
   * - ``reset_reg_coef``, ``reset_reg_gain``
     - a short register reset just after a frame with a committed set has started, then shadow writes repeated until accepted (``clk_px`` 20 ns with ``clk_reg`` 12.8 ns, and 6.4 ns with 2.0 ns), at phases drawn from the seed
   * - ``reset_px_enable``
     - a frame of 12 lines with one lane disabled, cut by a pixel reset in its third line and continued from its fourth without ``in_sof`` at about one word in four cycles, with every lane enabled after two of those lines; the lane must give ``TONE[l][g]`` from the word at which it is on
   * - ``reset_reg_disable``, ``reset_reg_disable_slow``
     - a lane disabled with no frame open, a register reset of 0.4 ns at 240 times spread over the six ``clk_px`` cycles after the write's ``reg_ack``, and the write offered again at the release; from the ``STATUS`` read that shows the table open, every table access must be accepted until the lane is enabled again, and a frame then checks the lane (``clk_px`` 6.4 and 12.8 ns, ``clk_reg`` 2.0 ns)

While no frame is open after a pixel reset, the reference model gives every word
the lanes in effect when it is taken. A word taken before one ``clk_reg`` cycle
and three ``clk_px`` cycles have passed since a ``LANE_ENABLE`` write's
``reg_ack`` may have either set, but a lane that has switched may not switch
back.

The testbench is written in Verilator, which has no X, so the unknown-value
checks on the SRAM models and on ``out_data`` cannot fire; a word that was
never written reads as a random value instead, so a leak of such a word shows
as a data mismatch. For the same reason the power-on sequence releases the
pixel reset for two edges and asserts it again, because a reset synchronizer
that starts low would give the flops on the lanes' gated clocks no reset edge.
Only ``clk_reg`` drifts. The runs are made with ``make tb BLOCK=imgfilt
CONFIG=full`` and ``CONFIG=reduced``, and CI runs the full one. Every run
passes in both configurations.
