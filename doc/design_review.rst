Design review
=============

The plan was reviewed against the requirements before design work started,
and a second time later, by working concrete cases through it. Each row gives
the failing case, its severity, the fix that the design carries, and the test
or run that reaches the case. Runs named ``ordering``, ``faults`` and so on are
runs of the testbench ``tapir_rob_tb``. The models are described in
:doc:`models`.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Two streams in banks 0 and 5 write one line a cycle apart. With
       per-bank hazard compares the younger write can commit first and
       memory keeps the older data.
     - Every new line's hash is broadcast to all banks, and lines with one
       hash form a chain across banks. Each waits for the B response of the
       line before it.
     - messages model; ``ordering`` run, cross-bank same-line cases
   * - R2
     - high
     - ``axi_wready`` falls for one cycle at full rate while six granted
       lines are in the fixed-latency pipeline with one register to land in.
     - An eight-line AW and W queue, bypassed when empty. The arbiter grants
       only against free slots, counting grants in flight.
     - ``backpressure`` run
   * - R3
     - medium
     - The top sees a bank's stale commit request in the cycle after the
       grant and grants it twice. The translation hand-off has the same loop.
     - The bank's request is low for two cycles after a grant and the top
       never grants one bank twice in a row. Translation requests are pulses
       sent against credits.
     - ``latency`` run; assertions in ``tapir_commit`` and the bank
   * - R4
     - high
     - A drop frees an entry whose translation is outstanding. The entry is
       reused and the old response lands on the new write.
     - An entry is never freed with a request outstanding. A dropped entry
       completes only after its response and its predecessor's release.
     - messages model; ``faults`` run, drop with translations outstanding
   * - R5
     - high
     - AW accepted, ``axi_wready`` low, core reset. The W beat is lost and
       every later W pairs with the wrong AW.
     - The AXI output stage is outside the core reset and completes what it
       presented.
     - ``core_reset`` run with ``axi_wready`` held low across the reset
   * - R6
     - high
     - Two core resets close together return the epoch to its old value, and
       a slow old response matches a new request.
     - Outstanding counts for each epoch value, outside the core reset.
       Ingress stays closed until the counts are zero.
     - messages model; ``core_reset`` run with two resets and slow
       responses; four-state reset simulation
   * - R7
     - medium
     - Long translation and B latencies cap the rate below the target.
     - The specification states the latencies at which the rates hold
       (20 and 40 cycles), and ``ENTRIES`` is chosen above the floor they set.
     - ``workload`` and ``single_bank`` runs at those latencies
   * - R8
     - high
     - A B response completes the hash tail in the cycle a new same-line
       write is allocated. The new row takes the completing entry and the
       write waits for ever.
     - Dependencies are built from the state after the cycle's clears.
     - pipeline model; directed case in ``ordering``
   * - R9
     - medium
     - Pairs of lines rotating over banks stall the link one cycle in two.
     - See S4.
     - ``workload`` and ``burst`` runs
   * - R10
     - high
     - The outer banks' buses take 61% of M6 over the inner banks, and wide
       power vias block M6 bands.
     - M6 budgeted at 65% per bank row. Power lands in narrow stacks about
       every 20 um. The bank's IR run is fed at the landing points.
     - trial top global route with the M6 report
   * - R11
     - medium
     - Port registers taken to sit at the banks' late clock arrival miss the
       590 ps budget by 30 ps.
     - Not a fault: budgets count from the mean arrival at the port
       registers. Those registers must sit within 30 ps of their mean.
     - sign-off ``clocks`` and ``sdc`` checks at the top
   * - R12
     - medium
     - The kit's SRAM models OR writes into the old data, or are missing.
     - Each macro has the project's own behavioural model.
     - ``ordering`` and ``faults`` runs, which reuse entries and rewrite
       register-file rows
   * - R13
     - low
     - The bump plan did not say whether VDD and VSS share one grid.
     - Each rail has its own bump every 50 um, the grids interleaved.
     - top IR run with those sources

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - An old write to line X is still in the fabric when a core reset
       flips the epoch. The new epoch's counts are zero, ingress opens, and a
       new write to X commits with no chain to wait on. The fabric may
       perform the two in either order.
     - Ingress stays closed after a core reset until the counts of both
       epochs are zero, writes in the AXI output stage included.
     - ``core_reset`` run, old write to X outstanding then a new write to X
   * - S2
     - high
     - The synchronizer output falls mid-cycle and reaches synchronous logic
       and the guard's counters during a handshake, so a count can go wrong.
     - Two plain flops after each synchronizer. Only their output is used.
     - four-state reset simulation; ``core_reset`` run
   * - S3
     - high
     - AW runs ahead of W through the queue. A core reset then loses a W
       whose AW was accepted, and every later W pairs with the wrong AW.
     - The output stage loads the AW and W of one line together and the
       next line only after both are accepted.
     - ``core_reset`` and ``backpressure`` runs with AW ready and W stalled
   * - S4
     - medium
     - Bank order 0, 0, 1, 1, 2, 2, 3, 3 stalls the link for a cycle per
       pair because the second line for a bank blocks the input register.
     - Four shared waiting lines at ingress that lines for other banks pass,
       with allocation and hash broadcast still in arrival order. Banks offer
       two free entries so that one bank can be allocated in consecutive
       cycles.
     - ``workload`` run with round robin and the pair order
   * - S5
     - high
     - The trial top global route overflows at each inner bank's pin edge.
       Each bank row stands flush with the die's north or south edge, so the
       inner bank's 380 M5 pins on its long edges can be reached only on M6
       over the bank, where the outer bank's bus crosses it.
     - Every bank signal pin is on M4 along the inner edge, one per track
       where needed. The long edges carry none.
     - bank floorplan check ``pin sides``; top global route
   * - S6
     - high
     - With every pin on the inner edge, the outer bank's 941 nets can
       leave only by that edge. If all of them crossed the inner bank on M6,
       they and the 24 landing tracks would take 77% of its 1,248 tracks,
       over the 65% budget, and the fallback into the row channel (354
       tracks on M4 and M6 for two outer banks) would no longer hold them.
     - None needed in the route. The top's global route placed 683 to 757
       M6 wires and 24 landing tracks over each inner bank, 56% to 62% of
       its tracks, within the budget.
     - top global route, M6 use over each bank (``m6_use.tcl``)
