Ninth build of the top
======================

The top was built from its synthesis on the RTL of 215479c and the sixth
bank build's views (before the marker in that bank was known), with the
flow scripts of 5d5bf69 and ``make top THREADS=12``. It is the first top
build with the M4 regions of whole gcells at the bank edges. It was not
finished: it was still in the global route's hold repair when the work
had to stop, so it has no route, sign-off or figure in the README.

.. code-block:: text

   timing: 3_5_place_dp, placement parasitics, functional mode
   timing: slow setup worst     83.4 ps, total        0.0 ps, 0 failing endpoints
   [INFO RSZ-0046] Found 4812 endpoints with hold violations.      (clock tree)
   [INFO RSZ-0032] Inserted 8063 hold buffers.
   timing: 4_cts, placement parasitics, functional mode
   timing: slow setup worst      8.1 ps, total        0.0 ps, 0 failing endpoints
   timing: fast hold  worst     10.8 ps, total        0.0 ps, 0 failing endpoints

The global route itself ended without overflow in 12 min 30 s:

.. code-block:: text

   M4             1655768        934925           56.46%             0 /  0 /  0
   M6             3050338       1225914           40.19%             0 /  0 /  0
   Total         11613438       4037405           34.76%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2496390 um
   [INFO RSZ-0046] Found 9456 endpoints with hold violations.

M4's capacity matches the trial global route of the eighth build's
placement with the same regions (1,655,798), so the regions took effect
here too. The repair at the 20 ps hold margin found 9,456 endpoints, as
the eighth build's found 8,487, and had run for over an hour when the
build was stopped.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of eb1ddab
     - Ninth build (RTL of 215479c)
   * - Hold endpoints for the global route's repair
     - 2,047 at 15 ps (seventh build), 8,487 at 20 ps (eighth)
     - 9,456 at 20 ps
   * - Global route wirelength
     - 2,641,056 um (trial on the eighth build's placement)
     - 2,496,390 um
   * - Global route overflow
     - 0
     - 0

Not run: the detailed route, the final stage, sign-off and the checks.
The open items of the top (routing at the inner banks' edges, hold on the
stopped scan path, slew at the outer banks' outputs) stay as the seventh
build left them.
