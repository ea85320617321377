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

![The routed chip of release 1.1: pad ring, four partitions in two columns, the spine between them](doc/images/ecd_chip_eco_route.png)

## Status

Release 1.1.1 is commit 85b28c6. It signs off, tests and hands off the chip
of release 1.1, whose pair relation was added to the routed layout of
release 1.0.1 as an ECO, as one design: the chip's hand-off views and every
check of the project come from the ECO's layout, netlist or changed RTL
(specification, Release 1.1 ECO). The ECO's registers are now on the scan
chains, and the south VDD pads are joined to the core ring. `make` still
builds release 1.0.1 from the same sources. Every figure below comes from
one `make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=12` run on a
clean checkout of that commit with `build/` empty, which ran every check
through without a restart, unless the row names another run. The chip's
figures are those of the ECO's layout (`ecd_chip-eco`). Runs are recorded
in [runs/](runs/README.rst), and the releases in
[doc/release_notes.rst](doc/release_notes.rst).

The partition gave `SIGNOFF PASS` (run part-signoff-7), and its layout is
that of release 1.0.1. The ECO'd chip gave `SIGNOFF OPEN` (run
chip-eco-signoff-3): 30 checks passed, and two goals stand in
`signoff/pending` with their causes. The outline goal fails, a die of
7.80 mm2 against under 7 mm2: the north side must hold 27 pads, and the
kit's seal-ring and pad rules then give a die of at least 2,792.6 um square
(the specification's Die and floorplan section derives it). The ECO's own
setup goal, release 1.0.1's +0.236 ns, is missed at +0.172 ns, while every
path meets the specification's margins (run chip-eco-2). The design is
therefore not signed off as a whole. Of the project's own checks, all pass
but the top's utilization after the ECO, 67.4% against 64%, which stands in
`signoff/pending`. The sign-off command does not judge the chip's own
abstract and timing models, since no level places the chip, so
`make check-chip-views` stands in (a row of `signoff/pending` whose reason
starts with `tool:`).

| Target | Limit | Partition | Chip | State |
| --- | --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF OPEN, 30 passed, die area and the ECO's setup goal open | chip open on two goals |
| Setup slack, slow corner, 5% OCV | >= 0 (chip margin 0.1 ns); the ECO at least release 1.0.1's +0.236 ns | +0.270 ns | +0.172 ns | closed; the ECO's goal open (listed in `signoff/pending`, run chip-eco-2) |
| Hold slack, every corner | >= 0; the ECO at least release 1.0.1's +0.083 ns | +0.087 ns | +0.102 ns | closed |
| Flat timing across both levels, every mode and corner | setup >= 0.1 ns at the slow corner, hold >= 0 | | on the ECO's layout: setup +0.179 ns (slow), hold +0.090 ns (fast) on the flow's extraction; +0.172 ns and +0.088 ns on the sign-off command's | closed (`make check-flat-timing-eco`, `make check-flat-timing-signoff`) |
| ECO against its targets | cells added <= 1,800, removed <= 60, moved <= 20, nets rerouted <= 8,000 | unchanged | 1,695, 53, 19, 7,580 (run chip-eco-signoff-3); pins, port order, outline and placement held | closed (sign-off `frozen` and goals) |
| Period reference at a half-frame tie | no walk | | 0 moves in the four tie cases on the changed RTL; release 1.0.1 moved in 20 of 20 realignments (run eco-defect-1) | closed in simulation (`make eco-latency`, `make eco-defect`) |
| Equivalence of the ECO's netlist | with the changed RTL | | EQUIVALENT (`make eq-chip-eco`) | closed |
| Result rate at full rate | 100% | 100% | | closed |
| Axis rate, all ports at full rate | 100% | | 100% | closed in simulation |
| Latency, last sample to framer | <= 33 cycles | | 27 cycles in the workload and the old cases, 29 in the tie cases, on the changed RTL | closed in simulation (`make eco-latency`) |
| Utilization, routed cells over rows | 62% / 64% | 62.9% (427,516 of 679,614 um2) | 64.3% released (470,017 of 730,858 um2); 67.4% (492,827 um2) after the ECO | partition closed; chip open after the ECO (`make check-chip-floorplan`, listed in `signoff/pending`) |
| Channels between partitions | <= 30 um | | 30.00 um | closed |
| Die area | < 7 mm2 | 0.913 mm2 (goal at most 0.93) | 7.80 mm2 | chip open (pad-limited) |
| Static IR drop at peak, per level, typical corner | 0.6% / 1.0% | 0.125% VDD, 0.044% VSS | 0.537% (VSS) on the worse rail | closed (sign-off) |
| Static IR drop at 1.25 times peak, both levels added | 2% per rail; the top's share 1.25% | | both levels: slow corner 1.045% VDD, 1.010% VSS; typical 0.757% and 0.732%; fast 0.586% and 0.564%; bound of every corner 1.026% VDD, 0.987% VSS. The top alone at most 0.934% (VSS, slow) against its share of 1.25% | closed (`make report-ir-worst`, run ir-eco-1) |
| Supply current density at 1.25 times peak | < 70% of DC limit | 16.9% of the limit (Metal1 rail), 18.8% at the bound | 28.7% of the limit (a VDD Metal1 rail beside the south VDD pad under the spine), 31.9% at the bound (the same rail) | closed (`make check-current-density`, `make report-ir-worst`) |
| TopMetal2 wide lines | >= 5 um apart over 50 um | no TopMetal2 | no violation | closed (`make check-tm2-spacing`) |
| Idle standard-cell power | <= 15% of peak | | 8.05% at the typical corner (7.91 of 98.3 mW), 8.08% at the slow corner, on the chip's own workload, on the ECO's netlist | closed (`make check-idle-power`) |
| Idle clocks and SRAM enables | none while idle | every gate and SRAM quiet | every gate and SRAM quiet, on the changed RTL | closed (`make sim-idle`) |
| Scan shift on the final netlist | every chain | 2 chains of 1,623 | 8 chains of 2,110 or 2,111, the ECO's registers included | closed (`make sim-scan-eco`) |
| Scan shift with the layout's delays | every chain | 2 chains at the slow and fast corners, no timing check violated | 8 chains at the slow and fast corners on the ECO's layout, no timing check violated | closed (`make sim-scan-timed`) |
| BIST on the final netlist | every SRAM | 3 SRAMs pass, broken ones found | 13 SRAMs pass, broken ones found, on the ECO's netlist | closed (`make sim-bist-eco`) |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | 26 of 30, 18 of 20 (drawn from the changed RTL); every survivor answered on the changed RTL (run mutants-eco-1) | closed (`make check-eco-mutants`) |
| Line and branch coverage | 90% | 96.6%, 94.5% | 95.4%, 93.3% | closed |
| Hand-off constraints read alone | same slack as the project's, no unconstrained endpoint | every mode and corner within 1 ps | every mode and corner within 1 ps, on the ECO's hand-off | closed (`make check-handoff-sdc`) |
| Cells | about 26,000 / 18,000 | 23,010 synthesized, 27,022 routed | 21,646 synthesized, 28,000 placed | top above plan (transform) |
| Canceller taps | 2 to 10 | 2 built; every count passes its test | | closed (`make sim-taps`) |
| Chip views (abstract, timing models) | true of the netlist, die and corners | judged by the chip's sign-off | pins, directions, size, corners and output arcs hold | closed by an own check (`make check-chip-views`); the sign-off command does not judge them (`tool:` row in `signoff/pending`) |
| CI wall time on a clean clone | aim 30 minutes | | 27 min 49 s, 26 of 26 steps passed at 85b28c6 (runs/ci-3) | closed |

The ECO adds 573 gates and 135 registers of the pair relation to the
released top, places them by timing among the released cells held fixed,
hangs its registers on 32 new clock leaves under 4 new branches at the
released tree depth, stitches them into the scan chains by place, gives
long new wires repeaters, and repairs and reroutes only the nets it touches
(runs chip-eco-1 and chip-eco-2). It also joins the two south VDD pads to
the core ring with TopMetal2 strips, which took the top's drop at the slow
corner from 1.258% to 0.827% of VDD (run ir-eco-1). The worst setup
path is a released one, the weight SRAM's read address from the SPI access
register, which the sign-off extraction reads below the flow's.

## Known weaknesses

- The ECO's setup goal (+0.236 ns, release 1.0.1's) is missed at
  +0.172 ns. Three released or scan paths read 35 to 45 ps worse on the
  sign-off extraction than on the flow's, and eleven variants of the
  ECO's repair and branches did not lift them without losing hold or adding
  hundreds of cells (run chip-eco-2).
