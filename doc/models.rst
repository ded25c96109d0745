Protocol models
===============

The ordering, hazard-chain, fault, release and drop, reset and epoch rules of
:doc:`spec` are checked in two Murphi models, each at the smallest size at
which requests collide:

- the message model (``murphi/messages.m``) holds two banks, the top's
  messages between them, the translation unit, the fabric and the protocol
  guard, with every message in flight for any time;
- the pipeline model (``murphi/pipeline.m``) holds one bank cycle by cycle,
  with all of its tables, the commit handshake and the SRAM port, and treats
  the top and the other banks as an environment that keeps to the timing of
  the bank interface.

Run both with ``make model``. It needs the Debian package ``rumur``. Each
model is turned into a C verifier, compiled with ``cc -O2 -mcx16 -pthread``
and run on four threads with a time-out of five minutes. The target prints the
verifier's progress, keeps the whole output in ``build/model/NAME.log``, and
fails on an error, a deadlock, a failed invariant or liveness property, a
time-out, or a log without a verdict and a state count. An error trace is in
the log, one state change a step. ``make model`` is not part of CI.

Message model
-------------

Two streams write one line. At the start of each round the model chooses
whether stream *s* lives in bank *s* or both streams live in bank 0, which is
where two streams share a fault record and reuse each other's entries. Each
bank has two entries. A round offers four writes and allows two core resets,
then starts again with memory cleared once every write has been committed or
dropped and nothing is outstanding. The epoch carries over between rounds.

Each rule is one event:

- the link offers a write of either stream. The entry is the bank's lowest
  free one, and the hash broadcast reaches both banks in the same step;
- the bank sends a translation request, and the translation unit answers any
  outstanding request, good or faulted, in any order;
- the pred result, carried by a message from the allocation, and a release,
  carried by a message from the completing write, each arrive after any delay;
- a ready write goes to the AXI output stage when the stage is free, the
  stage's AW and W are accepted, and the fabric writes memory and returns the
  B response of any outstanding write;
- a dropped write completes;
- software releases or drops the stream of a valid fault record, at any time;
- a core reset clears both banks and the messages in the top, flips the
  epoch and closes ingress, and leaves the output stage, the translation unit
  and the fabric alone.

Because every message takes any delay, the model covers the fixed latencies
of the bank interface and every order that they allow.

.. list-table:: Message model checks
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - At allocation the entry has no translation, presented write, fabric
       write or chain message outstanding in the current epoch. A tag is never
       requested while outstanding, and an AXI ID is never presented while
       outstanding.
   * - data
     - Memory only moves to younger writes when the fabric answers a write,
       and at the end of a round it holds the youngest write that was sent.
   * - order
     - When a write is presented, no older write of the line is still held
       in a bank or the fabric, unless it was dropped, and every older write
       of its stream has translated without fault, unless it was dropped.
   * - messages
     - A translation response, pred result, release or B response that
       reaches an entry in a state that does not expect it is an error.
   * - guard
     - The counts of each epoch equal the outstanding requests and writes.
   * - deadlock
     - From every state the round can end with every write committed or
       dropped (liveness ``every write ends``). A rule that forbids further
       resets makes the check hold on paths without them too.

The model leaves out the data itself, ECC and poison, the register interface,
error injection and the register-domain reset. It has no bank timing: any
ready write may commit, the AW and W queue is replaced by a wait for the
output stage, AW and W are accepted together, and requests and commits are not
arbitrated. A B response with an error completes a write like OKAY and is not
modelled separately. All writes are to one line, so the stream rule is only
reached through faults and drops. Stream order between different lines is
checked in the pipeline model.

Pipeline model
--------------

One bank has three entries, two streams and two hash values. Streams, hash
values and entries are symmetric in the model, and an allocation may take any
free entry, so the results hold for ``free0``, ``free1`` and any other choice.
Each cycle takes two rules: the first chooses the inputs (a release or drop
command, a grant for the next cycle, and one translation response, B response
or release from another bank), and the second chooses the ingress event (none,
an allocation in this bank, or an allocation of a line in another bank) and
clocks the bank. The state count includes the state between the two rules.

The bank holds:

- the match array: stream, hash, translation state, tail flag, successor,
  pred result and release, drop flag, line written, commit state;
- the dependency rows and the age matrix;
- the fault record;
- the picker with its registered pick and ``commit_req``;
- the SRAM port, on which the two commit reads in *G* + 1 and *G* + 2 come
  first and the input buffer writes one word in any other cycle;
