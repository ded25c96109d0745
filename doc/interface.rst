Tapir-ROB interface
===================

This page gives everything that can be seen at the ports of ``tapir_rob``: the
ports, the field layouts, the register map, the latencies, and the outcome
wherever two requests meet on one line, entry, tag, AXI ID, bank bus, port or
register. The function behind the ports is described in :doc:`spec`. Use the
two together when you write a model or a testbench.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.176 ns (850 MHz) in the functional mode, 10 ns in scan shift.
   * - ``clk_csr``
     - in
     - Register clock, the chip's divide-by-two of ``clk`` with rising edges
       aligned (2.352 ns). Every ``csr_*`` port is timed on it.
   * - ``rst_n``
     - in
     - Core reset, asserted low. Assertion may be asynchronous. Release is
       synchronized to ``clk`` inside the block.
   * - ``rst_csr_n``
     - in
     - Register-domain reset, asserted low. Assertion may be asynchronous.
       Release is synchronized to ``clk`` and ``clk_csr`` inside the block.
   * - ``scan_en``
     - in
     - Scan shift enable. Must be 0 in the functional mode.
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - Scan chains. Chains 0 to 15 are clocked by ``clk``, chain 16 by ``clk_csr``.

Each reset input passes a two-flop synchronizer and two more flops, and only
their output is used. The logic behind a reset is therefore in reset from the
third rising edge of its clock after the input falls, and leaves it at the
fourth rising edge after the input rises. Its ports are gated one edge
earlier on assertion, so that no transfer is accepted by logic that is being
reset. The banks, which hold the buffered writes, follow the rest of the
core-side logic by one edge. They are in reset from the fourth rising edge
after ``rst_n`` falls and leave it at the fifth after it rises. With nothing
outstanding, ``link_ready`` rises within eight ``clk`` cycles of ``rst_n``
rising.
While the core reset is in effect ``link_ready``, ``xlat_req_valid`` and
``axi_bready`` are low. While the register-domain reset is in effect
``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid`` and
``csr_rvalid`` are low. Both resets low at the same time, for any overlap,
form the power-on reset. Outside power-up the two must never overlap.

Link ingress
------------

The link controller writes one full 64-byte line per transfer. A transfer
takes place in a cycle in which ``link_valid`` and ``link_ready`` are both
high. ``link_ready`` may fall while ``link_valid`` is low or high. Once
``link_valid`` is high it must stay high, with the same data and header,
until the transfer takes place.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``link_valid``
     - 1
     - in
   * - ``link_ready``
     - 1
     - out
   * - ``link_data``
     - 512
     - in
   * - ``link_header``
     - 96
     - in

Byte *n* of the line is ``link_data[8n+7:8n]``. The line is written whole:
there are no byte enables.

.. list-table:: Link header
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[41:0]``
     - line
     - Virtual line address, bits 47 to 6 of the 48-bit virtual address.
   * - ``[49:42]``
     - stream
     - Stream number.
   * - ``[50]``
     - poison
     - The line arrives poisoned. It is written to memory with both
       ``axi_wuser`` bits set.
   * - ``[95:51]``
     - reserved
     - Ignored.

Translation
-----------

The block sends one translation request for every line, except a line that a
drop discards at ingress, and one more for every replay after a release.
Requests use a valid/ready handshake. Once ``xlat_req_valid`` is high, it stays
high with the same request until ``xlat_req_ready`` is high, unless a core
reset lowers it. Responses have no
handshake and must be taken in the cycle they are valid. Each response
carries the tag of its request and may return in any order.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``xlat_req_valid``
     - 1
     - out
   * - ``xlat_req_ready``
     - 1
     - in
   * - ``xlat_req``
     - 72
     - out
   * - ``xlat_rsp_valid``
     - 1
     - in
   * - ``xlat_rsp``
     - 64
     - in

.. list-table:: Translation request
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[41:0]``
     - line
     - Virtual line address from the header.
   * - ``[49:42]``
     - stream
     - Stream number from the header.
   * - ``[58:50]``
     - tag
     - ``{epoch, bank[2:0], entry[4:0]}``.
   * - ``[59]``
     - replay
     - 1 for a request sent again after a release.
   * - ``[71:60]``
     - reserved
     - Driven 0.

.. list-table:: Translation response
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[8:0]``
     - tag
     - Tag of the request.
   * - ``[9]``
     - fault
     - The translation failed. The stream is held.
   * - ``[49:10]``
     - line
     - Physical line address, bits 45 to 6 of the physical address.
   * - ``[55:50]``
     - attr
     - Attributes: ``[3:0]`` go to ``axi_awcache``, ``[5:4]`` to
       ``axi_awprot[1:0]``.
   * - ``[63:56]``
     - code
     - Fault code, kept in the fault record. Ignored when ``fault`` is 0.

