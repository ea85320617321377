Chip sign-off of release 1.0.1
==============================

Run chip-signoff-5 is the chip's full sign-off in ``make signoff`` with
``--record``, started from a clean checkout of commit f52a5f8 with ``build/``
empty (4 flow threads, 6 sign-off jobs), after part-signoff-5. It gave
``SIGNOFF OPEN``: 29 checks passed, the levels check among them, and the
only failure is the outline goal, which ``signoff/pending`` lists with its
cause. The sign-off run took 44 minutes.

.. code-block:: text

   PASS  slack        72 of 72 items passed, 1351 s
   PASS  lvs          20 of 20 items passed, 1638 s
   PASS  bench        20 of 20 items passed, 2110 s
   PASS  drc          3 of 3 items passed, 2398 s
   PASS  mutants      2 of 2 items passed, 2621 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
   figures: ... power_mw=122.86 period_ns=6.4 setup_slack_ns=0.23654 hold_slack_ns=0.083788 ...
   SIGNOFF OPEN ecd_chip (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

What changed since chip-signoff-4: the weight SRAM is clocked 0.36 ns ahead
of its read registers (run chip-timing-3), the timing ECO repairs setup to
0.15 ns, and the chip bench gained the reference and planes runs and an idle
window after the workload. The RTL did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - chip-signoff-4
     - chip-signoff-5
   * - Setup slack, slow corner
     - +0.028 ns, weight SRAM read
     - +0.237 ns, transform sum stage
   * - Hold slack, fast corner
     - +0.096 ns
     - +0.084 ns
   * - Cells as synthesized, placed
     - 21,031, 26,078
     - 21,031, 26,358
   * - Cell area
     - 463,530 um2
     - 470,017 um2
   * - Wire length
     - 1.695 m
     - 1.731 m
   * - Static drop at peak, VDD
     - 0.696%
     - 0.696%
   * - Power on the workload, typical corner
     - 123.2 mW
     - 122.9 mW
   * - Line and branch coverage
     - 95.0%, 92.9%
     - 95.0%, 92.9%
   * - Mutants caught
     - 26 of 30, 16 of 20
     - 27 of 30, 17 of 20

The mutants that survive here are answered outside the sign-off bench, which
may not reach inside the design: a transform clock gate held on (7) is seen
by ``make sim-idle``; a carrier-table enable without a reset (26) and the
``ref_zero`` register without a reset (104) by ``make sim-reset-registers``,
and 104 is also proved to change no output; the temperature-write timeout
(30) and the canceller's held-write flag (93) are proved to change no
output (``make check-proofs``). For the BIST start left out of the engines'
enable (91), the proof shows that a start finds the register block idle and
the partition empty and that every engine is busy in the next cycle; the
rest of the case is argued, not proved.
