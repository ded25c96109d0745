Design review
=============

The plan was reviewed against the requirements before design work started,
a second time later, and a third time after the power grid, the clock of the
outer banks and the flat-timing repair changed, and once more for the slew
repair of the sixth build, each time by working concrete cases through it. Each row gives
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
       every 20 um. The bank's IR run is fed at the landing points. The
       budget and the rows were changed later (P3, G3).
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

Review of the power grid, clock and flat-timing change
------------------------------------------------------

After the first full pass the power grid, the M6 budget, the clock nets of
the outer banks, the flat-timing repair and the top's size changed. The
changed plan was reviewed against the requirements, and then the changes as
built were read in three parts: the grid, the clock rule and the flat-timing
repair. Each Fix cell says whether the fix is in the design. A row marked
open is not fixed yet, and its Covered by cell names the test or run that
shows the case.

Plan
~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - The register file draws about 7.4 mA a supply on 6 um of width. The
       bank's IR run starts at the landing points, and the top's run
       spreads a bank's current over all its pins at about a quarter of the
       density under the register file. The drop in the row, its vias and
       M7 over the register file is under-counted by about four, and alone
       can exceed the top's 10.5 mV.
     - M7 straps of each supply every 3.6 um over every bank, so that one of
       each lies over the register file in every placement. The top's share
       at each landing row is worked out again with the current that the
       bank's own run draws at each landing point, in all eight
       placements. In the design.
     - top sign-off ``ir``; ``make landing-ir``
   * - P2
     - medium
     - In the functional mode the scan inputs of the SDFH cells are off by
       case analysis, so a functional bank view was taken to have no check
       at ``scan_in``. A top flop feeding an inner bank's chain in shift at
       FF, with the bank's registers up to 30 ps late, misses hold by about
       13 ps, and a repair against the functional view leaves it.
     - Bank views for each mode and corner, the top's repair in each mode,
       and the flat-minus-view slack at each bank pin carried into the next
       repair as a margin. Open in part. The functional views do check
       ``scan_in`` (T3), and one merged flow SDC repairs both modes (T9),
       but no carrier for the margin is built (T2).
     - ``make flat-timing`` at SS and FF in both modes; top sign-off
       ``slack`` in shift mode
   * - P3
     - low
     - Four landing rows of two 1 um wires, with their spacing, block about
       136 M6 tracks. With the outer bus (about 800 wires) and the outer
       bank's clock net, M6 over an inner bank reaches 75.1%, over the 75%
       budget before any row crosses the register file.
     - Narrow row wires, fed from M7 within a short distance. In the design
       as six rows of two 0.288 um wires, each within 1.8 um of an M7 strap
       of its supply. The count at the worst cut is questioned in G3.
     - the top's M6 report after global route (``make top-groute``, log
       ``5_1_m6_use``)
   * - P4
     - low
     - The corrected top size of 47,000 cells lay below the top's own
       synthesis count of 50,805 and left out the drivers of the long
       wires. The old estimate of 24,000 was still given elsewhere, and the
       ingress waiting lines were not described.
     - The top is given as 46,539 logic cells at synthesis (50,805 with
       buffers and ties) and about 55,000 as placed, and the waiting lines
       are described under ingress. In the design.
     - sign-off ``size``; the placed cell count in the runs table

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - Once the SRAM grids draw their own M5 straps, pdngen cuts the core
       straps at every macro (the VDD pin at x 44.712 um stops at y 32.328
       and starts again at 49.272 um). No core strap pin is left over the
       data or the check SRAM, and the SRAM straps are plain supply wires.
       The top lands only on bank pins, so the rows at 35.892 and 44.292 um
       land nowhere over the register file. ``check_power_grid`` reports
       PSM-0039 for all three SRAMs.
     - Every SRAM strap is made a bank pin, and each cut core strap is
       joined to the SRAM strap in its place (``power_pins.tcl``). In the
       design.
     - bank CI gate "grid reaches every macro"; bank sign-off ``ir`` and
       ``lvs``; the landing count in the ``2_6_bank_landing`` log
   * - G2
     - high
     - The case of P1 remains at the register file. Its 7.47 mA a supply
       splits over two rows (3.50 and 3.97 mA on VDD), 11 landings each.
       Outside the bank the drop over the eight placements is 6.0 to 6.8 mV
       (0.86% to 0.98%). About 2.1 mV of it is in V5 (0.34 mA a landing on
       two cuts), 1.35 to 1.42 mV in the row and V6, and 2.6 to 3.4 mV in
       M7, which carries 1.7 to 2.1 mA up to 3.65 um to the nearest M8
       strap of its supply. The top's run spreads 32 mA over about 430
       landings and sees a fifth of this. With the mesh (about 9 mV) and the
       bank's own 0.26%, the sum is likely over 2%.
     - M8 straps of each supply every 5 um, so that M7 carries the current
       at most 2.5 um, a count of the V5 cuts under each 0.416 um crossing,
       and a landing-row check with the bank's own currents in all eight
       placements. The M8 pitch (once 10 um) and the check are in the
       design. The V5 cuts are unchanged, and whether the sum meets 2% is
       open.
     - ``make landing-ir``; top and bank sign-off ``ir``
   * - G3
     - medium
     - The M6 report counts 10 tracks for each 0.416 um row wire, 120
       tracks for the twelve wires, where about 102 to 108 are blocked,
       because it counts the gap of a pair twice. It counts a wide clock net
       as one wire where it takes about 3 tracks. With the bus at 64% to 66%
       on average, the mean cut is 73.8% to 75.9%, and the worst cut, 6 to
       8 points above the mean at the inner pin edge, about 80% to 82%.
     - Row wires of 0.288 um (8 tracks each, 7.7%) at about 0.5 mV more
       drop, a corrected count in the report, and, if still over, part of
       each outer bus in the row channel. The rows' wires are 0.288 um,
       and the report counts 96 tracks for the twelve wires. The report's
       count is not changed. On the twelfth build's global route the worst cut
       over the four inner banks stands at 73.4 to 74.7%. Closed.
     - the top's M6 report after global route (``make top-groute``, log
       ``5_1_m6_use``)

