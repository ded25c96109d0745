Tapir-ROB specification
=======================

Tapir-ROB is the posted-write reorder buffer behind one x16 host-link port. It
takes full 64-byte lines from the link controller at up to one line a cycle,
translates each line's virtual address through the address translation unit,
and writes the lines to the memory fabric over AXI4 as soon as the ordering
rules allow. It is built in ASAP7 at 850 MHz from one bank partition,
``tapir_bank``, hardened once and placed eight times around the top level,
``tapir_rob``. The ports, field layouts and register map are in
:doc:`interface`.

Function
--------

Each line is steered by its stream number to one of eight banks, so every line
of a stream lives in one bank. The bank keeps the line in an entry until the
fabric's B response for it arrives. A line commits, that is, its AW and W are
sent, when three conditions hold:

- its own translation has returned without fault;
- the translations of every older line of its stream have returned without
  fault;
- every older line with the same hazard hash has received its B response.

An entry is not ready before its ``pred_valid`` pulse, and its ready state
and the pick are computed from registered state, so an entry can be picked
from the cycle after it becomes ready. Lines that meet these conditions commit
oldest first within a bank, and the
banks share the AXI channels in round robin. Lines of one stream may commit
out of order once the stream's translations are in: the host link's posted
writes need only their translations ordered, and their addresses ordered per
line.

Hazard chain
~~~~~~~~~~~~

The hazard hash is a 12-bit fold of the virtual line address. Lines with one
hash form a chain in arrival order, across all banks. The top broadcasts each
new line's hash with the new line's bank and entry to all eight banks. The
bank that holds the chain's tail, the youngest uncompleted line with that
hash, records the new line as its successor, clears its tail flag and reports
a hit. The new line becomes the tail. When a line's B response arrives, or a
dropped line completes, the line releases its successor. A line with a
predecessor is not ready until it has been released. Because each line waits
for the B response of the line before it, lines with one hash complete in
arrival order.

A line whose B response is applied in the same cycle as a broadcast of its
hash is no longer a tail, so the new line gets no predecessor. This is the
rule that each new dependency is built from the state after that cycle's
clears.

Stream order and faults
~~~~~~~~~~~~~~~~~~~~~~~

At allocation, the new entry's dependency row is set to the older entries of
its stream that have not yet translated without fault, after that cycle's
translation responses are applied. A response without fault clears its
entry's column. An entry is ready when its row is clear, its own translation
is in without fault, its data is written, and its hash predecessor, if any,
has released it.

A faulted entry keeps its column set, so the younger entries of its stream
wait. The fault record, the release and the drop are described in
:doc:`interface`. A released entry reads its virtual line address back from
the address register file and requests translation again. A dropped entry is
never committed. It is freed once its translation request is answered, its
hash predecessor has released it, and its line has been written into the data
SRAM, and it then releases its own successor. The last condition matters
because the top sends every line that it allocated: an entry freed earlier
could be reused while the old line still waits, and the old words would land
in the new entry. A drop marks the faulted lines of the record's stream and
every line whose dependency row holds one of them, and clears their columns,
but they stay in the hash chain until they complete. A faulted response to a
dropped line does not set the fault record. After a command the record moves
to the oldest faulted line of the bank that is not dropped. An
entry is never freed while its translation request is outstanding, so a late
response never lands on a reused entry. A line of the stream that is allocated
in the cycle of a drop command is not dropped, and it waits until the dropped
lines have been freed.

ECC and poison
~~~~~~~~~~~~~~

Each 256-bit word is stored as two interleaved Hsiao (137,128) codewords. The
even data bits form one codeword and the odd bits the other, so a two-bit
upset of adjacent bits is corrected. The check SRAM stores the 9 check bits of
each codeword and three copies of the line's poison flag, voted two of three
on read, because the flag is outside the code. On the commit read, a single
error in a codeword is corrected. A double error in either codeword, or a line
that arrived poisoned, sets the word's ``axi_wuser`` bit, and the data is sent
as read.

Bank partition
--------------

