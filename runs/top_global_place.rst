Global placement of the top
===========================

``make top-place`` placed the synthesized top (48,629 cells, see the record
of the first synthesis) around the placeholder bank abstract, on 4 threads.
Global placement took 14 minutes 46 seconds and the placement-stage repair
3 minutes 44 seconds. Timing was then reported at the slow corner with
sign-off's functional constraints and placement parasitics
(``report_timing.tcl``). The scan enable figures and the first figure on
the channels come from runs on the earlier RTL of that record.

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
change that, and the placement came out the same. Detailed placement, with
its default reach of 500 sites, then failed on two repeaters (``DPL-0036``)
that the resizer had put over the outer banks. With a reach of 300 um it had
not finished after 16 minutes. A hook before detailed placement (``detail_place.tcl``) now moves
each cell outside the top region to the near edge of the region at its own
height, which is where a driver of a bank wire belongs. It moved 1,558 cells,
and detailed placement then took 4 minutes 10 seconds with a largest
displacement of 4.9 um.

Worst paths
-----------

.. code-block:: text

   worst slack max -591.2
   tns max -81549.3
   worst slack min 2.4

.. list-table:: Failing endpoints at the slow corner, by start and end
   :header-rows: 1

   * - Start, end
     - Endpoints
     - Worst (ps)
     - Total (ps)
     - Worst endpoint
   * - bank, register
     - 294
     - -591.2
     - -47,365
     - ``u_ingress/g_copy[2].entry_q[4]``
   * - register, register
     - 372
     - -355.7
     - -32,300
     - ``u_ingress/g_bus[1].data_q[12]``
   * - register, bank
     - 7
     - -138.0
     - -476
     - ``u_bank1/chain_valid``
   * - port, register
     - 4
     - -62.1
     - -102
     - ``u_commit/reserved_q[2]``
   * - bank, scan port
     - 12
     - -193.4
     - -1,004
     - ``scan_out[13]``
   * - bank, bank
     - 16
     - -18.9
     - -303
     - ``u_bank0/scan_in[1]``

The worst paths start at the banks' free-entry outputs. ``free0_entry`` of
``u_bank3`` leaves the bank at 447 ps, crosses 187 ps of unbuffered wire into
the top region, and then passes about ten levels of the allocation logic
before it reaches the entry registers of the ingress, 1,695 ps after the
edge:

.. code-block:: text

   u_bank3/free0_entry[4] (tapir_bank)                           447.3
   u_ingress/_13769_/A (XOR2x1_ASAP7_75t_SL)                     634.7
   ... nine gates and five repeaters ...
   u_ingress/g_copy[2].entry_q[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1694.7
   slack (VIOLATED)                                             -591.2

The bank's budget gives its outputs 750 ps outside the bank, and this logic
alone takes more than 1,000 ps. The free entries must be registered on
arrival in the top before the allocation uses them, as the other bank
outputs are.

The register to register paths run inside the ingress. The waiting-line
state (``slot_started_q``) drives the select of each bank bus's 256-bit
multiplexer through four repeated wires, and the select fans out to 119
loads before the bus registers, which the placer spreads towards their
banks across the 284 um of the top region. A register stage for the select,
or bus registers kept beside the waiting lines, would take this off the
cycle.

The register to bank paths are what remains of the earlier broadcast
misses: ``u_ingress/broadcast_valid`` still has one copy for both sides and
reaches ``u_bank1/chain_valid`` at 588 ps against the bank's 450 ps. On the
earlier RTL, 264 such endpoints failed by up to 293.8 ps from the single
``u_bresp/release_entry`` register. Placement parasitics also take every
wire at the average signal-layer resistance (32 ohm/um), where the bank
wires will run on M6 at 12 ohm/um, so a bank wire reads about 2.7 times
slower here than on M6.

The scan paths end at bank pins and ports directly, because the top's chains
are not stitched yet.

Not checked: scan stitching at the top, clock tree, hold with real clocks,
and the fast corner. Every figure rests on the placeholder bank abstract.
