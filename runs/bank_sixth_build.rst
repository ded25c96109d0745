Sixth build of the bank
=======================

The bank was built from an empty build folder on the RTL of 215479c, with
``make bank THREADS=8``. The RTL adds a ring of four allocation rows in
front of the address register file, a register of the entries that a drop
marks with its count, and the ``drop_count`` port in place of
``drop_done`` (``runs/bench_drop_and_rate.rst``).

Three starts were stopped and mended before this build:

- The first RTL, with four rows that shifted toward the head, synthesized
  to 24,327 cells and placed at 55.8% of the core, over the floorplan
  gate's 55% (``check_floorplan: utilization FAIL``). The ring of
  clock-gated rows took it to 23,463 cells and 54.8%.
- The scan chain of the third band had an odd number of strips, so it
  ended across the bank from its ports, and the wire to ``scan_out[2]``
  missed the output budget by 261 ps at the global route. The stitch now
  uses an even number of strips in every band (6, 4, 4 and 4).
- A drop count taken straight from the command's cycle missed setup by
  156 ps at the global route (``u_match/drop_count[3]/D``), so the marked
  entries are registered first.

The build itself ran through without a stop:

.. code-block:: text

   check_floorplan: utilization pass 54.8% of 9722 um2 (target 54%)
   [INFO FLW-0009] Clock clk slack 20.173            (global route)
   [INFO DRT-0199]   Number of violations = 0.      (7 passes, 33 min)
   bank eco: 12 cells swapped to SLVT

Sign-off (``signoff run signoff/tapir_bank.toml -j 3``) passed 26 checks,
among them ``slack`` (setup +11.5 ps at SS, hold +11.7 ps at FF),
``electrical``, ``drc``, ``lvs``, ``ir``, ``gatesim`` and ``equiv``, and
failed three:

.. code-block:: text

   FAIL  routing      5 of 7 items passed
           fail rules/Lef58EolKeepOut/M4: 1 ... VDD and net8242 at 40.504 54.285 um
           fail rules/Metal_Spacing/M4: 1 ... VDD and net8242 at 40.504 54.285 um
   FAIL  mutants      1 of 2 items passed
           fail all: 70 % (at least 85), 21 of 30 caught
   FAIL  record       17 of 20 items passed
           fail bench_random_lines_per_kcycle: 971, recorded as 949 (within 19)
           fail cell_area_um2: 4125.3, recorded as 3963.2 (within 79.3)
           fail timed_endpoints: 20162, recorded as 19614 (within 392)

The mutant survivors were answered with new tests (ddb05b5), after which
the function checks of CI pass at both levels. The ``record`` figures are
those of the changed RTL and testbench, and are recorded again with
``--record`` on the sign-off that passes.

The routing marker is one M4 segment of ``net8242`` (from ``wire8243``
to ``input458``) that stands 1 nm short of its spacing and end-of-line
keep-out to a VDD shape. The detailed router had reported no violation.
The bank ECO can now route the nets of ``flow/tapir_bank/eco_reroute.txt``
again from their guides, with the main route's settings, and fails on any
marker the router leaves. With ``net8242`` named, the router reported 364
markers after its first pass and 349 after its second, and stopped in its
third on a pin that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_match/g_entry\[21\].poison_q$_DFF_P_/D does not have access point

This is the stop that the top's routed ECO met on the fifth build
(``runs/top_eco.rst``). The file now names no net, so the ECO swaps cells
only, and the marker stays open on this bank, in ``signoff/pending``. A
retry that clears the stopped pin's net and starts the route again in a
new session, as the top's ECO does, was not run.

With the new tests and the ECO that swaps cells only, sign-off was run
again with ``--record`` (``signoff run signoff/tapir_bank.toml -j 6
--record``), which renewed the bank's figures in ``runs/signoff.csv``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   FAIL  routing      5 of 7 items passed
           fail rules/Lef58EolKeepOut/M4: 1 ... VDD and net8242 at 40.504 54.285 um
   SIGNOFF FAIL tapir_bank (not signed off): 27 passed; failed: routing

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth build (RTL of eb1ddab)
     - Sixth build (RTL of 215479c)
   * - Cells, synthesized
     - 23,180
     - 23,460
   * - Utilization at global placement
     - 54.9%
     - 54.8%
   * - Setup at SS, sign-off
     - +15.9 ps
     - +11.5 ps
   * - Hold at FF, sign-off
     - +10.1 ps
     - +11.7 ps
   * - Routing markers, sign-off
     - 0
     - 2 (one segment)
