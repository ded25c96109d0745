Routed ECO of the top
=====================

The top's timing ECO (``make top-eco``) works on the routed and extracted
top of the third build. ``flow/tapir_rob/eco.tcl`` trims the delay
buffers in front of the bank clock pins, repairs slew and hold on the
extracted wires, legalizes the new and resized cells and writes
``6_eco_placed.odb``. ``flow/tapir_rob/eco_route.tcl`` then routes the
changed nets and fills the rows. On this top the ECO changes 250 cells:
111 new (94 slew buffers, 16 hold buffers and one clock delay buffer) and
139 resized. One clock delay buffer in front of ``u_bank0`` is taken out.

Its first routed attempt (``runs/level_clock_arrival.rst``) left 1,188
routing markers. This record gives the cause and the fix, from the copy
of that build in ``/var/cache/tapir-old/r879``.

Cause
-----

The changed cells were legal. In the old ``6_eco_placed.odb`` every one
of the 250 sits on a row, on the site grid and in the row's orientation,
and none overlaps another cell or a tap. ``check_placement -verbose``
passes on the same legalization, which the fixed ``eco.tcl`` reproduces
exactly (9,248.3 um of total displacement). The fillers and decaps
(208,830 of them, all of class CORE SPACER) are removed before the edits
and placed again after the route, as in the main flow. Eleven of the 250
cells stand under an M5 strap's via stack, 4%, against 16% of all logic
cells. The clock nets keep their non-default rules in the database (165
nets), so the ECO's router saw them as the main route's did, and it had
the main route's options.

The power grid was not touched. Its 155,370 shapes are the same before
and after the ECO route, and no V6 marker lies within 1.1 um of a power
M6 to M7 via array or next to an M7 strap. The 256 V6 markers all name one
of nine long nets over the banks (``net29276`` to ``xrsp_line[24]`` of
four banks, for example), which the old scripts had cleared. In the
written database such a net came back jogging between M6 and M7 over the
packed bank buses, but most of these markers sit where their net has no
V6 cut, as shown below.

The markers came from the retry. The router stopped in its third pass
on a pin 6.9 um from the nearest changed cell, outside both clearing
radii::

   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 30% with 1188 violations.
   [ERROR DRT-1231] Pin u_xlat/g_bank\[7\].g_slot\[0\].record_q\[3\]$_DFF_P_/SE does not have access point

``eco_route.tcl`` then cleared that net and called ``detailed_route``
again in the same session. The router did not read the design again
(``DRT-0149`` and ``DRT-0150`` appear once in the log). It started with
25.6 GB already held and with the stopped attempt's markers::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 1188 violations.

It ended on exactly that count after its 4th pass, and the passes from the
5th to the 64th each took under a second. After a pass that changes
nothing the router works only on the tiles around its guides and its
stubborn markers, then skips whole passes. Most markers name shapes that
the written database does not hold. Of the 1,188, 780 have no shape of
their named nets within 60 nm (211 of the 256 on V6). The short of
``net29668`` against ``VSS`` at x = 568.455 um on M3, for example, stands
where that net has no wire at all, its M3 being at 568.728 um. The report
therefore describes the router's memory of the stopped attempt, which no
pass could repair.

The clearing by hand made this likely. ``eco.tcl`` cleared the wires of
1,259 nets (every net of a changed cell and of its row neighbours within
1 um) and ``eco_route.tcl`` 2,513 more (cells within 3 um in three rows).
With 3,773 nets to route, the first attempt's first pass left 11,911
markers and its second 1,236, and each of the two took 17 minutes on 11
threads.

Fix
---

``eco.tcl`` now clears only the nets whose pins changed or moved: the
nets of the new, resized and moved cells, and those that the clock trim
rewired. That is 497 nets, 111 of them new, so 386 lose their wires. The
cells are legalized with the rest locked, and ``check_placement -verbose``
stops the step on any illegal cell. The incremental global route gets the
main route's settings (``FASTROUTE_TCL`` and ``PRE_GLOBAL_ROUTE_TCL``).
It gave new guides to the same 131 nets as before, so that change is one
of consistency only.

``eco_route.tcl`` clears nothing more by hand. The detailed router keeps
every other net's wires as its initial routing and routes only the nets
without wires in its first three passes, then repairs markers as usual.
It gets the main route's options, the end iteration included. The step
fails when the marker report holds a marker or is missing, and the routed
database is then kept as ``6_eco_routed.odb``. Where the router stops on
DRT-1231, the step writes the pin's net to ``6_eco_access_nets.txt`` and
fails, and ``mk/top.mk`` runs it again in a new session that clears
those nets first, at most four times in all. Both scripts set their
thread count from ``NUM_CORES``.

Run
---

Both steps ran on a copy of the build in ``/var/cache/tapir-ana/eco``
with ``NUM_CORES=4``, through the flow's ``run`` target as ``make
top-eco`` calls it.

``eco.tcl`` took 3 minutes and 4.4 GB. It repeats the old run's timing
edits exactly (the same 250 cells, slack and counts), then reports::

   top eco: placement checked
   top eco: 250 cells changed, 28 of them moved, by 0.76 um at most
   top eco: 497 nets to route again, wires of 386 cleared

