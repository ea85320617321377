Power grid at margin power
=========================

The figures come from the release run (part-signoff-4 and chip-signoff-4,
commit aad8308), read by ``make report-ir`` and ``make check-current-density``
in ``make signoff``. The sign-off command analyses static drop at the typical
corner at the peak workload's power, fed at the pads for the chip and at the
TopMetal1 supply pins for the partition. Static drop and current are linear
in the load current, so both scripts scale them by 1.25.

The chip's analysis takes each partition as one current sink on its
TopMetal1 pins, at the 26.39 mW of the partition's own run, and the drop
inside a partition comes from that run. The two levels' worst drops are
added, although they lie at different places, so the sum is an upper bound.

.. code-block:: text

   level     net  analysed mW  drop mV  drop %  at margin %  limit %  worst terminal
   ecd_part  VDD        26.40    1.507   0.126        0.157    0.750  63 um from a TopMetal1 pin
   ecd_part  VSS        26.40    0.532   0.044        0.055    0.750  32 um from a TopMetal1 pin
   ecd_chip  VDD       117.00    8.353   0.696        0.870    1.250  656 um from u_pad_south_vdd_0 (south)
   ecd_chip  VSS       117.00    6.107   0.509        0.636    1.250  737 um from u_pad_south_vss_0 (south)
   net   ecd_part %  ecd_chip %   sum %  limit %
   VDD        0.157       0.870   1.027    2.000
   VSS        0.055       0.636   0.692    2.000

The worst drop of the chip lies in the middle of the spine, where the
transform's clock tree and logic sit farthest from the ten core supply pads.

.. image:: ../doc/images/ecd_chip_ir.png

.. image:: ../doc/images/ecd_part_ir.png

Current density at 1.25 times peak, as a share of 70% of the technology
LEF's DC limit, worst first (chip):

.. code-block:: text

   structure       layer      net   share  place
   vias            TopVia2    VSS   32.4%  (1291.60, 322.49), south VSS pad strip on a strap end
   rails           Metal1     VDD   31.7%
   pad ring        TopMetal1  VSS   23.1%
   pad ring        Metal3-5   VDD   18.7%
   straps          TopMetal2  VDD   13.4%
   ecd_part pins   TopMetal1  VDD   10.6%
   ring            TopMetal1  VDD    9.7%
   straps          TopMetal1  VSS    8.5%
   ring            TopMetal2  VDD    7.8%

Beside each of the ten core supply pads the worst item stands at 3.7% to
32.4% of the budget: the south VSS pad at mid-side reaches 32.4% through
the two-cut TopVia2 where its strip lands on a strap end, and the north VDD
pad 22.8% on the Metal1 rails. The partition's worst is 17.0% of the limit
on its Metal1 rails.

Not run: drop and current density at the slow corner, and with the chip's
own workload currents for the partitions (20 to 23 mW each), which would
lower the chip's figures.
