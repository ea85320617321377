Flat timing of the release
==========================

Run flat-timing-2 is ``make check-flat-timing`` in the release run (commit
aad8308), once on each level's own extraction scaled to the corner, as in
flat-timing-1, and once on the parasitics that the sign-off command wrote
for each corner in part-signoff-4 and chip-signoff-4. Each corner runs in a
session of its own, with the chip's netlist and the partition's netlist
under each of the four copies, every mode and propagated clocks. The
typical corner is new. The sign-off extraction writes no wire for the nets
between a port and the pad pin that it abuts, so the script leaves those
154 drivers out there and counts them.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, flow extraction
     - Hold, flow extraction
     - Setup, sign-off extraction
     - Hold, sign-off extraction
   * - slow
     - +0.030 ns
     - +0.208 ns
     - +0.028 ns
     - +0.199 ns
   * - typ
     - +1.127 ns
     - +0.133 ns
     - +1.071 ns
     - +0.128 ns
   * - fast
     - +1.585 ns
     - +0.090 ns
     - +1.533 ns
     - +0.088 ns

The worst setup path at the slow corner runs inside the transform, from its
products to the axis sum (``product_low`` to ``axis_data``), and the worst
hold paths run into the segment SRAMs' data inputs inside the partitions.
No endpoint is unconstrained in any mode.

``core_clk`` at the registers' clock pins, flow extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, earliest to latest
     - Skew, all pins
     - Skew inside a partition
   * - slow
     - 2.002 to 2.496 ns
     - 0.283 ns
     - 0.128 ns
   * - typ
     - 1.246 to 1.565 ns
     - 0.189 ns
     - 0.089 ns
   * - fast
     - 0.824 to 1.032 ns
     - 0.121 ns
     - 0.060 ns

The earliest pin is a lockup latch's gate of the top's scan segments, which
opens on the falling edge; skew is read over the late arrivals and leaves
the derate between early and late out.
