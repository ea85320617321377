Integration guide
=================

Garpike-ECD is handed over as two levels. The channel partition ``ecd_part``
is hardened once and placed four times in the chip ``ecd_chip``, which adds
the pad ring, the clock-crossing FIFOs, the transform, the framer, the SPI
registers and memory BIST. This guide gives what you need to place and time
the partition, to take the chip as a block, and to bring it up on a tester.
Ports and registers are specified in :doc:`interface`.

Hand-off views
--------------

You build the views from the routed layouts with ``make handoff``. It redoes
a layout stage only when the stage's inputs have changed, so the views belong
to the layouts in ``build/part`` and ``build/chip``, and every chip view is
written from the chip's final database. ``make handoff HANDOFF_THREADS=2``
writes the views on fewer threads than the build used, without redoing its
stages. Every file lands in ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - Partition
     - Chip
   * - Layout
     - ``ecd_part.gds``
     - ``ecd_chip.gds`` (seal ring and fill included)
   * - Abstract
     - ``ecd_part.lef``
     - ``ecd_chip.lef``
   * - Timing model, one per corner
     - ``ecd_part_slow.lib``, ``ecd_part_typ.lib``, ``ecd_part_fast.lib``
     - ``ecd_chip_slow.lib``, ``ecd_chip_typ.lib``, ``ecd_chip_fast.lib``
   * - Netlist
     - ``ecd_part.v``
     - ``ecd_chip.v`` (the partitions as instances of ``ecd_part``)
   * - Parasitics, one per corner
     - ``ecd_part_slow.spef``, ``ecd_part_typ.spef``, ``ecd_part_fast.spef``
     - ``ecd_chip_slow.spef``, ``ecd_chip_typ.spef``, ``ecd_chip_fast.spef``
   * - Constraints, one per mode, each read alone
     - ``ecd_part_func.sdc``, ``ecd_part_bist.sdc``, ``ecd_part_shift.sdc``
     - ``ecd_chip_func.sdc``, ``ecd_chip_bist.sdc``, ``ecd_chip_shift.sdc``
   * - Tables
     - ``ecd_part_pins.csv``, every pin and bus with its layer and box
     - ``ecd_chip_pads.csv``, every pad with its side, order and centre

``MANIFEST`` lists each file with its size and SHA-256, the database that it
was written from, the commit of the checkout and whether the tree was clean.
It also gives the SHA-256 of each database (``build/part/6_final.odb`` and
``build/chip/6_final.odb``). Take a hand-off only from a clean tree,
because a modified tree can hold scripts other than the commit's.

``make check-chip-views`` holds the chip's abstract and timing models to its
netlist and die: the same pins with the same directions, a port shape for
every pin, the die's size, each model's supply and temperature, and a timing
arc on every output. The sign-off command judges a block's abstract and
models only at the level that places the block, and no level places the chip,
so this check stands in for it.

Each corner is written in a session with only that corner loaded. With
several corners loaded, a timing model takes the slow corner's
clock-to-output, which hides hold misses at the level above. Each session
extracts the layout itself. The kit's extraction rules are nominal, so each
corner's SPEF carries the nominal extraction with its capacitance unit scaled
as the layout flow and sign-off scale it.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells and pads
     - SRAMs
     - Capacitance scale
   * - ``slow``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12
   * - ``typ``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - 1.00
   * - ``fast``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 0.88

The timing models of both levels are written from the functional mode. The
partition's model comes from its constraints without driving cells, because
a driving cell on ``core_clk`` would be counted into every arc and the chip
times the ports with its own drivers.

The chip's model is meant for timing the chip's pins in operation, from a
board or a package. It serves ``func`` and ``bist`` alike, since both take
the mission constraints. It holds the setup and hold arcs of the ADC and SPI
inputs against their clocks, the clock-to-output arcs of ``out_data``,
``out_clk`` and ``spi_miso``, setup arcs for ``rst_n`` and ``pwm_sync``, and
the period and pulse-width limits of the clock pins. It leaves out scan
shift. ``test_mode`` and ``scan_en`` are held at 0, so they have no arcs, and
every arc comes from the mission clocks and budgets, not from the 25 MHz
shift of ``ecd_chip_shift.sdc``. Time the scan pins on a tester from the
netlist with that file. The model also leaves out the path exceptions given
with ``-through`` or ``-to`` (see Known limits).

