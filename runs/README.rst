Runs
====

This folder keeps the runs of the csm flow that decided something, with a
short record of each (``NN_name.rst``) and the lane choice (lanes.rst). The
picture ``csm_placed.png`` shows the latest one-lane placement and is made by
``make picture`` from ``place.def``, and ``csm_routed.png`` the routed layout
of run 33's base (release 1.2), made by scripts/routed_picture.py, the
script of ``make routed-picture``, from the final GDS.

.. image:: csm_placed.png

In the picture, blue tiles give the standard-cell density (darker is denser),
the buff boxes are the macros with their pin edge in red, and the green
hatched strip is the pass-through lane with its three regions. The ports are
marked at the die edge: pass-through in green, frame input in red, results in
purple, register port in orange, scan in grey, clock and reset in black.

Making a run
------------

Each stage of the flow is a make target, and a stage reruns only when the
content of its inputs changes (the ``*.key`` files in the build folder). A run
of its own goes into a folder of its own::

    make place BUILD=/var/cache/csm/NAME                 # synthesis to detailed placement, one lane
    make place BUILD=/var/cache/csm/NAME2 FFT_LANES=2    # the two-lane build
    make checks early BUILD=/var/cache/csm/NAME          # own checks and the early sign-off run
    make picture BUILD=/var/cache/csm/NAME               # this folder's csm_placed.png

``make global_place`` stops after global placement. The reports are
``global_place_timing.txt`` and ``place_timing.txt``, and ``make ci`` runs the
whole placement, the checks, the early run and the sign-off checks lock,
design, bench, mutants and coverage. After placement come ``make cts``,
``stitch``, ``repair``, ``global_route``, ``detail_route``, ``final`` and
``gds``, each with a ``*_timing.txt`` report, and ``make signoff`` runs the
project's own checks and the whole sign-off on the final database.
``route_repair`` sits between ``detail_route`` and ``final``: one round of
repair on the routed and extracted database (clock leaf split, slew, setup and
hold), with the changed nets routed again (runs/23), and then a hold round on
the extraction of that route where a hold path fails (runs/34).

Table
-----

Timing is setup at SS from the flow's own report, with the scan flops, clock
gates, 5% derates and 27 ps of uncertainty in and the clock still ideal. Hold
is the worst hold slack of the same report. Overflow is global placement's
final figure. Area is the design area as the tool gives it, including the
12,640 um2 of macros, and utilization is ``report_design_area``'s figure after
placement. Cells are standard cells without taps after placement, and the
synthesized count for the synthesis runs. From run 09 on, timing is the
stage's final report with the clock tree built, setup at SS and hold at SS and
FF together, and overflow is global route's. From run 13 on, the final row's
timing is the flow's extracted report and DRC is the router's count at its
end; the sign-off deck's markers are in the run's record. A dash means the
figure was not reported or not kept.

=== ======================= ======= ========= ====== ======== ===== ======== ====== ===== ===== ================
Run Stage reached           WNS ps  TNS ps    Hold   Overflow DRC   Area     Cells  Util. Lanes Commit
=== ======================= ======= ========= ====== ======== ===== ======== ====== ===== ===== ================
01  synthesis               --      --        --     --       --    22,184   73,099 --    2     6c7c03b
02  synthesis               --      --        --     --       --    21,895   71,489 --    2     uncommitted
03  detailed placement,     --      --        --     0.0998   --    --       --     --    2     uncommitted
    stopped (DPL-0033)
03  global placement,       --      --        --     --       --    --       --     --    2     uncommitted
    stopped at its checks
04  detailed placement      -316.4  -37,789.0 --     --       --    --       --     --    2     6c7c03b
05  detailed placement      -165.7  -16,466.4 --     0.0999   --    23,802   78,543 54%   2     uncommitted
06  global placement,       --      --        --     0.878    --    --       55,648 --    1     uncommitted
    stopped (GPL-0307)
06  global placement        -108.5  -5,496.6  --     0.0990   --    --       55,648 --    1     uncommitted
07  detailed placement      +14.5   0.0       +11.1  0.0999   --    21,002   51,738 53%   1     uncommitted
08  detailed placement      +29.0   0.0       +11.1  --       --    21,027   51,601 53%   1     b88ac06
07  detailed placement      +5.6    0.0       +11.2  0.0989   --    22,733   64,737 53%   2     uncommitted
07  detailed placement      +7.6    0.0       +11.1  0.0992   --    20,996   51,694 53%   1     uncommitted
07  detailed placement      +24.9   0.0       +11.1  0.0992   --    20,996   51,694 53%   1     uncommitted
07  detailed placement      +24.1   0.0       +11.2  0.0998   --    21,021   51,539 53%   1     uncommitted
09  repair after the tree,  +26.9   0.0       -102.5 --       --    --       --     --    1     uncommitted
    chains before the tree
