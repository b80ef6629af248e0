pktbuf: packet buffer with output scheduler
===========================================

pktbuf stores packets that arrive on ``NUM_PORTS`` ingress ports and sends them
out of ``NUM_PORTS`` egress ports. Every packet names its egress port and its
traffic class in its first word. The block writes it into a fixed-size slot of
that egress port's SRAM banks and appends a descriptor to the ring of its class.
Each egress port has its own scheduler, which picks the next class by strict
priority or deficit round robin, reads the packet back and pushes it into a
dual-clock FIFO. The egress side frames the packet, appends a CRC-32 and sends
it, optionally limited by a token bucket. Configuration and counters are reached
over a small register bus.

The block is our test case for the ECO tool, so it is written to be realistic
rather than minimal. It has three clock domains, a divided-clock mode, twelve
SRAMs at full size and a scheduler whose decoded queue select fans out to every
per-queue register.

Packets
-------

A packet is a header word followed by 1 to 31 payload words. The header carries
``in_sop``, the last payload word carries ``in_eop``.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 3:0
     - destination
     - egress port, taken modulo ``NUM_PORTS``
   * - 10:8
     - class
     - traffic class, taken modulo ``NUM_CLASSES``
   * - 23:16
     - length
     - number of payload words
   * - 31:24, 15:11, 7:4
     - free
     - carried through unchanged (the testbench keeps a packet tag here)

With nine classes (the drop configuration, see Parameters and size) the class
field takes bit 11 as well. A header with bit 11 set goes to class 8 whatever
bits 10:8 hold, and one with bit 11 clear goes to the class in bits 10:8, so
the free bits are 31:24, 15:12 and 7:4. For example, the header 0x00010A02 is
class 8 of port 2 with one payload word in the drop, and class 2 of port 2 in
the full configuration.

A packet is good when the number of payload words equals the length field and
the length lies between 1 and ``SLOT_WORDS - 1`` (31). Every other packet is
dropped at its eop and counted in its queue's drop counter. A header that
carries ``in_eop`` is such a packet, with no payload words. Words that arrive
outside a packet, that is without ``in_sop`` while the port waits for a header,
are taken and discarded.

On egress the port sends the header, the payload and one more word with
``out_eop``, which holds the CRC-32 of the header and payload words. The CRC is
the Ethernet one (reflected polynomial 0xEDB88320, start value all ones, result
inverted), with each word fed least significant bit first. That equals the
common byte-wise CRC-32 of the words stored little-endian. For example, a
header 0x00010000 followed by the payload word 0x12345678 ends with the CRC
word 0x20575402.

Ports
-----

Vectors are packed, with port ``p`` in bits ``p*32 +: 32`` of the data buses and
in bit ``p`` of the flags.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_in``
     - in
     - 1
     -
     - ingress and core clock
   * - ``clk_eg``
     - in
     - 1
     -
     - egress clock in mode 1
   * - ``clk_reg``
     - in
     - 1
     -
     - register bus clock
   * - ``rst_in_n``, ``rst_eg_n``, ``rst_reg_n``
     - in
     - 1 each
     - async
     - active-low resets of the core, egress and register domains
   * - ``eg_clk_sel``
     - in
     - 1
     - static
     - 0 selects ``clk_eg`` for the egress domain, 1 selects ``clk_in`` divided by two
   * - ``eg_phase``
     - out
     - 1
     - ``clk_in``
     - high in the ``clk_in`` cycles in which the divided clock is high
   * - ``in_valid``, ``in_ready``, ``in_sop``, ``in_eop``
     - in, out, in, in
     - ``NUM_PORTS`` each
     - ``clk_in``
     - ingress handshake and packet delimiters
   * - ``in_data``
     - in
     - ``NUM_PORTS*32``
     - ``clk_in``
     - ingress words
   * - ``out_valid``, ``out_ready``, ``out_sop``, ``out_eop``, ``out_err``
     - out, in, out, out, out
     - ``NUM_PORTS`` each
     - egress
     - egress handshake, delimiters and the error flag
   * - ``out_data``
     - out
     - ``NUM_PORTS*32``
     - egress
     - egress words
   * - ``reg_req``, ``reg_write``
     - in
     - 1 each
     - ``clk_reg``
     - register request and direction
   * - ``reg_addr``
     - in
     - 10
     - ``clk_reg``
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid with ``reg_ack`` and held until the next one

A word moves on a rising clock edge at which valid and ready are both high.
``in_ready`` never depends on ``in_valid``. A source may lower ``in_valid``
before its word is taken. Once ``out_valid`` is high, the word and its flags
hold until it is taken, except across a reset of the egress domain.

Clocks and modes
----------------

The core domain runs on ``clk_in``. It holds the ingress ports, the buffer
manager, all SRAMs, the descriptor rings, the schedulers and the write side of
the egress FIFOs. The egress domain holds the read side of the FIFOs, the
framing with its CRC, the shapers and the egress counters. The register domain
holds the bus and the configuration registers.

In mode 1 (``eg_clk_sel`` = 0) the egress domain runs on ``clk_eg``. In mode 2
(``eg_clk_sel`` = 1) it runs on ``clk_in`` divided by two. The divider and the
clock mux are kit cells placed in the top module, so their flat names are fixed
for the constraints.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Connection
   * - ``u_eg_div_ff``
     - ``sg13g2_dfrbp_1``
     - clocked by ``clk_in``, ``D`` from its own ``Q_N``, so it toggles
   * - ``u_eg_div_buf``
     - ``sg13g2_buf_1``
     - driven by the flop's ``Q``; the divided clock is defined on its output ``X``
   * - ``u_eg_clk_mux``
     - ``sg13g2_mux2_1``
     - ``A0`` = ``clk_eg``, ``A1`` = divided clock, ``S`` = ``eg_clk_sel``, ``X`` = egress clock

