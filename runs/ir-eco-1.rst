Supply drop of the top after the ECO
====================================

In release 1.1 ``make report-ir-worst`` read the top's VDD drop at the slow
corner as 1.258% at 1.25 times peak, against the top's share of 1.25%, with
both levels at 1.475% against 2%. The worst terminal was the ECO's clock
leaf ``clkbuf_eco_11`` in the spine, 756 um from ``u_pad_south_vdd_0``. This
run finds where that drop builds up and joins the south VDD pads to the core
ring as a metal change of the ECO (``flow/chip/eco_power.tcl``, called from
``flow/chip/eco_relation.tcl``).

Where the drop builds up
------------------------

The slow corner's grid was solved as ``make report-ir-worst`` solves it
(instance powers of the release's workload, metal at 125 C), written out
with ``write_pg_spice`` and solved again for the voltage of every node,
because the solver's own file gives instance terminals only. The released
layout (``build/chip``) was solved with the same instance powers and
without the ECO's cells, so the difference between the two is the ECO's
own. Figures are at peak power and come out 0.03 to 0.04 mV below the
solver's, since the second solve shorts the 1 mohm ties of the pad pins.

.. list-table:: VDD at ``clkbuf_eco_11``, slow corner, peak power (mV)
   :header-rows: 1

   * - Step
     - Released layout
     - Release 1.1
     - ECO's share
     - After the joins
   * - Pads to the core ring's south side under the spine
     - 9.765
     - 9.994
     - 0.229
     - 2.357
   * - Ring, TopMetal2 and TopMetal1 straps to the cell's row
     - 0.353
     - 0.418
     - 0.065
     - 3.482
   * - Via stack from TopMetal1 down to the Metal1 rail
     - 0.187
     - 0.401
     - 0.214
     - 0.376
   * - Metal1 rail, 8 um to the pin
     - 0.000
     - 0.012
     - 0.012
     - 0.018
   * - At the pin
     - 10.302
     - 10.825
     - 0.523
     - 6.233

Nine tenths of the drop builds up before the current reaches the core
ring. The grid joins the pads of the west and east sides to the ring's
TopMetal1 sides, and beside each south VDD pad a TopMetal2 stub joins the
pad ring's VSS band to a VSS strap, but no south or north VDD pad is joined
to the VDD ring. Their current reaches the ring only through the pad ring's
own rails, so ``u_pad_south_vdd_0``, the pad under the spine, delivers
5.0 mA of the 91.7 mA at the slow corner, while the west and east pads
deliver 31.5 and 34.5 mA and feed the spine over 1,000 um of TopMetal2
across the partitions.

The ECO adds 1.82 mW to the top at the slow corner: 0.77 mW in the 32
clock leaves, 0.12 mW in the 4 branch buffers, 0.93 mW in the 135 new
registers, and 0.01 mW in the 573 gates and the repair buffers, which the
workload hardly toggles. The current it adds raises the ring under the
spine by 0.23 mV, and it doubles the drop over the via stack at
``clkbuf_eco_11``, because that leaf and ``clkbuf_eco_branch_1`` sit on the
rail segment that the stack feeds. The straps and the Metal1 rail add
little. The drop map of the bound shows the same: the south strip beside
the south pads reads nearly as high as the middle of the spine.

Fix
---

``eco_join_pads VDD TopMetal2 sg13g2_IOPadVdd south`` draws the
core-side TopMetal2 pin of each south VDD pad on into the ring's TopMetal2
south side, over the pin's width. The VDD ring is the outer one, so the
join crosses no other ring. The script keeps 5 um from the VSS stub beside
each pad, which narrows the joins from 65 um to 47.5 um, and it stops if a
join would narrow below 20 um. It runs after the last routing step of the
ECO and touches no cell, pin or signal wire. The ECO's DEF differs from
release 1.1's by the two shapes alone, so the flow is as deterministic as
before at 4 threads.

.. code-block:: text

   eco power: the join of u_pad_south_vdd_0 keeps clear of VSS at (1276.3, 296.3)
   eco power: u_pad_south_vdd_0 joined to the VDD ring on TopMetal2, 47.5 um by 58.5 um
   eco power: the join of u_pad_south_vdd_1 keeps clear of VSS at (556.3, 296.3)
   eco power: u_pad_south_vdd_1 joined to the VDD ring on TopMetal2, 47.5 um by 58.5 um

The south pads then carry 44 of the 92 mA, and most of the remaining drop
at ``clkbuf_eco_11`` lies in the spine's straps, which now carry that
current 550 um north from the ring. The north pad was joined in the
same way in a trial, which took the top's VDD at the slow corner down to
0.612%, but it raised the worst current density in the bound from 25.7% to
55.0% of the DC limit, on a Metal1 rail of the north strip, where no VDD
strap passes over the weight SRAM. The north pad is therefore left as it was.

Results
-------

The changed layout was signed off in part with
``signoff run signoff/ecd_chip_eco.toml --only layout,timing -j 3``, which
gave ``SIGNOFF PARTIAL`` with all 15 checks run passed, and a fresh
workload activity and extraction. The drop below is from
``make report-ir-worst THREADS=2 IR_CHIP_RUN=`` that run, at 1.25 times
peak in percent of each case's own supply (the bound in percent of
1.32 V). Before is release 1.1 (``build/signoff/ecd_chip-eco``). The same
layout with release 1.1's activity and parasitics gave the same figures to
the last digit. ``signoff run ... --only frozen`` passes 6 of 6 items on the
changed layout.

