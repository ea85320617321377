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

Release 1.1 is commit 0ca741e. It adds the period reference's pair relation
to the chip top as an ECO on the routed layout of release 1.0.1, which
`make` still builds from the same sources (specification, Pair relation and
Release 1.1 ECO). Every figure below comes from one
`make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=8` run on a
clean checkout of that commit with `build/` empty, unless the row names
another run. The chip's figures are those of the ECO's layout
(`ecd_chip-eco`). Runs are recorded in [runs/](runs/README.rst), and the
releases in [doc/release_notes.rst](doc/release_notes.rst).

The partition gave `SIGNOFF PASS` (run part-signoff-6), and its layout is
that of release 1.0.1. The ECO'd chip gave `SIGNOFF OPEN` (run
chip-eco-signoff-1): 30 checks passed, among them the frozen table of the
released pins, outline and placement, and only the outline goal fails, a
die of 7.80 mm2 against under 7 mm2, which stands in `signoff/pending` with
its cause. The design is therefore not signed off as a whole. The north
side must hold 27 pads, and the kit's seal-ring and pad rules then give a
die of at least 2,792.6 um square, while a die under 7 mm2 holds 25 pads a
side (the specification's Die and floorplan section derives it). The make
run stopped in the project's own checks, which still read the released
chip's sign-off folder; after commit 6245fef they ran from the same build
(run chip-eco-signoff-1 says what was run). All passed but the drop over
corners, where the top's own share is 0.008 points over at the slow corner
while both levels stay under the 2% limit, and the ECO fills the top's rows
to 66.7% against 64%; both stand in `signoff/pending`.

| Target | Limit | Partition | Chip | State |
| --- | --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF OPEN, 30 passed, die area open | chip open on its outline goal |
| Setup slack, slow corner, 5% OCV | >= 0 (chip margin 0.1 ns); the ECO at least release 1.0.1's +0.236 ns | +0.270 ns | +0.273 ns | closed |
| Hold slack, every corner | >= 0; the ECO at least release 1.0.1's +0.083 ns | +0.087 ns | +0.086 ns | closed |
| Flat timing across both levels, every mode and corner | setup >= 0.1 ns at the slow corner, hold >= 0 | | on the ECO's layout: setup +0.179 ns (slow), hold +0.090 ns (fast) on the flow's extraction; +0.270 ns and +0.085 ns on the sign-off command's | closed (`make check-flat-timing`) |
| ECO of release 1.1 against its targets | cells added <= 1,600, removed <= 60, moved <= 20, nets rerouted <= 7,500 | unchanged | 1,465, 53, 11, 6,624; pins, port order, outline and placement held | closed (sign-off `frozen` and goals) |
| Period reference at a half-frame tie | no walk | | 0 moves in the four tie cases on the changed RTL; release 1.0.1 moved in 20 of 20 realignments (run eco-defect-1) | closed in simulation (`make eco-latency`, `make eco-defect`) |
| Equivalence of the ECO's netlist | with the changed RTL | | EQUIVALENT (`make eq-chip-eco`) | closed |
| Result rate at full rate | 100% | 100% | | closed |
| Axis rate, all ports at full rate | 100% | | 100% | closed in simulation |
| Latency, last sample to framer | <= 33 cycles | | 27 cycles in the workload and the old cases, 29 in the tie cases, on the changed RTL (41 cases) | closed in simulation (`make eco-latency`) |
| Utilization, routed cells over rows | 62% / 64% | 62.9% (427,516 of 679,614 um2) | 64.3% released (470,017 of 730,858 um2); 66.7% after the ECO (487,478 um2) | partition closed; chip open after the ECO (listed in `signoff/pending`; `make check-chip-floorplan` judges the released layout) |
| Channels between partitions | <= 30 um | | 30.00 um | closed |
| Die area | < 7 mm2 | 0.913 mm2 (goal at most 0.93) | 7.80 mm2 | chip open (pad-limited) |
| Static IR drop at peak, per level, typical corner | 0.6% / 1.0% | 0.125% VDD, 0.044% VSS | 0.724% on the worse rail | closed (sign-off) |
| Static IR drop at 1.25 times peak, both levels added | 2% per rail | | typical corner 1.061% VDD, 0.720% VSS; slow corner 1.475% VDD, 1.001% VSS; bound of every corner 1.447% VDD | 2% closed; the top's own share open at the slow corner, 1.258% against 1.25% (`make report-ir-worst`, listed in `signoff/pending`) |
| Supply current density at 1.25 times peak | < 70% of DC limit | 16.9% of the limit (Metal1 rail), 18.8% at the bound | 23.2% of the limit (TopVia2 at the south VSS pad), 25.7% at the bound (the same via) | closed (`make check-current-density`, `make report-ir-worst`) |
| TopMetal2 wide lines | >= 5 um apart over 50 um | no TopMetal2 | no violation | closed (`make check-tm2-spacing`) |
| Idle standard-cell power | <= 15% of peak | | 6.84% at the typical corner (6.61 of 96.6 mW), 6.88% at the slow corner, on the chip's own workload | closed (`make check-idle-power`) |
| Idle clocks and SRAM enables | none while idle | every gate and SRAM quiet | every gate and SRAM quiet | closed (`make sim-idle`) |
| Scan shift on the final netlist | every chain | 2 chains of 1,623 | 8 chains of 2,093 or 2,094, on the ECO's netlist | closed (`make sim-scan`, `make eco-checks`) |
| Scan shift with the layout's delays | every chain | 2 chains at the slow and fast corners, no timing check violated | 8 chains at the slow and fast corners, no timing check violated | closed (`make sim-scan-timed`) |
| BIST on the final netlist | every SRAM | 3 SRAMs pass, broken ones found | 13 SRAMs pass, broken ones found, on the ECO's netlist | closed (`make sim-bist`, `make eco-checks`) |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | 26 of 30, 17 of 20 (drawn from the changed RTL) | closed |
| Line and branch coverage | 90% | 96.6%, 94.5% | 95.4%, 93.3% | closed |
| Hand-off constraints read alone | same slack as the project's | every mode and corner within 1 ps | every mode and corner within 1 ps | closed (`make check-handoff-sdc`) |
| Cells | about 26,000 / 18,000 | 23,010 synthesized, 27,022 routed | 21,646 synthesized, 27,770 routed | top above plan (transform) |
| Canceller taps | 2 to 10 | 2 built; every count passes its test | | closed (`make sim-taps`) |
| CI wall time on a clean clone | aim 30 minutes | | 24 min 12 s, 25 of 25 steps passed at 1930aee (runs/ci-2) | closed |

The ECO adds 573 gates and 135 registers of the pair relation to the
released top, places them by timing among the released cells held fixed,
hangs its registers on 32 new clock leaves under 4 new branches at the
released tree depth, and repairs and reroutes only the nets it touches (run
chip-eco-1). The worst setup path is again the transform's sum stage, from
a product register to an axis register (+0.273 ns against +0.237 ns in
release 1.0.1), because the ECO repairs to 0.2 ns of setup on the flow's
extraction. The weight SRAM is still clocked ahead of its read registers
(run chip-timing-3).

## Known weaknesses

- Four of the chip's 30 drawn mutants and three of its 20 in control logic
  survive the sign-off command's bench on the changed RTL (7, 27, 30, 31;
  90, 92, 94), and the partition's one and one (28, 95). The sign-off bench
  may not reach inside the design. The checks that release 1.0.1 added for
  its survivors (`make check-proofs`, `make sim-idle`,
  `make sim-reset-registers`) still run, but they were matched to release
  1.0.1's mutant numbers, not to the chip's new sample.
