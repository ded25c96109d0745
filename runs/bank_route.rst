Bank clock tree, routing and first sign-off
===========================================

The bank was taken from synthesis to GDS by ``make bank-final`` (8 threads)
at commit 97bd7d8 and judged by a full ``signoff run
signoff/tapir_bank.toml`` on that layout. Figures on SRAM paths rest on
the kit's typical-only SRAM views and are estimates. The picture is
``doc/figures/tapir_bank_route.png``.

SRAM clock pins
---------------

The first run hung each SRAM clock pin on the nearest leaf it found below
the clock root. The tree builder had put the clock gates on a branch of
their own, early by about 55 ps at FF, and reached the register tree
through delay buffers, which the search did not follow. The register file
landed on a clock-gate leaf behind 103 ps of wire:

.. code-block:: text

   clkbuf_leaf_13_clk/Y (BUFx12_ASAP7_75t_L)    86.22 ^
   u_sram_addr/u_regfile/wclk (fakeregfile_32x46)   103.18  189.40 ^

Hold repair at global route then stalled at -103 ps on the register
file's write data while it added buffers elsewhere, and the run was
stopped. The search now follows every buffer and inverter of the tree,
and the four SRAM clock pins sit on register leaves
(``clknet_leaf_*_clk_regs``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold
     - Cells added
     - Notes
   * - Clock tree, after repair
     - +19.1 ps (estimate)
     - met, 15 ps margin
     - 4,327 hold buffers
     - 3,106 hold endpoints, most of them scan inputs behind a flop's
       QN and SRAM inputs, which need 50 ps of hold
   * - Global route, after repair
     - +0.7 ps (estimate)
     - met
     - 321 hold buffers
     - no overflow; M2 50%, M3 38%, M4 40%, M5 4%
   * - Detailed route
     - -11.2 ps (OpenRCX)
     - met
     -
     - 0 violations after 7 iterations, about 1 hour 45 min on 8
       threads; 0 antenna violations
   * - Sign-off
     - -13.6 ps, 5 endpoints
     - +11.9 ps at FF
     -
     - clock latency 248 ps at SS, skew 39 ps, port skew 22 ps

Detailed routing started from 11,350 violations, mostly on M2
(end-of-line keep-out and shorts), and took most of the run's time. The
global route leaves M5 almost empty, so the next full run should shift
demand upwards with layer adjustments before detailed routing.

The cell count rose from 23,051 synthesized to 28,494 placed, and the
utilization from 54.1% at placement to 59.5% at the end, almost all of it
hold buffers.

First sign-off
--------------

Of the checks that ran, 23 passed, among them routing, drc (no violation
beyond the classes that stock blocks break), lvs, equiv, crossings,
electrical, clocks, sdc, constrained, coverage (100% lines, 98.9%
branches) and mutants (90%, control 85%). These failed:

- slack: setup -13.6 ps at SS in the functional mode on 5 endpoints, from
  ``xrsp_entry`` to ``u_xlat/faulted[*]``. The timing ECO on the routed
  database (``make bank-eco``) resized 9 cells (7 to SLVT) to +11.8 ps on
  the flow's estimate and cleared the wires of the 23 nets on them, but
  its incremental detailed route walked the whole bank in each iteration
  and left 446, then 349 violations (M1 and M2 spacing beside the resized
  cells) after 55 minutes on 4 threads. It was stopped, and the bank keeps
  the base layout.
- gatesim: every run stopped at its first clock edge on an assertion of the
  top's commit unit, which checked bank responses before reset had acted.
  The sign-off copy held the top RTL without the arming flag that the
  bank's own assertions already had. With the flag, a second full run on
  the same layout passed gatesim (22 runs on the synthesized and the final
  netlist, from three random starts and from all ones) and wrote the
  bank's row of ``runs/signoff.csv``; its other results equal the first
  run's.
- rtl: 31 registers of the dependency matrix (``u_match.dependency_q``)
  differ and 26 have no partner, and ``u_age.pick_entry[4:2]`` and
  ``u_age.commit_req`` are unmatched, while equiv, which compares the final
  netlist with the synthesized one, passes. The names of the
  two-dimensional dependency array do not line up between the netlist and
  the RTL as sign-off reads it. Not resolved.
- ir: 36.7% on VDD at the register file's supply pin and 8.3% on VSS at
  the check SRAM, with the bank fed only at the 48 points a rail where the
  top's power rows land (``signoff/tapir_bank.sources.toml``). The average
  drop is 7.4 mV (1.1%). The register file is 6.08 um wide and meets one
  or two M5 straps of 0.12 um at a 5.4 um pitch, 20 um from the nearest
  landing row. The bank grid needs denser or wider M5 straps over the SRAMs
  and the top needs landing rows closer than 40 um a rail.