A bank holds ``ENTRIES`` lines. The data SRAM (``fakeram7_64x256``) holds word
0 of entry *e* at address ``{e, 0}`` and word 1 at ``{e, 1}``. The check SRAM
(``fakeram7_64x21``) uses the same addresses: bits ``[8:0]`` check the even
codeword, ``[17:9]`` the odd codeword, and ``[20:18]`` hold the poison copies.
The address register file (``fakeregfile_32x46``) holds, in row *e*, the
virtual line address (bits ``[41:0]``) from allocation until the translation
returns without fault, and then the physical line address (``[39:0]``) and
the attributes (``[45:40]``).

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Content
   * - ``tapir_bank_match``
     - Per entry: stream, hash, state, tail flag and successor. Sets the
       dependency row at allocation, compares each broadcast hash with the
       tails, and applies releases.
   * - ``tapir_bank_age``
     - ``ENTRIES`` x ``ENTRIES`` age matrix in flops and the oldest-ready
       picker. The granted entry is removed and the next pick made in one
       cycle.
   * - ``tapir_bank_wpath``
     - Two-line input buffer, SEC-DED encoder, error injection, data and
       check SRAM writes.
   * - ``tapir_bank_rpath``
     - Two commit reads, syndrome, correction, poison vote, bank output
       register.
   * - ``tapir_bank_xlat``
     - Translation request queue and credits, response handling, address
       register file, fault record, release and drop.
   * - ``tapir_bank_sched``
     - One access a cycle on each single-port SRAM. Commit reads come first,
       because the commit latency is fixed.

Each line costs the data SRAM two writes and two reads. A bank therefore
commits at most one line every four cycles: it lowers its commit request for
two cycles after a grant, and the top never grants it twice in a row, which
leaves two SRAM cycles in every four to the writes. Four banks together sustain one line a cycle.

Sizing
~~~~~~

``ENTRIES`` is 26. An entry lives from allocation to its B response: at the
stated latencies (translation within 20 cycles, B response within 40) and
with the block's own stages, that is up to about 80 cycles, and a bank at one
line every four cycles then holds about 20 lines. The single-bank rate needs
more, because the commit side runs exactly at capacity and lines queue for
their commit slot. The ``single_bank`` run measured 249 lines per 1,000
cycles at 24 entries and 250 at 26 and at 32. Synthesis gives 21,502 cells a
bank at 24 entries, 23,055 at 26, 24,665 at 28 and 28,241 at 32, and
placement adds about 1,350, so 26 entries, 24,404 cells as placed, come
nearest the estimate of 24,000.

Bank interface
~~~~~~~~~~~~~~

Every bank input is driven by a register in the top, and every bank output
leaves a register in the bank, except where the table says otherwise. An
input arrives at most 450 ps and at least 25 ps after the mean clock arrival
at the bank registers, and an output leaves 750 ps for the top's wires and
crossbar. The bank's constraints derive these budgets. Entry numbers are 5
bits wide. Pulses last one cycle.

.. list-table:: Inputs from the top
   :header-rows: 1

   * - Signal
     - Description
   * - ``clk``, ``rst_n``
     - Core clock, and the core reset (synchronous, asserted low) from the
       top's reset register for the bank's side of the die, one for banks 0
       to 3 in the west and one for banks 4 to 7 in the east.
   * - ``scan_en``, ``scan_in[3:0]``
     - Scan.
   * - ``alloc_valid``, ``alloc_entry``, ``alloc_stream[7:0]``,
       ``alloc_line[41:0]``, ``alloc_poison``
     - Pulse: allocate the entry, which the bank offered on ``free0`` or
       ``free1``. The entry's hash is ``chain_hash`` of the same cycle.
   * - ``chain_valid``, ``chain_hash[11:0]``, ``chain_bank[2:0]``,
       ``chain_entry``
     - Pulse to every bank: a new line with this hash is allocated as
       ``chain_entry`` of bank ``chain_bank``. Every allocation comes with a
       broadcast in the same cycle.
   * - ``pred_valid``, ``pred_entry``, ``pred_hit``
     - Pulse, two cycles after the allocation of ``pred_entry`` in this bank:
       whether some bank holds its predecessor.
   * - ``release_valid[7:0]``, ``release_entry[39:0]``
     - Pulses, one slot for each source bank *s* (``release_entry[5s+4:5s]``):
       the predecessor of that entry, held in bank *s*, has completed.
       Several slots can be set in one cycle.
   * - ``wdata_valid``, ``wdata_entry``, ``wdata_word``, ``wdata[255:0]``
     - One word of a line, into the input buffer. Word 0 and then word 1 of a
       line arrive in consecutive cycles. The top sends a line only while it
       holds a buffer credit for the bank.
   * - ``xreq_credit``
     - Pulse: the top has freed one of the two translation request slots
       that it keeps for this bank.
   * - ``xrsp_valid``, ``xrsp_entry``, ``xrsp_fault``, ``xrsp_code[7:0]``,
       ``xrsp_line[39:0]``, ``xrsp_attr[5:0]``
     - Pulse: the translation response for the entry, current epoch only.
   * - ``commit_grant``
     - Pulse: the commit grant, in cycle *G*.
   * - ``bdone_valid``, ``bdone_entry``
     - Pulse: the B response for the entry, current epoch only.
   * - ``cmd_valid``, ``cmd_drop``
     - Pulse: release (0) or drop (1) the stream of the fault record.
   * - ``inject_valid``, ``inject_mode[1:0]``, ``inject_word``
     - Pulse: arm or disarm error injection for the next line written.

