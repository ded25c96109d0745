A dropped line in the ingress skid register
===========================================

A drop marks the waiting lines of its stream at ingress, in the head and
skid registers, and the ingress pops a marked line without allocating it.
It counted such a line for ``DROPPED`` only when the line left the head
register. A marked line in the skid register leaves the head only after
the head line has moved on, and the head line can wait for a free entry of
its own bank without bound, so a read of ``DROPPED`` after the drop's write
response could miss it. Nothing else went wrong: the line was discarded and
never reached the fabric.

The ingress now counts each line in the cycle that marks it. Both registers
can be marked in one cycle, so the count into the register block is two
bits wide. A head line that is allocated in the notice cycle is not counted
at ingress, since it reaches the bank before the drop and the bank counts
it with the entries it marks.

The new case ``drop_skid_line_behind_full_bank.case`` fills bank 4 behind
a faulted line of stream ``0xb0``, leaves one more line of that stream in
the head register, and puts a second line of the faulted stream ``0xa6``
(bank 0) in the skid register. It then drops bank 0 and bank 4. The runs
were made with Verilator 5.046 on the testbench of 195b18f, first with the
RTL of 215479c, then with the RTL of 195b18f.

.. code-block:: text

   before  ordering  BENCH FAIL cycle 31758: tests/cases/drop_skid_line_behind_full_bank.case:
                     DROPPED reads 93 after the write response of the drop in bank 0, expected 94
   after   ordering  [ordering] cycle 31875: tests/cases/drop_skid_line_behind_full_bank.case:
                     drained, 338 lines in, 217 out, 121 dropped

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of 215479c
     - RTL of 195b18f
   * - ``DROPPED`` after the drop of bank 0 in the new case, lines of that drop
     - 1 of 2
     - 2
   * - Runs passing, of eleven
     - ``ordering`` fails (the other ten not run again)
     - 11 at each of seeds 1 to 12
   * - Round robin and pairs over four banks, lines per 1,000 cycles
     - 1000
     - 1000 at each of seeds 1 to 12
   * - Random over eight banks
     - 971 (seed 1)
     - 952 to 978 over seeds 1 to 12

The seeds are Verilator's (``+verilator+seed+N``). On the old RTL only the
``ordering`` run was made this time; its rate figures are those of the
record on drops at ingress and the rate at any latency.

Mutants
-------

The top's draw moved with the RTL. Sign-off's function checks of the top,
in a CI run on 3ff3759, caught 27 of 30 and 19 of 20 in control, with
coverage at 100% of lines and branches. The survivors are 15 (a register
file's write clock inverted in bank 0), 24, 28 and 109 (the reset value of
``record_loading_q`` inverted in bank 2's translation unit). The bank's draw did
not move (29 of 30 and 18 of 20, survivors 16, 103 and 106).

Mutants 24 and 28 are new, and both were traced with a logger of every
handshake at the ports bound into the mutated netlist. Over all eleven
runs at seed 1, and two more cases that drive each trigger, the port logs
of both mutants equal the unmutated one cycle for cycle, so no case file
was added for them:

- 24 lets a new line of bank 7 take entry 6 as its hash predecessor in the
  cycle that entry is freed by its B response or a drop. The freed entry
  still sends its release two cycles later, and the new line holds it four
  cycles after the match, while its translation, at the fastest legal
  answer, comes no earlier than six.
- 28 sets ``pred_done_q`` of entry 17 of bank 2 one cycle after allocation
  instead of when the predecessor lookup answers, one cycle later. In that
  cycle the line cannot be ready or dropped, since its translation comes
  no earlier than four cycles after.

Both would show at the ports only with a translation response for a tag
that has not been sent, which the interface forbids. They stay listed as
survivors.
