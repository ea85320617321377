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

![The routed chip of release 1.2.1: pad ring, four partitions in two columns, the spine between them](doc/images/ecd_chip_route.png)

## Status

Release 1.2.1 is commit ffcedd2. It repairs seven faults of release 1.2's
RTL, holds the response path to `spi_miso` and the SRAMs' read-data pins to
the limits that the SPI protocol and the kit give, and lays out both levels
again from synthesis. Every figure below comes from one
`make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=12` run on a
clean checkout of that commit with `build/` empty, which ran every check
through in 134 minutes beside a CI run and exited 0, unless the row names
another run. The commits after ffcedd2 add a test case of the sample
spacing watch, records and documents, and drop the flat timing's row of
`signoff/pending`, which the release run no longer needed. Runs are recorded in
[runs/](runs/README.rst), and the releases in
[doc/release_notes.rst](doc/release_notes.rst). Release 1.2 stays buildable
from its commit: check out af0831e and run `make signoff` there.

The partition gave `SIGNOFF PASS` (run part-signoff-9). The chip gave
`SIGNOFF OPEN` (run chip-signoff-7): 28 checks passed, and only the outline
goal fails, a die of 7.80 mm2 against under 7 mm2. The north side must hold
27 pads, and the kit's seal-ring and pad rules then give a die of at least
2,792.6 um square (the specification's Die and floorplan section derives
it). The design is therefore not signed off as a whole. The lock check had
no `../shared/lock` beside the release checkout and judged nothing there;
it passes in CI. All 31 own checks passed. The sign-off command does not
judge the chip's own abstract and timing models, since no level places the
chip, so `make check-chip-views` stands in (a row of `signoff/pending`
whose reason starts with `tool:`; sign-off 1.6d's help still says so).

| Target | Limit | Partition | Chip | State |
| --- | --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF OPEN, 28 passed, die area open | chip open on the die area |
| Setup slack, slow corner, 5% OCV | >= 0 (chip margin 0.1 ns); the chip at least release 1.0.1's +0.236 ns | +0.415 ns | +0.356 ns | closed (sign-off goal `setup_slack_ns`) |
| Hold slack, every corner | >= 0; the chip at least release 1.0.1's +0.083 ns | +0.098 ns | +0.109 ns | closed (sign-off goal `hold_slack_ns`) |
| Flat timing across both levels, every mode and corner | setup >= 0.1 ns at the slow corner, hold >= 0; release 1.0.1's +0.236 and +0.083 ns | | +0.298 ns (slow) and +0.098 ns (fast) on the sign-off command's extraction; +0.271 ns and +0.115 ns on the flow's | closed (`make check-flat-timing-signoff`, `make check-flat-timing`) |
| Flow's final slack against sign-off's | worst setup and hold at most 10 ps above sign-off's | | worst setup 54 ps below (+0.302 against +0.356 ns), worst hold 5 ps above (+0.114 against +0.109 ns) | closed (`make check-flow-prediction`) |
| Clock slew at every pin of the tree, every mode and corner | clock pins of registers, macros and partitions under 150 ps | | clock pins at most 96.6 ps (slow), 61.8 ps (typical), 41.0 ps (fast); tree cell inputs up to 265.3 ps at the slow corner at the first buffer of `adc3_clk` | closed (`make check-clock-slew`) |
| Response path to `spi_miso` | within the 80 ns lead less the 16 ns output budget and the 25.6 ns in which the response can change | | 7.63 ns of 38.4 ns, clock latency included, on the flow's extraction; sign-off's slack check passes it | closed (sign-off `slack`) |
| Capacitance at SRAM read-data pins | 64 fF, the kit's Liberty | no pin over | no pin over | closed (sign-off `electrical`) |
| Result rate at full rate | 100% | 100% | | closed |
| Axis rate, all ports at full rate | 100% | | 100% | closed in simulation |
| Latency, last sample to framer | <= 33 cycles | | 27 cycles in the workload and the enable and reset cases, 29 in the tie cases | closed in simulation (`make sim-latency`); see the pair relation's limits below |
| Utilization, routed cells over rows | 62% / 64% | 62.9% (427,469 of 679,614 um2) | 64.6% (489,266 of 757,530 um2) | closed (`make check-part-floorplan`, `make check-chip-floorplan`, within 1 point) |
| Channels between partitions | <= 30 um | | 30.00 um | closed |
| Die area | < 7 mm2 | 0.913 mm2 (goal at most 0.93) | 7.80 mm2 | chip open (pad-limited) |
| Static IR drop at peak, per level, typical corner | 0.6% / 1.0% | 0.118% VDD, 0.045% VSS | 0.334% VDD, 0.317% VSS (4.01 mV) | closed (sign-off) |
| Static IR drop at 1.25 times peak, both levels added | 2% per rail; the top's share 1.25% | | slow corner 0.793% VDD, 0.629% VSS; typical 0.569% and 0.454%; fast 0.436% and 0.352%; bound 0.763% and 0.615%. The top alone at most 0.580% (VDD, slow) against its share of 1.25% | closed (`make report-ir-worst`) |
| Each supply pad's current at 1.25 times peak | every pad at least half its rail's mean | | every pad at least 70% of its rail's mean at the slow corner (south-west VDD pad 16.06 of 22.95 mA); the densest item within 150 um of a pad at 54.0% of the limit in the bound, beside the north VDD pad | closed (`make report-ir-worst`) |
| Supply current density at 1.25 times peak | < 70% of DC limit | 20.1% of the limit (Metal1 rail), 22.3% in the bound | 48.6%, and 54.0% in the bound (a VDD Metal1 rail of the north strip) | closed (`make check-current-density`, `make report-ir-worst`) |
| TopMetal2 wide lines | >= 5 um apart over 50 um | no TopMetal2 | no violation | closed (`make check-tm2-spacing`) |
| Idle standard-cell power | <= 15% of peak | | 7.19% at the typical corner, 7.23% at the slow corner, on the chip's own workload | closed (`make check-idle-power`) |
| Idle clocks and SRAM enables | none while idle | every gate and SRAM quiet | every gate and SRAM quiet | closed (`make sim-idle`) |
| Two samples of one channel at a partition | at least 8 core cycles apart | | 12 cycles at least in every chip test, 8 while a FIFO drains after a core clock stop | closed (`make sim-sample-spacing`) |
| Scan shift on the final netlist | every chain | 2 chains of 1,627 and 1,628 | 8 chains of 2,117 and 2,119 | closed (`make sim-scan-chip`) |
| Scan shift with the layout's delays | every chain | 2 chains at the slow and fast corners, no timing check violated | 8 chains at the slow and fast corners, no timing check violated | closed (`make sim-scan-timed`) |
| BIST on the final netlist | every SRAM | 3 SRAMs pass, broken ones found | 13 SRAMs pass, broken ones found | closed (`make sim-bist-chip`) |
| Equivalence of each level's final netlist | with the RTL | EQUIVALENT | EQUIVALENT | closed (`make eq-part`, `make eq-chip`) |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | 26 of 30, 17 of 20; every survivor answered by a test or a proof | closed (`make check-mutants`) |
| Line and branch coverage | 90% | 96.6%, 94.6% | 95.8%, 93.9% | closed |
| Hand-off constraints read alone | same slack as the project's, no unconstrained endpoint | every mode and corner within 1 ps | every mode and corner within 1 ps | closed (`make check-handoff-sdc`) |
| Cells | about 26,000 / 18,000 | 23,138 synthesized, 26,445 placed | 21,930 synthesized, 27,326 placed | top above plan (transform) |
| Canceller taps | 2 to 10 | 2 built; every count passes its test, residual at most 0.150 | | closed (`make sim-taps`) |
| Chip views (abstract, timing models) | true of the netlist, die and corners | judged by the chip's sign-off | pins, directions, size, corners and output arcs hold | closed by an own check (`make check-chip-views`); the sign-off command does not judge them (`tool:` row in `signoff/pending`) |
| CI wall time on a clean clone | aim 30 minutes | | 80 min alone at fd266ca and 92 min 8 s at c062c7a beside the release run, 22 of 22 steps passed each time (run ci-5) | open on the aim: the chip's sign-off bench compiles a 22 MB C++ file, 41 minutes alone |

The release repairs the RTL faults named in its notes, each with a check in
the testbenches that fails on release 1.2 and passes now (run repairs-1).
The partition is placed for routing as well as timing and repaired for hold
with a margin that covers its flow's optimistic via resistance (run
part-route-2). The top is built from synthesis with scan, clock tree,
routing, a timing ECO on the extracted routes and GDS, and the chip's
extraction takes the technology LEF's via resistance, so that the flow's
final slack predicts sign-off's. The grid joins every one of the ten core
supply pads to its own ring (run ir-grid-1).

