Runs
====

One row per layout or sign-off run that decided something. Slack is in ns at
the slow corner for setup and the fast corner for hold, as the flow's own
timer or the sign-off command read it (marked). Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - Router DRC
     - Cell area (um2)
     - Record
   * - part-sizing
     - partition
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 341,165 (2 taps)
     - :doc:`part-sizing`
   * - part-place-1
     - partition
     - placement, W 912.48 um
     - +0.328
     - 0
     - not run
     - not run
     - not run
     - 405,192
     - :doc:`part-place-1`
   * - chip-place-1
     - chip
     - placement on the partition abstract, W 885.60 um
     - +0.217
     - 0
     - not run
     - not run
     - not run
     - 418,125
     - :doc:`chip-place-1`
   * - part-route-1
     - partition
     - GDS and views, W 885.60 um
     - +0.190 (flow), +0.278 (sign-off)
     - 0
     - +0.094 (flow), +0.080 (sign-off)
     - 0
     - 0
     - 421,450
     - :doc:`part-route-1`
   * - part-signoff-1
     - partition
     - full sign-off of part-route-1
     - +0.278
     - 0
     - +0.080
     - 0
     - 0
     - 421,450
     - :doc:`part-signoff-1`
   * - chip-route-1
     - chip
     - detailed route; final stage stopped on the weight SRAM's supply
     - +0.079
     - 0
     - +0.094
     - 0
     - 0
     - not read
     - :doc:`chip-route-1`
   * - part-signoff-2
     - partition
     - full sign-off, SIGNOFF PASS
     - +0.278
     - 0
     - +0.080
     - 0
     - 0
     - 421,450
     - :doc:`part-signoff-2`
   * - chip-signoff-1
     - chip
     - full sign-off of commit 981b184, stopped in the mutant runs
     - +0.185 (func), -1.859 hold in shift
     - 0
     - +0.073
     - 0
     - 0
     - not read
     - :doc:`chip-signoff-1`
   * - chip-timing-2
     - chip
     - slack, crossings and equivalence of commit 0013cc0
     - +0.008
     - 0
     - +0.082
     - 0
     - 0
     - not read
     - :doc:`chip-timing-2`
   * - chip-signoff-2
     - chip
     - full sign-off of commit 3f29f8c, SIGNOFF OPEN
     - +0.008
     - 0
     - +0.082
     - 0
     - 0
     - 439,370
     - :doc:`chip-signoff-2`
   * - part-signoff-3
     - partition
     - full sign-off on the trimmed file list, SIGNOFF PASS
     - +0.278
     - 0
     - +0.080
     - 0
     - 0
     - 421,450
     - :doc:`part-signoff-3`
   * - idle-power-1
     - both
     - idle and peak power of the routed netlists, 5.65%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`idle-power-1`
   * - flat-timing-1
     - both, flat
     - flat timing of both routed netlists, every mode
     - +0.037
     - 0
     - +0.092
     - n/a
     - n/a
     - n/a
     - :doc:`flat-timing-1`
   * - chip-signoff-3
     - chip
     - full sign-off of commit abff220, SIGNOFF PASS
     - +0.051
     - 0
     - +0.084
     - 0
     - 0
     - 443,173
     - :doc:`chip-signoff-3`
   * - rtl-freeze
     - both
     - RTL frozen at commit a82350c
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`rtl-freeze`
   * - chip-scan-1
     - chip
     - detailed route, segments by clock branch with lockup latches
     - +0.089
     - 0
     - +0.100
     - 0
     - 0
     - not read
     - :doc:`chip-scan-1`
   * - floorplan-2
     - both
     - detailed route, rows under the core ring, W 911.04 um, die 2,792.6 um
     - +0.096
     - 0
     - +0.099
     - 0
     - 0
     - 463,184 (top)
     - :doc:`floorplan-2`
   * - part-signoff-4
     - partition
     - release, full sign-off of commit aad8308, SIGNOFF PASS
     - +0.270
     - 0
     - +0.087
     - 0
     - 0
     - 427,516
     - :doc:`part-signoff-4`
   * - chip-signoff-4
     - chip
     - release, full sign-off of commit aad8308, SIGNOFF OPEN on the die area
     - +0.028
     - 0
     - +0.096
     - 0
     - 0
     - 463,530
     - :doc:`chip-signoff-4`
   * - flat-timing-2
     - both, flat
     - every mode at three corners, flow and sign-off extraction
     - +0.028
     - 0
     - +0.088
     - n/a
     - n/a
     - n/a
     - :doc:`flat-timing-2`
   * - idle-power-2
     - both
     - idle and peak power on the chip's workload, 6.84% and 6.88%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`idle-power-2`
   * - power-grid-1
     - both
     - static drop and current density at 1.25 times peak
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`power-grid-1`
   * - netlist-sims-1
     - both
     - scan shift with and without delays, BIST, on the release netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`netlist-sims-1`
   * - latency-2
     - chip
     - latency cases after resets, enables and dropped frames, 27 cycles
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`latency-2`
   * - chip-timing-3
     - chip
     - detailed route, weight SRAM clocked 0.36 ns ahead of its read registers, sign-off slack
     - +0.237 (sign-off)
     - 0
     - +0.084 (sign-off)
     - 0
     - 0
     - 470,017
     - :doc:`chip-timing-3`
   * - power-grid-2
     - both
     - static drop and current density at 1.25 times peak at every corner and a bound
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`power-grid-2`
   * - handoff-sdc-1
     - both
     - hand-off constraints written to read alone, timed against the project's
     - +0.166 (chip, flow)
     - 0
     - +0.086 (chip, flow)
     - n/a
     - n/a
     - n/a
     - :doc:`handoff-sdc-1`
   * - part-signoff-5
     - partition
     - release 1.0.1, full sign-off of commit f52a5f8, SIGNOFF PASS
     - +0.270
     - 0
     - +0.087
     - 0
     - 0
     - 427,516
     - :doc:`part-signoff-5`
   * - chip-signoff-5
     - chip
     - release 1.0.1, full sign-off of commit f52a5f8, SIGNOFF OPEN on the die area
     - +0.237
     - 0
     - +0.084
     - 0
     - 0
     - 470,017
     - :doc:`chip-signoff-5`
   * - ci-1
     - both
     - CI in three lanes, 20 steps in 19 min 25 s at f52a5f8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`ci-1`
   * - chip-eco-1
     - chip
     - ECO of the pair relation on the release 1.0.1 layout, detailed routing
     - +0.103 (flow)
     - 0
     - +0.113 (flow)
     - not read (incremental routing)
     - 0
     - n/a
     - :doc:`chip-eco-1`
   * - eco-defect-1
     - chip
     - tie cases on release 1.0.1 and on the changed RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`eco-defect-1`
   * - ci-2
     - both
     - CI with the ECO's lane, 25 steps in 24 min 12 s at 1930aee
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`ci-2`
   * - part-signoff-6
     - partition
     - release 1.1, full sign-off of commit 1930aee, SIGNOFF PASS
     - +0.270
     - 0
     - +0.087
     - 0
     - 0
     - 427,516
     - :doc:`part-signoff-6`
   * - chip-eco-signoff-1
     - chip
     - release 1.1, full sign-off of the ECO's layout at commit 1930aee, SIGNOFF OPEN on the die area
     - +0.273
     - 0
     - +0.086
     - not read (incremental routing)
     - 0
     - 487,478
     - :doc:`chip-eco-signoff-1`
   * - mutants-eco-1
     - chip
     - each surviving mutant of release 1.1 caught or proved unseen on the changed RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`mutants-eco-1`
   * - ir-eco-1
     - chip
     - drop over corners on the ECO's layout, south VDD pads joined to the core ring
     - +0.273
     - 0
     - +0.086
     - not read (incremental routing)
     - 0
     - 487,478
     - :doc:`ir-eco-1`
   * - chip-eco-2
     - chip
     - ECO of release 1.1.1: scan chains, repeaters on long new wires, eleven variants
     - +0.172
     - 0
     - +0.102
     - not read (incremental routing)
     - 0
     - 492,827
     - :doc:`chip-eco-2`
   * - ci-3
     - both
     - CI of release 1.1.1 on commit 85b28c6, 26 of 26 steps in 27 min 49 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`ci-3`
   * - part-signoff-7
     - partition
     - release 1.1.1, full sign-off of commit 85b28c6, SIGNOFF PASS
     - +0.270
     - 0
     - +0.087
     - 0
     - 0
     - 427,516
     - :doc:`part-signoff-7`
   * - chip-eco-signoff-2
     - chip
     - first release run of 1.1.1 at commit 6e7b7f5, SIGNOFF FAIL on the frozen start and Slt.c.TM2
     - +0.172
     - 0
     - +0.102
     - not read (incremental routing)
     - 2 (sign-off DRC)
     - 492,827
     - :doc:`chip-eco-signoff-2`
   * - chip-eco-signoff-3
     - chip
     - release 1.1.1, full sign-off of the ECO's layout at commit 85b28c6, SIGNOFF OPEN on the die area and the ECO's setup goal
     - +0.172
     - 0
     - +0.102
     - not read (incremental routing)
     - 0
     - 492,827
     - :doc:`chip-eco-signoff-3`
   * - ir-grid-1
     - chip
     - grid from all ten core supply pads and the north strip's VDD strap, solved on release 1.1.1's layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`ir-grid-1`
   * - mutants-1
     - both
     - mutants and coverage of release 1.2's RTL, the chip bench's relation checks, every survivor answered
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`mutants-1`
   * - chip-r12-1
     - chip
     - release 1.2's top from synthesis, 13 layouts: extraction, timing ECO, clock tree and rows
     - +0.286 (flow), +0.336 (sign-off)
     - 0
     - +0.104 (flow), +0.106 (sign-off)
     - 0
     - 0
     - 478,180
     - :doc:`chip-r12-1`
   * - part-signoff-8
     - partition
     - release 1.2, full sign-off of commit e92fd9e, SIGNOFF PASS
     - +0.270
     - 0
     - +0.087
     - 0
     - 0
     - 427,516
     - :doc:`part-signoff-8`
   * - chip-signoff-6
     - chip
     - release 1.2, full sign-off of the rebuilt top at commit e92fd9e, SIGNOFF OPEN on the die area
     - +0.336
     - 0
     - +0.106
     - 0
     - 0
     - 478,180
     - :doc:`chip-signoff-6`
   * - release-checks-1
     - both
     - three own checks of the release run mended and run again on its build
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`release-checks-1`
   * - ci-4
     - both
     - CI of release 1.2, 21 of 21 steps: e92fd9e in 57 min 43 s beside the release run, 7e04c13 alone in 48 min 21 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`ci-4`
   * - repairs-1
     - both
     - seven RTL faults of release 1.2, each check failing on release 1.2 and passing on b2d9951
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`repairs-1`
   * - part-route-2
     - partition, chip
     - GDS three times: release 1.2's flow stopped at global routing (1 gcell over); routing mode; hold margin 0.14 ns
     - +0.415 (sign-off slack check, last)
     - 0
     - +0.098 (sign-off slack check, last)
     - 0
     - 0
     - 427,469
     - :doc:`part-route-2`
   * - part-signoff-9
     - partition
     - full sign-off of release 1.2.1, SIGNOFF PASS
     - +0.415 (sign-off)
     - 0
     - +0.098 (sign-off)
     - 0
     - 0
     - 427,469
     - :doc:`part-signoff-9`
   * - chip-signoff-7
     - chip
     - full sign-off of release 1.2.1, SIGNOFF OPEN on the die area
     - +0.356 (sign-off)
     - 0
     - +0.109 (sign-off)
     - 0
     - 0
     - 489,266
     - :doc:`chip-signoff-7`
   * - ci-5
     - both
     - CI of c062c7a beside the release run, 22 of 22 steps in 92 min 8 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`ci-5`
   * - chip-r122-1
     - chip
     - GDS four times: global-route repair to 0.35 ns of setup by sizing; a buffer drives the weight SRAM's clock pins
     - +0.310 (flow), +0.363 (sign-off slack check)
     - 0
     - +0.111 (flow), +0.108 (sign-off slack check)
     - 0
     - 0
     - 484,428
     - :doc:`chip-r122-1`
   * - repairs-2
     - chip
     - testbench runs on release 1.2.1's RTL and the repaired pair relation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`repairs-2`
   * - chip-signoff-8
     - chip
     - layout checks of release 1.2.2, 26 passed, goals open on the die area; bench, mutants and coverage passed in chip-bench-1
     - +0.363 (sign-off)
     - 0
     - +0.108 (sign-off)
     - 0
     - 0
     - 484,430
     - :doc:`chip-signoff-8`
   * - chip-bench-1
     - chip
     - lock, design, bench, mutants and coverage of release 1.2.2, all passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`chip-signoff-8`
   * - part-signoff-10
     - partition
     - full sign-off in the release run of f257f69 (release 1.2.2), SIGNOFF PASS
     - +0.415 (sign-off)
     - 0
     - +0.098 (sign-off)
     - 0
     - 0
     - 427,469
     - :doc:`part-signoff-10`
   * - chip-signoff-9
     - chip
     - full sign-off in the release run of f257f69 (release 1.2.2), SIGNOFF OPEN on the die area; every own check passed
     - +0.363 (sign-off)
     - 0
     - +0.108 (sign-off)
     - 0
     - 0
     - 484,428
     - :doc:`chip-signoff-9`
   * - antenna-1
     - both
     - the kit's stricter antenna deck on the GDS of the release run, no item
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`antenna-1`
   * - bench-near-1
     - chip
     - testbench runs of the corrected frame starts, near_stop passes, near_wait fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`bench-near-1`
   * - chip-bench-2
     - chip
     - lock, design, bench, mutants and coverage on the testbench of b03566a, all passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`bench-near-1`
   * - near-flag-1
     - chip
     - simulation: near_wait fails on the former RTL and passes on the new
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`near-flag-1`
   * - part-signoff-11
     - partition
     - full sign-off, SIGNOFF PASS
     - +0.415 (sign-off)
     - 0
     - +0.098 (sign-off)
     - 0
     - 0
     - 427,470
     - :doc:`part-signoff-11`
   * - chip-r123-1
     - chip
     - GDS
     - +0.152 (flow)
     - 0
     - +0.108 (flow)
     - 0
     - 0
     - 494,560
     - :doc:`chip-r123-1`
   * - chip-bench-3
     - chip
     - lock, design, bench and coverage on the bench of 69444da, passed; mutants not ended
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`chip-signoff-10`
   * - chip-signoff-10
     - chip
     - timing groups on the layout of 32d78ab; goals miss setup
     - +0.201 (sign-off)
     - 0
     - +0.107 (sign-off)
     - n/a
     - n/a
     - n/a
     - :doc:`chip-signoff-10`
   * - ci-bench-build-1
     - chip
     - function checks on the bench built in forks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`ci-bench-build-1`
   * - far-relation-1
     - chip
     - RTL bench runs and the relation search
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`far-relation-1`
   * - chip-r123-2 (attempt 2)
     - chip
     - GDS; sign-off electrical failed
     - +0.306
     - 0
     - +0.115
     - 0
     - 0
     - 502,594
     - :doc:`chip-r123-2`
   * - chip-signoff-11
     - chip
     - full sign-off, FAIL: electrical, goals, record
     - +0.362 (sign-off)
     - 0
     - +0.114 (sign-off)
     - n/a
     - n/a
     - 502,590
     - :doc:`chip-signoff-11`
   * - chip-r123-2 (attempt 3)
     - chip
     - GDS
     - +0.293
     - 0
     - +0.105
     - 0
     - 0
     - 497,592
     - :doc:`chip-r123-2`
   * - chip-signoff-12
     - chip
     - full sign-off with record, SIGNOFF OPEN on the die area
     - +0.349 (sign-off)
     - 0
     - +0.103 (sign-off)
     - n/a
     - n/a
     - 497,590
     - :doc:`chip-signoff-12`
   * - canceller-rounding-1
     - partition
     - simulation: the canceller test at every step shift, on a short rounding and on the RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`canceller-rounding-1`