- the two-line input buffer and its credit pulse;
- the registered pulses of the bank interface: ``pred_valid`` two cycles
  after the allocation, and ``chain_release_valid`` followed by the top's
  ``release_valid`` register for a successor in the same bank.

The environment keeps to the interface. The top's four waiting lines send a
line's two words as soon as the bank's bus and a buffer credit allow, as the
specification states. A translation response comes in any cycle after the
request, and a B response in any cycle after the second commit read. The top
grants only when ``commit_req`` is high and it did not grant in the cycle
before. The other banks are reduced to where the tail of a hash is: a line in
another bank becomes the predecessor of a new line here only when this bank
holds no line of that hash, or when it must because this bank's tail was
handed to another bank. A release from another bank comes in any cycle after
``pred_valid`` once this bank holds no older line of the hash.

.. list-table:: Pipeline model checks
   :header-rows: 1

   * - Property
     - Check
   * - ready and pick
     - ``commit_req`` always names a ready entry. The picker, working on the
       age matrix, takes the oldest ready entry by arrival order, and the age
       matrix matches arrival order.
   * - stream order
     - Each dependency row holds exactly the older writes of its stream that
       have not translated and are not dropped. When a row clears, no older
       write of the stream is untranslated.
   * - hash order
     - A granted entry has no older write of its hash in the bank, unless it
       was dropped, and no predecessor that has not released it. Each hash
       has at most one tail.
   * - ownership
     - An entry is never freed with its translation request queued or
       outstanding, with its line still to be written, during its commit
       reads, or with a pred result or release on its way to it.
   * - commit handshake
     - ``commit_req`` is low in the two cycles after a grant and stays high
       until a grant. A grant never comes without a request or during the
       commit reads, so grants are at least four cycles apart.
   * - messages
     - A response, B response, release or pred result that reaches an entry
       in a state that does not expect it is an error.
   * - wake-up
     - Every waiting entry has a pending event that will wake it: its pred
       result in flight, a predecessor in the bank or a release in flight,
       its line queued at the top or in the buffer, a valid fault record, or
       its commit reads. At two entries, the liveness property ``bank drains``
       checks that the bank can always empty.

The drain check runs at two entries because the verifier proves liveness on
one thread, which takes more than the time-out at three. ``make model`` runs
it as the separate run ``pipeline_drain``.

The model leaves out the core reset, the epoch and the guard, which are in
the message model, and the data, ECC and the read data path after the two
reads. It has no AW and W queue or AXI side. Translation credits are left out
because a request that waits for a credit looks to the bank like a slower
response, so one request leaves in each cycle, oldest first. At most one
translation response, B response or release from another bank arrives in a
cycle, although the interface allows several releases in one cycle.

Decisions
---------

The specification left the following open, and the models fix them. The
first three change the specification as it stood, because a model found a
counterexample to its text.

1. A dropped write is freed only once its translation request is answered,
   its hash predecessor has released it, and its line has been written into
   the data SRAM. The top sends every line that it allocated, so without the
   last condition a freed entry can be reused while the old line still waits,
   and the old words are written into the reused entry and mark it written.
2. The protocol guard counts a write as outstanding from the cycle it is
   loaded into the AXI output stage, not from its AW handshake. A write that
   is presented but not accepted at a core reset is otherwise not counted, so
   ingress reopens at once, a new write to its line follows it into the
   fabric, and after two resets a new write can take its AXI ID.
3. While ingress is closed after a core reset, the guard counts down and
   drops every translation response and B response, whatever its epoch.
   After two resets the epoch has its old value again, so a response from
   before the first reset would otherwise reach a free entry.
4. An entry is not ready, and a dropped entry does not complete, before its
   ``pred_valid`` pulse, even though the stated latencies make the
   translation response later.
5. The bank keeps a release that arrives before the entry's ``pred_valid``.
   With the stated latencies it cannot happen, because ``pred_valid`` comes
   two cycles after the allocation and the earliest release three, and the
   pipeline model confirms this for releases within one bank.
6. A write whose successor is in its own bank releases it through
   ``chain_release_valid`` and the top's ``release_valid`` slot for that
   bank, like any other release, so a release always reaches the successor
   two cycles after the completion.
7. A drop marks the faulted writes of the record's stream and every write
   whose dependency row holds one of them. Their columns are cleared, so a
   write of the stream that arrives after the command does not wait for them,
   but they stay in the hash chain until they complete. A faulted response
   to a dropped write does not set the fault record.
8. A dropped write whose translation request is still queued, new or a
   replay, sends it and is freed after the response, so the request queue is
   never edited.
9. After a command the fault record moves to the oldest faulted write of the
   bank that is not dropped, which belongs to another stream, or becomes
   invalid.
