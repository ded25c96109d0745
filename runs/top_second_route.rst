Second routed top
=================

The first routed top (``runs/top_route.rst``) met setup but missed signal
slew at 1,322 pins, clock slew at one gated leaf, hold at both corners and
in shift mode, and flat setup into the outer banks. Each miss was traced on
that routed database and its sign-off reports before anything was changed.
Both levels were then built again from a clean build folder with the fixes
below.

Signal slew
-----------

The worst pins were of two kinds. Top cells drove an outer bank's input
over the inner bank, for example an ``INVx1`` in ``u_ingress`` on
``alloc_line[297]`` with 38 fF of extracted wire to ``u_bank7`` (0.521 ns).
Outer banks' outputs drove the same kind of wire back into the top region
(``xreq_line[24]`` of ``u_bank0``, 44 fF, 0.465 ns). The channels hold no
rows, so neither wire can be buffered on its way.

The flow's estimate was low. A least-squares fit of the extracted wire
capacitance against each net's routed length per layer, over the 10,832
signal nets longer than 40 um, gave:

.. list-table::
   :header-rows: 1

   * - Layer
     - Extracted fF/um
     - Platform fF/um
     - Routed length (um)
   * - M2
     - 0.184
     - 0.185
     - 191,589
   * - M3
     - 0.173
     - 0.154
     - 200,710
   * - M4
     - 0.206
     - 0.189
     - 299,083
   * - M5
     - 0.172
     - 0.172
     - 74,505
   * - M6
     - 0.219
     - 0.176
     - 228,645
   * - M7
     - 0.150
     - 0.147
     - 3,815

The top's ``flow/tapir_rob/parasitics.tcl`` now uses the fitted M3, M4 and
M6 figures and 0.195 fF/um for the placement estimate, and the repair
keeps a 20% slew and 10% load margin (``SLEW_MARGIN``, ``CAP_MARGIN``). The
bank's constraints now load every output with 50 fF and every input but
the clock with the same wire behind the top's drive-4 repeater, in place
of 10 fF and a bare repeater, so that the bank's own port drivers and input
paths are sized for an outer placement.

A first try gave the bank's inputs a 140 ps input transition instead of the
wire. Sign-off's ``sdc`` check wants a driving cell on every input, and the
bank's ``electrical`` check then failed at 910 scan-enable pins (0.528 ns):
the bank's flow read the functional constraints with ``scan_en`` under case
analysis, so the resizer had left the scan enable tree alone, and one
``BUFx24`` drove 149 SE pins behind 25 um of wire. The bank's flow now
reads ``flow/tapir_bank/flow.sdc``, with ``scan_en`` free, as the top's
already did.

Clock slew
----------

The 143.3 ps leaf was ``clknet_3_1__leaf_u_xlat/g_response[1].response_clk``.
Its buffer stood at x = 383.9 um, five of its registers at 345 to 360 um
and one at 505.8 um, 122 um away. After the tree is built,
``flow/tapir_rob/cts_post.tcl`` now gives every register or clock gate more
than 60 um from its leaf buffer a ``BUFx4`` of its own among its
neighbours. On the first top's tree this found 6 such registers on three
leaves of the same gate.

Hold
----

The slow-corner misses were ``skid_data_q`` to ``head_data_q`` in
``u_ingress``, where the ``head`` gate's tree arrived about 120 ps after the
``skid`` gate's. The flow had met them with its 10 ps margin on estimated
clock wires. ``HOLD_SLACK_MARGIN`` is now 30 ps.

``scan_in[16]`` missed hold by 39.3 ps in shift mode because the flow's
constraints timed no scan input: ``flow/tapir_rob/flow.sdc`` set only the
scan outputs. It now gives the scan inputs the same budgets as the other
inputs of their clock, so that hold repair reaches each chain's first flop.

Bank on the new constraints
---------------------------

The bank was built again from synthesis with the new loads and its own flow
constraints (``make bank-views``, 12 threads), then signed off in full
(``signoff run signoff/tapir_bank.toml -j 4``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit 92400e8)
     - Now
   * - setup at SS
     - +18.9 ps
     - +18.4 ps
   * - hold at FF
     - +11.8 ps
     - +9.7 ps
   * - clock slew at TT
     - 56.6 ps
     - 25.6 ps
   * - port skew at SS
     - 30.1 ps
     - 33.4 ps
   * - SLVT cells swapped by the ECO
     - 20
     - 105
   * - power at TT
     - 21.9 mW
     - 22.5 mW
   * - sign-off
     - OPEN, 27 passed, ir open
     - FAIL, 25 passed, electrical failed, ir open