``eg_clk_sel`` must be held steady while any domain is out of reset. The
divider and ``eg_phase`` are reset by ``rst_eg_n`` (through a synchronizer on
``clk_in``), so a core reset leaves the divided clock running and the egress
side can still close the packet in flight.

In mode 2 the egress ports are on the divided clock, and ``eg_phase`` tells a
receiver on ``clk_in`` where that clock's edges are. ``eg_phase`` is a ``clk_in``
flop that is high exactly in the cycles in which the divided clock is high. The
egress outputs change just after the ``clk_in`` edges that end a cycle with
``eg_phase`` low, which are the rising edges of the divided clock. A receiver on
``clk_in`` therefore acts on the other edges. On each rising edge of ``clk_in``
at which it samples ``eg_phase`` high, it samples ``out_valid``, ``out_data``
and the flags, and it sets ``out_ready`` for the next divided-clock edge, one
``clk_in`` cycle later. The word moves at that edge when ``out_valid`` was high
and the receiver set ``out_ready``. Both directions then have a full ``clk_in``
period of setup and hold margin. The testbench's mode-2 receiver uses only
``clk_in`` and ``eg_phase``.

.. list-table:: Mode 2 timing, one ``clk_in`` cycle a column
   :header-rows: 1

   * - ``clk_in`` cycle
     - n
     - n+1
     - n+2
     - n+3
   * - divided clock
     - low
     - high
     - low
     - high
   * - ``eg_phase``
     - 0
     - 1
     - 0
     - 1
   * - egress outputs
     - earlier word
     - word A
     - word A
     - word B
   * - receiver
     -
     - at the end samples A, sets ``out_ready``
     -
     - at the end samples B
   * - transfer
     -
     -
     - A moves at the end of the cycle
     -

Queues and scheduling
---------------------

An ingress port holds the header until the destination port grants its write
channel and a free slot. Each egress port grants one ingress port at a time,
round robin, and keeps the grant until that packet's eop. While it waits for
the grant the ingress port holds ``in_ready`` low. Packets to the same egress
port and class leave in the order in which their eops were accepted.

An egress port takes the next packet only when it is enabled, its FIFO is empty
and the last packet's CRC word, or the error word that cut it, has left the
port. At most one packet of each egress port is outside its queue at any time.
The choice is made as follows.

1. If any non-empty class has its strict bit set, the highest such class wins.
2. Otherwise a non-empty, non-strict class with a positive deficit is eligible.
   The first eligible class at or after the class last served by this rule
   wins. After a core reset that pointer is class 0.
3. If no class is eligible, every non-empty non-strict class adds its quantum
   (0 counts as 1) to its deficit, and the choice is made again.

A disable that takes effect while rule 3 adds quanta ends the choice without a
packet, and the quanta already added stay.

The round-robin order is circular over the classes that exist, so with nine
classes class 8 is followed by class 0, and under rule 1 class 8 is the highest.

When the descriptor has been read, the winner's deficit drops by the packet's
word count including the header. A class whose queue is then empty has its
deficit set to 0. A class can therefore overdraw by up to one packet, which it
repays in later rounds. Strict classes keep their deficit unchanged, also when
their queue empties.

The testbench checks this order exactly on a backlog built while the port is
disabled, and checks the order within each class everywhere else.

Registers
---------

