Chip scan chains by clock branch
================================

The chip top's 3,710 scan flops were stitched in one serpentine by location,
across the ADC, SPI and core domains and across gated branches, with no
lockup latch. In test mode every domain takes ``core_clk`` through its test
clock mux, so a chain that changes branch sees the skew between the trees as
shift-mode hold debt (-1.859 ns in chip-signoff-1). Each scan input also
shared its net with the flop's functional fanout, or with the ADC capture
logic at the chain's pad, so the repair of that debt put hold cells on
functional nets. In the flow results at 5710272 the chip's worst setup path
at the slow corner (+0.037 ns) runs from ``adc3_data[0]`` to the scan input
of the first flop of chain 6, through six hold cells on the pad net that
also feeds the ADC capture logic.

Run chip-scan-1 is the chip flow at 5710272 with a new scan stage. The flops
are grouped by the cell that clocks them in test mode (the first clock gate,
mux or pad behind the buffers), 16 groups in all. The groups are taken north
to south by their centre, each in its own serpentine, and the list is cut
into eight segments of 463 or 464 flops, as before. A lockup latch
(``sg13g2_dllrq_1``, reset tied off, clocked by the flop before it) stands at
every change of group inside a segment and ahead of every partition scan
gate, 23 in all. No latch follows a synchronizer's first stage, because the
crossing check takes the latch as a second load there. Each flop is swapped
for ``sg13g2_sdfrbp`` and the chain leaves it on ``Q_N``, which nothing else
reads, and each chain's first flop takes its scan input from a buffer of its
own on the pad net. Every scan data pin then has a net of its own, and a hold
cell placed for it cannot land on a functional net.

Cells of the top
----------------

The counts are taken from the final DEF by ``scripts/cell_kinds.py``, with
fill, pads, the weight SRAM and the partitions left out. Hold cells are the
cells that the hold repair inserted (``hold*``).

.. list-table::
   :header-rows: 1

   * - Kind
     - Synthesis
     - 5710272
     - chip-scan-1
   * - Scan flops
     - 0
     - 3,710
     - 3,710
   * - Other flops
     - 3,710
     - 0
     - 0
   * - Lockup latches
     - 0
     - 0
     - 23
   * - Scan input buffers
     - 0
     - 0
     - 8
   * - Clock tree
     - 15
     - 838
     - 758
   * - Repair buffers
     - 0
     - 3,917
     - 3,756
   * - Hold cells
     - 0
     - 714
     - 584
   * - Tie cells
     - 2
     - 146
     - 166
   * - Antenna diodes
     - 0
     - 673
     - 652
   * - Logic
     - 17,186
     - 16,021
     - 15,925
   * - Total
     - 20,913
     - 26,019
     - 25,582

The flow repairs hold in both modes at both corners in one call, so a hold
cell cannot be assigned to a mode from the database. The table reads each
one by the pins at the end of its chain of buffers instead.

.. list-table::
   :header-rows: 1

   * - Hold cells by the pins they pad
     - 5710272
     - chip-scan-1
   * - Scan data only
     - 128
     - 66
   * - Scan data and flop data (pad nets)
     - 23
     - 15
   * - Flop data only
     - 336
     - 285
   * - SRAM inputs
     - 145
     - 151
   * - Logic, reset and the rest
     - 82
     - 67

Most of the flop data cells sit between the ADC data pads and their capture
flops. The shift constraints time those pins against ``core_clk`` with a
minimum input delay of 0, and the scan flops' data pins keep their hold check
while ``scan_en`` is high, because the kit's Liberty gives them no condition.
These are shift-mode checks on functional nets, and they stay while the shift
constraints ask for them. In a scratch session on the placement of
chip-scan-1, the hold repair after the tree inserted 551 cells, and 307 once
the data pins of the scan flops had no hold check in shift. Sign-off accepts
that exception only if the inputs that then keep no hold check
(``spi_mosi``, and the ADC inputs other than the scan bits) are bounded as
held inputs with a ``set_max_delay``. The scan constraints do not carry it
yet, so this run repairs those pins as before.