09  repair after the tree,  +26.9   0.0       -56.4  --       --    --       --     --    1     uncommitted
    balanced levels
09  global route, chains    -24.1   -43.2     -20.5  0 (GR)   --    --       --     --    1     defd979
    by clock leaf
10  detailed route,         -20.8   -30.0     -22.2  0 (GR)   --    21,596   --     54%   1     1aea6c9
    stopped unfinished
13  global route            -244.4  -18,303.3 -30.1  0 (GR)   --    21,605   --     54%   1     b924fd1
13  GDS, whole sign-off     -79.1   -251.8    -24.7  0 (GR)   0     21,605   48,546 54%   1     b924fd1 and
                                                                                                fill fix
15  repair after the tree,  +26.4   0.0       +7.9   --       --    --       --     --    1     dfb2715
    25 um leaves
15  global route, fanout    -34.4   -51.7     -36.2  --       --    --       --     55%   1     uncommitted
    and slew trial
16  global route            +10.9   0.0       +7.4   0 (GR)   --    21,615   --     54%   1     c40cd4e
18  global route, address   +13.5   0.0       +4.6   0 (GR)   --    21,526   --     54%   1     f3a807f
    copies
19  global route, copies,   +13.5   0.0       +7.5   0 (GR)   --    21,486   --     54%   1     7ada0b8
    stripes and new tree
20  global route, one-hot   +8.0    0.0       +2.7   0 (GR)   --    21,469   --     54%   1     984b35f
    read selects
22  global route, trim,     -60.1   -121.8    -195.9 0 (GR)   --    --       --     --    1     2713ba1
    stopped in hold repair
22  GDS of run 20's global  +32.5   0.0       +3.4   0 (GR)   0     21,469   54,463 54%   1     7336c83
    route, whole sign-off
23  global route, tree      +8.5    0.0       +4.5   0 (GR)   --    --       --     --    1     1f70984
    without the default
    rule
23  GDS after route repair   +33.5   0.0       +4.1   0 (GR)   0     --       --     --    1     6d2a8bf
24  GDS from empty          +33.5   0.0       +4.1   0 (GR)   0     21,464   54,423 54%   1     1884294
    folders, both levels
    signed off
25  GDS, half-pitch lane    +33.0   0.0       +10.0  0 (GR)   0     --       --     --    1     branch, not kept
    straps at both ends,
    base signed off
25  GDS, entry-only lane    +30.8   0.0       +10.1  0 (GR)   0     --       --     --    1     branch, not kept
    straps, not signed off
26  make signoff on a       +33.5   0.0       +4.1   0 (GR)   0     21,464   54,423 54%   1     d6d0f78
    clean checkout, both
    levels
27  make signoff on a       +30.8   0.0       +8.6   0 (GR)   0     21,465   54,452 54%   1     5bf7c71
    clean checkout,
    entry-stage half-pitch
    straps, both levels
    signed off
28  global route, flow for  --      --        --     84 (GR)  --    --       --     --    1     9393da9 without
    power on 1.1's RTL,                                                                         the entry padding
    stopped (GRT-0116)
28  clock tree, new gates   --      --        --     --       --    --       --     --    1     5f00362
    and core, 890 trim
    buffers, stopped
28  global route, stopped   --      --        --     --       --    --       --     --    1     3db6e45
    (signal 11 in power
    recovery)
29  GDS, resumed at global  +32.4   0.0       +3.2   0 (GR)   0     21,174   50,605 54%   1     3db6e45 with the
    route, no power                                                                             recovery call
    recovery, both levels                                                                       taken out
    FAIL on slew and
    record
30  GDS, three trim nets    +32.4   0.0       +3.2   0 (GR)   0     21,189   50,746 54%   1     7955b94
    unrouted; revision
    stopped (EST-0005)
31  GDS of both levels and  +32.4   0.0       +3.2   0 (GR)   0     21,189   50,746 54%   1     8ac6abd
    own checks; sign-off
    runs ended with the
    session
32  SIGNOFF PASS on both    +32.4   0.0       +3.2   0 (GR)   0     21,189   50,746 54%   1     6699a98
    levels; revision's VDD
    drop 2.66% over R15's
    2.5% aim, not a release
