# Garpike-ECD

Garpike-ECD is an eddy-current displacement demodulator for active magnetic
bearings, in IHP SG13G2 at 156.25 MHz. It reads 32 excited probes through four
14-bit ADC ports, cancels the switching-amplifier ripple with a sign-error LMS
canceller, demodulates each probe against the carrier with phase tracking,
linearizes it with a per-channel cubic and a temperature correction, forms 16
bearing axes, and sends them on an 8-bit source-synchronous bus. Software
configures it over SPI.

The design has two levels: the channel partition `ecd_part`, hardened once
and placed four times, and the chip top `ecd_chip` with the pad ring, the
clock-crossing FIFOs, the axis transform, the output framer, the SPI registers
and memory BIST.

![The routed chip of release 1.2: pad ring, four partitions in two columns, the spine between them](doc/images/ecd_chip_route.png)

## Status

Release 1.2 is commit e92fd9e. It builds the chip top from its own RTL,
with the pair relation of release 1.1 in it, through the whole flow from
synthesis, and signs off, tests and hands off that top. The partition is
that of release 1.0.1. Every figure below comes from one
`make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=12` run on a
clean checkout of that commit with `build/` empty, which ran every check
through without a restart in 99 minutes, unless the row names another run.
Runs are recorded in [runs/](runs/README.rst), and the releases in
[doc/release_notes.rst](doc/release_notes.rst). Release 1.1.1, the pair
relation as an ECO on release 1.0.1's routed top, stays buildable from its
commit: check out 85b28c6 and run `make signoff` there.

The partition gave `SIGNOFF PASS` (run part-signoff-8). The chip gave
`SIGNOFF OPEN` (run chip-signoff-6): 29 checks passed, and only the
outline goal fails, a die of 7.80 mm2 against under 7 mm2. The north side
must hold 27 pads, and the kit's seal-ring and pad rules then give a die of
at least 2,792.6 um square (the specification's Die and floorplan section
derives it). The design is therefore not signed off as a whole. The run
printed a verdict line for each of the 30 own checks and exited 2, because
two of them missed without a pending row: the pad report ran beside the
drop analysis that it reads, and the flow's prediction check judged scenes
far from their limits. Commit f25ef69 mends both and the flat timing's
reading of the sign-off extraction, and those checks, run again on the
release run's build, pass (run release-checks-1). The flat timing on the
flow's extraction misses release 1.0.1's +0.236 ns inside the partitions,
at +0.179 ns, while the same timing on the sign-off extraction reads
+0.270 ns, and that miss stands in `signoff/pending`. The sign-off command
does not judge the chip's own abstract and timing models, since no level
places the chip, so `make check-chip-views` stands in (a row of
`signoff/pending` whose reason starts with `tool:`).

