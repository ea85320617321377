Supply pads of the chip's grid
==============================

Release 1.1.1 joined the two south VDD pads to the core ring as a metal
change of the ECO. The grid script's own pad connections joined the other
pads to the ring through stubs that sit beside a pad of the other rail, so
the north VDD pad and three of the VSS pads fed the core only through the
pad ring's rails, and the north VDD pad stayed unjoined because joining it
put 55% of the DC limit on a Metal1 rail of the north strip (run ir-eco-1).
This run moves every pad join into ``flow/chip/3_pdn.tcl``, adds a VDD
TopMetal2 strap to the north strip, and adds ``make report-ir-pads``.

Cause
-----

``scripts/ir_pads.py`` on release 1.1.1's sign-off run gives each pad's
current at 1.25 times peak at the typical corner. Three pads deliver under
half of their rail's mean of 24.63 mA.

.. code-block:: text

   VDD  u_pad_north_vdd    north    9.41    38%     9.7%  rails Metal1 (1399.69, 2388.96)-(1399.95, 2388.96)
   VSS  u_pad_north_vss    north   11.48    47%     5.7%  rails Metal1 (1335.40, 2392.74)-(1335.66, 2392.74)
   VSS  u_pad_south_vss_0  south    9.78    40%    23.3%  vias TopVia2 (1291.60, 322.49) via6_7_5000_3630_1_2_1960_1960

The pads that reach the ring only through the pad ring's rails deliver
least, and the east and west VSS pads, whose stubs also take their
neighbours' current, deliver 43.89 and 42.27 mA.

The north strip ends with a VSS TopMetal2 strap 17 um below the VSS ring
and has no VDD TopMetal2, because the straps start from the south. Its VDD
TopMetal1 straps are 40 um long and meet only the ring and the strip's
Metal1 rails, so the north VDD pad's current enters those rails at the strap
feet. With the north pads joined and no other change, a VDD rail segment
beside a strap foot at (1186.59, 2426.76) carries 0.302 mA, 68.6% of the DC
limit at the typical corner, and the fast corner's currents put it over the
70% bar.

Fix
---

The grid script no longer lets the generator connect the ring to the pads.
After ``pdngen`` it finds every power pad whose bond pin is on VDD or VSS,
takes the pad's highest supply pin that faces the core, and joins it to its
own ring over the pin's width. The join of an inner-ring (VSS) pad runs on
TopMetal1 under the VDD ring's TopMetal2 sides and on TopMetal2 over its
TopMetal1 sides, with TopVia2 arrays where it meets VSS. Strips are at most
25 um wide and 5 um apart, and they keep 5 um from other nets. The
specification's Power section gives the joins side by side.

.. code-block:: text

   pdn: VDD TopMetal2 strap at y 2429.80 to 2435.80 beside the VSS ring, 276 TopVia2 cuts
   pdn: u_pad_east_vss joined to the VSS ring on TopMetal2, 3 strips, 59.00 um of its 80.00 um pin, 367 TopVia2 cuts
   pdn: u_pad_north_vdd joined to the VDD ring on TopMetal2, 3 strips, 54.99 um of its 65.00 um pin, 0 TopVia2 cuts
   pdn: u_pad_north_vss joined to the VSS ring on TopMetal1, 4 strips, 52.20 um of its 80.00 um pin, 105 TopVia2 cuts
   pdn: joined 5 VDD and 5 VSS pads

The first build left 185 router violations, 115 of TopVia2 cut spacing and
70 of TopVia2 cut shorts, where a join covered a VSS strap that the
generator had already tied to the ring. The join's arrays now give way to
existing TopVia2, and the routed chip has no violation.

The VDD strap fills the north strip's gap with 5.5 um to the VSS strap and
the VSS ring, runs over the whole core and is tied to every VDD TopMetal1
shape it crosses. Halving the TopMetal1 strap pitch in the strip was tried
as well and made the worst rail segment worse (89.3%), since each new via
stack lands on a rail segment of its own. It was left out.

Results
-------

The new chip was built with ``make chip THREADS=4``. It routes with no
violation, its floorplan checks pass (routed rows at 63.7%), the flow's
timer reads +0.179 ns of setup at the slow corner and +0.093 ns of hold at
the fast corner, and ``make check-tm2-spacing`` passes on its GDS.

.. code-block:: text

   route: 0 router violations, 0 antenna violations
   PASS: 0 TopMetal2 violations of 5 um spacing where a line is wider than 5 um and runs over 50 um, ecd_chip, 3650 shapes

 The sign-off run of the new layout did not run (see below), so
the figures here come from the new grid drawn on release 1.1.1's routed
layout, after the old pad connections were removed, and solved with that
run's instance powers and the solver of ``make report-ir-worst``. They are at
the typical corner at 1.25 times peak power. The bound takes the fast
corner's currents, 10.3% above the typical corner's (specification, Drop
over corners).

