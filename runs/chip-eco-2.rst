Chip ECO of release 1.1.1: scan chains, long wires and the south VDD pads
=========================================================================

Release 1.1.1 changes the ECO of release 1.1 (run chip-eco-1) in three
ways: the 135 registers of the pair relation become scan registers on the
eight chains, new wires over 500 um get repeaters, and the south VDD pads
are joined to the core ring (run ir-eco-1). The released sources and
database are unchanged. Each variant below was made with ``make eco`` on 4
threads and judged with ``signoff run signoff/ecd_chip_eco.toml --only
frozen,goals,slack``, whose figures are the sign-off command's (setup at
the slow corner, hold at the fast corner, worst over every mode).

The first stitched layout missed setup by 0.037 ns. Its scan twins are 40%
wider than the plain registers, and legalization moved 146 new cells over
12 rows, ``ahead[3]`` by 684 um, because the spine's rows beside the
relation logic are full::

  [WARNING DPL-9537] On the routed layout 146 cell(s) moved over 12 rows,
  u_core.u_period_relation.ahead\[3\]$_DFFE_PN0P_ by 683.9 um, since no
  place was free nearer.

Setup repair then resized gates but did not buffer that net, because its
buffering step stopped on the weight SRAM's read data, which stays a plain
wire. A lower placement density (0.65 and 0.72 against 0.80) and a lower
overflow target left the same 146 to 151 cells displaced, up to 828 um.
Design repair with a wire length limit on the new nets mends the slews.

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells added
     - Moved (flow)
     - Nets rerouted
     - Setup
     - Hold
   * - scan chains, no wire limit
     - 1,480
     - 21
     - 7,239
     - -0.037
     - +0.100
   * - wire limit 250 um (flow's timer)
     - 2,354
     - 65
     - 6,641 (flow)
     - +0.204 (flow)
     - n/a
   * - wire limit 500 um, south VDD pads joined
     - 1,695
     - 14
     - 7,554
     - +0.158
     - +0.066
   * - same, repair to 0.25 ns setup and 0.13 ns hold
     - 3,355
     - 48
     - 13,815
     - +0.144
     - +0.097
   * - same, repeaters every 300 um on scan runs
     - 3,348
     - 48
     - 13,747
     - +0.178
     - +0.126
   * - new clock branches on four grandparent nets, 0.2 and 0.1 ns
     - 1,690
     - 11
     - 7,575
     - +0.231
     - +0.042
   * - same, 0.22 ns setup, 300 um scan repeaters
     - 1,690
     - 30
     - 7,637
     - +0.130
     - +0.051
   * - same, 0.12 ns hold
     - 2,529
     - 25
     - 10,672
     - +0.207
     - +0.062
   * - branches as in release 1.1, 0.12 ns hold
     - 2,535
     - 24
     - 10,641
     - +0.158
     - +0.122
   * - branches as in release 1.1, 300 um scan repeaters, 0.2 and 0.1 ns
       (kept)
     - 1,695
     - 19
     - 7,580
     - +0.172
     - +0.102
   * - same, 0.22 ns setup
     - 1,713
     - 29
     - 7,984
     - +0.083
     - +0.103

The kept variant meets every goal of the ECO but setup, 0.172 ns against
release 1.0.1's 0.236 ns. Setup slack is positive in every mode at every
corner with the specification's uncertainty. Its worst paths are:

::

  slack max setup 0.172454 u_core.u_transform.weight_rdata[27]$_DFFE_PN0P_/D  u_core.u_spi_access.access_addr[0]$_DFFE_PN0P_/Q
  slack max setup 0.175620 u_core.u_adc_reset_sync0.u_bypass/A1               rst_n
  slack max setup 0.182051 u_core.u_period_relation.chosen_known[1]$_DFF_PN0_/SCD  scan_lockup_1_2/Q

The first two are released paths, which read +0.275 and +0.333 ns in
release 1.1; the third is a scan run from a released lockup latch, which a
latch launches half a period before the capture. The flow's extraction
reads them 35 to 45 ps better than the sign-off command's, and a higher
setup margin in repair moved the worst path elsewhere rather than lifting
it. The miss stands in ``signoff/pending``.

Spreading the new clock branches over four grandparent nets, one each,
raised the transform's probe store path that release 1.1 left worst
(``probe_data[529]`` from ``boundary_data[49]``, +0.066 to +0.159 ns), but
the later clocks under four nets cut the hold of released scan links to
+0.042 ns, so the branches stay as in release 1.1. Repair to 0.12 and
0.13 ns of hold added 850 and 1,600 hold cells on released paths, which the
kept variant does not need to meet its hold goal.

Not run on the variants: the sign-off command's function, layout and deck
checks, which the release run makes.