.. list-table:: Outputs to the top
   :header-rows: 1

   * - Signal
     - Description
   * - ``scan_out[3:0]``
     - Scan.
   * - ``free0_valid``, ``free0_entry``, ``free1_valid``, ``free1_entry``
     - The two lowest free entries. An allocation is reflected from the
       cycle after the one in which ``alloc_valid`` is high. The top
       registers the offers of cycle *t* and allocates from them in cycle
       *t* + 1, with ``alloc_valid`` in *t* + 2. An offer of cycle *t* that
       names the entry allocated with ``alloc_valid`` in *t* or *t* + 1 is
       masked. The top takes ``free0`` if it is valid and not masked,
       otherwise ``free1``, and if both are masked or invalid it allocates
       nothing in this bank from that cycle's offers. ``alloc_valid`` is
       high in at most two consecutive cycles. The bank withholds both
       offers while an allocation's address waits in its write queue for
       the register file, so at most two allocations meet a busy queue. A
       freed entry is offered from the second cycle after its B response.
   * - ``wbuf_credit``
     - Pulse: one line has left the input buffer. The top starts with two
       credits for each bank.
   * - ``chain_hit``
     - Pulse, the cycle after a broadcast: this bank held the tail.
   * - ``chain_release_valid``, ``chain_release_bank[2:0]``,
       ``chain_release_entry``
     - Pulse, two cycles after the B response or the dropped line's
       completion: a completed line releases this successor. At most one a cycle:
       a dropped line completes only in a cycle without ``bdone_valid``.
   * - ``drop_done``
     - Pulse: a dropped line has been freed. Counted in ``DROPPED``.
   * - ``xreq_valid``, ``xreq_entry``, ``xreq_stream[7:0]``,
       ``xreq_line[41:0]``, ``xreq_replay``
     - Pulse: a translation request, sent only with a credit. The bank
       starts with two credits.
   * - ``commit_req``
     - The bank has a picked ready entry. Low in the two cycles after the
       cycle in which ``commit_grant`` is high. The top never grants one bank
       in two consecutive cycles, so a bank is granted at most once in four
       cycles. Once high, it stays high until
       a grant, because a ready entry stays ready until it is granted.
   * - ``cw_valid``, ``cw_word``, ``cw_data[255:0]``, ``cw_poison``,
       ``cw_corrected``, ``cw_uncorrectable``
     - One corrected word: word 0 in cycle *G* + 4, word 1 in *G* + 5.
   * - ``cw_entry``, ``cw_line[39:0]``, ``cw_attr[5:0]``
     - The line's entry, physical line address and attributes, valid with
       word 0.
   * - ``fault_valid``, ``fault_stream[7:0]``, ``fault_entry``,
       ``fault_code[7:0]``, ``fault_line[41:0]``
     - The bank's fault record.
   * - ``inject_armed``
     - Error injection is armed.

Commit pipeline
~~~~~~~~~~~~~~~

The cycle numbers count from the cycle *R* in which a lone line's
translation response is on ``xlat_rsp``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - *R*
     - The top registers the response and decodes the tag.
   * - *R* + 1
     - The bank registers the response: the entry translates, its column
       clears, and the register file row takes the physical address.
   * - *R* + 2
     - Ready vector and oldest-ready pick; the pick and ``commit_req`` are
       registered.
   * - *R* + 3
     - The top's commit arbiter grants the bank.
   * - *G* = *R* + 4
     - ``commit_grant`` is high. The bank registers it.
   * - *G* + 1
     - Word 0 address at the data and check SRAMs, register file read.
   * - *G* + 2
     - Word 1 address. Word 0 data out, syndrome registered.
   * - *G* + 3
     - Word 0 corrected and registered. Word 1 syndrome registered.
   * - *G* + 4
     - Word 0 on ``cw_data``, held in the top. Word 1 corrected.
   * - *G* + 5
     - Word 1 on ``cw_data``. The top loads the line into the output stage
       or, if it must wait, into the landing register of the AW and W queue.
   * - *G* + 6
     - AW and W presented.

The commit latency from grant to W beat is therefore 6 cycles for every bank,
three under the specification's bound of 9. An assertion in ``tapir_commit``
checks that every grant returns its words in *G* + 4 and *G* + 5.