The bus is a request and acknowledge handshake on ``clk_reg``. The master holds
``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` until it sees
``reg_ack``, which is high for one cycle. It may start the next request in the
cycle after the acknowledge. Reads of unmapped addresses return 0 and writes to
them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000 + p
     - ``PORT_CTRL[p]``
     - RW
     - bit 0 egress enable, bit 1 shaper enable, bits 15:8 shaper rate
     - 0x8001
   * - 0x040 + 8p + c
     - ``QUEUE_CFG[p][c]``
     - RW
     - bits 5:0 DRR quantum in words, bit 8 strict priority
     - 0x0020
   * - 0x100 + 32p + 4c
     - ``RX_PACKETS[p][c]``
     - RO
     - good packets accepted into the queue
     - 0
   * - 0x101 + 32p + 4c
     - ``RX_BYTES[p][c]``
     - RO
     - bytes of those packets, 4 per word including the header
     - 0
   * - 0x102 + 32p + 4c
     - ``DROPS[p][c]``
     - RO
     - bad packets dropped at ingress
     - 0
   * - 0x200 + 4p
     - ``TX_PACKETS[p]``
     - RO
     - packets sent with a CRC word
     - 0
   * - 0x201 + 4p
     - ``TX_ERRORS[p]``
     - RO
     - packets ended by an error word
     - 0
   * - 0x202 + 4p
     - ``TX_BYTES[p]``
     - RO
     - 4 per word sent, CRC and error words included
     - 0
   * - 0x080 + p
     - ``QUEUE_CFG[p][8]``
     - RW
     - as ``QUEUE_CFG[p][c]``
     - 0x0020
   * - 0x300 + 4p
     - ``RX_PACKETS[p][8]``
     - RO
     - as ``RX_PACKETS[p][c]``
     - 0
   * - 0x301 + 4p
     - ``RX_BYTES[p][8]``
     - RO
     - as ``RX_BYTES[p][c]``
     - 0
   * - 0x302 + 4p
     - ``DROPS[p][8]``
     - RO
     - as ``DROPS[p][c]``
     - 0
   * - 0x3F0
     - ``STATUS``
     - RO
     - bit 0 core out of reset, bit 1 egress out of reset
     -

Bits that no field names read 0, and writes to them are ignored.

In the ``8p + c`` and ``32p + 4c`` windows the class ``c`` runs from 0 to 7.
The ninth class of the drop has windows of its own at 0x080 and 0x300, because
the first two windows have no room left with eight ports of eight classes. A class keeps its
address in every configuration, and the ninth class's addresses are unmapped
where there are eight classes or fewer.

Counters are ``STAT_WIDTH`` bits wide, wrap, and read back zero-extended. The
queue counters live in the core domain and the port counters in the egress
domain. A counter read is forwarded there and answered from a held register,
which takes about three cycles of the owning domain's clock and two of
``clk_reg``. While the owning domain is in reset the read returns 0 without
being forwarded. A read already forwarded when the owning domain's reset comes
returns the counter as it was before the reset or as it is after it, never a
mix of the two, because the held register is acknowledged one edge after it
samples the counter and only if no reset came in between. A read of a counter,
or a copy, starts only once the previous one's request has fallen and the
target's acknowledge of it has been seen low, about three cycles of the
target's clock and two of ``clk_reg`` after the previous one ended.

The configuration registers are copied to the core and egress domains over and
over. A write is acknowledged only while no core copy is in progress, which
costs at most one copy (about three cycles of ``clk_in`` and of ``clk_reg``),
and it takes effect with the next copy. The egress copy takes its fields from a
register that is loaded as the copy starts, so no write waits for it. No copy
starts while the target domain is in reset. The shaper gives the port
``rate``/256 words per egress clock on average, with a bucket of just under
four words.

``STATUS`` shows ``rst_in_n`` and ``rst_eg_n`` through two flops on ``clk_reg``
that have no reset, so it is right in the first read after a register reset
too. A reset of either domain shorter than two ``clk_reg`` cycles may not show
in it at all.

Reset of one domain
-------------------

Each reset input is asserted asynchronously and released through a two-flop
synchronizer in every domain that uses it. No port accepts a transfer while the
logic behind it is in reset. ``in_ready`` is low while the core is in reset,
``out_valid`` is low while the egress domain is in reset, and ``reg_ack`` stays
low while the register domain is in reset. Each is released on the second edge
of its clock after the release, so the first transfer is on the third.

Logic that keeps running never reads a level that another domain's reset
clears at once. It learns of the reset through two flops on its own clock, two
or three of its edges after the input falls, and whatever it samples from the
reset side is held until it has let go. A reset may be shorter than a clock
cycle, since each reset synchronizer and each FIFO's notice holds the reset
until it has been seen.

**Core reset** (``rst_in_n``). Every queue is emptied, every slot is freed and
the queue counters are cleared. Packets being received are lost, and the rest
of such a packet is discarded as words outside a packet. Both sides of every
egress FIFO are emptied, the egress side two or three egress edges later. At
that edge, a packet whose first word has already been presented (``out_valid``
with ``out_sop``) and whose CRC word has not yet been loaded ends with one extra
word with ``out_err`` and ``out_eop`` high and data 0. That word is loaded once
the output register is free, however long the receiver stalls. Its words that
were still in the FIFO are lost. A packet whose CRC word is already presented
completes normally. The port takes its next packet only once that error word,
or that CRC word, has been taken, so a packet that arrives meanwhile stays
queued, and a later reset of either domain finds it there. No other packet
accepted before the reset leaves the block. The egress counters keep counting
and count the error word as an error packet. The core's copy of the
configuration returns to its defaults until the next copy.

**Egress reset** (``rst_eg_n``). The FIFOs, the framing, the shapers and the
egress counters are reset. Two or three ``clk_in`` edges later the core side of
every FIFO is emptied, and the scheduler abandons the packet it has taken, if
any, and frees its slot, so that packet is lost whether or not some of its
words had already left. A receiver sees no eop for a packet cut this way, and
the next word of the port carries ``out_sop``. Every packet still queued stays
queued and is sent after the reset. The ingress ports keep accepting packets.
The egress copy of the configuration returns to its defaults until the next
copy. In mode 2 the divided clock stops during the egress reset. Its first rising
edge after the release comes on the third ``clk_in`` edge, and ``eg_phase`` is
high in the cycle after that edge.

**Register reset** (``rst_reg_n``). The configuration registers return to their
defaults, and no counter is cleared, since none lives in this domain. A read
that was waiting for another domain when the reset came is abandoned and must
be repeated, and a request still held when the register domain leaves reset is
served as a new one. The handshake under an abandoned read or a copy is not cut
off, though. Its request stays up until the target's acknowledge has been seen,
and the index and registers that it holds do not change meanwhile, so the next
read of that domain waits for it to end. The registers take their defaults at
the first ``clk_reg`` edge with no core copy in progress, at most one copy after
the reset came, and read as the defaults until then. A write waits for that edge. The
copies then bring the defaults into the core and egress domains, and until they
arrive the datapath runs on the configuration it had.

The handshakes between the register domain and a target domain are reset only
while both domains are in reset. In mode 2 a copy or read that meets an egress
reset therefore waits for the divided clock to run again.

Clock-domain crossings
----------------------

Every crossing is synchronized, and no multi-bit value goes through a
synchronizer bit by bit. The bound is the most delay that the constraints must
allow on the crossing's data paths.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
     - Bound
   * - ``clk_in``
     - egress
     - FIFO write pointer, 4 bits a port
     - Gray code, two-flop synchronizer
     - one egress period
   * - egress
     - ``clk_in``
     - FIFO read pointer, 4 bits a port
     - Gray code, two-flop synchronizer
     - one ``clk_in`` period
   * - ``clk_in``
     - egress
     - FIFO entries, 34 bits a port
     - written before the pointer that exposes them
     - one egress period
   * - ``clk_reg``
     - ``clk_in``
     - core configuration
     - four-phase request and acknowledge, registers held while requested
     - two ``clk_in`` periods
   * - ``clk_reg``
     - egress
     - egress configuration
     - as above
     - two egress periods
   * - ``clk_reg``
     - ``clk_in``, egress
     - counter read request and index
     - four-phase request and acknowledge, index held
     - two destination periods
   * - ``clk_in``, egress
     - ``clk_reg``
     - counter read acknowledge and data
     - data held from before the acknowledge until the next request
     - two ``clk_reg`` periods
   * - ``rst_in_n``
     - ``clk_in``
     - core reset
     - asynchronous assertion, two-flop release
     - not timed
   * - ``rst_eg_n``
     - egress, ``clk_in``
     - egress reset, divider reset
     - asynchronous assertion, two-flop release
     - not timed
   * - ``clk_in``, egress
     - egress, ``clk_in``
     - FIFO reset notice, flush request and acknowledge, each way, a port
     - four-phase request and acknowledge, notice held until the flush is acknowledged, two-flop synchronizers
     - one destination period
   * - ``rst_in_n``, ``rst_eg_n``
     - ``clk_reg``
     - core and egress status
     - two-flop synchronizer with no reset
     - not timed
   * - ``rst_reg_n`` with ``rst_in_n`` or ``rst_eg_n``, and ``rst_in_n`` with ``rst_eg_n``
     - ``clk_reg``, ``clk_in``, egress
     - handshake resets
     - asserted while both inputs are low, two-flop release on each side's clock
     - not timed
   * - ``eg_clk_sel``
     - all
     - clock select
     - static
     - not timed

In mode 2 the egress ports and ``eg_phase`` are synchronous to ``clk_in``.

A reset of either side of an egress FIFO empties both, through a notice and a
flush handshake. The reset raises the side's notice at once, and the other side
sees it through two flops and holds. Once the reset side is out of reset it
raises a flush request. The other side sees the request through two flops,
clears its pointers on its own clock and returns the request through two flops
of the reset side's clock, and then the reset side drops the request and the
notice together and lets go. The request handshake is four-phase, and its flops
are reset only while both domains are in reset. So a reset that comes while an
earlier flush is still running never makes the reset side take that flush's
acknowledge for its own. Its request waits until the old acknowledge has
fallen, and the notice stays up until the new flush is acknowledged. Each side
is held, with ``flush_n`` of the scheduler or of the framer low, while its own
notice, request or acknowledge is up or it sees the other side's notice or
request. It clears its pointers only while it knows that the other side is held,
and the Gray pointer that the other side samples has no asynchronous clear.
After a core reset the egress side returns the request only once its framer is
idle (no packet open and the output register empty), which is what holds the
scheduler until a cut packet's error word has left. A flush ends about five
egress and four ``clk_in`` cycles after the request rose, or later while that
error word waits.

The configuration and counter read handshakes keep going through a reset of
either of their domains, for the same reason. A request falls only once its
acknowledge has been seen, and the registers and read index that a request
holds change only while that request is down. The targets' held registers
change only on their own clock, and the counter data register has no reset.

SRAMs
-----

All twelve SRAMs are ``RM_IHPSG13_1P_256x32_c2_bm_bist`` on ``clk_in``, with
``A_DLY`` tied high and the BIST inputs tied off. Each read output goes straight
into flops with no logic in between, because the read takes 5.13 ns of the
period at the slow corner.

.. list-table::
   :header-rows: 1

   * - Instance (flat)
     - Use
   * - ``u_port[p].u_core.u_data_bank[b].u_sram``
     - packet data of egress port p, bank b
   * - ``u_port[p].u_core.u_desc_sram``
     - descriptor rings of egress port p

A port's data banks hold ``DATA_BANKS * 256 / SLOT_WORDS`` slots of 32 words
(16 slots at full size). Word ``w`` of slot ``s`` is at port address
``32s + w``, and consecutive words alternate between the banks. A write has
priority over a read of the same bank, and the read waits a cycle.

The descriptor SRAM holds one ring per class. A ring entry's address is the
class number above the index in the ring, so a ring has ``256 / 2**k`` entries,
where ``k`` is the number of class bits (``ceil(log2(NUM_CLASSES))``). Eight
classes get rings of 32 entries and two classes rings of 128. Nine classes take
four class bits and get rings of 16 entries, which fill addresses 0 to 143 and
leave the rest of the SRAM unused. A descriptor holds the slot's start address
in bits 8:0, the length in bits 23:16 and the class in bits 27:24. Since a port
never has more slots than a ring has entries (16 slots at full size), a ring
cannot overflow.

Parameters and size
-------------------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Full
     - Reduced
     - Drop
   * - ``NUM_PORTS``
     - 4
     - 1
     - 4
   * - ``NUM_CLASSES``
     - 8
     - 2
     - 9
   * - ``DATA_BANKS``
     - 2
     - 1
     - 2
   * - ``STAT_WIDTH``
     - 16
     - 12
     - 16
   * - ``SLOT_WORDS``
     - 32
     - 32
     - 32
   * - ``FIFO_DEPTH``
     - 8
     - 8
     - 8
   * - ``QUANTUM_BITS``
     - 6
     - 6
     - 6

The define ``PKTBUF_REDUCED`` selects the reduced defaults and ``PKTBUF_DROP``
the drop's. With neither, the block is the full configuration. ``NUM_PORTS``
and ``DATA_BANKS`` must be powers of two, with ``NUM_PORTS`` at most 8.
``NUM_CLASSES`` is a power of two up to 8, or 9. Nine classes need
``DATA_BANKS`` of at most 2, so that a port's slots fit in a ring of 16.

The drop is the full configuration with one priority class more, and it is
built and routed as a start of its own on the full floorplan. Its ninth class
changes the header's class field, the ring size, the round-robin wrap and the
register decode as described above. With eight classes or fewer the RTL gives
the same logic, registers and ports as before the ninth class was added.

Four ports with two data banks and one descriptor SRAM each give the twelve
macros, and eight classes are required. The rest was chosen to land the yosys
count (synthesis on the slow Liberty, flattened) between 25,000 and 28,000
cells, which leaves room for the buffers and repair cells that the flow adds on
the way to about 30,000. Our first version had 32-bit counters, 16-entry FIFOs,
8-bit quanta and a shadow copy of the configuration for the crossings, and came
to 39,832 cells. We cut the counters to 16 bits, the FIFOs to 8 entries and
the quanta to 6 bits, and let the configuration registers serve as the held
bus. Eight entries still cover the FIFO's round trip (two read-pipeline stages,
two synchronizer stages each way and a cycle of margin), and a 6-bit quantum
covers two maximum-size packets.

.. list-table:: Cells by unit, full size (hierarchical synthesis)
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
   * - port core (queues, scheduler, counters, 3 SRAMs)
     - 4
     - 13,783
   * - egress framing, CRC, shaper, counters
     - 4
     - 4,432
   * - egress FIFO
     - 4
     - 4,008
   * - counter read targets
     - 2
     - 1,970
   * - ingress ports
     - 4
     - 1,251
   * - register block
     - 1
     - 984
   * - configuration targets
     - 2
     - 614
   * - synchronizers and top
     -
     - 41
   * - total
     -
     - 27,083

The flattened count is 27,143 cells at full size and 3,807 in the reduced
configuration, both including the SRAMs and the three clock cells.

The drop's ninth class adds a queue, its three counters and its configuration
to each port, and widens the counter read mux. The flow's own synthesis (ABC's
buffers still in) gives 45,413 cells for the drop against 43,522 for the full
configuration's frozen start, 4.3% more, and 665,740 um2 of standard cells
against 638,132 um2 (4.3% more), on the same core. The full configuration of
the block's own RTL has the same logic as the frozen start's copy (proven with
``scripts/rtl_equiv.sh``, ``runs/pktbuf-reset-cases.md``).

Verification
------------

The testbench (``pktbuf_tb``) drives random traffic with gaps on every ingress
port and random ``out_ready`` stalls, mixes in bad packets of every kind and
keeps a reference model of the queues and counters. It checks every delivered
word, the CRC, the order within each class, the exact service order in the
scheduler cases, and the counters read back over the bus. Its runs are listed
below. Each domain is reset in mid-traffic, and a transfer is offered in the
first cycle after each reset ends. Sign-off takes at most twelve runs of a
bench, so related cases share a run, and a run of several directed cases
prints every wrong case before it fails.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``traffic``
     - all ports, stalls on both sides, bad packets, counters (prints ``FIGURE cycles``)
   * - ``registers``
     - defaults, unmapped addresses, read and write, DRR and strict order, port enable, shaper rate, counters
   * - ``reset_core``, ``reset_egress``, ``reset_register``
     - three resets of one domain in mid-traffic, with the ``clk_eg`` and ``clk_reg`` periods sweeping between 80%
       and 120%. ``reset_core`` first sends traffic with no reset on these clocks, and ``reset_egress`` ends with 20
       egress resets while port 0 streams a long packet, after which the port must still send a full backlog
   * - ``mode2_resets``
     - egress on the divided clock, receiver on ``clk_in`` and ``eg_phase``, first with no reset and then with resets
   * - ``read_abandon``
     - counter reads abandoned by a register reset shorter than a cycle and then a read of another counter, on
       both sides, in mode 2 and then in mode 1 with ``clk_eg`` at 32 ns and ``clk_reg`` at a quarter of its listed
       period (3.2 ns); port enables written in the first cycle after a short register reset
   * - ``stall_queued``
     - in mode 1, a core reset while the receiver holds a packet's fourth payload word, and again its last payload
       word, with the words after the hold checked exactly. Then in both modes, a core reset while the receiver
       holds packet A, then packet B for the same port, then an egress reset (B must follow whole) or a second core
       reset just after the receiver is ready again (only A's held word and error word may follow). The port
       counters are read back
   * - ``status_reads``
     - in both modes, a register reset of part of a cycle and of one to six ``clk_reg`` cycles while the core or the
       egress domain is held in reset, with a STATUS read requested during it or in the first cycle after it
   * - ``short_egress_resets``
     - mode 1 with ``clk_in`` at 18 ns and ``clk_eg`` at 5.4 ns, then both at 23/60 of that (6.9 and 2.07 ns),
       traffic on every port and 50 egress resets in each, shorter than an egress cycle and swept over the
       ``clk_in`` cycle
   * - ``second_core_reset``
     - in mode 2 and then in mode 1 with ``clk_eg`` at 25.6 ns, every receiver ready and nothing queued, a core
       reset of 3 ns and a second one of 0.9 ns, swept in eighths of a ``clk_in`` cycle from 3.5 egress cycles
       after the first to one ``clk_in`` cycle past the end of its flush, then a packet for port 2 offered as the
       second ends. Only that packet may leave, whole. The same with two egress resets, the second swept in
       eighths of an egress cycle from 6.5 to 8.5 egress cycles after the first. The run fails with the count of
       wrong points
   * - ``write_in_egress_reset``
     - in mode 2 with traffic on every port, an egress reset held for 200 ``clk_reg`` cycles and, 10 to 30 cycles
       into it, a ``QUEUE_CFG`` and then a ``PORT_CTRL`` write, each of which must be acknowledged within 10
       ``clk_reg`` cycles while the reset is still held. After the reset both read back, and the shaper rate
       written to ``PORT_CTRL`` must hold that port to its rate over 128 egress cycles

Bound monitors (``tb/pktbuf_monitors.sv``, compiled by ``tb.mk``) fail every run in which one of these rules
breaks:

- ``flush_n`` of a port or of an egress framer, or ``core_alive`` or ``egress_alive`` of the register block,
  changes only on an edge of its reader's clock while the reader is out of reset.
- A FIFO's ``write_gray`` and ``read_gray`` change only on an edge of their own clock, and only by one step while
  the other side runs.
- A FIFO's write side leaves a flush only while the egress framer is idle.
- Once a FIFO side has left its flush (its ``flush_n`` rose), its ``flush_n`` falls again only after a reset of
  either domain that came after that release, or a reset of the other domain that fell at most three of this
  side's clock edges before it.
- A handshake target never sees its request rise while its acknowledge of the previous one is high.

Zero-delay simulation does not show a level that falls asynchronously into running logic, or a pointer that
jumps under a synchronizer, so these rules stand in for it. Sign-off's own copy of the bench runs without them,
since it may not reach into the design.

After an egress reset the testbench cannot see whether the scheduler had taken
a packet when the port was idle, so every egress reset that comes between
packets at the receiver may account for one lost packet of that port, committed
before that reset. A packet may start behind older entries of its class only
where such resets, one for each entry, explain them all, and a reset is closed
once every packet committed before it has left. A core reset empties the egress
side two or three egress edges late, so a header loaded on the first two of
those edges is taken as cut, like one presented at the reset. Across classes
the testbench checks order only in the scheduler cases, where the backlog is
built before the port is enabled.

Each scheduler case fills all of port 0's slots. Where the slots do not divide
evenly between the classes, the highest classes get one packet more, so the
drop's backlog is one packet in classes 0 and 1 and two in classes 2 to 8. Its
three cases put the ninth class through round robin with equal and random
quanta, and then through strict priority with class 0's quantum at 0. In the
drop the ninth class's headers carry tag bits in bits 10:8, which must not
change their class.

Every run must pass in all three configurations (``make tb CONFIG=reduced``
and ``CONFIG=drop``, and ``make -f blocks/pktbuf/tb/tb.mk run CONFIG=full``)
and on the first start's frozen copy (``make tb CONFIG=full``).

Floorplan
---------

The twelve SRAMs sit in four rows of three, and every row faces its pins (all on the macro's lower edge, on
Metal2) toward a band of logic. One row runs along the top edge of the core (R0, pins down) and one along the
bottom edge (MX, pins up). The other two rows stand back to back across the middle of the core, 9.7 um apart, the
upper one pins up and the lower one pins down, so the core holds two logic regions of about 325 um each. Ports 0
and 1 have their SRAMs around the upper region, ports 2 and 3 around the lower one, so no net to an SRAM pin has
to cross another SRAM. Only logic nets between the regions cross the middle pair, in the four 62 um gaps between
the columns or over the macros on TopMetal1. The cell rows stop 4 um above and below each SRAM, so no row fits
between the middle pair. With the tool's default of 2 um, the n-well of the first row above an SRAM's upper edge
came 1.8 um from the macro's own and broke NW.b1 (399 markers on the first full start). The reduced configuration
has one SRAM at each edge. Its core was 500 x 480 um until commit 84ab8cb: the placement then ran at 68.6%
utilization beside the SRAMs, with 30% of the tiles overflowed in the placer's routability estimate, and the flow took
15.5 minutes of CI's twenty. At 550 x 530 um the overflowed tiles fell to 10% and the flow took 12.6 minutes on six
cores of a machine shared with a full-size run of the tool, where it had taken 15.5 minutes on fifteen.

.. list-table::
   :header-rows: 1

   * - figure
     - full
     - reduced
   * - die (um)
     - 1560 x 1200
     - 610 x 590
   * - core (um)
     - 1500 x 1140, 30 um in from the die edge
     - 550 x 530
   * - SRAM area (um2)
     - 593,862 (12 x 49,489)
     - 98,977
   * - top routing layer for signals
     - TopMetal1
     - Metal5

The core was sized from the synthesized area. After the flow removes ABC's buffers, the full configuration has
about 536,000 um2 of cells, and the first full start came to 708,600 um2 once routed. The 1500 x 1140 um core
leaves 1.12 mm2 beside the macros, so the routed cells fill about 63% of it. The core is 100 um wider than the
first two starts' so that the gaps between the middle pair's columns carry the signals between the two regions.

The earlier starts stacked two rows along each edge, all facing the middle. Every net to an outer row's pins then
crossed an inner row, and since the SRAMs block Metal1 to Metal4 and Metal5 runs across, those nets climbed to
TopMetal1 over the inner rows, where the power grid already narrows the tracks. The second start's detailed route
stalled there for three hours, and the tool's reroutes on the first start stalled in the same place.

The full configuration routes signals up to TopMetal1, which runs upright over the macros. The power grid's
Metal5 straps cross every SRAM and tie its Metal4 supply pins to the TopMetal1 stripes.

The SRAM views obstruct Metal4 only in strips between their supply pins, and a global route that used those
strips left several hundred shorts that the detailed router could not resolve. Global routing therefore has
Metal2 to Metal4 closed over each SRAM, except 3 um at its top and bottom edges, from the global-routing stage
on, so that the repair there already sees the detours around the macros. The detailed router has the same layers
obstructed over the SRAMs, and the obstructions are removed once routing and antenna repair are done. The first
full start applied the closure only ahead of detailed routing, after repair, and its worst paths were nets that
the new route had stretched (0.28 pF on an ingress header flop, 1.2 ns of slack lost). The detailed router stops
after 40 passes, so that a stalled route ends with its markers counted.

Period
------

clk_in runs at 6.4 ns and carries the SRAM reads. A read takes 5.13 ns at the slow corner, 5.38 ns with the 5%
late derate, and the flop behind it needs 0.21 ns of setup and 0.10 ns of uncertainty, which leaves about 0.7 ns
for the clock skew between the SRAM and its flop and for the wire. The worst logic path on clk_in is shorter than
the reads.

clk_eg runs at 5.4 ns, and its CRC update sets the block's WNS. With ideal clocks and no wires that path takes
5.46 ns. Three copies of the flow with the egress period at 4.8, 5.2 and 5.6 ns left -1.07, -0.40 and -0.28 ns
after the tree's repair (22%, 7.6% and 4.9% of the period). The first full start at 5.2 ns then lost another
0.4 ns on the CRC paths between the tree and global routing, and global routing reads setup about 0.6 ns worse
than the extracted layout, so the routed WNS at 5.2 ns would sit near the band's upper end. At 5.4 ns the
interpolated figure after the tree is about 6% of the period, which leaves room on both sides of the band. clk_reg runs at twice
clk_in's period, and the divided clock of mode 2 at 12.8 ns. The routed figures are in the baseline record.

The drop was routed at the same clocks. Its func WNS came to -0.941 ns on the same CRC path, 17.4% of 5.4 ns,
where the full start had left -0.285 ns. Copies of the drop's flow at 5.8, 6.2 and 6.6 ns left -0.110 ns, +0.002 ns
and +0.001 ns after the tree's repair. With the drop's own loss of 0.373 ns between the tree and the routed
layout, 5.8 ns would put the routed WNS near -0.48 ns, 8.3% of the period, so 5.8 ns is the drop's derived egress
period. The drop's SDC files, testbench runs and sign-off limits set clk_eg to 5.8 ns, and clk_in and clk_reg keep
the full block's periods. The arithmetic and the routed figures are in the drop's baseline record
(``runs/pktbuf-drop-baseline.md``).

Built from the RTL with the FIFOs' reset notice and the egress copy's register, the first start came to -0.328 ns
in func, 6.1% of 5.4 ns, and the drop to -0.468 ns, 8.1% of 5.8 ns, both inside the band and both on the paths
from port 2's FIFO read pointer to its egress CRC register. In div the first start's worst paths are mode 2's
output ports (-0.837 ns at ``out_err[1]``) and the drop's the core counter read's crossing (-0.349 ns). Neither
period was derived again (``runs/reset-notice-starts.md``).

Constraints
-----------

One SDC (``blocks/pktbuf/flow/pktbuf.sdc``) serves the flow and both sign-off modes. The flow sees both inputs of
the clock mux, with the two egress clocks in logically exclusive groups, so its repair covers both modes. Each
sign-off mode holds ``eg_clk_sel`` by case analysis.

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
     - see below
   * - max fanout
     - 8
     - the kit's Liberty default
   * - port budgets
     - 30% of the port's clock period, minimum 0, from the mean clock arrival at the registers
     - a receiver or sender of the same technology on the other side
   * - mode-2 egress port budgets
     - 8.32 ns against ``clk_div`` (12.8 - 0.7 x 6.4), and for outputs the divider's insertion delay on top
     - the partner on ``clk_in`` samples an output one ``clk_in`` period after the divided edge that launched it,
       and drives an input one period before the divided edge that takes it, each with 30% of ``clk_in``
   * - port drivers and loads
     - sg13g2_buf_4, 10 fF
     -
   * - crossings
     - max delay of the faster clock's period, never more than 6.4 ns, no hold check
     - every crossing is a synchronizer, a Gray pointer or a held bus
   * - resets
     - max delay 6.4 ns from the ports, no hold check
     - released through two-flop synchronizers

The max transition follows from the cells' tables. The kit characterizes input slews up to 2.5 ns, but at the
slow corner a sg13g2_nand2_1 driving 39 fF takes 0.29 ns with a 0.17 ns input slew, about 0.61 ns with 1.0 ns and
0.69 ns with 1.26 ns. A 1.0 ns limit keeps the penalty of one slow edge near 0.3 ns, about 6% of clk_eg's period,
and keeps the timer away from the tables' last points.
The SRAM inputs carry their own limit of 0.595 ns in the kit's view, which binds where it is lower. The SRAM
read outputs allow 0.064 pF in the kit's own view (``libs.ref``), which is a real limit and needs no SDC entry.
The flow platform's copies of other SRAM sizes give it as 6.4e-14 pF, a value in farads, but this block does not
use them.

Frozen start
------------

A start is frozen by the content of the files that build it: everything under ``blocks/pktbuf/rtl``, every file
in ``blocks/pktbuf/flow`` except the two area files, and the area file of the configuration. ``make baseline``
hashes them with ``scripts/inputs_hash.sh``, keeps the result in the start's ``inputs.sha256``, and builds again
only when the hash changes. The tool is tuned and judged on these starts:

.. list-table::
   :header-rows: 1

   * - start
     - built from commit
     - inputs SHA-256
   * - full, first start (superseded)
     - acf7032
     - ``40f92a880df7e7e0f81a6f01c446a17ec9b67889735df6038632c026fe02a24b``
   * - full, second start (superseded, its detailed route never ended)
     - 01d3afb, detailed routing from 1add0b8
     - ``302bfff41d2a621c25a4a42706650d0096a453a094f4a857de89c308b2a05766``
   * - full, third start (middle pair)
     - 81de130
     - ``df6928b48845397e8654ed189112094ad728f1808f9e3518e9759e348083566d``
   * - drop, first start (clk_eg at 5.4 ns, outside the WNS band)
     - a4938ba
     - ``5ce9a929122582959be203f8a4fcfb432030698a6befb071c293ae84f17c1668``
   * - drop, second start (clk_eg at 5.8 ns)
     - 116c901
     - ``4d034b7012d43083b497f978853cee7969da29724f364a1942a8ba74e3583691``
   * - reduced, first start (superseded, core 500 x 480 um)
     - 01d3afb
     - ``0511430fdeda417e46c11c59a5ac52551d3a82272fdb3fdfb9160a10a8d07ac4``
   * - reduced, core 550 x 530 um (superseded by the ninth class's RTL)
     - f63f543
     - ``5201e6447217fc14e1649c7097ffcc263fda40aa574b31eb97ec38df9d356d21``
   * - reduced, the same logic from the RTL with the ninth class
     - bdcc209
     - ``d56aecdc36ae4752187f32e02d7958e8b03b3085809a488e015be4cfceae52fc``
   * - full, first start with the reset mends and the corrected mode-2 budgets (superseded)
     - 44e11d0
     - ``b34c47f3b589dfcc522d82af9333f30a499c1d41b9e6274dd08d92428b12be96``
   * - drop with the reset mends and the corrected mode-2 budgets (superseded)
     - 44e11d0
     - ``1dfdd999e2d4e73db7620734acf0e336788676a0c469f0c3523265da06f37951``
   * - reduced with the reset mends and the corrected mode-2 budgets (superseded)
     - 42c9ebe
     - ``ea38d9d7c2cbb250d567052fa9e3e796fe3b1bab6936ac04949f4329fd9f27dc``
   * - full, first start with the FIFO flush handshake (superseded)
     - 1a3eca5
     - ``48f9629863640ca6e90c13a2e14da9984575aa43de816c09aa8a0ee3a1222175``
   * - drop with the FIFO flush handshake (superseded)
     - 1a3eca5
     - ``d5339e1bfb3c658d640bac4fe66a7c3aeb085bf8933de63339e047d558732b79``
   * - reduced with the FIFO flush handshake (superseded)
     - 1a3eca5
     - ``9f7e16e3d83a16270ff154d7c8e0bf74672ca2a4147069f193a455e8ed4847ff``
   * - full, first start with the FIFO reset notice and the egress copy's register
     - 5ee64b6
     - ``66fd46b81013897d1d5c0d3bdd140d3386aadfce236c1b1bf07624b75b36131a``
   * - drop with the FIFO reset notice and the egress copy's register
     - 5ee64b6
     - ``57041a61cd0c6ebefdf324201eb84c76573ba769b8386a6ae8925b27c02d8359``
   * - reduced with the FIFO reset notice and the egress copy's register
     - 5ee64b6
     - ``b5131236417e141ddb7f4dc3732f0470a28797bd64d7e9082b073685ed00ec43``

The reduced start's hash predates the detailed-routing hooks and the middle-pair option of the macro placement,
which only the full configuration uses. Each changed the reduced hash without changing what the reduced flow runs,
so ``make baseline CONFIG=reduced`` rebuilds it once. The CI run at commit f755bda rebuilt it, and the tool timed
it exactly as before (func_slow -0.357 ns WNS, -5.06 ns TNS, 3 and 8 hold misses). The start on the wider core,
timed by ``isonzo time``: func_slow -0.157 ns WNS, -1.80 ns TNS over 24 endpoints and 2 capacitance misses, 1 hold
miss at each slow view and 6 at each fast one, div with no setup miss.
