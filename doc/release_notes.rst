Release notes
=============

Release 1.2.3 (in progress)
---------------------------

Release 1.2.3 mends the pair relation so that a partition whose port is
disabled and enabled again returns to its former frame start against every
partition that stayed up. The near flag, which read near and far at
alternate starts for a pair whose samples of channel 0 lie 2 and 3 cycles
apart, is cleared only where the other partition started 5 to 7 cycles
before, and a frame error clears it (run near-flag-1). The far relation
holds the offset of the two counts, -2 to +1 frames, taken at either
partition's start of frame 0, so that a pair up to two frames apart that
is never near keeps a relation too (run far-relation-1). The chip
testbench's near_wait and far_return scenarios run in the sign-off bench's
reference run, and each test, and each scenario of that run, runs in a fork
of its own, which took the bench's build from two hours to minutes (run
ci-bench-build-1). The partition is unchanged and signed off again
(part-signoff-11). The chip was laid out again from synthesis at 79d17b6,
with rows up to 65% of the estimate and a slew repair after setup repair at
placement (run chip-r123-2), and signed off in run chip-signoff-12. The
partition testbench's canceller test adapts at every step shift and reads
the coefficients back, and CI runs it at every tap count (run
canceller-rounding-1).

Open items: the die area (pad-limited); changes of the port enables faster
than the specified wait, and frame errors, which can move partitions
further apart than the relations hold; E values only two frames apart
after several frame errors.

Release 1.2.2
-------------

Release 1.2.2 is commit c725747. It repairs the pair relation of the
period reference, which walked the partitions a frame at each realignment
where ports were disabled and enabled in turn, and lays out the chip again
from synthesis. The partition is unchanged, and its layout and sign-off are
those of release 1.2.1 (part-signoff-9). The chip's layout comes from
``make chip THREADS=4`` on the tree of c725747, its sign-off from two runs
on that layout, one of the layout checks (chip-signoff-8) and one of the
bench, mutants and coverage on the testbench of this release (chip-bench-1),
and the own checks from two runs on the same build. A clean
``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=12`` run was
then made on commit f257f69, which changes only documents. It built both
levels with the same layouts, ran every sign-off and own check, and exited
0 in 167 minutes. The commits after f257f69 add the kit's stricter antenna
deck as an own check, the chip testbench's corrected frame starts at a port
stop with the near_stop scenario and the failing near_wait test, records
and documents.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off run
     - Verdict
   * - ``ecd_part``
     - part-signoff-10 (release run of f257f69)
     - ``SIGNOFF PASS``, 29 checks passed
   * - ``ecd_chip``
     - chip-signoff-9 (release run of f257f69)
     - ``SIGNOFF OPEN``, 29 checks passed, the goals open on the die area

What changed since release 1.2.1:

- A partition's reference is the elder of the eligible partitions related
  to it, or of all eligible ones where none is related, and a partition that
  is down while no eligible partition is related to it forgets its
  relations, so the relations of any three partitions agree.
- The near flag of a pair is judged 2 cycles after each frame start and
  kept while one partition is stopped.
- The specification asks for a wait between changes of the port enables
  until every running plane gives valid axis words again, and gives the
  offsets that the rules allow, from ``make relation-search``.
- The chip bench checks the elder, the enable_order scenario (ports
  disabled and enabled in turn around port 3) and the near_return scenario.
- The chip's global routes are repaired to 0.35 ns of setup by sizing, and
  a buffer beside the weight SRAM drives its clock pins (run chip-r122-1).
- The interface states that ``out_clk`` is low in reset.

Open items: the die area (pad-limited); changes of the port enables faster
than the wait above, and repeated frame errors, which can still move
partitions apart; a partition of a near pair whose starts lie 2 and 3
cycles apart in turn, which can come back a frame off where it waits on its
return (the near_wait test fails); CI's time against its 30-minute aim.

Release 1.2.1
-------------

