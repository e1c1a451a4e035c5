04 First placement
==================

The first placement ran the netlist of run 01 (two lanes) through global
placement, electrical repair and detailed placement, with no setup repair in
the flow. Its placed database was then timed at SS and given
``repair_timing -setup -max_passes 200`` and a second detailed placement in a
separate session, to see how much repair would recover::

    before -316.38025659162395 -37788.957891755854
    [INFO RSZ-0094] Found 391 endpoints with setup violations.
        final |       4 |    1607 |        3 |      3 |     6 |    +0.0% |  -94.008 |   -16726.8 |   -14325.3 |    326 | u_peak/input_im\[25\]_reg/D
    [INFO RSZ-0051] Resized 1607 instances: 83 up, 0 up match, 0 down, 1524 VT
    after -97.4007545179789 -14955.105658104216
    slvt 3483 of 86864

Diagnosis
---------

The worst endpoints were the peak unit's input registers (``u_peak/input_im``
and ``input_re``), which take the FFT output across the die. Repair recovered
219 ps, nearly all of it by swapping 1,524 cells to SLVT, which left the SLVT
share at 4% (3,483 of 86,864 instances, taps and macros counted), far under
the 32% limit. What was left, about -97 ps, was logic depth that repair could
not reach.

Fix
---

Setup repair became part of the placement stage, after electrical repair and
ahead of detailed placement, with LVT first and SLVT only for what LVT cannot
mend (07_one_lane_placement.rst). The peak unit's capture was revised at the
same time, which moved the worst paths elsewhere (05_two_lane_placement.rst).

=================== ============ ======================
Figure              Placed       After repair_timing
=================== ============ ======================
WNS                 -316.4 ps    -97.4 ps
TNS                 -37,789.0 ps -14,955.1 ps
Failing endpoints   391          326 (at the last pass)
SLVT instances      --           3,483 of 86,864
=================== ============ ======================

The placement's own log was overwritten by later runs, so its overflow, area
and cell count are not known. The repair session's log is the only record.
