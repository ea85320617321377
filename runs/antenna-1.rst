antenna-1: the kit's stricter antenna deck on both levels
=========================================================

The router's antenna check and the kit's own antenna deck take a net as
protected when any diode joins it, even one that only a higher metal
reaches, and the partition's abstract carries no antenna figures into the
chip's routing. A gate at a partition's edge could therefore pass both while
its lower metal charges it unprotected. The chip flow puts an antenna
diode within 160 um of each partition input and of each gate that a
partition output drives, but no check had read the GDS for this.

``make check-antenna-strict`` writes a copy of the kit's deck that counts a
diode only where it joins the net at the layer being judged, runs it on the
partition's and the chip's GDS, and fails on any item, or where the kit's
deck no longer takes the edits. Its cases draw an inverter with a Metal1
wire on its input (``make check-antenna-strict-cases``, in CI).

.. code-block:: text

   === antenna_diode_above
   OVER: Ant.b_Metal1 2 items (7.1 Ant.b_Metal1: Max. ratio of cumulative Metal1 area to connected Gate area (without protection diode) = 200.0.)
   pass: antenna_diode_above (fail, exit 1)
   ...
   5 passed, 0 failed

The kit's own deck finds nothing in ``antenna_diode_above``, where the diode
joins through Metal2 alone.

On the GDS of the release run of commit f257f69 (runs part-signoff-10 and
chip-signoff-9), whose layouts equal release 1.2.2's:

.. code-block:: text

   antenna: deck ended with exit 0 after 225 s
   PASS: ecd_part has no antenna item in 31 rules
   antenna: deck ended with exit 0 after 1022 s
   PASS: ecd_chip has no antenna item in 31 rules

.. list-table::
   :header-rows: 1

   * - GDS
     - Items, stricter deck
     - Time
   * - partition
     - 0 of 31 rules
     - 4 minutes
   * - chip, partitions merged
     - 0 of 31 rules
     - 17 minutes

The same run on the GDS of the layout build of chip-signoff-8, whose DEF
equals this one, gave the same result. The check joins the release list of
own checks from commit 15741f7; the release run of f257f69 predates it, so it
was run by hand on that run's GDS.