## Known weaknesses

- The pair relation can walk (specification, Pair relation). Relations
  taken at different times, each while a third partition was down, can
  disagree, and ports disabled and enabled in turn then move partitions one
  frame against another at each realignment, without limit; window ends
  can then meet and the latency bound is not kept. A chain of first
  alignments after chip reset leaves two partitions up to one and a half
  frames apart, which the E rule still covers, but a later realignment of
  the chain's far end can move it by two frames. A sweep of every enable
  order found these cases; the RTL does not prevent them, and no testbench
  run covers the walk.
- The pair relation's other limits stand: a pair's first alignment after
  chip reset or a frame error can go either way at a half-frame tie, once;
  an ADC clock that stops without a frame error is not seen and can be read
  for 8 cycles; and the spacing of window ends needs every running
  partition at one M.
- The weight set is taken within one period of the write only while the
  same partitions run. Where the write also changes which ports run, the
  new set came 1.1 to 2.2 periods later in a scratch run.
- The ADC port holds a sample of channel 0 in the FIFO to keep each
  channel's samples 8 cycles apart at the partition. While the FIFO drains
  after a core clock stop, that hold can fill it again, which is reported
  and handled as an overflow (a case release 1.2 overflowed too). The
  partition itself still updates the canceller from stale coefficients if
  driven with two samples of one channel less than 4 cycles apart, which
  the port never sends.
