Integration notes
=================

The channel partition ``ecd_part`` is hardened once and placed four times in
``ecd_chip``. This page tells you what the chip top must give each copy and
what it gets back. The ports are listed in :doc:`interface`.

Views
-----

``make handoff`` builds the hand-off views of both levels and copies them to ``build/handoff``, with the partition's named ``ecd_part.*``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Abstract
     - ``ecd_part.lef``
   * - Timing, one file per corner
     - ``ecd_part_slow.lib``, ``ecd_part_typ.lib``, ``ecd_part_fast.lib``
   * - Layout
     - ``ecd_part.gds``
   * - Netlist and parasitics
     - ``ecd_part.v``, ``ecd_part.spef``
   * - Constraints
     - ``ecd_part_func.sdc``, ``ecd_part_bist.sdc``, ``ecd_part_shift.sdc``
       (with ``ecd_part_common.sdc``)

Each timing view is written in a session with only its own corner loaded,
from constraints without a driving cell on the clock port. With several
corners loaded, the fast view would carry the slow clock-to-output and hide
hold misses at the top.

Placement
---------

Every signal pin is on the east edge in the R0 orientation. Place the west
pair as R0 and the east pair as MY, so that the pins face the spine. The pins
run from south to north in this order: samples and the PWM phase, clock,
reset and test, configuration, BIST, results. Samples enter at the south end,
beside the canceller and the carrier table.

The partition routes Metal1 to Metal5. Its supply pins are TopMetal1 straps,
which the top joins from its TopMetal2 straps with vias only. Keep top
signal wires off the partition, since Metal1 to Metal5 are blocked over it.

Clocks and resets
-----------------

``core_clk`` of each copy comes from its own root clock gate at the top,
enabled while that partition has work. ``rst_n`` is asserted asynchronously
and released on the core clock by the top's synchronizer. Every partition
input and output is registered inside, and the port budgets give half the
core period to each side of the boundary.

In ``test_mode`` every clock gate inside the partition is forced on. The two
scan chains enter on ``scan_in[1:0]`` and leave on ``scan_out[1:0]``. At the
top, chain k is a top segment followed by chain k%2 of partition k/2. The
top holds each ``scan_in`` low while ``scan_en`` is low, so the partition sees
constant scan inputs in function mode.

Power
-----

The drop limit of 2% at 1.25 times peak power is 1.6% at peak power, since
static drop scales with current. It is shared: 1.0% for the top and 0.6% for
the partition, each measured at peak power, the partition's from its own
supply pins. Feed each partition's TopMetal1 pins from TopMetal2 straps at
the pitch of the top's grid.
