hdrparse: header parser with match table
========================================

hdrparse reads a stream of Ethernet frames on ``clk_rx`` and turns the headers of
each frame into one metadata word: where the L3, L4 and payload start, which
protocols were found, the 5-tuple, the VLAN tags and any errors. It understands up
to two VLAN tags, IPv4 (and checks its header checksum), IPv6, TCP and UDP. The
metadata words cross to the output clock through a dual-clock FIFO. There a small
match table, loaded over a register bus, gives every word a class before it
leaves the block.

The block is the second test case for the ECO tool. It has two clock domains, a
mode in which the output domain runs on the receive clock divided by two, no
macros, and wide select nets (the VLAN decode steers 592 region flops, the IPv4
header length steers the L4 alignment) that the stock repair has to buffer.

Frames
------

A frame arrives as beats of ``DATA_BYTES`` bytes. The first byte of a beat is in
``in_data[7:0]``, the next in ``in_data[15:8]`` and so on, so byte ``k`` of the
frame is in lane ``k % DATA_BYTES`` of beat ``k / DATA_BYTES``. The first beat
carries ``in_sop``, the last carries ``in_eop`` and gives in ``in_empty`` the
number of unused lanes at its top. A beat moves on a rising edge of ``clk_rx`` at
which ``in_valid`` and ``in_ready`` are both high. ``in_ready`` never depends on
``in_valid``.

The block keeps the first 96 bytes of each frame in its window and counts the
frame's length in bytes (saturating at 65,535). Bytes past the end of the frame
read as zero, so a field that lies beyond the end comes out as 0. Frames of any
length from one byte are accepted. A beat without ``in_sop`` that arrives outside
a frame is taken and discarded, and an ``in_sop`` inside a frame abandons the
frame without a metadata word.

The port takes one beat per cycle. After an end of frame it takes the next beat in
the following cycle if the parser's first stage is empty, which it is unless the
output side has backed up. Otherwise ``in_ready`` stays low until that stage takes
the window.

Parsing rules
-------------

Offsets count bytes from the start of the frame. All multi-byte fields are in
network order.

1. If bytes 12 to 13 hold 0x8100 or 0x88A8, an outer VLAN tag follows, with its
   VID in the low 12 bits of bytes 14 to 15. If bytes 16 to 17 then hold 0x8100,
   an inner tag follows with its VID at bytes 18 to 19. The two bytes after the
   tags are the ethertype, and the L3 offset is 14 plus 4 for each tag. A third
   tag's TPID (or an S-tag in second place) is therefore taken as an unknown
   ethertype.
2. Ethertype 0x0800 is IPv4 and 0x86DD is IPv6. Anything else leaves the frame as
   plain Ethernet, with the L4 and payload offsets equal to the L3 offset.
3. IPv4 has a header error when its version is not 4 or its IHL is below 5. Its
   header length is 4 x IHL, or 20 with a header error. IPv6 has a header error
   when its version is not 6, and its header length is always 40. Extension
   headers are not followed, so the protocol field is IPv4's protocol or IPv6's
   next header.
4. The L4 offset is the L3 offset plus the header length.
5. The L4 header is read only for IP without a header error, whose header ends
   within the frame (length at least the L4 offset), and which is not an IPv4
   fragment with a non-zero offset. It is TCP for protocol 6 and UDP for 17.
6. A TCP data offset below 5 is a header error, and the TCP header is then taken
   as 20 bytes long. Otherwise it is 4 x data offset bytes. A UDP header is 8
   bytes. The payload offset is the L4 offset plus that length, or the L4 offset
   when the frame has neither.
7. The checksum error is set for IPv4 without a header error whose header lies
   within the frame, when the ones' complement sum of its 2 x IHL header words is
   not 0xFFFF.
8. The frame is truncated when its length is below the L3 offset, when it is IP
   and its length is below the L4 offset, when it is IP without a header error
   and shorter than the L3 offset plus the stated length (IPv4 total length, or
   40 plus IPv6 payload length), or when it is TCP or UDP and shorter than the
   payload offset.