- The chip's sign-off bench cannot bind the sample spacing watch into the
  partitions, so in sign-off the spacing is judged by the coefficients read
  back after early markers; `make sim-sample-spacing` runs the watch.
- The partition testbench's check of writes of E pauses the samples at the
  offsets where a channel-0 sample would reach the ports between the
  write's request and its completion, because its model notes that sample
  and the design does not (interface, Partition registers).
- A channel whose phase step rounds to zero (below about 6 LSB of probe
  amplitude at g = 12 and M = 16) can stay at In < 0 under the new
  half-turn rule. The model's self-test checks the half turn only with
  Qn = 0.
- The partition's flow extracts with the platform's via values, a tenth of
  the LEF's resistance, so its own figures read its wires slightly
  optimistically. Its hold margin of 0.14 ns covers the 30 ps that this
  takes at the SRAM inputs (run part-route-2).
- The flow's setup reads up to 54 ps below sign-off's on the chip, so the
  timing ECO repairs more than sign-off needs. Hold agrees within 5 ps.
- The top's utilization moves with the repair share. The rows hold 64%
  within 1 point only while the share stays within about 2% of the logic;
  this release reads 64.6%.
- The ADC and SPI clock pads stand beside the partitions, where no row lies,
  so the first buffer of each of those clocks takes about 1 mm of wire
  from the pad, and its input reads up to 265.3 ps at the slow corner. The
  clock pins themselves stay under 150 ps.
- The supply density beside the north VDD pad rose to 54.0% of the DC
  limit in the bound (37.8% in release 1.2), on a Metal1 rail of the north
  strip, against the 70% limit.
- While the relation's gate is closed, the relation's copies of the period
  bits go stale when a BIST or a partition reset moves those bits. They
  reload before any partition can qualify as a reference, and the watch in
  the chip bench compares them only after a gated edge.
- Of the surviving mutants, chip 30 and 94 and the partition's 29 are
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
  testbench's workload, above what the chip's own workload gives it, so the
  chip's drop is on the high side. The bound takes the metal's temperature
  from the kit's aluminium coefficient, and no Liberty covers the fast
  process at 125 C.
- The chip's timing model is written from the function mode only
  ([doc/integration.rst](doc/integration.rst) says what it leaves out). The
  open timer crashed on the chip's hand-off with three corners loaded, so
  the chip's hand-off constraints are written at the slow corner.
- The kit's stricter antenna deck that the sign-off command's closing notes
  give was not run on this release's GDS.
- CI takes 80 minutes alone and 92 beside a release run, against an aim of
  30.

## Documents

| Document | Contents |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | data flow, arithmetic, clocking, floorplan, budgets, verification |
| [doc/interface.rst](doc/interface.rst) | pins, partition ports, registers, outcomes of colliding requests |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and tests |
| [doc/integration.rst](doc/integration.rst) | the hand-off views and constraints, the partition's abstract, pins and budgets, the pads, scan and BIST |
| [doc/release_notes.rst](doc/release_notes.rst) | releases 1.0, 1.0.1, 1.1, 1.1.1, 1.2 and 1.2.1: commits, runs, signed-off levels, changes and open items |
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
