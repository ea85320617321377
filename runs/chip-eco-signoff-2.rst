Chip sign-off of release 1.1.1, first run
=========================================

Run chip-eco-signoff-2 is the first ``make signoff SIGNOFF_FLAGS=--record
THREADS=4 SIGNOFF_JOBS=12`` run of release 1.1.1, on a clean checkout of
commit 6e7b7f5 with ``build/`` empty. The partition gave ``SIGNOFF PASS``
with the figures of part-signoff-6. The ECO'd chip gave ``SIGNOFF FAIL``:
28 checks passed, and frozen, drc and goals failed.

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/chip/6_final.def
   PASS  slack        72 of 72 items passed, 1410 s
   FAIL  drc          3 of 4 items passed, 3468 s
           fail rule/Slt.c.TM2: 2 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (605.05, 307.05) in ecd_chip, (1325.05, 307.05) in ecd_chip
   PASS  mutants      2 of 2 items passed, 3783 s
   SIGNOFF FAIL ecd_chip-eco (not signed off): 28 passed; failed: frozen, drc, goals; not applicable: rebuilt, faults, record

Causes and fixes:

- Since release 1.1.1 hands off the ECO's views, ``make signoff`` no longer
  built the released chip's final stage, which the frozen table compares
  against. The target now builds it.
- Each join of a south VDD pad to the core ring (run ir-eco-1) was one
  TopMetal2 plate of 47.5 by 58.5 um, and the kit allows 30 um without
  slits. The clipped deck that run ir-eco-1 used did not hold that rule.
  Each join is now two strips of 21.25 um, 5 um apart, which the kit's
  wide-line spacing allows.
- The goals other than the frozen table's were as the ECO's variant
  predicted (run chip-eco-2): setup +0.172 ns against 0.236 ns, listed in
  ``signoff/pending``, hold +0.102 ns, 1,695 cells added.

The other figures of the ECO'd chip: power 124.6 mW on the workload, cell
area 492,830 um2, 21,646 synthesized cells, chip mutants with survivors 7,
27, 30 and 31 of all and 92 and 94 of control logic, so the choice scenario
now catches mutant 90. The release run that followed is chip-eco-signoff-3.
