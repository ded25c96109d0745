Top route on the bank with inner-edge pins
==========================================

The top was placed and its tree built on the abstract of the bank with
every pin on M4 along its inner edge, from the RTL of commit 0169fbc
(50,859 cells synthesized), on 6 threads. The bank was still being routed,
so placement and the clock tree read its floorplan's abstract, whose pins
are those of the routed bank, with the Liberty views of the first routed
bank. The routed bank's abstract turned out byte for byte the same, and the
global route and everything after it read the routed bank's own views.

Placement and clock tree
------------------------

.. code-block:: text

   scan_chains: 14355 clk flops, 94 clk_csr flops
   timing: slow setup worst    104.0 ps, total        0.0 ps, 0 failing endpoints
   timing: fast hold  worst    -38.9 ps, total    -2684.7 ps, 288 failing endpoints

With the pins on the inner edge and the top RTL's timing changes, setup at
placement rose from -75.7 ps (the 5:1 outline's first placement, see "Top
placement with the scan chains") to +104.0 ps with ideal clocks. Hold repair
after the tree inserted 6,752 buffers, most of them on the link inputs into
the ingress skid register (-81 ps at the start), and the tree reached the
banks within 15 ps of the top's mean arrival:

.. code-block:: text

   clock_report: clk       14363     663.8     720.5     754.7      90.9     344.8     408.6
   clock_report: u_bank1     501.8     735.3     +14.8
   clock_report: u_bank3     478.1     711.6      -8.9

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - Placement, ideal clocks
     - +104.0 ps
     - +13.9 ps
     - -38.9 ps
   * - Clock tree and repair
     - +34.1 ps
     - -2.6 ps
     - -1.5 ps
   * - Global route and repair
     - +16.6 ps
     - -0.4 ps
     - -1.6 ps

Global route
------------

The first global route overflowed by 1,118 after ten rounds, all of it in
the gcell columns at the inner banks' pin edges, where the region
adjustments had cut M6 twice. With the regions kept off those gcells (see
"M6 capacity over the banks in the global route") the route ended without
overflow after two rounds of repair. The repair after it inserted 567 more
hold buffers and one for setup.

Detailed route
--------------

The detailed route ran on 10 threads, with the bank's rerun on 5 beside
it, and was stopped after 2 hours 35 minutes, since it could not end
within the working session. Its first iteration took about 90 minutes and
the second had covered 60% of the die after an hour:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time
     - Violations at its end
   * - 0
     - about 90 min
     - 51,854
   * - 1 (stopped at 60%)
     - over 60 min
     - 31,433 so far

The bank, with a third as many cells and no bus through it, started at
10,741 and took five iterations. Most of the top's violations are expected
in the top region, where the eight bank buses of 941 wires each meet the
crossbar, but the router writes its markers only at the end, so where they
lie was not seen. The next run needs the route's markers after the first
iteration (``-drc_report_iter_step``) to find the cause before it is run
again, and more threads. The top has no GDS, and the top's sign-off, flat
timing, scan shift on the final netlist and IR drop have not been run.

Top clock tree on the placed bank's views
-----------------------------------------

A later run started the top again from synthesis while the bank was being
routed, on timing views written from the placed bank (ideal clocks). Those
views give the bank's clock pin a tree path of 0 to 366 ps where the routed
bank's give 201 to 295 ps. The tree builder inserted 2,392 delay buffers
for the banks, the balancing step 1,812 more, and the top's register groups
came out at about 6.1 ns of insertion, with clk_csr 5.6 ns early. The run
was stopped after the tree. A top tree needs the routed bank's views, or at
least those of a bank with its own tree.

Route probe
-----------

``make top-route-probe`` runs the detailed router for its first iteration
alone on the global route's database and sums up its markers by type,
layer and area (``scripts/drc_summary.py``). It ran on a trial top: the
RTL of commit 50bd9d2, placed on views written from the placed bank (the
routed bank was not ready), with no clock tree, through the trial global
route (``groute_trial.tcl``, no overflow, setup +100.1 ps with ideal
clocks) and then the probe, on 7 threads beside the bank's flow on 7.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47644.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Short                0   4535    238   2183     61   1680     53    139     68   1137
   eolKeepOut           0  12255      0   2248      0   3686      0    417      0    285
   [INFO DRT-0267] cpu time = 02:07:29, elapsed time = 00:19:05

The first iteration took 19 minutes here, against about 90 on the machine
of the stopped run, so a full route fits in a working session. The markers
lie in the top region (x 270 to 580 um), thickest in its lower middle, and
hardly any lie at the bank pins or over the banks:

.. list-table::
   :header-rows: 1

   * - Area
     - Markers (of 38,753 written)
   * - top region and channels
     - 38,544
   * - over a bank
     - 209

Cell area in 20 um bins of the top region is at most 37%, and no denser
where the markers are thickest, so the markers follow the wiring rather
than the cells. A supply net is one of the two sources of 41% of the M3
markers and 31% of the M4 markers. The top region's M5 straps stood at a
2.16 um pitch, and each drops a via stack from M2 to M5 at every row of its
rail, whose landing pads on M3 and M4 break one M4 track in five every
2.16 um. The straps now use the bank's 5.4 um pitch. A rail then carries
its cells' current at most 2.7 um to a strap, which at the top region's
density comes to well under 0.1% of drop.

Routed top
----------

The top was built again from synthesis on the views of the bank with its
SRAM clock buffers, written before the bank's SLVT ECO (the ECO's views
came while the top was being placed), with the top region's M5 straps at
5.4 um, on 10 threads through global route and 11 for the detailed route.
The global route ended without overflow (setup +29.1 ps at SS, hold
-5.7 ps at FF on 6 endpoints, flow estimates). The detailed route took
1 hour 19 minutes and converged:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations at its end
   * - 0
     - 41,410
   * - 1
     - 8,632
   * - 2
     - 6,853
   * - 3
     - 540
   * - 4
     - 57
   * - 5 to 7
     - 12, 10, 10
   * - 8
     - 0

