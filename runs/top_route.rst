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

The detailed route started on 10 threads, with the bank's rerun on 5 beside
it. Its first iteration went slowly: after 50 minutes it had covered 60% of
the die with 32,261 violations pending, most of them in the top region,
where the eight bank buses meet the crossbar. It had not finished when
this record was written, so the top has no GDS, and the top's sign-off,
flat timing, scan shift on the final netlist and IR drop have not been run.
