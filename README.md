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

![The routed chip of commit 79d17b6: pad ring, four partitions in two columns, the spine between them](doc/images/ecd_chip_route.png)

## Status

Release 1.2.3 is in progress on main. It mends the pair relation twice,
so that a partition whose port is disabled and enabled again returns to its
former frame start against every partition that stayed up. The near flag
no longer reads near and far at alternate starts of a pair 2 and 3 cycles
apart (run near-flag-1). The far relation holds the offset of the two
counts, from -2 to +1 frames, taken at either partition's start of frame
0, so a pair up to two frames apart that is never near keeps a relation
too (run far-relation-1). The chip testbench's near_wait and far_return
scenarios run in the sign-off bench's reference run; each failed on the
former RTL and passes now. The partition is unchanged, and its layout,
rebuilt from the committed files, gave `SIGNOFF PASS` with the figures of
release 1.2.2 (run part-signoff-11).

The chip was laid out again from synthesis at commit 79d17b6 (run
chip-r123-2): +0.293 ns of setup and +0.105 ns of hold on the flow's
timer, flat timing across both levels +0.255 and +0.107 ns, and 64.2% of
its rows. Its full sign-off run with `--record` (run chip-signoff-12)
gave `SIGNOFF OPEN`, 29 checks passed and the goals open only on the die
area, with +0.349 ns of setup and +0.103 ns of hold. The own checks of the
release list were run on the same layout, not through `make signoff`, and
not on a clean checkout (the run record lists them). Rows that name run chip-signoff-12 or chip-r123-2 give the new layout's
figures. The other chip figures are those of release 1.2.2's layout (run
chip-signoff-9); the own checks that make them passed again on the new
layout, as the record of run chip-signoff-12 lists, but their figures were
not copied here. Runs are recorded in [runs/](runs/README.rst), and the releases in
[doc/release_notes.rst](doc/release_notes.rst). Release 1.2.2 stays
buildable from its commit: check out c725747 and run `make signoff` there.

The die is 7.80 mm2 against under 7 mm2: the north side must hold 27
pads, and the kit's seal-ring and pad rules then give a die of at least
2,792.6 um square (the specification's Die and floorplan section derives
it). The design is therefore not signed off as a whole. The sign-off
command does not judge the chip's own abstract and timing models, since no
level places the chip, so `make check-chip-views` stands in (a row of
`signoff/pending` whose reason starts with `tool:`; sign-off 1.6d's help
still says so).

