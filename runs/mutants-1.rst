Mutants and relation checks of release 1.2 on the main tree
============================================================

The pair relation now stands in the chip's RTL, with its registers behind
the clock gate ``u_core.u_relation_gate``. This run draws the mutants of both
levels from that RTL, answers every survivor on a copy of the tree, and makes
the chip testbench predict the relations after restarts that it does not
follow. The sign-off command ran the function groups of each level with its
own output folder: ``--only lock,design,bench`` (run ``chip_bench``,
``part_bench``) and ``--only mutants,coverage`` (run ``chip_mut``,
``part_mut1``), on the revision's RTL with the testbenches of this run.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Partition
     - Chip
   * - Mutants caught, all
     - 85% of 30
     - 29 of 30 (96.7%)
     - 26 of 30 (86.7%), one more set aside by the sign-off's RAM rule
   * - Mutants caught, control
     - 70% of 20
     - 19 of 20 (95.0%), one proved equivalent and one set aside
     - 17 of 20 (85.0%)
   * - Line coverage
     - 90%
     - 96.6% (846 of 876)
     - 95.4% (1,710 of 1,792)
   * - Branch coverage
     - 90%
     - 94.5% (291 of 308)
     - 93.3% (601 of 644)
   * - Bench
     - every run passes
     - 15 of 15 items
     - 20 of 20 items, 30 s of Verilator wall time over the 12 runs
   * - Axis rate, all ports at full rate
     - 100%
     -
     - ``bench_axis_rate_pct=100``

Survivors and their answers
---------------------------

``make check-mutants`` runs ``tests/cases/mutants.sh``, which copies the
tree once for each survivor under ``build/sim/mutants/``, writes the mutant
into the copy and runs the check that answers it. Every check passes on an
unchanged copy. A partition mutant of the chip goes to its own instance
through a copy of the unit or of ``ecd_part`` that only that instance uses.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
     - On the mutant
   * - chip 0
     - ``chosen`` of the pair relation without its reset
     - ``sim-reset-registers`` with the relation probe
     - fail, X in ``chosen`` from cycle 1
   * - chip 7
     - the transform's clock gate enable held at 1
     - ``sim-idle-chip``, test idle
     - fail, 12,750 gated clock edges
   * - chip 27
     - ``carrier_enable`` of partition 1 without its reset
     - ``sim-reset-registers``
     - fail, X on the carrier table's ``MEN`` from cycle 1
   * - chip 30
     - the BIST start branch held taken in the logic of ``temperature_timer``
       of partition 2, so the timer stays at zero
     - proof ``temperature_held`` on the unchanged copy and on the mutant
     - proved, not observable
   * - chip 92
     - the BIST start of partition 2 left out of ``active``
     - partition testbench, test bist, new check of ``period_valid``
     - fail, ``period_valid`` still high 2 cycles after the BIST start
   * - chip 94, partition 28
     - ``override_pending`` held at 0
     - proof ``canceller_held`` on the unchanged copy and on the mutant
     - proved, not observable
   * - chip 105
     - ``ref_zero_r`` of partition 3 without its reset
     - ``sim-reset-registers`` (the proof ``reference_held`` shows that no
       decision reads the register before it is loaded)
     - fail, X among partition 3's input registers from cycle 1
   * - partition 95
     - ``temperature_read_grant`` held at 1
     - ``sim-idle-part``, test registers
     - fail, 64 gated clock edges and 64 SRAM enable cycles

Mutant 92 is now answered by a test instead of a proof and an argument. The
mutant delays ``bist_active`` by one cycle, so the count stops one cycle
late and ``period_valid`` falls 3 cycles after the BIST start at the
partition's ports instead of 2. The partition testbench's BIST test now
requires ``period_valid`` low from ``PERIOD_LAG`` cycles after the start,
the lag that every decision has, and fails on the mutated unit. The chip
testbench cannot see a partition's ports, which is why the chip draw keeps
it alive. The partition's sign-off run with the new check gave the same
figures as before, since its draw holds no such mutant.

Mutants 0, 27 and 105 leave a register unknown only until it is first
loaded. The relation's registers load at the first gated edge after a port
is enabled, before any sample reaches a partition, so no pin of the chip can
show mutant 0. The reset check sees it because ``make sim-reset-registers``
now binds the relation probe (``tests/netlist/ecd_relation_probe.sv``) by
default. The ECO's survivors 31 and 90 are not survivors of this draw: 90 is
caught by the reference run, and 31 is not drawn.

The proofs run with ``abc pdr`` and write their traces with Z3
(``aigsmt z3``). ``make check-proofs`` gave 8 of 8 tasks in 6 min 23 s, and
``make check-mutants`` 14 of 14 cases in 8 min 43 s, the proofs of the
unchanged copy included.

