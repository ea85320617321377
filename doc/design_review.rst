Design review
=============

The plan was read against the requirements by reviewers who had no part in
it. Each row gives a case that failed on the plan, its severity, the fix that
the specification now carries (or the reason for none), and the test or run
that covers it. Tests are named as ``BENCH +test=NAME`` after the testbench
run, and runs by their record in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With taps shifted by k/T of a period, tap k+T/2 is minus tap k, so two
       taps cancel nothing a quarter period away and half of eight banks
       drift by one LSB per update.
     - high
     - Taps shifted by k/(2T), spanning half a period, and updates rounded
       symmetrically (``sym``).
     - ``ecd_part_tb +test=canceller`` at two taps; ``make sim-taps`` at
       every count from 2 to 10
   * - R2
     - A 10-bit phase with an integer step sweeps at most 1,024 core cycles,
       so a 20 kHz PWM period wraps seven times.
     - high
     - 24-bit accumulator with 14 fraction bits, a step set over SPI,
       restarted by each sync and held at full scale when the sync is late.
     - ``ecd_chip_tb +test=pwm``
   * - R3
     - Whole carrier periods at 12.5 MS/s a channel hold 12 and 13 samples in
       turn, so I steps by 8% every period.
     - medium
     - The carrier period is M frames of eight samples, M from 16 to 1024.
     - ``ecd_part_tb +test=periods``, ``ecd_chip_tb +test=workload`` and
       ``ecd_chip_tb +test=period``
   * - R4
     - An SPI coefficient write landing between the pipeline's read and its
       write-back is overwritten in 4 of every 8 cycle slots.
     - medium
     - The write replaces the in-flight update's result, or is applied at
       once when none is in flight.
     - ``ecd_part_tb +test=state_writes``
   * - R5
     - Between the two halves of a segment word, results use new c3 and c2
       with old c1 and c0.
     - medium
     - Upper half in a holding register, committed with the lower half. The
       same for the weight memory.
     - ``ecd_part_tb +test=tables``, ``ecd_chip_tb +test=weights``
   * - R6
     - A synchronized SPI reset releases only on the first two edges of the
       first frame, shifting every bit by two.
     - high
     - The shift logic is reset directly while ``rst_n`` is low or
       ``spi_cs_n`` is high. The request toggle and the held fields are reset
       by ``rst_n`` alone.
     - ``ecd_chip_tb +test=spi`` and ``ecd_chip_tb +test=sweep``
   * - R7
     - An access to a partition in reset never completes, and a carrier-table
       write at one sample per cycle waits forever.
     - high
     - Accesses to a partition in reset or BIST complete at once with the
       error bit. Table writes are posted and dropped after 256 cycles.
     - ``ecd_chip_tb +test=resets``, ``ecd_part_tb +test=tables``
   * - R8
     - BIST started mid-traffic feeds March data into the pipeline, and the
       zeroed tables afterwards give valid-looking centred positions.
     - medium
     - BIST starts only with the ports disabled and the pipelines empty.
       Tables-loaded bits mark results not good until software sets them.
     - ``ecd_chip_tb +test=bist``, ``ecd_part_tb +test=bist``
   * - R9
     - MISO launched on the falling edge leaves 3.8 ns against 4.9 ns of pad,
       tree, flop and pad delay.
     - high
     - MISO changes on the rising edge after the master samples, and the
       first bit is driven from the falling edge of ``spi_cs_n``.
     - ``ecd_chip_tb +test=spi``; sign-off slack at the chip in every mode
       and corner, ``spi_miso`` included, 72 of 72 items (run
       chip-signoff-3)
   * - R10
     - The 5 pF board load is above the output pad's Liberty limit of 2.1 pF.
     - high
     - No change: the pad's delay tables reach beyond 5 pF, and each output
       pad's outside pin is listed under the sign-off configuration's macro
       pins with that reason.
     - sign-off check ``electrical`` at the chip, passed in runs
       chip-signoff-1 and chip-signoff-3
   * - R11
     - The 784 um wide weight SRAM does not fit across the spine.
     - medium
     - It stands R90 in the spine, pins facing the transform, supply joined
       from TopMetal1.
     - ``make check-chip-floorplan`` (weight SRAM R90 in the spine's north)
   * - R12
     - The partition width sized from the trial netlist grows to 66 to 71%
       utilization with scan flops and SRAM hold buffers.
     - medium
     - W is derived from the routed cells, clock tree and hold cells
       included, with the rows running under the core ring, and bit masks
       are tied high.
     - ``make check-part-floorplan`` on the routed partition (run
       floorplan-2)
   * - Die
     - The north side needs 27 pads, so the die is at least 2,792.6 um
       square (7.80 mm2) by the kit's seal-ring and pad rules, against the
       requirement of under 7 mm2.
     - open
     - None within the pad list. The die is the smallest that the rules
       allow, and it stays an open item.
     - ``make check-chip-floorplan`` (die 2,792.6 um square); open as
       ``ecd_chip:goals:die_area_um2`` in ``signoff/pending``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a sample gap (a missed marker, a port disabled and enabled
       again), the partition's carrier phase is off by an unknown amount and
       wrong positions leave as valid. A gap of 8 frames at M = 16 gives
       180 degrees with Q at zero, so the loop never corrects.
     - high
     - The port marks the first sample after a gap (``smp_gap``). The
       partition marks the broken windows not good, steps the phase by half
       a turn when In is negative, and a result is good only when ``|Qn|`` is
       below the lock limit.
     - ``ecd_part_tb +test=gaps_lock``, ``ecd_chip_tb +test=frame``
   * - S2
     - I is a sum over M samples, so at M = 16 it is 64 times smaller than
       at M = 1024 and falls in one linearizer segment.
     - medium
     - In is I shifted left by 10 - floor(log2 M), with saturation, inside
       the demodulator's four cycles.
     - ``ecd_part_tb +test=periods``
   * - S3
     - The carrier step 2^16/M is not whole for most M. At M = 1000 a step
       rounded to 66 drifts 2.55 degrees a period and the loop settles
       45 degrees off.
     - medium
     - The phase of frame f is floor(f 2^16 / M), built from q and the
       remainder rm, so M frames advance exactly one turn.
     - ``ecd_part_tb +test=periods``
   * - S4
     - The four partitions count frames from their own start, so separate
       enables or a lone partition reset can line their window ends up. At
       M = 16 eight planes then queue for the weight memory and the last
       axis leaves 34 or 35 cycles after its sample.
     - medium
     - Every partition aligns its frame count to a common period reference
       from the top after each reset, BIST, write of M or E and sample gap
       (see the third review for its faults).
     - ``scripts/latency_sim.sh``: lone resets, ports enabled in all 24
       orders and dropped frames, each against 33 cycles;
       ``ecd_part_tb +test=period_ref``
   * - S5
     - A phase or coefficient write is applied only at the channel's next
       write-back, which never comes with the port disabled, and a single
       buffer keeps only the last of several writes.
     - medium
     - A write is applied at once when no update of that channel is in
       flight, else in place of that update's result within 8 cycles, and
       the access completes only then.
     - ``ecd_part_tb +test=state_writes``

Third review
------------

The common period reference and the floorplan with rows under the core ring
were reviewed before the layout was rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The top chose the lowest-numbered partition whose ``period_valid``
       it saw five cycles late, so a partition deciding its own gap sample
       read its own bits from before the gap, and a re-enabled port's frozen
       count served again. With M = 16, E of 3, 7, 11 and 15 and the ports
       enabled in the order 3, 2, 1, 0, all four window ends fell in one
       sample and the last axis took 35 cycles.
     - high
     - Each partition takes the bits of the lowest-numbered eligible
       partition other than itself. Eligibility is cleared by a port
       disable or reset, a partition reset or BIST and a gap sample, and set
       again once ``period_valid`` has been seen low and then high.
     - ``scripts/latency_sim.sh`` (enables in all 24 orders, lone resets)
   * - T2
     - An ADC that stops its clock with its port enabled left a frozen count
       as the reference, and a partition reset after it waited for ever.
     - medium
     - A partition is eligible only while the top has sent it a sample in
       the last 8 cycles.
     - ``ecd_chip_tb`` runs with ports stopped and started
   * - T3
     - Late from channel 2, with the reference seen five cycles old, did not
       round to the nearest frame start, so alternating realignments of two
       partitions walked one frame each for three of the eight marker
       offsets.
     - medium
     - The decision is made five cycles after the partition's own
       channel-0 sample, when its event and the reference's bits have the
       same age, with late from channel 4. Only markers about half a frame
       apart can still go either way, which the specification states.
     - ``ecd_part_tb +test=period_ref``
   * - T4
     - With the count advancing after channel 7, ``period_zero`` and late
       were both high between frames M-1 and 0, so the table started frame 1
       almost a frame early.
     - medium
     - The three bits describe the frame of the last sample received, and
       the count steps with the channel-0 sample.
     - ``ecd_part_tb +test=period_ref``
   * - T5
     - The reset window ends 16p+15 all act as M-1 at M = 16, so with
       aligned counts all four windows end together and the bound fails at
       35 cycles after software writes only M.
     - medium
     - A write of M sets E to (p+1) floor(M/4) - 1, and E values must stay
       two frames apart.
     - ``ecd_part_tb +test=period_ref``, ``scripts/latency_sim.sh``
   * - T6
     - A partition could align during the 20 cycles in which q and rm of a
       new M are derived, and load the old M's phase step.
     - low
     - The count waits until q and rm are derived.
     - ``ecd_part_tb +test=period_ref``
   * - T7
     - Partitions with different M drift against each other, so a partition
       aligned to a reference with another M can end its window with a third
       partition.
     - low
     - None in the design. The specification states that the spacing and
       the bound need every running partition at one M.
     - none
   * - T8
     - A broken window can last up to three periods while the count waits,
       wrap I and still move the channel phase by up to a quarter turn.
     - low
     - The phase is not updated on a window that is not whole.
     - ``ecd_part_tb +test=period_ref``, ``ecd_part_tb +test=gaps_lock``

   * - T9
     - Rows under a ring side of TopMetal1 running east-west, parallel to
       the rails and with no via down, have no supply: about 8 rows under
       each of the north and south sides, which the top's rows then lack,
       so the top would sit at about 70%.
     - high
     - The ring's north and south sides are on TopMetal2 and its east and
       west sides on TopMetal1, so the core's TopMetal1 straps pass under
       the north and south sides to the core edge and feed every rail there.
       The partitions' first strap starts 40 um in, clear of the TopMetal1
       sides, so no side is cut.
     - chip flow 3_pdn (grid check of both nets); sign-off ``grid``,
       ``lvs`` and ``ir``
   * - T10
     - With W = 911.04 um the columns fill the core width, 5 um from the
       east and west pad cells, so the 16 and 20 signals of those sides must
       reach the spine round the partitions.
     - high as reported
     - None in the floorplan. The partitions sit under the ring's TopMetal1
       sides, and the band of rows and routing under the ring's inner line
       carries the side pads' nets to the strips. The routed chip has no
       gcell over capacity and no router violation, and the ADC ports meet
       their budgets.
     - chip flow 6_2_route (overflow and router violations); sign-off
       ``routing`` and ``slack``
   * - T11
     - Straps joining the ring on their own layer cannot reach the outer
       ring line without crossing the inner one.
     - medium
     - The layer swap of T9: every strap crosses the ring on the other
       layer and joins its own net by TopVia2.
     - sign-off ``grid`` and ``ir``
   * - T12
     - A floorplan check that passes the top at 62 to 66% loosens the 64%
       target.
     - low
     - The check holds the partition within one point of 62% and the top
       within two points of 64%, because the top's rows are cut from an
       estimate before its cells exist. The routed figure stands in the
       README as measured.
     - ``make check-chip-floorplan``, ``make check-part-floorplan``
   * - T13
     - The die with no seal allowance and the bond pads outside the cells is
       2,674 um (7.15 mm2), not 2,660 um.
     - low
     - The specification gives 2,660 um for no seal ring and no TopMetal2
       exit, and the die follows from the whole pad ring side of 316.3 um.
     - none

Fourth review
-------------

The pair relation of the period reference, which release 1.1 adds as an ECO
(see the specification's pair relation section), was reviewed from the
requirements and the changed plan before its RTL was finished. The first row
is the defect that the change removes. Latency cases are named as
``latency CASE`` after ``scripts/latency_sim.sh``, which ``make eco-latency``
runs on the changed RTL and ``make eco-defect`` on the released one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U0
     - Two ports half a frame apart, partitions 0 and 1 realigned in turn:
       each nearest-frame decision goes to the late side, and the pair
       walks one frame a realignment against partitions 2 and 3.
     - high
     - The top keeps each pair's relation and commands the frame that
       restores it.
     - ``latency tie_walk``, ``latency tie_enable``, and the tie scenario
       of ``ecd_chip_tb +test=reference``; all fail on release 1.0.1
       (``make eco-defect``, run eco-defect-1)
   * - U1
     - Ports at 0, 40 and 70 ns brought up as 1, 2, 0: the far relations of
       pairs (0,1) and (1,2) disagree with the nearest frame of the near pair
       (0,2), and a round of resets and a window-end write moves three
       partitions one frame against the fourth, every round.
     - high
     - Near pairs keep a count difference too, taken in the middle of a
       frame, and realign by command to it.
     - ``latency tie_chain``
   * - U2
     - A far relation taken at the rise of ``period_zero`` that an alignment
       causes, late by three cycles, reads the other partition's next frame,
       and a later realignment keeps that wrong relation.
     - medium
     - The far relation is taken only at a counted step from frame M-1 into
       frame 0.
     - ``latency tie_chain``, which writes E between realignments
   * - U3
     - After BIST every port is enabled at once, nobody is eligible, and every
       partition starts alone at its own first marker, so the relations are
       not used and a pair within a core cycle can start a frame apart.
     - medium
     - Only the lowest-numbered waiting partition with samples starts alone,
       and only while no count with samples runs; the others wait and align
       to it.
     - ``latency tie_all``; the rounds with every port enabled at once in
       the tie and tie_near scenarios of ``ecd_chip_tb +test=reference``
   * - U4
     - A change of M makes one take find the other count in frame 16 of 64,
       the relation becomes unknown, and the next realignment at a tie goes
       either way.
     - medium
     - A take that finds the other count in another frame leaves the
       relation as it was.
     - ``latency tie_walk``: a partition reset puts its M back to 64 until
       M = 16 is written again, so takes meet other frames
   * - U5
     - The ECO could replace the released scan flops of the reference
       registers, and its new registers sit on no chain.
     - medium
     - The ECO rewires only the data pins of the released reference
       registers, so the chains keep their flops and lengths. The new
       registers stay off the chains, and the specification says so.
       Release 1.1.1 puts them on the chains (see the fifth review).
     - ``make sim-scan-chip`` on the ECO's netlist (chains of 2,093 and
       2,094 flops in release 1.1); ``make eq-chip-eco``
   * - U6
     - A port's marker moves (an ADC restart), the port reports a frame
       error, and the kept relation puts its partition on the far side of the
       new nearest frame.
     - low
     - A frame error clears the relations of its partition. A clock stop
       without a frame error is not detected, as in release 1.0.1, and is
       listed as a limit.
     - ``ecd_chip_tb +test=frame`` (late marker)
   * - U7
     - New registers on a gated clock branch would miss most frame starts,
       and the relations would stay unknown.
     - low
     - The ECO hangs every new register on new leaves and branches of the
       same clock net as the boundary and reference registers, found from
       the changed synthesis, at the released leaves' tree depth.
     - ``flow/chip/eco_relation.tcl`` log (leaf and parent of each new
       buffer); the latency tie cases, which need relations taken
   * - U8
     - The plan left the near flag's timing, the cycle at which relations
       and the choice of reference take effect, and their reset values
       undefined.
     - low
     - The specification gives them: the near flag holds frame starts up to
       2 cycles after the partition's own, the choice and relations are
       registered one cycle, and chip reset clears everything.
     - none, a specification change

Fifth review
------------

Release 1.1.1 puts the ECO's registers on the scan chains, gives long new
wires repeaters and joins the south VDD pads to the core ring (see the
specification's Release 1.1 ECO section). One reviewer with no part in it
read the requirements and the changed plan, and recomputed the chain
lengths, the plates' spacing and current, and the drop budget from the
layout of a candidate build. Nothing was found in the lockup latch timing,
the chain balance, the synchronizer rule at chain ends, the plates or the
split of the drop between the levels.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Hold is repaired to 0.1 ns on the flow's extraction, sign-off reads
       the transform's hold paths up to 0.05 ns lower, and about 190 new or
       rewired scan links are plain Q to SCD paths that repair leaves at its
       floor, so the ECO's hold goal of 0.083 ns can be missed.
     - medium
     - No change to the margin, because repair to 0.12 and 0.13 ns added 850
       and 1,600 hold cells on released paths. The sign-off run judges the
       hold goal.
     - the ECO's sign-off run, goal ``hold_slack_ns``
   * - V2
     - A change to the plates' script alone would not redo the ECO, so the
       hand-off's GDS, abstract and database digest would stay stale under a
       clean commit.
     - medium
     - The ECO stage's inputs include the plates' script.
     - ``flow/eco.mk``, stamp of the ECO stage
   * - V3
     - Read as the released loads only, "fewer than eight loads" lets 12 new
       scan enables join one net of 6 loads, driven by a ``sg13g2_buf_1``.
     - low
     - The plan counts the new loads too, as the script does.
     - the sign-off run, ``electrical`` (fanout)
   * - V4
     - The scan twin of ``sg13g2_dfrbpq_1`` without an inverted output would
       change which chains invert.
     - low
     - The plan names ``sg13g2_sdfrbp_1``, which passes the chain on from
       Q_N like the released flops.
     - ``make sim-scan-eco``, ``make sim-scan-timed``
   * - V5
     - The integration guide gave 1,616 flops for a partition chain, where the
       netlist has 1,623, and captioned the chain table as release 1.1.
     - low
     - Corrected.
     - ``make sim-scan-part``
   * - V6
     - The plan put the SPI shift register on chains 5 to 7, and the trace
       finds it on chains 6 and 7 only, in release 1.0.1 too.
     - low
     - Corrected in the plan and the integration guide.
     - ``make sim-scan-eco`` (chain list)
   * - V7
     - The drop paragraph of the plan still quoted release 1.0.1's figures,
       and ``signoff/pending`` the top's share at the slow corner and the
       utilization of release 1.1.
     - low
     - The figures follow the release run, and the drop row is gone from
       ``signoff/pending``.
     - ``make report-ir-worst``, ``make check-chip-floorplan``
   * - V8
     - "The released lockup latch nearest to them" can mean the registers of
       the run or all new registers. On chain 1 the run starts 977 um from
       its first register while another latch lies 21 um from one.
     - low
     - The plan says the latch nearest to the centre of all new registers,
       and the ECO's setup goal is the worst over every mode.
     - the ECO's sign-off run, goal ``setup_slack_ns``


Sixth review
------------

Release 1.2 joins every core supply pad to its own ring, gives the north
strip a VDD TopMetal2 strap, and cuts the top's rows from the repair share
of a routed top of the same RTL (see the specification's Power and Die and
floorplan sections). One reviewer with no part in these changes read the
requirements, those sections, the grid and floorplan scripts and the
floorplan check, and measured the joins and rows in a routed top of the
candidate tree. The join geometry (no crossing of the other net's ring, 5 um
between strips and from other nets, no merged shape over 30 um), the current
density beside each pad recomputed from the pad currents, the pad balance
and the split of the drop between the levels were found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The spine and the strips at the core's full width held at most
       761,340 um2 of rows. The estimate of 494,981 um2 of cells needed
       773,407 um2 at 64%, the floorplan only warned, and the routed top
       stood at 65.2%, outside 64% +- 1.
     - high
     - The strips' rows keep 6 um from the partitions' north and south
       edges, which hold no ports, so each strip takes 13 rows and the rows
       can reach 777,590 um2. The floorplan stops when the rows cannot hold
       the estimate at 64%.
     - ``make check-chip-floorplan`` on the release run's routed top; run
       chip-r12-1
   * - W2
     - Two routed tops of the same netlist took 486,439 and 496,151 um2 of
       cells, 1.28 points apart on the same rows, more than the check's
       window of 1 point. A share read on one layout does not hold the next.
     - medium
     - The share is read from a layout with the final repair settings, and
       the next layout on the rows so cut routed at 63.6%. The specification
       gives the spread of the share that was seen while the settings moved,
       and what change of share calls for new rows.
     - ``make check-chip-floorplan`` in CI and in the release run; run
       chip-r12-1
   * - W3
     - The Sizes section quoted a share that the floorplan script and its
       run did not give, cited a run record that did not exist, and kept
       the top's table from release 1.0.
     - medium
     - The table and the text come from release 1.2's netlist and routed
       top, and run chip-r12-1 records the layouts that set the share.
     - the release run's floorplan log
   * - W4
     - ``make report-ir-pads`` read density at the slow corner, whose
       current is 0.834 times the fast corner's, so a rail at 80% of the
       limit in the bound would read 66.7% there and pass.
     - low
     - The report runs on the bound as well as on the slow corner, and the
       specification's table names the case of each figure.
     - ``make report-ir-pads``
   * - W5
     - The plan said that each pad is joined over the width of its
       core-side pin, while the joins keep 47.80 to 59.00 um of the VSS
       pads' 80 um and 54.99 um of the VDD pads' 65 um, and the 40 um floor
       of the script was not stated.
     - low
     - The Power section gives the width joined for each kind of pad and
       the 40 um floor.
     - the grid stage's log (``pdn: ... joined``)
   * - W6
     - The floorplan cuts rows 15 um around the weight SRAM, while the
       floorplan check kept only 10 um, and neither the 15 um, the pin band
       nor the SRAM's place was in the plan. The clock tree estimate takes
       a buffer for every seven sinks, the plan said fanout 8.
     - low
     - The check keeps 15 um from the SRAM, and the plan gives the SRAM's
       place, its halo, the pin band and the clock tree estimate as the
       script makes them.
     - ``make check-chip-floorplan``

Seventh review
--------------

The pair relation's second set of rules (the elder as reference, related
partitions first, and forgetting, see the specification's Pair relation
section) was reviewed by one reviewer with no part in it, from the
requirements and the changed plan, with a scratch testbench on the RTL and
a model of the rules with relations taken once a carrier period. Holding up
were the rotation of disables and enables with ports 0, 20, 40 and 60 ns
apart, three ports with no near pair and no tie, the latency arithmetic, and
the spacing of three window ends at two and a half frames. BIST, overflows,
writes of M or E, stopped ADC clocks, resets and several ports enabled in
one write were not tried.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - Markers at 0, 30, 60 and 10 ns, M = 64, writes 0x2, 0x6, 0x7, 0xD,
       0x9, 0xA, 0xB a carrier period apart. Partitions 0 and 3 are a near
       pair one frame apart, with only the near relation. When port 0 is
       disabled, its last samples are still counted as recent, partition
       3's next frame start renews the near flag as far, the pair reads as
       unrelated, and partition 0 forgets its relations. Enabled again, it
       comes back one frame off against partition 3, which never stopped.
       The flag also read far for 1 to 2 cycles at every frame start of a
       near pair.
     - high
     - The near flag is judged 2 cycles after each frame start, set where
       the other start came within 2 cycles, cleared only where the other
       started 3 to 7 cycles before, and kept otherwise, so it never drops
       between the two starts of a near pair and keeps its value while a
       partition is down.
     - the scratch testbench's run: partition 0 returns at +89.6 ns against
       partition 3, as before the disable; ``make sim-reset-registers`` and
       the relation gate watch follow the new registers
   * - X2
     - The same markers, one write of ``CONTROL`` bits 3:0 every carrier
       period, each 1/16 of a period after frame 0: relations are taken only
       at frame 0 of the lower-numbered partition, so a pair that a later
       write splits is left unrelated, and the partitions reach 166.4 ns
       apart (141 ns with the near flag of X1). A model of the rules with
       takes once a period has no limit.
     - high
     - None in the RTL: relations can only be taken at frame 0, the one
       frame that the top can tell. The plan asks you to wait after each
       change of the port enables until every running plane gives valid
       axis words again, which takes longer than the takes, and says that
       quicker changes can move partitions further.
     - the specification's Pair relation section; the enable_order
       scenario of the chip testbench waits so between writes
   * - X3
     - The relation search took a relation only within one frame, took
       ties only at exactly half a frame, and left a frame error's marker in
       place. With the near pair's range of one frame and 2 core cycles it
       gives 13/8 frames, above the plan's one and a half.
     - medium
     - The search takes the near range, ties within a step, and moves the
       marker at a frame error. In twelfths of a frame it gives 2 1/6 frames
       without frame errors, and in quarter frames 2.5 after one, and the
       plan states these and shows that at most two window ends then share
       a frame.
     - ``make relation-search``

Eighth review
-------------

The near flag's new rule (cleared only where the other partition started 5
to 7 cycles before, and by a frame error) was reviewed by one reviewer with
no part in it, from the requirements and the changed plan, with models of
the rules and one module-level simulation of the ADC port and the pair
relation. Holding up were that a set flag is never cleared while the
markers stay in place, at every spacing from 0 to 12.5 cycles, that pairs
up to 2.5 cycles apart are set within two frames, and that the near command
serves pairs up to 5 cycles apart. The chip testbench was not run in the
review, nor clock stops, overflows or BIST during a flag change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X4
     - The clocks of ports 1 to 3 3.28, 6.56 and 9.84 ns after port 0's,
       M = 64, the writes 0x2, 0x6, 0x7, 0xD and 0x9: partition 0 lies one
       frame and 3.1 cycles before partition 3, their starts 3 and 4 cycles
       apart. The pair is never near and the far relation cannot be taken,
       so port 0 disabled and enabled again brings partition 0 back a frame
       off.
     - high
     - The far relation holds the offset, the other count's frame at a
       partition's frame start less its own (-2 to +1), taken at the step
       into frame 0 of either partition of the pair, so a pair up to two
       frames apart has one.
     - the chip testbench's far_return scenario in the reference run, which
       failed on the former RTL with a move of 76.8 ns (run far-relation-1)
   * - X5
     - An early marker at channel 1 on a near pair: the frame error can
       reach the relation a cycle after the port's last start under the
       former marker, which sets the flag again, and drifting clocks can
       later clear it at 5 cycles, where a pair that holds only the near
       relation is then unrelated.
     - medium
     - The far relation is now taken at both frame starts of every pair
       within two frames, so such a pair holds it beside the near relation,
       and a flag that clears later leaves the pair related.
     - reasoning on the rule only; no testbench scenario runs the case