Reading the constraints
~~~~~~~~~~~~~~~~~~~~~~~

Each mode's constraints read alone in a timer, with the level's netlist and
the Liberty and SPEF of one corner. ``make handoff`` writes them from the
project's constraints. It reads those in the timer on the hand-off netlist
behind the built clock tree, writes them out with the timer's ``write_sdc``
and sorts the port delays by interface, with a comment on each group that
gives its budget, its clock and where the budget comes from. The files hold
no ``source``, no procedure and no variable, so every budget is a number.
Names are those of the hand-off netlist, times are in ns and capacitances in
pF, as in the kit's Liberty. Every clock is propagated, because the
constraints describe the routed layout.

A session of the partition at the slow corner reads as follows.

.. code-block:: tcl

   set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
   set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
   read_liberty $platform/sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
   read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
   read_verilog ecd_part.v
   link_design ecd_part
   read_spef ecd_part_slow.spef
   read_sdc ecd_part_func.sdc

For the chip, read the platform's cells, the kit's 64x64 SRAM and pads (``sg13g2_io``),
and ``ecd_part_slow.lib`` for the four partitions, then ``ecd_chip.v``,
``ecd_chip_slow.spef`` and a chip mode. The pad ring's corner and filler
cells have no timing view and are linked as empty boxes. Load one corner per
session. With several corners loaded, the open timer (OpenSTA 3.1) takes the
slow corner's source latency of ``out_clk`` at every corner.

The partition's port budgets count from the mean clock arrival at its
registers (see Partition timing). The hand-off constraints give them
against the clock pin of one register, the one nearest that mean at all
three corners, which the project's constraints pick when the three corners
are loaded together. A session of one corner reading the project's constraints picks
the register nearest the mean at that corner, and its port paths then move
by up to a few picoseconds (2.4 ps on the build of run handoff-sdc-1).

``make check-handoff-sdc`` times every level, mode and corner in plain timer
sessions, once with the hand-off constraints and once with the project's. It
fails when the worst setup or hold slack, of all paths or of the port paths,
differs by more than 1 ps, or when a port or endpoint is left unconstrained.
It reads the Liberty views that sign-off reads: the flow platform's cells,
and the kit's SRAMs and pads. The platform's copies of the SRAM views give
the read-data pins a capacitance limit of 6.4e-14 in units of pF, where the
kit's give 0.064 pF. The kit's own standard-cell views in ``$PDK_ROOT`` are a
later revision and give other delays. ``make check-handoff-sdc-cases`` runs
the check on bad inputs.

Partition abstract
------------------

The partition is W wide and 1.1 W tall, so that two of them and the 30 um
channel fit the height of the chip core. The abstract of this build is
911.04 x 1,002.145 um. ``ecd_part.lef`` is the reference for the size of any
other build.

.. list-table::
   :header-rows: 1

   * - Layer
     - In the abstract
   * - Metal1 to Metal5
     - blocked over the whole outline, signal pins on Metal3
   * - TopMetal1
     - supply pins only, no blockage
   * - TopMetal2
     - free

Place the west pair (NW, SW) as R0 and the east pair (NE, SE) as MY, so that
the pins face the spine. Partition k takes ADC port k (NW port 0, NE port 1,
SE port 2, SW port 3). Keep the channel between the two partitions of a
column at 30 um or less. Top signals must stay off the partition, since
every signal layer is blocked over it.

Partition pins
--------------

