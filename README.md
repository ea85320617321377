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

Both levels pass the sign-off command. The partition's full run gave
`SIGNOFF PASS` (run part-signoff-3, at the content of commit a82350c), and
the chip's full run, with every mode and corner, DRC, LVS, IR drop,
equivalence, crossings, mutants and the levels check, gave `SIGNOFF PASS`
(run chip-signoff-3, commit abff220), with its figures recorded in
`runs/signoff.csv`. The RTL is frozen at commit a82350c (runs/rtl-freeze).

The design is not signed off as a whole, because four targets that the
project measures itself are missed and stand in `signoff/pending` with their
causes: the die area (pad-limited), the partition's utilization, the
latency bound when the partitions' windows line up, and the canceller test
at 8 and 10 taps. The figures of the project's own checks below come from
the same layouts as the two sign-off runs. Runs are recorded in
[runs/](runs/README.rst).

| Target | Limit | Partition | Chip | State |
| --- | --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, 30 passed | closed |
| Setup slack, slow corner, 5% OCV | >= 0 | +0.278 ns | +0.051 ns | closed |
| Hold slack, every corner | >= 0 | +0.080 ns | +0.084 ns | closed |
| Flat timing across both levels, every mode | >= 0 | | setup +0.037 ns, hold +0.092 ns | closed (`make check-flat-timing`, run flat-timing-1) |
| core_clk insertion and skew, flat | | | 2.085 to 2.548 ns, skew 0.243 ns (slow); 0.853 to 1.056 ns, 0.113 ns (fast) | measured (flat-timing-1) |
| Result rate at full rate | 100% | 100% | | closed |
| Axis rate, all ports at full rate | 100% | | 100% | closed in simulation |
| Latency, last sample to framer | <= 33 cycles | | 31 cycles | closed in simulation, open for lined-up windows |
| Utilization | 62% / 64% | 64.5% as placed | 61.7% as placed | partition open |
| Channels between partitions | <= 30 um | | 30.00 um | closed |
| Die area | < 7 mm2 | | 7.84 mm2 | open (pad-limited) |
| Static IR drop at peak | 0.6% / 1.0% | 0.07% | 0.80% | closed |
| Supply current density at 1.25 times peak | < 70% of DC limit | 18.1% (Metal1 rail) | 29.7% (Metal1 rail), 23.0% worst within 300 um of a pad | closed (`make check-current-density`, on chip-signoff-3) |
| TopMetal2 wide lines | >= 5 um apart over 50 um | no TopMetal2 | 5.000 um closest | closed (`make check-tm2-spacing`) |
| Idle standard-cell power | <= 15% of peak | | 5.65% (6.75 of 119.5 mW, typical corner) | closed (`make check-idle-power`, run idle-power-1) |
| Scan shift on the final netlist | every chain | 2 chains of 1,616 | 8 chains of 2,079 or 2,080 | closed |
| BIST on the final netlist | every SRAM | 3 SRAMs pass | 13 SRAMs pass over SPI | closed |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 26 of 30, 18 of 20 | closed |
| Line and branch coverage | 90% | 97.1%, 95.3% | 94.6%, 92.5% | closed |
| Cells | about 26,000 / 18,000 | 22,789 synthesized, 26,018 placed | 20,913 synthesized, 26,019 placed | |
| Canceller taps | 2 to 10 | 2 | | 8 and 10 open (`make sim-taps`) |

## Known weaknesses

- Four of the chip's 30 drawn mutants survive, and none changes what the pins
  show: two clock-gate enables stuck on, a carrier-table enable not reset, and
  the temperature-write timeout, which the pipeline's few reads of that table
  never let run out (runs/chip-signoff-3).
- The BIST test breaks an SRAM word through an own wrapper of the kit's SRAM
  core model, which picks its instance by path text.
- The idle ratio is measured at the typical corner only, without glitch
  power, and the partition's peak comes from the partition testbench's
  workload (a carrier period of 64 samples against the chip's 16). The open
  OpenROAD reads twice the layout tool's clock-pin power of the flip-flops,
  which gives 6.51% in place of 5.65% (runs/idle-power-1).
- Flat timing reads the layout flow's extraction, not the sign-off command's,
  and the typical corner was not run (runs/flat-timing-1).
- The chip's setup margin is +0.051 ns at the slow corner.

## Documents

| Document | Contents |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | data flow, arithmetic, clocking, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | pins, partition ports, registers, outcomes of colliding requests |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and tests |
| [doc/integration.rst](doc/integration.rst) | what the chip top gives each partition |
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
