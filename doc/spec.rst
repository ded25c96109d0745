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
response never lands on a reused entry.

A drop also discards the lines of the stream that were taken from the link
before it and still wait at ingress for a free entry. The top hears of a
drop two cycles before the bank does. It marks the waiting lines of the
stream in that cycle and never allocates a marked line, and a line that it
allocates in that cycle reaches the bank before the drop. A line of the
stream taken from the link after the marks is allocated as usual. If it is
allocated in the cycle of the drop, it waits until the dropped lines have
been freed. The bank reports the number of lines that the drop marks two
cycles after the command, and the top counts the lines that it marks in the
cycle it marks them, so ``DROPPED`` holds every discarded line before the
command's write response.

ECC and poison
~~~~~~~~~~~~~~

Each 256-bit word is stored as two interleaved Hsiao (137,128) codewords. The
even data bits form one codeword and the odd bits the other, so a two-bit
upset of adjacent bits is corrected. The check SRAM stores the 9 check bits of
each codeword and three copies of the line's poison flag, voted two of three
on read, because the flag is outside the code. On the commit read, a single
error in a codeword is corrected. A double error in either codeword, or a line
that arrived poisoned, sets the word's ``axi_wuser`` bit, and the data is sent
as read. A single error in a line that arrived poisoned is still corrected and
counted in ``ECC_CORRECTED``.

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
     - Pulse: release (0) or drop (1) the stream of the fault record, two
       cycles after the top marks the waiting lines of a dropped stream.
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
       high in at most two consecutive cycles. An allocation's address
       waits in a ring of four rows while a good translation response takes
       the register file's write port. The bank withholds both offers while
       three rows are in use, so the ring never overflows. A freed entry
       is offered from the second cycle after its B response.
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
   * - ``drop_count[4:0]``
     - For one cycle, two cycles after ``cmd_valid``: the number of lines
       that the drop marked. Zero otherwise. Added to ``DROPPED``.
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

The top's own logic synthesizes to 46,539 cells, 50,805 with buffers and
ties. That is about three times the first estimate of 16,000, because of the
AW and W queue, the four waiting lines and the registers kept for each bank.
With the drivers of the long wires to the banks and the clock and hold
buffers, it is about 55,000 cells as placed.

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

Floorplan
---------

The block is a strip of 850.5 x 170.1 um with its long edges running east
and west. The link controller abuts the south edge, and the translation
unit and the memory fabric face the north edge. The eight banks stand in
two rows, two columns on each side of a central top region, which holds
every cell of the top's own logic.

.. list-table:: Bank columns
   :header-rows: 1

   * - Column
     - x (um)
     - South row, y 0 to 80.184 um
     - North row, y 89.904 to 170.1 um
   * - west outer
     - 0.000 to 130.344
     - ``u_bank0``, R0
     - ``u_bank1``, MX
   * - west inner
     - 140.296 to 270.640
     - ``u_bank2``, R0
     - ``u_bank3``, MX
   * - top region
     - 270.640 to 579.860
     - top logic
     - top logic
   * - east inner
     - 579.860 to 710.204
     - ``u_bank4``, MY
     - ``u_bank5``, R180
   * - east outer
     - 720.156 to 850.500
     - ``u_bank6``, MY
     - ``u_bank7``, R180

A bank is drawn with its pins on its east edge and its data SRAM on its
south edge. The orientations turn the pin edge of every bank toward the top
region and the SRAM edge toward the die edge, so the eight banks see the
same wires in mirror image. The channels between the columns are 9.952 um
wide and the channel between the rows 9.720 um. Only the top region has
rows, so no cell or repeater can stand in a channel or over a bank.

Strip
~~~~~

The height of the strip holds two bank rows and the channel between them,
and its width is five times the height. The four bank columns and their two
channels take a fixed width, and the top region takes the rest:

.. math::

   H = 2h + c, \qquad W = 5H, \qquad T = W - 4w - 2c