Every signal pin is a 0.72 x 0.20 um Metal3 shape on the east edge in R0,
3.36 um apart, with 16.8 um between groups. The groups run from south to
north as below, and a bus runs from its lowest bit up. The figures come from
``ecd_part_pins.csv`` of this build, which ``make handoff`` writes from the
abstract.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins, south to north
     - y (um)
   * - Samples
     - ``smp_valid``, ``smp_channel[2:0]``, ``smp_data[13:0]``, ``smp_gap``,
       ``pwm_phase[9:0]``, ``period_valid``, ``period_zero``,
       ``period_last``, ``period_late``, ``ref_valid``, ``ref_zero``,
       ``ref_last``, ``ref_late``
     - 197.30 to 318.46
   * - Control
     - ``part_id[1:0]``, ``rst_n``, ``core_clk``, ``test_mode``, ``scan_en``,
       ``scan_in[1:0]``, ``scan_out[1:0]``
     - 335.06 to 365.50
   * - Configuration
     - ``cfg_valid``, ``cfg_write``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``,
       ``cfg_ready``, ``cfg_rdata[31:0]``, ``cfg_error``
     - 382.10 to 647.74
   * - BIST
     - ``bist_start``, ``bist_done``, ``bist_fail[2:0]``
     - 664.34 to 677.98
   * - Results
     - ``res_valid``, ``res_channel[2:0]``, ``res_data[23:0]``, ``res_good``
     - 694.58 to 788.86

The supply pins are TopMetal1 straps, 4 um wide, that run north to south
over the whole height at a pitch of 75.6 um. Join them from the top's
TopMetal2 straps with vias only.

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Straps in this build
     - West edge of the straps (um)
   * - ``VDD``
     - TopMetal1
     - 11
     - 79.16 to 835.16
   * - ``VSS``
     - TopMetal1
     - 12
     - 41.36 to 872.96

Partition timing
----------------

Every partition input and output is registered inside, apart from the test
inputs ``test_mode``, ``scan_en`` and ``scan_in``. The port budgets give half
the period to each side of the boundary. They count from the mean arrival of
``core_clk`` at the partition's registers, so an input must reach its pin
within half a period of that arrival, and an output leaves the pin at most
half a period after it. The hand-off constraints name the register whose
clock pin stands for that arrival (see Reading the constraints).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - Held by case analysis
     - Input delay, max and min
     - Output delay, max and min
   * - ``func``
     - 6.4 ns
     - ``test_mode`` = 0
     - 3.2 ns, 0
     - 3.2 ns, 0
   * - ``bist``
     - 6.4 ns
     - ``test_mode`` = 0
     - 3.2 ns, 0
     - 3.2 ns, 0
   * - ``shift``
     - 40 ns
     - ``test_mode`` = 1, ``scan_en`` = 1
     - 20 ns, 0
     - 20 ns, 0

Every mode has a setup uncertainty of 0.2 ns and a hold uncertainty of
0.05 ns, derates of 0.95 and 1.05 on cell and net delays, an
``sg13g2_buf_4`` driving every input, 0.020 pF on every output and a fanout
limit of 8.

``core_clk`` of each copy comes from its own root clock gate at the top,
enabled while that partition has work. The chip's clock tree balances the
partitions' clock pins by the insertion delay that the timing models give.
``part_id`` is tied at the top and sets the partition's default window end.
The ``period_*`` outputs and ``ref_*`` inputs carry the common period
reference. Give each partition's ``ref_*`` inputs the ``period_*`` outputs
of its reference, or the command that keeps the pair's relation, registered
at the boundary and once more after the choice, as the specification's
Period reference and Pair relation sections describe. A partition's decision is timed to exactly
these two registers, so a different number of registers moves its rounding
point, and window ends can then line up.

Chip pads
---------