| Target | Limit | Partition | Chip | State |
| --- | --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF OPEN, 29 passed, die area open | chip open on the die area |
| Setup slack, slow corner, 5% OCV | >= 0 (chip margin 0.1 ns); the chip at least release 1.0.1's +0.236 ns | +0.270 ns | +0.336 ns | closed (sign-off goal `setup_slack_ns`) |
| Hold slack, every corner | >= 0; the chip at least release 1.0.1's +0.083 ns | +0.087 ns | +0.106 ns | closed (sign-off goal `hold_slack_ns`) |
| Flat timing across both levels, every mode and corner | setup >= 0.1 ns at the slow corner, hold >= 0; release 1.0.1's +0.236 and +0.083 ns | | +0.270 ns (slow) and +0.088 ns (fast) on the sign-off command's extraction (run release-checks-1); +0.179 ns and +0.090 ns on the flow's, the worst path inside each partition | closed on the sign-off extraction (`make check-flat-timing-signoff`); the flow's extraction open on setup (`signoff/pending`, flat-timing-goal) |
| Flow's final slack against sign-off's | worst setup and hold at most 10 ps above sign-off's | | worst setup 50 ps below (+0.286 against +0.336 ns), worst hold 2 ps below; the slow corner's hold reads 13 ps and the shift mode's setup 40 ps above, far from their limits | closed (`make check-flow-prediction`, runs chip-r12-1 and release-checks-1) |
| Clock slew at every pin of the tree, every mode and corner | clock pins of registers, macros and partitions under 150 ps | | clock pins at most 103.8 ps (slow), 65.8 ps (typical), 43.4 ps (fast); tree cell inputs up to 342.5 ps at the slow corner at the first buffer of `adc1_clk` | closed (`make check-clock-slew`) |
| Result rate at full rate | 100% | 100% | | closed |
| Axis rate, all ports at full rate | 100% | | 100% | closed in simulation |
| Latency, last sample to framer | <= 33 cycles | | 26 to 27 cycles in the workload and the old cases, 29 in the tie cases | closed in simulation (`make sim-latency`) |
| Utilization, routed cells over rows | 62% / 64% | 62.9% (427,516 of 679,614 um2) | 63.6% (478,180 of 751,869 um2) | closed (`make check-chip-floorplan`, within 1 point) |
| Channels between partitions | <= 30 um | | 30.00 um | closed |
| Die area | < 7 mm2 | 0.913 mm2 (goal at most 0.93) | 7.80 mm2 | chip open (pad-limited) |
| Static IR drop at peak, per level, typical corner | 0.6% / 1.0% | 0.125% VDD, 0.044% VSS | 0.327% on the worse rail (3.93 mV) | closed (sign-off) |
| Static IR drop at 1.25 times peak, both levels added | 2% per rail; the top's share 1.25% | | both levels: slow corner 0.786% VDD, 0.617% VSS; typical 0.569% and 0.447%; fast 0.441% and 0.347%; bound 0.771% and 0.605%. The top alone at most 0.568% (VDD, slow) against its share of 1.25% | closed (`make report-ir-worst`) |
| Each supply pad's current at 1.25 times peak | every pad at least half its rail's mean | | every pad at least 70% of its rail's mean at the slow corner (south-west VDD pad 15.75 of 22.51 mA); the densest item within 150 um of a pad at 34.8% of the limit in the bound | closed (`make report-ir-pads`) |
| Supply current density at 1.25 times peak | < 70% of DC limit | 16.9% of the limit (Metal1 rail), 18.8% at the bound | 37.8% of the limit in the bound (a VDD Metal1 rail of the north strip) | closed (`make check-current-density`, `make report-ir-worst`) |
| TopMetal2 wide lines | >= 5 um apart over 50 um | no TopMetal2 | no violation | closed (`make check-tm2-spacing`) |
| Idle standard-cell power | <= 15% of peak | | 6.97% at the typical corner, 6.99% at the slow corner, on the chip's own workload | closed (`make check-idle-power`) |
| Idle clocks and SRAM enables | none while idle | every gate and SRAM quiet | every gate and SRAM quiet, the relation's gate included | closed (`make sim-idle`) |
| Scan shift on the final netlist | every chain | 2 chains of 1,623 | 8 chains of 2,111, the relation's registers among them | closed (`make sim-scan-chip`) |
| Scan shift with the layout's delays | every chain | 2 chains at the slow and fast corners, no timing check violated | 8 chains at the slow and fast corners, no timing check violated | closed (`make sim-scan-timed`) |
| BIST on the final netlist | every SRAM | 3 SRAMs pass, broken ones found | 13 SRAMs pass, broken ones found | closed (`make sim-bist-chip`) |
| Equivalence of each level's final netlist | with the RTL | EQUIVALENT | EQUIVALENT | closed (`make eq-part`, `make eq-chip`) |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | 26 of 30, 17 of 20; every survivor answered by a test or a proof (run mutants-1) | closed (`make check-mutants`) |
| Line and branch coverage | 90% | 96.6%, 94.5% | 95.4%, 93.3% | closed |
| Hand-off constraints read alone | same slack as the project's, no unconstrained endpoint | every mode and corner within 1 ps | every mode and corner within 1 ps | closed (`make check-handoff-sdc`) |
| Cells | about 26,000 / 18,000 | 23,010 synthesized, 27,022 routed | 21,680 synthesized, 26,580 routed | top above plan (transform) |
| Canceller taps | 2 to 10 | 2 built; every count passes its test | | closed (`make sim-taps`) |
| Chip views (abstract, timing models) | true of the netlist, die and corners | judged by the chip's sign-off | pins, directions, size, corners and output arcs hold | closed by an own check (`make check-chip-views`); the sign-off command does not judge them (`tool:` row in `signoff/pending`) |
| CI wall time on a clean clone | aim 30 minutes | | 48 min 21 s alone at 7e04c13, 21 of 21 steps passed; 57 min 43 s at e92fd9e beside the release run (run ci-4) | open on the aim: the chip's sign-off bench takes 22 minutes to build |

The top is built from synthesis with scan, clock tree, routing, a timing
ECO on the extracted routes and GDS. The grid joins every one of the ten
core supply pads to its own ring, and a VDD TopMetal2 strap in the north
strip carries the north pads' current over the weight SRAM (run
ir-grid-1). The chip's extraction takes the technology LEF's via
resistance, which the platform's wire values had cut to a tenth, and leaves
the bond pads out, so that the flow's final slack predicts sign-off's (run
chip-r12-1). The relation's registers sit behind a clock gate of their own,
so the idle ratio fell from release 1.1.1's 8.05% to 6.97%.

## Known weaknesses

- The flat timing across both levels reads setup +0.179 ns at the slow
  corner on the flow's extraction, inside every partition copy, against
  release 1.0.1's +0.236 ns. The same flat timing on the sign-off
  extraction reads +0.270 ns, as the partition's own sign-off does, so the
  miss lies in the partition flow's extraction. The partition stays as
  released, so the miss stands in `signoff/pending`.
