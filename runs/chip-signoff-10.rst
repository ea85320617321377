chip-signoff-10: sign-off of the new chip layout, in part
=========================================================

Two runs of the sign-off command judged commit 32d78ab's chip: one of
lock, design, bench, coverage and mutants on the RTL and the bench of
69444da (chip-bench-3), and one of the timing groups (parasitics, corners,
slack, clocks, electrical, sdc, constrained, exceptions, goals) on the new
layout. Gatesim, the decks, placement, routing, grid, power, IR drop and
the rest were not run on this layout, nor the release list of own checks
beyond flat timing.

.. code-block:: text

   PASS  bench        20 of 20 items passed, 7329 s
   PASS  coverage     3 of 3 items passed, 7335 s
   PASS  slack        72 of 72 items passed, 162 s
   PASS  clocks       45 of 45 items passed, 301 s
   FAIL  goals        1 of 4 items passed, 0 s
           fail setup_slack_ns: 0.20091 (at least 0.236)
   figures: period_ns=6.4 setup_slack_ns=0.20091 hold_slack_ns=0.10682 ...

The goals check also reads the bench's axis rate and the die area, which
the timing run does not measure, as errors there. The mutant check had not
ended when these records were written. The setup goal stands in
``signoff/pending`` with its cause (chip-r123-1).
