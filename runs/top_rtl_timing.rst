Top placement after the RTL timing changes
==========================================

The top missed setup by 591 ps after global placement and its repair
("Global placement of the top"), led by the banks' offered free entries,
which entered about ten levels of allocation logic unregistered, then by
waiting-line selects with up to 119 loads, and by registers that drove
bank pins on both sides of the die. The RTL now registers each bank's
offers on arrival (the entries of the last two allocations to a bank are
masked before the register), decides each bank's bus schedule a cycle
ahead, copies the line and word selects for every 32-bit slice, and keeps
a copy of each bank-facing register, the core reset included, for each
side. The testbench figures are unchanged (1000, 250 and 6 cycles).

The top was synthesized and placed with the routed bank's views by ``make
top-place`` into a scratch work folder, on the RTL of these changes as it
stood at 22:48; the RTL committed as 6b42f29 about half an hour later has
not been placed again. Clocks are ideal and hold is not repaired at this
stage.

.. code-block:: text

   timing: slow setup worst    -14.4 ps, total      -14.4 ps, 1 failing endpoints
   timing: fast hold  worst    -20.5 ps, total    -2293.0 ps, 272 failing endpoints
   port axi_ -> register   1   -14.4   u_commit/reserved_q[3]$_SDFFE_PN0P_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup slack at SS
     - -591.2 ps
     - -14.4 ps
   * - Failing setup endpoints
     - 705 (28 of them scan paths, stitched later)
     - 1
   * - Cells of the top, synthesized
     - 48,597
     - 50,833
   * - Flops of the top
     - 13,936
     - 14,460

The one remaining path runs from ``axi_wready`` (590 ps budget) into the
commit unit's reservation count. Slew limits are exceeded by up to 31 ps on
a few nets at this stage, before repair with wires from global routing.
