Own checks of release 1.2 mended and run again
==============================================

The release run of commit e92fd9e (runs part-signoff-8 and chip-signoff-6)
printed a verdict line for each of its 30 own checks and exited 2, because
two checks missed without a pending row. Both misses were faults of the
checks:

.. code-block:: text

   own: report-ir-pads           FAIL (11 s)
   own: check-flow-prediction    FAIL (0 s)
   own: check-flat-timing        FAIL listed in signoff/pending under key flat-timing-goal (22 s)
   own: check-flat-timing-signoff FAIL listed in signoff/pending under key flat-timing-goal (19 s)
   own: FAIL: 2 of 30 checks missed without a pending row

- ``report-ir-pads`` read the bound's analysis of ``report-ir-worst``,
  which ran beside it in another lane and had not yet written it
  (``FAIL: .../bound/ecd_chip/ir/VDD.log is missing``). Its slow-corner
  report had passed. ``report-ir-worst`` now ends with the pad report, and
  the release runs no separate pad check.
- ``check-flow-prediction`` judged every scene, and read the slow corner's
  hold 13 ps and the shift mode's setup 40 ps above sign-off, where the
  slack is +0.29 ns and +13.3 ns. It now judges the worst setup and hold,
  which the goals take, and lists the scenes.
- ``check-flat-timing-signoff`` met release 1.0.1's slack, but failed on a
  warning of the timer about a capacitor between two nodes of the
  partition's net ``part_id[0]``, which is tied at the top, in the sign-off
  extraction. That warning is now taken for a copy's port nets only, and
  the check no longer needs a pending row.

Commit f25ef69 carries the three changes. The four checks were run again
with ``scripts/run_own_checks.sh`` on the release run's build, whose
layouts and sign-off runs were left as they were:

.. code-block:: text

   own: report-ir-worst          PASS (196 s)
   own: check-flow-prediction    PASS (0 s)
   own: check-flat-timing-signoff PASS (31 s)
   own: check-flat-timing        FAIL listed in signoff/pending under key flat-timing-goal (196 s)
   own: PASS: every check passed or is listed in signoff/pending

   setup: worst +0.286 ns in the flow, +0.336 ns in sign-off, -0.050 ns apart
   hold: worst +0.104 ns in the flow, +0.106 ns in sign-off, -0.002 ns apart
   flat slow: func  setup WNS +0.270 ns (sign-off extraction)
   flat fast: func  hold  WNS +0.088 ns (sign-off extraction)
   PASS: 10 pads, each at least 50% of its rail's mean and under 70% of the DC limit within 150 um

On the flow's extraction the flat timing reads +0.179 ns inside every
partition copy, where the sign-off extraction reads +0.270 ns. The
partition's flow takes the platform's via values, a tenth of the LEF's, so
its flow extraction is not the one that sign-off reads, and the miss stays
listed.

Not run: a whole release run of commit f25ef69. Its layouts and sign-off
runs would be those of e92fd9e, since the changes touch only the own
checks, but that was not shown by a run.
