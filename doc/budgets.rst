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

The figures on this page come from the fifth build of both levels, made
with the flow scripts of commit 22dd118, and from its sign-off runs, as the
run record "Fifth build of both levels" gives them. That build is not
signed off. It leaves open the top's hold (-0.94 ps at one endpoint into
``u_bank2``) and signal slew (0.388 ns at 20 pins at the outer banks'
outputs), flat setup at SS (-37.5 ps at 184 endpoints into the outer
banks), ``u_bank0``'s clock arrival at FF (+32.4 ps against 30 ps), the
port budgets below, which no placement holds at its inputs, the edge at the
bank's inputs (review finding T10, see `Loads and slews`_), and the routed
ECO of the top, which is not part of the build. These are the items of
sign-off's pending list and of the "Closed and open" section of the project
overview, and :doc:`integration` gives them with their figures.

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

Nothing judges the edge at the bank's input pins in the top's own timing
(review finding T10). The bank's views carry no slew limit at its pins, so
neither the top's repair nor its sign-off looks at it, while the
bank's own input buffer behind the pin carries the 0.32 ns limit once both
levels are read flat. On the fifth build 575 of the 1,908 outer bank input
pins were over 0.32 ns, up to 867 ps, against about 140 ps assumed above.
The worst flat setup path reaches ``u_bank7`` behind 86.5 fF of wire from
one ``BUFx10`` that feeds four banks, and the bank's input buffer then takes
226.7 ps. Flat timing now checks slew at every pin, inside the bank copies
too.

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
     - 258.4
     - 277.1
   * - typical
     - 4,467
     - 193.4
     - 207.0
   * - fast
     - 4,467
     - 156.5
     - 167.3

These are the bank's clock views of the fifth build, and the bank's
sign-off gives the same middle figures. The top must bring the edge to each
bank's ``clk`` pin one middle insertion before its own mean arrival. At SS
that mean is 702.8 ps, so with the drive-4 figure the edge is due at a
bank's pin at about 444.4 ps. The specification lets a bank's registers lie
within 30 ps of the top's mean. In flat timing of the fifth build they lie
from -21.7 to +14.8 ps of it at SS and from -4.3 to +32.4 ps at FF, where
``u_bank0`` is over.

A slower edge at the clock pin lengthens the insertion. An outer bank's
clock pin lies across the inner bank. On the fifth build the flow's final
clock report put the edge at the outer banks' clock pins at 55.4 to 60.5 ps
at SS, against 11.3 ps at most at the inner banks', and their insertion at
267.7 to 268.8 ps, against 255.6 ps. The clock views therefore also
tabulate the insertion at ten edges from 5 to 240 ps, and the top balances
each bank on the figure for the edge that its own pin sees. Each outer bank's pin is driven by a BUFx24 at the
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
inputs, because their wires cross the inner bank. On the fifth build
``u_bank7``, ``u_bank6`` and ``u_bank1`` miss, the two east banks most,
where one ``BUFx10`` drives ``xrsp_entry[21]`` to four banks (run record
"Routed ECO of the top", Repeaters for the bank inputs). A hold path can
appear in both directions of one bank: a bank's scan output feeds its own next chain through the top, and that path leaves and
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
at the mean. On the bank of build 879 (commit 879ffd2) it gave the same
hold slack as the bank's own constraints at SS and FF, and a setup slack
within 0.7 ps. The comparison was not made on the bank of the fifth build.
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