Release 1.2.1 is commit ffcedd2. It repairs seven faults of release 1.2's
RTL, holds the response path to ``spi_miso`` and the SRAMs' read-data pins
to the limits that the protocol and the kit give, and lays out both levels
again. Its layouts and figures come from one
``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=12`` run on a
clean checkout of that commit with ``build/`` empty, which ran every
sign-off and own check in 134 minutes beside a CI run and exited 0. The
lock check judged nothing there, since no ``../shared/lock`` lay beside
that checkout; it passes in CI. The commits after it add a test case for
the sample spacing watch, records and documents, and drop the flat timing's
row of ``signoff/pending``, which the release run no longer needed. Release
1.2 stays buildable from commit af0831e.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off run
     - Verdict
   * - ``ecd_part``
     - part-signoff-9
     - ``SIGNOFF PASS``, 28 checks passed
   * - ``ecd_chip``
     - chip-signoff-7
     - ``SIGNOFF OPEN``, 28 checks passed, the outline goal open

What changed since release 1.2:

- A write of M or E breaks the window after a dump still in the pipeline,
  and judges that dump as usual.
- The phase loop takes the half turn only where ``|In| > |Qn|``, so it locks
  from every start phase.
- A write of the loop gain takes effect between two phase updates.
- The weight set is taken at the lowest-numbered running plane, so it
  changes with any port disabled.
- A port's frame error or overflow ends its partition's eligibility as a
  reference at once.
- The weight memory and the partitions refuse accesses for as long as
  ``STATUS`` shows BIST busy.
- An early marker is dropped with the samples up to the next marker, and
  the port holds a sample of channel 0 back where needed, so two samples of
  one channel reach a partition at least 8 cycles apart.
- The interface asks for 80 ns from the fall of ``spi_cs_n`` to the first
  rising edge of ``spi_sclk``, and the response path is bounded with its
  clock latency.
- Sign-off, the flows and the hand-off read the kit's own Liberty of every
  SRAM, so the read-data pins are held to 64 fF.
- The partition is placed for routing as well as timing, and its hold is
  repaired with a margin of 0.14 ns (run part-route-2).
- ``make sim-sample-spacing`` joins CI and the release checks.
- The chip bench's reference run passes with ``+seed=2``; the bench had
  counted a partition's first sample one cycle too late.

Open items: the die area (pad-limited); the pair relation's walk when
ports are disabled and enabled in turn, and a chain end's later
realignment, which the specification now lists as limits but the RTL does
not prevent; CI's time against its 30-minute aim.

Release 1.2
-----------

Release 1.2 is commit e92fd9e. It carries the pair relation of
release 1.1 in the chip's RTL and builds the top from synthesis, where
release 1.1.1 carried it as an ECO on release 1.0.1's routed top. The
partition is unchanged. Its layouts and figures come from one
``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=12`` run on a
clean checkout of that commit with ``build/`` empty, which ran every
sign-off and own check through without a restart in 99 minutes. It exited
2, because two own checks missed for faults of the checks (the pad report
read a drop analysis still being written beside it, and the flow's
prediction check judged scenes far from their limits). Commit f25ef69
mends them, and they pass on the release run's build (run
release-checks-1). Release 1.1.1 stays buildable from commit 85b28c6.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off run
     - Verdict
   * - ``ecd_part``
     - part-signoff-8
     - ``SIGNOFF PASS``, 29 checks passed
   * - ``ecd_chip``
     - chip-signoff-6
     - ``SIGNOFF OPEN``, 29 checks passed, the outline goal open

What changed since release 1.1.1:

- The ECO's RTL and test patches are part of the sources, and its patches,
  scripts and sign-off configuration are gone. ``make`` builds the revision
  from its own RTL, and ``make signoff`` signs off the partition and the
  rebuilt chip, whose sign-off configuration holds release 1.0.1's setup
  and hold slack as goals.
- The relation's registers are clocked through a root gate of their own,
  open while any port is enabled and for 64 cycles after.