| Target | Limit | Partition | Chip | State |
| --- | --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 passed (part-signoff-11) | SIGNOFF OPEN, 29 passed, the goals open on the die area (run chip-signoff-12) | chip open (die area) |
| Setup slack, slow corner, 5% OCV | >= 0 (chip margin 0.1 ns); the chip at least release 1.0.1's +0.236 ns | +0.415 ns | +0.349 ns (run chip-signoff-12) | closed (sign-off goal `setup_slack_ns`) |
| Hold slack, every corner | >= 0; the chip at least release 1.0.1's +0.083 ns | +0.098 ns | +0.103 ns (run chip-signoff-12) | closed (sign-off goal `hold_slack_ns`) |
| Flat timing across both levels, every mode and corner | setup >= 0.1 ns at the slow corner, hold >= 0; release 1.0.1's +0.236 and +0.083 ns | | +0.255 ns (slow) and +0.107 ns (fast) on the flow's extraction, +0.348 ns and +0.098 ns on the sign-off command's (`make check-flat-timing`, `make check-flat-timing-signoff`, on the layout of run chip-signoff-12) | closed |
| Flow's final slack against sign-off's | worst setup and hold at most 10 ps above sign-off's | | worst setup 56 ps below (+0.293 against +0.349 ns), worst hold 2 ps above (+0.105 against +0.103 ns) | closed (`make check-flow-prediction`) |
| Clock slew at every pin of the tree, every mode and corner | clock pins of registers, macros and partitions under 150 ps | | clock pins at most 102.4 ps (slow), 64.6 ps (typical), 41.7 ps (fast); tree cell inputs up to 286.7 ps at the slow corner at the first buffer of `adc1_clk` | closed (`make check-clock-slew`) |
| Response path to `spi_miso` | within the 80 ns lead less the 16 ns output budget and the 25.6 ns in which the response can change | | 7.25 ns from the clock pin, +20.25 ns of slack on the flow's extraction; sign-off's slack check passes it | closed (sign-off `slack`) |
| Capacitance at SRAM read-data pins | 64 fF, the kit's Liberty | no pin over | no pin over | closed (sign-off `electrical`) |
| Result rate at full rate | 100% | 100% | | closed |
| Axis rate, all ports at full rate | 100% | | 100% | closed in simulation |
| Partition enabled again, back at its former frame start | every order of port enables | | enable_order, near_return, near_stop, near_wait and far_return pass in the sign-off bench (run chip-signoff-12); near_wait and far_return failed on the former RTL (runs near-flag-1, far-relation-1) | closed in simulation; pairs more than two frames apart, reached only through half-frame ties or frame errors, hold no relation (known weaknesses) |
| Latency, last sample to framer | <= 33 cycles | | 27 cycles in the workload and the enable and reset cases, 29 in the tie_walk case | closed in simulation (`make sim-latency`); see the pair relation's limits below |
| Utilization, routed cells over rows | 62% / 64% | 62.9% (427,469 of 679,614 um2) | 64.2% (497,592 of 775,268 um2, run chip-r123-2) | closed (`make check-part-floorplan`, `make check-chip-floorplan`, within 1 point) |
| Channels between partitions | <= 30 um | | 30.00 um | closed |
| Die area | < 7 mm2 | 0.913 mm2 (goal at most 0.93) | 7.80 mm2 | chip open (pad-limited) |
| Static IR drop at peak, per level, typical corner | 0.6% / 1.0% | 0.118% VDD, 0.045% VSS | 0.334% VDD, 0.316% VSS (4.01 mV) | closed (sign-off) |
| Static IR drop at 1.25 times peak, both levels added | 2% per rail; the top's share 1.25% | | slow corner 0.792% VDD, 0.628% VSS; typical 0.568% and 0.454%; fast 0.436% and 0.351%; bound 0.762% and 0.614%. The top alone at most 0.580% (VDD, slow) against its share of 1.25% | closed (`make report-ir-worst`) |
| Each supply pad's current at 1.25 times peak | every pad at least half its rail's mean | | every pad at least 70% of its rail's mean at the slow corner (south-west VDD pad 16.05 of 22.93 mA); the densest item within 150 um of a pad at 45.3% of the limit in the bound, beside the south VSS pad | closed (`make report-ir-worst`) |
| Supply current density at 1.25 times peak | < 70% of DC limit | 20.1% of the limit (Metal1 rail), 22.3% in the bound | 40.8%, and 45.3% in the bound (a VSS Metal1 rail of the south strip) | closed (`make check-current-density`, `make report-ir-worst`) |
| TopMetal2 wide lines | >= 5 um apart over 50 um | no TopMetal2 | no violation | closed (`make check-tm2-spacing`) |
| Idle standard-cell power | <= 15% of peak | | 6.63% at the typical corner, 6.65% at the slow corner, on the chip's own workload | closed (`make check-idle-power`) |
| Idle clocks and SRAM enables | none while idle | every gate and SRAM quiet | every gate and SRAM quiet | closed (`make sim-idle`) |
| Two samples of one channel at a partition | at least 8 core cycles apart | | 12 cycles at least in every chip test, 8 while a FIFO drains after a core clock stop | closed (`make sim-sample-spacing`) |
| Scan shift on the final netlist | every chain | 2 chains of 1,627 and 1,628 | 8 chains of 2,122 to 2,124 | closed (`make sim-scan-chip`) |
| Scan shift with the layout's delays | every chain | 2 chains at the slow and fast corners, no timing check violated | 8 chains at the slow and fast corners, no timing check violated | closed (`make sim-scan-timed`) |
| BIST on the final netlist | every SRAM | 3 SRAMs pass, broken ones found | 13 SRAMs pass, broken ones found | closed (`make sim-bist-chip`) |
| Equivalence of each level's final netlist | with the RTL | EQUIVALENT | EQUIVALENT | closed (`make eq-part`, `make eq-chip`) |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | 26 of 30, 17 of 20 (run chip-signoff-12); control mutant 110 is new in this draw and answered by no test yet | closed on the bars; survivor 110 open |
| Antennas, the kit's deck with a diode counted only where it joins | no item | no item in 31 rules | no item in 31 rules, partitions merged | closed (`make check-antenna-strict`, run antenna-1) |
| Line and branch coverage | 90% | 96.6%, 94.6% | 95.9%, 93.9% (run chip-signoff-12) | closed |
| Hand-off constraints read alone | same slack as the project's, no unconstrained endpoint | every mode and corner within 1 ps | every mode and corner within 1 ps | closed (`make check-handoff-sdc`) |
| Cells | about 26,000 / 18,000 | 23,138 synthesized, 26,445 placed | 22,195 synthesized (run chip-r123-2); release 1.2.2 21,971 synthesized, 26,754 placed | top above plan (transform) |
| Canceller taps | 2 to 10 | 2 built; every count passes its test, with residuals of 0.259 at two taps and 0.142 to 0.160 from three, and every coefficient right after adapting at each step shift from 0 to 15 (run canceller-rounding-1) | | closed (`make sim-taps`, in CI) |
| Chip views (abstract, timing models) | true of the netlist, die and corners | judged by the chip's sign-off | pins, directions, size, corners and output arcs hold | closed by an own check (`make check-chip-views`); the sign-off command does not judge them (`tool:` row in `signoff/pending`) |
| CI wall time on a clean clone | aim 30 minutes | | 1,001 s, 25 steps passed, on a clean clone of 6ebf2ca with an empty HOME; 1,641 s at the landing of 60afae7 | closed |

