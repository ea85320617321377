Chip ECO of the pair relation on the release 1.0.1 layout
==========================================================

The ECO adds the pair relation of the period reference (specification,
Pair relation) to the chip top of release 1.0.1. It starts from the routed
database ``build/chip/6_3_eco.odb``, which ``make`` rebuilds from the
release's sources, and edits it with ``flow/chip/eco_relation.tcl``
(``make eco``, 4 threads). Figures are from the flow's own extraction and
timer at the slow corner (setup) and the fast corner (hold). The released
database reads +0.166 ns and +0.086 ns there.

Synthesis of the changed RTL maps about 3,700 of the 12,000 endpoints'
cones differently from the released netlist, although their function is
the same, so copying every cone that differs would have rebuilt a third of
the top. ``scripts/eco_cones.py`` carries only the registers named in
``eco/ecd_chip_relation.carry`` and every new register, and the equivalence
proof of the result against the changed RTL (``make eq-chip-eco``) shows
that the list is whole.

Runs that decided the script:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS
     - Hold WNS
     - Cause and next step
   * - first RTL (relation sent as ``ref_late``), new registers hung on the
       nearest released clock leaves with room
     - -0.769
     - +0.079
     - Every leaf near the new logic already drove eight sinks, so the nearest
       leaves with room were 430 to 640 um away, and the new registers were
       clocked 1.1 ns before the registers that feed them. The script now
       makes new leaf buffers, copies of the nearest leaf, on parent nets
       with room.
   * - same, new leaves, repaired once on the extracted routes
     - +0.166
     - +0.091
     - Design repair inserted 27 buffers in 19 nets that the change did not
       touch, and it tries to buffer the weight SRAM's read data, which the
       plan keeps as plain wires. It is now held to the new nets by marking
       every released cell and net ``dont_touch`` around it.
   * - revised RTL after the review, cells placed at the mean of their pins,
       three repair rounds
     - -2.675
     - +0.020
     - The reference mux, written as a loop over the references, came out
       about twenty gates deep. It is now a parallel decode: six positions
       of the reference's count against two masks per pair.
   * - parallel decode, mean placement
     - -0.317
     - +0.088
     - Long nets between the four partitions' boundary registers, a pair of
       rebuffered inverters on every hop. The choice of reference and the
       masks are now registered, so only the reference's own bits and the
       frame 1 flag reach the reference registers in the same cycle.
   * - registered choice and masks, mean placement
     - -0.483
     - +0.093
     - Placement still spreads each path. The new cells are now placed by
       the timing-driven global placer with every released cell fixed, and
       legalized alone.
   * - registered choice, placed by timing, two repair rounds
     - +0.153
     - +0.080
     - closed at the flow's margin
   * - final RTL (frame 1 decoded in its step cycle), up to five repair
       rounds
     - +0.152
     - +0.084
     - final

The final ECO adds 1,085 cells (712 from the changed synthesis, 5 clock leaf
buffers, the rest repair buffers and hold cells), removes the 53 gates and
buffers that fed the sixteen reference registers, moves 17 released cells
in legalization and repair, and reroutes 3,378 nets, with 0 router
violations and 0 antenna violations. The sign-off command counts the same
cells and 5,982 rerouted nets, because it also counts the wires that the
router moved beside the rerouted ones. Its own targets stand in
``signoff/ecd_chip_eco.toml`` and the sign-off run of the release
(chip-eco-signoff-1) gives the figures against them.

.. code-block:: text

   eco: 712 cells created
   eco: 16 pins rewired
   eco: 1085 cells added, 53 removed, 17 moved, 3378 nets rerouted
   slack: eco            slow       setup WNS   0.152 TNS     0.000   hold WNS   0.261 TNS     0.000
   slack: eco            fast       setup WNS   1.610 TNS     0.000   hold WNS   0.084 TNS     0.000

``make eq-chip-eco`` proves the ECO's netlist equal to the changed RTL
(EQUIVALENT, with scan held off). Against the released RTL the same job
ends INCONCLUSIVE (exit 2), not EQUIVALENT: the difference needs a relation
taken and then used, which the checker's search after reset did not reach.
``make sim-scan-chip`` and ``make sim-bist-chip`` pass on the ECO's netlist,
with the chains at their released lengths of 2,093 and 2,094 flops.

Not run on the ECO's layout: the drop, current density and idle power
checks, which stand from the released layout because the grid, the pads and
the partition did not change and the top gained 0.9% of its cells, and the
weight SRAM clock report.
