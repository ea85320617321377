part-signoff-11: the partition rebuilt from its committed files
================================================================

``make part THREADS=4`` rebuilt the partition on a new machine from the
committed files, unchanged since release 1.2.1, in about nine minutes, and
``signoff run signoff/ecd_part.toml -j 3 --record`` judged it.

.. code-block:: text

   figures: ... synth_cells=23138 ... cell_area_um2=4.2747e+05 ... power_mw=26.763 period_ns=6.4 setup_slack_ns=0.41468 hold_slack_ns=0.097695 ...
   SIGNOFF PASS ecd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal part-signoff-10's, so the layout is release 1.2.2's. The
run renewed the partition's rows of ``runs/signoff.csv``.
