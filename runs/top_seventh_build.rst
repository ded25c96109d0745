Seventh build of the top
========================

The top was built again from its clock tree on the fifth build's placement
and on the fifth build's bank, with the flow scripts of commit 59ce575.
Four changes went in, each found on the sixth build's routed wires or its
flat run (``runs/top_sixth_build.rst``).

Cause
-----

The flat run of the sixth build left 156 pins over the 0.32 ns slew limit
at SS, 129 of them the input buffers of the outer banks. Their routed
wires, read from the routed database, showed two reasons:

.. list-table::
   :header-rows: 1

   * - Net into the bank pin
     - Driver
     - Driver from the region's edge
     - Routed wire in the top
     - Wire in the bank to its input buffer
     - Edge at the buffer, flat run
   * - ``net28780`` into ``u_bank0/chain_hash[0]``
     - ``BUFx4``
     - 4 um
     - 145 um of M4, 27 um of M3
     - 40 um
     - 485.6 ps
   * - ``net31241`` into ``u_bank0/bdone_valid``
     - ``BUFx4``
     - 5 um
     - 101 um of M4, 22 um of M6
     - 93 um
     - 544.2 ps
   * - ``pred_entry[5]`` into ``u_bank1/pred_entry[0]``
     - ``INVx11``
     - 14 um
     - 143 um of M2
     - 75 um
     - 593.3 ps
   * - ``chain_hash[88]`` into ``u_bank7/chain_hash[4]``
     - ``INVx4``
     - 5 um
     - 129 um of M2
     - 75 um
     - 593.0 ps

- The edge repeater rule measured the driver's distance from the edge
  point, so a driver a few um inside the edge kept the whole run to the
  outer bank's pin, and behind the pin the bank's own wire to its input
  buffer, up to 93 um more.
- The global route kept M2 and M3 out of the channels with layer
  adjustments, which bind only the global router, and which stop 0.6 um
  short of each bank's edge. The detailed router left the M6 guide of
  ``pred_entry[5]`` and ran it on M2 at y 89.2 um, 0.7 um under the north
  inner bank's edge, in that strip (review finding U12).

Seven of the top's eight slew misses in sign-off were first loads of an
outer bank output 36 to 41 um from the pin's height, inside the output
rule's 40 um, and the eighth the input of an edge repeater at the end of a
170 um run, which the long-net step did not count.

Fix
---

- ``edge_repeaters.tcl``: every outer bank input gets a repeater at the
  edge unless its driver is a buffer or inverter of drive 6 or more within
  40 um of the edge point; outer bank outputs get one where a load stands
  more than 20 um from the point (was 40 um); four columns, 1 to 4 um in.
- ``global_route.tcl``: routing blockages on M2 and M3 over every row
  channel, from bank edge to bank edge and 1 um short of its ends, and over
  the two channels beside the outer banks, so that the detailed router
  keeps out of them too.
- ``size_long_nets.tcl``: the wires that feed an edge repeater from more
  than 40 um count as long nets.
- ``cts_post.tcl``: the flow's design repair runs after the repeaters and
  before the hold repair (review finding U5).

Tree and global route
---------------------

The first global route of this build stopped after 49 minutes, at the start
of the long-net step, on a Tcl error of the new code (a variable set at the
file's level and read in a procedure; the flow sources the step inside a
procedure). The step was tried alone on the sixth build's global route,
where it passed, and the stage ran again.

::

   edge_repeaters: 1890 for outer bank inputs, 300 for inner bank inputs, 513 for outer bank outputs
   [INFO RSZ-0034] Found 82 slew violations.
   [INFO RSZ-0038] Inserted 141 buffers in 81 nets.

The last legalization of the tree stage moved no cell more than 4.8 um.
The global route ended without overflow, with 2,636,361 um of wire
(2,601,453 um on the sixth build). Its hold repair stopped short of its
15 ps margin, at -1.7 ps on ``u_commit/g_queue[5].record_q[548]``
(``RSZ-0064``, finding U13). The long-net step reports::

   size_long_nets: before: bank pins, worst 0.425 ns on edge_line38707, 263 nets over the target, 25 over 0.32 ns
   size_long_nets: after: top cell pins, worst 0.211 ns on net28439, 17 nets over the target, 0 over 0.32 ns
   size_long_nets: after: bank pins, worst 0.423 ns on edge_line40915, 174 nets over the target, 23 over 0.32 ns

against 0.617 ns and 48 nets over 0.32 ns at a bank pin, and 0.322 ns at a
top cell pin, on the sixth build. Timing on the global route's parasitics
with sign-off's functional constraints: setup +4.8 ps at SS, hold -1.5 ps
at FF on 2 endpoints. M6 over the inner banks rose over the plan's 75%::

   m6_use: u_bank2    1252      823      120     75.3    149.9     75.1     over
   m6_use: u_bank4    1252      829      120     75.8    588.8     75.5     over

The route went on to the detailed router, because it had no overflow and
its timing was within 2 ps; the M6 figure is finding U2, open.

Route and sign-off
------------------

