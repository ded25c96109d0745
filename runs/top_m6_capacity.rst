M6 capacity over the banks in the global route
==============================================

The trial global route of the top overflowed by 302,695, 200,005 of it on
M6, and nearly all of it over the two inner banks of each side, where the
outer banks' buses cross. Its record found that the router took only three
M6 tracks of a gcell as free over a bank, against the 8.9 tracks of 64 nm
in a gcell of 0.57 um, and left the cause open. The three suspects were the
bank abstract's obstructions, the power grid's landing rows over the banks,
and the platform's layer adjustment.

Cause
-----

The router's gcell grid, written to the database after a global route,
gives each layer's capacity and the tracks that it holds back. With every
signal net but twenty removed from the placed top, so that the figures show
the capacity alone, M6 had these tracks held back in a gcell of nine:

.. list-table::
   :header-rows: 1

   * - Case
     - Over a bank
     - In a channel
     - In the top region
   * - Platform settings (25% on M2 to M7)
     - 6
     - 3
     - 6
   * - M6 supply rows removed
     - 6
     - 3
     - 3
   * - No layer adjustment
     - 5
     - 0
     - 4

The landing rows cost a bank only the gcells that they cross, and the top
region's own M6 straps explain its figure, so neither is the cause. Without
any adjustment a bank still loses five tracks of nine. A small design of
one bank abstract, two buffers and the same tracks reproduced this, and
varying the abstract showed where it comes from:

.. list-table::
   :header-rows: 1

   * - Bank abstract (no layer adjustment)
     - M5 held back
     - M6 held back
   * - As written, obstructions on M1 to M5
     - 12 of 12
     - 5 of 9
   * - M5 obstruction cut into 10 um strips
     - 12 of 12
     - 5 of 9
   * - Obstruction on V5 added
     - 12 of 12
     - 5 of 9
   * - Obstructions on M1 to M4 only
     - 6 of 12
     - 0 of 9
   * - No obstruction
     - 0 of 12
     - 0 of 9

The router halves the capacity of the layer just above a macro's topmost
obstruction, over the whole macro. It does so for every layer whose
default via is wider than 0.8 of its track pitch, to leave room for vias
down to the macro's pins, and on ASAP7 that includes M6 (OpenROAD's
``adjustTransitionLayers``). The bank has no pins in its interior, so over
a bank the halving only takes away tracks: floor(9 / 2) leaves 4, and the
platform's 25% on top leaves 3. With 1,000 nets across one bank, the small
design overflowed by 7,944 on M6 with no adjustment at all.

The bank must keep its M5 obstruction, and sign-off holds the top to the
abstract that it was built with, so the fix is in the top's global-route
settings (``global_route.tcl``, a hook before the global route). M6 gets a
layer adjustment of -1, which doubles it, and region adjustments take back
what that adds everywhere except over the banks. Over the banks M6 then
keeps 8 of its 9 tracks, and elsewhere four fifths, like the other layers.
The last gcell row and column under a bank are not halved, so a strip along
each bank's north and east edges gets one more half taken back.

The first pass of the router, before its rounds of congestion repair, gave
on the built tree:

.. list-table::
   :header-rows: 1

   * - Settings
     - M6 over an inner bank
     - Overflow M2, M4, M6
     - Total
   * - M6 at 0 (placed top)
     - 4 tracks
     - 80,291, 57,400, 69,300
     - 207,099
   * - M6 restored, a tenth kept over the banks, a quarter elsewhere
     - 7 tracks
     - 28,136, 15,551, 15,833
     - 59,578
   * - M6 restored in full over the banks, a fifth kept elsewhere
     - 8 tracks
     - 8,422, 5,532, 10,354
     - 24,326

With the tracks restored, the buses use 64% to 66% of M6 across the inner
banks on average, about the 65% that the specification budgets there.

Global route on the built tree
------------------------------

The full route on the built tree, with its 30 rounds of congestion repair,
was stopped after 15 rounds: each round took four to five minutes, and the
overflow had stopped falling. The figures are the sum of the overflow of
the gcells in the router's congestion reports.