Clock of the banks
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - The banks are balanced on the placement estimate only. By global
       route the top's own registers moved 27.7 ps later at SS and 18.2 ps
       at FF, more than the bank pins, which left ``u_bank0`` at -30.5 ps
       and ``u_bank1`` at -29.3 ps at SS. On build 879 the step from the
       estimate to the routed top moved each bank by a further -25.7 to
       +8.8 ps, and the only later correction is the routed trim, outside
       ``make top``.
     - Balance again on the global-route parasitics before detailed
       routing, inside ``make top``, with a bar of 20 ps at both corners
       there, and keep the routed trim for the rest. Open. A balance after
       global route made OpenROAD stop on a floating-point exception where
       the wide nets' estimate met the global-route parasitics, so it was
       left out, and the trim in ``make top-eco`` is the only correction.
       The estimate itself is now nearer the extraction (L2).
     - clock reports of ``make top-final`` and ``make top-eco``;
       ``make check-targets`` on flat timing of the routed top
   * - C2
     - medium
     - The corners scale differently. From FF to SS the top's tree grows by
       a factor of 1.68, a bank's insertion by 1.65 and ``u_bank0``'s pin
       path over 144 um of wire by 1.52. At global route each bank stands
       11.3 ps (``u_bank4``) to 32.7 ps (``u_bank0``) later at FF than at
       SS, which leaves ``u_bank0`` 13.6 ps of room, and a BUFx4 narrows
       that gap by only about 8 ps. Delay buffers can only add delay.
     - State each bank's gap between the corners and its room, choose the
       buffer count after global route, and print both in the clock report.
       Open. The balance centres each bank between its two offsets, and the
       trim prints the offsets at both corners, but the gap and the room
       are not reported.
     - clock reports of ``make top-cts`` and ``make top-final``; the trim
       log of ``make top-eco`` (``6_0_eco``)
   * - C3
     - medium
     - The scale on the wide nets' placement estimate is not fitted. The
       estimate gave the outer pins edges of 68 to 72 ps where global route
       gave 47 to 56 ps, and the outer banks drifted 8 to 9.5 ps more than
       the inner ones at both corners.
     - Fit the factors to the routed wide nets, or balance on the
       global-route parasitics. The factors are fitted to the eleventh
       build's extracted wide nets: 0.47 and 0.7 (L2). Closed.
     - clock report of ``make top-final`` against that of ``make top-cts``
   * - C4
     - medium
     - The bank's input hold budget of 25 ps assumes that the top's launching
       register is clocked at the bank's mean. With the banks 7 to 23 ps
       late at FF, flat hold from ``u_ingress/g_copy[2].line_q[11]`` into
       ``u_bank2`` missed by 4.6 ps at an offset of +17.1 ps. After a
       balance at global route ``u_bank2`` and ``u_bank3`` would stand at
       +14.2 and +13.3 ps, and the path would still miss by 1.7 and 0.8 ps.
     - A bank input hold budget that covers the allowed lateness (about
       -5 ps), or a top hold repair after every trim that covers it. Open,
       as T6.
     - ``make flat-timing`` hold at FF in both modes after the trim;
       ``make bank-budgets``
   * - C5
     - medium
     - The bank's Liberty views have scalar checks and clock arcs taken at
       an edge of about 0 ps. The outer pins see 54.9 ps at SS and 47.3 ps at
       FF, where the table gives 268.1 against 254 ps and 163.3 against
       155 ps, so the top's repair and sign-off time the outer banks'
       registers about 14 ps early at SS and 8 ps at FF. Nothing in the flow
       reads the flat-minus-view margins.
     - Carry each bank pin's flat-minus-view slack into the top's repair.
       Open. The balance uses the insertion table, but the views' own arcs
       are still taken at an ideal edge (T4).
     - ``make flat-timing`` against the top's sign-off ``slack``
   * - C6
     - medium
     - The flat session takes the mean arrival over 14,387 top and 35,736
       bank registers. That moves the port reference by 0.713 times the
       banks' mean offset (-14.9 ps at SS at the global-route offsets,
       +17.0 ps at FF on build 879), so port paths are judged up to 15 to
       17 ps away from the top's mean that sign-off uses.
     - Take the port reference from the top's own registers in the flat
       session, and print both means. Open, as T5.
     - port paths of ``make flat-timing`` against the top's sign-off
       ``slack``
   * - C7
     - low
     - The routed trim prices an added buffer at the mean stage delay of
       the bank's existing chain, whose first stage is a BUFx24 or a BUFx12,
       and does not time the bank again after the change.
     - Time an added BUFx4 on the extracted wires, keep or undo it, and
       print the offsets after. Open.
     - the trim log of ``make top-eco`` against ``make check-targets``
   * - C8
     - low
     - The rule made M5 48 nm and M6 and M7 64 nm wide. These widths are not
       in the LEF width tables (M5 24, 120 and 216 nm, M6 and M7 32, 160
       and 288 nm), and the kit's deck rejects short pieces of them
       (M5.W.3, M6.W.3, M7.W.3), while the router checks only the tables.
     - M5 left out of the rule, and a width from the tables on M6 and M7.
       In the design as 0.16 um with double spacing on M6 and M7. The
       double-width rule of the long nets is off by default for the same
       reason.
     - sign-off ``drc`` on the final top

