Flat timing of the chip and its partitions, first run
=====================================================

The chip top is placed and timed on the partition's Liberty views, so its
slack leaves out the paths inside the four copies of ``ecd_part`` and the
clock tree that the top and the partitions share. This run times both
levels' routed netlists flat: the chip's ``6_final.v`` linked with the
partition's ``6_final.v`` under ``u_core.u_part0`` to ``u_core.u_part3``,
about 130,000 instances and 16,651 register clock pins. Each level's own
extraction is read, the partition's once for each copy, with the
capacitance scaled as in the layout flow (1.12 slow, 0.88 fast). Every mode
reads the chip's own constraints with propagated clocks, so the 5% derate
and the clock uncertainties are those of the SDC.

You can run it with ``make check-flat-timing``. The slow and the fast
corner run side by side in separate sessions of the layout tool, with half
of ``THREADS`` each, and each session times ``func``, ``bist`` and
``shift`` as three scenes. Both sessions took 15 to 20 s of wall time on two
threads each, and each held 2.6 GB. The summaries and path reports are
written under ``build/flat_timing/slow/`` and ``build/flat_timing/fast/``.

.. code-block:: text

   flat slow: func  setup WNS +0.037 ns TNS 0.000 ns, 0 failing, from adc3_data[0] to u_core.u_spi_access.response_rdata[3]$_DFFE_PN0P_/SCD
   flat fast: func  hold  WNS +0.092 ns TNS 0.000 ns, 0 failing, from u_core.u_transform.post_data[40]$_DFFE_PN0P_/Q to u_core.u_transform.u_weight_sram.u_macro/A_DIN[40]
   pass: flat slow: worst slack +0.037 ns, every endpoint constrained (14.6 s)
   pass: flat fast: worst slack +0.092 ns, every endpoint constrained (15.2 s)

Slack
-----

No endpoint fails in any mode or corner, and no endpoint is left
unconstrained. The two endpoints that the constraint check names in
``func`` and ``bist`` (the forwarded ``out_clk`` port and the PWM sync
input's first flop) are bounded by the forwarded clock and by
``set_max_delay``.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Worst setup path
     - Worst hold path
   * - func, slow
     - +0.037
     - +0.240
     - ``adc3_data[0]`` to ``u_spi_access.response_rdata[3]`` (scan data pin)
     - ``u_part1/u_cfg.segment_wdata[15]`` to the segment SRAM
   * - func, fast
     - +2.668
     - +0.092
     - ``adc1_data[10]`` to ``u_adc_port1.capture_data[10]``
     - ``u_transform.post_data[40]`` to the weight SRAM
   * - bist, slow
     - +0.037
     - +0.240
     - as in func
     - as in func
   * - bist, fast
     - +2.668
     - +0.092
     - as in func
     - as in func
   * - shift, slow
     - +15.292
     - +0.240
     - ``u_part2/u_demodulator.dump_in[8]`` to ``out_data[4]``
     - as in func
   * - shift, fast
     - +24.211
     - +0.092
     - as in slow
     - as in func

The flat figures agree with the layout flow's own top-level figures on the
same layout and extraction, to 7 ps at most, and with the partition's own
final figures for its internal paths. The sign-off command's run
chip-signoff-3 timed the same layout with its own extraction and the
partition's views. Its func figures lie within 14 ps of the flat run's,
and its worst setup path is the flat run's worst (``adc3_data[0]`` to the
scan data pin of ``u_spi_access.response_rdata[3]``). The worst paths
inside a partition have more slack than the worst path at the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat
     - Chip flow, partition views
     - Sign-off command, chip-signoff-3
   * - Setup, func slow
     - +0.037
     - +0.037
     - +0.051
   * - Hold, func fast
     - +0.092
     - +0.092
     - +0.084
   * - Hold, func slow
     - +0.240
     - +0.243
     - +0.230
   * - Setup, shift slow
     - +15.292
     - +15.285
     - +15.203
   * - Partition internal setup, slow
     - +0.190
     - +0.190 (partition flow)
     - not timed at the top
   * - Partition internal hold, fast
     - +0.094
     - +0.094 (partition flow)
     - not timed at the top

