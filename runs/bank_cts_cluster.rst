Bank clock tree with smaller leaf clusters
==========================================

The bank of commit 81cabf2 misses the clock slew limit at two of its 4,467
clock pins (69.4 ps at TT, limit 60 ps), both on one BUFx12 leaf with 14
sinks spread over the translation unit. This run tried leaves of at most
20 registers within 30 um (``CTS_CLUSTER_SIZE = 20``,
``CTS_CLUSTER_DIAMETER = 30``) against the tree builder's own clustering.
Both variants were built from the same placed bank of commit fc8f44b on 6
threads each, side by side, through detailed route and GDS, and each was
checked by sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Own clustering
     - 20 registers within 30 um
   * - Register-tree buffers
     - 200
     - 119
   * - Setup at SS, flow's final report
     - +5.2 ps
     - -17.0 ps, TNS -222.5 ps
   * - Setup at SS, sign-off
     - +10.1 ps
     - -24.8 ps
   * - Hold at FF, sign-off
     - +11.8 ps
     - +11.4 ps
   * - Clock slew at TT, sign-off
     - 69.4 ps at 2 pins
     - 60.1 ps at 3 pins
   * - Detailed route
     - 29 min, 0 violations
     - 32 min, 0 violations

Sign-off ran in full on the bank with the tree builder's own clustering
(``signoff run signoff/tapir_bank.toml -j 5``) and gave the figures of
commit 81cabf2 to the last digit: OPEN, 26 passed, open ir and clocks. The
variant with small clusters ran only the clocks and slack checks
(``--only clocks,slack``). Its slew nearly meets the limit, but setup
fails at sign-off by 24.8 ps, and the paths that lost it were not traced.
The cluster settings were taken out of the configuration again, and the
bank of this run is the one with the tree builder's own clustering.

Slew at 60.1 ps shows that a smaller leaf reaches the limit. The next
attempt was to be a split of the one long leaf after the tree is built,
but its cause turned out to be the SRAM clock pins on it (below).

SRAM clock pins on buffers of their own
---------------------------------------

The slew of the long leaf did not come from its length. With the tree
builder's own clustering, the flow's estimate at SS put the three leaves
that carry an SRAM clock pin at the top of the list, and every other leaf
at 41 ps or less:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Sinks
     - Span (half-perimeter)
     - SRAM pins on it
     - Worst sink slew at SS (flow)
   * - ``clknet_leaf_176_clk_regs``
     - 14
     - 22.8 um
     - register file ``wclk`` and ``rclk``
     - 79.9 ps
   * - ``clknet_leaf_126_clk_regs``
     - 7
     - 25.4 um
     - check SRAM ``clk``
     - 51.5 ps
   * - ``clknet_leaf_166_clk_regs``
     - 11
     - 16.0 um
     - data SRAM ``clk``
     - 48.8 ps

Each SRAM clock pin loads 25 fF, about fifty register clock pins, and the
flow had hung the SRAMs straight on the nearest register leaf after the
tree was built (``sram_clock_attach``). Each SRAM clock pin now gets a
BUFx12 of its own beside the pin, driven from the net that drives the
nearest leaf's buffer, so it stands in the tree at the depth of the leaf
buffers. A BUFx4 for both register-file pins was tried first and gave
122 ps at those pins, so each pin has its own BUFx12. The worst estimated
sink slew fell to 40.9 ps, on a leaf without an SRAM.

Setup ECO
---------

With the new tree the flow's repair after global route reached +20.6 ps,
but the routed bank missed setup at sign-off by 6.3 ps on one input path
(``xrsp_valid`` to ``u_match/free0_valid``). A resizing ECO on the routed
database stopped in the repair (RSZ-0074: guides that no longer reach
every pin of a net), and without the incremental global route it crashed
inside the router's callback. The ECO stage (``flow/tapir_bank/eco.tcl``,
``make bank-eco``) therefore swaps the LVT cells of every path under
10 ps of slack to their SLVT twins, timed on the extracted wires. The
twins have the same footprint and pins, so the routing stands and only the
GDS changes. Twenty cells were swapped:

.. code-block:: text

   bank eco: setup before
   worst slack max -8.19
   bank eco: 20 cells swapped to SLVT
   bank eco: setup after
   worst slack max 17.02
   worst slack min 9.11

The ECO's results replace the base ``6_final`` files, from which the
views, the top and sign-off read, and the routed bank stays as
``6_route``.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Own clustering, SRAMs on leaves
     - SRAM buffers, before the ECO
     - SRAM buffers and ECO
   * - Setup at SS
     - +10.1 ps
     - -6.3 ps
     - +18.9 ps
   * - Hold at FF
     - +11.8 ps
     - +11.8 ps
     - +11.8 ps
   * - Clock slew at TT
     - 69.4 ps at 2 pins
     - passed
     - 56.6 ps
   * - Verdict
     - OPEN, 26 passed
     - FAIL, 25 passed
     - 26 passed, open ir, and clocks failed only on its stale pending row

The full sign-off of the bank with the SRAM buffers and the ECO
(``signoff run signoff/tapir_bank.toml -j 4``) passed every check but
``ir`` (open, unchanged at the landing points) and ``clocks``, whose only
failing item was the pending row that the fix made stale. With the row
removed, ``--only clocks`` passed (clock slew 56.6 ps at TT, skew 49.6 ps,
port skew 30.1 ps). Both runs were on the bank built from a clean build
folder at this record's commit on 7 threads.
