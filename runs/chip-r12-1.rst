Chip top of release 1.2 from synthesis
======================================

Release 1.2 builds the top from its own RTL, with the pair relation in it,
instead of the ECO on release 1.0.1's routed top. This run took the top
through the whole flow thirteen times on 4 threads (``make chip
THREADS=4``), and two more layouts were made beside them in copies of the
tree, while the extraction, the timing ECO, the clock tree and the rows were
set. Each layout was judged by its own final timing and floorplan check,
and the decisive ones by ``signoff run signoff/ecd_chip.toml --only slack``,
whose figures are the sign-off command's (setup at the slow corner and hold
at the fast corner, worst over every mode).

Extraction
----------

The first routed top read +0.292 ns of setup in the flow and +0.327 ns in
sign-off, and release 1.1.1's ECO had read its three worst paths 35 to
63 ps better in the flow than in sign-off. Both sessions were timed on the
same netlist, Liberty, constraints and derates, once on each SPEF, and the
session on sign-off's SPEF gave sign-off's slack to the picosecond, so the
whole gap lay in the parasitics. The platform's wire values (``setRC.tcl``)
give every via a tenth of the technology LEF's resistance (2 ohm on Via1 to
Via4 against 20), and the router's extraction takes a via's resistance from
the database, while sign-off's takes it from the LEF. Over the whole top
the flow's wire resistance came to 0.23 times sign-off's, and on release
1.1.1's worst path ``net2840`` read 366 ohm against 1,020.

``flow/common/chip_extract.tcl`` now sets the LEF's cut resistance on the
database around each extraction and puts the platform's back for the
estimates. The router's extraction also reads about 2% more capacitance
than sign-off's, so the corner scales are sign-off's 1.12 and 0.88 over
1.018. A second fault showed once the vias were right: the timing ECO read
every pad net with 1.55 pF more than the final stage, because the bond pad
instances, which the final stage takes out of the database, joined each
port to its pad cell's pin shapes. The extraction now leaves the bond pads
out, and the ECO's and the final stage's timing agree.

.. list-table:: Release 1.1.1's worst setup paths at the slow corner (ns)
   :header-rows: 1

   * - Endpoint
     - Flow
     - Sign-off
     - Flow with LEF vias
   * - ``weight_rdata[27]`` from ``access_addr[0]``
     - +0.207
     - +0.172
     - +0.170
   * - ``u_adc_reset_sync0.u_bypass/A1`` from ``rst_n``
     - +0.229
     - +0.176
     - +0.169
   * - ``chosen_known[1]/SCD`` from ``scan_lockup_1_2/Q``
     - +0.246
     - +0.182
     - +0.179

``make check-flow-prediction`` holds the final stage's slack in every
scene to no more than 10 ps above sign-off's. On release 1.1.1's layout it
fails in six of eight scenes, by 35 ps on setup at the slow corner.

Timing repair
-------------

The top keeps release 1.0.1's slack in sign-off: +0.236 ns of setup and
+0.083 ns of hold. Three faults set the repair.

The ADC clocks run about 1 mm from their side pads into the spine. Clock
net repair on wires over 400 um (layouts 3 to 11) delayed the ADC capture
registers' clocks, and the ADC inputs, whose minimum input delay is 1.0 ns,
then took up to five hold cells each, so their setup fell to -0.387 ns
after routing. A slew aim of 120 ps for the whole tree (layout 3) took 801
buffers and lost 0.3 ns of setup. Neither is used.

The reset paths from ``rst_n`` to the ADC ports' synchronizers carry the
shift mode's removal check at the fast corner and the function mode's
one-period bound at the slow one. Hold repair padded them with six
``sg13g2_dlygate4sd3_1`` (3.8 ns at the slow corner) while they met
removal by 0.67 ns, so they read +0.083 ns of setup (layouts 4 and 10). The
ECO now takes out each hold cell of a path under its setup margin that the
path's hold margin does not need, and repairs hold only at the ends that
miss it, since hold repair otherwise pads every end that meets hold
narrowly.

Hold cells that the ECO added at the weight SRAM's pins read up to 0.07 ns
less hold once routed (layout 7), and 1,200 of them crowded the SRAM's pin
band and cost setup on the rerouted nets (layout 6). Hold is therefore
repaired to 0.12 ns at the clock tree and the global routes, where the
cells are placed with the rest, and the ECO takes a second round when the
first leaves a miss.

