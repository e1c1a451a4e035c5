Run 36: release 1.3, the scan-start fix, both levels signed off
===============================================================

Run 36 is the release build of 1.3: ``make signoff RECORD=--record`` on a
clean clone of 0f5ef5d, its ``build`` a link to an empty folder under
/var/cache (/var/cache/csm/rel14), with the Makefile's thread counts (4 a
stage, 8 for placement and the routes, 12 for detailed routing, 7 for each
sign-off run). Both levels gave SIGNOFF PASS, with the logic power goal and
review finding R15's 2.5% IR goal among the passing goals, and every own
check of the recipe passed. Commit 000ae42 adds runs/signoff.csv as the run
wrote it and nothing else, and ``signoff run --release`` of both levels from a
checkout of 000ae42 on the run's databases passed (below). Release 1.3 is
commit 000ae42. runs/csm_routed.png is scripts/routed_picture.py's picture of
this run's base GDS.

Changes against release 1.2
---------------------------

Release 1.2 is 811d48f (run 33). Since then, for the scan-start fix and the
layout runs that it needed (runs/34, runs/35):

- c58197d: the register bank leaves a SCAN_START written in the clk cycle of
  a row 0 start out of the flag's sample, so the consume that follows does
  not clear it (the RTL change; ``make unit-scan-start``, a9ba405, fails
  without it).
- 7cc396c: the route repair's detailed route retries after DRT-1231 with the
  named nets' wires destroyed.
- 0301e94: a hold round on the routed and extracted database
  (flow/route_hold.tcl) where a hold path fails after the route repair.
- 2d23073: on the legal tree, the latest gated group is fed one delay buffer
  earlier at a time while it is later than every free register (run 34 drew
  25.00 mW of logic without it, run 35 23.79 mW with it).
- 0f5ef5d: lane straps without bends (below).

The grid fix
------------

Run 35 (2d23073) passed every check of the base's sign-off but DRC, which
failed on 12 markers: four of M5.AUX.3 (M5 may not bend) and eight of
M6.AUX.3 (M6 may not bend) at the core's west edge (runs/35). Reading the
shapes at the markers in run 35's final database:

- Each lane strap's wide part (0.456 um, from the core's south edge to the
  top of the first M8 stripe of its net) overlapped pdngen's 0.12 um strap,
  which went on above it, so the merged M5 shape was an L. The markers at
  (2.64, 20.22) and (8.04, 20.22) um are the inner corners of VSS straps at x
  2.64 and 8.04 um, those at (2.95, 23.42) and (8.35, 23.42) um of VDD straps
  at x 2.832 and 8.232 um.
- The half-pitch straps (runs/25) copied their neighbours' via stacks but not
  pdngen's M6 fill (a DRCFILL shape) between the VIA56 and the V6 array. The
  VIA56's M6 pad is 46 x 600 nm and the V6 array's 54 x 578 nm, so without the
  fill their union is a cross; the eight M6 markers are its inner corners at
  the stacks of x 5.4 um (VSS) and 5.592 um (VDD).