For example, a 74-byte frame with one VLAN tag, IPv4 with IHL 6 and TCP with data
offset 8 has the L3 offset 18, the L4 offset 42 and the payload offset 74. It is
not truncated, but one byte less would set the truncated bit through rule 8.

The window covers every field the rules read: two tags, a 60-byte IPv4 header and
the TCP flags end at byte 95.

Metadata word
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 15:0
     - ``length``
     - frame length in bytes
   * - 23:16, 31:24, 39:32
     - ``l3_offset``, ``l4_offset``, ``payload_offset``
     - offsets as in the parsing rules
   * - 47:40
     - ``protocol``
     - IPv4 protocol or IPv6 next header, 0 for other frames
   * - 55:48
     - ``tcp_flags``
     - byte 13 of the TCP header, 0 unless TCP
   * - 71:56, 87:72
     - ``src_port``, ``dst_port``
     - 0 unless TCP or UDP
   * - 99:88, 111:100
     - ``vlan_outer``, ``vlan_inner``
     - VIDs, 0 when the tag is absent
   * - 113:112
     - ``vlan_count``
     - 0, 1 or 2
   * - 114
     - ``multicast``
     - bit 0 of the destination MAC address
   * - 115, 116, 117, 118
     - ``ipv4``, ``ipv6``, ``tcp``, ``udp``
     - protocol flags
   * - 119
     - ``fragment``
     - IPv4 with MF set or a non-zero fragment offset
   * - 120, 121, 122
     - ``checksum_error``, ``header_error``, ``truncated``
     - errors
   * - 123 +: ``ADDRESS_BITS``
     - ``src_addr``
     - source address
   * - 123 + ``ADDRESS_BITS`` +: ``ADDRESS_BITS``
     - ``dst_addr``
     - destination address

An IPv4 address sits in the low 32 bits of its field, zero-extended. With
``ADDRESS_BITS`` = 128 an IPv6 address is carried whole. With 32 (the reduced
configuration) it is folded into 32 bits by XOR of its four words. Both are 0 for
frames that are not IP. The word is 379 bits wide at full size and 187 reduced.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_rx``
     - in
     - 1
     -
     - receive clock
   * - ``clk_out``
     - in
     - 1
     -
     - output clock in mode 1
   * - ``rst_rx_n``, ``rst_out_n``
     - in
     - 1 each
     - async
     - active-low resets of the receive and output domains
   * - ``out_clk_sel``
     - in
     - 1
     - static
     - 0 selects ``clk_out`` for the output domain, 1 selects ``clk_rx`` divided by two
   * - ``out_phase``
     - out
     - 1
     - ``clk_rx``
     - high in the ``clk_rx`` cycles in which the divided clock is high
   * - ``in_valid``, ``in_ready``, ``in_sop``, ``in_eop``
     - in, out, in, in
     - 1 each
     - ``clk_rx``
     - receive handshake and frame delimiters
   * - ``in_empty``
     - in
     - log2(``DATA_BYTES``)
     - ``clk_rx``
     - unused lanes of the last beat
   * - ``in_data``
     - in
     - ``DATA_BYTES*8``
     - ``clk_rx``
     - frame bytes
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1 each
     - output
     - metadata handshake
   * - ``out_meta``
     - out
     - 123 + 2 x ``ADDRESS_BITS``
     - output
     - metadata word
   * - ``out_class``, ``out_hit``, ``out_rule``
     - out
     - 8, 1, 4
     - output
     - class, whether a rule matched, and which (0 without a match)
   * - ``reg_req``, ``reg_write``
     - in
     - 1 each
     - output
     - register request and direction
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 8, 32
     - output
     - register word address and write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - output
     - one-cycle acknowledge, and read data held until the next one

A metadata word moves on a rising edge of the output clock at which ``out_valid``
and ``out_ready`` are both high. Words leave in the order in which their frames
ended. Once ``out_valid`` is high, ``out_meta``, ``out_class``, ``out_hit`` and
``out_rule`` hold until the word is taken, except across an output reset.

Clocks and modes
----------------

The receive domain runs on ``clk_rx``. It holds the capture window, the three
parser stages and the write side of the FIFO. The output domain holds the read
side of the FIFO, the classification, the output register, the match table, the
counters and the register bus.