.. list-table:: Pad currents at 1.25 times peak, typical corner (mA, share of the rail's mean)
   :header-rows: 1

   * - Pad
     - VDD, release 1.1.1
     - VDD, new grid
     - VSS, release 1.1.1
     - VSS, new grid
   * - North
     - 9.41 (38%)
     - 35.83 (145%)
     - 11.48 (47%)
     - 33.91 (138%)
   * - South, under the spine
     - 32.21 (131%)
     - 33.16 (135%)
     - 9.78 (40%)
     - 30.70 (125%)
   * - South, west
     - 25.01 (102%)
     - 23.89 (97%)
     - 15.74 (64%)
     - 25.09 (102%)
   * - East
     - 30.80 (125%)
     - 16.40 (67%)
     - 43.89 (178%)
     - 17.73 (72%)
   * - West
     - 25.73 (104%)
     - 13.89 (56%)
     - 42.27 (172%)
     - 15.72 (64%)

Every pad now delivers more than half of its rail's mean. The west VDD pad
is the lowest at 56%, because the ring's TopMetal1 sides feed only the
partitions' outer 30 um, while the spine, which draws the top's own current,
ends at the north and south pads.

.. list-table:: Worst density within 150 um of each pad, typical corner, percent of the DC limit
   :header-rows: 1

   * - Pad
     - VDD
     - VSS
   * - North
     - 54.6, Metal1 rail (1186.59, 2426.76), north strip
     - 47.2, Metal1 rail (1457.32, 2460.78), north strip
   * - South, under the spine
     - 34.6, Metal1 rail (1457.78, 340.20)
     - 35.6, Metal1 rail (1458.26, 336.42)
   * - South, west
     - 7.9, Metal1 rail
     - 13.7, Metal1 rail
   * - East
     - 6.7, TopMetal1 ring
     - 6.5, TopMetal1 ring
   * - West
     - 6.0, TopMetal1 ring
     - 5.4, TopMetal1 ring

The north strip's strap takes the worst VDD rail from 68.6% to 54.6%, about
60% at the bound. The ring reaches 12.7% (TopMetal2 beside the south VDD
join), the straps 15.7% (a VSS TopMetal1 strap at the north VSS join) and
TopVia2 7.3%.

.. list-table:: Worst static drop of the top at peak, typical corner (mV)
   :header-rows: 1

   * - Rail
     - Release 1.1.1
     - New grid
   * - VDD
     - 5.72
     - 5.37
   * - VSS
     - 6.45
     - 5.10

On the routed top of release 1.2
-------------------------------

The grid was then solved on the routed top of release 1.2 (run chip-r12-1,
layout 13) with that layout's own sign-off activity, a full sign-off run of
the chip, by ``make report-ir-worst``, ``make report-ir-pads`` and ``make
check-current-density``. Every pad delivers at least 70% of its rail's mean
at the slow corner, the least being the south-west pair, and the north
strip's worst Metal1 rail reads 34.8% of the DC limit within 150 um of the
north VDD pad in the bound, against the 54.6% of the trial above, because
the rebuilt top draws less current at the spine's north end.

.. code-block:: text

   VDD  u_pad_south_vdd_1  south   15.75    70%     5.8%  rails Metal1 (702.22, 370.44)-(705.12, 370.44)
   VDD  all pads                  112.57  mean 22.51 mA at 1.08 V
   PASS: 10 pads, each at least 50% of its rail's mean and under 70% of the DC limit within 150 um
   PASS: 0 items over 70% of the DC limit; worst 37.8% on VDD Metal1 (1626.74, 2426.76)-(1627.00, 2426.76)

.. list-table:: Drop at 1.25 times peak, percent of each case's supply
   :header-rows: 1

   * - Case
     - Top VDD
     - Top VSS
     - Both VDD
     - Both VSS
   * - Slow (1.08 V, 125 C)
     - 0.568
     - 0.540
     - 0.786
     - 0.617
   * - Typical (1.20 V, 25 C)
     - 0.412
     - 0.391
     - 0.569
     - 0.447
   * - Fast (1.32 V, -40 C)
     - 0.319
     - 0.304
     - 0.441
     - 0.347
   * - Bound (1.32 V)
     - 0.557
     - 0.530
     - 0.771
     - 0.605

The top's share is 1.25% and both levels' limit 2%. Release 1.1.1 read
0.934% for the top (VSS, slow) and 1.045% for both levels (VDD, slow).

Not run or not checked
----------------------

- The sign-off command's power, parasitics and drop groups did not run on
  the new layout, because its workload activity takes longer to build than
  this run had. ``make report-ir-worst``, ``make check-current-density`` and
  ``make report-ir-pads`` were therefore not run on the new chip, and the
  drop per corner and at the bound against the 1.25% and 2% limits is open.
  The figures above are at the typical corner on release 1.1.1's placement,
  not on the new build's.
- The worst rail segments lie a few micrometres from a strap foot and carry
  one via stack's current, where the solver moves via nodes onto wire nodes
  up to 10 um away. They are judged as the solver gives them.
- The kit's DRC deck and LVS did not run on the new GDS. The router checks
  the cut rules of the new TopVia2 arrays, and ``make check-tm2-spacing``
  passes.
- The partition's sign-off groups (power, parasitics, drop) ran for the
  partition as built (``SIGNOFF PARTIAL``, 3 of 3 passed, 26.298 mW), and
  the partition is unchanged.
