Tapir-ROB integration guide
===========================

Tapir-ROB is the posted-write reorder buffer behind one x16 host-link port.
It is delivered as one hardened block, ``tapir_rob``, built in ASAP7 for
850 MHz, which contains eight copies of the bank partition ``tapir_bank``
around its own logic. This guide tells you how to place, power, clock, reset
and time the block in your chip. The ports and their behaviour are
described in :doc:`interface`, and the pin order of each edge in
:doc:`pins`.

The figures in this guide come from the fifth build of both levels, made
with the flow scripts of commit 22dd118, and from its sign-off runs, as the
run record "Fifth build of both levels" gives them. That build is not signed
off. The bank's sign-off passes. The top's sign-off fails on one hold
endpoint and leaves signal slew open, and flat timing of both levels misses
setup. The items that it leaves open are listed at the end, as in
sign-off's pending list and the "Closed and open" section of the project
overview.

Views
-----

``make views`` writes every view into ``build/views/`` from the final
results of both levels, each with a ``.commit`` file beside it that names
the commit it was built from. ``scripts/list_views.py`` lists them with
their sizes and fails if one is missing.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content
   * - layout
     - ``gds/tapir_rob.gds``, ``gds/tapir_bank.gds``
     - The top's GDS holds the bank's layout in each of its eight copies.
       The SRAM cells are empty (see `SRAM models`_).
   * - abstract
     - ``lef/tapir_rob.lef``, ``lef/tapir_bank.lef``
     - Outline, signal pins, obstructions, and the power pins under the
       bumps.
   * - timing
     - ``lib/tapir_rob_{ss,tt,ff}_{func,shift}.lib``, and the same for
       ``tapir_bank``
     - One Liberty model for each corner and mode, each written in a
       session with that corner alone, from the constraints without
       drivers and loads.
   * - clock insertion
     - ``clock/tapir_rob_{ss,tt,ff}_clock.txt``,
       ``clock/tapir_bank_{slow,typ,fast}_clock.txt``
     - The insertion delay to the registers of each level at each corner.
   * - netlist
     - ``netlist/tapir_rob_flat.v``
     - The top and its eight banks as one Verilog netlist of standard
       cells and SRAM macros. Its cell count is checked against both
       levels' final netlists, and every cell against the kit.
   * - parasitics
     - ``spef/tapir_rob_{SS,TT,FF}.spef``, and the same for ``tapir_bank``
     - Sign-off's extraction of each level at each RC corner.
   * - constraints
     - ``sdc/tapir_rob_{func,shift}.sdc``, and the same for ``tapir_bank``
     - The constraints of each mode as signed off, with the common file of
       each level read in place.

The three parasitic corners of a level are identical files. Sign-off
extracts each corner with the kit's only set of extraction rules, so the
corners differ in their cells and not in their wires.

The constraints count the port budgets from the mean clock arrival at the
port registers through a procedure of the sign-off tools (``at_mean_arrival``
from ``/opt/signoff/sdc.tcl``). Outside those tools, use the Liberty models,
which hold the budgets' effect, or write the budgets against the clock pin
with the insertion from the clock views, as the bank's in-place constraints
do (:doc:`budgets`).

Outline and orientation
-----------------------

The block is 850.500 x 170.100 um, a 5:1 strip, and its abstract is of
class ``BLOCK`` with its origin at the lower-left corner. Place it with its
south edge towards the link controller and its north edge towards the
translation unit and the memory fabric. The coordinates in the views and in
the pin tables are those of the block in its own orientation (R0).

The banks stand in two rows of four, two columns on each side of the top
region, which holds the middle of the strip from 270.640 to 579.860 um.

.. list-table::
   :header-rows: 1

   * - Bank
     - Orientation
     - Lower left (um)
   * - ``u_bank0``
     - R0
     - 0.000, 0.000
   * - ``u_bank1``
     - MX
     - 0.000, 89.904
   * - ``u_bank2``
     - R0
     - 140.296, 0.000
   * - ``u_bank3``
     - MX
     - 140.296, 89.904
   * - ``u_bank4``
     - MY
     - 579.860, 0.000
   * - ``u_bank5``
     - R180
     - 579.860, 89.904
   * - ``u_bank6``
     - MY
     - 720.156, 0.000
   * - ``u_bank7``
     - R180
     - 720.156, 89.904

