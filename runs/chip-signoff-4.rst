Chip sign-off of the release
============================

Run chip-signoff-4 is the chip's full sign-off in ``make signoff`` with
``--record``, started from a clean checkout of commit aad8308 with ``build/``
empty (6 threads), after part-signoff-4. It gave ``SIGNOFF OPEN``: 29 checks
passed, the levels check among them, and the only failure is the outline
goal, which ``signoff/pending`` lists with its cause.

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        72 of 72 items passed
   PASS  lvs          20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  goals        1 of 2 items passed
           die_area_um2: 7.7986e+06 (at most 7e+06)
   SIGNOFF OPEN ecd_chip (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

What changed since chip-signoff-3: the common period reference in the RTL,
the top's scan segments stitched by clock branch with 23 lockup latches,
rows under the core ring, the partition at W = 911.04 um, the die at the
kit's seal-ring and pad rules, a half-density band beside the weight SRAM's
pins, strong drivers on the partitions' mode pins, and a timing ECO on the
extracted routes.

.. list-table::
   :header-rows: 1

   * - Figure
     - chip-signoff-3
     - chip-signoff-4
   * - Setup slack, slow corner
     - +0.051 ns
     - +0.028 ns
   * - Hold slack, fast corner
     - +0.084 ns
     - +0.096 ns
   * - Die
     - 7.84 mm2
     - 7.80 mm2 (open)
   * - Cells as synthesized
     - 20,913
     - 21,031
   * - Cells routed
     - 26,019
     - 26,078
   * - Static drop at peak, VDD and VSS
     - 0.80%
     - 0.696% and 0.509% (limit 1.0%)
   * - Power on the workload, typical corner
     - 123.5 mW
     - 123.2 mW
   * - Line and branch coverage
     - 94.6%, 92.5%
     - 95.0%, 92.9%
   * - Mutants caught
     - 26 of 30, 18 of 20
     - 26 of 30, 16 of 20

The worst setup path runs from the weight SRAM's data output to its read
register (``A_DOUT[38]`` to ``rdata[38]``), whose clock to output is 5.15 ns
at the slow corner. In the flow, detailed routing had left -0.044 ns on the
slow corner (the global routes had read +0.055 ns), and the ECO stage
resized and buffered 6 cells on the extracted routes, rerouted 410 nets and
ended at +0.030 ns. The electrical check failed in a trial on the same RTL
with the partitions' ``scan_en`` at 2.9 ns against 2.5 ns, since case
analysis holds that net constant and repair never sized its one inverter;
the placement stage now gives that driver an ``_8`` cell.

Survivors: the late bit of the period reference held low on one path
(mutant 6), the transform's clock gate enable held on (7), a carrier-table
enable without a reset (26), the temperature-write timeout (30), one
inverted slot condition of the transform's probe store (90), a BIST start
missing from ``active`` (91), the canceller's held-write flag (93) and a
partition's ``ref_zero`` register without a reset (104). Mutants 6 and 90
are visible at the pins in principle and have no test yet. The README lists
them under Known weaknesses.
