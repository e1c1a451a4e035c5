Run 33: release 1.2, logic power recovery, both levels signed off
=================================================================

Run 33 is the release build of 1.2: ``make signoff RECORD=--record`` on a
clean clone of 5ec0184, its ``build`` a
link to an empty folder under /var/cache, with the Makefile's thread counts
(4 a stage, 8 for placement and the routes, 12 for detailed routing, 7 for
each sign-off run). Both levels gave SIGNOFF PASS, with the logic power goal
and review finding R15's 2.5% IR goal among the passing goals, and every own
check of the recipe passed. Commit 811d48f adds runs/signoff.csv as the run
wrote it and nothing else, and ``signoff run --release`` of both levels from a
checkout of 811d48f on the run's databases passed (below). Release 1.2 is
commit 811d48f.

Changes against run 32
----------------------

Run 32 (6699a98) signed off both levels but its revision dropped 2.66% on VDD
in the core's south-east corner, over R15's aim (runs/32). Since then:

- 0f661fb: the east edge strap (flow/edge_straps.tcl, ``edge_straps`` in
  flow/settings.tcl), a copy of VDD's last M5 strap at x = 288.648 um, since
  release 1.2's core left that strap 5.2 um short of the east edge.
- 1996c77: R15's aim as a goal of both sign-off configurations
  (``ir_drop_pct``, at most 2.5).
- e8e52a2: the strap's copy takes pdngen's pad patches of the last strap's
  via stacks with it; without them the trial build of 0f661fb failed the
  deck's M6.AUX.3 on four markers at the new stack (runs/32).
- 5ec0184: a patch is copied only with a stack whose vias are copied. CI of
  cf3e34c (which held e8e52a2) stopped in global placement's grid check::

      [WARNING PSM-0038] Unconnected shape on net VDD at (288.681um, 54.720um) - (288.735um, 55.320um), layer: M6.
      [ERROR PSM-0069] Check connectivity failed on VDD.

  Four of the copied M6 patches belonged to stacks whose vias stay behind
  in a macro's halo, and floated. pdn.tcl had been run on run 32's floorplan
  for e8e52a2, but not the grid check of the next stage. With 5ec0184, pdn.tcl
  on run 32's floorplan copies 175 patches and leaves those 4, and
  ``check_power_grid`` finds every shape of both nets connected. ``.ci/run``
  on a clean clone of 5ec0184 with an empty HOME then ran to its end in 30 min
  beside run 33, its unit benches the last step, with no step failing.

Nothing else that ``make signoff`` reads changed.

The run
-------

