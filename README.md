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

Release 1.0 is commit aad8308. Every figure below comes from one
`make signoff SIGNOFF_FLAGS=--record` run on a clean checkout of that commit
with `build/` empty, unless the row names another run. Runs are recorded in
[runs/](runs/README.rst), and the release in
[doc/release_notes.rst](doc/release_notes.rst).

Both levels pass every check of the sign-off command. The partition gave
`SIGNOFF PASS` (run part-signoff-4). The chip gave `SIGNOFF OPEN` (run
chip-signoff-4): 29 checks passed, and only its outline goal fails, a die
of 7.80 mm2 against under 7 mm2, which stands in `signoff/pending` with its
cause. The design is therefore not signed off as a whole. The north side
must hold 27 pads, and the kit's seal-ring and pad rules then give a die of
at least 2,792.6 um square, while a die under 7 mm2 holds 25 pads a side
(the specification's Die and floorplan section derives it).

| Target | Limit | Partition | Chip | State |
| --- | --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF OPEN, 29 passed, die area open | chip open on its outline goal |
| Setup slack, slow corner, 5% OCV | >= 0 | +0.270 ns | +0.028 ns | closed |
| Hold slack, every corner | >= 0 | +0.087 ns | +0.096 ns | closed |
| Flat timing across both levels, every mode and corner | >= 0 | | setup +0.030 ns (slow), hold +0.090 ns (fast) on the flow's extraction; +0.028 ns and +0.088 ns on the sign-off command's | closed (`make check-flat-timing`) |
| Result rate at full rate | 100% | 100% | | closed |
| Axis rate, all ports at full rate | 100% | | 100% | closed in simulation |
| Latency, last sample to framer | <= 33 cycles | | 27 cycles in every case: the workload, a lone reset of each partition, ports enabled in all 24 orders, dropped frames | closed in simulation (`scripts/latency_sim.sh`) |
| Utilization, routed cells over rows | 62% / 64% | 62.9% (427,516 of 679,614 um2) | 63.4% (463,530 of 730,858 um2) | closed (`make check-part-floorplan check-chip-floorplan`) |
| Channels between partitions | <= 30 um | | 30.00 um | closed |
| Die area | < 7 mm2 | 0.913 mm2 (goal at most 0.93) | 7.80 mm2 | chip open (pad-limited) |
| Static IR drop at peak, per level | 0.6% / 1.0% | 0.126% VDD, 0.044% VSS | 0.696% VDD, 0.509% VSS | closed |
| Static IR drop at 1.25 times peak, both levels added | 2% per rail | | 1.027% VDD, 0.692% VSS | closed (`make report-ir`) |
| Supply current density at 1.25 times peak | < 70% of DC limit | 17.0% of the limit (Metal1 rail) | 22.7% of the limit (TopVia2), 13.1% worst beside a pad | closed (`make check-current-density`) |
| TopMetal2 wide lines | >= 5 um apart over 50 um | no TopMetal2 | no violation | closed (`make check-tm2-spacing`) |
| Idle standard-cell power | <= 15% of peak | | 6.84% at the typical corner (6.60 of 96.4 mW), 6.88% at the slow corner, on the chip's own workload | closed (`make check-idle-power`) |
| Scan shift on the final netlist | every chain | 2 chains of 1,623 | 8 chains of 2,093 or 2,094 | closed (`make sim-scan`) |
| Scan shift with the layout's delays | every chain | 2 chains at the slow and fast corners, no timing check violated | 8 chains at the slow and fast corners, no timing check violated | closed (`make sim-scan-timed`) |
| BIST on the final netlist | every SRAM | 3 SRAMs pass, broken ones found | 13 SRAMs pass, broken ones found | closed (`make sim-bist`) |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | 26 of 30, 16 of 20 | closed |
| Line and branch coverage | 90% | 96.6%, 94.5% | 95.0%, 92.9% | closed |
| Cells | about 26,000 / 18,000 | 23,010 synthesized, 27,022 routed | 21,031 synthesized, 26,078 routed | top above plan (transform) |
| Canceller taps | 2 to 10 | 2 built; every count passes its test | | closed (`make sim-taps`) |

The chip's worst setup path is the weight SRAM's read, from the macro's
data output to the register at its pins (+0.028 ns). The SRAM's clock to
output takes 5.15 ns of the 6.4 ns period at the slow corner, so the margin
there is set by the macro and the clock skew at its pins. Detailed routing
left the chip at -0.044 ns in the flow's timing, and the ECO stage on the
extracted routes took it to +0.030 ns; on the layouts of this session the
ECO ended between +0.026 and +0.127 ns. The transform's multiply and sum
stages are the next paths (about 5.8 ns of logic each at the slow corner).

## Known weaknesses

- Four of the chip's 30 drawn mutants and four of its 20 in control logic
  survive, and the partition's one and one. The canceller's held-write flag
  stuck at 0 is proved to change no output (`make check-proofs`). The
  others were argued from the RTL and not proved: a transform clock gate
  held on only clocks the transform while it is idle; a carrier-table enable
  without a reset and a temperature-table read grant held on add SRAM reads
  whose data nothing takes; the temperature-write timeout cannot run out,
  since the pipeline reads that table for at most eight cycles in a row; a
  BIST start never meets a partition access, since SPI carries one access
  at a time; and a partition's ``ref_zero`` input register without a reset
  is masked by ``ref_valid``, which is reset. Two are visible at the pins
  in principle and have no test yet: the late bit of the period reference
  held low, which needs ports whose frame markers lie more than half a
  frame apart at an alignment, and one inverted slot of the transform's
  probe store.
- The period reference aligns partitions to the nearest frame, but where
  two ports' frame markers lie about half a frame apart the decision can go
  either way, and alternating realignments of such a pair can move it by
  one frame each time. The spacing of window ends, and so the latency
  bound, also needs every running partition at one carrier period M.
- The chip's setup margin at the slow corner is small (+0.028 ns), and the
  ECO stage does not reach its 0.1 ns target on every layout.
- The BIST test breaks an SRAM word through an own wrapper of the kit's SRAM
  core model, which picks its instance by path text.
- The idle ratio leaves out glitch power and the configuration toggles at
  idle. The open OpenROAD reads twice the layout tool's clock-pin power of
  the flip-flops (runs/idle-power-1).
- The timed scan shift carries no SDC derates, and the SRAM models have no
  timing, so the SRAMs' own timing is not part of it.
- The chip's IR analysis takes each partition at the power of the partition
  testbench's workload (26.4 mW), above the 20 to 23 mW that the chip's own
  workload gives it, so the chip's drop is on the high side. IR drop and
  current density are analysed at the typical corner only.
- The chip's timing model is written from the function mode only, and the
  partition's constraints source the sign-off command's helper.

## Documents

| Document | Contents |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | data flow, arithmetic, clocking, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | pins, partition ports, registers, outcomes of colliding requests |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and tests |
| [doc/integration.rst](doc/integration.rst) | the hand-off views, the partition's abstract, pins and budgets, the pads, scan and BIST |
| [doc/release_notes.rst](doc/release_notes.rst) | release 1.0: its commit, runs, signed-off levels and open items |
| [runs/](runs/) | the run table and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, with versions |

## Building and testing

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD, KLayout,
Verilator, the sign-off command `signoff`, and the four tools listed in
[tools/README.rst](tools/README.rst).

| Command | Result |
| --- | --- |
| `make flow` | both levels from RTL through placement |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | both levels to GDS, then a full sign-off run of each and the project's own checks, with their reports in `build/handoff/reports` |
| `bash .ci/run` | the test command: benches, mutants, the flow through detailed routing, early sign-off, the floorplan, flat timing and idle power checks, equivalence and the netlist simulations |

Make `build/` a link to a folder with room for a few gigabytes before the
first run. Only `SIGNOFF PASS` from `signoff` counts as signed off.