The die of this build is 2,792.6 um square with 98 pads, whose cells are
80 um wide.
Each row runs from its lower corner, west to east on the north and south
sides and south to north on the east and west sides. The list below follows
``ecd_chip_pads.csv``, which ``make handoff`` writes from the routed layout
and which also gives each pad's cell, instance and centre.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
     - Centres (um)
     - Order from the lower corner
   * - North
     - 27
     - 360 to 2,440
     - ``out_data[7:4]``, ``adc0_data[0:7]``, VDD, VSS, ``adc0_clk``,
       ``adc0_frame``, ``adc0_data[8:13]``, ``out_clk``, ``out_data[3:0]``
   * - East
     - 20
     - 500 to 2,300
     - IOVSS, ``adc1_data[0:7]``, VDD, VSS, ``adc1_clk``, ``adc1_frame``,
       ``adc1_data[8:13]``, IOVDD
   * - South
     - 27
     - 360 to 2,440
     - ``scan_en``, ``test_mode``, VSS, VDD, ``adc2_data[0:7]``, VDD, VSS,
       ``adc2_clk``, ``adc2_frame``, ``adc2_data[8:13]``, ``core_clk``,
       ``rst_n``, ``pwm_sync``, IOVSS, IOVDD
   * - West
     - 24
     - 400 to 2,320
     - ``spi_miso``, ``spi_mosi``, ``spi_cs_n``, ``spi_sclk``,
       ``adc3_data[0:7]``, VDD, VSS, ``adc3_clk``, ``adc3_frame``,
       ``adc3_data[8:13]``, IOVSS, IOVDD

Outputs use ``sg13g2_IOPadOut16mA`` and inputs ``sg13g2_IOPadIn``. Each bond
pad is a 70 um square of TopMetal2 centred on its pad cell, 7 um beyond the
cell's outer edge and joined to it by TopMetal2. In ``ecd_chip.lef`` and in
the chip's SPEF, each signal pin is that bond pad with its joining metal, a
box that reaches 77 um out from the cell. The routed DEF keeps the signal
pins on the pad cells' Metal5 pins instead, as sign-off reads it. Supply pins
are on TopMetal2 in both.

Chip clocks and modes
---------------------

