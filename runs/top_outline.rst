Top outline and bank placement
==============================

The top floorplan was built from a placeholder bank abstract of 137.160 x
79.920 um, because the bank flow had not written its views yet. Every size
below follows from the abstract when the floorplan runs (``outline.tcl``,
``place_banks.tcl``), so the real views change the figures without a change
to the scripts.

Derivation
----------

The banks stand in four columns of two, and the top region between the two
inner columns is as wide as the middle third of the strip. With a bank width
*w* and a channel *c* between the two columns on each side, the banks and
channels take 4\ *w* + 2\ *c*, which is two thirds of the die:

.. math::

   W = 1.5\,(4w + 2c) = 6w + 3c, \qquad H = 2h + c

With *w* = 137.160 um, *h* = 79.920 um and *c* = 10 um this is 852.96 x
169.84 um, which matches the first estimate of 850 x 170 um.

Two effects of the tools move the figures slightly:

- The core must be the whole die, because ``place_macro`` refuses a macro
  outside the core (``MPL-0034``), and the die must then be a whole number of
  sites (0.054 um) and rows (0.27 um), or the core shrinks and the flush banks
  fall outside it.
- ``place_macro`` moves each bank by up to half an M5 track so that its pins
  meet the tracks. In the first run ``u_bank1`` ended 0.018 um above the die,
  and once it was placed again one track lower, the west inner bank still
  moved 0.018 um outwards and left a channel of 10.008 um.

The nominal channel is therefore one M5 track (0.048 um) under 10 um, and
both sizes are rounded down to whole sites and rows. A bank that sticks out
of the die after snapping is placed again one track further in.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Final
   * - Die
     - 852.930 x 169.830 um
     - 852.768 x 169.560 um (aspect 5.03)
   * - Top region
     - 284.310 um
     - 284.256 um
   * - West channel
     - 10.008 um
     - 9.960 um
   * - East channel
     - 9.912 um
     - 9.912 um
   * - Row channel
     - 9.960 um
     - 9.720 um

With the bank outline from the bank flow's configuration (137.064 x
80.184 um) the same rules give 852.228 x 170.100 um.

The floorplan was also run, through the grid and the pins, on the abstract
that the bank flow wrote from its placed bank, 130.344 x 80.184 um. The
scripts took it unchanged: the die came out at 811.890 x 170.100 um, the
channels at 9.960, 9.864 and 9.720 um, and every bank row landed on the
bank's M5 straps (96 cuts on ``u_bank2``). That bank is narrower, so the
strip is 4.77:1 rather than 5:1. The outline keeps the top region at a third
of the width, and a strip of 5:1 needs banks about 137 um wide.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Bank
     - Column
     - Row
     - Orientation
     - Lower left (um)
   * - ``u_bank0``
     - west outer
     - south
     - R0
     - 0.000, 0.000
   * - ``u_bank1``
     - west outer
     - north
     - MX
     - 0.000, 89.640
   * - ``u_bank2``
     - west inner
     - south
     - R0
     - 147.120, 0.000
   * - ``u_bank3``
     - west inner
     - north
     - MX
     - 147.120, 89.640
   * - ``u_bank4``
     - east inner
     - south
     - MY
     - 568.512, 0.000
   * - ``u_bank5``
     - east inner
     - north
     - R180
     - 568.512, 89.640
   * - ``u_bank6``
     - east outer
     - south
     - MY
     - 715.584, 0.000
   * - ``u_bank7``
     - east outer
     - north
     - R180
     - 715.584, 89.640

Rows are kept only in the top region, and placement blockages cover the
banks and channels. The rows on the north and south edges were removed after
the first grid: their rails straddled the die edge, and pdngen dropped all
their vias (``PDN-0195``, 7782 vias on one rail), which would have left the
first row's cells on a floating rail.

Pins and bumps
--------------

The 610 link pins take the south edge at a pitch of 0.432 um from 294.840 to
557.964 um, and the 956 other pins the north edge at 0.240 um from 308.784
to 537.996 um, all on M5 tracks clear of the top region's M5 straps. ``clk``
lies at 426.396 um, 12 nm from the die's centre. The bump pattern has 119
sites, 68 for VDD and 51 for VSS, in 34 columns and 7 rows at 25 um.

Not checked: the figures rest on the placeholder abstract, whose pins are
all on its inner edge and the inner 30 um of its long edges, as the
specification gives them.