Each bank is 130.344 x 80.184 um. The channels between them are under
10 um wide and hold no rows.

Pins and layers
---------------

Every signal pin is on M5, 0.024 um wide and 0.300 um deep, on the north or
south edge and within the middle third of it (283.500 to 567.000 um). The
link pins are on the south edge and every other pin on the north edge.
:doc:`pins` gives the order, the coordinate and the bit carried by every
pin.

The block routes its signals on M2 to M7. M7, M8 and M9 carry its power
mesh over the whole die.

Keep-outs
---------

The abstract obstructs M1 to M7 over the whole die, so route none of your
signals across the block on those layers. On M8 it obstructs the mesh
straps (1.6 um wide, VDD and VSS in turn, a strap of each supply every
5 um) and on M9 the straps between the bump pads, and leaves the gaps between
them open. Coupling from a signal in those gaps to the block's wires was
not analysed, and neither was its effect on the block's IR drop, so keep
them clear unless you analyse them yourself.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period, functional
     - Period, scan shift
   * - ``clk``
     - north edge, at the centre of the die
     - 1.176 ns (850 MHz)
     - 10 ns
   * - ``clk_csr``
     - north edge, next to ``clk``
     - 2.352 ns
     - 10 ns

``clk_csr`` must be your divide-by-two of ``clk``, with its rising edges
aligned to those of ``clk`` at the block's pins. The block times every path
between the two clocks as synchronous, with no clock groups, and its clock
trees are balanced against each other on that assumption. In scan shift
both clocks run at 10 ns with their rising edges aligned.

Each clock pin is driven in the block's constraints by a ``BUFx4`` cell.
The block's tree takes the edge from the pin to its registers. The mean
insertion delay, with the earliest and latest register, is:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     - 14,387
     - 645.0
     - 702.8
     - 751.7
     - 106.6
   * - ``clk``
     - FF
     - 14,387
     - 382.5
     - 416.4
     - 454.1
     - 71.7
   * - ``clk_csr``
     - SS
     - 98
     - 688.1
     - 694.0
     - 702.3
     - 14.2
   * - ``clk_csr``
     - FF
     - 98
     - 400.0
     - 405.1
     - 411.2
     - 11.2

The skew is the spread from the earliest to the latest register. A
register's arrival is the middle of its early and late arrival, as
sign-off takes it. The figures are those of the fifth build's clock
views, which give them for every corner, TT included. The top's sign-off
and the flow's final clock report give the same means.
The registers that drive or take a port are within 34.5 ps of the mean at
SS and 37.4 ps at FF, and clock slew at TT is 48.0 ps at most, both from
the top's sign-off (``clocks``) on the fifth build.

Every port budget counts from the mean arrival at the block's registers.
Balance your own registers that talk to the block to that arrival. Your
tree must deliver their edge later than the edge at the block's ``clk`` pin
by the mean insertion above. The Liberty models hold the insertion already,
so that timing your chip against them checks the balance.

Resets
------

Both resets are asserted low. Assertion may be asynchronous, and release is
synchronized inside the block. The path from each reset pin is bounded to
one core period (1.176 ns) from the port and has no hold check.

.. list-table::
   :header-rows: 1

   * - Reset
     - Alone, it does
   * - ``rst_n``
     - Discards every buffered write, every fault record, any armed error
       injection and the counters. The AW and W already presented on the
       AXI channels are completed. The epoch bit of the tags and AXI IDs
       flips, and ingress stays closed (``link_ready`` low) until every
       translation request and write issued before the reset has been
       answered. The register interface keeps working.
   * - ``rst_csr_n``
     - Makes the AXI4-Lite slave idle, clears ``IRQ_ENABLE`` and disarms
       error injection. The buffered writes, held streams, fault records
       and counters are kept.
   * - both low at the same time, for any overlap
     - The power-on reset. It also clears the epoch and its counts. Assert
       it at power-up. Outside power-up the two must never overlap.

