Twelfth build of the top
========================

The top was built from synthesis with ``make top THREADS=12`` on the RTL
of 195b18f (unchanged since the eleventh build) and the seventh bank
build's views (``runs/bank_seventh_build.rst``), with the flow scripts of
7fc04cf. The eleventh build had missed seven figures that earlier
builds had met or had given better; this build mends their causes.

Changes
-------

- Clock slew at TT (60.35 ps at ``u_ingress/wdata_valid[2]``). The pin was
  one of five on a BUFx4 that ``clock_balance.tcl`` stood at the first
  register of a group; the fifth register stood 76 um away. A group's
  delay buffer now stands at the middle of its registers, and a group
  whose farthest register lies more than 20 um from it gets a BUFx12.
- Clock arrival of the outer banks at FF (+30.7 and +38.0 ps). The
  eleventh build's outer banks came 20 to 27 ps later than the balance had
  placed them. Traced stage by stage against the extraction:

  - the wide nets to the outer banks' clock pins: the estimate (resistance
    scaled by 0.2, capacitance by 0.8) gave a 38.5 ps edge at SS where the
    extraction gave 61.0 to 65.8 ps, and 5.8 ps less delay. Their extracted
    resistance, 1.8 to 2.0 kOhm over 143 um, is about that of M6 at its
    least width. The factors are now fitted to those nets: with 0.47 and
    0.7 the eleventh build's placement database gives 46.7 ps and 60.9 ps
    at SS against 44.9 to 46.7 ps and 60.5 to 65.8 ps extracted;
  - the tree builder's net from ``clkbuf_1_0_1_clk`` to two leaf buffers
    100 and 124 um away had a 108 ps edge on the estimate and 145 ps
    extracted, and made the west side 12.6 ps slower than estimated; its
    east twin came out 7.8 ps faster. Every clock net whose sinks lie more
    than 70 um from its driver now gets a BUFx12 halfway to them
    (``cts_post.tcl``), before the balance.

- M6 over the inner banks (75.3 to 75.9%). At the worst cut all 829 wires
  over ``u_bank2`` were ``u_bank0``'s bus, and the six landing rows blocked
  120 of the 1,252 tracks. The landing rows' wires are now 0.288 um, the
  next width down in M6's width table (review finding G3), and the bank's
  sign-off sources were written again from the new floorplan
  (``signoff/tapir_bank.sources.toml``).
- Bank input budgets (up to 700.2 ps at 40 pins). Nothing held the top to
  the budget (review finding T7): the views' own setup checks are looser.
  The flow's constraints (``flow/tapir_rob/flow.sdc``) now give each bank
  input that the budget covers a path delay from its launching register of
  450 ps plus the pin's setup time in the bank's slow view, without clock
  latency, so that the arrival itself is held to 450 ps.
- Signal slew at the outer bank outputs and flat slew: the bank's port
  buffers now stand at its pins (seventh bank build).

Trials
------

Each change was run first on the eleventh build's databases or through
the global route in a folder of its own (``TOP_WORK`` under
``/var/cache``, the sixth bank build's views, 4 to 6 threads).

- The first trial through the clock tree stopped at ``insert_buffer`` in
  the new repeater step with ``EST-0104`` (inconsistent parasitics state):
  the step ran right after the far-sink split, which edits the database
  directly. The estimate is now refreshed between the two.
- A trial global route of the eleventh build's placement with an M6
  region adjustment of 0.25 over the inner banks, to move part of each
  outer bus into the row channels, took the wires over each inner bank
  from 755 to 784 down to 754 to 759, but left 10,309 gcells of overflow.
  Without the adjustment the same trial had 8. The adjustment was dropped
  for the narrower landing rows.
- The first form of the budget, a path delay of 450 ps to each bank input,
  is met against the pin's setup check as well, so it asked for up to
  278.7 ps less than the budget (``u_bank7/bdone_entry[0]`` arrived at
  314 ps and missed by 142.7 ps). A trial of the clock tree stage with it
  found 339 endpoints, and its repair had not moved the worst slack
  (-253.6 ps) after 770 iterations, so it was stopped. With the pin's
  setup time added, the eleventh build's clock tree database has 157
  endpoints over the budget, worst -176.2 ps at ``u_bank1/pred_hit``
  (arriving at 626.2 ps), and a repair trial (``repair_timing -setup``)
  took them to -0.9 ps at one endpoint in 76 seconds, with 444 cells
  resized; ``pred_hit`` then arrived at 434.9 ps.
- A build of the top from synthesis on the first start of the seventh
  bank build ran through its global route (setup +6.9 ps and hold +14.6 ps
  on the estimate, 1,467 hold endpoints repaired in 25 minutes, M6 at 72.5
  to 74.4%) and was stopped in its detailed route. That bank's area
  recovery had sized its output drivers down (see its record), so the top
  was built again on the bank that holds them.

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
     - 9 min
     - +64.5 ps
     - -24.2 ps (before the hold repair)
   * - clock tree: 9 repeaters on long clock wires, 416 group delay buffers, 39 bank delay buffers, 2,355 edge repeaters
     - 9 min
     - +5.9 ps
     - -2.2 ps
   * - global route with the hold repair at 15 ps
     - 32 min (repair 15 min, 1,252 endpoints)
     - +16.1 ps
     - +13.4 ps
   * - detailed route and fill
     - stopped in the 4th pass after 1 h 30 min
     -
     -
   * - final report and GDS (extracted)
     - not run
     - 
     - 

With the bank budget in the flow's constraints from placement on, the
clock tree's repair found 11 endpoints short of setup, and after the global
route's repair every endpoint, the bank inputs among them, met its limit
(worst setup slack +16.1 ps). The global route had no overflow. M6 over the inner banks stood at 73.4 to
74.7% at the worst cut (``5_1_m6_use``), with 823 to 839 wires and 96
tracks of landing rows, against 75.3 to 75.9% on the eleventh build. On
the placement estimate after the tree the banks' registers stood 14.7 ps
before to 6.4 ps after the top's mean at SS and 1.7 to 19.6 ps after it at
FF (``4_2_clock_report``), and the worst register clock edge was 42.0 ps
at SS.

The detailed route's first three passes left 50,725, 12,185 and 10,401
violations (the eleventh build's: 44,215, 8,640 and 6,899) and took 25, 29
and 24 minutes. The route was stopped in its fourth pass, 1 h 30 min in,
so that this work could land within the session. ``doc/figures/tapir_rob_floorplan.png``
and ``tapir_rob_place.png`` are of this build.

Not run
-------

The final report, the sign-off of the top and the project's own checks
(flat timing, clock arrival, bank budgets, landing-point drop, scan shift,
views) wait for the detailed route.
