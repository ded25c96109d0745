Seventh build of the bank
=========================

The bank was built again on the RTL of 215479c (unchanged since the sixth
build), from its floorplan on, with ``make bank THREADS=8``. The sixth
build had three faults that the top's figures traced back to the bank:

- Global placement left each port's buffer where its loads pulled it: 170
  of the 477 input buffers stood more than 20 um inside the bank, up to
  94 um (``commit_grant``), and the output drivers up to 34 um. The wire
  from the pin to an input buffer hung on the top's net, so the flat run
  of the eleventh top build found 95 outer bank input buffers over the
  0.32 ns slew limit behind their pins, and the latest inputs of the
  budget check (``pred_hit``, ``pred_entry``, ``bdone_entry``) were among
  the farthest. The slow view gave those pins up to 23.8 fF of input
  capacitance.
- The output drivers, sized for 100 ps at the pin with the 92 fF flow
  load, had to make up for their wire inside the bank: 97 of them were
  BUFx24, and the port drivers took 134.5 um2.
- Placed, the bank filled 55.5% of its core with the macros, over the 54%
  (within a point) at which its outline was fixed. The floorplan gate at
  global placement read 54.8%, and the drivers' sizing added the rest.

Changes
-------

- ``flow/tapir_bank/port_cells.tcl`` (sourced by ``resize.tcl``, before
  the placement's design repair) puts every port buffer, the input's only
  load and the output's driver, at its pin just inside the core. 944 are
  moved, the farthest by 95.8 um; detailed placement legalizes them beside
  the pins.
- ``flow/tapir_bank/port_drivers.tcl`` sizes the output drivers in SLVT.
  At 92 fF a BUFx10 gives 90.6 ps at the pin in SLVT and 100.7 ps in LVT,
  so the 100 ps target is met one size smaller on the same footprint.
- ``flow/tapir_bank/detail_place.tcl`` recovers area after detailed
  placement: cells on paths with more than the flow's 20 ps setup margin
  are sized down (``repair_timing -recover_power 100``), none below it,
  and legalized again. The port buffers are held out of it.
- ``flow/tapir_bank/pdn.tcl`` adds a third M5 strap pair along the pin
  edge, at x 126.66 um (see below).
- The bank ECO no longer runs the wire correction of the sixth build
  (``eco_wires.tcl``), which edits that build's wires and stops on any
  other. It runs only where ``BANK_ECO_WIRES`` names it.

Trials
------

Placement variants were run from the sixth build's synthesis
(``do-floorplan do-place``, or the detailed placement step alone, in
folders of their own with 2 to 4 threads) and read at detailed placement:

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells, taps and macros
     - Of the core
   * - sixth build
     - 5,395 um2
     - 55.5%
   * - port buffers at their pins
     - 5,370 um2 (output drivers 108.7 um2, none over 100 ps)
     - 55.2%
   * - and the placer's repair kept only below 30% overflow (``GPL_KEEP_OVERFLOW=0.3``)
     - 5,391 um2 (1,049 buffers in 286 nets kept, against 620 in 168)
     - 55.5%
   * - and the placer's repair never kept (``GPL_KEEP_OVERFLOW=0``)
     - 5,503 um2 (the resize step then added 1,453 buffers in 342 nets)
     - 56.6%
   * - port buffers at their pins, area recovery over every cell
     - 5,283 um2 (842 cells sized down)
     - 54.3%
   * - port buffers at their pins, area recovery with the port buffers held
     - 5,351 um2 (612 cells sized down; the same at margins of 10, 15 and 20 ps)
     - 55.0% (55.04)
   * - ABC's area script (``ABC_AREA=1``) at synthesis
     - 5,086 um2 synthesized against 4,839, 26,093 cells against 23,463
     - not placed
   * - port buffers at their pins, SLVT drivers, area recovery with the port buffers held
     - 5,339 um2 (590 cells sized down)
     - 54.9%

The recovery over every cell took the output drivers down to BUFx2 and
BUFx3 (34.9 um2 in all): no setup path of the bank sees the far end of the
top's wire, which is what the drivers are sized for. That variant was
built through to its sign-off before this was seen. Its sign-off failed
``ir``: 0.509% on VDD against 0.5%, at x 126.8 um, y 2.43 um, in the
corner below the lowest landing row at the pin edge, where the port
buffers and the registers behind them now gather, 2.7 um from the strap
pairs at x 125.58 and 128.28 um. The first call of the recovery, before
legalization, stopped OpenROAD with a segmentation fault; after detailed
placement it runs cleanly, and that is where the flow calls it.

Build
-----

The build ran from the floorplan with ``make bank THREADS=8``. A first
start was stopped in its detailed route by a command that ended a trial
run beside it; the route was started again from the global route's
database::

   port_cells: 944 port buffers put at their pins, the farthest moved 95.8 um
   port drivers: 467 drivers upsized, 0 outputs over 100 ps
   [INFO RSZ-0141] Resized 590 instances.
   Design area 5339 um^2 55% utilization.           (detailed placement)
   worst slack max 20.03                            (global route)
   [INFO DRT-0199]   Number of violations = 0.      (9 passes, 34 min)
   worst slack max -4.24                            (final, before the ECO)
   bank eco: 17 cells swapped to SLVT
   worst slack max 12.06, worst slack min 7.91      (after the ECO)

The detailed route's passes left::

   11,012  2,026  1,831  93  4  3  3  3  0

violations. The stages took 1 min (floorplan), 3 min (placement), 2 min
(clock tree), 4 min (global route), 34 min (detailed route) and 2 min
(final report), and the ECO and the three views 3 min.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth build
     - Seventh build
   * - Of the core at detailed placement (``check_targets.py``)
     - 55.5%
     - 54.9%
   * - Of the core at the end of the flow
     - 60.6%
     - 60.2%
   * - Input buffers more than 20 um from their pins
     - 170 (up to 94 um)
     - 0 (366 within 5 um, 111 within 20 um)
   * - Output drivers more than 20 um from their pins
     - 7 (up to 34 um)
     - 0 (370 within 5 um, 97 within 20 um)
   * - Input capacitance in the slow view, largest and mean
     - 23.8 fF and 4.06 fF (151 pins over 5 fF)
     - 2.86 fF and 1.25 fF (none over 5 fF)
   * - Output drivers
     - 134.5 um2 (97 BUFx24 among them)
     - 95.3 um2 (467 BUFx10 in SLVT)
   * - Cells swapped to SLVT by the ECO
     - 12
     - 17

Sign-off
--------

``signoff run signoff/tapir_bank.toml -j 3 --record``, with the landing
points that the twelfth top build's floorplan writes
(``signoff/tapir_bank.sources.toml``, 418 VDD and 423 VSS points, the new
strap pair among them), 40 minutes::

   SIGNOFF PASS tapir_bank: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth build
     - Seventh build
   * - Setup at SS, hold at FF
     - +11.5 ps, +11.7 ps
     - +15.2 ps, +9.0 ps
   * - IR drop, VDD and VSS
     - 0.46%, 0.42%
     - 0.438%, 0.408% (worst at x 123.9 um, y 2.43 um)
   * - Signal slew, worst
     - 0.268 ns
     - 0.304 ns (``u_wpath/_4260_/A``)
   * - Clock slew at TT
     - 31.6 ps
     - 34.4 ps
   * - Routing violations
     - 0 with the wire correction
     - 0
   * - Cell area, of the core at the end
     - 4,125 um2
     - 4,085 um2, 60.2%
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

``--record`` wrote the new figures to ``runs/signoff.csv``. The bank's
registers arrive 247.0 ps after its clock pin at SS (the sixth build:
258.5 ps), which the top's balance reads from the new views.