Antenna checks found no violation. The final report, with the SPEF of the
flow's extraction, gave:

.. code-block:: text

   timing: slow setup worst     19.0 ps, total        0.0 ps, 0 failing endpoints
   timing: slow hold  worst    -16.0 ps, total     -476.3 ps, 126 failing endpoints
   timing: fast hold  worst    -10.2 ps, total     -802.4 ps, 280 failing endpoints
   clock_report: clk       14387     663.2     714.8     771.5     108.2     348.1     416.9

Sign-off of the routed top (every check but drc, bench, coverage, mutants
and record, ``-j 6``) passed size (46,539 logic cells against at most
48,000), placement, grid, equiv, rtl, lvs, macros, routing, parasitics,
corners, exceptions, constrained and sdc. Port skew passed at every corner
(54.6 ps at SS against 58.8). It failed these:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause and next step
   * - slack
     - hold -16.0 ps at SS (126 endpoints), -10.2 ps at FF (274); shift
       -39.3 ps at ``scan_in[16]``
     - extracted wires; the ECO below
   * - electrical
     - slew 0.521 ns at SS at 1,322 pins (limit 0.32 ns)
     - the repair after global route met the limit on its estimates;
       the ECO below
   * - clocks
     - clock slew 143.3 ps at TT at 6 pins, all on the leaf
       ``clknet_3_1__leaf_u_xlat/g_response[1].response_clk`` (a BUFx12)
     - not mended yet
   * - ir
     - 7.8% on VDD at ``u_bank6``, 7.5% on VSS at ``u_bank0`` (limit 1.5%)
     - the landing rows over the banks, as ``runs/bank_ir.rst`` found
   * - gatesim
     - every run failed in the first cycles
     - the bank's protocol checks fired on random power-up values before
       the bank's reset arrived; mended in the checks (below)
   * - structure, crossings
     - fixed interface fields and the reset synchronizers not listed
     - now listed with their reasons in ``signoff/tapir_rob.toml``; both
       checks then passed (``--only lock,structure,crossings``)
   * - levels
     - the bank's run read FAIL
     - that run still held the stale clocks row; the bank is run again

The gate-level runs fail on the bank's own protocol assertions, which the
top's gate-level bench simulates from the bank's RTL. The simulator fills
every register at random before reset, so the top's reset registers can
pulse the bank's ``rst_n`` before the real reset arrives, and the top's
registers then feed the bank random pulses. ``tapir_bank_match`` and
``tapir_bank_sched`` checked from the first cycle, and the other bank
modules from the first cycle of reset. The checks of all five now arm after
four cycles of reset. With that change alone, ``--only gatesim`` passed all
22 runs on the synthesized and the final netlist. The change is in the
checks alone, but it is in the bank's RTL, whose layout of this record was
built before it. Sign-off's equiv check compares the bank's netlist with
the changed RTL.

Hold ECO on the routed top
--------------------------

``make top-eco`` (``flow/tapir_rob/eco.tcl``) repairs hold on the routed
top's extracted wires, legalizes the new cells with every other cell
locked, and routes the touched nets again. Its first version repaired
slew as well: ``repair_design`` inserted 1,768 buffers and resized 559
cells, hold repair 661 buffers, and the incremental global route of the
5,565 touched nets was still running after 33 minutes, so it was stopped.
With hold alone the repair inserted 50 buffers (worst hold +5.0 ps in its
own timing, 1,117 nets to route again), but its detailed route worked
over the whole die, and its first iteration stood at 40% (383 violations)
after 30 minutes on 10 threads, which could not end within the working
session. The ECO's results were not used, and every top figure above
comes from the routed top before it.

Scan shift and flat timing
--------------------------

``scripts/scan_shift.py --levels tapir_rob`` on the routed top's netlist
(before the ECO) traced 17 chains over 14,473 scan flops, each of the 16
``clk`` chains through the chains of two banks, and the pattern arrived
after the traced length on every chain (``CHECK PASS scan_shift``).

``make flat-timing`` timed the routed top (before the ECO) flat with the
eight bank copies, the bank's sign-off SPEF for each copy and the flow's
extraction for the top:

.. code-block:: text

   flat_timing:   func   slow   setup       -32.8       -579.1         59
   flat_timing:   func   slow   hold        -16.0       -476.3        126
   flat_timing:   func   fast   setup       199.6          0.0          0
   flat_timing:   func   fast   hold        -10.2       -785.9        274
   flat_timing:   shift  slow   setup      1143.2          0.0          0
   flat_timing:   shift  slow   hold        -39.3       -515.6        127

Setup, which meets at the top on the bank's views (+20.0 ps), misses flat
on paths from the top's ``xrsp_valid`` registers into the outer banks'
match logic. The top's wire over the inner bank reaches the outer bank's
input buffer with a 136 ps slew, which the bank's view does not see. The
signal slew repair on the extracted wires would treat those inputs too.

Sign-off's drc on the routed top ran on 310 of the die's 1,548 windows and
passed (``--only drc``, 61 minutes at ``-j 4``).
