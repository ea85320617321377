Scan and BIST on the release netlists
=====================================

These runs are part of the release run (commit aad8308) on the final
netlists of part-signoff-4 and chip-signoff-4.

Scan shift without delays (``make sim-scan``) traces every chain through the
netlist, lockup latches and partition scan gates included, and shifts a
walking one and a pattern through it:

.. code-block:: text

   PASS: part scan chains traced and shifted: 1623 1623
   PASS: chip scan chains traced and shifted: 2093 2093 2093 2094 2093 2093 2093 2094

Each chip chain is a top segment of 463 to 471 flops with up to 8 lockup
latches, followed by one chain of 1,623 flops of its partition. The 3,762
scan flops of the top all lie on the chains.

Scan shift with the layout's delays (``make sim-scan-timed``) writes an SDF
of each level at the slow and the fast corner from the flow's extraction,
annotates the partition's into each copy, and shifts every chain at the shift
mode's 40 ns period with the kit's timing checks on:

.. code-block:: text

   fast   PASS: partition scan shift with MINIMUM delays, 1727 cycles, no timing check violated
   slow   PASS: partition scan shift with MAXIMUM delays, 1727 cycles, no timing check violated
   fast   PASS: chip scan shift with MINIMUM delays, 2198 cycles, no timing check violated
   slow   PASS: chip scan shift with MAXIMUM delays, 2198 cycles, no timing check violated
   PASS: chip scan chains shifted with routed delays at slow fast: 2093 2093 2093 2094 2093 2093 2093 2094 (461 s)

Memory BIST (``make sim-bist``) runs March C- over SPI on the final chip
netlist with every SRAM good, and then with one word broken in one SRAM at a
time, and ``BIST_RESULT`` must name exactly the broken ones:

.. code-block:: text

   PASS: part BIST clean on good SRAMs and found the faults in SRAMs 0 1 2
   bist: BIST_RESULT 0x00000000, expected 0x00000000, done after 28.6 us
   PASS: chip BIST clean on good SRAMs and found the faults in SRAMs 4 12

Not checked: scan capture (the design has no capture test), and the SRAMs'
own timing in the timed shift, since their models have none. The SDF carries
no SDC derates, and negative hold limits of the kit's models count as zero.
