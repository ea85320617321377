chip-r123-2: the top laid out again with the far relation's offset
==================================================================

The top was laid out from synthesis with ``make chip THREADS=4`` on the
partition as built (part-signoff-11), twice.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Change that followed
   * - 1 (0488b75)
     - floorplan stopped: 22,195 cells as synthesized, 224 more than
       before, and an estimate of 498,228 um2 of routed cells needed 64.3%
       of the 775,268 um2 of rows that the spine and the full strips give
     - the full strips serve up to 65%, the floorplan check's tolerance
       (1e1cf72)
   * - 2 (1e1cf72)
     - routed in 5 minutes: final setup +0.306 ns, hold +0.115 ns, 64.8% of
       the rows, no router violation. Sign-off (run chip-signoff-11) found
       4 SCE pins of ADC port 0's capture flops at 2.608 ns against
       2.507 ns in every mode at the slow corner, on a sg13g2_buf_1 of the
       scan enable that setup repair placed 1.4 mm from them
     - a repair of slew, load and fanout after setup repair at placement,
       with a 10% slew margin (the commit after 1e1cf72)
   * - 3
     - final setup +0.293 ns, hold +0.105 ns, 64.2% of the rows, no router
       or antenna violation
     - the layout of this run

Figures of the final layout, from the flow:

.. code-block:: text

   slack: global route   slow       setup WNS   0.167 TNS     0.000   hold WNS   0.289 TNS     0.000
   slack: final          slow       setup WNS   0.293 TNS     0.000   hold WNS   0.303 TNS     0.000
   slack: final          fast       setup WNS   1.575 TNS     0.000   hold WNS   0.105 TNS     0.000
   route: 0 router violations, 0 antenna violations
   pass  routed rows at 64% +- 1            64.2% (497592 of 775268 um2)

The setup slack of the layout of 32d78ab was +0.152 ns on the flow's timer,
set by the transform's product paths. The new RTL adds logic only in the
pair relation, and no change of the flow aimed at those paths, so the gain
of 0.14 ns comes from this placement. Its paths were not compared with the
former ones, and the gain may not repeat.
