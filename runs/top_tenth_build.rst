Tenth build of the top
======================

The top was built from the ninth build's clock tree (RTL of 215479c, the
sixth bank build's views before its wire correction) with the flow scripts
of 3edd690 and ``make top THREADS=12``. The only change from the ninth
build is the global route's hold margin, back to 15 ps
(``TOP_GROUTE_HOLD_MARGIN``), so that the finishing step after the long-net
sizing can be judged against the extracted hold (review finding U17).

Global route
------------

The route itself is the ninth build's, with no overflow and the same
wirelength. The repair at 15 ps found 1,682 endpoints, against 9,456 at
20 ps on the ninth build, and took 22 min::

   [INFO RSZ-0046] Found 1682 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Took 1330 seconds: repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100 -verbose
   hold_finish: round 1: 6 endpoints under the 15.0 ps margin, 4 on shared nets, 0 without setup room, 2 to buffer
   hold_finish: round 1: 2 endpoints given 2 BUFx2
   size_long_nets: after: bank pins, worst 0.515 ns on edge_line40149, 237 nets over the target, 30 over 0.32 ns

The legalized cells rose from 76,418 to 77,932 in the repair. The whole
stage, with the long-net step, took 40 min. Timing on the global route's
parasitics with sign-off's functional constraints::

   timing: slow setup worst     37.1 ps, total        0.0 ps, 0 failing endpoints
   timing: fast hold  worst     11.0 ps, total        0.0 ps, 0 failing endpoints

M6 over the inner banks stands at 75.2 to 75.6% at the worst cut
(``5_1_m6_use``), as on the seventh build (finding U2).

Detailed route
--------------

The detailed route started at 18:38 on 12 threads. Its passes left::

   44,062  9,325  7,215  621  148  60  49  45  45  27  ...  15  ...  11

violations (the seventh build: 44,422, 8,556, 6,439, 476, 78 and 38 after
its first six). From the 22nd pass on, every marker was a metal spacing
marker on M5 at the north edge of a south inner bank, as on the seventh
build (finding U14), for example::

   violation type: Metal Spacing
   	srcs: inst:u_bank4 net:drop_count\[34\]
   	bbox = (642.7680, 80.1840) - (642.7920, 80.2450) on Layer M5

The 11 left after the 50th pass are on six nets (``drop_count[34]``,
``fault_line[273]`` and ``fault_line[293]`` over ``u_bank4``,
``edge_line40227`` and ``free1_entry[3]`` over ``u_bank2``), each net with
two to four such vias along the channel. The global route's guides of
these nets keep off M4 in the gcell row that holds the edge, as the trial
global route had shown (``free1_entry[3]`` runs on M6 in the row above,
from x 140.2 to 270.8 um), so the M4 regions of ``global_route.tcl`` do
not bind the detailed router: it still drops to the lowest M4 track, at
y 80.268 um, outside the guide. The regions were the third fix of U14
after the eighth build's two, and none removed the markers.

The route then spent its 58th pass, from 21:09, on one thread. It was
stopped 47 minutes into that pass, because by then the bank's wire
correction had been signed off, and a top placed on the views from before
it would not be the top to sign off. There is no routed database,
extraction or sign-off of this build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh build (15 ps, RTL of eb1ddab)
     - Ninth build (20 ps)
     - Tenth build (15 ps)
   * - Hold endpoints in the global route's repair
     - 2,047
     - 9,456 (stopped)
     - 1,682
   * - Global route stage, repair included
     - 48 min
     - stopped after the repair's first 1 h 20 min
     - 40 min (repair 22 min)
   * - Estimate after the global route, setup at SS and hold at FF
     - +4.8 ps and -1.5 ps
     - not reached
     - +37.1 ps and +11.0 ps
   * - M5 markers at the south inner banks' edges
     - 11 at the end of the route
     - not routed
     - 11 after 50 passes

Not run
-------

The detailed route did not finish, so the final report, the extraction,
the GDS, sign-off, flat timing and the own checks were not run on this
build. The bank's wire correction was made after this build's placement,
so this top was placed on the views before it, which differ from the
signed-off views by 0.030 ps at most (``runs/bank_wire_eco.rst``).

Once this route was stopped, ``make top THREADS=12`` was started again on
the signed-off bank's views. It redid the placement (setup +48.8 ps and
hold +2.2 ps on the placement estimate, against +83.4 ps on the ninth
build's) and was in its clock tree when the work stopped.
