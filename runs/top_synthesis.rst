First synthesis of the top
==========================

The top was synthesized with ``make top-ci`` (Yosys with slang, ABC at
1176 ps, LVT and SLVT, the eight banks as black boxes) and counted after
``make top-synth`` with ``cell_count.tcl``. Synthesis took 2 minutes on one
thread, within the 5 minutes that CI allows for this step. The RTL had
``ENTRIES`` at 26.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_commit``
     - 20,515
   * - ``u_ingress``
     - 19,018
   * - ``u_xlat``
     - 3,913
   * - ``u_csr``
     - 3,025
   * - ``u_bresp``
     - 2,128
   * - reset synchronizers and top glue
     - 30
   * - total
     - 48,629

Of these, 13,928 are flops, 65 are clock gates and 12,003 are buffers and
inverters, most of them ABC's fanout buffers, which the floorplan step
removes again. SLVT cells are 17.8% of the total. The area is 7,183 um2.

The first estimate was about 24,000 cells, with 4,600 flops for the AW and W
queue. The queue came out at 4,544 flops, but the ingress holds another
5,200: the four waiting lines (2,080), the eight bank bus registers (2,048)
and the input and head registers (1,126), with their multiplexers.
``u_commit`` and ``u_ingress`` hold 81% of the cells. The count is under the
ceiling of 48,000 logic cells that sign-off allows for the top (1.5 times
its 32,000) once the buffers are set aside.

Two problems stopped the first attempts:

- slang parses every module of the design's file list, and the bank's SRAM
  wrappers name ``fakeram7_64x256``, ``fakeram7_64x21`` and
  ``fakeregfile_32x46``, which it did not know (``unknown module``). Their
  Liberty is now read with the standard cells, so the names resolve while the
  banks stay black boxes.
- ``tapir_bank`` declared ``ENTRIES`` as a module parameter. A black box
  keeps it, so the netlist instantiated ``tapir_bank #(.ENTRIES(24))``, and
  OpenROAD's Verilog reader stopped on it (``STA-0171 ... syntax error``).
  The bank now takes ``ENTRIES`` from ``tapir_pkg``, but slang still copies
  the local value onto each black-box instance, so a canonicalize hook
  (``canonicalize.tcl``) removes it before the netlist is written.

An earlier RTL (``ENTRIES`` at 24, one ``release_entry`` register for all
banks) gave 44,765 cells and 12,618 flops.