The recipe ran from 21:10 to 00:08, 2 h 58 min. The base reached GDS at 22:45
(1 h 35 min), the revision at 23:00, the base's sign-off run ended at 23:28
and the revision's at 00:08. The second DRC draw (below) ran beside it from
22:46. The flow printed::

    Edge strap: VDD at x 288.648 um (last strap at 283.632 um), 1 stripes, 525 vias, 175 patches (4 left with their stacks' vias in a halo), 11 M8 rows stretched
    Placed: WNS 25.6 ps, TNS 0.0 ps
    Repair: WNS 31.5 ps, TNS 0.0 ps, hold 2.3 ps
    Global route: WNS 13.8 ps, TNS 0.0 ps, hold 0.7 ps
    Route clock trim: 932 registers behind 10 trimmed groups at 13.0 ps of hold uncertainty
    Route repair start: WNS 33.5 ps, TNS 0.0 ps, hold -13.7 ps, slew 2, capacitance 0, fanout 0
    [INFO RSZ-0032] Inserted 194 hold buffers.
    Route repair after: WNS 33.5 ps, TNS 0.0 ps, hold 2.3 ps, slew 0, capacitance 0, fanout 0
    Final: WNS 33.5 ps, TNS 0.0 ps, hold 2.3 ps
    ECO: 258 exit pins from x 273.036 to 288.784 um, 261 slots from x 272.982 um
    ECO: 0 added (), 0 resized, 769 moved, 0 removed: 769 of 50758 cells (1.52%), 1048 nets routed again

These are the lines of the trial build of 0f661fb (runs/32), and the routed
netlist is byte for byte that trial's. Detailed routing went 16,494, 1,877,
999, 28, 2, 2 and 0 violations in 26 minutes (peak 12.5 GB), and the route
repair's route 460, 19, 11 and 0 in 13 minutes. The revision's first detailed
route attempt routed clean.

Own checks of the recipe (``own checks exit 0``): utilization 52.00% (plan
52.0), SLVT share 4.1% (2,066 of 50,748 cells) and the floorplan check
(``lane_clear`` 0) on both final databases, register skew 53.8 ps at SS (292.0
to 345.8 ps) and 43.6 ps at FF on both levels, port margins 242.6 / 348.4 ps
at 355 ps on the base and 138.1 / 239.4 ps at the revision's 460 / 445 ps,
scan-shift (16 chains, 11,205 flops), reset-xcheck, prove-mutant29,
eco-change-count (769 cells, 1.52%, 1,055 nets routed again) and
eco-held-wires. The recipe's last lines::

    SIGNOFF PASS csm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    ECO build exit 0, own checks exit 0, signoff exit 0, ECO signoff exit 0

The goals of each level::

    csm      logic_power_mw 23.857 (at most 24), ir_drop_pct 1.5724 (at most 2.5),
             frame_cycles_at_two_lanes 4096 (at most 4096), track_cycles_bound 2468 (at most 2600),
             die_area_um2 40797 (40600 to 41400)
    csm_eco  logic_power_mw 23.884 (at most 24), ir_drop_pct 1.7381 (at most 2.5), the rest as the base

Release runs
------------

On 811d48f, from a checkout of it (the run's clone, whose ``build`` is the
run's folder), each level into a folder of its own, side by side at 00:09::

    signoff run signoff/csm.toml --release -j7 --out build/signoff/csm_release
    signoff run signoff/csm_eco.toml --release -j7 -D build=build --out build/signoff/csm_eco_release

Both ended by 01:03, 54 minutes, with the views' builds beside them::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS csm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS csm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their figures are those of the recipe's runs (logic 23.857 and 23.884 mW, IR
1.5724% and 1.7381%, the goals passing), and each compared its figures with
the runs/signoff.csv of 811d48f. This closes review finding G1 for 1.2: the
recipe ran on 5ec0184, the release commit adds only the record it wrote, and
that commit's own record check passed on the run's databases.

Release 1.1 against release 1.2
-------------------------------

Made by ``scripts/release_table.py 1.1=<run 27's folder> 1.2=<run 33's
folder>``, after ``make release-inputs`` had written the census, VT shares
and power breakdown of run 33; its output is runs/release_1_2_table.txt. The
same figures, set narrower here by hand, with the base (csm) and the revision
(csm_eco) of each release::

    Figure                        1.1 csm          1.1 csm_eco      1.2 csm          1.2 csm_eco
    sign-off verdict              PASS             PASS             PASS             PASS
    logic power, mW               26.681           26.720           23.857           23.884
      clock (sign-off's group)    6.698            6.710            5.931            5.943
      sequential                  12.008           12.076           10.549           10.612
      combinational               7.975            7.934            7.376            7.329
      leakage (breakdown)         0.103            0.103            0.100            0.100
    hold buffers (census)         3333 in 1901     3333 in 1901     1010 in 1007     1010 in 1007
      by cell                     3,333 BUFx2      3,333 BUFx2      1,010 HB4xp67    1,010 HB4xp67
      chains on data              674, 1442 cells  674, 1442 cells  335, 336 cells   335, 336 cells
      chains on scan inputs       1221, 1880 cells 1221, 1880 cells 653, 655 cells   653, 655 cells
      chains on both              6, 11 cells      6, 11 cells      19, 19 cells     19, 19 cells
    dummy clock loads             451              451              0                0
    standard cells                54,452           54,452           50,748           50,748
    LVT / SLVT / RVT share        96.4/3.6/0.0%    96.4/3.6/0.0%    95.9/4.1/0.0%    95.9/4.1/0.0%
    setup WNS, ps (worst corner)  +30.8            +30.8            +33.5            +33.5
    hold WNS, ps (worst corner)   +8.6             +8.6             +2.3             +2.3
    register skew at SS, ps       47.2             47.2             53.8             53.8
                                  (272.6-319.8)    (272.6-319.8)    (292.0-345.8)    (292.0-345.8)
    register skew at FF, ps       30.4             30.4             43.6             43.6
                                  (166.6-197.0)    (166.6-197.0)    (175.2-218.8)    (175.2-218.8)
    clock slew at TT, ps          42.7             42.7             39.7             41.7
    port skew at SS, ps           14.9             14.8             20.3             20.2
    IR drop VDD                   1.775%, 12.4 mV  1.7933%, 12.6 mV 1.5724%, 11 mV   1.6327%, 11.4 mV
                                  hold9241         output450        u_pass_through/  output612
                                  (1.863, 2.97)    (286.821, 1.89)  _0939_           (281.205, 1.89)
                                                                    (145.422, 7.29)
    IR drop VSS                   2.0443%, 14.3 mV 2.0444%, 14.3 mV 1.553%, 10.9 mV  1.7381%, 12.2 mV
                                  hold10087        hold10087        window memory    output473
                                  (1.863, 3.24)    (1.863, 3.24)    (9.98, 75.36)    (286.011, 2.16)
    port margins, ps (frame in /  305.7 / 350.0    200.3 / 232.4    242.6 / 348.4    138.1 / 239.4
    pass-through out)             at 355 / 355     at 460 / 445     at 355 / 355     at 460 / 445
    revision's changes                             772 (1.42%),                      769 (1.52%),
                                                   0 resized,                        0 resized,
                                                   772 moved;                        769 moved;
                                                   1060 nets                         1055 nets

The hold buffers of release 1.2 are 1,010 against the ceiling of 1,650 set for it
(half of 1.1's 3,333). By the breakdown's classes (runs/power_breakdown_27.txt
for 1.1, runs/power_breakdown_33.txt for run 33's base, both written by
scripts/power_breakdown.tcl), the clock tree's buffers and inverters fell from
6.37 to 5.82 mW and the 451 dummy loads (0.27 mW) are gone; the flops fell
from 12.01 to 10.55 mW, with 5,010 of 11,221 behind a clock gate against
3,904; the hold buffers from 0.67 to 0.21 mW; and the other combinational
cells from 7.31 to 7.22 mW. Leakage is 0.4% of the logic power. Run 33's
breakdown differs from run 32's (runs/power_breakdown_32.txt) by at most
0.001 mW a class, and by two hold cells on scan-input chains. The worst setup
path is the tracker's gain product (``u_tracker/operand_gain[10]`` to
``partial[2][15]``), and the worst hold slack at FF is on a delay-line tap of
the FFT's third stage (``u_fft/stage3/g_lane[0].delay/taps[190]`` to
``taps[222]``).

Release 1.1's figures are those of run 27, a clean clone of 5bf7c71, and 1.1
is rebuilt from 4fa7739 (whose other changes are records, documents and the
census script, runs/27).

IR drop and its worst points
----------------------------

Release 1.1's worst points lay on hold buffers of the entry stage's inputs at
the core's west edge (x = 1.863 um), west of the first lane strap. Release
1.2 has none there: the kit's hold cells and the lower hold margin (9393da9,
runs/28) left the entry inputs nearly without hold delay, and no worst point
of either level lies at the west edge. The base's worst VDD point is in the
middle of the lane (``u_pass_through/_0939_`` at x = 145.4 um), and its worst
VSS point at the window memory's pins (9.98, 75.36). The revision's two worst
points lie on output buffers of its south-edge exit pins in the core's
south-east corner, where the edge strap now feeds VDD (from 2.66% in run 32
to 1.63%). Every figure is under R15's 2.5% and the 3% limit, and nothing in
them calls for more grid at either edge.

DRC draws
---------

The command's DRC runs the deck on 90 of the die's 450 windows as it draws
them. On run 33 each level's own draw passed (base: 34,172 markers in 14
rules that stock blocks break too, not judged). A second draw on the base's
GDS, ``signoff run signoff/csm.toml --only drc --seed 2 -j4``, into a folder
of its own from a clone of 5ec0184 whose ``build`` was run 33's folder::

    PASS  drc          3 of 3 items passed, 1355 s
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
            note: 33304 markers lie in 15 rules that stock blocks break too, and are not judged