- The pair relation leaves these limits (specification, Pair relation): a
  pair's first alignment after chip reset or a frame error takes the nearest
  frame start and can go either way at a half-frame tie, once; a relation
  from a chain of alignments can put a partition up to one frame from its
  reference; an ADC clock that stops without a frame error is not seen; and
  the spacing of window ends needs every running partition at one M.
- Of the ECO's surviving mutants, 30, 92, 94 and the partition's 28 are
  answered by proofs that no output can see them, and 92 in part by an
  argument rather than a proof (run mutants-eco-1).
- The chip bench follows both outcomes of a decision only where the rule
  allows either, but also where all partitions restarted while the bench
  followed none of them (after a FIFO overflow in the frame run and after
  all resets together in the resets run), because it cannot know the
  relations taken then. After a frame error of a port that the bench does
  not follow, it keeps the old relations while the top clears them; the
  frame run passes there because the realignment gives the same relation.
- The equivalence job on the ECO's netlist against the released RTL ends
  INCONCLUSIVE, not NOT EQUIVALENT: its search after reset does not reach a
  relation taken and then used. The tie cases show the difference instead.
- The ECO's new clock leaves and registers run while the chip is idle, so
  the idle ratio rose from 6.84% to 8.05% at the typical corner.
- Five of the eight chains take the ECO's registers as one run after a
  released lockup latch, with wires up to about 1.5 mm and repeaters. The
  sign-off command times those runs in function mode from the latch's
  falling edge.
