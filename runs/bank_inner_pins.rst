Bank with its pins on the inner edge
====================================

The second routed bank differs from the first in three ways. Every signal
pin lies on M4 along the inner edge, because the banks of each row stand
flush with the die's north or south edge and the M5 pins on the long edges
could be reached only on M6 over the bank (see "M6 capacity over the banks
in the global route"). The 26 x 26 dependency matrix is a packed array, so
that synthesis names its registers as the RTL does. Repair after the clock
tree aims 20 ps past the setup limit, since the first bank lost about 16 ps
between the flow's estimate and sign-off. ``make bank-final`` ran it on 8
threads, then ``make bank-views`` and a full sign-off run with
``--record``.

Pins
----

.. code-block:: text

   bank pins: placing pins on the east edge (M4)
   bank pins: placed 941 pins on 1624 slots

The 941 pins take 941 of the edge's 1,629 M4 tracks, two tracks apart or
on neighbouring tracks. The abstract's obstruction now covers the bank's
full height, from the west end of its rows to the pin edge
(``abstract.tcl``). The writer's own box follows the bank's shapes, and
without pins on the long edges it stopped 1 um short of them, which left
strips where the top could route and made the top's power grid fail to
repair a channel (PDN-0179).

Routing
-------

A first attempt kept half of M2 and a third of M3 free in the global route,
to move wire up from M2 and shorten the detailed route. It overflowed and
did not clear in 30 rounds, and was stopped. With the platform's quarter on
every layer the global route had no overflow (M2 49.8%, M3 36.0%, M4 41.4%,
M5 3.7%). The detailed route took 69 minutes, against 105 for the first
bank:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations
     - 10,741
     - 1,897
     - 1,522
     - 110
     - 4
     - 0

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First bank
     - This bank
   * - Cells, synthesized
     - 23,051
     - 23,022
   * - Cells, placed and routed
     - 28,494
     - 28,454
   * - Utilization, routed
     - 59.5%
     - 59.2%
   * - Setup at SS, sign-off
     - -13.6 ps
     - +10.1 ps
   * - Hold at FF, sign-off
     - +11.9 ps
     - +11.8 ps
   * - Sign-off ``rtl``
     - 31 registers differ
     - passes
   * - Clock slew at TT
     - passes
     - 69.4 ps at 2 of 4,467 pins (limit 60)
   * - IR drop, VDD and VSS
     - 36.7% and 8.3%
     - 37.2% and 8.3%

Sign-off (``signoff run signoff/tapir_bank.toml -j 5 --record``) passed 23
checks, among them slack, rtl, equiv, gatesim, routing, drc, lvs, coverage
and mutants. The run still listed slack and rtl as failed, because their
pending rows no longer had anything to cover, and the rows were removed.
Two misses stand. The leaf ``clknet_leaf_176_clk_regs``, a BUFx12 with 14
sinks spread over the translation unit, reaches two of them at 69.4 ps at
the typical corner. The IR drop is unchanged, see "Static IR drop of the
bank at the top's landing points". Both stand in ``signoff/pending``.