Paths across the partition edge
-------------------------------

The worst paths between top registers and the registers of each copy hold
more margin than the worst path inside a partition. In setup the worst one
into a partition is the release of a partition reset from
``u_part_reset_sync0`` to a recovery check in ``u_part0``. In hold the
worst one back to the top is the result bus of ``u_part2`` into
``u_transform.boundary_data``.

.. list-table::
   :header-rows: 1

   * - Check (func)
     - Top into partition (ns)
     - Inside (ns)
     - Partition to top (ns)
   * - Setup, slow, ``u_part0``
     - +0.665
     - +0.190
     - +1.300
   * - Setup, slow, ``u_part1``
     - +0.970
     - +0.190
     - +0.776
   * - Setup, slow, ``u_part2``
     - +1.126
     - +0.190
     - +2.250
   * - Setup, slow, ``u_part3``
     - +1.121
     - +0.190
     - +1.984
   * - Hold, fast, ``u_part0``
     - +0.360
     - +0.094
     - +0.443
   * - Hold, fast, ``u_part1``
     - +0.340
     - +0.094
     - +0.260
   * - Hold, fast, ``u_part2``
     - +0.287
     - +0.094
     - +0.191
   * - Hold, fast, ``u_part3``
     - +0.295
     - +0.094
     - +0.192

The ``bist`` figures are the same, and ``shift`` differs only in setup,
which has the 40 ns clock.

Clock insertion delay and skew
------------------------------

The table gives the rising-edge arrival of ``core_clk`` at every register
and SRAM clock pin that it reaches in ``func`` (15,738 pins). The shortest
insertion is the early arrival, the longest is the late one, and skew is
the spread of the late arrivals, so it leaves out the derate between early
and late.

.. list-table::
   :header-rows: 1

   * - Pins
     - Slow insertion (ns)
     - Slow skew (ns)
     - Fast insertion (ns)
     - Fast skew (ns)
   * - All (15,738)
     - 2.085 to 2.548
     - 0.243
     - 0.853 to 1.056
     - 0.113
   * - Top (2,798)
     - 2.129 to 2.543
     - 0.190
     - 0.887 to 1.056
     - 0.075
   * - ``u_part0`` (3,235)
     - 2.118 to 2.507
     - 0.165
     - 0.875 to 1.036
     - 0.069
   * - ``u_part1``
     - 2.085 to 2.470
     - 0.165
     - 0.853 to 1.012
     - 0.069
   * - ``u_part2``
     - 2.156 to 2.548
     - 0.165
     - 0.872 to 1.033
     - 0.069
   * - ``u_part3``
     - 2.153 to 2.545
     - 0.165
     - 0.871 to 1.032
     - 0.069

The four copies land within 78 ps of each other at the slow corner, and the
earliest pin of each copy is its carrier table SRAM. The path-based skew
that ``report_clock_skew`` gives (1.792 ns slow, 0.827 ns fast, in
``clock.rpt``) is that of a clock-gating check at ``u_part_gate1``, whose
clock pin sits early in the tree, and not a skew between registers.

Failing inputs
--------------

``make check-flat-timing-cases`` runs the slow corner on bad inputs under
``build/flat_timing/cases/``, and all six cases ended as required:

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Ended
   * - ``no_part_netlist``
     - no partition netlist
     - fail, ``cannot read``
   * - ``part_no_spef``
     - a partition SPEF with its first net only
     - fail, 104,292 drivers with loads have no parasitics
   * - ``part_cut_spef``
     - a partition SPEF cut after its header
     - fail, the SPEF cannot be read
   * - ``short_period``
     - ``core_clk`` forced to 5.0 ns
     - fail, func setup slack -1.257 ns at 6,814 endpoints
   * - ``short_period_held``
     - the same, with a pending row at -2.0 ns
     - pass
   * - ``short_period_short``
     - the same, with a pending row at -0.1 ns
     - fail

Not checked
-----------

The typical corner was not run. Paths from one partition copy to another
pass through top registers and are covered by the worst-slack figures, but
they are not listed apart. Slew, capacitance and pulse-width checks were left
to the sign-off command. The flat run reads the layout flow's extraction,
not the sign-off command's.
