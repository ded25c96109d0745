Top clock tree
==============

``make top-cts`` builds the tree with the platform's tree builder
(BUFx12, BUFx8 and BUFx4, the clock wire estimated on M5), then runs
``cts_post.tcl``: it reads the constraints again on the built tree, balances
the clock groups and the banks (``clock_balance.tcl``), delays ``clk_csr``
at its root to match ``clk``, and repairs timing at both corners before
legalizing. Four runs decided the steps.

Placed bank's views
-------------------

The first tree used the views of the placed bank, whose clock was still
ideal. Their ``clk`` pin carries the whole bank's clock load:

.. code-block:: text

   pin("clk") { ... capacitance : 1189.1722;

Eight such pins on one tree put the bank pins at 5,227 ps and the clock
gates at 3,053 ps, and the worst setup slack read -5,722 ps. The routed
bank's views give the pin 9.7 fF and the bank's own insertion delay, 202.7
to 264.4 ps at the slow corner, and every later run uses them.

Clock groups
------------

The builder hangs the 65 clock gates and the 8 banks on one macro tree (73
sinks) and the 1,156 other registers on a register tree, builds each gate's
subtree on its own, and balances the two trees only coarsely. Grouped by
the gate above them, the registers' mean late arrivals at the slow corner
spread from 600 to 755 ps, and hold repair stopped after 14,242 buffers:

.. code-block:: text

   probe: u_ingress/g_bus\[2\].u_gate/u_icg                     256    599.4    602.9    606.9
   probe: u_ingress/g_copy\[5\].u_gate_chain/u_icg               20    755.0    755.4    756.3
   [INFO RSZ-0032] Inserted 14242 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The builder's ``-balance_levels`` option is obsolete in this version and
changed nothing. ``clock_balance.tcl`` now delays every group whose mean
is earlier than the latest group's, with one buffer a round at the gate's
clock pin, or in front of a leaf net's registers, and stops each group
within half a step of the target. It also delays each bank's clock pin until
the pin's arrival plus the bank's insertion delay, taken as the middle of
its view's shortest and longest tree paths, meets the same target.

.. code-block:: text

   clock_balance: 216 groups, target 755.4 ps, bank insertion delay 233.5 ps
   clock_balance: 542 buffers added, group means 738.8 to 770.2 ps
   cts_post: clk_csr mean arrival 530.4 ps before clk's
   cts_post: 22 delay buffers on clk_csr add 561.1 ps, gap now 0.6 ps

Scan hops between trees
-----------------------

With the groups balanced, hold repair still found 10,702 endpoints, added
6,324 buffers and left 2,838 scan inputs failing by up to 45 ps at the fast
corner. Each was a hop of a chain between the trees of two clock gates, for
example ``u_ingress/g_slot[2].data_q[22]`` to
``u_commit/g_queue[6].record_q[536]``, which the chain took because the two
flops stood side by side. The stitch now walks each band one clock gate's
flops at a time.

Result
------

With the chains walked by clock gate, hold repair found 1,835 endpoints
instead of 10,702 and met them all, and the whole step took 19 minutes on
4 threads, 17 of them in ``cts_post.tcl``.

.. code-block:: text

   clock_balance: 214 groups, target 745.8 ps, bank insertion delay 233.5 ps
   clock_balance: 449 buffers added, group means 727.5 to 762.9 ps
   cts_post: 21 delay buffers on clk_csr add 535.6 ps, gap now 15.2 ps
   clock_report: clk       13838     702.5     745.4     781.9      79.3     364.4     418.9
   clock_report: clk_csr      98     727.0     733.7     749.5      22.5     380.5     397.3
   clock_report: sign-off's mean arrival, clk 700.6 ps slow and 412.3 ps fast, clk_csr 693.4 ps slow and 408.0 ps fast

.. list-table:: Bank registers against the top's mean, slow corner
   :header-rows: 1

   * - Bank
     - Clock pin (ps)
     - Registers (ps)
     - Against the top
   * - ``u_bank0``
     - 521.5
     - 755.0
     - +9.6
   * - ``u_bank1``
     - 503.7
     - 737.2
     - -8.2
   * - ``u_bank2``
     - 521.4
     - 754.9
     - +9.5
   * - ``u_bank3``
     - 515.2
     - 748.7
     - +3.3
   * - ``u_bank4``
     - 506.4
     - 739.9
     - -5.5
   * - ``u_bank5``
     - 518.5
     - 752.0
     - +6.6
   * - ``u_bank6``
     - 506.1
     - 739.6
     - -5.8
   * - ``u_bank7``
     - 518.2
     - 751.7
     - +6.4

.. list-table:: Port registers against their clock's mean, slow corner
   :header-rows: 1

   * - Interface
     - Registers
     - Earliest (ps)
     - Latest (ps)
   * - ``link_``
     - 1,130
     - -23.0
     - +20.1
   * - ``xlat_``
     - 592
     - -15.5
     - +20.5
   * - ``axi_``
     - 639
     - -17.5
     - +30.3
   * - ``csr_``
     - 71
     - -6.7
     - +14.2

.. list-table:: Timing with sign-off's functional constraints, placement parasitics
   :header-rows: 1

   * - Figure
     - Before the tree (ideal)
     - After the tree
   * - Setup, slow
     - -75.7 ps, 47 endpoints
     - -1.5 ps, 2 endpoints
   * - Hold, slow
     - +13.9 ps
     - +7.6 ps
   * - Hold, fast
     - -31.1 ps, 112 endpoints
     - +7.2 ps

The tree is deep: 745 ps of insertion at the slow corner, because the
banks' registers sit 233 ps behind their pins, the outer banks' pins lie
up to 300 um from the root, and every group now waits for the latest. The
port budgets count from the mean, so the depth costs the ports nothing,
but the 5% derates act on it. One AXI register lies 30.3 ps after the mean,
within sign-off's 5% of the period (58.8 ps) though not within 30 ps.
4,086 hold buffers and 449 balance buffers stand in the tree's database
among 70,887 cells.

Not checked: the arrivals with routed parasitics, which the final report
gives, and shift-mode hold, which the flow repairs with the scan enable
free but which was not reported separately.