The detailed route did not reach its end. It was started three times on
4 threads, and each time it held about 32 GB at 30% of its first pass,
about what the old route held on 11 threads, so the router's memory on
this top hardly depends on the thread count. The first run was killed by
the kernel for memory at 15:53 while a bank's detailed route ran
beside it. The second was stopped at 17:05 when less than 1.5 GB was left
on the machine, and the third was ended from outside at 17:33, after the
time by which a route had to start. Pin access took 4.5 minutes. Up to
the point where they stopped, the second and third runs were identical.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old ECO (11 threads)
     - Fixed scripts (4 threads)
   * - nets routed again
     - 3,773 cleared, 111 new
     - 386 cleared, 111 new
   * - route sessions
     - 1, with a retry inside it after DRT-1231
     - one in each start, without DRT-1231 up to where it stopped
   * - markers at 20% of the first pass
     - 1,721
     - 761
   * - markers at 30% of the first pass
     - 3,717
     - 1,695
   * - markers at the end
     - 1,188 (all 64 passes)
     - not reached
   * - route time
     - 80 minutes for both attempts
     - 11 minutes to 30% of the first pass, after 5 minutes of pin
       access and track assignment
   * - peak memory
     - 37.9 GB
     - 32.5 GB at 30% of the first pass

Timing was measured only before the route. On the base top's extracted
wires with sign-off's functional constraints, setup at SS is +5.3 ps, hold
at FF +0.4 ps, and 54 pins miss the 320 ps slew limit at SS (worst
375.8 ps). In ``eco.tcl``, with the flow's constraints, the SPEF on the
unchanged nets and no estimate on the new ones (EST-0027), worst setup
stays at +6.1 ps, worst hold goes from -1.9 ps (``u_bank2/scan_in[0]``)
to +5.2 ps, and no pin misses the slew limit.

What failed or went unchecked
-----------------------------

- The fixed route was not run to its end, so the 0 markers that the
  scripts are meant to reach are not shown. The DRT-1231 retry in a new
  session, the antenna check, the fill and ``check_placement`` after it
  did not run either.
- No extraction, final report, timing or slew after the route, and no
  sign-off run of the ECO's result.
- On this machine the ECO route needs about 35 GB of its own. It can
  only run when no other detailed route is running.
- The loop in ``mk/top.mk`` was checked with a stand-in command only.
- Why the router lost the access point at
  ``record_q[3]$_DFF_P_/SE``, 6.9 um from the nearest changed cell, was
  not found. With only the changed nets cleared, the route had not hit
  DRT-1231 by the time it stopped.
- ``eco.tcl`` was run before a comment in it was reworded, and its
  commands are the same.

Trial on the fifth build
------------------------

``make top-eco`` ran on a copy of the fifth build (``NUM_CORES=4``,
nothing else routing). ``eco.tcl`` took a buffer out in front of
``u_bank0`` and ``u_bank1`` and added one in front of ``u_bank4``, found
61 hold endpoints and inserted 71 hold buffers, and legalized every
changed cell in place::

   top eco: u_bank0 registers +15.1 ps slow and +32.6 ps fast from the top, 7 delay buffers, change -1, leaves 17.0 ps
   top eco: 115 cells changed, 0 of them moved, by 0.00 um at most
   top eco: 224 nets to route again, wires of 109 cleared

The detailed route then worked through every tile of the top, not only
those of the 224 nets. After 14 minutes it stood at 30% of its first pass
with 1,202 markers and 36.3 GB, and after 24 minutes at 40% with 1,322
markers and 36.6 GB. It was then stopped, because the session had no time
left for a route of the main flow's length (1 h 21 min on 12 threads) and
a sign-off after it. The route of the changed nets alone therefore costs about as
much as the main route, and it must run alone on this machine.

ECO with repeaters at the region's edge, on the fifth build
-----------------------------------------------------------

``make top-eco THREADS=12`` ran on the fifth build's routed top, with
nothing else routing. Three changes went into ``eco.tcl`` first:

- The five SLVT buffers on the clock trunk (``wire38049`` to
  ``wire38053``, all ``BUFx16f``, from the repair after global route) are
  swapped to their LVT twins before the bank arrivals are measured, as
  the plan puts clock buffers in LVT.
- Each outer bank output whose loads reach 80% of the 0.32 ns limit on
  the extracted wires gets a ``BUFx6f`` in the top region at the pin's
  height, 1 um in from the region's edge, which then drives the net's
  loads. That takes the vertical run to the far load, up to 111 um, off
  the bank's driver. 152 outputs qualified, the 21 pins that missed the
  limit among them.
- Repeaters for the bank inputs are written but off unless
  ``ECO_INPUT_SLEW`` is set (see the trials below).