How far the two draws overlap was not worked out. Before run 33, a probe put
the patches that 5ec0184 copies (175, leaving 4) onto the routed base of the
trial build of 0f661fb (runs/32) in a scratch session, streamed it with
scripts/stream_gds.sh and ran ``--only drc`` with the default draw, which had
found the four M6.AUX.3 markers on that trial: it passed (34,180 markers in 14
such rules). The probe's script was not kept; run 33's own draws are the
result.

Not done in release 1.2
-----------------------

- The scan chains were not reordered within their halves. Release 1.2's 655
  hold cells on scan-input chains draw 0.008 mW (runs/power_breakdown_33.txt),
  and the census is under its ceiling without it.
- Downsizing and RVT on paths with slack: ``repair_timing -recover_power``
  crashed at global route and saved 0.05 mW on its own (runs/28, runs/29), and
  leakage, which RVT would lower, is 0.100 mW of the 23.86 mW. The flow keeps
  ``recover_power_percent`` at 0, and the VT shares stay 95.9% LVT, 4.1% SLVT
  and no RVT.

Views
-----

``make views`` and ``make views-eco`` ran in the run's clone after ``make
release-inputs``, beside the two release runs (16 and 19 minutes on 4
threads); doc/integration.rst gives their pin table and slack. Their IR
reports come from the recipe's sign-off runs of the same databases. The views
are not committed.