.. code-block:: text

   === idle_part_p95 (idle-part on build/sim/mutants/p95, must fail)
   idle: part registers: BENCH FAIL 64 gated clock edges and 64 SRAM enable cycles after the test, first clock edge at ecd_part_tb.dut.u_cfg.u_unit_gate...
   === reset_m0 (reset on build/sim/mutants/m0, must fail)
   xcheck: cycle 1, ecd_chip_reset_tb.dut.u_core.u_period_relation.u_reset_relation (start_history,near,...) = 0...0xxxxxxxxxxxxxxxx0...0
   === idle_chip_m7 (idle-chip on build/sim/mutants/m7, must fail)
   idle: chip idle: BENCH FAIL 12750 gated clock edges and 0 SRAM enable cycles while SPI polls STATUS, first clock edge at ecd_chip_tb.dut.u_core.u_transform_gate...
   === reset_m27 (reset on build/sim/mutants/m27, must fail)
   xcheck: cycle 1, ecd_chip_reset_tb.dut.u_core.u_part1.u_carrier_table.u_macro.u_xcheck_control (MEN,WEN,REN,BIST_EN,BIST_MEN,BIST_WEN,BIST_REN) = x010000
   === part_bench_m92 (part-bench on build/sim/mutants/m92, must fail)
   BENCH FAIL period_valid high 2 cycles after the BIST start (cycle 4897)
   === reset_m105 (reset on build/sim/mutants/m105, must fail)
   xcheck: cycle 1, ecd_chip_reset_tb.dut.u_core.u_part3.u_reset_inputs (part_id_r,smp_valid_r,...) = 0...0x0...0
   14 passed, 0 failed

Relation checks of the chip testbench
-------------------------------------

The testbench now applies the port rules to a port whose partition it does
not follow, so a frame error there clears the relations of that partition,
as the top does. A partition that it stops following while its port and
count run on (port 3 after its early marker, port 0 while it is disabled,
each port reset alone) is counted on: its samples drive the model's count
and the relation takes without their values being judged. A restart whose
count it cannot see (the FIFO overflow of the frame run, every partition
reset together) must keep every relation that the top holds, and the run
fails if such a restart would have to take the nearest frame start. Both
outcomes are followed only at a half-frame tie of a first alignment, where
the rule leaves the outcome free, and a counted partition at such a tie
follows both relations as lost.

``renew_partitions`` now disables the ports before it stops their markers,
as ``close_port`` does. It used to stop the markers first, which raised a
frame error on every port and cleared every relation, so the realignment
after the overflow and after the resets together never used a relation. The
frame run moves two ports so that a kept relation differs from the nearest
frame start. The early marker of port 3 is placed at slot 4, which moves the
port from 20 ns after port 0 to 20 ns before it, and port 0 is moved 40 ns
later while it is disabled, so that it aligns on partition 1 by a relation
one frame from the nearest frame start, which the overflow and the partition
resets must then keep.

``make check-bench-cases`` runs ``tests/cases/bench_checks.sh``, the frame
test on copies of the top with one change to the frame error events that the
relation takes. The testbench before this run passes on all three.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Testbench before
     - This run
   * - ``frame_good``
     - none
     - pass
     - pass
   * - ``overflow_clears``
     - every FIFO overflow clears the relations of its partition
     - pass
     - fail after the overflow, axis 4 at 696,893.0 ns (-1041 against the
       model's -724)
   * - ``port3_error_kept``
     - the frame errors of port 3 never reach the relation
     - pass
     - fail after the early marker, axis 12 at 610,864.0 ns (-1338 against
       -1740)
   * - ``disable_clears``
     - a disabled port clears the relations of its partition
     - pass
     - fail after port 0 is enabled again, axis 0 at 648,291.2 ns (-2051
       against -2053)

Relation gate
-------------

``tb/chip/ecd_relation_gate_watch.sv`` is bound into the top by
``make sim-idle-chip`` and by the new ``make sim-relation-gate``, which runs
all 12 chip tests with it. It fails a run when a frame error event reaches
the relation in a cycle in which the gate is closed, and when the gated
relation and a copy on the free core clock differ. All 12 tests pass, with
14,596 (idle) to 265,528 (reference) closed cycles. ``make sim-idle`` shows
the new gate quiet in both chip windows (0 gated clock edges, 63 clock gates
watched), and fails with the gate's enable held at 1 (12,750 gated clock
edges, first at ``u_relation_gate``).

The four registers that follow the period bits (``zero_seen``,
``last_seen``, ``late_seen``, ``one``) do not hold the values a running clock
would keep. With every port disabled the gate closes, and a BIST or a
partition reset then changes the partitions' period bits, so these registers
go stale. With all registers compared, the bist test differs in
``late_seen`` in 54,342 cycles, the sweep test in ``late_seen`` and the
reference run in ``late_seen`` and ``one``. They are loaded again
at the first gated edge after a port is enabled, and every reader of them
also needs a partition that is eligible as a reference, which needs samples
that come several cycles later, so the reference bits sent never differ. The
watch therefore compares these four only after a gated edge.

Other simulations on the revision's RTL
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make sim-xcheck``
     - PASS, no X or Z for 400 cycles after reset, partition and chip (105
       probes)
   * - ``make sim-reset-registers``
     - PASS with the relation probe, 104 probes
   * - ``bash scripts/latency_sim.sh``
     - LATENCY PASS, 29 cycles against the bound of 33: 26 to 27 cycles in
       the workload and every old case, 29 in tie_walk and 27 in tie_enable,
       tie_all and tie_chain, no count moved
   * - ``make sim-watch-cases``
     - 8 of 8 idle watch cases and 4 of 4 reset cases

Not run or left open
--------------------

The layout, gate-level simulation and equivalence were not run. The
sign-off runs of the chip came before two edits of the chip testbench that
change only comments and drop an unused variable, and ``make check-mutants``
and the poppy runs of all 12 chip tests came after them. The chip's
reference run fails with ``+seed=2`` in the tie scenario, in the second round
of every port enabled at once (axis 0 at 1,172,483.2 ns), with the
testbench of this run and with the one before it, in both simulators. The
sign-off runs use the default seed, which passes, and the cause was not
found. Only seeds 1 to 9 of the frame and resets runs were tried, all of
which pass.
