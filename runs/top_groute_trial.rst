Trial global route of the top
=============================

``make top-groute`` legalized the placed top and routed it globally on M2 to
M7, with the platform's 25% layer adjustment and ten rounds of congestion
repair (``groute_trial.tcl``), around the placeholder bank abstract. The
route took 32 minutes 23 seconds on 4 threads, and the whole target from
synthesis 64 minutes. ``scripts/report_m6_use.tcl`` then counted, for each
bank, the M6 route guides across every gcell edge inside it, added the M6
tracks that the supply rows block, and compared the worst edge with the 65%
budget that the specification sets after design review R10.

M6 over the banks
-----------------

.. code-block:: text

   m6_use: bank     tracks    wires    power  worst %  at x um   mean %   budget
   m6_use: u_bank0    1248      102        0      8.2    136.2      2.2   within
   m6_use: u_bank1    1248      103        0      8.3    136.2      2.2   within
   m6_use: u_bank2    1248      694       12     56.6    281.0     48.8   within
   m6_use: u_bank3    1248      712       12     58.0    283.3     48.9   within
   m6_use: u_bank4    1248      718       12     58.5    570.6     53.7   within
   m6_use: u_bank5    1248      730       12     59.5    569.4     53.7   within
   m6_use: u_bank6    1248      105       12      9.4    715.9      2.2   within
   m6_use: u_bank7    1248      101       12      9.1    715.9      2.2   within
   m6_use: 0 of 8 banks over the budget

The outer banks' buses take about 49% to 54% of M6 along the inner banks,
and the worst edge of each inner bank lies at its pin edge, where the inner
bank's own wires join: 57% to 60% there. The supply rows block 12 to 24
tracks of the 1,248. Every bank is within the budget, so no part of a bus
has to move into the row channel.

The first version of the script, run on the earlier RTL, took the gcell
grid's usage figures and read 67% over the outer banks, where no route
passes: the grid counts the capacity that the router withholds there as
used. It also counted the one-gcell guides where a net only changes layer.
The version above counts guides across gcell edges.

.. list-table:: Earlier RTL, worst edge or column
   :header-rows: 1

   * - Bank
     - Gcell usage (%)
     - Guides at gcell centres (%)
     - Guides across gcell edges (%)
   * - ``u_bank0``
     - 75.1
     - 13.1
     - 9.2
   * - ``u_bank2``
     - 120.3
     - 67.5
     - 54.0
   * - ``u_bank5``
     - 125.2
     - 77.9
     - 58.7

Congestion
----------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1528963        966888           63.24%             5 /  0 / 50468
   M4             1473695        952731           64.65%             6 /  0 / 52152
   M5             1345839        588022           43.69%             0 /  2 / 20
   M6             1717799       1132012           65.90%             9 /  0 / 200005
   M7             2369776        131836            5.56%             0 /  3 / 29
   Total         10296420       4908132           47.67%            21 / 10 / 302695

The top region itself is clear: 4 of the 10,040 congested gcells lie in it.
The overflow is east-west routing over the two inner banks (9,406 gcells)
and in the row channels beside them (593 gcells). Over a bank the router
takes only three M6 tracks a gcell as free, against 8.9 tracks of 0.064 um
in a gcell of 0.57 um, or 6.7 after the 25% adjustment, so the 690 to 730
bus wires overflow it where the tracks would hold them. The overflow that
the report gives on M2 and M4 lies over the banks too, where those layers
are the bank's own. The cause of the reduction on M6 is not found yet. The
supply rows block 12 to 24 tracks a bank, far less than the router
withholds.

Timing
------

With global-route parasitics the worst setup slack at the slow corner is
-670.7 ps and the total -297,661 ps, against -591.2 ps and -81,549 ps with
placement parasitics. The detours around the overflow lengthen the bank
wires. The worst paths are the ones that the global placement record
describes.

Not checked: detailed routing, the fast corner, and any figure with the
bank flow's own abstract. The bus widths rest on the placeholder's pins,
which are as many as the real bank's and stand where the specification puts them.