With the bank's height *h* = 80.184 um and width *w* = 130.344 um and a row
channel under 10 um, *H* is 630 rows of 0.27 um (170.1 um) and *W* is
850.5 um. A column channel is one M5 track (0.048 um) under 10 um, because
a bank can move by half a track when its pins are put on the top's tracks.
The top region is then *T* = 309.22 um wide, 12.86 um wider on each side
than the middle third of the strip (283.5 to 567.0 um).

Pins
~~~~

Every top pin is on M5 within the middle third of its edge, over the top
region, so no pin wire crosses a bank. The 610 link pins are on the south
edge. The other 956 pins are on the north edge, with ``clk``, ``clk_csr``,
the resets and ``scan_en`` at its middle. The order of each edge is in
:doc:`pins`.

Every bank signal pin is on M4 along the bank's east edge, which is its
inner edge in every placement, and the bank's clock pin is at the middle of
that edge. The long edges carry no pins. Each bank row stands flush with the
die's north or south edge, so a pin on a long edge could be reached only on
M6 over the bank, where the outer bank's bus runs.

Bank
~~~~

The bank is 130.344 x 80.184 um, with its core inset by 1.08 um at the west
edge and 2.16 um at the south edge. The coordinates below are in the bank's
own frame (R0). The macro rows start on multiples of 2.16 um above the core
edge, the least common multiple of the row height and the M4 pitch, so that
every macro pin lies on an M4 track.

.. list-table:: SRAM placement
   :header-rows: 1

   * - Macro
     - Size (um)
     - Orientation
     - Place
   * - ``fakeram7_64x256``, data
     - 33.25 x 46.8
     - MY, pins east
     - Flush with the south core edge, with its west edge at x 53.244 um
       and its east edge a third of the core width from the core's east
       edge.
   * - ``fakeregfile_32x46``, address
     - 6.08 x 16.8
     - R0, pins west
     - West of the data SRAM, two halos (4 um) away, centred on the long
       axis at y 32.4 to 49.2 um, under the landing rows at 35.892 and
       44.292 um.
   * - ``fakeram7_64x21``, check
     - 5.51 x 11.2
     - MY, pins east
     - Above the data SRAM with its east edge in line, at y 64.8 to
       76.0 um, under the highest landing row (70.092 um).

The data SRAM's pins face the bank pins, so the encoder and the decoder can
sit between them, and the control units fill the west end. The register
file and the check SRAM draw the most current for their width, so each is
placed under the landing rows of the top's grid (see `Power grid`_). The
floorplan check holds both to the rows that feed them, the register file to
the long axis and the check SRAM to the highest row, within half the 2.16 um
step.

Bank outline
~~~~~~~~~~~~

The bank's height is set by the strip, in which two rows of banks and a
channel under 10 um must fit about 170 um. A core of 281 rows (75.87 um)
with its insets gives 80.184 um. The width is set for the 54% utilization
target. The bank with ``ENTRIES`` = 26, placed in a trial core 121.824 um
wide, took 5,250 um2 of cells, taps and SRAMs (56.8%), so the core width is

.. math::

   w = \frac{5{,}250}{0.54 \times 75.87} = 128.14\ \mathrm{um}

which is 2,373 sites (128.142 um). The die adds the insets and rounds each
side to an odd number of half pitches of M4 and M5 (0.024 um), so that a
mirrored bank keeps its pins on the top's tracks.

Routing layers and M6
~~~~~~~~~~~~~~~~~~~~~

The banks route on M2 to M5 and the top on M2 to M7. M8 and M9 carry only
power. Each outer bank's bus leaves its inner edge and crosses the inner
bank of its row on M6. M7 over a bank carries only short jogs of the bus,
so it is free for power.

Over a bank M6 has 1,252 tracks at its 64 nm pitch. The budget for M6 over
a bank is 75% at the bank's worst vertical cut, and it counts:

- the outer bank's bus, about 800 wires, or 64%;
- the six landing rows of two 0.288 um wires, which the report counts as
  96 tracks (7.7%);
- the outer bank's wide clock net, about 3 tracks.

These add up to about 72%. The top's global route reports the M6 use over
each bank before detailed routing (``make top-groute``, log
``5_1_m6_use``): 823 to 839 wires and 73.4 to 74.7% at the worst cut over
the inner banks on the twelfth build. If a bank is over the budget, part of each outer bus moves
into the row channel on M4 and M6.