The detailed route took 2 h 30 min on 12 threads, against 1 h 35 min on the
sixth build, and did not end clean: 44,422, 8,556, 6,439, 476, 78 and 38
violations after its first passes, then 59 passes on stubborn tiles that
ended on 11, all metal spacing on M5 between a top net and the M5
obstruction of a south inner bank, at that bank's north edge
(y 80.184 um), for example::

   violation type: Metal Spacing
   	srcs: inst:u_bank2 net:chain_release_bank\[1\]
   	bbox = (160.2240, 80.1840) - (160.2480, 80.2450) on Layer M5

These are new: the sixth build ended with 0. They stand where the new M2
and M3 blockage of the row channel meets the bank, so the blockage is the
likely cause, but the shapes were not traced (finding U14). There was no
antenna violation. The flow's extraction gave setup +10.5 ps at SS and
hold -2.6 ps at FF on 8 endpoints.

``signoff run signoff/tapir_rob.toml -j 10 --record``::

   fail slew/func/SS: 6 pins over; worst place32112/A 0.3466 ns (at most 0.32), place35454/A 0.3433 ns (at most 0.32)
   fail hold/func/FF: -0.002649 ns (at least 0), u_commit/g_queue[5].record_q[31]$_DFF_P_/QN to u_commit/g_queue[5].record_q[548]$_DFF_P_/SI; 8 of 32806 endpoints miss, by 0.007914 ns in all
   FAIL  routing      5 of 6 items passed, 2316 s
           fail rules/Metal_Spacing/M5: 11 in .../routing/violations.txt

Setup is met at every corner. Each of the six slew pins is the only load
of an outer bank output, a ``BUFx3`` or ``BUFx5`` that stands 4 um inside
the region's edge at the pin's own height, so the 20 um output rule rightly
put no repeater there: the wire is the 144 um across the inner bank, on M4
rather than M6 (``xreq_line[295]`` from ``u_bank7``: 156 um of M4), and the
edge comes from the bank's own output driver (finding U15). The hold miss
is the scan path whose global-route repair had already stopped short
(finding U13).

Sign-off's ``drc`` on the merged GDS passes (``PASS drc 3 of 3``), so the
11 markers lie against the bank's abstract M5 obstruction rather than
against its drawn M5; sign-off's ``routing`` judges the router's markers
and fails on them.

Flat run and own checks
-----------------------

``make flat-timing`` on both levels' sign-off extraction::

   RESULT setup -5.79 -11.79 4
   flat_timing: slew: worst 543.3 ps at u_bank0/input107/A (limit 320.0 ps), 101 pins over
   flat_timing:   slew: 20 pins over in top, worst edge_repeater39026/A 528.5, edge_repeater40513/A 438.0, edge_repeater41033/A 437.0

at SS in the functional mode, and hold -2.65 ps on 8 endpoints at FF in
both modes, the top's own scan path miss. The four setup misses are
``u_bank6``'s register file inputs ``wdata_in[38]``, ``[22]``, ``[35]`` and
``[2]``. The top pins over the limit in the flat run and not in the top's
sign-off are the inputs of edge repeaters on outer bank outputs: the bank's
real output driver, with its wire inside the bank, gives a slower edge than
its timing view (finding U15).

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth build (94ee28b)
     - Seventh build (59ce575)
   * - top sign-off
     - OPEN, 27 passed
     - FAIL, 26 passed (``routing``)
   * - top setup at SS, hold at FF
     - -5.6 ps at 1 endpoint, -1.3 ps at 6
     - +7.1 ps, -2.6 ps at 8
   * - top signal slew at SS
     - 0.360 ns at 8 pins
     - 0.347 ns at 6 pins
   * - router markers after the detailed route
     - 0
     - 11
   * - flat setup at SS, hold at FF
     - -41.2 ps at 32 endpoints, -1.3 ps at 5
     - -5.8 ps at 4 endpoints, -2.6 ps at 8
   * - flat slew over 0.32 ns, SS and FF
     - 156 and 88 pins, worst 699.8 ps
     - 101 and 81 pins, worst 543.3 ps
   * - bank clock arrival from the top's mean, both corners
     - -18.8 to +21.6 ps
     - -11.5 to +28.8 ps (``make check-targets`` passes)
   * - latest bank input at SS
     - 566.6 ps
     - 525.6 ps
   * - top IR drop, VDD and VSS
     - 1.03% and 0.87%
     - 0.93% and 0.87%
   * - M6 over an inner bank, worst cut
     - 74.7%
     - 75.8%

``make check-targets``, ``make scan-shift``, ``make xcheck-netlist``,
``make landing-ir`` (1.22% at most) and ``make views`` (33 views) passed on
the seventh build. ``make flat-timing`` and ``make bank-budgets`` failed
with the figures above. A CI dry run of ``.ci/run`` on a clean clone of
59ce575, with this build's ``signoff/pending``, gave 9 passed, 0 failed.

Not run or not checked
----------------------

- The routed ECO (``make top-eco``) was not run, so the hold, slew and
  routing misses above stand as routed.
- The 11 router markers were not traced to their shapes.
- ``make bank-placements`` was started and not waited for, so
  ``doc/bank_placements.rst`` still gives the sixth build's margins.
- The bank was not rebuilt. Its sign-off (SIGNOFF PASS) is that of the
  fifth build.
