08 Clean checkout through CI
============================

``.ci/run`` on a fresh clone of commit b88ac06, with an empty HOME and an empty build folder, ran ``make ci`` in
14 min 53 s (real), 35 min 48 s of CPU. It is the first run in which the committed sources, and nothing else, made
every figure. From its output::

    cells 8143.3 um2, macros 12640.3 um2, core 39971.3 um2: starting utilization 52.00% (plan 52.0% within 0.5)
    outline              PASS  core 289.7 x 138.0 um, 2.10:1 east to west, plan about 2.1:1
    lane_clear           PASS  0 other cells in the lane
    1661 of 51601 cells are SLVT: 3.2% (at most 32%)
    worst slack max 28.96
    tns max 0.00
    worst slack min 11.05
    PASS  sdc          21 of 21 items passed, 74 s        (--early on place.odb)
    PASS  bench        15 of 15 items passed, 83 s
    PASS  mutants      2 of 2 items passed, 433 s
    figures: bench_fft_lanes=1 bench_frame_cycles=8192 bench_track_cycles=4568

The lock check printed N/A there, because the clone had no locked folder beside it; in the project's own checkout
it passes. The synthesized netlist has 52,327 cells. Against run 07 (+24.1 ps) the only change in the sources is
the tracker's record write (constant slices, for the mutants check), which moved placement a little. The five
surviving mutants are in mutants.rst.
