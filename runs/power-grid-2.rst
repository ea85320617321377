Power grid over corners
=======================

Release 1.0 analysed static drop and supply current density at the typical
corner alone (power-grid-1). This run analyses both levels at the slow,
typical and fast corners and at a bounding case, which puts the fast
corner's currents in the metal at 125 C. It uses the layouts and workloads
of the release's sign-off runs (part-signoff-4 and chip-signoff-4, commit
aad8308). The specification's Drop over corners section derives the bound
and gives the currents and sheet resistances of each corner. The run is
``make report-ir-worst`` with ``IR_PART_RUN`` and ``IR_CHIP_RUN`` set to
those runs and ``IR_WORST_PART_VIEWS`` to the release's partition views. It
took 1 minute 50 seconds on four threads.

Method
------

For each level and corner, OpenROAD reads the corner's Liberty views, the
sign-off run's layout and parasitics of that corner, the functional SDC and
the workload's activity as the sign-off run recorded it, and writes the
power of each instance. OpenROAD's ``analyze_power_grid`` then solves each
rail with those powers. As in release 1.0, the pads are left out, the chip
takes each partition as one sink at the partition's own power, the chip is
fed at its ten core supply pads and the partition at its TopMetal1 supply
pins, and the partition's drop is added to the chip's. Every wire and via
resistance is the technology LEF's times 1 + 3.53e-3 (T - 25 C). Drop and
current are scaled by 1.25 from peak, which is exact for a static grid.

Given the sign-off runs' instance powers and resistances, the solver session
wrote the release's voltage and current files byte for byte at both levels.
Its own power at the typical corner lies 0.6% above sign-off's in the
partition (26.54 against 26.39 mW) and 1.5% above in the top (11.43 against
11.26 mW). With the SDC's clock the timer gives clock pins the full clock
rate, gated branches included, and without it the partition comes to
26.32 mW. The timer leaves 384 pins of the partition and 1,461 of the top at
no activity, on nets driven from the SRAMs' and the partitions' clocked
outputs, directly or through buffers.

.. code-block:: text

   corner           supply V temp C ecd_part mW   top mW  chip mW  chip mA metal R
   slow_1p08V_125C      1.08    125       22.02     9.27    97.37    90.16   1.353
   typ_1p20V_25C        1.20     25       26.54    11.43   117.57    97.98   1.000
   fast_1p32V_m40C      1.32    -40       32.23    13.75   142.69   108.10   0.771
   ir_worst: bound: the currents of fast_1p32V_m40C in the metal of slow_1p08V_125C (resistance x 1.353)

Drop
----

Each corner is judged in percent of its own supply, and the bound in percent
of 1.32 V, the supply of the fast corner whose current it carries. The
percentage of 1.08 V is given beside it. Every figure is at 1.25 times peak.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Release 1.0, typical (mV, % of 1.20 V)
     - Bound (mV)
     - Bound, % of 1.32 V
     - Bound, % of 1.08 V
     - Limit (%)
   * - Partition
     - VDD
     - 1.884, 0.157
     - 2.836
     - 0.215
     - 0.263
     - 0.750
   * - Partition
     - VSS
     - 0.665, 0.055
     - 0.996
     - 0.075
     - 0.092
     - 0.750
   * - Top
     - VDD
     - 10.441, 0.870
     - 15.670
     - 1.187
     - 1.451
     - 1.250
   * - Top
     - VSS
     - 7.634, 0.636
     - 11.454
     - 0.868
     - 1.061
     - 1.250
   * - Both added
     - VDD
     - 12.325, 1.027
     - 18.506
     - 1.402
     - 1.714
     - 2.000
   * - Both added
     - VSS
     - 8.299, 0.692
     - 12.450
     - 0.943
     - 1.153
     - 2.000

.. code-block:: text

   level     net  analysed mW  drop mV  drop % at margin % limit %  worst terminal, nearest feed of the rail
   ecd_chip  VDD       143.00   12.536   0.950       1.187   1.250  clkbuf_leaf_45__00368_ (1483.2, 779.2), 656 um from u_pad_south_vdd_0 (south)
   ecd_chip  VSS       143.00    9.163   0.694       0.868   1.250  clkbuf_leaf_2__00368_ (1457.0, 872.8), 737 um from u_pad_south_vss_0 (south)
   PASS: worst rail VDD drops 1.402% over both levels at 1.25 x peak, budget 2%

Both rails stay under 2% in every case, and each level holds its share at
every real corner and in the bound. The highest drop in percent is the slow
corner's, whose current per volt is the highest. The worst point is still
the middle of the spine, 656 um from the south VDD pad at mid-side, as in
release 1.0.

