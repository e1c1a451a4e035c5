05 Two-lane placement at -165.7 ps
==================================

This placement used the flow of 5618f3b (``-hieropt`` netlist, a tie cell for
each constant load, port buffers, timing-driven global placement at a density
of 0.62, electrical repair and detailed placement) at two lanes, still without
setup repair. From its reports::

    cells 10369.2 um2, macros 12640.3 um2, core 44256.1 um2: starting utilization 51.99% (plan 52.0% within 0.5)
    [INFO GPL-1001] Global placement finished at iteration 368
    Design area 23802 um^2 54% utilization.
    worst slack max -165.68
    tns max -16466.41
    u_tracker/partial_low[19]_reg/D (SDFHx1_ASAP7_75t_L)  833.90  999.58 -165.68 (VIOLATED)
    u_fft/twiddle2/g_lane[0].multiplier/re_im_high[21]_reg/D (SDFHx1_ASAP7_75t_L)  833.90  993.43 -159.53 (VIOLATED)
    1896 of 78543 cells are SLVT: 2.4% (at most 32%)

Diagnosis
---------

Every one of the 20 worst endpoints lay in two units. The tracker's
deformation product (``partial_low``, ``partial_high``) reached -165.7 ps, and
the first stage of the FFT's second twiddle multiplier (``re_im_high``,
``im_im_high``, ``re_re_high``) reached -159.5 ps. Both registers take a
16 x 8 or 14 x 8 bit product formed in one cycle, which was about 160 ps more
than a stage can hold at 888.9 ps. Setup repair had recovered about 220 ps on
the first placement (run 04), but by SLVT swaps alone, so it was not relied on
for paths this deep.

Fix
---

The RTL now forms the complex product from radix-4 Booth digits compressed to
carry-save rows in its first stage, and the tracker forms its product from
four 14 x 4 bit products with one more register stage. The flow gained setup
repair in the placement stage. With both, and at one lane, the same paths have
positive slack (07_one_lane_placement.rst).

=========================== ================= =================
Figure                      This run          Run 07, last row
=========================== ================= =================
WNS                         -165.7 ps         +24.1 ps
TNS                         -16,466.4 ps      0.0 ps
Worst tracker endpoint      -165.7 ps         above +50 ps
Worst FFT endpoint          -159.5 ps         above +50 ps
Cells after placement       78,543            51,539
Core                        304.7 x 145.3 um  289.7 x 138.0 um
=========================== ================= =================

Hold was not reported by this run.