The logic behind a reset is in reset from the third rising edge of its
clock after the pin falls, and leaves it at the fourth after the pin rises.
The banks follow one edge later. With nothing outstanding, ``link_ready``
rises within eight ``clk`` cycles of ``rst_n`` rising.

Scan
----

The block has 17 scan chains and one scan enable. Every scan pin is on the
north edge.

.. list-table::
   :header-rows: 1

   * - Chains
     - Shift clock
     - Content
     - Flops a chain
   * - 0 to 15
     - ``clk``
     - two of one bank's four chains (1,116 or 1,117 flops each) and the
       top's ``clk`` flops nearest that bank (898 or 899)
     - 3,131 to 3,133
   * - 16
     - ``clk_csr``
     - the top's ``clk_csr`` flops
     - 94

Chains 0 to 7 serve banks 0 to 3 and have their pins at the west end of the
north edge. Chains 8 to 15 serve banks 4 to 7, and they and chain 16 have
their pins at the east end. The ASAP7 scan flops have an inverting output only, so the
data inverts at every flop of a chain.

Hold ``scan_en`` high for the whole shift, at 10 ns on both clocks with
their rising edges aligned. Your tester's pads and scan routing have 3 ns of
the shift cycle on each side. Outside test, ``scan_en`` must be 0 and every
``scan_in`` held at 0, because the functional constraints assume both.
Shifting through every chain was run on the routed netlist of the fifth
build (``make scan-shift``), and every chain delivered its pattern.

Port budgets
------------

The block's ports are timed against the budgets below, counted from the
mean clock arrival at its port registers. Each budget is your side's share
of the path. An input must reach the block's pin within the maximum after
the edge at your launching register. From an output pin, your wires and
logic up to your capturing register, with its setup time, may take the
maximum. The block takes the earliest input as your launch edge itself, and
it assumes that your capturing registers need no hold time at its outputs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, max (ps)
     - Output, max (ps)
     - Note
   * - ``link_*``
     - ``clk``
     - 470
     - 470
     - abutted to the link controller
   * - ``xlat_*``
     - ``clk``
     - 590
     - 590
     -
   * - ``axi_*``
     - ``clk``
     - 590
     - 590
     -
   * - ``csr_*``
     - ``clk_csr``
     - 1,176
     - 1,176
     - half the register clock's period
   * - ``scan_*``, functional mode
     - ``clk`` (chain 16 on ``clk_csr``)
     - held at 0
     - 590 (1,176 on ``clk_csr``)
     -
   * - ``scan_*``, scan shift
     - ``clk`` (chain 16 on ``clk_csr``)
     - 3,000
     - 3,000
     - every other port keeps its functional budget

The block assumes that every input is driven by a ``BUFx4`` cell and that
every output drives 10 fF, one partner register behind at most 50 um of
wire. Both clocks carry 35 ps of setup and 8 ps of hold uncertainty, and
every cell and wire a 5% derate for on-chip variation. The same figures
apply to your side of each path.

Power
-----

The block is fed by flip-chip bumps on M9. Each rail has a 16 um pad every
50 um in x and y, and the VSS pattern is offset by half a pitch from the
VDD pattern in both directions. The pattern is centred on the die and
has 119 sites in 34 columns and 7 rows at 25 um, 68 for VDD and 51 for
VSS. Three
1.6 um M9 straps of the rail run under every pad, and the abstract's power
pins are the parts of those straps under the pads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - supply
     - 0.7 V at TT
   * - power at TT, functional workload
     - 221.6 mW, of which 181.1 mW in the eight banks
   * - mean current
     - 316.5 mA, 4.7 mA a VDD bump on average
   * - static IR drop, top
     - 0.71% on VDD at ``u_bank5`` and 0.67% on VSS at ``u_bank2``,
       against 1.5%
   * - static IR drop, bank
     - 0.42% on VDD and 0.38% on VSS, both at the pin edge, against 0.5%
   * - static IR drop, both levels at each landing point
     - 1.22% at most in the eight placements, against 2%

