Trial global route of the top
=============================

``make top-groute`` legalized the placed top and routed it globally on M2 to
M7, with the platform's 25% layer adjustment and ten rounds of congestion
repair (``groute_trial.tcl``), around the placeholder bank abstract. The
route took 29 minutes 37 seconds on 4 threads. ``scripts/report_m6_use.tcl``
then counted, for each bank, the M6 route guides across every gcell edge
inside it, added the M6 tracks that the supply rows block, and compared the
worst edge with the 65% budget of the plan and its review (R10).

M6 over the banks
-----------------

.. code-block:: text

   m6_use: bank     tracks    wires    power  worst %  at x um   mean %   budget
   m6_use: u_bank0    1248      115        0      9.2    136.8      2.3   within
   m6_use: u_bank1    1248      108        0      8.7    136.8      2.2   within
   m6_use: u_bank2    1248      662       12     54.0    283.3     47.0   within
   m6_use: u_bank3    1248      703       12     57.3    281.0     48.9   within
   m6_use: u_bank4    1248      697       12     56.8    569.4     53.0   within
   m6_use: u_bank5    1248      720       12     58.7    571.7     53.0   within
   m6_use: u_bank6    1248      105       12      9.4    715.9      2.2   within
   m6_use: u_bank7    1248      103       12      9.2    715.9      2.2   within
   m6_use: 0 of 8 banks over the budget

The outer banks' buses take about 47% to 53% of M6 along the inner banks,
and the worst edge of each inner bank lies at its pin edge, where the inner
bank's own wires join: 54% to 59% there. The supply rows block 12 to 24
tracks of the 1,248. Every bank is within the budget, so no part of a bus
has to move into the row channel.

The first version of the script took the gcell grid's usage figures and read
67% over the outer banks, where no route passes: the router stores its
blocked capacity there as usage. It also counted the one-gcell guides where
a net only changes layer. The version above counts guides across gcell
edges.

.. list-table::
   :header-rows: 1

   * - Bank
     - Gcell usage, worst (%)
     - Guides at gcell centres, worst (%)
     - Guides across gcell edges, worst (%)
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
   M2             1536748        849702           55.29%             4 /  0 / 30638
   M4             1473695        821525           55.75%             7 /  0 / 42098
   M6             1717799       1025563           59.70%             7 /  0 / 190155
   M7             2369776         50124            2.12%             1 /  3 / 45
   Total         10304205       3935905           38.20%            20 / 10 / 262971

The top region itself is clear: one of the 10,038 congested gcells lies in
it. The overflow is east-west routing over the two inner banks (9,430
gcells) and in the row channels beside them (553 gcells). Over a bank the
router takes only three M6 tracks a gcell as free, against 8.9 tracks of
0.064 um in a gcell of 0.57 um, or 6.7 after the 25% adjustment, so the 660
to 720 bus wires overflow it where the tracks would hold them. The cause of
that reduction is not found yet. The supply rows block 12 to 24 tracks a
bank, far less than the router withholds.

Timing
------

With global-route parasitics the worst setup slack at the slow corner is
-323.6 ps and the total -26,464 ps, against -293.8 ps and -23,385 ps with
placement parasitics. The detours around the overflow lengthen the bank
wires. The worst paths are the ones that the global placement record
describes.

Not checked: detailed routing, the fast corner, and any figure with the
bank flow's own abstract. The bus widths rest on the placeholder's pins,
which are as many as the real bank's and stand where the plan puts them.