The release keeps the pair relations in agreement, so that ports disabled
and enabled in any order return to their former frame starts, with the
chip testbench's enable_order and near_return scenarios failing on the
former RTL and passing now (run repairs-2). The top is built from synthesis
with scan, clock tree, routing, a timing ECO on the extracted routes and
GDS, and the chip's extraction takes the technology LEF's via resistance,
so that the flow's final slack predicts sign-off's. The grid joins every
one of the ten core supply pads to its own ring (run ir-grid-1).

## Known weaknesses

- The pair relation takes its relations once a carrier period. Changes of
  the port enables faster than the specification's wait (until every
  running plane gives valid axis words again) can leave pairs unrelated,
  and partitions can then move apart without a bound; a scratch testbench
  that changed them once a period put two partitions 141 ns apart (run
  repairs-2). Frame errors can move partitions apart, one of them up to
  3 1/4 frames and more without a bound, and three window ends can then
  share a frame (up to 31 cycles, within the bound); with E values only two
  frames apart a fourth can join them. Without either, running partitions
  stay within 2 1/3 frames, which keeps at most two window ends in one
  frame; those figures come from `make relation-search`, a search of the
  rules, not of the RTL, and with one frame error the search ran only in
  quarter frames (run far-relation-1).
- The pair relation's other limits stand: a partition that aligns without
  a related reference can go either way within about a core cycle of a
  half-frame tie; a pair more than two frames apart, which only chains of
  such decisions reach without frame errors, holds no relation; an ADC
  clock that stops without a frame error is not seen and can be read for 8
  cycles; and the spacing of window ends needs every running partition at
  one M.
- The far relation's offset (run far-relation-1) was not reviewed by a
  reviewer with no part in it. The review fault of a frame error's stale
  start setting a near flag again is answered by reasoning on the new rule
  and runs in no bench scenario. The near_stop and near_wait scenarios
  now hold the far relation beside the near one, which restores the same
  frame start, so they no longer tell a top that reads the near flag
  wrongly. No bench run reached a lost far relation.
- The chip bench's model of forgetting differed from the top's where no
  output shows it, with the former near flag: the top forgot twice in the
  reference run and three times in the frame run where the bench did not,
  and where one write enables port 1 and disables port 0 the bench forgot
  48 cycles after the top (run bench-near-1). That probe was not repeated
  on the new near flag. No bench run tells the related-first
  rule from the elder of all eligible partitions, and the random part of
  the enable_order scenario holds running pairs to one and a half frames,
  tighter than the specification's 2 1/3 (run repairs-2).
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
- The top's utilization moves with the repair share and the RTL. The
  spine and the full strips give 775,268 um2 of rows, which the floorplan
  takes up to 65% of the estimate; the layout of run chip-r123-2 reads
  64.2%, and any growth of the top's logic must come with a new floorplan.
- The ADC and SPI clock pads stand beside the partitions, where no row lies,
  so the first buffer of each of those clocks takes about 1 mm of wire
  from the pad, and its input reads up to 286.7 ps at the slow corner. The
  clock pins themselves stay under 150 ps.
- A buffer beside the weight SRAM drives its clock pins, so the macro's
  clock leads its read registers by 0.09 ns rather than the 0.3 ns that the
  tree step aims at (run chip-r122-1).
- The supply density beside the south VSS pad reads 45.3% of the DC
  limit in the bound, on a Metal1 rail of the south strip, against the 70%
  limit.
- While the relation's gate is closed, the relation's copies of the period
  bits go stale when a BIST or a partition reset moves those bits. They
  reload before any partition can qualify as a reference, and the watch in
  the chip bench compares them only after a gated edge.
- The chip's control mutant 110 (the demodulator's `break_delay[0]` stuck
  at 1) survived the draw of run chip-signoff-12, which the new RTL
  changed, and no own test or proof answers it yet.
- Of the surviving mutants, chip 30 and 93 (94 in release 1.2.1) and the partition's 29 are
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

## Documents

| Document | Contents |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | data flow, arithmetic, clocking, floorplan, budgets, verification |
| [doc/interface.rst](doc/interface.rst) | pins, partition ports, registers, outcomes of colliding requests |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and tests |
| [doc/integration.rst](doc/integration.rst) | the hand-off views and constraints, the partition's abstract, pins and budgets, the pads, scan and BIST |
| [doc/release_notes.rst](doc/release_notes.rst) | releases 1.0 to 1.2.2, and 1.2.3 in progress: commits, runs, signed-off levels, changes and open items |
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
| `bash .ci/run` | the test command: benches, mutants and coverage, the flow through detailed routing, early sign-off, the floorplan, flat timing and idle power checks, equivalence, the idle and reset simulations, the netlist simulations, latency, the canceller test at every tap count and the mutant proofs, in three lanes side by side |

Make `build/` a link to a folder with room for a few gigabytes before the
first run. Only `SIGNOFF PASS` from `signoff` counts as signed off.
