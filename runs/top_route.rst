Top route on the bank with inner-edge pins
==========================================

The top was placed and its tree built on the abstract of the bank with
every pin on M4 along its inner edge, from the RTL of commit 0169fbc
(50,859 cells synthesized), on 6 threads. The bank was still being routed,
so placement and the clock tree read its floorplan's abstract, whose pins
are those of the routed bank, with the Liberty views of the first routed
bank. The routed bank's abstract turned out byte for byte the same, and the
global route and everything after it read the routed bank's own views.

Placement and clock tree
------------------------

.. code-block:: text

   scan_chains: 14355 clk flops, 94 clk_csr flops
   timing: slow setup worst    104.0 ps, total        0.0 ps, 0 failing endpoints
   timing: fast hold  worst    -38.9 ps, total    -2684.7 ps, 288 failing endpoints

With the pins on the inner edge and the top RTL's timing changes, setup at
placement rose from -75.7 ps (the 5:1 outline's first placement, see "Top
placement with the scan chains") to +104.0 ps with ideal clocks. Hold repair
after the tree inserted 6,752 buffers, most of them on the link inputs into
the ingress skid register (-81 ps at the start), and the tree reached the
banks within 15 ps of the top's mean arrival:

.. code-block:: text

   clock_report: clk       14363     663.8     720.5     754.7      90.9     344.8     408.6
   clock_report: u_bank1     501.8     735.3     +14.8
   clock_report: u_bank3     478.1     711.6      -8.9

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - Placement, ideal clocks
     - +104.0 ps
     - +13.9 ps
     - -38.9 ps
   * - Clock tree and repair
     - +34.1 ps
     - -2.6 ps
     - -1.5 ps
   * - Global route and repair
     - +16.6 ps
     - -0.4 ps
     - -1.6 ps

Global route
------------

The first global route overflowed by 1,118 after ten rounds, all of it in
the gcell columns at the inner banks' pin edges, where the region
adjustments had cut M6 twice. With the regions kept off those gcells (see
"M6 capacity over the banks in the global route") the route ended without
overflow after two rounds of repair. The repair after it inserted 567 more
hold buffers and one for setup.

Detailed route
--------------

The detailed route ran on 10 threads, with the bank's rerun on 5 beside
it, and was stopped after 2 hours 35 minutes, since it could not end
within the working session. Its first iteration took about 90 minutes and
the second had covered 60% of the die after an hour:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time
     - Violations at its end
   * - 0
     - about 90 min
     - 51,854
   * - 1 (stopped at 60%)
     - over 60 min
     - 31,433 so far

The bank, with a third as many cells and no bus through it, started at
10,741 and took five iterations. Most of the top's violations are expected
in the top region, where the eight bank buses of 941 wires each meet the
crossbar, but the router writes its markers only at the end, so where they
lie was not seen. The next run needs the route's markers after the first
iteration (``-drc_report_iter_step``) to find the cause before it is run
again, and more threads. The top has no GDS, and the top's sign-off, flat
timing, scan shift on the final netlist and IR drop have not been run.

Top clock tree on the placed bank's views
-----------------------------------------

A later run started the top again from synthesis while the bank was being
routed, on timing views written from the placed bank (ideal clocks). Those
views give the bank's clock pin a tree path of 0 to 366 ps where the routed
bank's give 201 to 295 ps. The tree builder inserted 2,392 delay buffers
for the banks, the balancing step 1,812 more, and the top's register groups
came out at about 6.1 ns of insertion, with clk_csr 5.6 ns early. The run
was stopped after the tree. A top tree needs the routed bank's views, or at
least those of a bank with its own tree.

``make top-route-probe`` runs the detailed router for its first iteration
alone on the global route's database and sums up its markers by type,
layer and area (``scripts/drc_summary.py``). It has not yet run on the top.
