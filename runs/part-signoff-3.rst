Partition sign-off, third full run
==================================

The partition's file list was cut to the common files it instantiates (the
package, the BIST engine, the clock gate and the two SRAM wrappers), after
the chip's reset synchronizer changed. Synthesis gave the same netlist byte
for byte, and the layout and GDS were not redone, so the run checks the same
layout as part-signoff-2 against the new list. It was run at the content of
commit a82350c, took 19 minutes on four cores and ended:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 144 s
   PASS  slack        63 of 63 items passed, 851 s
   PASS  gatesim      22 of 22 items passed, 934 s
   PASS  drc          3 of 3 items passed, 959 s
   PASS  mutants      2 of 2 items passed, 1011 s
   PASS  rtl          7 of 7 items passed, 1069 s
   SIGNOFF PASS ecd_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals part-signoff-2: setup slack +0.278 ns, hold slack
+0.080 ns, IR drop 0.07%, power 26.5 mW on the workload, 26,018 placed cells.
The chip's ``levels`` check reads this run.
