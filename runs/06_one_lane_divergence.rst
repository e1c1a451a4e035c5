06 Global placement diverged at one lane
========================================

The first one-lane netlist (55,648 cells, before the multiplier and tracker
were pipelined) stopped in global placement::

    190 |   0.8781 |  2.581074e+05 |   +7.86% |  2.76e-08 |
    190 |   0.1387 |  2.581074e+05 |   +7.86% |  8.61e-07 |  (lane_entry)
    190 |   0.1740 |  2.581074e+05 |   +7.86% |  9.80e-07 |  (lane_exit)
    [WARNING GPL-0323] Divergence detected between consecutive iterations
    Divergence occured in 1 regions.
    [INFO GPL-1013] Total timing-driven delta area: 364.34 (+4.11%)
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

Diagnosis
---------

Only the lane regions had a low overflow, so it was one of them that diverged.
The end regions of the pass-through lane are sized for the stage flops at a
density of 0.55, which left them 50% (entry) and 60% (exit) full before
placement, against a target density of 0.62. Timing-driven placement then
sized cells up by 4%, the lane's included, so the end regions had little room
to spread. The entry region's overflow went from 0.109 at iteration 170 back
up to 0.149 at 180 while the core was still spreading, which the placer reads
as divergence. The two-lane netlist had gone through with the same regions.

Fix
---

The end regions are now sized at a density of 0.45 (``lane_end_density`` in
``flow/settings.tcl``), which makes them about a fifth wider. The lane itself
and the other regions are unchanged.

=========================== ===================== =======================
Figure                      Density 0.55          Density 0.45
=========================== ===================== =======================
Global placement            stopped (GPL-0307)    finished, iteration 366
Final overflow              0.878 (core)          0.0990
Lane end regions finished   no                    iterations 187 and 190
WNS at global placement     --                    -108.5 ps
TNS at global placement     --                    -5,496.6 ps
=========================== ===================== =======================

A smaller ``-max_phi_coef``, which the message proposes, was not tried.
