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
attempt is a split of the one long leaf after the tree is built
(``insert_buffer -load_pins`` on the far sinks), ahead of the timing
repair, which leaves the rest of the tree as it is. That has not been run.
