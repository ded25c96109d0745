Tapir-ROB bank port budgets
===========================

The bank partition ``tapir_bank`` is hardened once and placed eight times
around the top level of ``tapir_rob``. Its port budgets are therefore
derived once, for the worst of the eight placements, and the bank is timed
alone against them. The top is then timed against the bank's views, and
flat timing of both levels checks that each placement keeps within the
budgets. This page derives the budgets, gives the clock insertion that the
top must match, lists the margin of each placement, and gives the
constraints with which you can time the bank in its place. The bank's ports
are described in :doc:`spec`.

The figures on this page come from the build of both levels at commit
879ffd2.

Budgets
-------

Every bank input is driven by a register in the top, and every bank output
leaves a register in the bank. Each path across the bank's edge therefore
has one register at each end, and the budgets split the core period of
1,176 ps at the bank's pin. Both count from the mean clock arrival at the
bank's registers, which the top's clock tree matches to the mean arrival at
its own registers, so the same figure serves both sides.

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Side that it bounds
   * - input, latest
     - 450 ps after the mean arrival
     - the top's launch register, its repeaters and the wire to the bank's
       pin
   * - input, earliest
     - 25 ps after the mean arrival
     - the fastest launch in the top
   * - output, outside the bank
     - 750 ps before the next mean arrival
     - the top's wire from the bank's pin, its crossbar and the capture
       register's setup
   * - output, earliest
     - 0 ps after the mean arrival
     - none, because the top's capture register needs no hold time from
       the bank

With 35 ps of setup uncertainty, the bank keeps 1,176 - 450 - 35 = 691 ps
from an input pin to its capturing register, and 1,176 - 750 - 35 = 391 ps
from its launching register's clock to an output pin. The earliest input
is the fast-corner clock-to-output of the top's smallest LVT flop
(``DFFHQNx1``, 28 ps), rounded down. The scan ports take the same budgets
in both modes, since a wire's delay does not change with the test clock.

Loads and slews
---------------

The outer bank of each row faces the inner bank, and the channels hold no
rows for repeaters. An outer bank's wires to the top region therefore cross
the inner bank unbuffered, on up to 180 um of M6, about 50 fF with the pin
of the repeater at the far end. The budgets assume this worst wire at every
pin:

.. list-table::
   :header-rows: 1

   * - Pins
     - Assumed
   * - every input but the clock
     - a ``BUFx4`` driver in the top behind 50 fF, which gives about 140 ps
       of slew at the slow corner
   * - every output
     - 50 fF
   * - ``clk``
     - a ``BUFx4`` driver, when the insertion is measured

The bank's timing views are written without the input drivers and loads,
because the timing model would count them into every arc. The top's own
timing puts its real drivers and wires on the views' pins. The views' input
checks carry the 5% derates, which the timing model leaves out. The bank's
flow sizes its output drivers for 100 ps at 92 fF instead of the slew limit
at 50 fF, so that the far end of an outer bank's longest wires stays under
the limit (:doc:`spec`, Wires across the inner banks). The budgets and
sign-off keep 50 fF.

Clock insertion
---------------

The top's tree balances each bank by the mean arrival at the bank's
registers. The bank's flow measures that insertion on the routed bank at
each corner, with its clock pin driven by a ``BUFx4`` cell, and writes it
into its clock views. A register's arrival is taken as the middle of its
early and late arrival, as flat timing takes it.

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - Middle (ps)
     - Late (ps)
   * - slow
     - 4,467
     - 258.9
     - 277.5
   * - typical
     - 4,467
     - 193.9
     - 207.6
   * - fast
     - 4,467
     - 157.0
     - 167.8

The top must bring the edge to each bank's ``clk`` pin one middle
insertion before its own mean arrival. At SS that mean is 687.8 ps, so with
the drive-4 figure the edge is due at a bank's pin at about 428.9 ps. The
specification lets a bank's registers lie within 30 ps of the top's mean.

A slower edge at the clock pin lengthens the insertion. An outer bank's
clock pin lies across the inner bank, and on build 879 flat timing put the
outer banks' insertion at 280 to 286 ps at SS, against 256 ps for the inner
banks. The clock views therefore also tabulate the insertion at ten edges
from 5 to 240 ps, and the top balances each bank on the figure for the edge
that its own pin sees. Each outer bank's pin is driven by a BUFx24 at the
top region's edge, over a 0.16 um wire with double spacing on M6 and M7
(:doc:`spec`, Clocking).

Placements
----------

The table gives, for each placement, the worst slack of the paths that
cross the bank's edge in flat timing of both levels in the functional
mode: setup at SS and hold at FF, into the bank and out of it. The offset
is that of the bank's mean register arrival from the top's mean. Every
slack includes the budgets' uncertainty and derates, so a positive figure
is the margin that the placement leaves.

.. include:: bank_placements.rst

A negative slack is a miss, and each one stands among the open items of
the build's sign-off. The outer banks keep the least setup margin on their
inputs, because their wires cross the inner bank, and the outer banks of
the lower row least of all. A hold path can appear in both directions of one bank: a bank's scan
output feeds its own next chain through the top, and that path leaves and
enters the same bank.

``scripts/bank_placements.py`` writes the table from the final netlists
and sign-off's parasitics of both levels (``make bank-placements``). Run
it again after each new layout and commit the table with it.

Timing the bank in its place
----------------------------

The bank's own constraints count the budgets from the mean register
arrival through a procedure of the sign-off tools. If your timing tool does
not have it, use ``constraints/bank_in_place.sdc``. It gives the same
budgets, drivers, loads, uncertainty and derates against the bank's clock
pin. It adds the bank's insertion at the corner that you time, which it
reads from the bank's clock view: the late insertion for setup and the
early one for hold, as the bank's own constraints take them from a register
at the mean. On the bank of commit 879ffd2 it gives the same hold slack as
the bank's own constraints at SS and FF, and a setup slack within 0.7 ps.
In OpenSTA, for the slow corner:

.. code-block:: tcl

   read_liberty ...             ;# the kit's SS Liberty and the SRAM views
   read_verilog tapir_bank.v
   link_design tapir_bank
   set bank_clock_view build/views/clock/tapir_bank_slow_clock.txt
   source constraints/bank_in_place.sdc
   read_spef build/views/spef/tapir_bank_SS.spef
   report_checks -path_delay min_max

Read the parasitics after the constraints: OpenSTA times a load that is set
after the parasitics wrongly until they are read again.