``eco.tcl`` then reported, on the flow's constraints with the SPEF of the
unchanged nets::

   top eco: 5 clock buffers swapped to LVT
   top eco: u_bank0 registers +18.2 ps slow and +33.5 ps fast from the top, 7 delay buffers, change -1, leaves 18.0 ps
   top eco: u_bank1 registers +13.2 ps slow and +30.1 ps fast from the top, 7 delay buffers, change -1, leaves 14.5 ps
   top eco: 3 bank clock buffers taken out or added
   top eco: 152 repeaters at the region's edge for outer bank outputs
   top eco: 297 cells changed, 0 of them moved, by 0.00 um at most
   top eco: 587 nets to route again, wires of 295 cleared

Before the edits 21 pins missed the slew limit (worst 388.7 ps at
``wire48942/A``), setup was +9.5 ps and hold -0.9 ps. After them no pin
missed it, setup read +12.5 ps and hold +5.0 ps (129 hold buffers, 10
repair buffers); the new nets carry no parasitics in that session
(EST-0027), so these figures are estimates until the route is extracted.
Every changed cell was legal in place (``check_placement -verbose``), with
5.7 um of displacement at most, and the incremental global route took
under a minute.

The detailed route did not finish. Each attempt took about 2 minutes of
pin access, 23 minutes for its first pass (9,803 markers) and 23 for its
second (813 markers), and then stopped with DRT-1231 on a pin of a net
that the ECO had not touched, the scan input or scan enable of a flop::

   [ERROR DRT-1231] Pin u_commit/g_queue\[5\].record_q\[291\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_ingress/skid_data_q\[185\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_ingress/g_slot\[0\].data_q\[359\]$_DFF_P_/SE does not have access point

After each stop ``mk/top.mk`` cleared the nets named so far and started
the route again in a new session. The first attempt stopped in its third
pass. The second repeated the first two passes almost exactly (9,805 and
813 markers) and stopped late in its third. The third got through its
third pass (751 markers) and stopped in its fourth, on a scan enable
net. The fourth and last attempt was stopped by hand after about 7
minutes, since it could not have ended in time for a sign-off in this
session. From the first pin access to that stop the route took 2 h 47 min,
and peak memory was 41.3 GB on 12 threads. Because of this ``make top`` still ends at
``top-final``, and sign-off reads the fifth build's own routed top.

``eco_route.tcl`` now clears every signal and clock wire after the first
DRT-1231, and lays the whole top out again from the guides with fresh
pin access, as the main route does (about 81 minutes there). It stops if
a net to route has no guide. This change was not run.

Repeaters for the bank inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe of the same extracted top found that the edge at a bank's input
pin is never judged: the bank's views carry no slew limit on its pins.
575 of the 1,908 outer bank input pins were over 0.32 ns (median 280 ps,
worst 867 ps), and 16 of the inner banks'. A flat run of the functional
mode at SS placed 183 of the 184 flat setup misses on one net,
``xrsp_entry[21]``, driven by a ``BUFx10`` (``place28440``) that feeds
four banks, with 493 and 495 ps at ``u_bank6`` and ``u_bank7``; the other
miss (-4.0 ps) came through ``bdone_valid`` at ``u_bank1``, at 428 ps.
Review finding T10 records this, and ``make flat-timing`` now checks
slew at every pin, inside the bank copies too.

A repeater of its own at the region's edge, at the pin's height, for each
input over a threshold was tried in ``eco.tcl``. The edits were legal,
but the incremental global route did not end:

.. list-table::
   :header-rows: 1

   * - Threshold
     - Input repeaters
     - Nets to route
     - Largest displacement
     - Incremental global route
   * - none (outputs only)
     - 0
     - 587
     - 5.7 um
     - under a minute
   * - 256 ps, one column 1 um in
     - 1,254
     - 2,985
     - 74.4 um
     - stopped after about 21 minutes in its maze passes
   * - 288 ps, three columns 1, 3 and 5 um in
     - 869
     - 2,249
     - 72.1 um
     - stopped after 28 minutes in its maze passes
   * - 400 ps, three columns
     - 239
     - 1,070
     - 70.7 um
     - stopped after 14 minutes in its maze passes
   * - 288 ps, at the guide's crossing of the region's edge
     - 869
     - 2,249
     - not looked at
     - stopped after 31 minutes in its maze passes

A stack trace of the 288 ps run showed FastRoute's ``mazeRouteMSMD``
under ``updateDirtyRoutes``, with ``-allow_congestion`` and ten congestion
iterations. A straight repeater-to-pin net at the pin's height gathers
the crossings of the inner bank into the pins' band, where the old nets
had spread over the bank's height. A fourth trial at 288 ps therefore
placed each repeater at the height where the net's global-route guide
crosses the region's edge (all 869 nets had one), which keeps the old
crossings. Its incremental global route was still in its maze passes
after 31 minutes, when it was stopped, so the pins' band is not the cause,
and the cause was not found.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- No ECO route finished, so nothing after it ran: no extraction, final
  report, sign-off or flat run of the ECO's result.
- Why untouched scan-input pins lose their access points in the third
  pass was not found. The closure notes of the flow report the same
  error on a smaller block, cured by clearing those nets, and a route
  with every signal wire cleared and the guides kept as the fallback.
- The input repeaters were judged at the incremental global route only;
  their timing and the displacement of up to 74 um were not looked at
  further.