Rows
----

The rows are cut from an estimate of the routed cells with a share of the
logic for repair. With the spine and the strips of release 1.1.1 the rows
could not grow past 761,340 um2 at the core's full width, and the top,
with about 495,000 um2 of cells, stood at 65.0% to 65.7%. The strips' rows
now keep 6 um from the partitions' north and south edges, which hold no
ports, so each strip takes 13 rows and the rows can reach 777,590 um2
(design review, sixth review). The share of layout 12, 13.3%, cut the rows
of layout 13.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Flow setup
     - Flow hold
     - Sign-off setup
     - Sign-off hold
     - Utilization
   * - 1
     - first routed top, platform via values, ECO margins 0.15 and 0.05 ns
     - +0.292
     - +0.096
     - +0.327
     - +0.083
     - 63.4% of 755,679 um2
   * - 2
     - LEF vias, scales over 1.018, ECO margins 0.26 and 0.10 ns
     - +0.245
     - +0.112
     - +0.293
     - +0.111
     - 65.0% of 747,928 um2
   * - 3
     - tree slew aim 120 ps, clock wires over 400 um buffered
     - +0.055
     - -0.240
     - not run
     - not run
     - 64.3%
   * - 4
     - clock wires buffered, no slew aim
     - +0.083
     - +0.095
     - not run
     - not run
     - not read
   * - 5
     - hold cell trim, ECO hold margin 0.12 ns
     - +0.217
     - +0.093
     - +0.261
     - +0.093
     - 65.1% of 760,121 um2
   * - 6
     - grid from all ten pads, rows at the strips' full width
     - +0.127
     - +0.014
     - not run
     - not run
     - not read
   * - 7
     - hold margin 0.14 ns at the tree, ECO hold margin 0.10 ns
     - +0.222
     - +0.032
     - not run
     - not run
     - not read
   * - 8
     - two ECO rounds
     - +0.248
     - +0.098
     - +0.309
     - +0.096
     - 65.7% of 761,340 um2
   * - 9
     - hold margin 0.12 ns at the tree, ECO setup margin 0.24 ns
     - +0.212
     - +0.088
     - not run
     - not run
     - 65.0%
   * - 10
     - strips 6 um from the partitions, ECO setup margin 0.26 ns
     - +0.153
     - +0.120
     - +0.168
     - +0.117
     - 64.2% of 773,475 um2
   * - 11
     - hold repair at missed ends only, bond pads out of the extraction
     - +0.210
     - +0.106
     - +0.221
     - +0.103
     - 63.6% of 773,475 um2
   * - 12
     - no clock wire repair
     - +0.267
     - +0.115
     - +0.316
     - +0.112
     - 62.2% of 773,475 um2
   * - 13
     - rows cut with layout 12's share
     - +0.286
     - +0.104
     - +0.336
     - +0.106
     - 63.6% of 751,869 um2

Layouts 2 to 4 and 7 to 9 kept the grid of release 1.1.1; the grid from
all ten pads (run ir-grid-1) came in at layout 6. The flow's setup reads 10
to 50 ps below sign-off's and its hold within 3 ps of it from layout 11 on.

Clock slew
----------

``make check-clock-slew`` reads the slew at every pin of the tree in every
mode at each corner. On layout 12 the clock pins of registers, macros and
partitions stay under 101.8 ps at the slow corner and 72.8 ps at the
typical one, against the 150 ps that sign-off allows at the typical corner.
The inputs of tree cells reach 334.3 ps at the slow corner, at the first
buffer of ``adc1_clk``, which takes the wire from the east pad, and 34 of
803 such inputs are over 150 ps there. The check reports those and judges
the clock pins.

Not run or not checked
----------------------

- Layouts 3, 4, 6, 7 and 9 were not timed by sign-off, and the
  utilization of layouts 4, 6 and 7 was not read.
- The partition's flow extracts with the platform's via values too. Its
  layout is that of release 1.0.1, which passes sign-off, so it was not
  changed.
- The chip's timing models are written with the same extraction; their
  arcs were not compared with sign-off's.
