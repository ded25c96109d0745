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
settings (``global_route.tcl``, before the global route): M6 gets a layer
adjustment of -1, which doubles it, and region adjustments take back what
that adds everywhere except over the banks. Over the banks M6 then keeps 7
of its 9 tracks, and elsewhere the usual three quarters. The last gcell row
and column under a bank are not halved, so a strip along each bank's north
and east edges gets one more half taken back.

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