A translation unit must return exactly one response for each request that it
accepted, and never one for a tag that it has not been sent. A response whose
epoch bit is not the current epoch is counted and dropped (see
:ref:`epoch`).

AXI4 write master
-----------------

Every line leaves as a single-beat write of 64 bytes: ``axi_awlen`` is 0,
``axi_awsize`` is 6, ``axi_awburst`` is INCR (1), ``axi_wstrb`` is all ones
and ``axi_wlast`` is 1. The AW and W of one line are presented in the same
cycle. Once presented, each stays valid, unchanged, until it is accepted, and
the next line is presented only after both the AW and the W of this one have
been accepted.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``axi_awvalid``, ``axi_awready``
     - 1, 1
     - out, in
     -
   * - ``axi_awid``
     - 9
     - out
     - ``{epoch, bank[2:0], entry[4:0]}``
   * - ``axi_awaddr``
     - 46
     - out
     - ``{physical line, 6'b0}``
   * - ``axi_awlen``
     - 8
     - out
     - 0
   * - ``axi_awsize``
     - 3
     - out
     - 6
   * - ``axi_awburst``
     - 2
     - out
     - 1
   * - ``axi_awcache``
     - 4
     - out
     - attr ``[3:0]``
   * - ``axi_awprot``
     - 3
     - out
     - ``{1'b0, attr[5:4]}``
   * - ``axi_wvalid``, ``axi_wready``
     - 1, 1
     - out, in
     -
   * - ``axi_wdata``
     - 512
     - out
     - the line
   * - ``axi_wstrb``
     - 64
     - out
     - all ones
   * - ``axi_wlast``
     - 1
     - out
     - 1
   * - ``axi_wuser``
     - 2
     - out
     - bit 0 marks bytes 0 to 31 poisoned, bit 1 bytes 32 to 63
   * - ``axi_bvalid``, ``axi_bready``
     - 1, 1
     - in, out
     -
   * - ``axi_bid``
     - 9
     - in
     - ID of the completed write
   * - ``axi_bresp``
     - 2
     - in
     - OKAY or EXOKAY complete the write. SLVERR and DECERR complete it too
       and are counted in ``B_ERRORS``.

``axi_bready`` is high whenever the core is out of reset. The fabric must
return exactly one B response for every AW that it accepted.

Register interface
------------------

The registers are an AXI4-Lite slave on ``clk_csr`` with 32-bit data and a
12-bit byte address. The ports are ``csr_awvalid``, ``csr_awready``,
``csr_awaddr[11:0]``, ``csr_wvalid``, ``csr_wready``, ``csr_wdata[31:0]``,
``csr_wstrb[3:0]``, ``csr_bvalid``, ``csr_bready``, ``csr_bresp[1:0]``,
``csr_arvalid``, ``csr_arready``, ``csr_araddr[11:0]``, ``csr_rvalid``,
``csr_rready``, ``csr_rdata[31:0]`` and ``csr_rresp[1:0]``, with the fault
interrupt ``csr_irq``. Address bits ``[1:0]`` are ignored. Byte strobes are
ignored: every write updates the whole register. Every access gets an OKAY
response. A read of an unmapped address returns 0, and a write to it or to a
read-only register has no effect. Bits that no field names read as 0.

The slave takes one write at a time, with AW and W in either order or
together, and one read at a time. A read and a write are independent. If a
read address and a write address are accepted in the same cycle, the read
returns the value from before the write.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54524F42
     - Block identifier.
   * - 0x004
     - ``CONFIG``
     - RO
     - see fields
     - ``[7:0]`` entries per bank (``ENTRIES``), ``[15:8]`` banks (8).
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - ``[7:0]`` fault record valid, one bit per bank. ``[8]`` ingress open.
       ``[23:16]`` error injection armed, one bit per bank.
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - ``[7:0]`` interrupt enable, one bit per bank.
   * - 0x010
     - ``COMMAND``
     - WO, reads 0
     - 
     - ``[2:0]`` bank, ``[8]`` 0 to release, 1 to drop the stream of that
       bank's fault record. Ignored when the bank has no valid record.
   * - 0x014
     - ``INJECT``
     - WO, reads 0
     - 
     - ``[2:0]`` bank, ``[5:4]`` mode, ``[8]`` word. Mode 1 flips data bit 0,
       mode 2 flips data bits 0 and 1, mode 3 flips data bits 0 and 2, of
       the chosen 256-bit word of the first line whose data the bank writes
       after the ``INJECT`` reaches it, which can be a line taken from the
       link before the ``INJECT`` write. Mode 0 disarms.
   * - 0x020
     - ``LINES_IN``
     - RO
     - 0
     - Lines accepted from the link.
   * - 0x024
     - ``LINES_OUT``
     - RO
     - 0
     - Lines whose W beat the fabric accepted.
   * - 0x028
     - ``ECC_CORRECTED``
     - RO
     - 0
     - 256-bit words with a corrected error.
   * - 0x02C
     - ``ECC_POISONED``
     - RO
     - 0
     - 256-bit words sent with their ``axi_wuser`` bit set.
   * - 0x030
     - ``B_ERRORS``
     - RO
     - 0
     - B responses with SLVERR or DECERR.
   * - 0x034
     - ``DROPPED``
     - RO
     - 0
     - Lines discarded by a drop command.
   * - 0x040 + 0x10 *b*
     - ``FAULT_INFO`` *b*
     - RO
     - 0
     - ``[7:0]`` stream, ``[12:8]`` entry, ``[23:16]`` fault code, ``[31]``
       valid. While ``[31]`` is clear, the other fields here and in
       ``FAULT_LINE_LO`` and ``FAULT_LINE_HI`` keep the last record, and a
       core reset clears them.
   * - 0x044 + 0x10 *b*
     - ``FAULT_LINE_LO`` *b*
     - RO
     - 0
     - Virtual line address ``[31:0]`` of the faulted write.
   * - 0x048 + 0x10 *b*
     - ``FAULT_LINE_HI`` *b*
     - RO
     - 0
     - ``[9:0]`` virtual line address ``[41:32]``.

The counters are 32 bits wide, wrap, and are cleared by the core reset.
Writes from before a core reset that complete after it are counted in
``LINES_OUT`` and ``B_ERRORS``. A counter or ``STATUS`` shows an event to a
read whose address is accepted two ``clk_csr`` cycles or more after it.
``ECC_CORRECTED`` and ``ECC_POISONED`` can count a word before its W beat is
presented. ``csr_irq`` is high while any bank has a valid fault record and
its ``IRQ_ENABLE`` bit set. It is driven from a ``clk_csr`` register and
follows a change of a fault record or of ``IRQ_ENABLE`` within two
``clk_csr`` cycles.

The write response of a ``COMMAND`` or ``INJECT`` write is returned only after
the command has reached the bank. A read that is accepted after that write
response therefore sees the fault record, ``STATUS`` and ``DROPPED`` as they
are after the command. Between two reads, a record can become valid at any
time.

Latencies
---------

The rates in the next section hold when the partners meet these latencies.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - translation response after the request handshake
     - at most 20 cycles
   * - B response after the AW and W handshakes
     - at most 40 cycles
   * - ``axi_awready``, ``axi_wready``, ``xlat_req_ready``
     - high

For a lone line, with no other traffic, a translation response in cycle *R*
sets the commit grant in cycle *G* = *R* + 4, and the W beat is presented in
cycle *G* + 6 = *R* + 10. The commit latency, from the grant to the W beat,
is 6 cycles for every bank. The specification's bound is 9 cycles. A line is
presented in *G* + 6 whenever the AW and W of every earlier granted line
have been accepted by the end of cycle *G* + 5. Otherwise it is presented
after them, in *G* + 7 at the earliest.

Throughput
----------

The block accepts a line in every cycle, and commits a line in every cycle,
while the lines spread over four or more banks. Spread means that no bank
receives more than two lines in any eight consecutive lines. Round robin over
four or more banks is spread, and so are pairs of lines for one bank in round
robin over four banks (bank order 0, 0, 1, 1, 2, 2, 3, 3). Lines for a single
bank are accepted and committed at one line every four cycles. Random bank
choice over all eight banks is not spread and runs below the full rate.

The bank of a line is ``stream[2:0] ^ stream[5:3] ^ {1'b0, stream[7:6]}``.

Ordering and outcomes
---------------------

A write commits when its translation, and those of every older write of its
stream, have returned without fault, and when every older write whose hazard
hash equals its own has received its B response. Writes that meet these
conditions may commit in any order. The hazard hash of a line is
``line[11:0] ^ line[23:12] ^ line[35:24] ^ {6'b0, line[41:36]}``. Lines with
equal hashes and different addresses are ordered as if they were one line.

.. list-table:: Meeting requests
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - two writes to one line, any streams or banks
     - The older write's B response arrives before the younger write's AW
       is presented. Memory keeps the younger data.
   * - two writes of one stream, different hashes
     - Order of commit is free once both translations returned without fault.
   * - two writes of different streams, different hashes
     - Order of commit is free.
   * - a translation response and a new allocation in one bank in one cycle
     - The new write waits for the response only if the responding write is
       older, in its stream, and the response is a fault.
   * - a B response and a new write to the same line in one cycle
     - The new write does not wait for the completed write.
   * - one tag
     - At most one translation request is outstanding for a tag.
   * - one AXI ID
     - At most one write is outstanding for an AXI ID. An entry's ID is
       reused only after its B response.
   * - two banks for the commit grant
     - Round robin. A bank is granted at most once in four cycles.
   * - two banks for the translation port
     - Round robin over the banks with a waiting request.
   * - lines for one bank at ingress
     - Taken in arrival order. Lines for other banks may pass a line that
       waits for its bank's bus, but allocation and hazard checks follow
       arrival order.
   * - a fault and later writes of the stream
     - Every later write of the stream waits until the stream is released or
       dropped. Writes of the stream that are older than the fault commit as
       usual.
   * - a release or drop command and a translation response in one cycle
     - The response is applied first; a fault that it returns joins the
       command's stream if the stream is the same.
   * - a core reset and a presented AW or W
     - The AW and W already presented are completed. Lines not yet presented
       are discarded. A line can still be presented up to the second rising
       ``clk`` edge after ``rst_n`` falls, and none later.
   * - a register read and a command in flight
     - A read accepted after the command's write response sees its effect.

Faults
------

A translation response with the fault bit set marks its write faulted. The
write and every younger write of its stream in the block are held. Each bank
keeps one fault record, for one faulted stream at a time: the oldest faulted
write of that bank not yet reported. An empty record is loaded a few cycles
after a fault, with the oldest faulted write of the bank at that moment, so a
fault in those cycles can take it. It does not change while it is valid.
While the record is valid the bank's ``STATUS`` bit is set and, if enabled,
``csr_irq`` is high. Software answers with a ``COMMAND`` write:

- release: every faulted write of the stream in that bank sends its
  translation request again, with the replay bit set, and the stream goes on
  once those return without fault. A replay can be sent after the first
  requests of lines allocated after the release.
- drop: every faulted write of the stream in that bank, and every write of
  the stream that waits behind one, is discarded and counted in ``DROPPED``.
  This includes the writes of the stream that wait at ingress for a free
  entry. A discarded write never reaches the fabric. A write of the stream
  that arrives after the command is not affected. One that arrives between
  the command's write handshake and its write response may be discarded or
  not.

The record then moves to the next faulted stream of that bank, if any. The
command clears the record before it loads the next one. Between the
command's write handshake and its write response, the bank's ``STATUS`` bit
and ``csr_irq`` can therefore fall for a few cycles.

.. _epoch:

Resets
------

A core reset alone discards every buffered write, every fault record, any
armed error injection and the counters. The AW and W already presented on
the AXI channels are completed. The epoch bit in the tags and AXI IDs flips,
and ingress stays closed (``link_ready`` low, ``STATUS[8]`` clear) until
every translation request and every write issued before the reset has been
answered. It opens within three cycles of the last of those answers, or of
the end of the core reset if that is later. While ingress is closed, every translation response and B response
is counted and dropped. Later responses that carry the old epoch are dropped
too. The register interface keeps working during and after a core reset.

An ``INJECT`` write accepted while ``rst_n`` is low is kept. It arms the chosen
bank when the core reset ends, for the first line written into that bank
afterwards, and ``STATUS[23:16]`` shows the bank armed from the write response
on. A later ``INJECT`` to the same bank during the reset replaces it, so mode 0
cancels it. An ``INJECT`` whose write response arrived before ``rst_n`` fell
is discarded with the rest of the armed injection. For a write between the
two, either outcome can occur.

A register-domain reset alone makes the AXI4-Lite slave idle, clears
``IRQ_ENABLE`` and disarms error injection. It leaves the buffered writes, the
held streams, the fault records and the counters as they are. An access
presented in the first cycle after the register-domain reset ends is accepted.
A ``COMMAND`` write accepted before ``rst_csr_n`` falls takes effect, and one
accepted after it may or may not. An ``INJECT`` accepted before ``rst_csr_n``
falls can arm its bank until the reset takes effect, so a line that the bank
writes in that time can take the error.

The power-on reset, both resets low together, also clears the epoch and its
counts.
