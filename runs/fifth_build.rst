Fifth build of both levels
==========================

Both levels were built again from an empty build folder, at commit
22dd118 for every stage of both flows (later commits of this record change
documents, own checks and the hand-off views only). The build carries three
changes to the bank and none to the top's scripts:

- two more M5 strap pairs along the bank's pin edge, at x 122.88 and
  128.28 um (``flow/tapir_bank/pdn.tcl``);
- the bank's output buffers sized for 100 ps at the 92 fF flow load before
  the placement repair (``flow/tapir_bank/port_drivers.tcl``);
- the 5% derates written into the input checks of the bank's timing views
  (``flow/tapir_bank/abstract.tcl``), which the top's flow and sign-off
  read.

Bank
----

The placement repair had found all 463 output pins over a port limit of
100 ps and resized four drivers, so the limit was taken out and the
drivers are sized by the new step::

   port drivers: 0 outputs given a buffer
   port drivers: 456 drivers upsized, 72 outputs over 100 ps

On the first view build the new comparison stopped the typical view::

   bank abstract: 1904 checks differ from the bank's own timing by over 1 ps:
     alloc_poison hold_rising rise: view 136.08 ps, bank 140.31 ps
     alloc_poison setup_rising rise: view -83.98 ps, bank -87.77 ps

The step ran after the clock pin had got its ``BUFx4`` driving cell for the
insertion table, which adds its own delay to every register's clock. It
now runs right after the view is written::

   bank abstract: 1904 checks derated, by up to 39.33 ps; the plain view is within 0.000 ps of the bank

The first sign-off run failed only on the pending ``ir`` row, which nothing
failed any more. The row was removed and the run repeated::

   SIGNOFF PASS tapir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The tree's hold repair on the derated views inserted 10,227 hold buffers
(on 6,373 endpoints). The global route reported no bank over the M6
budget (68.0% at ``u_bank4``), and the long-net sizing left no top cell pin
over 0.32 ns on the estimate. The detailed route took 1 h 21 min on 12
threads (peak 42.4 GB) and ended clean (35,252, 8,036, 5,769, 308, 20, 0
violations), with no antenna violation. The flow's extraction gave setup
+9.5 ps at SS and hold -0.9 ps at FF on one endpoint.

Sign-off of the top failed on ``slack`` (hold -0.94 ps at FF on one
endpoint) and stayed open on ``electrical``::

   fail hold/func/FF: -0.000935 ns (at least 0), u_ingress/g_bus[2].data_q[1]$_DFF_P_/QN to u_bank2/wdata[1]; 1 of 32806 endpoints miss
   fail slew/func/SS: 20 pins over; worst wire48942/A 0.388 ns (at most 0.32), wire48941/A 0.3757 ns (at most 0.32)

Every slew pin is the first load of an outer bank's output at the top
region's edge. The first repeater stands at the height of the net's far
load, so the bank's driver carries the 144 um across the inner bank and a
vertical run of up to 111 um (``cw_line[244]``: pin at y 23.4 um, first
load at y 134.6 um).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth build (6266f9c)
     - Fifth build (22dd118)
   * - bank sign-off
     - OPEN, ``ir``
     - PASS
   * - bank IR drop, VDD and VSS
     - 0.82%, 0.70%
     - 0.42%, 0.38%
   * - bank setup at SS, hold at FF
     - +20.5 ps, +10.3 ps
     - +15.9 ps, +10.1 ps
   * - top IR drop, VDD and VSS
     - 0.74%, 0.68%
     - 0.71%, 0.67%
   * - both levels' drop at each landing point
     - not worked out
     - 1.22% at most (``make landing-ir``)
   * - top setup at SS, hold at FF
     - +9.0 ps, +3.0 ps
     - met, -0.94 ps at one endpoint
   * - top signal slew at SS
     - 0.525 ns at 37 pins
     - 0.388 ns at 20 pins
   * - top clock slew at TT
     - 72.8 ps at 1 pin
     - met
   * - flat setup at SS, hold at FF
     - -43.7 ps at 34 endpoints, +1.6 ps
     - -37.5 ps at 184 endpoints, +1.2 ps
   * - bank clock arrival from the top's mean, SS and FF
     - -26.5 to +18.3 ps, -5.7 to +23.9 ps
     - -21.7 to +14.8 ps, -4.3 to +32.4 ps

The flat setup miss moved from the wire across the inner bank to the bank's
input: the worst path, from ``u_xlat/g_response[1].entry_q[1]`` into
``u_bank7``'s register file, reaches the bank behind 86.5 fF of wire from
one ``BUFx10`` that feeds four banks, and the bank's input buffer then
takes 226.7 ps. The views' checks are written at an ideal input edge
(finding T4), so the top's repair does not see it. ``u_bank0``'s registers
came 32.4 ps after the top's mean at FF, 17.6 ps more than at SS, which
the balance on placement estimates does not see (finding C2).

Not run or not checked
----------------------

- The routed ECO (``make top-eco``), which would add the one hold buffer
  and trim the outer banks' clocks, was not run: its detailed route holds
  about 32 GB and has not yet finished on any top.
- The shift-mode and hold budgets of the bank (findings T6 to T8) were not
  changed, so ``make bank-budgets`` fails as before.
