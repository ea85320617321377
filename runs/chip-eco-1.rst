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
     - A sign-off preview of this layout read +0.111 ns of setup at the
       transform's weight read registers and +0.062 ns of hold into its
       probe store, both below release 1.0.1 (+0.237 ns and +0.084 ns). The
       new leaves had gone onto two released parent nets, one of them driven
       by a ``sg13g2_buf_2`` that then drove eight leaves, which clocks the
       transform's leaves under it later. New leaves now hang on new branch
       buffers at the released leaves' tree depth.
   * - branch buffers for the new leaves
     - +0.158
     - +0.098
     - The sign-off preview read +0.168 ns and +0.045 ns: the hold paths
       from the transform's boundary registers into its probe store read
       0.05 ns worse in sign-off than in the flow. The ECO now repairs to
       0.2 ns of setup and 0.1 ns of hold on the flow's extraction.
   * - margins 0.2 and 0.1 ns
     - +0.103
     - +0.113
     - The sign-off preview read +0.177 ns of setup and +0.085 ns of hold,
       but the weight SRAM's write enable, a released net that the new
       wires pass, read 0.626 ns of slew against 0.595 ns. The ECO now
       sizes up the buffer or inverter behind each released net over its
       slew limit and routes its nets again.
   * - slew fix of released nets
     - +0.103
     - +0.113
     - ``rebuffer1201`` from ``sg13g2_buf_2`` to ``sg13g2_buf_4``, and the
       electrical checks passed. The release run of this layout (commit
       ac6f4f9) then failed the clock checks: 331.5 ps of clock slew at the
       typical corner against 150 ps, at 36 of the new registers' clock
       pins. The leaves had been made before the timing-driven placement,
       which then moved their registers away from them. The clock branch is
       now built after placement.
   * - clock branch built after placement, groups split by place, leaves of
       ``sg13g2_buf_8``
     - +0.205
     - +0.113
     - The preview read 153.6 ps of clock slew at four pins with groups of
       eight registers. Leaves now take at most six.
   * - six registers a leaf
     - +0.203
     - +0.112
     - final. The sign-off preview passes its clock, electrical and timing
       checks: clock slew 110.7 ps, setup +0.273 ns and hold +0.086 ns, both
       above release 1.0.1's margins (+0.237 ns and +0.084 ns).

The final ECO adds 1,465 cells (573 gates and 135 registers from the changed
synthesis, 32 clock leaf buffers and 4 branch buffers, the rest repair
buffers and hold cells), removes the 53 gates and buffers that fed the
sixteen reference registers, moves 11 released cells in legalization and
repair, and reroutes 5,375 nets, with 0 router violations and 0 antenna
violations. The sign-off command counts 6,624 rerouted nets; it compares
every net's wires with the start, and the difference is likely the router
moving wires of nets beside the rerouted ones, which was not traced. The
slew step found no released net over its limit on this layout. Its own
targets stand in ``signoff/ecd_chip_eco.toml``, and the sign-off run of the
release (chip-eco-signoff-1) gives the figures against them.

.. code-block:: text

   eco: leaves of group0 copied at depth 13, 102 of them
   eco: clkbuf_eco_branch_0 on clknet_9_2_0__00368_ beside clkbuf_10_10__f__00368_ (44.7 um), 8 leaves
   eco: clkbuf_eco_branch_3 on clknet_9_1_0__00368_ beside clkbuf_10_9__f__00368_ (271.0 um), 8 leaves
   eco: 1465 cells added, 53 removed, 11 moved, 5375 nets rerouted
   slack: eco            slow       setup WNS   0.203 TNS     0.000   hold WNS   0.318 TNS     0.000
   slack: eco            fast       setup WNS   1.613 TNS     0.000   hold WNS   0.112 TNS     0.000

``make eq-chip-eco`` proves the ECO's netlist equal to the changed RTL
(EQUIVALENT, with scan held off). Against the released RTL the same job
ends INCONCLUSIVE (exit 2), not EQUIVALENT: the difference needs a relation
taken and then used, which the checker's search after reset did not reach.
``make sim-scan-chip`` and ``make sim-bist-chip`` pass on the ECO's netlist,
with the chains at their released lengths of 2,093 and 2,094 flops.

The release run's own checks ran the drop, current density and TopMetal2
checks and both flat timings on the ECO's layout (run chip-eco-signoff-1).
The idle power and weight SRAM clock reports ran on the released layout
only, because the grid, the pads and the partition did not change and the
top gained 1,465 cells.