33  release 1.2: SIGNOFF    +33.5   0.0       +2.3   0 (GR)   0     21,189   50,748 54%   1     5ec0184, record
    PASS on both levels                                                                         811d48f
    with the east edge
    strap; --release runs
    pass
35  SIGNOFF FAIL on both    +30.8   0.0       +3.1   0 (GR)   0     21,206   50,911 54%   1     2d23073
    levels on DRC alone
    (12 grid markers);
    the scan-start fix
36  release 1.3: SIGNOFF    +29.6   0.0       +3.1   0 (GR)   0     21,207   50,920 54%   1     0f5ef5d, record
    PASS on both levels                                                                         000ae42
    with lane straps
    without bends;
    --release runs pass
=== ======================= ======= ========= ====== ======== ===== ======== ====== ===== ===== ================

Run 34 (runs/34) has no row: its folder was used again for trials before
its figures were kept. Run 01 was noted at 74,008 cells when it ran. Its report was not kept, and
the row gives the same sources synthesized again. Run 04 has no kept key, so
its commit is the one that was current at the time. Run 05 used the flow of
5618f3b with a ``csm_peak.sv`` that differs from the committed one. The runs of
06 and 07 used RTL that was still being edited. The two builds of run 25 came
from a branch that did not land, so their commits are not in the repository. The last row is the current
placement and the default flow, and 07_one_lane_placement.rst tells the rows
of 07 apart.

Records
-------

============================== =============================================
Record                         Decision
============================== =============================================
01_first_synthesis.rst         The netlist is near the size limit.
02_hieropt.rst                 Synthesis optimizes across module boundaries.
03_macro_stop.rst              Placement stops early on a bad database.
04_first_placement.rst         Setup repair belongs in the placement stage.
05_two_lane_placement.rst      Pipeline the FFT multiplier and the tracker.
06_one_lane_divergence.rst     Wider lane ends.
07_one_lane_placement.rst      The one-lane placement with setup repair.
08_clean_checkout.rst          The CI run on a clean checkout of b88ac06.
09_first_clock_tree.rst        Chains after the tree, by clock leaf; macro buffers.
10_first_route.rst             Detailed route too slow on M2; netlist checks.
11_rtl_pairing.rst             Registers that the rtl check could not pair.
12_clock_tree_experiment.rst   Macro feed buffers beside the tree; skew causes.
13_first_routed.rst            First routed layout and whole sign-off run.
15_closure_trials.rst          Grid, tree, shift and ECO fixes tried before routing.
16_landed_global_route.rst     The landed flow to global route, to be routed next.
14_review_tests.rst            Review findings shown failing on broken copies.
17_ground_stripes.rst          A second VSS stripe on M8 in each mesh gap.
18_peak_read_trials.rst        Address copies for the peak read, runs 18 and 19.
20_one_hot_read.rst            One-hot read selects, routed to six violations.
21_clock_trim.rst              Trim buffers for the early register groups.
22_trim_detour.rst             Detoured gated trunks; the first closed route.
23_no_ndr_tree.rst             Tree without the default rule; route repair in three sessions.
24_signed_off.rst              Base and revision built from empty folders; SIGNOFF PASS for both.
25_lane_half_pitch.rst         Half-pitch lane straps for the entry stage's IR drop.
26_clean_checkout_signoff.rst  make signoff on a clean checkout; the release bars.
27_release_1_1.rst             Release 1.1: entry-stage half-pitch straps, both levels signed off.
28_power_trials.rst            Power breakdown and the means chosen; hold margins; trials before the build.
29_power_build.rst             Release 1.2 candidate built and signed off beside the recipe.
30_route_trim.rst              Clock trim on the extracted route; runs 30 and 31, release builds not finished.
32_release_build.rst           Release build of 1.2 signed off; east edge strap for the revision's IR.
33_release_1_2.rst             Release 1.2: logic power recovery, both levels signed off.
34_scan_start_build.rst        Scan-start fix built to a routed base; logic 25.0 mW, over the goal.
35_bypass_build.rst            Delay-buffer bypass: logic 23.79 mW; DRC fails on the west lane straps.
36_release_1_3.rst             Release 1.3: the scan-start fix, lane straps without bends, both levels signed off.
own_checks.rst                 The project's own checks on bad inputs.
mutants.rst                    The mutants and their five survivors.
lanes.rst                      One FFT lane.
============================== =============================================
