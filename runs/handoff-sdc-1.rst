Hand-off constraints that read alone
====================================

``make handoff`` copied the project's constraint files into the hand-off as
they were. The partition's mode files source ``ecd_part_common.sdc``, which
sources the sign-off command's helper from its install path
(``/opt/signoff/sdc.tcl``) to find the register that the port budgets count
from. The partition's hand-off constraints therefore read only on a machine
with the sign-off command, and the chip's mode files source the mission and
board files beside them.

``make handoff`` now writes one file per level and mode with
``flow/handoff_sdc.tcl`` in the open timer. The script reads the hand-off
netlist with the Liberty views that sign-off reads and the hand-off SPEF,
reads the project's constraints behind the built clock tree as the layout
flow does, writes them out with ``write_sdc`` and sorts them by clock and
interface, with a comment on each port group that gives its budget and its
source. It stops on any command other than plain constraint commands and on
any variable or path. A second session then reads the written file alone
and compares what each kind of command applies, in objects times sides,
with the first. The partition is read at all three corners, because its
constraints pick the register that the port budgets count from over the
corners loaded. The chip is read at the slow corner: its constraints pick
nothing by corner, and the open timer crashed on the chip of this build
(a segmentation fault) both with three corners loaded and when the written
file was read into a second mode of the same session. The stamps of the six
files cover the netlist, the SPEF and Liberty of each corner, the level's
project constraints, the script and, for the partition, the helper. The
project's shared files are no longer handed over, and ``make handoff``
removes the copies that earlier runs left in ``build/handoff``.

.. code-block:: text

   handoff sdc: constraint                project  handoff
   handoff sdc: create_clock                    6        6
   handoff sdc: create_generated_clock          1        1
   handoff sdc: set_clock_uncertainty          14       14
   handoff sdc: set_case_analysis               2        2
   handoff sdc: set_input_delay               124      124
   handoff sdc: set_output_delay               18       18
   handoff sdc: set_false_path                 12       12
   handoff sdc: set_multicycle_path            16       16
   handoff sdc: set_max_delay               30110    30110
   handoff sdc: set_load                       20       20
   handoff sdc: set_input_transition          144      144
   handoff sdc: set_timing_derate               4        4
   handoff sdc: wrote build/chip/handoff_sdc/ecd_chip_func.sdc, 276 commands, 7 port groups
   handoff sdc: read back build/chip/handoff_sdc/ecd_chip_func.sdc with every count equal

.. list-table::
   :header-rows: 1

   * - Hand-off file
     - Before
     - After
   * - ``ecd_part_func.sdc``, ``ecd_part_bist.sdc``
     - 13 lines, sourcing ``ecd_part_common.sdc`` and through it the helper
     - 515 lines
   * - ``ecd_part_shift.sdc``
     - 17 lines, sourcing the same
     - 513 lines
   * - ``ecd_chip_func.sdc``, ``ecd_chip_bist.sdc``
     - 7 and 8 lines, sourcing ``ecd_chip_mission.sdc`` and
       ``ecd_chip_board.sdc``
     - 4,128 lines, 276 commands
   * - ``ecd_chip_shift.sdc``
     - 36 lines, sourcing ``ecd_chip_board.sdc``
     - 285 lines, 257 commands

The chip's files are long because ``write_sdc`` lists the 3,710 scan data
pins that the bound on the ADC scan inputs names with a wildcard.

``make check-handoff-sdc`` timed every level, mode and corner in plain timer
sessions, once with the hand-off constraints and once with the project's,
on the hand-off netlists, SPEF and partition Liberty with the views that
sign-off reads (the flow platform's cells and SRAMs, the kit's 256x32 SRAM
and pads). The chip reads the partitions through ``ecd_part_<corner>.lib``.
It took 5 min 25 s on 4 threads, on the layouts of commit 74062ca (run
chip-timing-3). Every figure agrees to within 1 ps, and so do the worst
slacks of the port paths, and they are the flow's own (chip +0.166 ns setup
at the slow corner, the partition +0.179 ns). In ``func`` and ``bist`` of
the chip, check_setup lists the same 928 items under both (``rst_n`` and
``pwm_sync`` without input delay, the forwarded ``out_clk``, the first
register of the ``pwm_sync`` synchronizer and register clock pins reached by
more than one clock), and none is left unconstrained after tracing.