The record check failed on the power figure alone (22.544 mW against
21.938 mW recorded), and ``signoff run --only power --record`` renewed it.
The electrical check missed at 15 pins by up to 23 ps (0.343 ns at
``scan_chain0_out_buffer/Y``, which drives the new 50 fF port load, and
0.327 ns at SE pins in ``u_age``). The bank's repair keeps no slew margin
against the extraction, as the top's now does. That fix needs another bank
build and was not run, because the top had already been placed on these
views.

Top
---

The top was placed, clocked and routed on the new bank's views (``make
top-final``, 12 threads through global route and 13 for the detailed
route). The first try of the clock-tree stage, with a 30 ps hold margin
and each far sink's buffer after its old leaf, found 17,290 endpoints short
of the margin and stopped when the repair ran out of buffers (RSZ-0060),
stalled on a scan path into a moved register. With the far sinks' buffers
beside the old leaf buffers and a 15 ps margin, the stage moved 5 sinks
and inserted 8,769 hold buffers. The global route had no overflow and
estimated setup +24.0 ps at SS and hold -1.7 ps at FF on 15 endpoints. The
detailed route fell from 42,327 violations after its first pass to 10,009,
7,970, 598, 75, 26, 18 and then 0, in 1 h 19 min.

The full sign-off run of the routed top (``signoff run
signoff/tapir_rob.toml -j 8``, 51 minutes) gave SIGNOFF FAIL with 23 checks
passed, drc among them (310 of 1,548 windows). ``clocks`` failed only
because its pending row had nothing left to cover, and passed alone
(``--only clocks``) once the row was removed. ``levels`` failed because the
bank's own run fails, and ``record`` because no figure of the top had been
recorded. Against the first routed top:

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed top
     - Second routed top
   * - signal slew at SS
     - 0.521 ns at 1,322 pins
     - 0.357 ns at 75 pins
   * - clock slew at TT
     - 143.3 ps at 6 pins
     - 56.5 ps, no pin over
   * - setup at SS
     - +20.0 ps
     - +9.9 ps
   * - hold at SS
     - -16.0 ps at 126 endpoints
     - -6.2 ps at 6 endpoints
   * - hold at FF
     - -10.2 ps at 274 endpoints
     - -1.2 ps at 1 endpoint
   * - hold in shift mode
     - -39.3 ps at ``scan_in[16]``
     - -6.2 ps at SS, as in the functional mode
   * - IR drop
     - 7.8% VDD, 7.5% VSS
     - 8.0% VDD, 7.7% VSS

``make flat-timing`` on the second top:

.. code-block:: text

   flat_timing:   func   slow   setup        -8.9        -29.7          4
   flat_timing:   func   slow   hold         -6.2        -14.3          6
   flat_timing:   func   fast   setup       190.1          0.0          0
   flat_timing:   func   fast   hold         -3.1        -20.9         17
   flat_timing:   shift  slow   setup      1148.8          0.0          0
   flat_timing:   shift  slow   hold         -6.2        -14.3          6
   flat_timing:   shift  fast   setup      1160.8          0.0          0
   flat_timing:   shift  fast   hold         -3.1        -20.9         17

No flat setup path enters a bank any more. The four that miss run from
``axi_wready`` to ``u_commit/fill_q``, inside the top, and meet in the
top's own sign-off run. The flat run counts the input budget from the mean
over both levels' registers, which the outer banks pull late.

``check_targets.py`` finds the outer banks' registers 37.4 to 47.6 ps after
the top's mean at SS and 48.4 to 57.2 ps at FF, against 30 ps. The inner
banks lie at +17.2 to +32.6 ps. The top's tree balances each bank clock pin
by the middle of the bank view's shortest and longest clock path (230.9 ps
at SS), while flat timing puts the bank's registers 134.7 to 148.6 ps
behind the pin, so the pins of the outer banks are reached late. This was
not changed here.

Scan shift (``scripts/scan_shift.py --levels tapir_rob``) passed through
all 17 chains of the routed top.

Not run
-------

- The hold ECO on the routed top (``make top-eco``). Every top figure above
  comes from the routed top before it.
- Another bank build with a slew margin, and the IR drop changes of
  ``runs/bank_ir.rst``.
