Eleventh build of the top
=========================

The top was built from synthesis with ``make top THREADS=12`` on the RTL
of 195b18f, the sixth bank build's signed-off views (with its wire
correction) and the flow scripts of 3ff3759. An earlier start on the RTL
of 215479c reached the clock tree and was superseded by the RTL change,
which touches only the top's ingress and register block.

Two changes to the flow came with it. ``global_route.tcl`` puts a routing
blockage exactly one M4 wire wide over the lowest M4 track of each row
channel (y 80.256 to 80.280 um, found from the track grid and the south
bank's edge), so that the detailed router cannot drop a via from that
track up to M5 beside the south bank's wide obstruction (review finding
U14). The detailed route ends after 40 passes
(``DETAILED_ROUTE_END_ITERATION``), since the tenth build's passes after
the 21st cleared only 4 markers, and three of them ran on one thread for up
to 47 minutes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS
     - Hold at FF
   * - synthesis and floorplan
     - 2 min
     -
     -
   * - placement (placement parasitics)
     - 10 min
     - +60.1 ps
     - +2.8 ps
   * - clock tree, 2,519 edge repeaters
     - 11 min
     - +14.6 ps
     - +8.2 ps
   * - global route with the hold repair at 15 ps
     - 36 min (repair 16 min, 1,075 endpoints)
     - +17.5 ps
     - +5.5 ps
   * - detailed route, 10 passes, and fill
     - 1 h 31 min
     -
     -
   * - final report and GDS (extracted)
     - 12 min
     - +20.9 ps
     - +2.9 ps

The global route had no overflow. M6 over the inner banks stood at 75.3 to
75.9% at the worst cut (``5_1_m6_use``), against the plan's 75% (finding
U2). The detailed route's passes left::

   44,215  8,640  6,899  620  94  26  23  23  1  1  0

violations, with no antenna violation. After the fifth pass the markers
were all short and end-of-line markers in the ingress logic and on one
clock balance net in the top region. None lay on M5 at a bank's edge,
where the tenth build ended on 11 after 50 passes.

Sign-off
--------

``signoff run signoff/tapir_rob.toml -j 10 --record`` at 62d39b5, 42
minutes::

   SIGNOFF FAIL tapir_rob (not signed off): 25 passed; failed: routing, clocks;
   open: slack, electrical

- ``routing`` failed only on its pending row for the M5 markers, under which
  nothing fails any more; the row is removed.
- ``clocks`` fails on the clock slew at TT, 60.35 ps at one register clock
  pin against 60 ps (``u_ingress/wdata_valid[2]``), one of five pins on a
  BUFx4 that ``clock_balance.tcl`` put at the root of a register group. It
  is a new pending row.
- ``slack``: setup is met at +13.8 ps, and functional hold passes at every
  corner. Hold misses by 1.6 ps in shift mode at FF at 2 endpoints, from
  ``scan_in[5]`` to ``u_bank2/scan_in[2]`` (finding U13).
- ``electrical``: slew is 0.384 ns at SS at 6 pins, each the only load of
  an outer bank's output at the top region's edge (finding U15).
- ``drc`` on the merged GDS, ``lvs``, ``ir`` (0.90% VDD, 0.84% VSS),
  ``levels``, ``mutants`` and every other check pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh build (RTL of eb1ddab)
     - Eleventh build (RTL of 195b18f)
   * - Detailed route markers at the end
     - 11 (M5 spacing, U14)
     - 0 after 10 passes
   * - Setup at SS, sign-off
     - +7.1 ps
     - +13.8 ps
   * - Hold at FF, sign-off
     - -2.6 ps at 8 endpoints, both modes
     - -1.6 ps at 2 endpoints, shift mode
   * - Signal slew, sign-off
     - 0.347 ns at 6 pins
     - 0.384 ns at 6 pins
   * - Clock slew at TT
     - 52.9 ps
     - 60.35 ps at 1 pin
   * - IR drop, VDD and VSS
     - 0.93% and 0.87%
     - 0.90% and 0.84%
   * - Wire length
     - 2.467 m
     - 2.329 m

The routing row was then removed from ``signoff/pending``, and
``signoff run signoff/tapir_rob.toml --only lock,routing,clocks --out
build/signoff/rob_recheck -j 4`` gave ``routing`` PASS (6 of 6) and
``clocks`` OPEN on its new row.

Own checks
----------

Run on the sign-off's extraction of both levels with ``make flat-timing
check-targets bank-budgets CHECK_THREADS=8``, ``make scan-shift
xcheck-netlist``, ``make landing-ir``, ``make ir-maps`` and ``make views``::

   flat_timing:   func   slow   setup         9.0          0.0          0
   flat_timing:   func   fast   hold          2.9          0.0          0
   flat_timing:   func   slow   slew       -273.4          0.0        112
   flat_timing:   func   fast   slew       -243.4          0.0         86
   flat_timing: slew: worst 593.4 ps at u_bank7/input105/A (limit 320.0 ps), 112 pins over
   check_targets:   u_bank1: clk port 269.6, registers mean 434.1 (422.6 to 452.4),
                    insertion in the bank 164.6, offset from the top +38.0, SRAMs mean 430.1
   check_targets: problem: utilization of tapir_bank at placement is 55.5%, target 54% within 1 point
   CHECK FAIL bank_budgets: func/slow: u_bank0/pred_hit arrives 689.9 ps after the mean clock,
                            over 450 ps (and 39 more)
   CHECK PASS landing_ir  (1.27% at most, u_bank5 VDD)
   CHECK PASS scan_shift
   CHECK PASS xcheck_netlist
   CHECK PASS list_views: 33 views

Flat setup and hold are met in both modes. The shift-mode hold miss of the
top's sign-off does not show flat, where the bank's own scan input path
stands in for its timing view. Flat slew is over at 112 pins at SS, 95 of
them outer bank input buffers inside the bank behind its pin.

The clock arrival of the outer banks ``u_bank0`` and ``u_bank1`` at FF is
+30.7 and +38.0 ps from the top's mean, against 30 ps. Their clock wire,
across the inner bank, came out 25 to 30 ps slower on the extraction than
on the clock tree's estimate (edge delay 57.6 and 62.5 ps at FF against
32.1 ps), which the balance at the tree could not see. The bank's
utilization at detailed placement, 55.5%, misses the 54% target by more
than its point; the floorplan gate reads 54.8% at global placement. This
is the sixth bank build's, first measured here, since the last run of
``check_targets.py`` was on the fifth bank build (54.9%).

Not run
-------

The routed ECO (``make top-eco``) was not run on this build. The hold
miss would take one more delay cell, and the clock slew a stronger
balance buffer; each needs that ECO or a new clock tree, and a new
sign-off.