In mode 1 (``out_clk_sel`` = 0) the output domain runs on ``clk_out``. In mode 2
(``out_clk_sel`` = 1) it runs on ``clk_rx`` divided by two. The divider and the
clock mux are kit cells in the top module, so their flat names are fixed for the
constraints.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Connection
   * - ``u_out_div_ff``
     - ``sg13g2_dfrbp_1``
     - clocked by ``clk_rx``, ``D`` from its own ``Q_N``, so it toggles
   * - ``u_out_div_buf``
     - ``sg13g2_buf_1``
     - driven by the flop's ``Q``; the divided clock is defined on its output ``X``
   * - ``u_out_clk_mux``
     - ``sg13g2_mux2_1``
     - ``A0`` = ``clk_out``, ``A1`` = divided clock, ``S`` = ``out_clk_sel``, ``X`` = output clock

In mode 1 the period of ``clk_out`` must be more than half and less than twice
that of ``clk_rx``. The FIFO's flush handshake needs this. A second reset of one
side that comes just after that side has dropped the request of an earlier
flush raises the request again. The reset side first samples the acknowledge
two of its edges after the release. If the other side has seen the drop only
just before the second reset and runs more than twice as slow, its acknowledge
of the earlier flush is still high at that sample and is taken for the new one.
The reset side then lets go, and it is emptied a second time when the other
side sees the new request, which loses a frame that came in between (with
``clk_out`` at four times the ``clk_rx`` period, the metadata word of a frame
offered right after the second reset never leaves). Inside the range the earlier
acknowledge has fallen by the first sample. In mode 2 the divided clock's edges
lie on ``clk_rx`` edges, which leaves a full ``clk_rx`` period of margin.

``out_clk_sel`` must be held steady while either domain is out of reset. The
divider and ``out_phase`` are reset by ``rst_out_n`` through a synchronizer on
``clk_rx``, so a receive reset leaves the divided clock running.

In mode 2 the metadata port and the register bus are both on the divided clock,
and ``out_phase`` tells a partner on ``clk_rx`` where its edges are.
``out_phase`` is a ``clk_rx`` flop that is high exactly in the cycles in which the
divided clock is high, so the outputs change just after the ``clk_rx`` edges that
end a cycle with ``out_phase`` low. A partner on ``clk_rx`` acts on the other
edges. At each rising edge of ``clk_rx`` at which it samples ``out_phase`` high, it
samples ``out_valid``, ``out_meta``, ``reg_ack`` and the other outputs, and it
drives ``out_ready`` and the bus inputs for the next divided-clock edge, one
``clk_rx`` cycle later. Both directions then have a full ``clk_rx`` period of
setup and hold margin.

.. list-table:: Mode 2 timing, one ``clk_rx`` cycle a column
   :header-rows: 1

   * - ``clk_rx`` cycle
     - n
     - n+1
     - n+2
     - n+3
   * - divided clock
     - low
     - high
     - low
     - high
   * - ``out_phase``
     - 0
     - 1
     - 0
     - 1
   * - output port
     - earlier word
     - word A
     - word A
     - word B
   * - partner
     -
     - at the end samples A, sets ``out_ready``
     -
     - at the end samples B
   * - transfer
     -
     -
     - A moves at the end of the cycle
     -

Match table
-----------

Each word is matched against ``NUM_RULES`` rules as it is loaded into the output
register. The key has three 32-bit words.

.. list-table::
   :header-rows: 1

   * - Key word
     - Bits
     - Content
   * - 0
     - 15:0, 31:16
     - ``dst_port``, ``src_port``
   * - 1
     - 31:0
     - low 32 bits of ``dst_addr``
   * - 2
     - 7:0, 19:8
     - ``protocol``, ``vlan_outer``
   * - 2
     - 20 to 27
     - ``ipv4``, ``ipv6``, ``tcp``, ``udp``, ``fragment``, any error, ``multicast``, at least one tag
   * - 2
     - 31:28
     - unused, read as 0