0f5ef5d cuts each lane strap at the top of its wide part and starts the rest
of the strap 44 nm higher (``lane_strap_gap``, over M5.S.2's 40 nm); flow/pdn.tcl
stops if a rail via of the strap would fall into the cut or if one strap lies
in two lane regions. The half-pitch straps now get copies of the M6 fill
too. A throwaway klayout script (not committed) that merges the VDD and VSS
shapes of M4 to M7 (wires and via pads) read 18 non-rectangular shapes on run
35's grid (12 lane straps, at both lane regions, and 6 half-pitch stacks),
the same 18 on release 1.2's grid rebuilt from 811d48f, and none on this
run's grid or on either final database of this run. The next stage's grid
check found every VDD and VSS shape connected::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The flow
--------

::

    Edge strap: VDD at x 288.648 um (last strap at 283.632 um), 1 stripes, 525 vias, 175 patches (4 left with their stacks' vias in a halo), 11 M8 rows stretched
    Lane straps at half pitch: 6
    Clock gates: 6 delay buffers bypassed on the legal tree
    Clock trim: pass 4, 0 groups delayed, 0 of them taken back, registers 307.4 to 356.7 ps
    Placed: WNS 27.0 ps, TNS 0.0 ps
    Repair: WNS 26.7 ps, TNS 0.0 ps, hold 2.6 ps
    Global route: WNS 8.6 ps, TNS 0.0 ps, hold 0.9 ps
    Route clock trim: 588 registers behind 14 trimmed groups at 13.0 ps of hold uncertainty
    Route repair start: WNS 30.8 ps, TNS 0.0 ps, hold -9.4 ps, slew 2, capacitance 0, fanout 0
    [INFO RSZ-0032] Inserted 123 hold buffers.
    Route repair after: WNS 29.6 ps, TNS 0.0 ps, hold -4.1 ps, slew 0, capacitance 0, fanout 0
    Route hold start: WNS 29.6 ps, TNS 0.0 ps, hold -4.1 ps
    [INFO RSZ-0032] Inserted 11 hold buffers.
    Route hold after: WNS 29.6 ps, TNS 0.0 ps, hold 3.1 ps
    Final: WNS 29.6 ps, TNS 0.0 ps, hold 3.1 ps
    ECO: 258 exit pins from x 273.036 to 288.784 um, 261 slots from x 272.982 um
    ECO electrical: 1 drivers to swap, 0 pins left, target 310 ps

Up to global route the lines equal run 35's. Detailed routing went 16,103,
1,714, 1,001, 29 and 0 violations in 12 minutes (peak 12.4 GB), the route
repair's route 578, 16, 6 and 0, the hold round's route 52, 7, 5 and 0, and
the revision's route 202, 22, 12 and 0; each routed at its first attempt.

The recipe ran from 13:23 to 15:09, 1 h 46 min. The base reached GDS at 14:22
(59 minutes), the revision at 14:31, the base's sign-off run ended at 14:44
and the revision's at 15:09. A second DRC draw of the base (``signoff run
signoff/csm.toml --only drc --seed 2 -j 4 --out build/signoff/csm_drc2``) ran
beside it from 14:34 and passed::

    SIGNOFF PARTIAL csm (not signed off): 1 passed; not run: lock, design, ...

Own checks of the recipe (``own checks exit 0``): starting utilization 52.01%
(plan 52.0), SLVT share 3.8% (1,934 of 50,920 cells) and the floorplan check
(``lane_clear`` 0, ``exit_pin_clearance`` 0 on the revision) on both final
databases, register skew 56.7 ps at SS (286.6 to 343.2 ps) and 52.9 ps at FF
on both levels, port margins 231.3 / 350.8 ps at 355 ps on the base and
126.4 / 235.0 ps at the revision's 460 / 445 ps, scan-shift (16 chains, 11,205
flops), reset-xcheck, prove-mutant29, eco-change-count (767 cells, 1.51%: 766
moved, and u_pass_through/_0871_ swapped from INVx2 LVT to SLVT by the
revision's electrical step for the 331.5 ps slew at place5568/A; 1,058 nets
routed again, as the command's frozen check counts them too) and
eco-held-wires. The recipe's last lines::

    SIGNOFF PASS csm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    ECO build exit 0, own checks exit 0, signoff exit 0, ECO signoff exit 0
    exit 0 after 6343 s

The goals of each level::

    csm      logic_power_mw 23.793 (at most 24), ir_drop_pct 1.596 (at most 2.5),
             frame_cycles_at_two_lanes 4096 (at most 4096), track_cycles_bound 2468 (at most 2600),
             die_area_um2 40797 (40600 to 41400)
    csm_eco  logic_power_mw 23.829 (at most 24), ir_drop_pct 1.7561 (at most 2.5), the rest as the base

The base's worst setup path at SS is u_frame_input/read_pointer[1]_reg to
issue_pixel[14]_reg (+29.6 ps), and its worst hold path at FF is
u_sequencer/prepare_descriptor[83]_reg to u_tracker/descriptor[83]_reg (+3.1
ps). The drop is worst on VDD in the middle of the lane (u_pass_through/_1004_,
x 145.6 um, 1.60%) and on VSS at an exit output buffer (output547, x 287.5 um,
1.58%); the revision's at exit output buffers (1.70% and 1.76%).

Release runs
------------

On 000ae42, from the run's clone fast-forwarded to it (its ``build`` is the
run's folder), each level into a folder of its own, side by side at 15:11::

    signoff run signoff/csm.toml --release -j5 --out build/signoff/csm_release
    signoff run signoff/csm_eco.toml --release -j5 -D build=build --out build/signoff/csm_eco_release

The revision's ended at 15:40 and the base's at 15:41, with the views' builds
beside them::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS csm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS csm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their figures are those of the recipe's runs (logic 23.793 and 23.829 mW, IR
1.596% and 1.7561%, the goals passing), and each compared its figures with the
runs/signoff.csv of 000ae42. The recipe ran on 0f5ef5d, the release commit
adds only the record it wrote, and that commit's own record check passed on
the run's databases.

CI
--

``.ci/run`` on a clean clone of 000ae42 with an empty HOME ran to its end in
945 s beside the release runs, with no step failing.

The views
---------

``make views`` (7 minutes) and ``make views-eco`` (7 minutes) ran in the run's
folder from the clone, which had been fast-forwarded to 000ae42, beside the
release runs, and then ``make release-inputs``. The views' timing, each corner
in a session of its own with the one SPEF, gives setup / hold WNS in ps:

====== ====== ============= =============
Mode   Corner Base          Revision
====== ====== ============= =============
func   SS     29.6 / 10.2   29.6 / 10.2
func   TT     183.3 / 7.7   183.1 / 7.7
func   FF     264.3 / 3.1   262.3 / 3.1
shift  SS     5167.3 / 18.1 5167.2 / 18.1
shift  TT     5368.2 / 10.0 5367.9 / 10.0
shift  FF     5478.0 / 3.1  5477.9 / 3.1
====== ====== ============= =============

The pin tables give the same counts by edge and layer as release 1.2, and
``clk`` and ``rst_n`` at the same places.

Release 1.3's figures
---------------------

runs/release_1_3_table.txt is the output of ``scripts/release_table.py
1.3=build`` in the run's clone, after ``make release-inputs``. Run 33's folder
is not on this machine, so the table has no 1.2 column;
runs/release_1_2_table.txt has release 1.2's figures from the same script.
Against release 1.2: logic 23.793 / 23.829 mW against 23.857 / 23.884 mW (clock
5.816 against 5.931 mW), 1,160 hold buffers against 1,010, 50,920 standard
cells against 50,748, SLVT 3.8% against 4.1%, setup +29.6 ps against +33.5 ps,
hold +3.1 ps against +2.3 ps, register skew at SS 56.7 ps against 53.8 ps, and
at FF 52.9 ps against 43.6 ps.
