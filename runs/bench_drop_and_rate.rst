Drops at ingress, the drop count and the rate at any latency
============================================================

Three faults of the RTL came to light at the ports of ``tapir_rob``, and
the testbench had not shown them, because its workload run drew its
latencies from a narrowed range and it read ``DROPPED`` only when a run
ended.

A drop missed the lines that waited at ingress for a free entry. The
ingress takes a line into its head and skid registers before the line's
bank offers an entry, and the drop could mark only allocated entries, so
two lines taken about 250 cycles before the command were allocated after
it and written. The register block now gives the ingress two cycles'
notice of a drop (the command reaches the bank two cycles later than
before). The ingress marks its waiting lines of the stream, pops them
without allocation and counts them.

``DROPPED`` lagged the drop, because the bank counted a dropped entry only
when it was freed, which waits on its translation answer and on its hash
predecessor. The bank now reports how many entries the command marked in
the cycle after the command (``drop_count``), and a command's write
response waits six ``clk_csr`` cycles instead of four.

Round robin over four banks lost about 3% of its rate when translation
latency was spread over 1 to 20 cycles and B latency over 1 to 40. The bank
withheld its free-entry offers whenever an allocation's line address waited
for the register file's write port, which happens when an allocation meets
a good translation response, and the ingress then had no offer for the
bank's next line four cycles later. The bank's write queue is now a ring
of four clock-gated rows, and the offers are withheld only while three are
in use. A first version with four rows that shifted toward the head added
about 1,150 cells to the synthesized bank and took its placed utilization
to 55.8%, over the floorplan gate's 55%. With the ring the bank places at
54.8%. A drop count taken straight from the command's cycle, without a
register of the marked entries, missed setup by 156 ps at the bank's
global route, so the register stayed.

The testbench's workload run, and every run that used the narrowed range,
now draw latencies over the whole stated range, and the workload figure is
taken over 3,000 lines of each order after 600 of warm-up. Two tests in
the ``faults`` run check the drop count with a translation held past the
command and the drop of lines waiting at ingress. The reference model
reads ``DROPPED`` after every drop's write response.

The runs were made with Verilator 5.046, first on the testbench of 1b8ccd2
with the RTL of 5d5bf69, then on the RTL and testbench of 215479c.

.. code-block:: text

   before  workload  BENCH FAIL cycle 4670: sustained rate 970 lines per 1000 cycles, below 1000
   before  faults    BENCH FAIL cycle 114: DROPPED reads 2 after the write response of the drop in bank 6, expected 3
   before  ordering  BENCH FAIL cycle 15012: tests/cases/fault_drop_outstanding.case: DROPPED reads 3 after the write response of the drop in bank 0, expected 6
   after   workload  [workload] cycle 3633: round robin over four banks: 1000 lines per 1000 cycles
   after   workload  [workload] cycle 7333: pairs over four banks: 1000 lines per 1000 cycles

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of 5d5bf69
     - RTL of 215479c
   * - Round robin over four banks, lines per 1,000 cycles
     - 967 to 975 (five seeds)
     - 1000 (seeds 1 to 12)
   * - Pairs over four banks
     - 1000
     - 1000
   * - Random over eight banks
     - not reached (the run stops at its first failure)
     - 971 (seed 1)
   * - ``DROPPED`` after the drop with a held translation
     - 2 of 3
     - 3
   * - Lines of the stream written after the drop with two lines at ingress
     - 2
     - 0
   * - Runs passing, of eleven
     - 8
     - 11 at each of seeds 1 to 12

On the old RTL the bench stops at its first error, so the test of lines
waiting at ingress was read from a copy of the testbench that runs on past
it (``DROPPED`` 13 for the expected 31 to 33 at that point, and lines 29
and 30 written). The ``single_bank`` run, which drew its latencies for
bank 7 from 15 to 20 and 30 to 40 cycles, now draws them over the whole
range too, and still gives 250 lines per 1,000 cycles at seeds 1 to 12.

The layout of this RTL has not been built yet: the bank and top figures in
the README come from the RTL of eb1ddab.
