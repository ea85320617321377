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

![The routed chip: pad ring, four partitions in two columns, the spine between them](doc/images/ecd_chip_route.png)

## Status

Release 1.0.1 is commit f52a5f8. Every figure below comes from one
`make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=6` run on a
clean checkout of that commit with `build/` empty, unless the row names
another run. Runs are recorded in [runs/](runs/README.rst), and the releases
in [doc/release_notes.rst](doc/release_notes.rst).

Both levels pass every check of the sign-off command. The partition gave
`SIGNOFF PASS` (run part-signoff-5). The chip gave `SIGNOFF OPEN` (run
chip-signoff-5): 29 checks passed, and only its outline goal fails, a die
of 7.80 mm2 against under 7 mm2, which stands in `signoff/pending` with its
cause. The design is therefore not signed off as a whole. The north side
must hold 27 pads, and the kit's seal-ring and pad rules then give a die of
at least 2,792.6 um square, while a die under 7 mm2 holds 25 pads a side
(the specification's Die and floorplan section derives it).

| Target | Limit | Partition | Chip | State |
| --- | --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF OPEN, 29 passed, die area open | chip open on its outline goal |
| Setup slack, slow corner, 5% OCV | >= 0 (chip margin 0.1 ns) | +0.270 ns | +0.237 ns | closed |
| Hold slack, every corner | >= 0 | +0.087 ns | +0.084 ns | closed |
| Flat timing across both levels, every mode and corner | setup >= 0.1 ns at the slow corner, hold >= 0 | | setup +0.166 ns (slow), hold +0.086 ns (fast) on the flow's extraction; +0.199 ns and +0.084 ns on the sign-off command's | closed (`make check-flat-timing`) |
| Result rate at full rate | 100% | 100% | | closed |
| Axis rate, all ports at full rate | 100% | | 100% | closed in simulation |
| Latency, last sample to framer | <= 33 cycles | | 27 cycles in every case: the workload, a lone reset of each partition, ports enabled in all 24 orders, dropped frames | closed in simulation (`scripts/latency_sim.sh`) |
| Utilization, routed cells over rows | 62% / 64% | 62.9% (427,516 of 679,614 um2) | 64.3% (470,017 of 730,858 um2) | closed (`make check-part-floorplan check-chip-floorplan`) |
| Channels between partitions | <= 30 um | | 30.00 um | closed |
| Die area | < 7 mm2 | 0.913 mm2 (goal at most 0.93) | 7.80 mm2 | chip open (pad-limited) |
| Static IR drop at peak, per level, typical corner | 0.6% / 1.0% | 0.125% VDD, 0.044% VSS | 0.696% VDD, 0.508% VSS | closed (sign-off) |
| Static IR drop at 1.25 times peak, both levels added | 2% per rail | | typical corner 1.027% VDD, 0.690% VSS; slow corner 1.426% VDD, 0.958% VSS; bound of every corner 1.401% VDD, 0.941% VSS (of 1.32 V) | closed (`make report-ir`, `make report-ir-worst`) |
| Supply current density at 1.25 times peak | < 70% of DC limit | 16.9% of the limit (Metal1 rail), 18.8% at the bound | 22.6% of the limit (TopVia2 at the south VSS pad), 25.1% at the bound (Metal1 rail) | closed (`make check-current-density`, `make report-ir-worst`) |
| TopMetal2 wide lines | >= 5 um apart over 50 um | no TopMetal2 | no violation | closed (`make check-tm2-spacing`) |
| Idle standard-cell power | <= 15% of peak | | 6.84% at the typical corner (6.61 of 96.6 mW), 6.88% at the slow corner, on the chip's own workload | closed (`make check-idle-power`) |
| Idle clocks and SRAM enables | none while idle | every gate and SRAM quiet | every gate and SRAM quiet | closed (`make sim-idle`) |
| Scan shift on the final netlist | every chain | 2 chains of 1,623 | 8 chains of 2,093 or 2,094 | closed (`make sim-scan`) |
| Scan shift with the layout's delays | every chain | 2 chains at the slow and fast corners, no timing check violated | 8 chains at the slow and fast corners, no timing check violated | closed (`make sim-scan-timed`) |
| BIST on the final netlist | every SRAM | 3 SRAMs pass, broken ones found | 13 SRAMs pass, broken ones found | closed (`make sim-bist`) |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | 27 of 30, 17 of 20 | closed |
| Line and branch coverage | 90% | 96.6%, 94.5% | 95.0%, 92.9% | closed |
| Hand-off constraints read alone | same slack as the project's | every mode and corner within 1 ps | every mode and corner within 1 ps | closed (`make check-handoff-sdc`) |
| Cells | about 26,000 / 18,000 | 23,010 synthesized, 27,022 routed | 21,031 synthesized, 26,358 routed | top above plan (transform) |
| Canceller taps | 2 to 10 | 2 built; every count passes its test | | closed (`make sim-taps`) |
| CI wall time on a clean clone | aim 30 minutes | | 19 min 25 s, 20 of 20 steps passed at f52a5f8 (runs/ci-1) | closed |

The chip's worst setup path is now the transform's sum stage, from a
product register to an axis register (+0.237 ns). The weight SRAM's read,
the worst path of release 1.0 (+0.028 ns), now starts 0.36 ns earlier,
because the clock tree stage moves the SRAM's clock pins up the transform's
branch (run chip-timing-3, and `make report-weight-sram` for its clock and
paths in every mode and corner). The read registers keep their clock, so the
multiply and sum stages lost nothing to it. The ECO on the extracted routes
repairs setup to 0.15 ns and had nothing to do on this layout.

## Known weaknesses

- Three of the chip's 30 drawn mutants and three of its 20 in control logic
  survive the sign-off command's bench, and the partition's one and one.
  None changes a pin, and the sign-off bench may not reach inside the
  design. The canceller's held-write flag (both levels), the
  temperature-write timer and a partition's `ref_zero` register without a
  reset are proved to change no output (`make check-proofs`). A transform
  clock gate held on and a temperature-table read grant held on are caught
  by `make sim-idle`, and a carrier-table enable without a reset and the
  `ref_zero` register without a reset by `make sim-reset-registers`. For
  the BIST start left out of the engines' enable, the proof shows only that
  a start finds the register block idle and the partition empty and that
  every engine is busy in the next cycle; the rest is argued.
- The period reference aligns partitions to the nearest frame, but where
  two ports' frame markers lie about half a frame apart the decision can go
  either way, and alternating realignments of such a pair can move it by
  one frame each time. The spacing of window ends, and so the latency
  bound, also needs every running partition at one carrier period M.
- The chip's setup margin rests on the transform's sum and multiply stages
  (about 5.8 ns of logic each at the slow corner), at +0.237 ns.
- At the bound of IR drop over corners, taken in percent of 1.08 V, which
  mixes the fast corner's current with the slow corner's supply, the top's
  VDD drop (1.451% at 1.25 times peak) exceeds its share of the budget
  (1.25%), while both levels together stay under 2%. The bound takes the
  metal's temperature from the kit's aluminium coefficient, and no Liberty
  covers the fast process at 125 C.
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
| [doc/release_notes.rst](doc/release_notes.rst) | releases 1.0 and 1.0.1: commits, runs, signed-off levels, changes and open items |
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
| `make signoff` | both levels to GDS, then a full sign-off run of each and the project's own checks, with their reports in `build/handoff/reports` |
| `bash .ci/run` | the test command: benches, mutants and coverage, the flow through detailed routing, early sign-off, the floorplan, flat timing and idle power checks, equivalence, the idle and reset simulations, the netlist simulations, latency and the mutant proofs, in three lanes side by side |

Make `build/` a link to a folder with room for a few gigabytes before the
first run. Only `SIGNOFF PASS` from `signoff` counts as signed off.
