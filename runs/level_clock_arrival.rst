Clock arrival across levels and the routed ECO
==============================================

The second routed top (``runs/top_second_route.rst``) left four timing
misses: the outer banks' registers were clocked 37 to 57 ps after the top's
mean, flat timing missed hold inside the outer banks by 3 ps at FF and setup
by 8.9 ps on input paths, the top missed hold by 6.2 ps, and 75 pins were
over the slew limit. The bank missed the slew limit at 15 pins. Each was
traced on that routed database and its flat timing run, and both levels
were then built again with the fixes below.

Bank insertion delay
--------------------

The top's tree reaches each bank's clock pin early by the bank's insertion
delay. It took that delay as the middle of the view's shortest and longest
clock tree path, 208.3 ps at SS. The shortest path ends at an SRAM clock
pin, and the registers' mean lies near the longest. Measured on the routed
bank, the mean late arrival at its 4,467 registers was 254.5 ps, so every
bank was balanced 46 ps late:

.. code-block:: text

   ARRIVAL top flop clk 14387 637.04 665.36 702.86
   ARRIVAL u_bank0 flop clk 4467 688.54 713.00 751.44
   CLOCKPIN u_bank0 436.94 493.39

The bank's views step (``flow/tapir_bank/abstract.tcl``) now writes the
mean insertion delay to its registers at each corner, late and as the
middle of early and late, with the clock pin driven by a drive-4 buffer as
in the top. The top's tree balances against the late figure, and the ECO
below against the middle one at both corners.

Clock entry buffer in the bank
------------------------------

Flat timing missed hold at 17 endpoints inside the outer banks, by up to
3.1 ps at FF, on paths that met by 9.7 ps in the bank's own sign-off run.
On the worst path the launch and capture clocks part at the bank's clock
pin, whose net drove two roots of the bank's tree. The top's wire across
the inner bank, about 140 um, therefore lay after the branch point, and
only 25.4 ps of the 36.1 ps between the pin's early and late arrival came
back as clock reconvergence pessimism. The pin's slower edge added the
rest. A ``BUFx12`` now stands 3 um inside the pin (``clk_entry`` in
``flow/tapir_bank/cts_post.tcl``), so the branch point lies inside the bank
and the top's wire is common to every branch. The bank's mean insertion
rose from 254.5 to 277.5 ps at SS.

On the top's side, the first delay buffer in front of a bank's pin, the one
that drives that wire, is now a ``BUFx12`` in place of a ``BUFx4``.

Bank slew
---------

The bank's design repair now keeps a 20% slew and 10% load margin, as the
top's does. The scan-out port buffer on its 50 fF load and the scan-enable
pins of ``u_age`` had reached 0.343 ns.

Bank results
------------

Both runs are full sign-off runs of the bank, ``signoff run
signoff/tapir_bank.toml -j 4``. In the second, ``electrical`` failed only on
its stale pending row, and passed alone (``--only electrical``) once the row
was removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second routed top
     - This build
   * - setup at SS
     - +18.4 ps
     - +16.4 ps
   * - hold at FF
     - +9.7 ps
     - +11.3 ps
   * - signal slew, worst
     - 0.343 ns at 15 pins
     - 0.294 ns, 0 pins over
   * - clock slew at TT
     - 25.6 ps
     - 27.3 ps
   * - port skew at SS
     - 33.4 ps
     - 24.2 ps
   * - SLVT cells swapped by the bank's ECO
     - 105
     - 245
   * - mean insertion to the registers, late, SS
     - 254.5 ps
     - 277.5 ps
   * - IR drop, VDD
     - 37.1%
     - 37.1%
   * - power
     - 22.54 mW
     - 22.53 mW

Top clock tree
--------------

The top's tree now balances each bank at its pin's late arrival plus the
bank's late mean insertion of 277.5 ps. The first build with it put the
left banks' pins 48 to 158 ps early once the tree was legalized. The tree
builder had hung ``u_bank1``'s clock pin, 142 um from its leaf buffer, on a
far-sink buffer placed at the pin, over the channel, and the balance had
counted that buffer's wire before legalization put it back into the top
region. Bank pins now stay out of the far-sink split, and the top was
built again from its clock tree:

.. code-block:: text

   clock_report: bank        pin ps   regs ps    vs top
   clock_report: u_bank0     466.0     743.5      +9.9
   clock_report: u_bank1     442.0     719.4     -14.1
   clock_report: u_bank6     454.1     731.5      -2.0

Routed ECO
----------

The ECO stage (``make top-eco``) works on the routed top with its
extracted wires at both corners, every unchanged cell locked:

- It takes out or adds delay buffers in front of each bank's clock pin,
  the count that leaves the smaller offset of the bank's registers from the
  top's mean over both corners (middle of early and late arrival, as flat
  timing takes it).