Flat timing across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - high
     - ``write_timing_model`` ignores ``set_timing_derate``, so the bank
       views carry no derate. Timed alone without derates the bank gives
       the view's figures exactly (hold at FF 121.18 and 126.51 ps at
       ``alloc_line[11]``, 124.24 and 132.15 ps at ``scan_in[0]``). With
       the 5% derates those checks are 136.83 and 140.67 ps, so the views
       are 10.3 and 8.5 ps optimistic. At SS the ``alloc_line[11]`` hold is
       17.2 ps optimistic, the ``pred_hit`` setup 22.9 ps and the
       ``xrsp_entry[3]`` setup about 37 ps. The path from
       ``u_ingress/g_copy[2].line_q[11]`` into ``u_bank2`` meets by 4.0 ps
       in the top's sign-off and misses by 4.6 ps flat.
     - After ``write_timing_model``, time every input pin for setup and
       hold, rise and fall, with the derates in the same session, write
       those figures into the view, and fail the view build where a view
       check differs by more than 1 ps. In the design
       (``flow/tapir_bank/abstract.tcl``): every plain check is compared
       with the bank's own timing (within 0.001 ps on the fifth build), and
       the derated difference, up to 39.3 ps at SS and 25.9 ps at FF, is
       added to each pin's checks. The comparison stopped the first view
       build, whose clock pin still had its driving cell (all 1,904 checks
       off by 3.8 to 4.2 ps).
     - ``make flat-timing`` at SS and FF in both modes; the top's sign-off
       ``slack`` at FF in both modes
   * - T2
     - high
     - The margin loop of P2 has no sound carrier. Clock uncertainty on
       ``u_bankN/clk`` puts one figure on all 935 inputs.
       ``set_annotated_check`` does not exist in this OpenSTA. Its
       ``set_assigned_check`` is exact for each pin and corner, but
       sign-off's ``sdc`` check rejects annotated values, so it can stand
       only in the flow SDC. The routed ECO's hold margin of 5 ps is below
       the 8.6 ps gap, and every turn of the loop costs a top route.
     - Remove the causes (T1, T4) and keep flat timing as the proof. For
       what is left, ``set_assigned_check`` lines in the flow SDC alone,
       from the derated figures of the bank timed alone, and an ECO hold
       margin of at least that residual. Open.
     - ``make flat-timing`` in both modes; the hold repair of
       ``make top-eco``; the top's sign-off ``slack`` at FF
   * - T3
     - medium
     - P2's premise does not hold in this kit. The functional view has
       checks at ``scan_in[0]`` to ``scan_in[3]`` at every corner (at FF,
       hold 124.24 and 132.15 ps and setup -108.09 and -108.43 ps at
       ``scan_in[0]``), because the ASAP7 SDFH has an unconditioned check
       at SI. With ``scan_en`` at 1, OpenSTA passes no rising edge through
       an ICG, so 2,382 of the 4,470 register clock pins lose their clock
       and ``scan_in[0]`` has no hold path in a shift view.
     - One functional view per corner. A shift view, if one is written,
       sets the clock gates' SE to 0 first, and the view build fails where
       a ``scan_in`` pin lacks a setup or hold arc. In the design as one
       functional view per corner, whose ``scan_in`` pins carry both
       arcs. The failing check in the view build is not added.
     - the ``scan_in`` arcs in the views of ``make bank-views``; the top's
       sign-off ``slack`` in shift mode
   * - T4
     - medium
     - The views are scalar and written at an ideal edge. From the pin in
       flat timing the outer banks' insertion exceeds the view's by 12.7 to
       15.6 ps at FF (view 157.0 ps) and by 21.3 to 27.1 ps at SS (view
       258.91 ps), and the inner banks' falls 1.5 to 3.0 ps short of it.
     - Make the edge alike at every bank pin, and set it on ``clk`` with
       ``set_input_transition`` before ``write_timing_model``. Open in part.
       The outer banks get a strong driver and a wide wire, and the balance
       looks the insertion up at the pin's edge, but the views' arcs are
       still written at an ideal edge.
     - flat hold at FF at the outer banks (``make flat-timing``);
       ``make check-targets``
   * - T5
     - medium
     - Flat timing and sign-off count the port budgets from different
       clocks. The flat mean covers all 50,123 registers (417.0 against
       408.95 ps at FF, 691.2 against 687.8 ps at SS), and the path from
       ``scan_in[4]`` into ``u_bank2/scan_in[0]`` arrives 21 ps later flat.
     - Count from the top's own registers in the flat sessions and print
       the offset. Open.
     - port paths of ``make flat-timing`` against the top's sign-off
       ``slack``
   * - T6
     - medium
     - The top cannot deliver the 25 ps input hold budget under the arrival
       rule. At FF, 29, 7, 95, 97, 92, 76, 1 and 2 pins of banks 0 to 7
       arrive under 25 ps, the earliest at ``u_bank2`` (-12.5 ps), and with
       each side allowed 30 ps from its mean the top may deliver as early as
       -32 ps. The placements check also counts from the middle of the mean,
       while the bank's SDC counts hold from the early arrival of its
       reference register.
     - A budget derived from the clock-to-output at FF less the allowed
       skew (about -35 ps), the bank's input hold closed against it once,
       and ``bank_budgets.py`` counting from the same early and late
       reference as the bank's SDC. Open.
     - ``make bank-budgets``; the bank's sign-off ``slack`` at FF; flat
       hold at FF
   * - T7
     - medium
     - Nothing holds the top to the 450 ps input budget. At SS ``pred_hit``
       arrives at 653.0 ps at ``u_bank1`` and 632.5 ps at ``u_bank0``, and
       ``xrsp_*`` at 595.2 ps at ``u_bank6``. Banks 0 to 7 have 5, 43, 1, 1,
       28, 23, 62 and 61 pins over 450 ps. One ``pred_hit`` register on
       each side drives four banks, and the bank's input wire of 50 fF is
       low against 72.8 to 75.4 fF extracted.
     - Hold the top to the budget in its flow (``set_assigned_check
       -setup`` at each bank input, in the flow SDC), one ``pred_hit``
       register for each bank, sized launching drivers, and an input load
       of about 75 fF in the bank. The flow SDC gives each bank input a
       path delay of 450 ps plus the pin's setup time in the slow view,
       without clock latency, and the bank's port buffers stand at their pins (L3). One
       ``pred_hit`` register for each bank is not made. On the twelfth build's global route every endpoint,
       the bank inputs among them, meets its limit (worst setup slack
       +16.1 ps). Open until that build is timed flat.
     - ``make bank-budgets``; flat setup at SS
   * - T8
     - low
     - In shift mode ``scan_in`` arrives 3,106 to 3,295 ps after the bank's
       mean, while the bank's scan ports keep the 450 ps budget in both
       modes. Flat setup has 6,650 ps of slack there, so the fault lies in
       the definition only.
     - A ``scan_in`` budget of 3.5 ns in the bank's shift constraints, and
       ``bank_budgets.py`` reading the budgets per port and mode. Open.
     - ``make bank-budgets``; the bank's sign-off ``slack`` in shift mode
   * - T9
     - low
     - A repair in each mode is not what the shift miss needs. The path from
       ``scan_in[4]`` into ``u_bank2/scan_in[0]`` is timed in the top's flow
       SDC with the same 0 ps minimum as in shift. It missed by 0.16 ps
       because the 15 ps hold margin on the estimate wore off in routing and
       the view is 8.5 ps optimistic (T1).
     - One merged flow SDC, stated in the specification, and a check that
       every endpoint that a sign-off mode times is constrained in it. In
       the design as the merged flow SDC.
     - sign-off ``constrained``; the top's sign-off ``slack`` in shift mode
       at FF
   * - T10
     - high
     - Nothing judges the edge at a bank's input pin. The bank's views
       carry no slew limit on its pins, so neither the top's repair nor its
       sign-off ``electrical`` looks at it, while the bank's own input
       buffer behind the pin carries the 0.32 ns limit once both levels
       are read flat. On the fifth build's extracted wires 575 of the 1,908
       outer bank input pins and 16 of the inner banks' were over 0.32 ns
       (up to 867 ps), and 183 of the 184 flat setup misses ran through one
       of them (``xrsp_entry[21]`` at 495 ps at ``u_bank7``, from a
       ``BUFx10`` that feeds four banks).
     - Flat timing checks slew at every pin, inside the bank copies too.
       Each bank input over the limit gets a repeater of its own in the top
       region, in the main flow's long-net step before the detailed route.
       In the design since the sixth build, before the global route rather
       than after it: a repeater at the region's edge on each bank input
       whose driver stands far from the pin, and no M2 or M3 in the
       channels (U1 to U11 below). Trials in the routed ECO (239 to 1,254
       repeaters) had left the incremental global route in its maze passes
       for 14 to 31 minutes until it was stopped.
     - ``make flat-timing`` (slew at every pin); flat setup at SS
   * - T11
     - high
     - The bank's views give an output edge faster than the bank delivers.
       The top's sign-off on the views put ``wire48942/A``, the first load
       of an outer bank's output, at 388.7 ps at SS, and the flat run of the
       same layouts at 670.7 ps. Flat, 54 top pins are over 0.32 ns at SS
       (the worst behind bank outputs and scan outputs), against 20 in the
       top's sign-off.
     - Find where the view's output slew comes from (the bank's output
       buffer at its own load, or the load that the view was written
       with) and write the views at the load the top presents. Until then
       the flat run is the judge of the top's slew. Open.
     - ``make flat-timing`` (slew at every pin); the top's sign-off
       ``electrical``