- The ECO's 135 new registers are on no scan chain, so scan does not test
  the relation logic. The chains keep their released flops and lengths.
- Two mutants of the new relation logic survive the chip bench: the near
  flags without a reset (31) and the reference choice with its priority
  broken, so that several references' bits are sent at once (90). No test
  catches them yet (run chip-eco-signoff-1).
- The pair relation leaves these limits (specification, Pair relation): a
  pair's first alignment after chip reset or a frame error takes the nearest
  frame start and can go either way at a half-frame tie, once; a relation
  from a chain of alignments can put a partition up to one frame from its
  reference; an ADC clock that stops without a frame error is not seen; and
  the spacing of window ends needs every running partition at one M.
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
- Some of the project's own checks ran on release 1.0.1's chip only: the
  placed floorplan and slack checks, the weight SRAM clock report, the idle
  power, the timed scan shift and the hand-off constraints on the released
  layout, and the four-state reset check, the idle watch and the reset
  register check on the released RTL. The grid, the pads and the partition
  are the released ones and the top gained 1,465 cells. On the ECO's layout
  and RTL ran the drop, current density and TopMetal2 checks, both flat
  timings, equivalence, scan shift and BIST on its netlist, and the latency
  and tie cases. The hand-off's chip Liberty, abstract and per-corner SPEF
  are the released layout's; the ECO's GDS, netlist and SPEF are in
  `build/handoff` as `ecd_chip_eco.*`.
- At the slow corner the top's VDD drop at 1.25 times peak (1.258%)
  exceeds its share of the budget (1.25%), while both levels together stay
  at 1.475% against 2%. Its worst terminal is a clock leaf of the ECO in the
  spine, which keeps the released grid; `make report-ir-worst` fails on it,
  and it stands in `signoff/pending`. The bound takes the metal's
  temperature from the kit's aluminium coefficient, and no Liberty covers
  the fast process at 125 C.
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
| [doc/release_notes.rst](doc/release_notes.rst) | releases 1.0, 1.0.1 and 1.1: commits, runs, signed-off levels, changes and open items |
| [runs/](runs/) | the run table and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, with versions |

## Building and testing

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD, KLayout,
Verilator, the sign-off command `signoff`, and the four tools listed in
[tools/README.rst](tools/README.rst).

| Command | Result |
| --- | --- |
| `make flow` | both levels from RTL through placement |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, and each mode's SDC that reads alone, of both levels in `build/handoff` |
| `make eco` | the chip's ECO of release 1.1 on the released layout, in `build/chip_eco` (the patches in `eco/` applied to a copy in `build/eco/src`) |
| `make signoff` | both levels and the chip's ECO to GDS, then a full sign-off run of the partition and of the ECO'd chip and the project's own checks, with their reports in `build/handoff/reports` (`make signoff-released` signs off the released chip) |
| `bash .ci/run` | the test command: benches, mutants and coverage, the flow through detailed routing, early sign-off, the floorplan, flat timing and idle power checks, equivalence, the idle and reset simulations, the netlist simulations, latency and the mutant proofs, and the chip's ECO through detailed routing with its equivalence, bench, latency and defect cases, in three lanes side by side |

Make `build/` a link to a folder with room for a few gigabytes before the
first run. Only `SIGNOFF PASS` from `signoff` counts as signed off.
