chip-signoff-11: full sign-off of the first layout with the far relation
========================================================================

Run chip-signoff-11 is the chip's full sign-off (`signoff run
signoff/ecd_chip.toml -j 8`, no record) on the layout of attempt 2 of run
chip-r123-2 (commit 1e1cf72, bench of 0488b75). It gave ``SIGNOFF FAIL``:
28 checks passed, and three failed.

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 184 s
   slew/func/slow_1p08V_125C fail 4 pins over; worst u_core.u_adc_port0.capture_data[7]$_DFF_PN0_/SCE 2.608 ns (at most 2.507)
   FAIL  goals        3 of 5 items passed, 0 s
   fail pending/setup_slack_ns: nothing fails under the pending row ecd_chip:goals:setup_slack_ns: remove the row
   FAIL  record       19 of 22 items passed, 0 s
   fail cell_area_um2: 5.0259e+05, recorded as 4.8443e+05 (within 9.69e+03)

The slew items name the same four SCE pins in the bist and shift modes.
A sg13g2_buf_1 of the scan enable, added by setup repair at placement,
stood 1.4 mm from the capture flops of ADC port 0 that it drove, and the
flow's reports showed no pin over. Placement now repairs slew, load and
fanout again after setup repair, with a 10% slew margin (79d17b6).

The goals check read +0.362 ns of setup and +0.114 ns of hold, above the
chip's goals of +0.236 and +0.083 ns, so the pending row of the setup goal
was removed. The record check compared the run with the figures recorded
for release 1.2.2, whose layout had 4% less cell area, and a run made
with ``--record`` takes the new figures. The bench (20 of 20), coverage,
gatesim, mutants, the decks, power and IR drop passed.