Slew on the wires over the inner banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sixth build cuts the long bank wires at the top region's edge after the
clock tree (``edge_repeaters.tcl``) and keeps M2 and M3 out of the channels
in the global route. This change was read once more against the
requirements and the plan, on the sixth build's tree and global route.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - U1
     - high
     - The repeaters are chosen by the driver's distance from the pin, not
       by the edge. At the sixth build's global route 105 top-driven nets
       were over 0.32 ns at a bank pin before sizing, 30 after it and 48
       after the step's last reroute (worst ``pred_entry[5]`` into
       ``u_bank1``, 0.617 ns). The worst nets start at a driver a few um
       inside the region's edge (``bdone_entry[4]``, an ``INVx4`` 5 um in),
       which the 40 um rule skips.
     - Choose the nets by their bank pin's slew on the global route's
       parasitics, measure again after the reroute, and fail the step while
       a bank pin is over 0.32 ns. Open. The seventh build cuts every outer
       bank input at the edge unless its driver is a buffer or inverter of
       drive 6 or more within 40 um (1,890 repeaters), and the long-net
       step counts the wires that feed a repeater; at its global route 23
       nets stay over 0.32 ns at a bank pin after the step (worst
       0.423 ns), so the measured rule is still to do.
     - the ``size_long_nets: after:`` lines of the global route;
       ``make flat-timing`` (slew at every pin)
   * - U2
     - medium
     - M6 over the inner banks now stands at 74.7% at ``u_bank4`` against
       the 75% budget (71.5% in the trial route without repeaters, 68.0%
       on the fifth build). Any further wire across an inner bank, or a
       wide rule on the long nets, has about four tracks left. On the
       seventh build's global route it is over: 75.3% at ``u_bank2`` and
       75.8% at ``u_bank4``, once M2 and M3 were blocked in the 0.6 um
       strips beside the banks' edges. On the eleventh build's it is 75.3 to 75.9% over
       the four inner banks.
     - Move part of each outer bus into the inner row channel on M4, as the
       plan allows, before anything else crosses the inner banks. A trial
       region adjustment of 0.25 on M6 over the inner banks moved about
       30 wires a bank and left 10,309 gcells of overflow, so the landing
       rows were made narrower instead (G3). The twelfth build's global route
       gives 73.4 to 74.7% at the worst cut over the four inner banks.
       Closed.
     - ``5_1_m6_use`` of the global route
   * - U3
     - medium
     - The 300 inner-bank repeaters each add a ``BUFx6f`` stage of 25 to
       37 ps at SS on a long input path, where the fifth build had only 16
       inner pins over the limit and banks 4 and 5 already missed the
       450 ps input budget (T7).
     - A 0.32 ns limit on the bank view's input pins, so that the flow's
       repair buffers the wires in the region only where the edge needs it.
       Open.
     - ``make bank-budgets`` (inner pins over 450 ps)
   * - U4
     - low
     - The repeaters are placed after the bank clock balance, in the
       columns of the banks' clock drivers. The clock report after the tree
       puts every bank pin 1.7 to 6.6 ps later at SS than the balance's own
       table. Whether the legalization or the estimate causes it was not
       traced.
     - Insert the repeaters before the balance, or fix the balance's
       buffers before the last legalization. Open.
     - the tree's clock report against the balance table;
       ``make check-targets``
   * - U5
     - low
     - No slew repair runs between the repeaters and the tree's hold
       repair. The tree's timing lists 248 pins over 0.32 ns, 20 of them
       repeater inputs (up to 563.6 ps), so the 10,228 hold buffers are
       chosen on those edges.
     - Run the flow's design repair right after the repeaters. In the
       design since the seventh build (``cts_post.tcl``): it repaired 82
       slew misses with 141 buffers before the hold repair.
     - max slew in the tree's timing report
   * - U6
     - low
     - The setup repair may remove a repeater, since its buffer removal
       checks fanout and load but not the slew at a bank pin. On the sixth
       build all 1,148 were still in place after the global route.
     - Mark the repeaters dont_touch outside the sizing step. Open.
     - a count of ``edge_repeater`` cells after each stage
   * - U7
     - low
     - A bank's clock pin is kept out of the repeater step by its net's
       signal type alone. On the sixth build every bank clock net is of
       type CLOCK, so none got a repeater.
     - Skip pins whose terminal is a clock as well. Open.
     - the type of each bank clock net after the tree
   * - U8
     - low
     - The routed ECO's output step does not know about the flow's 118
       output repeaters and would put a second repeater beside one whose
       loads still reach 80% of the limit.
     - Skip nets whose only load is an edge repeater. Open.
     - the ``top eco: N repeaters`` line of ``make top-eco``
   * - U9
     - low
     - The plan's placed size of the top no longer holds: 75,474 cells
       after the tree and 77,593 after the global route's repair, taps
       left out, with 11,870 hold buffers and 1,148 repeaters. It is within
       the 94,000 of sign-off's ``cells`` ceiling.
     - Restate the placed estimate with its parts. Open.
     - sign-off ``size``
   * - U10
     - low
     - The sixth build had started from uncommitted scripts.
     - The scripts were committed (94ee28b) before any figure was recorded,
       and the figures name that commit. In the design.
     - ``git status`` at the build's stamps
   * - U11
     - low
     - Every top global route, the fifth build's included, prints 298
       ``GRT-0113`` warnings (capacity underflow in a region adjustment),
       so a few gcell edges may carry a wrapped capacity that "no overflow"
       does not cover. The layer and region were not traced.
     - Find the adjustment that goes below zero, clamp it, and fail the
       stage on ``GRT-0113``. Open. The seventh build's route prints the
       same 298.
     - ``5_1_grt.log``
   * - U12
     - high
     - The layer adjustments that keep M2 and M3 out of the channels bind
       the global route only, and they stop 0.6 um short of each bank
       edge. On the sixth build the detailed router ran outer bank wires
       off their M6 guides on M2 in those strips: ``pred_entry[5]`` into
       ``u_bank1`` ran 130 um of M2 at y 89.2 um, 0.7 um under the north
       inner bank's edge, and ``chain_hash[88]`` into ``u_bank7`` 129 um,
       and their far ends were up to 0.59 ns slow in the flat run.
     - Routing blockages on M2 and M3 over every row channel, from bank
       edge to bank edge and 1 um short of its ends, and over the two
       channels beside the outer banks (``global_route.tcl``). In the
       design since the seventh build.
     - the per-layer wire lengths of the worst bank nets on the routed
       top; ``make flat-timing`` (slew at every pin)
   * - U13
     - medium
     - The hold repair after the global route cannot reach its 15 ps
       margin on every path: on the seventh build it stopped at -1.7 ps at
       ``u_commit/g_queue[5].record_q[548]`` (``RSZ-0064``), and on the
       sixth the detailed route's extraction took the worst register path
       16.6 ps below the global route's estimate
       (``u_ingress/skid_data_q[230]`` to ``head_data_q[230]``): its
       launch clock, behind the skid gate, came out 17.7 ps earlier and
       its capture clock, behind a 44 ps wire to the head gate's first
       balance buffer, only 6.2 ps earlier.
       On the seventh build's global route the stopped path stood at
       -1.5 ps with three BUFx2 in front of its scan input and 999.6 ps of
       setup slack; the extraction took it only 1.1 ps further.
     - ``hold_finish.tcl`` puts BUFx2 cells in series in front of each
       endpoint the repair left short, where its last net drives it alone
       and its setup has room. On the eleventh build, with the repair at 15
       ps (``TOP_GROUTE_HOLD_MARGIN``), functional hold passes at every
       corner in sign-off, and shift-mode hold misses by 1.6 ps at FF at 2
       endpoints, from ``scan_in[5]`` to ``u_bank2/scan_in[2]``, behind one
       hold buffer. One more delay cell there, by the routed ECO, is not
       made. A clock wire estimate fitted to the routed tree is not made.
       Open.
     - sign-off ``slack`` (hold at FF)
   * - U14
     - high
     - The seventh build's detailed route ended on 11 metal spacing markers
       on M5, each between a top net and the M5 obstruction of a south
       inner bank at its north edge (y 80.184 um), where the new M2 and M3
       blockage of the row channel begins; the sixth build, without the
       blockage, routed clean. Sign-off's ``routing`` fails on them. Traced
       on the routed database, each is the M5 end of a via from M4 to M5 on
       the channel's lowest M4 track (y 80.268 um), 0.061 um from the
       obstruction where a wide shape asks 0.072 um; the gcell row holding
       the edge reaches only about 0.2 um into the channel, so the global
       route's M4 runs there had no other way off that track.
     - Two tries on the eighth build missed. An M4 adjustment over 0.05 um
       strips at the edges had no effect (U16). A 0.024 um M5 blockage
       over the M5 of such a via, before the detailed route, left 78
       markers after 10 passes: the router put the same vias there and
       shorted the blockage rather than leave its guides, so it was taken
       out. The guides are the cause. The fix now in ``global_route.tcl``
       takes M4 out of the whole gcell row that holds each edge; a trial
       global route left no M4 guide along any channel in those rows (the
       42 and 30 left lie in the channels' end gcells) and no overflow. The
       tenth build was routed with it: the guides kept off those rows, but
       the detailed router still dropped to the lowest M4 track outside its
       guides, and 11 markers of the same kind were left after 50 passes.
       ``global_route.tcl`` now also puts a routing blockage one M4 wire
       wide over that track in each row channel (y 80.256 to 80.280 um).
       The eleventh build's detailed route ended with 0 markers after 10
       passes (``runs/top_eleventh_build.rst``), and sign-off's
       ``routing`` finds nothing under the row. Closed.
     - sign-off ``routing``; ``5_route_drc.rpt``
   * - U15
     - medium
     - An outer bank output whose only load already stands at the region's
       edge, at the pin's height, gets no repeater, rightly, but the bank's
       output driver then carries the 144 um across the inner bank alone.
       Six such pins (``BUFx3`` and ``BUFx5`` loads) were over 0.32 ns in the
       seventh build's sign-off, up to 0.347 ns, and six on the eleventh,
       up to 0.384 ns (``cw_data[1897]`` from ``u_bank7``). Their routed wires leave
       the pin's height for the row channel: ``xreq_line[295]`` from
       ``u_bank7`` runs 158 um of M4 along the channel and 49.5 um of M5
       down to it and back, where M6 over the inner bank is full at that
       height. Two that stay on M6 (``cw_data[380]`` and ``cw_data[2007]``,
       135 to 140 um of M6 and 59 to 79 um of M5) still reach 0.333 and
       0.322 ns. What limits them is the bank's output driver with its
       wire inside the bank, and the M6 tracks over the inner bank.
     - Stronger output drivers in the bank (a bank rebuild) or rows in the
       side channels for repeaters (a new floorplan). Neither fits the top
       alone. Three top-level attempts (repeaters at the region's edge on
       the fifth build, long-net sizing and no M2 or M3 in the channels on
       the sixth, every outer input cut and a 20 um output rule on the
       seventh) missed it. The seventh bank build puts each output driver
       at its pin, in SLVT, and the narrower landing rows leave M6 tracks
       over the inner banks. Open until the twelfth build is signed off.
     - sign-off ``electrical``
   * - U16
     - medium
     - A global-route region adjustment over a strip thinner than a gcell
       does nothing: the eighth build's M4 adjustment over 0.05 um strips
       at the bank edges left the M4 resource (1,656,750) and the
       wirelength (2,636,361 um) exactly as on the seventh build. The 0.05
       um M6 strips at the banks' north and east edges in
       ``global_route.tcl`` are made the same way and may do nothing
       either.
     - The M4 regions now span one gcell on either side of each edge, and
       the file stops the flow if the router's gcell is not 0.57 um; the
       trial's M4 capacity fell by 952. The M6 strips are not changed yet.
       Open.
     - ``5_1_grt.log`` resource table
   * - U17
     - low
     - The global route's hold repair at 20 ps found 8,487 endpoints
       against 2,047 at 15 ps and took 7,047 s, and the legalized cells
       rose from 79,294 to 85,278; the path it could not repair was the
       same one at either margin.
     - Judge the margin on the eighth build's extracted hold; if the
       finishing step alone holds it, go back to 15 ps. The margin is back
       at 15 ps on the tenth build: the repair found 1,682 endpoints and
       took 22 min, the finishing step buffered 2 more, and hold stood at
       +11.0 ps at FF on the estimate. Its route was stopped before the
       end. On the eleventh build the repair found 1,075 endpoints and took
       16 min, and the extracted functional hold passes at every corner in
       sign-off (+2.9 ps at FF in the flow's extraction), so the margin
       stays at 15 ps. Closed.
     - ``5_1_grt.log``; sign-off ``slack``

Layout of the mended RTL
~~~~~~~~~~~~~~~~~~~~~~~~

The eleventh top build, the first on the RTL that mends the drop at
ingress and the four-bank rate, missed seven figures that earlier builds
had met or had given better. Each was traced to its cause on that build's
databases and extraction before the twelfth build.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - medium
     - A register group on one leaf net can spread. The balance stood a
       group's BUFx4 delay buffer at its first register, and the fifth
       register of ``clk_balance_20640225`` lay 76 um away: its clock edge
       was 76.6 ps at SS and 60.35 ps at TT, over the 60 ps limit.
     - The buffer at the middle of the group's registers, and a BUFx12
       where the farthest register lies more than 20 um from it. In the design. On the twelfth build's estimate after the tree the
       worst register clock edge is 42.0 ps at SS; not yet extracted.
     - sign-off ``clocks``; ``6_4_clock_report``
   * - L2
     - high
     - The outer banks' registers came 20 to 27 ps later on the extracted
       top than the balance had placed them (``u_bank1`` +38.0 ps at FF).
       The wide nets' estimate gave a 38.5 ps edge at SS where the
       extraction gave 61.0 to 65.8 ps, since the wide rule does not lower
       the extracted resistance (1.8 to 2.0 kOhm over 143 um), and a
       124 um net of the tree builder, with a 145 ps edge, came out 12.6 ps
       slower than estimated on the west side.
     - The wide nets' factors fitted to the extraction (0.47 and 0.7), and
       a BUFx12 halfway along every clock net whose sinks lie more than
       70 um from its driver, before the balance. In the design. On the twelfth build's estimate after the tree the
       banks stand 14.7 ps before to 6.4 ps after the top's mean at SS and
       1.7 to 19.6 ps after it at FF; not yet extracted.
     - ``make check-targets`` on flat timing; ``6_4_clock_report``
   * - L3
     - high
     - Global placement left a bank's port buffers where their loads pulled
       them: 170 input buffers more than 20 um inside the bank, up to
       94 um, on the top's net. The views gave those pins up to 23.8 fF,
       95 outer bank input buffers were over the slew limit in flat timing,
       and the latest budget inputs had the longest such wires.
     - Every port buffer at its pin before the placement repair
       (``port_cells.tcl``). In the design: the seventh bank build's views give 2.86 fF at most
       on any input pin. Flat timing of a top on it has not run yet.
     - ``make flat-timing``; ``make bank-budgets``
   * - L4
     - medium
     - The bank grew from 23,180 to 23,460 synthesized cells with the
       four-bank-rate mend, in its fixed outline, and placed at 55.5% of
       its core against 54% within a point.
     - Output drivers at their pins in SLVT, one size smaller for the same
       edge, and area recovery after detailed placement with the port
       buffers held out of it. The seventh bank build places at 54.9%.
       Closed.
     - ``check_targets.py`` (utilization at placement)
   * - L5
     - medium
     - With the port buffers at the pin edge, the cells that feed them
       gather there too, and the bank's drop reached 0.509% on VDD against
       0.5% in the corner below the lowest landing row (x 126.8 um,
       y 2.43 um), 2.7 um from the strap pairs on either side.
     - A third M5 strap pair along the pin edge, at x 126.66 um. The
       seventh bank build's drop is 0.438% on VDD. Closed.
     - the bank's sign-off ``ir``
