Global placement of the top
===========================

``make top-place`` placed the synthesized top (the real RTL, with the
bank's port list in place of ``rtl/tapir_bank.sv``, see the record of the
first synthesis) around the placeholder bank abstract, on 4 threads. Global
placement took 10 minutes 22 seconds and the placement-stage repair
2 minutes 54 seconds. Timing was then reported at the slow corner with
sign-off's functional constraints and placement parasitics
(``report_timing.tcl``).

Scan enable
-----------

The first placement read ``tapir_rob_func.sdc``, which holds ``scan_en`` at
0. The resizer leaves a net under case analysis alone, so the scan enable,
which the scan swap had tied to 12,606 SE pins, stayed one unbuffered net:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   u_ingress/skid_data_q[400]$_DFF_P_/SE  320.00 69475.69 -69155.69 (VIOLATED)

The flow now reads ``flow/tapir_rob/flow.sdc``, the functional constraints
with ``scan_en`` and the scan inputs left free, and the repair builds the
enable tree. The timing reports still use sign-off's functional file.

.. list-table::
   :header-rows: 1

   * - Figure
     - Functional SDC in the flow
     - Flow SDC
   * - Worst max slew
     - 69,476 ps (limit 320)
     - no violation
   * - Setup WNS
     - -309.2 ps
     - -293.8 ps
   * - Setup TNS
     - -36,808 ps
     - -23,385 ps
   * - Failing endpoints
     - 462
     - 371
   * - Hold WNS (ideal clocks)
     - 0.5 ps
     - 1.3 ps

Channels
--------

Global placement left 842 of 58,705 cells outside the top region, pulled
towards the outer banks' pins over the inner banks and into the channels.
Placement blockages over the banks and channels (``channels.tcl``) did not
change that, and the placement came out the same. Detailed placement, with its default reach of 500 sites, then failed on two
repeaters (``DPL-0036``) that the resizer had put over the outer banks. A
reach of 300 um let it finish in principle, but it had not ended after
16 minutes. A hook before detailed placement (``detail_place.tcl``) now moves
each cell outside the top region to the near edge of the region at its own
height, which is where a driver of a bank wire belongs. It moved 1,476 cells,
and detailed placement then took 4 minutes 13 seconds with a largest
displacement of 5.8 um.

Worst paths
-----------

.. list-table:: Failing endpoints at the slow corner, by start and end
   :header-rows: 1

   * - Start, end
     - Endpoints
     - Worst (ps)
     - Total (ps)
     - Worst endpoint
   * - register, bank
     - 264
     - -293.8
     - -18,062
     - ``u_bank1/release_entry[32]``
   * - bank, register
     - 79
     - -131.1
     - -4,144
     - ``u_ingress/alloc_valid[4]``
   * - bank, scan port
     - 12
     - -192.4
     - -877
     - ``scan_out[12]``
   * - bank, bank
     - 16
     - -18.9
     - -303
     - ``u_bank0/scan_in[1]``

The worst paths run from the top's registers to the outer banks' inputs,
which must arrive 450 ps after the clock. ``u_bresp/release_entry`` is one
register for all eight banks, so the placer puts it near the middle of the
top region, and its nets cross the whole inner bank and a channel to reach
``u_bank0`` and ``u_bank1``:

.. code-block:: text

   u_bresp/release_entry[32]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)      62.8
   u_bresp/_367_/Y (INVx4_ASAP7_75t_L)                           126.2
   ... six repeaters ...
   wire37474/Y (BUFx16f_ASAP7_75t_L)                             704.8
   u_bank0/release_entry[32] (tapir_bank)                        759.2
   library setup time                                           -691.0
   slack (VIOLATED)                                             -309.2

Three causes add up. The broadcast registers (``release_entry``,
``chain_*``, ``alloc_*``, ``xrsp_*``, ``bdone_entry``) have one copy for both
sides of the top region. Placement parasitics take every wire at the
average signal-layer resistance (32 ohm/um), where the plan counts on M6 at
12 ohm/um, so a 290 um wire reads about 2.7 times slower than it will be
routed. And the repeaters sit where the route runs over the banks, where
no row can hold them. The bank to register paths are the same wires in the
other direction, with 715 ps left after the placeholder's 426 ps
clock-to-output. The scan paths end at bank pins and ports directly, because
the top's chains are not stitched yet.

The fix that the RTL can take is a copy of each broadcast register for the
west and for the east banks, placed at the edge of the top region that
faces them. The routed timing will show how much of the rest the M6 wires
recover.

Not checked: scan stitching at the top, clock tree, hold with real clocks,
and the fast corner. Every figure rests on the placeholder bank abstract.