Wires across the inner banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An outer bank's pins lie about 290 um from the crossbar, about 100 ps on
M6, so every bank bus is one register-to-register cycle. Its wires cross
the inner bank on up to 190 um where no repeater can stand, so their edges
are held by the drivers at the two ends alone.

The bank's flow loads every output with 92 fF, where the port budgets
assume 50 fF. On the top's extracted wires, the wire's own share of the
slew at the far end, taken as the root of the difference of the squares, is
0.212 ns at the 90th percentile. For a far end of 0.288 ns, 10% under the
0.32 ns limit, the bank pin may then reach

.. math::

   \sqrt{0.288^2 - 0.212^2} = 0.195\ \mathrm{ns}

at the 55 fF that these nets carry. The bank's repair sizes a driver only
to the limit at the load it is given, and a port driver's transition is
about 8 ps plus a slope for each fF, so the load that forces 0.195 ns at
55 fF is

.. math::

   C = 55\ \mathrm{fF} \times \frac{0.320 - 0.008}{0.195 - 0.008} = 92\ \mathrm{fF}

About 120 nets, the 5% whose wire alone takes 0.25 ns or more, can still
miss at the far end whatever drives them.

The 92 fF load alone did not size the drivers. The bank's repair found all
463 output pins over a port limit and resized only four of their buffers,
so the far end of the fourth build reached 0.525 ns. The bank's flow
therefore sizes every output buffer itself before the placement repair
(``flow/tapir_bank/port_drivers.tcl``), up its sizes until its pin meets
100 ps at 92 fF on the placement estimate, which leaves the wire's own
share the whole of the far end's margin. The drivers are SLVT cells, which
meet the target one size smaller than LVT cells on the same footprint.

Every port buffer of the bank, the input's only load and the output's
driver, stands at its pin (``flow/tapir_bank/port_cells.tcl``, before the
placement repair), so that the top's net ends at the pin and an output's
driver has no wire of its own inside the bank before it. The bank's input
pins then load the top's wires with 2.86 fF at most (seventh bank build). After detailed placement the
bank recovers area on paths with more than the flow's 20 ps setup margin,
and the port buffers keep their sizes.

The top sizes its own drivers of these wires after global route
(``flow/tapir_rob/size_long_nets.tcl``). Every net that crosses an inner
bank, or reaches a bank pin from farther than a bank's width, must meet
0.19 ns on the global-route estimate at SS at every pin. Over every
top-driven net longer than 140 um, the far end extracted at up to 1.66
times its estimated slew, and 0.32 ns / 1.66 gives 0.19 ns. A flop that
drives such a net gets a BUFx4 beside it, and inverter and buffer drivers
are stepped up their sizes until the net meets the target.

Power grid
----------

Both supplies come from flip-chip bumps on M9. Each supply has a 16 um bump
every 50 um in x and y, and the VSS pattern is offset from the VDD pattern
by half a pitch in both directions. The SRAMs are taken to draw 3 mW for
each 64x256 and 0.5 mW for each smaller macro, added to their Liberty
models' own power. The register file then draws 5.2 mW, 7.47 mA a supply
on 6.08 um of width, and the grid over it is designed for that figure.

Top grid
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Wires
     - Each supply every
     - Where
   * - M9
     - three 1.6 um straps under each bump column
     - 50 um
     - whole die
   * - M8
     - 1.6 um straps
     - 5 um
     - whole die
   * - M7
     - 0.544 um straps
     - 3.6 um
     - whole die
   * - M6
     - 0.288 um straps
     - 4.32 um
     - top region
   * - M6
     - landing rows, two 0.288 um wires
     - six rows a bank
     - over each bank
   * - M5
     - 0.12 um straps
     - 5.4 um
     - top region
   * - M1, M2
     - follow-pin rails
     - every row
     - top region

M7 has a strap of each supply every 3.6 um, so that one of each lies over
the register file in every placement and a landing row carries its current
at most 1.8 um to M7. M8 has a strap of each supply every 5 um, so that M7
carries it at most 2.5 um further. The top region's M5 and M6 straps stop
5 um short of the banks, which keeps the channels free.

