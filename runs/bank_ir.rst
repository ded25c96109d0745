Static IR drop of the bank at the top's landing points
======================================================

The bank (130.344 x 80.184 um) is fed only where the top's M6 landing rows
cross its M5 straps. The rows lie 20 um apart at 10, 30, 50 and 70 um from
the bank's lower edge, VSS and VDD in turn, so each rail lands every 40 um.
The bank's own grid has M1 and M2 follow-pin rails, 0.12 um M5 straps at a
5.4 um pitch and a V4 via wherever a strap crosses an SRAM's M4 power bar.
Sign-off's static IR check failed on both rails against the specification's
bank share of 0.5% of 0.7 V (3.5 mV):

.. code-block:: text

   Net              : VDD
   Worstcase voltage: 4.43e-01 V
   Percentage drop  : 36.66 %
   Maximum current  : 7.47e-03 A

   Net              : VSS
   Worstcase voltage: 5.80e-02 V
   Percentage drop  : 8.28 %

All figures below except sign-off's own come from what-if runs of
OpenROAD's ``analyze_power_grid`` on edited copies of the routed bank. They
are not sign-off runs. Each run repeated sign-off's IR script exactly
(layer resistances, instance powers, sources, and the step that stretches a
source onto the nearest solver node and runs again). On the unedited copy it
gave 36.66% on VDD and 8.28% on VSS, the same as sign-off.

Cause
-----

The register file (``fakeregfile_32x46``, 6.08 x 16.8 um) draws 5.23 mW:
4.73 mW from its Liberty model and the 0.5 mW that the specification
assumes for a smaller macro, which sign-off adds. That is 7.47 mA, and only
one VDD strap and one VSS strap cross the macro. Its VDD current comes down
that single 0.12 um strap from the VDD row at 30 um, about 11 um above the
macro's top edge, and enters the bars through one two-cut V4 via each:

.. code-block:: text

   M5,44.7720,18.7110,M5,44.7720,19.1910,7.472e-03
   M4,44.7720,18.3840,M5,44.7720,18.2310,3.549e-03
   M4,44.7720,16.8480,M5,44.7720,16.7910,1.881e-03
   u_sram_addr/u_regfile,VDD,M1,46.1860,10.7040,0.443410

The check SRAM (5.51 x 11.2 um, 4.2 mA) has the same single strap pair and
no row over it, so it drops 8.85% on VDD and 8.28% on VSS. Its VDD figure
was hidden behind the register file's. Even where a row passes over a macro
the narrow strap is not enough. The VSS row at 10 um crosses the register
file, and its VSS still drops 4.29%. Away from the macros the grid is also
short. Each strap carries its cells' current up to 20 um from a row, so 71%
of the standard cells on VDD and 79% on VSS are over 0.5%, the worst at
about 1% where no macro is near.

What-if runs
------------

Each run changes one thing from the routed bank. "Both rails" means a VDD
and a VSS wire side by side in the row, each landing on every strap of its
own rail that it crosses. A bundle is a group of 0.12 um straps at a 0.192 um
pitch, like the bank's own. The analyzer split a single 1 um strap, whose
via nodes lie off its centre line, into disconnected strings (a 1 um strap
over the register file gave 34.6%), so wide metal was modelled as bundles.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - VDD worst
     - VSS worst
     - Register file VDD, VSS
     - Check SRAM VDD, VSS
     - Cells over 0.5%
   * - sign-off
     - none
     - 36.66%
     - 8.28%
     - 36.66%, 4.29%
     - 8.85%, 8.28%
     - 20,956 and 23,340
   * - a
     - both rails on all four rows
     - 6.73%
     - 6.44%
     - 4.34%, 4.20%
     - 6.73%, 6.44%
     - 258 and 234
   * - b0
     - 1 um bundle per rail over both macros, full height, sources unchanged
     - 11.39%
     - 3.19%
     - 11.39%, 2.55%
     - 2.97%, 3.19%
     - 20,973 and 22,862
   * - b1
     - as b0, rows landing on every strap of the bundles
     - 10.42%
     - 2.52%
     - 10.42%, 1.78%
     - 2.49%, 2.52%
     - 19,629 and 22,067
   * - b2
     - two or three 1 um bundles per rail over both macros, full height
     - 3.83%
     - 1.80%
     - 3.83%, 0.64%
     - 1.32%, 1.30%
     - 17,024 and 20,705
   * - c
     - both rails on the row at 10 um, and a new row with both rails at
       59.6 um over the check SRAM
     - 4.34%
     - 4.29%
     - 4.34%, 4.29%
     - 1.56%, 1.50%
     - 6,619 and 16,125
   * - a and c
     - both rails on five rows (10, 30, 50, 59.6, 70 um)
     - 4.34%
     - 4.20%
     - 4.34%, 4.20%
     - 1.47%, 1.42%
     - 136 and 104
   * - d1
     - a and c, with b2's bundles over the two macros only
     - 0.69%
     - 0.65%
     - 0.49%, 0.65%
     - 0.24%, 0.21%
     - 44 and 25
   * - d3
     - d1, with a 0.5 um bundle per rail between the data SRAM's strap pairs
     - 0.69%
     - 0.65%
     - 0.49%, 0.65%
     - 0.24%, 0.21%
     - 44 and 25
   * - d5
     - d3, with one of the register file's three VDD bundles given to VSS,
       and a strap pair at x = 88.9 um
     - 0.56%
     - 0.59%
     - 0.56%, 0.59%
     - 0.24%, 0.21%
     - 0 and 0
   * - d6
     - d5, with two more rows with both rails over the register file
       (4.5 and 16 um)
     - 0.35%
     - 0.38%
     - 0.23%, 0.32%
     - 0.24%, 0.21%
     - 0 and 0