A rule matches when it is enabled and, in each key word, the bits set in its mask
equal its value. The lowest-numbered matching rule wins. It sets ``out_hit``,
gives its number in ``out_rule`` and its class in ``out_class``. Without a match
the class is ``DEFAULT_CLASS``. A rule should be disabled while its words are
written, since a word loaded between two writes is matched against the half-written
rule. For example, a rule with mask word 0 = 0x0000FFFF, value word 0 = 0x00000035,
mask word 2 = 0x00800000 and value word 2 = 0x00800000 matches UDP to port 53.

Registers
---------

The bus is a request and acknowledge handshake on the output clock. The master
holds ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` until it sees
``reg_ack``, which is high for one cycle. Every access is acknowledged in the cycle
after the request is seen, and the master may start the next one in the cycle after
the acknowledge. Reads of unmapped addresses return 0, and writes to them or to
read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - ``STATUS``
     - RO
     - bit 0 receive domain out of reset
     -
   * - 0x01
     - ``DEFAULT_CLASS``
     - RW
     - bits 7:0
     - 0
   * - 0x02
     - ``PACKETS``
     - RO
     - words that left the output port
     - 0
   * - 0x03
     - ``ERRORS``
     - RO
     - of those, words with an error bit set
     - 0
   * - 0x80 + 8r + k, k = 0 to 2
     - ``RULE_VALUE[r][k]``
     - RW
     - key word k to compare (word 2 has bits 27:0)
     - 0
   * - 0x83 + 8r + k, k = 0 to 2
     - ``RULE_MASK[r][k]``
     - RW
     - bits of key word k that take part (word 2 has bits 27:0)
     - 0
   * - 0x86 + 8r
     - ``RULE_ACTION[r]``
     - RW
     - bits 7:0 class, bit 31 enable
     - 0
   * - 0x87 + 8r
     - ``RULE_HITS[r]``
     - RO
     - words that left with this rule
     - 0

Counters are ``STAT_WIDTH`` bits wide, wrap, and read back zero-extended. They
count at the output handshake.

Reset of one domain
-------------------

Each reset input is asserted asynchronously and released through a two-flop
synchronizer in every domain that uses it. No port accepts a transfer while the
logic behind it is in reset: ``in_ready`` is low while the receive domain is in
reset, and ``out_valid`` and ``reg_ack`` are low while the output domain is. Each
port is released at the second edge of its clock after the release, so the first
transfer is on the third. In mode 2 the divided clock's first rising edge comes on
the third ``clk_rx`` edge after the release of ``rst_out_n``, and the output
domain's edges are counted from there. A reset may be shorter than a clock cycle.

Each side of the FIFO is reset with its own domain, and a reset of either domain
empties both sides. The side in reset raises a request flag at once. The other
side sees it through a two-flop synchronizer, empties itself on its own clock and
returns the flag as an acknowledge. The side in reset lets go only after its reset
has ended and the acknowledge has come back and gone again, so neither side runs
while the other still holds old pointers. While a side is held it reports ``full``
or empty. Both flags change only on an edge of their reader's own clock or in the
reader's own reset, and the head entry changes on a write edge only while the read
side sees the FIFO empty. The FIFO carries words again within about ten cycles of
the slower clock after the reset ends.

**Receive reset** (``rst_rx_n``). The window and the parser are emptied. The frame
being received is lost, and the rest of its beats are discarded as beats outside a
frame. Every word still in the parser is lost. The output side goes on taking
words from the FIFO until it sees the request, two or three output-clock edges
after the reset starts, and then empties the FIFO, so those words leave normally
and the rest are lost. A word already in the output register stays there and
leaves normally. The table and the counters are kept. ``STATUS`` bit 0 reads 0
from two or three output-clock edges after the reset starts until four
output-clock edges after its release.

**Output reset** (``rst_out_n``). The output register, the match table,
``DEFAULT_CLASS`` and the counters are reset, and both sides of the FIFO are
emptied, so the words in the FIFO and the output register are lost. The write side
goes on taking words from the parser until it sees the request, two or three
``clk_rx`` edges after the reset starts, and those words are lost too. The parser
keeps the rest and holds them while the write side is held, so the words lost are
always the oldest ones. The receive port goes on taking frames until the parser is
full, and then holds ``in_ready`` low. The held words leave after the reset with
the table as it is then, which is empty until the master writes it again. In mode
2 the divided clock stops during the output reset. A request still held when the
output domain leaves reset is served as a new one.

Clock-domain crossings
----------------------

Every crossing is synchronized, and no multi-bit value goes through a synchronizer
bit by bit. The bound is the most delay that the constraints allow on the
crossing's data paths.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
     - Bound
   * - ``clk_rx``
     - output
     - FIFO write pointer, 3 bits
     - Gray code, two-flop synchronizer
     - one output period, at most one ``clk_rx`` period
   * - output
     - ``clk_rx``
     - FIFO read pointer, 3 bits
     - Gray code, two-flop synchronizer
     - one ``clk_rx`` period
   * - ``clk_rx``
     - output
     - FIFO entries, one metadata word each
     - written before the pointer that exposes them
     - one output period, at most one ``clk_rx`` period
   * - ``rst_rx_n``
     - ``clk_rx``, output
     - receive reset, ``STATUS`` bit 0
     - asynchronous assertion, two-flop release, and for ``STATUS`` two more flops
     - not timed
   * - ``rst_out_n``
     - output, ``clk_rx``
     - output reset, divider reset
     - asynchronous assertion, two-flop release
     - not timed
   * - ``clk_rx``
     - output
     - FIFO flush request of the receive side, and its acknowledge of the output side's request
     - two-flop synchronizer each
     - one output period, at most one ``clk_rx`` period
   * - output
     - ``clk_rx``
     - FIFO flush request of the output side, and its acknowledge of the receive side's request
     - two-flop synchronizer each
     - one ``clk_rx`` period
   * - ``out_clk_sel``
     - all
     - clock select
     - static
     - not timed

Four FIFO entries cover the round trip: a push becomes visible to the reader after
two output-clock edges, and the freed entry to the writer after two ``clk_rx``
edges, while a frame takes at least one beat and in normal traffic eight or more.
In mode 2 the port and ``out_phase`` are synchronous to ``clk_rx``.

Parameters and size
-------------------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Full
     - Reduced
   * - ``DATA_BYTES``
     - 8
     - 4
   * - ``NUM_RULES``
     - 8
     - 2
   * - ``ADDRESS_BITS``
     - 128
     - 32
   * - ``STAT_WIDTH``
     - 16
     - 12
   * - ``FIFO_DEPTH``
     - 4
     - 4

The define ``HDRPARSE_REDUCED`` selects the reduced defaults. ``DATA_BYTES`` must
be a power of two that divides 96, ``NUM_RULES`` lies between 1 and 16, and
``FIFO_DEPTH`` is a power of two of at least 4.

The plan gave the block about 22,000 cells. We wrote the parser for its function
and counted afterwards. A plain synthesis (Yosys with ABC on the typical Liberty,
hierarchy kept) gives 24,242 cells at full size:

.. list-table:: Cells by unit, full size
   :header-rows: 1

   * - Unit
     - Cells (plain synthesis)
     - Flops (flow's synthesis)
   * - parser (three stages)
     - 9,704
     - 1,396
   * - register bus, match table and counters
     - 5,370
     - 1,745
   * - FIFO (4 x 379 bits)
     - 3,473
     - 1,498
   * - capture window
     - 3,163
     - 651
   * - classification and output register
     - 2,512
     - 382
   * - synchronizers, divider and top
     - 20
     - 14
   * - total
     - 24,242
     - 5,686

The window keeps only the bytes that the parser reads, so 651 of its 787 flops
remain (the MAC addresses are dropped but for the multicast bit).
The flow's own synthesis (``ABC_AREA`` = 1, whose script maps for delay) gives
32,401 cells once its 10,318 buffers are taken out, and 20,180 in the reduced
configuration. That is 1.47 times the planned 22,000, just inside sign-off's size
limit of 1.5 times (33,000). The reduced configuration is not much smaller, because the parser
itself, which no parameter shrinks, is most of the block. Every flop without a
reset gets a tie cell in the flow (3,855 at full size), and the tree and the
repairs add buffers on top. The routed counts are in the calibration record.

Verification
------------

The testbench (``hdrparse_tb``) builds random frames byte by byte: plain Ethernet,
zero to three tags, IPv4 with options and fragments, IPv6, TCP, UDP and other
protocols, with bad checksums, bad versions and IHLs, bad TCP data offsets, stated
lengths longer than the frame and frames cut short at any byte. Ports and addresses
come from small pools half of the time, and the rules are built from the same pools
so that they match often. A reference model in the testbench applies the parsing
rules to the frame's bytes and the match rules to the result, and every word, class
and rule leaving the block is checked against it, as are the counters. The receive
side has random gaps, stray beats and abandoned frames, and the output side has
random stalls with phases of 95% stalls, so that the FIFO fills and the receive
port is held off.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``traffic``
     - 1,500 frames against a random table (prints ``FIGURE cycles``)
   * - ``registers``
     - defaults, unmapped and read-only addresses, every rule word, four tables against fresh traffic
   * - ``reset_rx``, ``reset_out``
     - four resets of one domain in mid-traffic, with a drifting ``clk_out``
   * - ``mode2``, ``mode2_resets``
     - output domain on the divided clock, partner on ``clk_rx`` and ``out_phase``, with both resets
   * - ``drift``
     - ``clk_out`` sweeps between 80% and 120% of its period
   * - ``reset_alone``, ``mode2_reset_alone``
     - in mode 1 with a drifting ``clk_out`` and in mode 2, two of each: an output reset in the cycle in which
       the parser offers a word to a FIFO with room, an output reset over a full backlog, and a receive reset
       while the output side pops a full FIFO
   * - ``double_reset``
     - a second short reset of either domain, swept in eighths of a ``clk_rx`` cycle through the end of the
       first reset's flush, then a two-beat frame whose metadata word must leave alone; at 5.7/5.7 ns, with
       ``clk_out`` at 1.9 and 0.55 times ``clk_rx``'s period, and in mode 2 (811 points)

A reset makes every word that is still expected optional, since the bench cannot
see whether a word had reached the output register. Words after the reset must
arrive in order and exactly. The sender holds its next beat through a receive
reset, so a beat is offered in the first cycle after it, and the bench fails if
``in_ready`` is not high by the second edge. A register read is offered during each
output reset and must complete with the reset value once the reset ends.
Separate monitors fail the run if ``in_ready``, ``out_valid`` or ``reg_ack`` is high
during its domain's reset. Across an output reset the words lost must be a prefix of
the outstanding ones, at most the FIFO's depth plus the output register. Monitors
bound into the block (``tb/hdrparse_monitors.sv``, built by ``tb.mk``) fail every
run in which the FIFO's ``full`` or ``empty``, or its head entry while the FIFO is
not empty, changes other than on an edge of its reader's clock while the reader is
out of reset, since a level that falls asynchronously into running logic is not
seen by zero-delay simulation. The same file copies the FIFO's status out for
``reset_alone`` and ``mode2_reset_alone``. Sign-off's copy of the bench may not
reach into the design, so it is built without that file and runs the other eight.
Every run fails at its start if its clocks in mode 1, at the ends of the drift,
lie outside the range given in section Clocks and modes.

Every run passes in both configurations, and at the periods of the calibration
trials as well (4.0 to 6.1 ns, each clock alone, twelve seeds), a sweep last run
before the FIFO's flush handshake. Sign-off's function checks pass on the full
configuration at 89f280d with 100% of the RTL's lines and 157 of its 158
branches, and with 28 of 30 drawn mutants and 20 of 20 control mutants caught.
The branch left over is the saturation of the frame length at 65,535 bytes,
which the bench's frames (at most 256 bytes) never reach. The reduced
configuration passed the same checks before the flush handshake and has not
been run through them since.

Floorplan
---------

The block has no macros, so the core is a square sized from the synthesized area.
Without ABC's buffers the full configuration has 513,783 um2 of cells and the
reduced one 297,149 um2. The first full run (calibration trial E, 965 um core)
grew from that to 683,463 um2 once routed, by 33%: 3,896 ties for the flops
without reset, and 8,735 buffers from the fanout limit of 8, the tree and the
repairs. pktbuf grew by 32% in the same way. At 65% the full core needs
683,463 / 0.65 = 1,051,000 um2, and the reduced one 297,149 x 1.33 / 0.65 =
608,000 um2.

.. list-table::
   :header-rows: 1

   * - figure
     - full
     - reduced
   * - die (um)
     - 1065 x 1065
     - 820 x 820
   * - core (um)
     - 1025 x 1025, 20 um in from the die edge
     - 780 x 780
   * - top routing layer for signals
     - Metal5
     - Metal5

The 20 um margin holds the platform's power ring, 4.5 um from the core with two
5 um rings 2 um apart. Signals route on Metal2 to Metal5 with the global-routing
adjustments of pktbuf (0.65 on Metal2, 0.5 on Metal3, 0.15 above), and the tracks
follow the cells' pitches.

Period
------

Both clocks run at 5.7 ns, and the divided clock of mode 2 at 11.4 ns. hdrparse has
no SRAM, so the period only has to sit where the stock repair runs out, with a
routed slow-corner WNS of 5 to 10% of it. The two clocks share one period because
the FIFO entries feed the output domain's classification through a crossing
bounded by the faster clock, so a faster ``clk_out`` would gain the output logic
nothing. The worst paths are the output domain's match, from the FIFO read pointer
through the 4-entry read multiplexer, the eight rule comparisons and the priority
to ``out_class``, the register read multiplexer behind ``reg_addr``, and the frame
length counter behind ``in_empty`` and ``in_valid``.

Two full runs from the same RTL fixed the figure. At 6.0 ns the routed WNS was
-0.282 ns (4.7%), at 5.4 ns -0.528 ns (9.8%). The share grows by about 0.85
points per 0.1 ns, so 5.7 ns should give about 7.2%, and the full start built at
5.7 ns on the final core came to -0.437 ns (7.7%). The trials, and the checksum
that had to be rewritten on the way, are described in the calibration record.
The start built again from the FIFO's flush handshake and the mode-2 budgets came
to -0.787 ns (13.8%), outside the band, on the output domain's match path named
above. The period was not derived again for it (``runs/mended-starts.md``).

Constraints
-----------

One SDC (``blocks/hdrparse/flow/hdrparse.sdc``) serves the flow and both sign-off
modes. The flow sees both inputs of the clock mux, with ``clk_out`` and the divided
clock in logically exclusive groups, so its repair covers both modes. Each sign-off
mode holds ``out_clk_sel`` by case analysis (``hdrparse_func.sdc``,
``hdrparse_div.sdc``). The limits are those of pktbuf.

.. list-table::
   :header-rows: 1

   * - constraint
     - value
     - reason
   * - uncertainty
     - 0.10 ns setup, 0.05 ns hold
     - jitter and the tree's spread after extraction
   * - derate
     - 0.95 early, 1.05 late, cells and nets
     - on-chip variation
   * - max transition
     - 1.0 ns on every net
     - as pktbuf, to keep the timer away from the tables' last points
   * - max fanout
     - 8
     - the kit's Liberty default
   * - port budgets
     - 30% of the port's clock period, minimum 0, from the mean clock arrival at the registers
     - a partner of the same technology on the other side
   * - mode-2 budgets of the metadata port and the register bus
     - 7.41 ns against ``clk_div`` (11.4 - 0.7 x 5.7), and for outputs the divider's insertion delay on top
     - the partner on ``clk_rx`` samples an output one ``clk_rx`` period after the divided edge that launched it,
       and drives an input one period before the divided edge that takes it, each with 30% of ``clk_rx``
   * - port drivers and loads
     - sg13g2_buf_4, 10 fF
     -
   * - crossings
     - max delay of the faster clock's period, never more than ``clk_rx``'s, no hold check
     - every crossing is a Gray pointer, a FIFO entry, a flush flag or a reset synchronizer
   * - resets
     - max delay of the ``clk_rx`` period from the ports, no hold check
     - released through two-flop synchronizers