.. list-table::
   :header-rows: 1

   * - Rounds
     - Total
     - Over the west inner banks
     - Over the east inner banks
     - Top region
   * - 0
     - 23,933
     - 9,667
     - 10,753
     - 2,497
   * - 5
     - 4,285
     - 1,635
     - 2,359
     - 10
   * - 10
     - 3,996
     - 1,473
     - 2,279
     - 0
   * - 15
     - 3,650
     - 1,306
     - 2,109
     - 3

What is left lies in one or two gcell columns at each inner bank's pin edge
(x from 260 to 270 um in the west, 579.7 to 580.8 um in the east), where the
horizontal capacity of a gcell is 2 to 6 and its use 6 to 8:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:cw_data\[1305\] net:cw_data\[1324\] ... net:cw_line\[310\]
     comment: capacity:2 usage:7 overflow:5
     bbox = (579.6900, 139.6500) - (580.2600, 140.2200)

Three kinds of wire meet there: the outer bank's bus, which enters the
inner bank on M6; the inner bank's own M4 pins, in the gcell column that the
bank's obstruction mostly covers; and the inner bank's own M5 pins, 190 on
each long edge over its inner 30 um, which the router reaches on M6 from the
top region. In the last 30 um of ``u_bank2`` the first pass had 877 M6
guides of ``u_bank0``'s bus and 862 of ``u_bank2``'s own M5 pins. With the
inner banks' 1,520 M5 pins disconnected, the first pass overflowed by 11,375
instead of 24,326, and by 2,087 instead of 10,354 on M6.

Not run: detailed routing, which needs a route without overflow. A grid
origin shifted by 0.4 um, to move the pin-edge gcells out of the banks,
changed nothing: the router gave the same first pass.

Bank pins on the inner edge
---------------------------

The bank was run again with every pin on M4 along its inner edge (see "Bank
with its pins on the inner edge"), and the top placed and built its tree on
that abstract. The global route then overflowed by 1,118 after ten rounds,
1,093 of it on M6 and all of it in two gcell columns: the one that holds the
east inner banks' pin edge (x 579.69 to 580.26 um) and the last column
under the west inner banks (x 269.61 to 270.18 um). Each of those gcells
had two M6 tracks of nine for the outer bus. The router halves them as part
of the bank, and the region adjustments reduced them again, because a
region takes in every gcell that it touches: the top region's 0.6 reached
into the east banks' first column, and the 0.6 um strip that takes back a
half along a bank's east edge covered two columns, of which only the last is
unhalved.

The regions now stop one gcell short of each bank edge, and the edge strips
are 0.05 um wide, so that they touch only the gcell that holds the edge.
First passes of the router on the built tree:

.. list-table::
   :header-rows: 1

   * - Regions
     - M6 overflow, first pass
     - At the east pin edges
     - At the west pin edges
   * - As before
     - 1,336
     - 889
     - 369
   * - Regions one gcell short of the banks
     - 364
     - 0
     - 361
   * - And edge strips of 0.05 um
     - 15
     - 0
     - 0

With both changes the full global route ended without overflow after two
rounds (M6 38.3%, M4 58.2%), and the M6 use across the inner banks was 56% to
62% of the tracks with the landing rows, within the 65% budget:

.. code-block:: text

   m6_use: u_bank2    1252      743       24     61.3    265.1     60.9   within
   m6_use: u_bank3    1252      696       24     57.5    141.9     57.5   within
   m6_use: u_bank4    1252      757       24     62.4    584.8     62.2   within
   m6_use: u_bank5    1252      683       24     56.5    584.8     56.4   within

Rejected
--------

- The layer adjustment of M6 at 0 alone leaves 4 tracks of 9, 45%, under
  the 49% to 55% that the buses use across the inner banks. The router then
  spends over three minutes on each of its 30 rounds of congestion repair,
  detouring part of each bus into the row channel: after 12 rounds it had
  not finished, and the run was stopped.
- The other global router (``-use_cugr``) does not halve M6 and put 62% of
  the inner banks' tracks on M6, but left 61,410 nets with overflow after
  its maze stage.
