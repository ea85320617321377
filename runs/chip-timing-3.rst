Weight SRAM clocked ahead of its read registers
===============================================

Release 1.0 closed the chip at +0.028 ns of setup slack at the slow corner
(chip-signoff-4). The worst path ran from the weight SRAM's ``A_DOUT`` to its
read register, with 5.46 ns of the 6.4 ns period in the macro's clock to
output. The macro and its 64 read registers hung on leaves of the same
branch of the transform's clock tree and were clocked at the same time, so
the path had no room for the wire and the one buffer after the pin, and
the routed result moved by 0.1 ns from layout to layout.

The clock tree stage now moves the macro's ``A_CLK`` and ``A_BIST_CLK`` up
the branch after the tree is built, to the first net that leads the earliest
read register by 0.3 ns or more at the slow corner, and removes the leaf
buffer that is left without a load (specification, Clocks). On this layout
that is two buffer stages:

.. code-block:: text

   weight SRAM: read registers from 2.479 ns, macro clock 2.497 ns on clknet_leaf_305__00439_, moved to clknet_3_7_0__00439_ at 2.127 ns
   weight SRAM: removing clkbuf_leaf_305__00439_
   weight SRAM: macro clock now 2.156 ns

The timing ECO stage now repairs setup to 0.15 ns instead of 0.1 ns, 0.05 ns
above the chip's margin, because the sign-off extraction has read up to
0.05 ns either side of the flow's. On this layout the routed slack already
met it, so the ECO made no change. The flat timing in CI now fails when the
chip's setup slack at the slow corner is under 0.1 ns.

Both layouts below come from the same synthesis and placement. The "before"
figures are the release 1.0 database (aad8308, 6 threads), the "after"
figures the same flow with the change, at 6 and at 4 threads, which gave the
same layout. Figures from ``make report-weight-sram`` (flow extraction, one
mode and corner a session, late arrivals in ns):

.. code-block:: text

   mode   corner  macro clock  read registers   read setup  read hold  into macro setup/hold  multiply  sum
   before
   func   slow       2.385     2.377..2.451       +0.031     +4.984      +2.737 / +0.318      +0.068   +0.030
   func   fast       0.970     0.968..0.990       +3.935     +1.809      +4.826 / +0.109      +3.797   +3.813
   bist   slow       2.385     2.377..2.451       +0.031     +4.984      +2.737 / +0.318      +0.068   +0.030
   bist   fast       0.970     0.968..0.990       +3.935     +1.809      +4.826 / +0.109      +3.797   +3.813
   shift  slow       2.385     2.377..2.451      +33.631     +4.984     +36.337 / +0.318     +33.668  +24.175
   shift  fast       0.970     0.968..0.990      +37.535     +1.809     +38.426 / +0.109     +37.397  +27.583
   after
   func   slow       2.015     2.375..2.451       +0.474     +4.635      +2.266 / +0.264      +0.229   +0.166
   func   fast       0.828     0.971..0.992       +4.101     +1.675      +4.660 / +0.086      +3.841   +3.866
   bist   slow       2.015     2.375..2.451       +0.474     +4.635      +2.266 / +0.264      +0.229   +0.166
   bist   fast       0.828     0.971..0.992       +4.101     +1.675      +4.660 / +0.086      +3.841   +3.866
   shift  slow       2.015     2.375..2.451      +34.074     +4.635     +35.866 / +0.264     +33.829  +25.417
   shift  fast       0.828     0.971..0.992      +37.701     +1.675     +38.260 / +0.086     +37.441  +28.042

The read path gained 0.44 ns and the paths into the macro gave up 0.47 ns
of their 2.7 ns. Input hold is repaired to the same margin of 0.1 ns at the
estimate in both layouts, and the tree stage placed 555 hold cells against
576 before. The read registers keep their clock, so the multiply stage that
they launch lost nothing. Both transform stages read better after the
change (multiply +0.229 ns against +0.068 ns, sum +0.166 ns against
+0.030 ns), although none of their registers moved in the tree: in release
1.0 the setup repair after global routing and in the ECO stopped at the read
path, which buffering cannot mend (``RSZ-0062 Unable to repair all setup
violations`` in the ECO's log), and left the next paths where they were.
With the read path out of the way the same repair reaches them.

The sign-off command's slack check on the new layout (``signoff run
signoff/ecd_chip.toml --only slack,electrical``):

.. code-block:: text

   PASS  slack        72 of 72 items passed, 66 s
   PASS  electrical   28 of 28 items passed, 66 s
   figures: period_ns=6.4 setup_slack_ns=0.23654 hold_slack_ns=0.083788

.. list-table::
   :header-rows: 1

   * - Sign-off, slow corner
     - Release 1.0 (chip-signoff-4)
     - After
   * - Worst setup slack
     - +0.028 ns, ``u_macro/A_DOUT[38]`` to ``rdata[38]``
     - +0.237 ns, ``product_low[23]`` to ``axis_data[17]``
   * - Worst hold slack (fast corner)
     - +0.096 ns
     - +0.084 ns
   * - Flat timing, flow extraction, slow
     - +0.030 ns
     - +0.166 ns

The worst path is now the transform's sum stage, with the ADC port inputs
(``adc1_data[9]``, +0.249 ns) and ``spi_cs_n`` (+0.262 ns) next. Not checked
here: the full sign-off of this layout, which release 1.0.1 gave (run
chip-signoff-5, the same layout, setup +0.237 ns and hold +0.084 ns).