10. The bank sends the oldest queued translation request first, one a cycle.
11. The ready vector and the pick are computed from the registered state, so
    an entry is picked from the cycle after it becomes ready. While
    ``commit_req`` is high the pick may change to an older entry that became
    ready, and a grant takes the pick of its own cycle.

Counterexamples
---------------

Each model has a constant ``VARIANT``. Its value 0 is the design, and each
other value puts back one rule, either the plan's rule before a review fix or
the specification's text before a decision above. ``make model-variants`` runs
every variant and fails if one of them passes. Every counterexample is a
directed case in ``tests/cases`` for the ``ordering`` run. Most of the cases
step one line a cycle at a time across the window in which two events meet,
because the cycle in which a line is allocated depends on latencies that the
cases cannot see.

.. list-table::
   :header-rows: 1
   :widths: 12 28 36 24

   * - Variant
     - Rule put back
     - Counterexample
     - Case
   * - messages 1
     - Each bank compares the hash with its own entries only (plan before
       R1).
     - Streams in banks 0 and 1 write one line. The younger write translates
       first and is sent while the older one is still held.
     - ``model_chain_cross_bank``
   * - messages 2
     - A drop frees an entry whose translation is outstanding (plan before
       R4).
     - Two writes of a stream, the first faulted and the second still
       translating, are dropped. The second is freed, and its response
       reaches a free entry.
     - ``model_drop_outstanding``
   * - messages 3
     - Ingress reopens once the counts of the reused epoch are zero (plan's
       R6 fix).
     - A write is in the fabric at a core reset. Ingress reopens at once, and
       a new write to the line is sent before the old B response.
     - ``model_reset_reopen``
   * - messages 4
     - Writes are counted from the AW handshake (decision 2).
     - A write is presented but not accepted at a core reset. After two
       resets a new write reuses its entry and AXI ID, and after one reset a
       new write follows it into the fabric.
     - ``model_reset_presented_write``
   * - messages 5
     - Responses are routed by epoch alone (decision 3).
     - Two core resets with a translation outstanding. Its response carries
       the current epoch and reaches a free entry.
     - ``model_reset_twice_late_response``
   * - pipeline 1
     - The tails are compared before the cycle's clears (plan before R8).
     - The chain tail completes, by its B response or as a dropped write, in
       the cycle a write of its line is allocated. The new write waits for a
       release that never comes.
     - ``model_chain_b_same_cycle``, ``model_chain_drop_same_cycle``
   * - pipeline 2
     - A dropped write is freed before its line is written (decision 1).
     - A faulted write is dropped while its line still waits at the top.
     - ``model_drop_unwritten_line``
   * - pipeline 3
     - A dropped write is freed with its translation outstanding (plan
       before R4).
     - A faulted write and a younger write of the stream to another line are
       dropped, and the younger one is freed before its response.
     - ``model_drop_outstanding_other_line``
   * - pipeline 4
     - The top may grant a bank in the cycle after a grant (plan before R3).
     - A lone ready entry is granted twice, the second time from a stale
       request.
     - ``model_lone_line_grant``
   * - pipeline 5
     - The dependency row is built before the cycle's clears (plan before
       R8).
     - An older write of the stream translates in the cycle a new write is
       allocated. The new row keeps a bit that is never cleared.
     - ``model_row_xlat_same_cycle``

Two cases use commands that the case format does not have yet:
``stall <cycles>`` holds ``axi_awready`` and ``axi_wready`` low for that many
cycles and goes on at once, and ``core_reset nowait`` pulses ``rst_n`` without
waiting for ``link_ready``. The window of ``model_drop_unwritten_line`` depends
on how fast a drop command reaches the bank, so that case can pass on a design
with the fault without reaching it. An assertion in the bank that no entry is
freed while its line waits at the top or in the input buffer covers the rule
directly.

Results
-------

The figures are the verifiers' own summaries from one ``make model`` run on
four threads. The whole target, with generation and compilation, took about
three minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Rules fired
     - Time
   * - ``messages``
     - 2 banks of 2 entries, 2 streams, 1 line, 4 writes and 2 core resets a
       round
     - 1,527,702
     - 9,665,952
     - 70 s
   * - ``pipeline``
     - 1 bank of 3 entries, 2 streams, 2 hash values
     - 3,438,917
     - 10,342,257
     - 78 s
   * - ``pipeline_drain``
     - as ``pipeline`` with 2 entries, with the drain check
     - 20,057
     - 55,342
     - 2 s

No error was found in the design. Every variant gives the counterexample in
the table above.
