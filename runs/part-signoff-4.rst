Partition sign-off of the release
=================================

Run part-signoff-4 is the partition's full sign-off in ``make signoff`` with
``--record``, started from a clean checkout of commit aad8308 with ``build/``
empty (6 threads). It gave ``SIGNOFF PASS``: 29 checks passed, and frozen,
rebuilt, levels, faults and record had nothing to judge (the run wrote its
figures to ``runs/signoff.csv``).

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS ecd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The RTL now carries the common period reference (four new outputs and four
new inputs) and the canceller's step gain, and the partition is 911.04 um
wide, so that its routed cells fill 62% of its rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - part-signoff-3
     - part-signoff-4
   * - Setup slack, slow corner
     - +0.278 ns
     - +0.270 ns
   * - Hold slack, fast corner
     - +0.080 ns
     - +0.087 ns
   * - Cells as synthesized
     - 22,789
     - 23,010
   * - Cell area, routed
     - 421,447 um2
     - 427,516 um2
   * - Die (outline)
     - 862,716 um2
     - 912,994 um2 (goal at most 930,000)
   * - Power on the workload, typical corner
     - 26.48 mW
     - 26.39 mW
   * - Static drop, VDD and VSS
     - 0.07%
     - 0.126% and 0.044% (limit 0.6%)
   * - Line and branch coverage
     - 97.1%, 95.3%
     - 96.6%, 94.5%
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The worst setup path is inside the linearizer's first Horner multiplier
(``lin_u`` to ``u_step1.low_product``), and the worst hold path runs into
the segment SRAM's data inputs at the fast corner.

The two survivors are the canceller's held-write flag stuck at 0, which
``make check-proofs`` proves changes no output, and the temperature table's
read grant stuck at 1, which only adds SRAM reads whose data nothing takes.
The second was argued from the RTL and not proved.