- The chip bench predicts the relations after every restart of the
  partitions, clears them after a frame error of a port that it does not
  follow, and takes either outcome only at a half-frame tie. Mutants are
  drawn from the revision's RTL, and chip mutant 92 is caught by a test in
  place of an argument (run mutants-1).
- The grid joins every core supply pad to its own ring, and a VDD
  TopMetal2 strap in the north strip carries the north pads' current
  (run ir-grid-1).
- The chip's extraction takes the technology LEF's via resistance and
  leaves the bond pads out, which closed a gap of 35 to 63 ps between the
  flow's and sign-off's worst paths. The timing ECO trims hold cells that
  setup paths need back, repairs hold only where it misses, and takes a
  second round where the first leaves a miss (run chip-r12-1).
- The strips' rows keep 6 um from the partitions' north and south edges,
  and the top's rows are cut from a routed top's repair share. The
  floorplan stops when the rows cannot reach 64%.
- New own checks: the clock slew at every pin of the tree in every mode
  and corner, each supply pad's current and the density beside it, and the
  flow's final slack against sign-off's.
- A review of the grid and the row plan found one high, two medium and
  three low faults, each fixed (design review, sixth review).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1
     - Release 1.2
   * - chip setup slack, slow corner
     - +0.172 ns
     - +0.336 ns
   * - chip hold slack, fast corner
     - +0.102 ns
     - +0.106 ns
   * - flow's worst setup against sign-off's
     - 35 ps above it
     - 50 ps below it (setup), 2 ps below (hold)
   * - top's utilization
     - 67.4%
     - 63.6%
   * - idle ratio, typical corner
     - 8.05%
     - 6.97%
   * - scan chain lengths
     - 2,110 or 2,111
     - 2,111
   * - top's worst drop at the slow corner, 1.25 times peak
     - 0.934% (VSS)
     - 0.568% (VDD)
   * - both levels' worst drop over corners, 1.25 times peak
     - 1.045% (VDD, slow)
     - 0.786% (VDD, slow)
   * - current density at the bound
     - 31.9% of the limit
     - 37.8% of the limit
   * - least pad current over its rail's mean, slow corner
     - 38% (north VDD pad, release 1.1.1's grid, typical corner)
     - 70% (south-west VDD pad)
   * - chip mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 17 of 20
   * - cells of the top, synthesized and routed
     - 21,646 and 28,000
     - 21,680 and 26,580
   * - CI wall time
     - 27 min 49 s, 26 steps
     - 48 min 21 s alone, 21 steps (57 min 43 s beside the release run)

Open items: the die area, as in release 1.0.1; the flat timing's setup
on the flow's extraction against release 1.0.1's +0.236 ns, which the
worst path inside the unchanged partition misses at +0.179 ns, while the
sign-off extraction reads +0.270 ns; the chip's own views, which the
sign-off command does not judge; a whole release run of the mended own
checks, and CI within 30 minutes (48 min 21 s alone).

Release 1.1.1
-------------

Release 1.1.1 is commit 85b28c6. It signs off, tests and hands off the ECO'd
chip of release 1.1 as one design: every hand-off view of the chip and every
own check of the project now comes from the ECO's layout, netlist or changed
RTL. The released sources and scripts are unchanged, so ``make`` still builds
release 1.0.1, and the partition is unchanged. Its layouts and figures come
from one ``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=12``
run on a clean checkout of that commit with ``build/`` empty, which ran every
sign-off and own check through without a restart. Later commits of the
release add only documents and run records.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off run
     - Verdict
   * - ``ecd_part``
     - part-signoff-7
     - ``SIGNOFF PASS``, 29 checks passed
   * - ``ecd_chip-eco``
     - chip-eco-signoff-3
     - ``SIGNOFF OPEN``, 30 checks passed, the outline goal and the ECO's setup goal open

What changed since release 1.1:

- The hand-off holds the ECO'd chip's GDS, netlist, abstract, Liberty and
  SPEF at each corner and each mode's constraints under the chip's names,
  and the manifest names the database and commit of each file. The released
  chip's views are no longer handed off. ``make check-chip-views`` holds the
  chip's abstract and models to its netlist, die and corners, since the
  sign-off command judges those views only at a level that places the chip.
- Every own check of a release runs on the ECO's layout, netlist or changed
  RTL, to the end whatever the checks before it gave, with one verdict line
  each, and make fails on a miss that ``signoff/pending`` does not list.
- The 135 registers of the pair relation are scan registers on the eight
  chains, now 2,110 or 2,111 flops long, with five new lockup latches and
  repeaters on the longest runs (run chip-eco-2).
- New wires over 500 um get repeaters, since legalization moves about 150
  new cells far from their logic in the full rows of the spine.
- Each south VDD pad is joined to the core ring by two TopMetal2 strips. The
  released grid reached the ring from those pads only through the pad ring's
  rails, so the pad under the spine delivered 5 of 92 mA (run ir-eco-1).
- A choice scenario in the chip bench's reference run catches mutant 90,
  a probe over the relation's registers makes the reset register check catch
  mutant 31, and ``make check-eco-mutants`` answers every survivor on the
  changed RTL (run mutants-eco-1).
- A review of the changes found two medium and six low faults, each fixed or
  answered (design review, fifth review).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.1.1
   * - chip setup slack, slow corner
     - +0.273 ns
     - +0.172 ns
   * - chip hold slack, fast corner
     - +0.086 ns
     - +0.102 ns
   * - ECO cells added, moved, nets rerouted
     - 1,465, 11, 6,624
     - 1,695, 19, 7,580
   * - chip clock slew
     - 110.7 ps
     - 79.3 ps
   * - scan chain lengths
     - 2,093 or 2,094, without the ECO's registers
     - 2,110 or 2,111
   * - top's VDD drop at the slow corner, 1.25 times peak
     - 1.258%
     - 0.827%
   * - both levels' worst drop over corners, 1.25 times peak
     - 1.475% (VDD, slow)
     - 1.045% (VDD, slow)
   * - current density at the bound
     - 25.7% of the limit
     - 31.9% of the limit
   * - top's utilization
     - 66.7%
     - 67.4%
   * - idle ratio, typical corner
     - 6.84% (release 1.0.1's chip)
     - 8.05%
   * - chip mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 18 of 20
   * - CI wall time
     - 24 min 12 s, 25 steps
     - 27 min 49 s, 26 steps

Open items: the die area, as in release 1.0.1; the ECO's setup goal,
+0.172 ns against release 1.0.1's +0.236 ns while every path meets the
specification's margins; the top's utilization after the ECO (67.4% against
64%); the chip's own views, which the sign-off command does not judge.

Release 1.1
-----------

Release 1.1 is commit 1930aee. It adds the pair relation of the period
reference to the chip top, as an ECO on the routed layout of release 1.0.1,
because where two ports' frame markers lay half a frame apart, alternate
realignments walked a pair of partitions one frame at a time against the
others (run eco-defect-1). The released sources and scripts are unchanged,
so ``make`` still builds release 1.0.1, and ``make eco`` applies the patches
in ``eco/`` to a copy and edits the released routed database (specification,
Release 1.1 ECO). The partition is unchanged. Its layouts and figures come
from one ``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=8`` run
on a clean checkout of that commit with ``build/`` empty. Later commits of
the release add only documents and run records.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off run
     - Verdict
   * - ``ecd_part``
     - part-signoff-6
     - ``SIGNOFF PASS``, 29 checks passed
   * - ``ecd_chip-eco``
     - chip-eco-signoff-1
     - ``SIGNOFF OPEN``, 30 checks passed, the outline goal open

The partition is signed off, with the layout of release 1.0.1. The ECO'd
chip passes every check of the sign-off command but its outline goal, so the
design is not signed off as a whole. The ECO meets its own targets: 1,465
cells added, 53 removed, 11 moved and 6,624 nets rerouted, with the pins,
port order, outline and placement held, and setup +0.273 ns and hold
+0.086 ns against release 1.0.1's +0.237 ns and +0.084 ns. The make run
stopped in the project's own checks, because the current density check
read the released chip's sign-off folder, which ``make signoff`` no longer
writes. Commit 6245fef points those checks at the ECO'd chip, and the own
checks, the ECO's checks, the flat timing on the sign-off extraction and the
latency cases then ran from the same build (run chip-eco-signoff-1). CI
passed 25 of 25 steps on a clean clone of commit 1930aee (run ci-2).

What changed since release 1.0.1:

- The top remembers for each pair of partitions how their counts stand: a
  far pair whether one starts its frames after the other, a near pair its
  count difference. A realigning partition gets a command that restores the
  relation, so no sequence of resets, port enables or window-end writes
  walks the counts. A frame error clears its partition's relations, and only
  one partition starts alone while none runs.
- The design review of the change found eight faults in its first plan,
  each fixed and covered (design review, fourth review).
- Four latency cases and two scenarios of the chip bench's reference run
  show the defect on release 1.0.1 and pass on the changed RTL.
- The ECO has its own sign-off configuration with the released pins, port
  order, outline and placement held, apart from the cells that it lists,
  and its own targets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - chip setup slack, slow corner
     - +0.237 ns
     - +0.273 ns
   * - chip hold slack, fast corner
     - +0.084 ns
     - +0.086 ns
   * - chip clock slew
     - 60.8 ps
     - 110.7 ps
   * - chip routed cells, cell area
     - 26,358, 470,017 um2
     - 27,770, 487,478 um2
   * - chip power on the workload
     - 122.9 mW
     - 125.1 mW
   * - chip mutants caught, all and control
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20 (a new sample)
   * - tie cases, moves in 20 realignments
     - 20 (tie_walk), 20 (tie_enable)
     - 0, 0
   * - CI wall time
     - 19 min 25 s, 20 steps
     - 24 min 12 s, 25 steps

Open items: the die area, as in release 1.0.1; two surviving mutants of the
new relation logic without a test; the ECO's new registers outside the scan
chains; the chip's Liberty, abstract and per-corner parasitics in the
hand-off, which remain those of the released layout.

Release 1.0.1
-------------

Release 1.0.1 is commit f52a5f8. Its layouts and figures come from one
``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=6`` run on a
clean checkout of that commit with ``build/`` empty. Later commits of the
release add only documents and run records.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off run
     - Verdict
   * - ``ecd_part``
     - part-signoff-5
     - ``SIGNOFF PASS``, 29 checks passed
   * - ``ecd_chip``
     - chip-signoff-5
     - ``SIGNOFF OPEN``, 29 checks passed, the outline goal open

The partition is signed off. The chip passes every check of the sign-off
command but its outline goal, so the design is not signed off as a whole.
The project's own checks in the same run pass: floorplan and scan targets,
flat timing of both levels at every corner on both extractions, static drop
and current density at 1.25 times peak at the typical corner and over every
corner, the TopMetal2 spacing rule, the idle ratio at the typical and slow
corners, the idle clock and SRAM watch, the reset registers, scan shift
(with and without the layout's delays) and BIST on the final netlists, the
reset check in four states, equivalence of both levels, the canceller test
at every tap count, the mutant proofs, the hand-off constraints and the
latency cases. The run took 112 minutes.

What changed since release 1.0:

- The weight SRAM is clocked 0.36 ns ahead of its read registers, so its
  read path no longer sets the chip's setup margin, and the timing ECO
  repairs setup to 0.15 ns. The flat timing in CI fails under 0.1 ns of
  setup slack at the slow corner.
- The chip bench has a reference run and a planes run, which catch the two
  surviving mutants that the pins can show. ``make sim-idle`` checks that no
  gated clock runs and no SRAM is enabled while the design idles, and
  ``make sim-reset-registers`` that every register at the partition ports
  is known after a chip reset. Three more mutant proofs are in
  ``make check-proofs``.
- ``make handoff`` writes each mode's constraints of both levels so that
  they read alone, and ``make check-handoff-sdc`` times them against the
  project's.
- ``make report-ir-worst`` analyses drop and current density at every
  corner and at a bound that carries the fast corner's current in the metal
  at 125 C.
- CI runs its steps in three lanes side by side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.0.1
   * - Chip setup slack, slow corner (sign-off)
     - +0.028 ns
     - +0.237 ns
   * - Chip hold slack, fast corner (sign-off)
     - +0.096 ns
     - +0.084 ns
   * - Partition setup and hold slack (sign-off)
     - +0.270 ns, +0.087 ns
     - +0.270 ns, +0.087 ns
   * - Flat timing, setup at the slow corner (flow's extraction)
     - +0.030 ns
     - +0.166 ns
   * - Chip mutants caught
     - 26 of 30, 16 of 20
     - 27 of 30, 17 of 20
   * - Static drop at 1.25 times peak, both levels, VDD
     - 1.027% (typical corner)
     - 1.027% (typical), 1.427% (slow corner), 1.402% (bound)
   * - Worst current density at 1.25 times peak
     - 22.7% of the limit (typical)
     - 22.6% of the limit (typical), 25.1% at the bound
   * - CI wall time on a clean clone
     - about 53 minutes
     - 19 minutes 25 seconds

Release 1.0
-----------

Release 1.0 is commit aad8308. Its layouts and figures come from one
``make signoff SIGNOFF_FLAGS=--record`` run on a clean checkout of that
commit with ``build/`` empty. Later commits of the release add only
documents and run records.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off run
     - Verdict
   * - ``ecd_part``
     - part-signoff-4
     - ``SIGNOFF PASS``, 29 checks passed
   * - ``ecd_chip``
     - chip-signoff-4
     - ``SIGNOFF OPEN``, 29 checks passed, the outline goal open

The partition is signed off. The chip passes every check of the sign-off
command but its outline goal, so the design is not signed off as a whole.
The project's own checks in the same run pass: floorplan and scan targets,
flat timing of both levels at every corner on both extractions, static drop
and current density at 1.25 times peak, the TopMetal2 spacing rule, the idle
ratio at the typical and slow corners, scan shift (with and without the
layout's delays) and BIST on the final netlists, the reset check in four
states, equivalence of both levels, the canceller test at every tap count,
the mutant proofs and the latency cases.

What changed since the last signed-off layouts (part-signoff-3 and
chip-signoff-3):

- Every partition aligns its frame count to a common period reference from
  the top, so the 33-cycle latency bound holds after a lone partition reset,
  ports enabled in any order and dropped frames. The partition has four new
  outputs and four new inputs.
- The canceller's update step is scaled by the tap count, so every count
  from 2 to 10 meets its residual bound.
- The rows run under the core ring, the partition is 911.04 um wide, and
  both levels hold their utilization targets on routed cells.
- The die is 2,792.6 um square, the smallest that the kit's seal-ring and
  pad rules allow around a 27-pad side.
- The top's scan segments are stitched by clock branch with lockup latches,
  and a timing ECO on the extracted routes ends the chip's flow.
- ``make handoff`` builds GDS, LEF, Liberty and SPEF for each corner, the
  netlist and the SDC of every mode for both levels, with a manifest.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Best figure
     - Cause
   * - Die area (``ecd_chip:goals:die_area_um2``)
     - 7.80 mm2 against under 7 mm2
     - The north side holds ADC port 0, the output bus and a supply pair, 27
       pads, and a side of 25 pads is the most that under 7 mm2 allows.

The known weaknesses of the release are listed in the README.
