chip-r123-1: the top laid out again with the new near flag
==========================================================

The top was laid out from synthesis with ``make chip THREADS=4`` on the
partition as built, which equals release 1.2.2's (part-signoff-11). Four
stops came first:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Change that followed
   * - 1
     - clock tree step stopped: the tree net that leads the weight SRAM's
       read registers already drove 7 pins, and the check added the two
       clock pins against the fanout of 8
     - count the buffer beside the macro, one load (59de6cb)
   * - 2
     - setup -0.164 ns after repair on the global routes, the transform's
       product paths at -0.25 ns before it; +0.097 ns behind the tree,
       where the repair aims at 0 ns
     - repair to 0.3 ns behind the tree
   * - 3
     - global routes -0.019 ns, then -0.128 ns after a repair that rebuilt
       1,480 cones of logic (an XNOR driving 85 fF on a rerouted wire)
     - the route-stage repair rebuilds no logic (639c39f)
   * - 4
     - routed +0.205 ns, final +0.238 ns, but 65.3% of the rows
     - rows for a repair share of 15.8%, all that the spine and strips hold
       (5f12e3b)
   * - 5
     - routed +0.152 ns, final +0.098 ns: the ECO kept no move and still
       unrouted 1,003 nets; flat timing +0.059 ns against the 0.1 ns margin
     - the ECO's repair changes a few cells at a time (32d78ab)
   * - 6
     - routed and final +0.152 ns, hold +0.108 ns, 63.8% of the rows, no
       router violation
     - the layout of this run

Three further attempts on the layout of attempt 5 each came out worse and
were dropped: repair behind the tree to 0.45 ns (-0.284 ns on the global
routes), the route-stage repair without pin swaps and with a higher price
on slack (-0.009 ns routed), and sizing every drive-1 gate on the worst
path to each end below 0.26 ns to drive 2 before the ECO's repair
(-0.537 ns after two rounds).

Figures of the final layout, from the flow unless named:

.. code-block:: text

   slack: final          slow       setup WNS   0.152 TNS     0.000   hold WNS   0.305 TNS     0.000
   slack: final          fast       setup WNS   1.624 TNS     0.000   hold WNS   0.108 TNS     0.000
   pass  routed rows at 64% +- 1            63.8% (494560 of 775268 um2)
   pass: flat slow: worst slack +0.113 ns, every endpoint constrained (51.8 s)
   pass: flat fast: worst slack +0.110 ns, every endpoint constrained (54.0 s)

The worst paths run from the transform's operand registers through the
multipliers to ``product_low``, with drive-1 gates of 0.3 to 0.6 ns each.
The setup stays below release 1.0.1's +0.236 ns, which the chip's sign-off
goal holds (chip-signoff-10).