.. list-table::
   :header-rows: 1

   * - Case
     - Top VDD, before
     - Top VDD, after
     - Top VSS
     - Both VDD, before
     - Both VDD, after
     - Both VSS
   * - Slow (1.08 V, 125 C)
     - 1.258
     - 0.814
     - 0.924
     - 1.475
     - 1.032
     - 1.001
   * - Typical (1.20 V, 25 C)
     - 0.911
     - 0.590
     - 0.670
     - 1.069
     - 0.747
     - 0.726
   * - Fast (1.32 V, -40 C)
     - 0.704
     - 0.457
     - 0.518
     - 0.826
     - 0.579
     - 0.560
   * - Bound
     - 1.233
     - 0.799
     - 0.905
     - 1.447
     - 1.013
     - 0.981

The VSS figures do not change. VSS is now the top's worse rail in every
case, while VDD stays the worse over both levels by the partition's share.
The top's worst VDD terminal moves to the north strip, 271 um from
``u_pad_north_vdd``.

.. code-block:: text

   ecd_chip  VDD        99.00    7.032   0.651       0.814   1.250  _23832_ (1392.5, 2388.5), 271 um from u_pad_north_vdd (north)
   ecd_chip  VSS        99.00    7.984   0.739       0.924   1.250  clkbuf_leaf_80__00368_ (1417.3, 881.1), 745 um from u_pad_south_vss_0 (south)
   PASS: worst rail VDD drops 1.032% over both levels at 1.25 x peak, budget 2%

The worst current density in the bound rises from 25.7% of the DC limit
(the VSS TopVia2 on the stub beside ``u_pad_south_vdd_0``) to 34.0%, on a
VDD Metal1 rail at the foot of a strap near that pad, against the bar of
70%. TopMetal2 reaches 1.43 mA/um, 9.0% of its limit, on the ring beside
the join of ``u_pad_south_vdd_0``. ``make check-tm2-spacing`` passes on the
new GDS.

.. code-block:: text

   PASS: 0 items over 70% of the DC limit; worst 34.0% on VDD Metal1 (1457.78, 340.20)-(1458.04, 340.20)
   PASS: 0 TopMetal2 violations of 5 um spacing where a line is wider than 5 um and runs over 50 um, ecd_chip, 3886 shapes

The sign-off command's own drop check, at the typical corner at peak,
reads VDD 0.469% (5.62 mV at ``_23920_``, 0.724% in release 1.1) and VSS
0.532% as before, so VSS becomes its worse rail.

Timing is that of release 1.1, since no signal wire moved. The flow's timer
reads the same slack as in release 1.1, and the sign-off command +0.273 ns
of setup and +0.086 ns of hold, with 125.12 mW on the workload.

.. code-block:: text

   slack: final          slow       setup WNS   0.203 TNS     0.000   hold WNS   0.318 TNS     0.000
   slack: final          fast       setup WNS   1.623 TNS     0.000   hold WNS   0.112 TNS     0.000
   figures: ... power_mw=125.12 period_ns=6.4 setup_slack_ns=0.27265 hold_slack_ns=0.086281 ...

Not run or not checked
----------------------

- The sign-off command's DRC and LVS did not run on the new GDS. The kit's
  DRC deck, run flat without front-end rules on two 170 um by 150 um clips
  around the joins, gives the same 839 markers, rule by rule, on release
  1.1's GDS and on the new one, so the joins add none there. Density was
  not checked. The joins add metal on VDD only, to pins already on VDD.
- The sign-off command ran only its layout and timing groups and
  ``frozen`` on the changed layout, so its function, logic, decks and
  project checks did not run. The release run must give the final
  figures.
- The north VDD pad stays unjoined. The VSS pads keep their stubs, because
  the VSS ring is the inner one and a wider join would need TopMetal1
  under the VDD ring.
- The ECO's make rule does not list ``flow/chip/eco_power.tcl`` among the
  inputs of its stamp, so a change to that file alone does not rebuild the
  ECO.

The first release run of 1.1.1 (run chip-eco-signoff-2) found each plate
of 47.5 um against the kit's rule that TopMetal2 wider than 30 um needs
slits (``Slt.c.TM2``), which the clipped deck of this run did not hold. Each
join is now two strips of 21.25 um, 5 um apart, which carry the same
current over 42.5 um of the pin's width.

