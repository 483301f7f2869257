Drop sum 6
==========

Static drop of route_lane_9 and route_unit_18 at TT with the workload, from the drop checks of
signoff_lane_6 (fed at the top's 780 landings a rail) and signoff_unit_8 (fed at 216 points a
rail at the bumps), and their sum per rail from ``scripts/drop_sum.py`` in signoff_all_4:

=====  ==========================  ==========================  ==========  =====
rail   lane (limit 1%)             top (limit 2%)              sum         limit
=====  ==========================  ==========================  ==========  =====
VDD    0.456%, 3.19 mV at the      1.688%, 11.8 mV at the      2.14%       3%
       write queue SRAM            transpose bank 2 SRAM
VSS    0.443%, 3.1 mV at the       1.697%, 11.9 mV at the      2.14%       3%
       staging SRAM                transpose bank 1 SRAM
=====  ==========================  ==========================  ==========  =====

The figures equal those of drop_sum_5 (release 1.1) to the second decimal. The lanes now draw
18.36 mW each in the top's run, their own sign-off power, where release 1.1 counted 18.29 mW.
