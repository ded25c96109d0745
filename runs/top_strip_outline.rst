Top outline at 5:1 on the bank's own abstract
=============================================

The first top floorplan was built around a placeholder bank of 137.160 x
79.920 um, and its outline kept the top region at exactly the middle third of
the die (see "Top outline and bank placement"). On the abstract that the bank
flow wrote from its placed bank, 130.344 x 80.184 um, the same rule gave a
strip of 811.890 x 170.100 um, 4.77:1. The outline now takes the 5:1 ratio
and the bank rows as fixed, and gives the top region what the banks and
channels leave. ``make top-floorplan`` ran it with the bank views of the
placed bank.

Derivation
----------

The height holds two bank rows and one channel *c*, and the width is five
times the height. The four bank columns and their two channels are fixed by
the bank width *w*, so the top region takes the rest:

.. math::

   H = 2h + c, \qquad W = 5H, \qquad T = W - 4w - 2c

With *h* = 80.184 um, *w* = 130.344 um and the nominal channel of 9.952 um
(one M5 track under 10 um, see the earlier record), *H* rounds down to 630
rows, 170.100 um, and *W* to 850.500 um, a whole number of sites. The top
region is then *T* = 309.220 um wide. The specification places the pins on
the middle third of each long edge, 283.500 um, so the region must be at
least that wide: it is, with 12.860 um to spare on each side. ``outline.tcl``
stops with an error if a later abstract breaks that.

The rule that the top region is the middle third could not hold at 5:1 with
this bank: it would need banks 137 um wide. The top region now holds the
middle third rather than equals it, and every script that needs its edges
(rows, placement blockages, the hook before detailed placement) takes them
from the inner banks as placed, through ``geometry.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Middle-third rule
     - 5:1 rule
   * - Die
     - 811.890 x 170.100 um (4.77:1)
     - 850.500 x 170.100 um (5.00:1)
   * - Top region
     - 270.630 um
     - 309.220 um, from 270.640 to 579.860 um
   * - Middle third
     - 270.630 um
     - 283.500 um, from 283.500 to 567.000 um
   * - West channel
     - 9.960 um
     - 9.960 um
   * - East channel
     - 9.864 um
     - 9.912 um
   * - Row channel
     - 9.720 um
     - 9.720 um

Every channel stays under the specification's 10 um.

Floorplan
---------

.. code-block:: text

   outline: die 850.500 x 170.100 um, aspect 5.000
   outline: top region 309.220 um wide from 270.640 to 579.860 um, middle third 283.500 to 567.000 um
   floorplan: 628 rows clipped to x 270.640 to 579.860 um, 2 edge rows removed
   place_banks: u_bank2 R0   at 140.304 0.000 to 270.648 80.184
   place_banks: u_bank4 MY   at 579.888 0.000 to 710.232 80.184
   place_banks: channels 9.960 um (west), 9.912 um (east), 9.720 um (rows)
   pins: north 956 at 0.240 um, from 307.650 to 536.892 um
   pins: south 610 at 0.432 um, from 293.706 to 556.956 um
   pins: clk at 425.388 um, the die's centre at 425.250 um

The bump pattern has 119 sites in 34 columns and 7 rows at 25 um, as
before. The grid lands on every bank in four M6 rows, 48 vias from M6 to the
bank's M5 straps on each supply (``scripts/bank_landing.tcl``).

Not checked: the figures rest on the placed bank's abstract. The routed
bank's abstract has the same size and pins, so only the timing views change.