The power figure is sign-off's, on the testbench's workload run at the
functional clocks, with each bank counted at the 22.64 mW of its own run,
and the current follows from it at 0.7 V. The IR figures of each level are
sign-off's static analysis with ideal supplies at every bump, and the sum at
the landing points is that of ``make landing-ir`` on the same layouts. Each
bank takes both supplies on six M6 landing rows of two 0.288 um wires, with
M5 straps of both supplies over every SRAM and two more pairs along its pin
edge, and the top's M7 and M8 carry a strap of each supply every 3.6 um and
5 um (:doc:`spec`, Power grid). Both levels are within their share of the
2% budget. The figures are static, with ideal supplies, so do not sign off
your supply network against them alone.

SRAM models
-----------

Each bank holds three of the kit's SRAM macros:

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
   * - ``fakeram7_64x256``
     - line data, two 256-bit words an entry
   * - ``fakeram7_64x21``
     - check bits and the poison copies
   * - ``fakeregfile_32x46``
     - the address of each entry

The kit gives these macros an abstract and one typical Liberty view, but no
layout, so their cells in both GDS files are empty, and their timing at SS
and FF is the typical view with twice the on-chip derate (10%). Every path
to or from an SRAM in the Liberty models, the flat timing and sign-off
therefore rests on an estimate, and so does their share of the power and
IR figures. Replace the macros with your memory compiler's views and layout
before you sign off the chip, and time the banks again with them.

For simulation, ``models/`` holds behavioural models of the three macros
and of the ICG cell, and the data SRAM's model has an upset table for the
ECC runs.

Not run or not checked
----------------------

- The build is not signed off. The top's sign-off fails on hold, -0.94 ps
  at FF in both modes at one of 32,806 endpoints, from
  ``u_ingress/g_bus[2].data_q[1]`` into ``u_bank2/wdata[1]``. Its signal
  slew is 0.388 ns at 20 pins at SS against 0.32 ns, each the first load of
  an outer bank's output at the top region's edge.
- Flat timing of both levels misses setup at SS by 37.5 ps at 184
  endpoints into the outer banks, the worst from
  ``u_xlat/g_response[1].entry_q[1]`` into ``u_bank7``'s register file,
  while the top's sign-off on the bank's views meets setup. Flat hold meets
  at SS and FF in both modes (+1.2 ps at FF).
- Neither the top's repair nor its sign-off judges the edge at a bank's
  input pins (review finding T10). The bank's views carry no slew limit at
  its pins, and on the fifth build 575 of the 1,908 outer bank input pins
  were over 0.32 ns, up to 867 ps. Flat timing now checks slew at every
  pin, inside the bank copies too, and puts 681 pins over the limit at SS
  (worst 872.5 ps at an outer bank's input buffer).
- The bank's views give an output edge faster than the bank delivers
  (review finding T11). Flat timing puts 54 of the top's own pins over
  0.32 ns at SS, the first load of an outer bank's output at 670.7 ps,
  where the top's sign-off on the views reads 388.7 ps. Judge the slew
  at the bank's outputs by flat timing.
- ``u_bank0``'s registers are clocked 32.4 ps after the top's mean at FF,
  against 30 ps, and ``u_bank1``'s 29.0 ps. At SS the banks lie from
  -21.7 to +14.8 ps.
- No placement holds the bank's input budgets: inputs arrive up to
  568.4 ps after the bank's mean clock at SS, against 450 ps, and as early
  as -3.9 ps at FF, against 25 ps (:doc:`budgets`).
- The routed ECO of the top, which would add the hold buffer, trim the
  outer banks' clocks and put a repeater at the region's edge for each
  outer bank output, is not part of the build. None of its detailed routes
  has finished (run record "Routed ECO of the top").
- Dynamic IR drop and electromigration were not analysed.
- The abstracts were not checked by a chip-level DRC or LVS run, and the
  Liberty models were not compared with flat timing of the netlist. The
  top's Liberty models leave the 5% derates out of their checks, while the
  bank's views carry them in their input checks.
- The SRAM cells are empty and their timing is estimated, as above.