- It repairs slew with a 10% margin, then upsizes the inverters and
  buffers that drive the long wires over the inner banks, which the repair
  leaves as they are.
- It repairs hold with a 5 ps margin.
- It clears the wires of the changed nets and of the cells next to the
  changed cells, and routes them again (``flow/tapir_rob/eco_route.tcl``).

The first ECO route stopped in its third pass with DRT-1231, a
scan-enable pin with no access point on a flop beside a changed cell. The
router names the pin only in its log, so the retry that was meant to clear
that net never ran. The route step is now a script of its own that clears
the nets of every cell within 3 um of a changed cell, in its row and the
rows above and below (2,513 more nets), and reads the pin from the log if
the router stops again.

The ECO on this top took out one delay buffer in front of ``u_bank0``,
added one in front of ``u_bank6``, added 94 buffers and resized 8 cells in
the slew repair, took 131 size steps on the drivers of long wires and added
16 hold buffers: 250 changed cells. Before the route its estimate on the
extracted wires was setup +6.1 ps and hold +5.2 ps (from -1.9 ps) over
both modes and corners:

.. code-block:: text

   top eco: u_bank0 registers -0.9 ps slow and +30.0 ps fast from the top, 5 delay buffers, change -1, leaves 26.1 ps
   top eco: u_bank6 registers -23.1 ps slow and +6.1 ps fast from the top, 4 delay buffers, change +1, leaves 20.6 ps

Its route did not converge. The router stopped again at the same
scan-enable pin, cleared its net and started again, and then stayed at
1,188 violations from its seventh pass to its 64th, each of those passes
taking under a second. The markers lie mostly on M1 and M2 (metal spacing,
end-of-line keep-out, shorts) beside cell pins, often against the VDD and
VSS rails, and 256 on V6. The stage was stopped before its final report,
and nothing signed off comes from it. Every figure of the top below is of
the routed top before the ECO, and ``make top`` now ends at ``top-final``.
The ECO stays in the repository as ``make top-eco`` for the next attempt,
which must find why the router leaves these markers alone.

.. code-block:: text

   drc_summary: 1188 markers in build/tapir_rob/reports/asap7/tapir_rob/eco/6_eco_drc.rpt
          581  Metal Spacing
          291  Lef58CutSpacingTable
          125  Short
          124  Lef58EolKeepOut

Top results
-----------

The top signed off is the routed top before the ECO: ``signoff run
signoff/tapir_rob.toml -j 12`` (SIGNOFF FAIL, 25 passed, ``levels`` and
``record`` failed, ``ir``, ``slack`` and ``electrical`` open), then
``make flat-timing`` and ``make check-targets``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second routed top
     - This build
   * - setup at SS, top alone
     - +9.9 ps
     - +5.6 ps
   * - hold, top alone
     - -6.2 ps at SS on 6, -1.2 ps at FF on 1
     - +9.0 ps at SS, +0.4 ps at FF; -0.16 ps at FF in shift mode on 1
   * - signal slew at SS
     - 0.357 ns at 75 pins
     - 0.376 ns at 54 pins
   * - clock slew at TT
     - 56.5 ps
     - 45.7 ps
   * - flat setup at SS
     - -8.9 ps on 4
     - +1.2 ps
   * - flat hold at FF
     - -3.1 ps on 17, inside the outer banks
     - -4.6 ps on 13, from ``u_ingress`` into ``u_bank2``
   * - bank registers from the top's mean, SS
     - +1.0 to +47.6 ps
     - -4.2 to +20.2 ps
   * - bank registers from the top's mean, FF
     - +17.2 to +57.2 ps
     - +4.4 to +42.6 ps
   * - IR drop, VDD
     - 8.0%
     - 8.0%

Flat hold inside the banks now meets: the entry buffer took those misses
away. The outer banks are still late at FF. In flat timing their
insertion is 280 to 286 ps at SS, against 256 ps for the inner banks and
258.9 ps in the bank's own measurement, because the edge at an outer
bank's pin comes over 140 um of wire across the inner bank:

.. code-block:: text

   u_bank0: clk port 427.8, registers mean 708.0, insertion in the bank 280.2, offset from the top +20.2
   u_bank2: clk port 429.9, registers mean 685.8, insertion in the bank 256.0, offset from the top -2.0

The next attempt measures the bank's insertion at the edge that each
placement gives its clock pin, and finds why the ECO's router leaves its
last markers alone.

Not run or not checked
----------------------

- The ECO's result was not signed off or extracted, since its route did
  not finish clean.
- The top's figures in ``runs/signoff.csv`` come from a recording run of
  the checks that measure them (``--only ... --record``), not from the full
  run.
- The power grid of both levels is unchanged, and ``ir`` was not worked on.