.. code-block:: text

   level     mode   corner          setup (ns)           hold (ns)     port setup (ns)      port hold (ns)      listed unconstr.  result
                             project  hand-off   project  hand-off   project  hand-off   project  hand-off
   ecd_part  func   slow     +0.1789   +0.1789   +0.2075   +0.2075   +0.3537   +0.3537   +0.3311   +0.3311     0    0     0    0  same
   ecd_part  func   typ      +1.3399   +1.3399   +0.1330   +0.1330   +1.3399   +1.3399   +0.1827   +0.1827     0    0     0    0  same
   ecd_part  func   fast     +1.9310   +1.9310   +0.0902   +0.0902   +1.9310   +1.9310   +0.0942   +0.0942     0    0     0    0  same
   ecd_part  bist   slow     +0.1789   +0.1789   +0.2075   +0.2075   +0.3537   +0.3537   +0.3311   +0.3311     0    0     0    0  same
   ecd_part  bist   typ      +1.3399   +1.3399   +0.1330   +0.1330   +1.3399   +1.3399   +0.1827   +0.1827     0    0     0    0  same
   ecd_part  bist   fast     +1.9310   +1.9310   +0.0902   +0.0902   +1.9310   +1.9310   +0.0942   +0.0942     0    0     0    0  same
   ecd_part  shift  slow    +17.1583  +17.1583   +0.2075   +0.2075  +17.1583  +17.1583   +0.3311   +0.3311     0    0     0    0  same
   ecd_part  shift  typ     +18.1808  +18.1808   +0.1330   +0.1330  +18.1808  +18.1808   +0.1827   +0.1827     0    0     0    0  same
   ecd_part  shift  fast    +18.7707  +18.7707   +0.0902   +0.0902  +18.7707  +18.7707   +0.0942   +0.0942     0    0     0    0  same
   ecd_chip  func   slow     +0.1662   +0.1662   +0.2641   +0.2641   +0.2551   +0.2551   +1.9280   +1.9280   928  928     0    0  same
   ecd_chip  func   typ      +1.2209   +1.2209   +0.1597   +0.1597   +1.8414   +1.8414   +1.0375   +1.0375   928  928     0    0  same
   ecd_chip  func   fast     +1.6237   +1.6237   +0.0861   +0.0861   +2.7407   +2.7407   +0.6237   +0.6237   928  928     0    0  same
   ecd_chip  bist   slow     +0.1662   +0.1662   +0.2641   +0.2641   +0.2551   +0.2551   +1.9280   +1.9280   928  928     0    0  same
   ecd_chip  bist   typ      +1.2209   +1.2209   +0.1597   +0.1597   +1.8414   +1.8414   +1.0375   +1.0375   928  928     0    0  same
   ecd_chip  bist   fast     +1.6237   +1.6237   +0.0861   +0.0861   +2.7407   +2.7407   +0.6237   +0.6237   928  928     0    0  same
   ecd_chip  shift  slow    +15.2145  +15.2145   +0.2641   +0.2641  +15.2145  +15.2145   +1.0932   +1.0932     2    2     0    0  same
   ecd_chip  shift  typ     +17.1620  +17.1620   +0.1597   +0.1597  +20.9193  +20.9193   +0.6773   +0.6773     2    2     0    0  same
   ecd_chip  shift  fast    +17.9256  +17.9256   +0.0861   +0.0861  +23.9445  +23.9445   +0.4721   +0.4721     2    2     0    0  same
   pass: handoff sdc: 18 rows within 1 ps, every endpoint constrained, 325 s, summary in build/handoff_sdc_check/summary.rpt

The hand-off names one register for the partition's port budgets, the one
nearest the mean clock arrival at all three corners. The project's
constraints read with one corner loaded, as the flow and sign-off read them,
pick the register nearest the mean at that corner. The check therefore loads
all three corners in the partition's project sessions and reports one. Read
with one corner alone, the project's constraints give port paths that differ
from the hand-off's as below (``func``, project minus hand-off). At typ and
fast the port paths are the worst setup paths, so the partition's setup
slack moves by the same amount.

.. list-table::
   :header-rows: 1

   * - Corner
     - Port setup
     - Port hold
   * - slow
     - -1.2 ps
     - -0.3 ps
   * - typ
     - +2.4 ps
     - +0.9 ps
   * - fast
     - +1.8 ps
     - +1.8 ps

A first version of the check loaded all three corners in every session. The
chip then gave hold slacks of -2.343 ns (typ) and -4.080 ns (fast) on
``out_data`` under both sets of constraints, because the timer took the slow
corner's delays for the source latency of ``out_clk`` at every corner (a
pad delay of 3.660 ns at fast, against 1.529 ns with the fast corner alone).
The chip's sessions now load one corner each.

The check was run on seven bad inputs with ``make check-handoff-sdc-cases``
(1 min 53 s), each of which must fail, beside the hand-off as it is, which
must pass. On the first run the partition's constraints without the input
delays of ``cfg_write`` passed, because the check read only the plural forms
of check_setup's warnings and ``1 unconstrained endpoint`` went unread. With
that fixed the case fails as it must.

.. code-block:: text

   ecd_part func slow handoff: unconstrained cfg_write (input ports missing)
   ecd_part func slow handoff: unconstrained cfg_write_r$_DFF_PN0_/D (unconstrained endpoints)
   FAIL: handoff sdc: ecd_part func slow: check_setup lists 0 against 2 items
   FAIL: handoff sdc: ecd_part func slow: 2 ports or endpoints left unconstrained by the hand-off constraints

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Failure
   * - ``input_delay_deleted``
     - both input delays of ``cfg_write`` deleted
     - 2 ports or endpoints left unconstrained
   * - ``budget_moved``
     - every input budget 3.0 ns instead of 3.2 ns
     - port setup +0.3345 against +0.5345 ns
   * - ``project_constraints``
     - the project's partition files handed over
     - does not read alone, calls ``set``
   * - ``no_constraints``
     - no ``ecd_part_func.sdc``
     - cannot read it
   * - ``write_overridden``
     - an output delay of ``cfg_ready`` set again after the budgets
     - ``set_output_delay`` 140 against 138
   * - ``write_clock_latency``
     - a ``set_clock_latency`` that the writer has no section for
     - commands of no section

The first version of the check read the kit's standard-cell Liberty under
``$PDK_ROOT``, a later revision than the flow platform's copy that the flow
and sign-off read, and its slacks differed from the flow's. It now reads
the platform's.

Not checked: the sign-off command was not run on the hand-off. The
partition's timing model is still written from the project's constraints in
a session of one corner before its parasitics are read, so its register can
differ from the hand-off constraints' one, and that was not compared. Only
the open timer read the hand-off constraints. The reasons of the exceptions
stay in the project's files and the Integration guide, not in the hand-off
files. The project's own slack check (``check-slack``) read check_setup's
warnings in the plural only, like the first version of this check; it now
reads the singular too, and its case ``slack_one_unconstrained`` shows it.
