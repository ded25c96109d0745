Bank placement at 54% utilization
=================================

The bank with ``ENTRIES`` = 26 was placed in the 130.344 x 80.184 um
outline of "Bank outline from the first synthesis" by ``make bank-ci`` and
``make bank-place``, checked with ``make check-floorplan`` and ``signoff run
--early``, and its views were written with ``make bank-abstract``. The
clock is ideal, hold is not repaired before the clock tree, and the SRAMs
have typical views only, so every figure on an SRAM path is an estimate.
The picture is ``doc/figures/tapir_bank_place.png``.

Results
-------

The first run in this outline kept the placer's routability passes. The
placer's congestion estimate stayed at 16.4% overflowed tiles through every
pass, and every pass went back to its snapshot:

.. code-block:: text

   [INFO GPL-0041] Total routing overflow: 234.1481
   [INFO GPL-0042] Number of overflowed tiles: 5237 (16.41%)
   [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.

The estimate is dominated by the ideal clock and the scan enable, which is
buffered only after global placement, each with thousands of pins. A trial
global route of the placed bank found no overflow, so the final run leaves
the routability passes out (``GPL_ROUTABILITY_DRIVEN`` = 0).

.. list-table::
   :header-rows: 1

   * - Figure
     - Routability passes
     - Final
   * - Cells placed (taps included)
     - 24,392
     - 24,404
   * - Utilization (cells, taps and SRAMs over the core)
     - 54.1%
     - 54.1%
   * - Worst setup slack at SS
     - +36.3 ps
     - +51.6 ps
   * - Total negative slack at SS
     - 0
     - 0
   * - Worst hold slack at FF, ideal clock
     - +1.6 ps
     - -0.4 ps
   * - Trial global route overflow
     - 0
     - 0
   * - Use of M2, M3, M4, M5
     - 45%, 35%, 37%, 3%
     - 45%, 35%, 37%, 3%
   * - Global placement
     - 210 s
     - 147 s
   * - ``make bank-ci`` from a clean build
     - 764 s
     - 700 s

Both runs shared the machine with other jobs. The final run took 102 s in
Yosys, 21 s to load the netlist, 108 s in the floorplan steps, 32 s in the
two I/O placement steps (which the placed pins leave empty), 147 s in
global placement, 105 s in repair and 108 s in detailed placement.
``make bank-ci`` stops after global placement and its gate, and ``make
bank-place`` goes on through detailed placement.

No cell is SLVT, because setup met without the repair steps swapping a
Vt. All 59 clock gates are still ``ICGx2_ASAP7_75t_L``, and no cell breaks
a slew, capacitance or fanout limit. The scan enable port drives 17 loads,
the roots of its buffer tree. The four chains hold 1,117, 1,117, 1,117 and
1,116 flops.

Worst paths
-----------

Every class of path meets, so no path goes back to the RTL as a failure.
The closest paths start at inputs:

.. code-block:: text

   Startpoint: xrsp_entry[2] (input port clocked by clk)
   Endpoint: u_match/dropped[12]$_SDFFE_PP0P_
     450.0  450.0 ^ input external delay
      53.3  504.7 ^ input474/Y (BUFx2_ASAP7_75t_L)
      60.3  586.5 ^ place3109/Y (BUFx2_ASAP7_75t_L)
      69.1  655.8 ^ u_match/_09730_/Y (AND4x1_ASAP7_75t_L)
      ...
      31.2 1060.7 ^ u_match/_16077_/Y (OA211x2_ASAP7_75t_L)
                 51.6   slack (MET)

.. list-table::
   :header-rows: 1

   * - Class
     - Worst endpoint
     - Slack
     - Cause
   * - input to register
     - ``u_match/dropped[12]`` from ``xrsp_entry[2]``
     - +51.6 ps
     - 10 levels of response decode after the port, 135 ps of wire and
       buffers from the east pins to the match array
   * - input to SRAM
     - ``u_sram_addr/u_regfile/wdata_in[21]`` from ``xrsp_entry[1]``
     - +58.0 ps
     - the register file's write selection after the port
   * - register to output
     - ``xreq_replay``
     - +93.0 ps
     - inverter after the QN of the output register
   * - register to register
     - ``u_match/free1_valid``
     - +214.3 ps
     - free-entry search over the valid bits
   * - clock gate enable
     - ``u_match/g_entry[4].u_alloc_gate``
     - +152.0 ps
     - allocation decode
   * - SRAM to register
     - ``u_rpath/even_syndrome_q[8]``
     - +532.4 ps
     - syndrome tree

The bank's port budget takes inputs straight to registers, but 184 of the
476 inputs pass logic first and arrive after 600 ps. All of them meet with
the ideal clock. The response and allocation decode in ``u_match``,
``u_xlat`` and the register file's write selection hold the least margin.

Floorplan check
---------------

``make check-floorplan`` passes on the globally placed database (53.4%) and
on the detailed one (54.1%). On a scratch copy with the data SRAM turned to
R0 it fails, as it must:

.. code-block:: text

   check_floorplan: macro orientation and position FAIL
   check_floorplan:   u_sram_data/u_ram (fakeram7_64x256) is R0, planned MY
   check_floorplan: FAIL, 1 checks missed

The CI gate of ``make bank-ci`` passes on both databases. With a scratch SDC
that names a missing port and sets no output delays it fails on both counts:

.. code-block:: text

   ci: constraints build/flow_bank/bad_func.sdc match their objects FAIL
   ci:   [WARNING STA-0366] port 'no_such_port' not found.
   ci: every endpoint is constrained FAIL
   ci:   Warning: There are 463 output ports missing set_output_delay.

Sign-off's early run passes the taps, the exceptions and every constrained
item, and fails ``sdc`` only because the bank's limits give no
``[[timing.port]]`` for the port delays, drivers and loads that the SDC
sets. With such an entry in a scratch configuration (inputs 0.025 to
0.45 ns, outputs 0 to 0.75 ns, ``BUFx4_ASAP7_75t_L``, 10 fF) it reads
SIGNOFF PARTIAL.

Views
-----

``make bank-abstract`` wrote ``tapir_bank.lef``, ``tapir_bank_fast.lib`` and
``tapir_bank_slow.lib`` in a session per corner, and copied them into
``build/tapir_bank/views``, where the top's flow reads them. The clock-to-output of
``cw_valid`` into 1.44 fF is 68 ps in the fast view and 136 ps in the slow
one. The views come from an ideal clock, so they carry no insertion delay.

Not checked
-----------

The clock tree, hold repair, routing, DRC, the power grid's drop and every
sign-off check beyond the early run have not been run. The south-west corner
round the register file holds few cells, because the control units gather
north of it; if routing takes the input margin, moving the register file
nearer the pins is the first change to try.