Landing rows
~~~~~~~~~~~~

The outer banks' buses fill M6 over the inner banks, so the top reaches
each bank's M5 pins through six narrow M6 landing rows. The rows lie at
10.092, 24.092, 35.892, 44.292, 56.092 and 70.092 um from the bank's south
edge, in the bank's own frame. Each row holds a VSS wire and a VDD wire,
0.288 um wide and 0.096 um apart, with VSS centred 0.192 um below the row's
height and VDD 0.192 um above it. The rows land on the bank's M5 pins with
V5 vias and on every M7 strap of their supply with V6 arrays.

The heights are symmetric about the bank's long axis (40.092 um), and the
rows are drawn in each bank's own frame, so every orientation lands both
supplies on the same points of the bank. In die coordinates the north banks
take the two wires in the other order. The rows at 35.892 and 44.292 um
cross the register file and the row at 70.092 um crosses the check SRAM.
The heights are kept in ``flow/common/landing_rows.tcl``, which the top's
grid and the bank floorplan both read. If you move a row, check that the
SRAMs still lie under theirs.

Bank grid
~~~~~~~~~

The bank's grid ends at M5, and its M5 straps are the bank's power pins:

- M1 and M2 follow-pin rails on every row;
- M5 pairs of 0.12 um wires, 0.072 um apart and VSS first, every 5.4 um
  over the full height;
- one more full-height pair beside each macro halo, at x 40.26 and
  88.86 um, where the regular pitch would leave the cells along the halo up
  to 5 um from a strap;
- three more pairs along the pin edge, at x 122.88, 126.66 and 128.28 um,
  where the port buffers stand, so that no cell there is more than about
  1.4 um of follow-pin rail from a strap, and the corner below the lowest
  landing row has a strap over it;
- over each SRAM, M5 pairs every 0.54 um on the same grid over the macro's
  full height, with a V4 via at every M4 power bar of the macro.

The SRAM straps are bank pins too. The SRAM grids cut the core straps at
each macro, so each cut core strap is joined to the SRAM strap in its place
and the grid stays in one piece.

IR drop
~~~~~~~

The static drop of each supply must stay within 2% of the supply of the
corner that sign-off's IR run uses. The drops of the two levels add, so the
limit is split into 0.5% in the bank and 1.5% in the top, each checked by
that level's sign-off.

The bank's IR run is fed only at the landing points, where the top's rows
meet its M5 pins, so its drop starts there. The top's IR run draws each
bank's current spread evenly over all of the bank's M5 pins, at a quarter to
a fifth of the density under the register file. It therefore under-counts
the drop in the rows, their V5 and V6 vias and M7 over the register file.
``make landing-ir`` closes that gap. For each landing point of every
placement and both supplies, it adds the top's drop at the row's V6 via, the
drop along the row and its vias at the current that the bank's own run draws
at that point, and the bank's own worst drop, and holds the sum to 2%.

Clocking
--------

``clk`` enters at the middle of the north edge (x 425.388 um), with
``clk_csr`` beside it. ``clk_csr`` is the chip's divide-by-two of ``clk``
with its rising edges aligned at the block's pins. Both are declared as
clocks of one source, so every path between them is timed as synchronous.
No ``clk_csr`` path enters a bank, because every register value that a bank
uses is retimed into ``clk`` in the top. In scan shift both clocks run at
10 ns with their rising edges aligned.

Every bank's registers must lie within 30 ps of the mean arrival of the
top's own ``clk`` registers, at SS and at FF, and the port registers of each
interface within 30 ps of their own mean. A register's arrival is the middle
of its early and late arrival, as flat timing and the port budgets take it.
``make check-targets`` checks this on flat timing of both levels.

Top tree
~~~~~~~~

