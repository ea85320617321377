Chip sign-off, third full run
=============================

The third full sign-off run of the chip, at commit abff220, after the RTL
freeze at a82350c and the new BIST checks of the chip testbench. It was made
with ``--record``, took 26 minutes on eight cores and ended:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 224 s
   PASS  crossings    12 of 12 items passed, 272 s
   PASS  lvs          20 of 20 items passed, 637 s
   PASS  rtl          7 of 7 items passed, 790 s
   PASS  ir           2 of 2 items passed, 870 s
   PASS  slack        72 of 72 items passed, 925 s
   PASS  gatesim      20 of 20 items passed, 1030 s
   PASS  drc          3 of 3 items passed, 1174 s
   PASS  mutants      2 of 2 items passed, 1328 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ecd_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

What changed since chip-signoff-2
---------------------------------

The five open items of chip-signoff-2 were closed as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Cause
     - Fix
   * - equiv, rtl
     - The layout stitched the top's scan segments to the partitions'
       ``scan_in`` pins, which the RTL drove from the ADC pads, so eight block
       inputs differed in function mode.
     - Each partition scan input is driven by an AND gate with ``scan_en``
       in the RTL, and the scan step stitches the segment to that gate.
   * - crossings, reset entry
     - Synthesis folded the raw reset into the output of each reset
       synchronizer's test bypass (a NAND tree whose output does not depend
       on the raw reset once ``test_mode`` is low), so the raw ``rst_n``
       reached 3,196 reset pins. Once that was mended, the SPI logic's direct
       reset showed up, which the specification gives on purpose.
     - The bypass is a kit mux. The SPI shift logic and held request have a
       crossing entry of their own with the reason that their release meets
       no ``spi_sclk`` edge.
   * - mutants
     - 24 of 30 caught. The BIST read enable of one SRAM could stick at 0,
       since BIST then read nothing and reported a pass.
     - The SRAMs take the kit's core model behind an own wrapper that can
       break one word, and the BIST run expects BIST_RESULT to name exactly
       the broken SRAMs. 26 of 30 are caught, 18 of 20 in control logic.
   * - record
     - No figures recorded yet.
     - This run wrote them to ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - chip-signoff-2
     - chip-signoff-3
   * - Setup slack, slow
     - +0.008 ns
     - +0.051 ns
   * - Hold slack
     - +0.082 ns
     - +0.084 ns
   * - Static IR drop at peak
     - 0.81%
     - 0.80% (limit 1.0%)
   * - Power on the workload
     - 123.1 mW
     - 123.5 mW
   * - Cells at every level
     - 107,673
     - 107,826
   * - Clock skew, port skew
     - 0.137 ns, 0.091 ns
     - 0.152 ns, 0.084 ns
   * - Mutants caught
     - 24 of 30
     - 26 of 30
   * - Line and branch coverage
     - 94.1%, 91.7%
     - 94.6%, 92.5%

The four survivors change nothing at the pins: the transform's and one ADC
domain's clock-gate enables stuck on, a partition's carrier-table enable not
reset (one unused read of word 0 at the first clock after a reset), and the
temperature-write timeout, which the pipeline's reads of that table, at most
eight in a window of at least 16 frames, never let run out.
