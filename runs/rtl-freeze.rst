RTL freeze
==========

The RTL of both levels was frozen at commit a82350c. The freeze does not
turn every later change into an ECO. A change to ``rtl/`` that a report, a
review finding or a failing test calls for goes into the RTL itself, and its
reason is entered in the table of changes after the freeze below. Only a
change that is asked for as an ECO, after the release, is made as a patch in
``eco/`` with its own sign-off configuration, so that the frozen RTL and
scripts still rebuild the signed-off databases.

The last changes before the freeze, with their reasons:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 2989db4
     - An ADC port holds its status toggle until the core has taken the last
       event.
     - While the core clock was stopped, a second toggle cancelled the
       first, and the core lost the event.
   * - a82350c
     - Each partition scan input is driven by an AND gate with ``scan_en``,
       and the layout stitches the top's scan segment to that gate.
     - The layout rewired the partitions' scan inputs, so the final netlist
       differed from the RTL at eight block inputs in function mode.
   * - a82350c
     - The reset synchronizer's test bypass is a kit mux.
     - Synthesis folded the raw reset into the released output, so the raw
       reset reached 3,196 reset pins beyond the synchronizer chains.

After the freeze the chip testbench gained checks for surviving mutants. No
RTL file changed with them.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - fa12c5a
     - The canceller's update step is scaled by a gain of about 32 over the
       tap count, fixed when the design is built.
     - The canceller test failed at 6 to 10 taps (0.208 and 0.235 of the
       ripple at 8 and 10 taps against 0.2), because every tap added its own
       step to the estimate. At the built count of 2 taps the gain is 16 and
       the canceller is unchanged, which an equivalence proof of the old and
       new canceller showed.
   * - 17f1d96, eb5d4f0
     - Every partition aligns its frame count to a common period reference
       from the top after each reset, BIST, write of M or E and sample gap.
       Each partition has four new outputs and four new inputs for it, a
       write of M sets the window end, and a window that is not whole leaves
       the channel phase alone.
     - The latency check failed when the partitions' window ends lined up
       (34 and 35 cycles against 33 after a lone partition reset, ports
       enabled one at a time and dropped frames), and the review of the
       change found eight faults in its first form (third review, T1 to T8).