- The release run exited 2 on two own checks that missed for faults of the
  checks, not of the design (the pad report's order and the flow
  prediction's scope). They were mended after the run and run again on its
  build, not in a whole release run.
- The partition's flow extracts with the platform's via values, a tenth of
  the LEF's resistance. Its layout passes sign-off, but its flow's own
  figures and the flat timing on the flow's extraction read its wires
  optimistically.
- The flow's setup reads 10 to 50 ps below sign-off's on the chip, so the
  timing ECO repairs more than sign-off needs. Hold agrees within 3 ps.
- The top's utilization moves with the repair share, which ranged from
  12.5% to 17.5% of the logic while the flow's settings were being set. The
  rows hold 64% within 1 point only while the share stays within about 2%
  of the logic.
- The ADC and SPI clock pads stand beside the partitions, where no row lies,
  so the first buffer of each of those clocks takes about 1 mm of wire
  from the pad, and its input reads up to 342.5 ps at the slow corner. The
  clock pins themselves stay under 150 ps.
- The pair relation leaves these limits (specification, Pair relation): a
  pair's first alignment after chip reset or a frame error takes the nearest
  frame start and can go either way at a half-frame tie, once; a relation
  from a chain of alignments can put a partition up to one frame from its
  reference; an ADC clock that stops without a frame error is not seen; and
  the spacing of window ends needs every running partition at one M.
- The chip bench's reference run fails with `+seed=2`, in the tie scenario,
  in the second round of enabling every port at once (axis 0 at
  1,172,483.2 ns), with release 1.1.1's bench as well. The sign-off run uses
  seed 1, and seeds 3 to 9 pass. The cause was not found (run mutants-1).
- While the relation's gate is closed, the relation's copies of the period
  bits go stale when a BIST or a partition reset moves those bits. They
  reload before any partition can qualify as a reference, and the watch in
  the chip bench compares them only after a gated edge.
- Of the surviving mutants, chip 30 and 94 and the partition's 28 are
  answered by proofs that no output can see them (run mutants-1).
- The sign-off command does not judge the chip's own abstract and timing
  models; `make check-chip-views` holds them to the netlist, die and corners
  only, not to the layout's timing.
- The BIST test breaks an SRAM word through an own wrapper of the kit's SRAM
  core model, which picks its instance by path text.
- The idle ratio leaves out glitch power and the configuration toggles at
  idle. The open OpenROAD reads twice the layout tool's clock-pin power of
  the flip-flops (runs/idle-power-1).
- The timed scan shift carries no SDC derates, and the SRAM models have no
  timing, so the SRAMs' own timing is not part of it.
- The chip's IR analysis takes each partition at the power of the partition
  testbench's workload (26.3 mW), above the 20 to 23 mW that the chip's own
  workload gives it, so the chip's drop is on the high side. The bound takes
  the metal's temperature from the kit's aluminium coefficient, and no
  Liberty covers the fast process at 125 C.
- The chip's timing model is written from the function mode only
  ([doc/integration.rst](doc/integration.rst) says what it leaves out). The
  open timer crashed on the chip's hand-off with three corners loaded, so
  the chip's hand-off constraints are written at the slow corner.

## Documents

| Document | Contents |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | data flow, arithmetic, clocking, floorplan, budgets, verification |
| [doc/interface.rst](doc/interface.rst) | pins, partition ports, registers, outcomes of colliding requests |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and tests |
| [doc/integration.rst](doc/integration.rst) | the hand-off views and constraints, the partition's abstract, pins and budgets, the pads, scan and BIST |
| [doc/release_notes.rst](doc/release_notes.rst) | releases 1.0, 1.0.1, 1.1, 1.1.1 and 1.2: commits, runs, signed-off levels, changes and open items |
| [runs/](runs/) | the run table and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, with versions |

## Building and testing

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD, KLayout,
Verilator, the sign-off command `signoff`, and the four tools listed in
[tools/README.rst](tools/README.rst).

| Command | Result |
| --- | --- |
| `make flow` | both levels from RTL to GDS |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, and each mode's SDC that reads alone, of the partition and of the chip in `build/handoff`, with a manifest of each file's database and commit |
| `make signoff` | both levels to GDS, then a full sign-off run of each level and every own check (`make own-checks-release`, three side by side), each to a verdict line, with their reports in `build/handoff/reports` |
| `bash .ci/run` | the test command: benches, mutants and coverage, the flow through detailed routing, early sign-off, the floorplan, flat timing and idle power checks, equivalence, the idle and reset simulations, the netlist simulations, latency and the mutant proofs, in three lanes side by side |

Make `build/` a link to a folder with room for a few gigabytes before the
first run. Only `SIGNOFF PASS` from `signoff` counts as signed off.