In d3 the data SRAM fell from 0.56% to 0.29% (VDD) and 0.25% (VSS). The
cells left over 0.5% in d1 and d3 lie in one pocket east of the data SRAM
(x 88.5 to 92 um), where the nearest strap pair falls in the macro's halo
and feeds no rail. The pair at 88.9 um in d5 clears them.

No change to the landing points alone comes near 0.5%, and no change to the
straps alone either: the register file needs a landing row over it and all
the M5 over it that its width allows. With both, the limit is the register
file's width. In d5 every M5 track over it is taken, and its 7.47 mA still
spreads over 16.8 um of straps from one row, which leaves 0.56% and 0.59%.
Only a second and a third row pair over it, in d6, brings it to 0.32%.

Cost
----

M5 has a 48 nm pitch and a 0.12 um strap blocks four tracks. M6 has a
64 nm pitch, 1,250 tracks over the bank's height, and a 0.16 um row wire
blocks six.

.. list-table::
   :header-rows: 1

   * - Run
     - M5 tracks inside the bank
     - M6 tracks over the bank
   * - sign-off
     - 192 of 2,715, full height
     - 24 (1.9%)
   * - d5
     - as sign-off, plus 8 full height (strap pair at 88.9 um), about 100 of
       127 over the register file, 88 of 115 over the check SRAM and 144 of
       693 over the data SRAM
     - 60 (4.8%)
   * - d6
     - as d5
     - 84 (6.7%)

The outer bank's bus already uses 64% to 66% of M6 over an inner bank, so
d5 takes M6 there to about 69% to 71% and d6 to about 71% to 73%, against
the 65% that the plan budgets.

The top's share
---------------

The bank's run starts at the M5 landing points, so the row's own resistance
and its V5 and V6 vias fall in the top's 1.5%. A row wire is 0.16 um of M6
at 0.38 ohm a square (2.4 ohm/um) and is fed from the M7 straps of its rail,
which repeat every 10.8 um. For the register file's 7.47 mA this gives:

.. list-table::
   :header-rows: 1

   * - Register file position along the row
     - Drop on the row
   * - under an M7 strap of its rail
     - 1.9%
   * - midway between two, current spread over the 6 um of bundles
     - 4.9%
   * - midway between two, current at one strap
     - 6.8%

The V5 vias add about 0.45% (2 cuts on each of 14 straps). Because the
banks are mirrored, the register file lies midway between M7 straps in some
placements, so the top's share cannot hold with 0.16 um rows. A row segment
1 um wide over the bank divides the figures by about six (0.3% to 0.8%) but
blocks 17 M6 tracks instead of six.

Conclusion
----------

Grid d6 meets 0.5% at 0.35% on VDD and 0.38% on VSS, and d5 comes within
0.1% at 0.56% and 0.59%. Both need all of these changes:

- The top lands both rails on each of its four rows, as a VDD wire and a
  VSS wire side by side. This also makes the landing the same in all four
  bank orientations, since the rows lie at 10 to 10.18 um from either long
  edge.
- A row pair passes over the check SRAM. In run d5 it is a fifth row at
  59.6 um. Moving the check SRAM up by about 10.5 um, under the row at
  70 um, serves it without that row. That move was not run here.
- The bank's SRAM grid adds M5 bundles over each SRAM: five over the
  register file, four over the check SRAM and twelve of three straps over
  the data SRAM, each with a V4 via at every bar. A full-height strap pair
  is needed at 88.9 um, east of the data SRAM.
- For d6, two more row pairs cross the register file.

The plan's M6 budget over a bank does not allow these rows. Like the top's
own drop at the register file, it is for the top's grid to settle: the
specification's split of 0.5% and 1.5% cannot hold with 0.16 um rows over a
macro that draws 7.47 mA on 6 um.

Not run or not checked
----------------------

- Sign-off was not run on any of these grids. Each is a what-if on the
  routed database, with no DRC, routing or timing after the edit.
- Moving the check SRAM, and mirrored placements other than the one that
  sign-off's sources come from, were not analysed.
- The top's row drop is a hand estimate from the M6 and via resistances
  above, not a run of the top.
- Every figure uses the register file's 4.73 mW from its Liberty model plus
  the specification's 0.5 mW, as sign-off counts it.
