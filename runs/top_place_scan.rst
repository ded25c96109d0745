Top placement with the scan chains
==================================

``make top-place`` placed the top in the 5:1 outline with the routed bank's
views (LEF, slow and fast Liberty of the bank after its clock tree), on 4
threads, from the netlist of the first synthesis record's RTL. The scan
chains are stitched by ``scan_chains.tcl`` right after global placement, so
the placement-stage repair buffers them with the rest.

Scan chains
-----------

The floorplan step swaps 13,924 flops for SDFH scan flops and leaves out the
six plain flops of the reset synchronizers (their first stages have no scan
twin). The stitch finds each flop's clock by following its clock pin up
through the clock gates to a clock port.

.. code-block:: text

   scan_chains: 13830 clk flops, 94 clk_csr flops
   scan_chains: chain 0, u_bank0/scan_out[1] then 865 flops
   scan_chains: chain 15, u_bank7/scan_out[3] then 864 flops
   scan_chains: chain 16, 94 clk_csr flops

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Path
   * - *k* = 0 to 15
     - ``clk``
     - ``scan_in[k]``, bank *k*/2 chain 2(*k* mod 2), ``scan_link[k]``,
       bank *k*/2 chain 2(*k* mod 2) + 1, 864 or 865 top flops,
       ``scan_out[k]``
   * - 16
     - ``clk_csr``
     - ``scan_in[16]``, a port buffer, 94 top flops, a port buffer,
       ``scan_out[16]``

Chains 0 to 7 serve the west banks and take the clk flops of the west half
of the top region, in eight bands by height in the order of their banks'
scan pins, and chains 8 to 15 the east half alike. The loads of the bank's
scan output (the port buffer of ``scan_out[k]``) move to the band's last
flop. The first stitch walked each band in strips of 5 um from the side of
its banks. After the clock tree, 2,838 scan inputs still failed hold by up
to 45 ps, each at a hop between the trees of two clock gates (see "Top
clock tree"). The stitch now walks a band one clock gate's flops at a time,
the gates in the order of their flops' mean x, each in strips as before,
and hold repair after the tree met every endpoint. The RTL's feed-through from ``scan_in[16]`` to ``scan_out[16]`` is
replaced by the clk_csr chain. SDFH has only QN, so every top flop inverts
the chain.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Floorplan, bank placement, grid, pins
     - 2 min
     - die 850.500 x 170.100 um
   * - Global placement and the stitch
     - 10 min
     - 13,658 buffers kept from the timing-driven passes
   * - Placement repair
     - 1 min
     - 3,759 buffers in 1,918 nets, 67,179 instances
   * - Detailed placement
     - 2 min
     - 3,392 cells moved into the top region first, largest move 17.6 um

Timing at the slow corner with placement parasitics, ideal clocks and
sign-off's functional constraints:

.. code-block:: text

   timing: slow setup worst    -75.7 ps, total    -1367.3 ps, 47 failing endpoints
   timing: fast hold  worst    -31.1 ps, total     -740.6 ps, 112 failing endpoints
   port axi_ -> register                    21      -75.7       -686.0  u_bresp/bdone_entry[19]$_DFFE_PP_/D
   port xlat_ -> register                    1      -30.9        -30.9  u_xlat/xrsp_valid[6]$_SDFF_PN0_/D
   register -> register                     25      -73.2       -650.4  u_ingress/g_copy[7].valid_q$_DFF_P_/D

The placement before, on the placeholder abstract and the middle-third
outline, missed by 591 ps at the banks' free-entry outputs. With the bank's
own views and this outline no path from a bank fails any more, and the
worst paths start at the AXI and translation ports. Why the free-entry paths
gained 500 ps was not traced.

Not checked: the shift simulation through the chains, which is a script of
its own, and hold, which is repaired after the clock tree.