The flow's tree builder builds the top's tree, and
``flow/tapir_rob/clock_balance.tcl`` then balances it. The registers below
each clock gate, and those on each leaf net of the plain tree, form a group.
Early groups are delayed by BUFx4 cells at their roots until every group is
within 10 ps of the latest one at SS. A group's delay buffer stands at the
middle of its registers, and a group whose farthest register lies more than
20 um from that middle gets a BUFx12, so that every register's clock edge
stays within the 60 ps limit at TT. Before the balance, every clock net
whose sinks lie more than 70 um from its driver gets a BUFx12 halfway to
them, so that no wire of the tree runs much over 35 um to a sink and the
balance works on wires that the placement estimate predicts. ``clk_csr`` has a small tree of its
own, which is delayed at its root by BUFx4 cells until its registers' mean
arrival matches that of the ``clk`` registers at SS. Inside a bank the SRAM
clock pins hang on the register tree.

Banks
~~~~~

The top brings the edge to each bank's clock pin early by the bank's
insertion delay, so that the bank's registers arrive with the top's. A bank's
tree passes a slow edge later, so the insertion is looked up at the edge
that the pin sees. The bank's clock views tabulate the mean insertion to
its registers at ten edges from 5 to 240 ps at each corner. At a 60 ps edge
it is about 15 ps longer at SS and 10 ps longer at FF than at 5 ps.

A bank's delay buffers stand at the near edge of the top region, where the
rows are, and at an inner bank the first of them is a BUFx12 that drives the
pin. An outer bank's pin lies about 140 um from the top region, across the
inner bank, where no buffer can stand. It is driven by a BUFx24, the kit's
strongest buffer, at the top region's edge level with the pin, over a net
with the rule ``tapir_clock_wide``: 0.16 um width and double spacing on M6
and M7. The spacing takes much of the coupling to the outer bus beside it. The
extracted resistance of the routed net is about that of M6 at its least
width (1.8 to 2.0 kOhm over 143 um). Twice the minimum width
(64 nm) is not used, because the width tables of M6 and M7 go from 32 nm
straight to 160 nm, and the kit's deck rejects short pieces of a width
between them (M6.W.3, M7.W.3) while the router checks only the tables. M5 is
left out of the rule for the same reason, so the net reaches the bank's M4
pin in the channel at minimum width.

The balance then adds one BUFx4 at a time in front of a bank's driver while
each buffer reduces the bank's worse offset over the two corners by 2 ps or
more. The offset at a corner is the pin's middle arrival plus the insertion
at the pin's edge, less the top's mean. The top's tree shrinks more from SS
to FF than a bank's pin and insertion do, and delay buffers can only move a
bank later at both corners, so the balance centres each bank between its
two offsets. The placement estimate does not know the wide rule, so the
balance scales each wide net's estimate, its resistance by 0.47 and its
capacitance by 0.7. These factors are fitted to the wide nets of the
eleventh top build as extracted: with them that build's placement
database gives the delay from the driver's input to the pin within 1.5 ps
of the extraction and the edge at the pin within 5.3 ps, at SS and FF. The routed ECO
(``make top-eco``) trims each bank's delay buffers on the extracted wires,
with the insertion looked up at the extracted edge.

Timing across the levels
~~~~~~~~~~~~~~~~~~~~~~~~

The bank's port budgets must hold in all eight placements (see `Bank
interface`_ and :doc:`budgets`). The bank is timed alone against them, and
the timing views that the top is built against are written once for each
corner from the functional constraints, each in a session with that corner
alone. The timing model leaves out the 5% derates, so the view step times
every input from the clock pin with and without them and adds the
difference to that pin's setup and hold checks (up to 39 ps at SS and
26 ps at FF). It stops where a check of the plain view differs from the
bank's own timing by more than 1 ps. Their ``scan_in`` pins carry setup
and hold checks, because the scan input check of the ASAP7 SDFH cell is not
conditioned on the scan enable. The top's flow repairs against one
constraint file that leaves ``scan_en`` and the scan inputs free, so that
one repair covers the functional and the shift paths. That file also holds
every bank input that the budget covers to arrive 450 ps after its
launching register's edge, counted without clock latency (a path delay of
450 ps plus the pin's setup time in the slow view), so that the top's
repair works to the budget and not only to the views' own checks. Sign-off times each
mode on its own against the bank's views. The top closes on flat timing of
both levels on extracted parasitics at SS and FF in both modes
(``make flat-timing``).