- The north VDD pad still reaches the core ring only through the pad ring's
  rails: joining it moved the current density of a Metal1 rail of the north
  strip to 55% of the DC limit (run ir-eco-1). The bound takes the metal's
  temperature from the kit's aluminium coefficient, and no Liberty covers
  the fast process at 125 C.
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
  workload gives it, so the chip's drop is on the high side.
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
| [doc/release_notes.rst](doc/release_notes.rst) | releases 1.0, 1.0.1, 1.1 and 1.1.1: commits, runs, signed-off levels, changes and open items |
| [runs/](runs/) | the run table and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, with versions |

## Building and testing

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD, KLayout,
Verilator, the sign-off command `signoff`, and the four tools listed in
[tools/README.rst](tools/README.rst).

| Command | Result |
| --- | --- |
| `make flow` | both levels from RTL through placement |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, and each mode's SDC that reads alone, of the partition and of the ECO'd chip in `build/handoff`, with a manifest of each file's database and commit |
| `make eco` | the chip's ECO on the released layout, in `build/chip_eco` (the patches in `eco/` applied to a copy in `build/eco/src`) |
| `make signoff` | both levels and the chip's ECO to GDS, then a full sign-off run of the partition and of the ECO'd chip and every own check on the ECO'd chip (`make own-checks-release`, three side by side), each to a verdict line, with their reports in `build/handoff/reports` (`make signoff-released` signs off the released chip) |
| `bash .ci/run` | the test command: benches, mutants and coverage, the flow through detailed routing, early sign-off, the floorplan, flat timing and idle power checks, equivalence, the idle and reset simulations, the netlist simulations, latency and the mutant proofs, and the chip's ECO through detailed routing with its equivalence, bench, latency and defect cases, in three lanes side by side |

Make `build/` a link to a folder with room for a few gigabytes before the
first run. Only `SIGNOFF PASS` from `signoff` counts as signed off.