The chip has three modes. ``func`` and ``bist`` share the mission
constraints, and ``shift`` runs every domain on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` and ``bist``
     - ``shift``
     - Uncertainty, setup and hold
   * - ``core_clk``
     - 6.4 ns
     - 40 ns
     - 0.2 ns, 0.05 ns
   * - ``adc0_clk`` to ``adc3_clk``
     - 10 ns
     - not defined, the pins reach no register
     - 0.3 ns, 0.05 ns
   * - ``spi_sclk``
     - 40 ns
     - not defined, the pin reaches no register
     - 0.2 ns, 0.05 ns
   * - ``out_clk``
     - ``core_clk`` divided by 2, at its pin
     - ``core_clk`` divided by 2, at its pin
     - 0.2 ns, 0.05 ns

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - 0
     - 0
   * - ``bist``
     - 0
     - 0
   * - ``shift``
     - 1
     - 1

Every output drives 5 pF, every input has a 1 ns transition, and cell and net
delays take derates of 0.95 and 1.05. The port budgets of ``func`` and
``bist`` follow.

.. list-table::
   :header-rows: 1

   * - Ports
     - Against
     - Max
     - Min
   * - ``adcN_data[13:0]``, ``adcN_frame`` (input)
     - ``adcN_clk``
     - 4.5 ns
     - 1.0 ns
   * - ``out_data[7:0]`` (output)
     - ``out_clk``
     - 5.5 ns
     - 0
   * - ``spi_mosi``, ``spi_cs_n`` (input)
     - ``spi_sclk``
     - 16 ns
     - 0
   * - ``spi_miso`` (output)
     - ``spi_sclk``
     - 16 ns
     - 0

The exceptions of the mission constraints each carry their reason in
``ecd_chip_mission.sdc``.

.. list-table::
   :header-rows: 1

   * - Paths
     - Exception
   * - ``core_clk`` to ``out_data``
     - setup over two core cycles, hold on the launching edge, because the
       framer loads the bus only on the core edge on which ``out_clk`` rises
   * - between ``core_clk`` and each ADC clock or ``spi_sclk``
     - 6.4 ns without clock latency, no hold check
   * - ``spi_cs_n`` to ``core_clk``
     - 22.4 ns without clock latency
   * - ``core_clk`` to ``spi_miso``
     - 54.4 ns with clock latency, the output delay included, because the
       response can change up to 25.6 ns after ``spi_cs_n`` falls and the
       master samples the first bit 80 ns after the fall
   * - ``adcN_data[0]``, ``adcN_data[1]`` to the scan data pins
     - 40 ns without clock latency, because the scan data pin counts only in
       shift, whose period is 40 ns
   * - ``rst_n``, ``pwm_sync``
     - 6.4 ns without clock latency, no hold check

In ``shift`` every input is budgeted 10 ns max and 0 min on ``core_clk``, and
so are ``out_data`` and ``spi_miso``. ``pwm_sync`` is bounded at 50 ns without
a hold check. ``rst_n`` keeps its removal check, since test mode bypasses the
reset synchronizers.

Reset
-----

Hold ``rst_n`` low for at least 8 periods of the slowest running clock
(320 ns with SPI at 25 MHz), and keep ``spi_cs_n`` high while ``rst_n``
rises. The reset is asserted asynchronously and released on each domain's
clock through its own synchronizer. Each partition's ``rst_n`` comes from the
top's synchronizer.

Software can also hold one ADC port (``CONTROL`` bits 7:4, at least 4
``adcN_clk`` periods and 4 core cycles) or one partition (``CONTROL`` bits
11:8, at least 4 core cycles) in reset. An access to a partition in reset
completes at once with the error bit. After any reset, load the tables, set
the tables-loaded bits (``P_CONTROL`` bit 2 of each partition, ``CONTROL``
bit 12 for the weights) and then enable the ports (``CONTROL`` bits 3:0).

Scan
----

The chip has eight scan chains. Chain k is a top segment followed by chain
k%2 of partition k/2. Each partition scan input is driven by an AND gate
with ``scan_en``, so the partitions see constant scan inputs in function
mode. The lengths below come from the scan trace of the final netlist of
release 1.2.2 (``make sim-scan-chip`` prints them), whose top segments hold
the 173 registers of the pair relation among the rest, stitched by place. The
chains differ by at most 2 flops. Every top flop passes the chain on from its
inverted output, so a chain whose top segment has an odd number of flops
inverts its data.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flops (top, partition)
     - Inverts
   * - 0
     - ``adc0_data[0]``
     - ``out_data[0]``
     - 2,122 (495, 1,627)
     - yes
   * - 1
     - ``adc0_data[1]``
     - ``out_data[1]``
     - 2,123 (495, 1,628)
     - yes
   * - 2
     - ``adc1_data[0]``
     - ``out_data[2]``
     - 2,122 (495, 1,627)
     - yes
   * - 3
     - ``adc1_data[1]``
     - ``out_data[3]``
     - 2,124 (496, 1,628)
     - no
   * - 4
     - ``adc2_data[0]``
     - ``out_data[4]``
     - 2,122 (495, 1,627)
     - yes
   * - 5
     - ``adc2_data[1]``
     - ``out_data[5]``
     - 2,123 (495, 1,628)
     - yes
   * - 6
     - ``adc3_data[0]``
     - ``out_data[6]``
     - 2,122 (495, 1,627)
     - yes
   * - 7
     - ``adc3_data[1]``
     - ``out_data[7]``
     - 2,124 (496, 1,628)
     - no

To shift, set ``test_mode`` and ``scan_en`` high, hold ``rst_n`` high and
``spi_cs_n`` low, and run ``core_clk`` at 25 MHz. ``spi_cs_n`` resets the SPI
shift register directly in every mode, and that register lies on chain 6. Drive the unused ADC and SPI inputs low. Each bit leaves its chain's
``out_data`` pin after as many ``core_clk`` edges as the chain has flops.

To capture, keep ``test_mode`` high and pulse ``core_clk`` with ``scan_en``
low. In ``test_mode`` every domain runs on ``core_clk`` through its test
clock mux, every clock gate is forced on, the reset synchronizers are
bypassed, and the port and partition resets of ``CONTROL`` are blocked.

The partition alone has two chains of 1,623 flops from ``scan_in[1:0]`` to
``scan_out[1:0]``. ``test_mode`` forces its clock gates on and ``scan_en``
selects the scan inputs.

BIST over SPI
-------------

Memory BIST runs March C- on all 13 SRAMs at the core clock. You drive it
over SPI in mode 0 with 48-bit frames, most significant bit first: bit 47 is
1 for a write, bits 46:32 the address, bits 31:0 the data. The response to a
frame comes in the next frame, with bit 47 done, bit 46 error and bits 31:0
the read data. While done is clear, repeat the frame.

1. Disable every ADC port (``CONTROL`` bits 3:0 = 0) and release every
   partition reset (``CONTROL`` bits 11:8 = 0). Wait at least 64 core cycles
   after the last sample, so that no result is in flight.
2. Write 1 to bit 0 of ``BIST_START`` (0x005).
3. Poll ``STATUS`` (0x002) until bit 17 (done) is set. Bit 16 is set while
   BIST runs. BIST takes about 2,600 core cycles (17 us). Bit 9 set means
   the start was refused and nothing ran. Write 1 to bit 9 to clear it.
4. Read ``BIST_RESULT`` (0x006). Bit 3j+s is set when SRAM s of partition j
   failed (s = 0 carrier, 1 segment, 2 temperature), and bit 12 when the
   weight memory failed. A value of 0 means every SRAM passed.
5. BIST leaves every memory holding zeros and clears the tables-loaded bits.
   Load the tables and set the tables-loaded bits again before you enable the
   ports.

A partition reset during BIST ends that partition's BIST with its three fail
bits set. At the partition's pins, ``bist_start`` is a one-cycle pulse,
``bist_done`` stays high until the next start or reset, and ``bist_fail[2:0]``
is valid with it. A ``cfg_*`` access during BIST completes at once with
``cfg_error``.

Power
-----

The drop limit of 2% at 1.25 times peak power is 1.6% at peak power, since
static drop scales with current. The top takes 1.0% and the partition 0.6%,
each measured at peak power, the partition's from its own supply pins. Feed
each partition's TopMetal1 pins from TopMetal2 straps at the pitch of the
top's grid. Core supply enters through five VDD and five VSS pads.

Known limits
------------

The release is not signed off as a whole. The partition gives ``SIGNOFF
PASS``, and the chip gives ``SIGNOFF OPEN`` on one target alone.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - Die area under 7 mm2
     - 7.80 mm2 (2,792.6 um square), because the north side needs 27 pads
       (ADC port 0, the output bus and a supply pair)
   * - Latency of at most 33 cycles
     - holds after any order of port enables and disables, where each
       change of ``CONTROL`` bits 3:0 waits until every running plane gives
       valid axis words again: 29 cycles at worst in the tie cases. Quicker
       changes and frame errors can bring three window ends into one
       frame, which gives up to 31 cycles, within the bound. With E values
       only two frames apart, several frame errors can bring a fourth, and
       the bound is then not guaranteed (specification, Pair relation).

Note also these limits of the release and its views:

* The chip's timing models leave out path exceptions given with
  ``-through`` or ``-to``, among them the two-cycle setup of ``out_data``
  and the bounds on the ADC scan inputs, so the chip's model can be tighter
  than its layout.
* Each corner's SPEF scales only the capacitance. Resistance stays nominal.
* The partition's layout flow gives a via a tenth of the technology LEF's
  resistance, so its own figures and its SPEF read the wires slightly
  optimistically; its hold margin of 0.14 ns covers the 30 ps that this
  takes at the SRAM inputs.
* The idle power ratio (6.63% typical, 6.65% slow) leaves out glitch power
  and the configuration toggles at idle.
* Seven of the chip's 50 mutants and two of the partition's 50 survive.
  Each is answered by a test or by a proof that no output sees it
  (``make check-mutants``), except the chip's control mutant 110 (the
  demodulator's ``break_delay[0]`` stuck at 1), which no test or proof
  answers yet.
* The sign-off command does not judge the chip's own abstract and timing
  models; ``make check-chip-views`` holds them to the netlist, die and
  corners only.