Top level
---------

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Content
   * - ``tapir_ingress``
     - Input skid register, bank and hash of the line, allocation and hash
       broadcast in arrival order, four shared waiting lines, the eight bank
       buses with their credits.
   * - ``tapir_xlat_arb``
     - Two request slots for each bank, round robin onto ``xlat_req``,
       responses routed by tag.
   * - ``tapir_commit``
     - Round-robin commit arbiter, the two eight-to-one word multiplexers,
       the eight-line AW and W queue, the protocol guard and the AXI output
       stage.
   * - ``tapir_bresp``
     - ``axi_bid`` to bank and entry, hit collection, releases between banks.
   * - ``tapir_csr``
     - AXI4-Lite slave on ``clk_csr``, retiming into ``clk``, counters, fault
       records, interrupt.
   * - ``tapir_sram_*``, ``tapir_clock_gate``, ``tapir_reset_sync``
     - Wrappers for the SRAMs, ICG cells and reset synchronizers.

Ingress
~~~~~~~

A line accepted from the link is allocated in its bank when that bank has a
usable offer and a waiting line is free. Allocation and the hash broadcast
happen in arrival order, at most one a cycle. The offers are taken from a
register a cycle after the bank makes them, with the masking described for
``free0`` and ``free1`` under the bank interface. The line then waits in one
of four shared waiting lines until its bank's bus is free and a buffer credit
is available, and goes out as two words in consecutive cycles. Each bus's
schedule is decided a cycle ahead, so word 0 is on the bus two cycles after
the line's ``alloc_valid`` at the earliest. Lines for other banks pass a
waiting line, so a bank that receives two lines in a row does not stall the
link. The bank's ``chain_hit`` outputs are ORed in the top and returned to the
new line's bank as ``pred_hit`` two cycles after the allocation.

AW and W queue
~~~~~~~~~~~~~~

A line is granted six cycles before its W beat. The commit arbiter grants only
while the queue has a free slot for the grant, counting the grants still in
the pipeline, so a line is never lost when the fabric stalls. A grant holds
its slot from *G* to *G* + 6 when its line does not wait, and a cycle longer
for every cycle that the line waits. Eight slots therefore never throttle an
unstalled fabric.

A line that arrives from its bank in *G* + 5 goes straight into the output
stage when the stage is free and no earlier line waits, and it is presented
in *G* + 6. Otherwise it is written into a landing register and reaches the
queue's tail a cycle later. The output stage always takes the oldest waiting
line, the queue's head or else the landed line, so lines are presented in
grant order, and a line that had to wait is presented in *G* + 7 at the
earliest.

Protocol guard and epoch
~~~~~~~~~~~~~~~~~~~~~~~~

The AXI output stage holds the line being presented with its AW and W valid
and accepted flags. It is outside the core reset: it completes every AW and
W that it has presented, because AXI4 lets neither be withdrawn and W beats
carry no ID. It loads the AW and W of one line together, and the next line
only once both have been accepted, so AW never runs ahead of W.

The guard also holds the epoch bit that tags and AXI IDs carry, and for each
epoch value a count of outstanding translation requests and of outstanding
writes. A write counts from the cycle in which it is loaded into the output
stage, not from its AW handshake, so a write that is presented but not yet
accepted at a core reset is counted too. The epoch flips at each core reset.
Ingress stays closed after a core reset until the counts of both epochs are
zero, and while it is closed every translation response and B response is
counted down and dropped, whatever its epoch: after two resets the epoch has
its old value again, and a response from before the first reset must not
reach a free entry. Responses of the old epoch that arrive later are dropped
as well. An old write still in the fabric therefore completes before
any new write is accepted, and a new write to its line cannot overtake it.
The guard's state is cleared only by the power-on reset.

Resets
~~~~~~

Each reset has a synchronizer wrapper: two flops with asynchronous assertion
and synchronous release, then two plain flops. Only the output of the plain
flops is used, for synchronous resets, port gating and the guard, so the
assertion is aligned to the clock too. A reset that falls just before a clock
edge can therefore not reach the guard's counters in the middle of a
handshake. The register-domain reset has one wrapper on ``clk_csr`` and one on
``clk`` for the core-side copies of configuration.

The banks take the core reset through one more register for each side of
the die, so that no register drives bank pins on both sides. A bank
therefore enters and leaves reset one cycle after the top's core-side logic.

The injection requests in ``tapir_csr`` are configuration, so only the
register-domain reset clears them. A bank in reset ignores
``inject_valid``. A request that reaches the core side while the core reset
is asserted is therefore held for its bank, and its pulse is on the bank's
pins in the bank's first cycle out of reset, one cycle after the core-side
logic has left it. The held request counts as armed in ``STATUS`` until the
bank's own ``inject_armed`` has reached the status register, two cycles
after the pulse, so the bit does not drop in between. A register-domain
reset clears the held requests.
