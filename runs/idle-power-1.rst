Idle power against peak, first run
==================================

The requirements hold idle standard-cell power, clock trees included, to 15%
of peak. Idle is the chip testbench's ``idle`` test (every port disabled, SPI
polling STATUS) and peak is its ``workload`` test (every port at full rate,
cancellers adapting, transform streaming). You run the check with
``make check-idle-power``. It took 2 minutes on four threads and ended:

.. code-block:: text

   power: standard cells with their clock trees, SRAMs and pads left out, in mW
   power:   level          idle       peak   unannotated pins idle / peak
   power:   chip top     6.7316   17.6082   0 / 0
   power:   partition    0.0053   25.4642   leakage only / 0
   power:   chip         6.7529  119.4648   with four partitions
   power: idle 6.7529 mW, peak 119.4648 mW, ratio 5.65%
   PASS: idle standard-cell power is 5.65% of peak, bound 15% (91 s)

How the figures are made
------------------------

The chip is measured in two levels, so that no simulation holds the flat
122,000 cells. The chip top's routed netlist is simulated with the four
partitions as RTL under the chip testbench, and the partition's routed
netlist under the partition testbench. Each test runs once to its end, which
must pass and print its window, and once more with a SAIF dump over that
window. The layout tool then reads the typical Liberty, the routed netlist, the
functional SDC and the extracted SPEF (whose capacitance the flow scales by
1.0 at the typical corner), annotates the SAIF and reports power. The
standard-cell figure is the sum of the Sequential, Combinational and Clock
groups, so SRAMs (Macro) and pads are left out.

.. list-table::
   :header-rows: 1

   * - Level and test
     - Window (ns)
     - Sequential (mW)
     - Combinational (mW)
     - Clock (mW)
     - Unannotated pins
   * - chip top, idle
     - 6,307.2 to 87,907.2
     - 3.018
     - 0.067
     - 3.646
     - 0 of 92,213
   * - chip top, workload
     - 844,911.2 to 906,679.2
     - 8.221
     - 2.273
     - 7.114
     - 0 of 92,213
   * - partition, workload
     - 27,872.0 to 89,312.0
     - 11.785
     - 6.699
     - 6.981
     - 0 of 95,110
   * - partition, idle
     - none (leakage only)
     - 0.0023
     - 0.0027
     - 0.0003
     - not annotated

The chip gates each partition's clock at the root while the partition has no
work. In the idle window every partition clock pin and the net that drives it
show no toggle, so a partition at idle is counted by its leakage alone:

.. code-block:: text

   u_core.u_part0: 0 toggles at core_clk, 0 on net clknet_leaf_0__00355_, 3 on its other pins
   u_core.u_part3: 0 toggles at core_clk, 0 on net clknet_leaf_0__00407_, 3 on its other pins
   PASS: 4 partition clocks still

Idle is then the top's idle power plus four partition leakages, and peak is
the top's workload power plus four partition workloads. The top's idle power
is mostly its own flip-flops, which stay clocked, and its clock tree. Leakage
is 5.4 uW of it.

Bad inputs
----------

``make check-idle-power-cases`` runs ``tests/cases/idle_power.sh``, in which
all seven cases ended as expected. Among them, a bound of 1% fails with
``FAIL: idle standard-cell power is 6.51% of peak, above 1%`` (from an
earlier run that reported power with the open OpenROAD, see below). The other
cases are a bound that is not a number, a missing chip netlist, no simulator
command, the partition clock check on the workload window, a SAIF file cut
short and a scope that is not in the file.

What was not measured
---------------------

The power reports come from the layout tool. An earlier run of the same
script reported them with the open OpenROAD, which gave the flip-flops twice
the internal power (top idle 6.058 mW against 3.018 mW sequential) and a
ratio of 6.51%. Which reading of the cells' clock-pin energy is right was not
settled, and both pass.

Only the typical corner (1.20 V, 25 C) was run. Leakage rises at the slow
corner and adds the same amount to idle and peak, which raises the ratio, but
the slow corner was not checked.

The partition's peak comes from the partition testbench's workload, which
runs a carrier period of 64 samples. The chip's workload runs 16, so its
partitions raise ``res_valid`` about four times as often, and partition 3
does not adapt there. The figure times four therefore stands for the chip's
partitions only approximately. A higher partition peak would lower the
ratio.

The cell models are made from the Liberty functions and carry no delays, so
glitches in the combinational logic are not simulated and their power is
missing from both figures.

Each partition sees three toggles on its configuration inputs during the idle
window, which the leakage-only figure leaves out. The simulator counts one
toggle for a net that is high when the dump opens. The check takes it back
for a net that stays high, but a net that is high at the start and toggles
later keeps one extra toggle.

The partitions inside the chip simulation are the RTL of the working tree,
which may differ from the RTL the routed chip was built from. Two tie-low
cells of the partition have no parasitics in the SPEF.
