Bank outline from the first synthesis
=====================================

The bank RTL was first synthesized with ``ENTRIES`` = 24 by ``make
bank-synth`` (Yosys with slang, hierarchy kept, LVT cells only, ABC at
1176 ps) and placed by ``make bank-place`` in an outline estimated from
the synthesis. ``ENTRIES`` was then set to 26 from the count below, and the
outline was taken again from a placement at 26 entries. These runs fixed
the outline and found two faults in the flow.

Cell count
----------

``cell_count.tcl`` counts the synthesized netlist. Three more synthesis runs
of the same RTL, with only ``ENTRIES`` changed, give the size against the
parameter.

.. list-table::
   :header-rows: 1

   * - ``ENTRIES``
     - Cells
     - Flops
     - Buffers and inverters
     - Clock gates
     - Cell area (um2)
     - Cells as placed
   * - 24
     - 21,502
     - 4,206
     - 4,915
     - 55
     - 2,913
     - 22,807
   * - 26
     - 23,055
     - 4,467
     - 5,217
     - 59
     - 3,121
     - 24,404
   * - 28
     - 24,665
     - 4,740
     - 5,650
     - 63
     - 3,311
     -
   * - 32
     - 28,241
     - 5,322
     - 6,579
     - 71
     - 3,760
     -

At 26 entries the units have these cells: ``u_match`` 9,418, ``u_xlat``
4,574, ``u_wpath`` 4,175, ``u_rpath`` 2,714, ``u_age`` 2,110, ``u_sched``
59, and 5 at the top of the bank and in the SRAM wrappers. The match array
and the age matrix grow with the entries, the data paths do not. Placement
adds about 1,300 cells (taps, port buffers, the scan enable tree and repair
buffers, less the buffers that the floorplan step removes), so 26 entries
come nearest 24,000 cells as placed.

Derivation
----------

The outline keeps the height of the plan, so that two rows of banks and a
10 um channel fill the 170 um strip, and takes its width from the area. The
core is inset by 1.08 um at the sides and about 2.16 um at the top and
bottom, which makes a 75.87 um core (281 rows) in an 80.184 um die.

The first estimate, at 24 entries, added to the synthesized 2,913 um2 the
scan flops (4,206 flops, each 0.073 um2 larger as SDFH), the taps (about
50 um2), the port buffers (about 70 um2) and 5% for repair, which gave
3,486 um2 of cells. With the three SRAMs (1,720 um2 of LEF area) at 54%
the core is 9,641 um2, or 127.116 um wide. Placed there, the bank used
4,970 um2 (51.5%), and with about 20 um2 for the scan enable tree the
second run took a core 121.824 um wide, where it measured 54.4%.

At 26 entries the bank placed in that core used 5,250 um2 (56.8%), so the
width for 54% is

.. math::

   w = \frac{5{,}250}{0.54 \times 75.87} = 128.14\ \mathrm{um}

which is 2,373 sites (128.142 um). The die is 130.344 x 80.184 um. Both
sides of the die are an odd number of half pitches of M4 and M5
(0.024 um), so a mirrored bank keeps its pins on the top's tracks.

Faults found
------------

The scan enable reached 4,261 SE pins through one unbuffered net. The
functional mode holds ``scan_en`` at 0, and ``repair_design`` leaves a
constant net alone:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   u_xlat/fifo_q[8][1]$_DFFE_PP_/SE      320.00 22119.94 -21799.94 (VIOLATED)

The step before detailed placement now frees ``scan_en`` while the resizer
runs (``resize.tcl``), and the next step reads the constraints again. The
second run put 162 buffers on the net and left no slew or capacitance
violation.

The RTL drives ``scan_out`` from ``scan_in`` until the chains are stitched.
The floorplan step removed Yosys's buffer, so each pair of ports shared one
net, and the stitcher drove the chain's last flop onto the scan input:

.. code-block:: text

   Startpoint: scan_in[0] (input port clocked by clk)
   Endpoint: scan_out[0] (output port clocked by clk)
                             -270.6   slack (VIOLATED)

``scan_stitch_chains`` now gives a scan output that shares its net with
another port a net of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (24)
     - Second run (24)
     - Third run (26)
   * - Core (um)
     - 127.116 x 75.87
     - 121.824 x 75.87
     - 121.824 x 75.87
   * - Utilization
     - 51.5%
     - 54.4%
     - 56.8%
   * - Worst setup slack at SS
     - -270.6 ps (``scan_out[0]``)
     - +72.3 ps
     - +38.8 ps
   * - Worst functional setup slack at SS
     - +89.0 ps
     - +72.3 ps
     - +38.8 ps
   * - Total negative slack at SS
     - -616.6 ps
     - 0
     - 0
   * - Largest slew on ``scan_en``
     - 22.1 ns
     - within 320 ps
     - within 320 ps

Not checked here: hold, which waits for the clock tree (the worst was
-0.4 ps with ideal clocks), and the clock tree, routing and DRC.