.. list-table::
   :header-rows: 1

   * - Corner, in % of its own supply
     - Partition VDD
     - Top VDD
     - Both, VDD
     - Both, VSS
   * - Slow (1.08 V, 125 C)
     - 0.219
     - 1.208
     - 1.427
     - 0.960
   * - Typical (1.20 V, 25 C)
     - 0.158
     - 0.876
     - 1.034
     - 0.697
   * - Fast (1.32 V, -40 C)
     - 0.122
     - 0.678
     - 0.800
     - 0.539
   * - Bound (fast current, 125 C metal, of 1.32 V)
     - 0.215
     - 1.187
     - 1.402
     - 0.943

Taken in percent of 1.08 V, which mixes the fast corner's current with the
slow corner's supply, the bound gives 1.451% for the top's VDD, over its
share of 1.25%, and 1.714% for both levels, under 2%. The split of the
budget between the levels then leaves no room at the top, which stays a
weakness of the grid in the spine.

Current density
---------------

The bound's currents are the fast corner's, since one factor on every
resistance moves no current. Each item rises by about 1.11 over release 1.0,
the ratio of the currents, and the worst stands at 25.2% of the DC limit,
against the bar of 70%. Shares of 70% of the limit, worst first (chip, then partition):

.. list-table::
   :header-rows: 1

   * - Structure
     - Layer
     - Net
     - Release 1.0
     - Bound
     - Place
   * - Vias
     - TopVia2
     - VSS
     - 32.4%
     - 35.9%
     - (1291.60, 322.49), south VSS pad strip on a strap end
   * - Rails
     - Metal1
     - VDD
     - 31.7%
     - 35.2%
     - (1056.68, 2426.76), in the north strip
   * - Pad ring
     - TopMetal1
     - VSS
     - 23.1%
     - 25.6%
     - north-east corner
   * - Pad ring
     - Metal3 to Metal5
     - VDD
     - 18.7%
     - 20.8%
     - east VDD pad
   * - Straps
     - TopMetal2
     - VDD
     - 13.4%
     - 14.9%
     -
   * - Partition pins
     - TopMetal1
     - VDD
     - 10.6%
     - 11.8%
     -
   * - Ring
     - TopMetal1
     - VDD
     - 9.7%
     - 10.8%
     -
   * - Partition rails
     - Metal1
     - VDD
     - 24.3%
     - 27.0%
     - (837.23, 378.00) in the partition

.. code-block:: text

   PASS: 0 items over 70% of the DC limit; worst 25.2% on VSS TopVia2 (1291.60, 322.49) via6_7_5000_3630_1_2_1960_1960
   PASS: 0 items over 70% of the DC limit; worst 18.9% on VDD Metal1 (837.23, 378.00)-(837.45, 378.00)

Beside the ten core supply pads the worst item stands at 4.2% to 35.9% of
the budget, the south VSS pad at mid-side being the highest.

Not run or not checked
----------------------

- The sign-off command was not run at another power corner. Its IR check
  takes the LEF's resistances at every corner, so it cannot give the metal
  at 125 C.
- The kit has no Liberty for the fast process at 125 C, so leakage of such a
  die is not in the bound. At the slow corner leakage is 0.1% of the power.
- Glitch power is left out, since the activity comes from a run without
  cell delays.
- TopMetal2 keeps the LEF's 0.0145 ohm/sq. A single solver run at the kit's
  maximum of 0.0152 ohm/sq, outside the target, raised the top's bound drop
  by 1.1% on VDD and 0.8% on VSS.
- From the fast corner to the bound the top's drop rose 1.751 times where
  the resistance rose 1.755 times, so a small part of the solver's network
  keeps its resistance. The partition's drop scaled exactly.
- The partitions count at their testbench's power, as in release 1.0, which
  is above what the chip's workload gives them.
- The drop maps of the bound show the pattern of release 1.0 at 1.50 times
  the scale, so the maps in the documents were kept.

Release 1.0.1
-------------

``make signoff`` at commit f52a5f8 runs ``make report-ir-worst`` on its own
sign-off runs (part-signoff-5 and chip-signoff-5). Both levels added, VDD
drops 1.426% at the slow corner, 1.034% at the typical corner, 0.800% at
the fast corner and 1.401% in the bound (of 1.32 V), and VSS at most
0.958%. The top's VDD in the bound is 1.187% of 1.32 V and 1.451% of
1.08 V. The worst current density in the bound is 25.1% of the DC limit,
on a Metal1 rail of the chip's north strip, and 18.8% in the partition.
