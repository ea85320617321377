chip-r122-1: setup margin of the chip's global-route repair
===========================================================

The chip was laid out again from synthesis with the pair relation repaired
in its RTL (4 flow threads, the partition of release 1.2.1 unchanged). The
first layout closed in the flow at +0.124 ns of setup, and the sign-off
command's slack check read +0.192 ns, under the goal of +0.236 ns that
``signoff/ecd_chip.toml`` keeps from release 1.0.1.

The worst paths all lay in the transform's products, from a weight SRAM
read register (``sg13g2_sdfrbp_1`` driving five loads at 0.42 ns of slew)
through the multiplier to ``product_low[58]``. Global routing read them at
+0.271 ns after its repair, to a setup margin of 0 ns, and detailed routing
took 0.09 ns more. The ECO on the extracted wires, whose margin is 0.26 ns,
then found one end under its margin, took back every move it tried, because
none paid for its area, and still removed and rerouted some 900 nets in each
of its two rounds. Each round cost setup on its own (+0.180, +0.142, then
+0.124 ns).

The repair after global routing now aims at 0.35 ns of setup, the ECO's
margin plus what detailed routing took here, and skips buffering. With
buffering allowed, margins of 0.35 and 0.30 ns inserted 1,072 and 1,048
buffers and left the rows at 65.4%, outside the floorplan's 64% within one
point. With ``-skip_buffering`` the repair still inserted 600 buffers and
sized 2,486 cells, and the rows hold 64.6%.

.. list-table::
   :header-rows: 1

   * - Layout
     - Repair after global routing
     - Global route, repaired
     - Routed
     - Final (flow)
     - Sign-off slack check
     - Rows
   * - first
     - setup 0 ns, with buffering
     - +0.271
     - +0.180
     - +0.124 after two ECO rounds
     - +0.192, hold +0.102
     - 64.2%
   * - second
     - setup 0.35 ns, with buffering
     - +0.513
     - +0.379
     - +0.379
     - not run
     - 65.4% (fails the floorplan check)
   * - third
     - setup 0.30 ns, with buffering
     - +0.510
     - +0.438
     - +0.438
     - not run
     - 65.4% (fails the floorplan check)
   * - kept
     - setup 0.35 ns, no buffering
     - +0.489
     - +0.347
     - +0.347, hold +0.110
     - +0.418, hold +0.107
     - 64.6%

.. code-block:: text

   slack: routed         slow       setup WNS   0.180 TNS     0.000   hold WNS   0.346 TNS     0.000
   slack: eco round 2    slow       setup WNS   0.124 TNS     0.000   hold WNS   0.345 TNS     0.000
   [WARNING GRT-1347] This repair removed the detailed wires of 902 net(s) that it changed. Run detailed_route to wire them again.
   ...
   slack: final          slow       setup WNS   0.347 TNS     0.000   hold WNS   0.344 TNS     0.000
   PASS  slack        72 of 72 items passed, 41 s
   figures: period_ns=6.4 setup_slack_ns=0.418 hold_slack_ns=0.10683

Not changed: the ECO still removes and reroutes nets in a round that keeps
no move. On the kept layout it ran one round for hold at the fast corner
(+0.081 ns routed, +0.110 ns after it) and setup stayed at +0.347 ns.

The same RTL with its near flag mended (commit ea9b7e7) routed at +0.349
ns and +0.108 ns in the flow, and sign-off's slack check read +0.389 ns and
+0.110 ns. ``make check-clock-slew`` then failed: the weight SRAM's
``A_CLK`` and ``A_BIST_CLK`` read 255.4 ps of slew at the slow corner in
every mode, against the limit of 150 ps. The tree step moves those pins up
the tree until they lead the read registers by 0.3 ns, and the net so found
(``clknet_3_4_0__00439_``, a ``sg13g2_buf_4`` at (1422.7, 1829.5) um) ends
about 116 um east of the pins and drives four ``sg13g2_buf_8`` besides. In
release 1.2.1 the net found lay nearer the pins. A ``sg13g2_buf_8`` 20 um
from the pins now drives them from that net.

.. code-block:: text

   weight SRAM: read registers from 2.379 ns, macro clock 2.413 ns on clknet_leaf_132__00439_, moved to clknet_3_4_0__00439_ at 2.071 ns
   weight SRAM: clock pins at (1306.9, 1920.4) um driven by weight_clock5058
   weight SRAM: macro clock now 2.286 ns
   clock_slew: func   slow       register, macro and partition clock pins    3992 pins, worst  102.4 ps at u_core.part_pwm_phase[12]$_DFF_PN0_/CLK, 0 over 150 ps
   slack: final          slow       setup WNS   0.310 TNS     0.000   hold WNS   0.289 TNS     0.000
   slack: final          fast       setup WNS   1.630 TNS     0.000   hold WNS   0.111 TNS     0.000
   pass  routed rows at 64% +- 1            63.7% (484428 of 760832 um2)

The macro's clock now leads the read registers by 0.09 ns rather than
0.24 ns, which the read path's setup gives up. The first buffer of
``adc1_clk`` takes its input at 286.7 ps at the slow corner, about 1 mm of
wire from its pad, where no row lies.
