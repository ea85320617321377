Floorplan with rows under the core ring
=======================================

The partition read 64.5% of its rows as placed (about 67% with the clock tree
and hold cells) at W = 885.60 um, because W had been set to hold the top's
rows at 64% in a core that lost a 40 um band on every side to the TopMetal1
and TopMetal2 core ring. The cells use Metal1 to Metal5 only, so the rows
now run under the ring, and the ring is placed 10 um inside the pad cells.
The die was set to the kit's seal-ring and pad rules around a 27-pad side
(2,792.6 um in place of 2,800 um; the derivation is in the specification,
section Die and floorplan).

Runs floor-1 to floor-5 were made on the RTL of commit 5710272 with the
scan stitching of that commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - floor-1
     - W = 911.04 um, die 2,792.6 um, rows under the ring
     - top 63.3%, flow setup -0.050 ns on the transform's sum path
   * - floor-2
     - top repair allowance 7.6%
     - VSS drop 1.71% against 1.0%: the partition's first TopMetal1 strap
       lay under the ring, so the power grid generator cut the VSS ring over
       all four partitions and left 4 pad connections of about 44
   * - floor-4
     - partition strap offset from 20 to 40 um
     - ring whole with 47 VSS pad connections; one gcell over capacity at
       the weight SRAM's south-east corner
   * - floor-5
     - weight SRAM halo from 10 to 15 um
     - no overflow, no router violation, setup +0.030 ns, hold +0.103 ns

On floor-5 the partition's routed cells took 421,057 um2 of its 679,614 um2
of rows (62.0%), and the top's 448,959 of 690,187 um2 (65.0%). The chip's
drop at peak was 0.69% on VDD and 0.50% on VSS, the partition's 0.10%. The
kit's DRC deck and the TopMetal2 spacing check passed on the chip.

With the period reference in the RTL and the top's scan segments stitched
by clock branch, global routing overflowed again in three gcells at the
weight SRAM's pin edge, and the top's routed cells came to 67.4% of rows cut
for an estimate with 7.6% for repair. A band of 20 um beside the SRAM's halo
now takes cells at half density, and the estimate takes 14% for repair. That
layout routed with no overflow, the top at 63.4% (463,184 of 730,858 um2)
and setup +0.096 ns, hold +0.099 ns in the flow.

Not run on floor-1 to floor-5: the chip's LVS and its full sign-off.
