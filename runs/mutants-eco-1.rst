Surviving mutants of release 1.1 on the changed RTL
===================================================

Run chip-eco-signoff-1 left seven of the chip's mutants alive (7, 27, 30
and 31 of all, 90, 92 and 94 of control logic), and part-signoff-6 left two
of the partition's (28 and 95). This run answers each of them on the ECO's
changed RTL in ``build/eco/src``, with the mutation applied to a copy of
that tree. ``make check-eco-mutants`` runs every case, and each check must
pass on the changed RTL and fail on its mutant. The proofs take the RTL of
another tree through ``PROOF_ROOT``, and ``make check-proofs-eco`` runs all
of them on the changed RTL.

The mutations were read from the sign-off's mutated netlist
(``mutants/mutated.v`` of each run), since a mutant there cuts one net of
one instance. Each was written back into the RTL as exactly that change. A
partition mutant of the chip is given to its own instance alone, through a
copy of ``ecd_part`` and of the mutated unit that only that instance uses.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change in the netlist
     - Answer
     - Changed RTL
     - Mutant
   * - chip 7
     - the transform's clock gate enable held at 1
     - ``sim-idle-chip``, test idle
     - pass
     - fail, 12,750 gated clock edges
   * - chip 27
     - ``carrier_enable`` of partition 1 without its reset
     - ``sim-reset-registers``
     - pass
     - fail, X on the carrier table's MEN from cycle 1
   * - chip 30
     - ``temperature_timer`` of partition 2 held, so that it never counts
     - proof ``temperature_held``
     - proved
     - not observable
   * - chip 31
     - ``near[2][3]`` without its reset
     - ``sim-reset-registers`` with the relation probe
     - pass
     - fail, X in ``near`` from cycle 1
   * - chip 90
     - ``select[2][3]`` held at 0, so that partition 2 never takes
       partition 3 as its reference
     - chip bench, reference run, scenario choice
     - pass
     - fail, partition 2 never starts
   * - chip 92
     - the BIST start of partition 2 left out of ``active``
     - proof ``bist_start_held``, with the rest argued
     - proved
     - not observable
   * - chip 94, partition 28
     - ``override_pending`` held at 0 (partition 2 in the chip)
     - proof ``canceller_held``
     - proved
     - not observable
   * - partition 95
     - ``temperature_read_grant`` held at 1
     - ``sim-idle-part``, test registers
     - pass
     - fail, 64 gated clock edges and 64 SRAM enable cycles

Mutant 90 is narrower than the release notes said. Only the term of
partition 2's choice of partition 3 is cut, and every other choice keeps its
priority, so the choice never sends several references' bits at once.
Partition 2 then finds no reference while partition 3 runs alone, and it
waits for a frame start that never comes. A new scenario, choice, at the end
of the chip bench's reference run starts partition 3 alone, aligns
partition 2 on it, and realigns partitions 1 and 2 in turn while two others
are eligible, where each must take the lower-numbered one. The axis words
are compared with the model, and the run counts the references taken. With
every ``!taken`` of the choice removed, so that several references are sent
at once, the tie scenario of the same run already fails (axis 8 at
965705.6 ns, valid 0 value -1324 against the model's -1087). The scenario
lengthens the reference run from 2.039 ms to 2.141 ms of simulated time.

Mutant 31 cannot reach a pin. Every start of frame of partition 2 or 3
renews ``near[2][3]``, and the flag is read only for a choice between those
two, which needs partition 3 to be eligible, so it has been renewed before
every read. The reset register check sees it once
``tests/netlist/ecd_relation_probe.sv`` binds a probe onto the 196 bits of
the relation's registers. The probe is part of the ECO's test patch and is
given to the check as a source. Without it the check passes on the mutant.

.. code-block:: text

   === bench_m90 (bench on build/sim/eco_mutants/m90, must fail)
   BENCH FAIL choice: axis 8 word of the window at 2085494.3 ns never left the chip
   === reset_m31 (reset on build/sim/eco_mutants/m31, must fail)
   xcheck: cycle 1, ecd_chip_reset_tb.dut.u_core.u_period_relation.u_reset_relation (start_history,near,...) = 000000000000x000...
   === reset_m27 (reset on build/sim/eco_mutants/m27, must fail)
   xcheck: cycle 1, ecd_chip_reset_tb.dut.u_core.u_part1.u_carrier_table.u_macro.u_xcheck_control (MEN,WEN,REN,BIST_EN,BIST_MEN,BIST_WEN,BIST_REN) = x010000
   === idle_chip_m7 (idle-chip on build/sim/eco_mutants/m7, must fail)
   idle: chip idle: BENCH FAIL 12750 gated clock edges and 0 SRAM enable cycles while SPI polls STATUS, first clock edge at ecd_chip_tb.dut.u_core.u_transform_gate...
   === idle_part_p95 (idle-part on build/sim/eco_mutants/p95, must fail)
   idle: part registers: BENCH FAIL 64 gated clock edges and 64 SRAM enable cycles after the test, first clock edge at ecd_part_tb.dut.u_cfg.u_unit_gate...
   10 passed, 0 failed

The three proofs read the partition's RTL, which the ECO leaves as it was
released. Each holds on the RTL a claim under which the mutated net has the
same effect as the original at every reader, so a run on the mutant would
prove nothing more. Each task named ``visible`` fails with a trace, which
shows that the same check can see a change.

.. list-table::
   :header-rows: 1

   * - Command
     - Release 1.1 before this run
     - This run
   * - ``make check-eco-mutants``
     - not present
     - 10 of 10 cases, 3 min 44 s to 12 min 30 s
   * - ``make check-proofs-eco``
     - not present
     - 8 of 8 tasks
   * - ``make check-proofs`` on the released RTL
     - 8 of 8 tasks
     - 8 of 8 tasks
   * - chip survivors without an answer on the changed RTL
     - 7 (none matched to this sample)
     - 0, with part of 92 argued

The visible BIST start task took 26 s to 599 s to find its trace of 132
cycles in six runs on a loaded machine, on the released and the changed RTL
alike, against the 900 s that ``PROOF_SECONDS`` allows. The slowest run
makes up most of the longest ``make check-eco-mutants``. The other tasks
took at most 155 s.

The sign-off command was not run again, so its bench and mutant figures
with the new scenario are still those of chip-eco-signoff-1. The BIST start
proof covers the start cycle only, and the rest of mutant 92 stays argued as
in release 1.0.1. The four-state checks ran on the RTL, not on the ECO's
netlist.