The top stays above its planned 18,000 cells because of the transform. At
synthesis it holds 13,043 of the top's 20,913 cells (1,668 flops and 11,373
gates for the four products and sums of each axis), the ADC ports and FIFOs
3,434, the framer 2,284, SPI 1,198 and the rest 954. From synthesis to the
final layout the transform grows to 14,656 and the ADC ports to 4,474. The
cells at the pads and partition pins grow from 36 to 1,110, of which 652 are
antenna diodes at partition pins and 266 hold cells behind the pads.

Timing
------

Slack in ns from the flow's own reports, setup then hold. The placement
stage times the functional mode at the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Stage, scene
     - 5710272
     - chip-scan-1
   * - Placement, func slow
     - +0.280
     - +0.278
   * - Clock tree before repair, func slow
     - +0.238, -0.831
     - +0.117, -1.243
   * - Clock tree before repair, func fast
     - +3.438, -0.599
     - +1.373, -0.767
   * - Clock tree before repair, shift slow
     - +18.898, -2.272
     - +15.953, -2.115
   * - Clock tree before repair, shift fast
     - +25.186, -1.116
     - +17.817, -1.034
   * - Routed, func slow
     - +0.019, +0.243
     - +0.089, +0.270
   * - Routed, func fast
     - +2.656, +0.092
     - +1.539, +0.100
   * - Routed, shift slow
     - +14.944, +0.243
     - +14.397, +0.270
   * - Routed, shift fast
     - +24.080, +0.092
     - +17.940, +0.100
   * - Final, func slow
     - +0.037, +0.243
     - +0.089, +0.270
   * - Final, func fast
     - +2.668, +0.092
     - +1.548, +0.100
   * - Final, shift slow
     - +15.285, +0.243
     - +14.739, +0.270
   * - Final, shift fast
     - +24.207, +0.092
     - +17.949, +0.100

The worst setup path of chip-scan-1 runs inside the transform, from
``product_low[32]`` to ``axis_data[9]``, and holds no hold cell:

.. code-block:: text

   2.364    2.364   clock network delay (propagated)
   0.619    2.983 v u_core.u_transform.product_low[32]$_DFF_PN0_/Q (sg13g2_sdfrbp_1)
                    7.977   data arrival time
                    0.089   slack (MET)

The least setup slack of a path through a hold cell is now +0.201 ns, from
``adc1_data[1]`` to the scan input of the first flop of chain 3. It passes
two hold cells on the pad net, then the scan input buffer and three hold
cells behind it.

The functional setup at the fast corner falls to +1.548 ns, and shift setup
at the fast corner to +17.949 ns, because a lockup latch opens on the falling
edge, so its path to the next scan input or partition has half a period.
Those paths are timed in the functional mode too, since the scan data pins
keep their checks there. Shift setup at the slow corner is still set by the
path from partition 2 to ``out_data[4]`` (+14.739 ns, against +15.285 ns).

Two trial runs of the same change ended at +0.014 and -0.004 ns of slow
setup on other placements, with the worst path in the transform each time.
The setup figure therefore moves by about 0.05 ns between placements, and
the gain over +0.037 ns cannot be put down to the scan change alone.

Checks
------

The netlist simulation (``make sim-scan-chip``) traced all eight chains,
with the tracer following each latch and checking its clock and reset, and
shifted them at 25 MHz: 2,079 to 2,080 flops a chain, 0.05% apart. The top
segments invert at every flop, since they leave on ``Q_N``, and the tracer
gives the simulation each chain's parity. A copy of
the netlist with one latch clocked from another branch, and one with its
reset tied low, each failed the trace. The sign-off checks structure,
crossings, equiv and slack passed on this layout with the latches listed
under ``[[allow]]`` in a copy of the configuration, and structure failed on
the 23 latches without them. An earlier trial, which let a latch follow a
synchronizer's first stage, failed crossings on three of them.

.. code-block:: text

   PASS  structure    7 of 7 items passed
           note: latches that are listed: 23
   PASS  crossings    12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        72 of 72 items passed
   figures: period_ns=6.4 setup_slack_ns=0.12556 hold_slack_ns=0.094502

Sign-off reads +0.126 ns of setup at the slow corner in the functional and
BIST modes, +14.529 ns in shift, and +0.095 ns of hold at the fast corner in
every mode.

Not checked: scan capture (there is no capture mode in the constraints), the
latches' timing in a simulation with delays, and the other sign-off checks.
The shift-mode hold cells on the ADC capture paths and the ``rst_n`` removal
cells remain.
