part-route-2: the repaired partition through routing
=====================================================

The partition was laid out again from synthesis with the repaired
demodulator of commit b2d9951, and the chip on each result. Three flows ran
on four threads, each from synthesis to GDS in about five minutes.

With the flow of release 1.2, global routing stopped the flow. The first
routes overflowed 942 tracks on 568 gcell edges, and one gcell was left over
capacity after the rip-up rounds:

.. code-block:: text

   violation type: Vertical congestion
     srcs: ... net:u_canceller.g_bank\[2\].g_tap\[0\].coef\[3\] ...
     comment: capacity:9 usage:10 congestion:1
     bbox = (835.2000, 684.0000) - (842.4000, 691.2000) on Layer -
   Error: 6_2_route.tcl, 36 route: global routing left 1 gcells over capacity

The gcell lies 70 um inside the spine edge, among the port registers and
the canceller's coefficient banks, which the timing-driven placement had
packed to full density (5_place.png). A run with 100 rip-up rounds in place
of 50 left the same gcell over capacity. With the placer's routing mode
(``-routability_driven``) the first routes overflowed 543 tracks on 392
edges, none was left, and detailed routing ended with no violation (commit
8324aa3).

That partition read +0.079 ns of hold at the fast corner in the flow, and
sign-off read +0.048 ns (run ``signoff run signoff/ecd_part.toml``, every
other check passed). The worst path ran from ``u_cfg.temperature_enable`` to
the temperature SRAM's ``A_MEN``. The capture clock's buffer
``clkbuf_3_0_0_core_clk``, whose input wire carries 209 fF, took 0.1093 ns in
sign-off against 0.0776 ns in the flow, because the flow's wire values give a
via a tenth of the technology LEF's resistance. The hold margin of the
flow's repairs went from 0.1 to 0.14 ns (commit c062c7a).

.. list-table::
   :header-rows: 1

   * - Flow
     - Partition, flow (setup / hold)
     - Partition, sign-off slack check
     - Chip, flow
     - Chip, sign-off slack check
   * - release 1.2 settings
     - stopped at global routing, 1 gcell over
     - not run
     - not run
     - not run
   * - routing mode (8324aa3)
     - +0.350 / +0.079
     - +0.426 / +0.048
     - +0.249 / +0.101
     - +0.289 / +0.103
   * - hold margin 0.14 ns (c062c7a)
     - +0.347 / +0.120
     - +0.415 / +0.098
     - +0.302 / +0.114
     - +0.356 / +0.109

Setup is at the slow corner and hold at the fast corner, in ns. The
partition's utilization stayed at 62.9% (routed cells and hold cells over
rows), and the chip's routed rows came to 64.6%. The release run of c062c7a
(runs part-signoff-9 and chip-signoff-7) gives the signed-off figures.
