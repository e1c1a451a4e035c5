Run 32: release build of 1.2, signed off, with the revision over R15's IR aim
=============================================================================

Run 32 is the release build of 1.2 that runs 30 and 31 did not finish:
``make signoff RECORD=--record`` on a clean clone of 6699a98, its ``build`` a link to an empty folder under
/var/cache, with the Makefile's thread counts (4 a stage, 8 for placement and
the routes, 12 for detailed routing, 7 for each sign-off run). Both levels
gave SIGNOFF PASS with the logic power goal met and every own check passing.
But the revision's static drop on VDD is 2.66%, over the 2.5% at which
review finding R15 asks for more grid, and release 1.2 is to hold every bar
of 1.1 on both revisions, that one included. So run 32 is not declared a
release: its runs/signoff.csv was not committed (main keeps release 1.1's),
and ``signoff run --release`` was not run on it. The cause is in the grid at
the core's south-east corner, and 0f661fb mends it (below).

The run
-------

The recipe ran from 15:27 to 18:39, 3 h 12 min. The base reached GDS at
17:17 (1 h 50 min; the second DRC draw below ran beside it for its first 26
minutes), the revision at 17:33, the own checks ended before the base's
sign-off run, and the revision's sign-off run ended the recipe. Its last
lines::

    SIGNOFF PASS csm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    ECO build exit 0, own checks exit 0, signoff exit 0, ECO signoff exit 0

The flow printed run 31's lines, and its repaired placement (``repair.odb``)
is byte for byte run 31's. The routed DEF and netlist equal run 31's too. The
GDS differs from run 31's only in the 132 date fields of its library and
structure headers (every other record of the 8,398,072 is equal)::

    Placed: WNS 25.6 ps, TNS 0.0 ps
    Repair: WNS 31.5 ps, TNS 0.0 ps, hold 2.3 ps
    Global route: WNS 13.8 ps, TNS 0.0 ps, hold 0.7 ps
    Route clock trim: registers 280.0 to 345.3 ps at SS, 10 groups to delay, 0 left
    Route repair start: WNS 32.4 ps, TNS 0.0 ps, hold -13.7 ps, slew 5, capacitance 0, fanout 0
    [INFO RSZ-0032] Inserted 193 hold buffers.
    Route repair after: WNS 32.4 ps, TNS 0.0 ps, hold 3.2 ps, slew 0, capacitance 0, fanout 0
    Final: WNS 32.4 ps, TNS 0.0 ps, hold 3.2 ps
    ECO: 0 added (), 0 resized, 770 moved, 0 removed: 770 of 50756 cells (1.52%), 1049 nets routed again

Detailed routing went 16,290, 1,798, 1,114, 22, 4, 4 and 0 violations in 28
minutes (peak 12.6 GB), and the route repair's route took 17 minutes. The
revision's SLVT swap resized ``u_pass_through/_0940_``, which the ECO line
above counts before that swap; ``make eco-change-count`` and the sign-off
command's ``nets_rerouted`` both give 771 changed cells (1.52%) and 1,055
nets routed again.

Own checks of the recipe: utilization 52.00% (plan 52.0), SLVT share and the
floorplan check on both final databases (``lane_clear`` 0), register skew
54.2 ps at SS (291.1 to 345.3 ps) and 43.3 ps at FF on both levels, port
margins 243.5 / 348.3 ps at 355 ps on the base and 140.0 / 232.6 ps at the
revision's 460 / 445 ps, scan-shift, reset-xcheck, prove-mutant29,
eco-change-count and eco-held-wires.

Release 1.1 against run 32
--------------------------

Made by ``scripts/release_table.py 1.1=<run 27's folder> "run 32=<run 32's
folder>"``, after ``make release-inputs`` had written the census, VT shares
and power breakdown of run 32 (run 27's folder had its own). The two columns
of each build are the base (csm) and the revision (csm_eco)::

    Figure                        1.1 csm          1.1 csm_eco      run 32 csm       run 32 csm_eco
    sign-off verdict              PASS             PASS             PASS             PASS
    logic power, mW               26.681           26.720           23.856           23.893
      clock (sign-off's group)    6.698            6.710            5.932            5.944
      sequential                  12.008           12.076           10.548           10.613
      combinational               7.975            7.934            7.376            7.336
      leakage (breakdown)         0.103            0.103            0.100            0.100
    hold buffers (census)         3333 in 1901     3333 in 1901     1008 in 1005     1008 in 1005
      by cell                     3,333 BUFx2      3,333 BUFx2      1,008 HB4xp67    1,008 HB4xp67
      chains on data              674, 1442 cells  674, 1442 cells  335, 336 cells   335, 336 cells
      chains on scan inputs       1221, 1880 cells 1221, 1880 cells 651, 653 cells   651, 653 cells
      chains on both              6, 11 cells      6, 11 cells      19, 19 cells     19, 19 cells
    dummy clock loads             451              451              0                0
    standard cells                54,452           54,452           50,746           50,746
    LVT / SLVT / RVT share        96.4/3.6/0.0%    96.4/3.6/0.0%    95.9/4.1/0.0%    95.9/4.1/0.0%
    setup WNS, ps (worst corner)  +30.8            +30.8            +32.4            +32.4
    hold WNS, ps (worst corner)   +8.6             +8.6             +3.2             +3.2
    register skew at SS, ps       47.2             47.2             54.2             54.2
                                  (272.6-319.8)    (272.6-319.8)    (291.1-345.3)    (291.1-345.3)
    register skew at FF, ps       30.4             30.4             43.3             43.3
                                  (166.6-197.0)    (166.6-197.0)    (175.1-218.4)    (175.1-218.4)
    clock slew at TT, ps          42.7             42.7             39.7             40.0
    port skew at SS, ps           14.9             14.8             20.5             20.5
    IR drop VDD                   1.775%, 12.4 mV  1.7933%, 12.6 mV 2.2391%, 15.7 mV 2.6614%, 18.6 mV
                                  hold9241         output450        output358        output614
                                  (1.863, 2.97)    (286.821, 1.89)  (288.603, 1.89)  (288.711, 1.89)
    IR drop VSS                   2.0443%, 14.3 mV 2.0444%, 14.3 mV 1.553%, 10.9 mV  1.6921%, 11.8 mV
                                  hold10087        hold10087        window memory    output464
                                  (1.863, 3.24)    (1.863, 3.24)    (9.98, 75.36)    (285.903, 2.16)
    port margins, ps (frame in /  305.7 / 350.0    200.3 / 232.4    243.5 / 348.3    140.0 / 232.6
    pass-through out)             at 355 / 355     at 460 / 445     at 355 / 355     at 460 / 445
    revision's changes                             772 (1.42%),                      771 (1.52%),
                                                   0 resized,                        1 resized,
                                                   772 moved;                        770 moved;
                                                   1060 nets                         1055 nets

The script prints the same figures as one wide table; it is set narrower
here by hand. By the breakdown's classes (runs/power_breakdown_27.txt for
1.1, and runs/power_breakdown_32.txt, written by scripts/power_breakdown.tcl
through ``make release-inputs`` for run 32's base), the clock tree's buffers fell
from 6.37 to 5.82 mW and the 451 dummy loads (0.27 mW) are gone; the flops
fell from 12.01 to 10.55 mW, with 5,010 of 11,221 now behind a clock gate
against 3,904; the hold buffers fell from 0.67 to 0.21 mW; and the other
combinational cells from 7.31 to 7.22 mW. Leakage is 0.4% of the logic power. The worst setup
path is now the tracker's gain product (``u_tracker/operand_gain[10]`` to
``partial[2][15]``), and the worst hold slack at FF a scan hop in the peak
unit's window store.

Second DRC draw
---------------

``signoff run signoff/csm.toml --only drc --seed 2 -j 4`` ran into a folder
of its own on run 31's base GDS, at the start of this session, while run 32
was building::

    PASS  drc          3 of 3 items passed, 1538 s
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
            note: 32749 markers lie in 15 rules that stock blocks break too, and are not judged

Run 32's layout is run 31's (above), so this is the second draw on run 32's
base as well. Run 32's own draw passed with 34,141 such markers. How far the
two draws of 90 windows overlap was not worked out.

IR drop and the grid's east edge
--------------------------------

Release 1.1's worst points lay on hold buffers of the entry stage's inputs
at the core's west edge. With the kit's hold cells there are none there
now, and the west edge is no longer the worst place on either rail. All four
worst points of run 32 but one lie in the core's south-east corner, on the
output buffers of the pass-through exit: 2.24% on VDD in the base, and 2.66%
on VDD and 1.69% on VSS in the revision, whose 258 exit buffers stand along
the south edge there. The base's VSS worst is at the window memory's pins
(1.55%).

The cause is the core's width. The M5 straps start 1.08 um from the core's
west edge and repeat every 5.4 um. On the 289.332 um core of release 1.1 the
last VDD strap stood at x = 289.032 um, 1.9 um from the east edge. Release
1.2's core (925d250) is 287.334 um wide, so that place is outside it: the
last VDD strap stands at x = 283.632 um, 5.2 um from the edge, while VSS
still has one at x = 288.840 um. The corner's cells draw VDD along their M2
rails over those 5 um, and the M8 stripes of VDD end at the last strap.
Run 29 had shown the base's 2.24% at the same place, under R15's aim, and its
revision's figure was not compared with the aim.

0f661fb adds ``flow/edge_straps.tcl`` (``edge_straps`` in the settings): a
net whose last strap ends more than half a pitch short of the east edge gets
a copy of that strap as far east as it fits, at the strap spacing from the
other net's last strap, with copies of its vias outside the macros, and its
M8 stripes stretched to it. pdn.tcl runs it before the lane straps, which
then widen it in the exit region. On release 1.1's core it adds nothing.

It was judged with ``scripts/ir_estimate.tcl`` (the script of ``make
ir-estimate``) on run 32's routed databases, each with the strap added in a
scratch session by the same procedure, and with run 32's own power tables.
There the strap has no lane widening, since that comes after it in pdn.tcl.

=============================================== ========== ==========
Database                                        VDD        VSS
=============================================== ========== ==========
revision, as run 32 signed it off (command)     2.66%      1.69%
revision, as run 32 built it (estimate)         2.65%      1.66%
revision with the edge strap (estimate)         2.01%      1.66%
base, as run 32 signed it off (command)         2.24%      1.55%
base with the edge strap (estimate)             1.79%      1.55%
=============================================== ========== ==========

With the strap, the revision's worst VDD point moves to ``output421`` at
(286.8, 1.9) um, and the base's to ``output558`` at (288.1, 1.9) um.

The R15 aim stood in the README and in release 1.2's target, but no check held it. From
release 1.2 on, signoff/csm.toml and signoff/csm_eco.toml carry it as a goal of
the project's own (``ir_drop_pct`` at most 2.5), so that the sign-off
command judges it in every whole run. ``signoff run signoff/csm_eco.toml
--only ir,goals`` with that file, on run 32's revision, gave::

    PASS  ir           2 of 2 items passed, 722 s
    FAIL  goals        0 of 5 items passed, 0 s
            fail ir_drop_pct: 2.6614 (at most 2.5)

(the other four goals had no figures in a run of ``ir`` alone).

Trial build with the edge strap
-------------------------------

A clean clone of 0f661fb, its ``build`` a link to an empty folder, ran
``make gds``, ``make eco`` and ``make -k own-checks``, and ``signoff run
--only grid,ir,drc,lvs,routing`` on the base and ``--only
grid,ir,drc,lvs,routing,frozen`` on the revision, each into a folder of its
own on 4 threads (the base's IR also once more on its own, as soon as its GDS
was there). It started at 18:40 and the base reached GDS at 20:16::

    Edge strap: VDD at x 288.648 um (last strap at 283.632 um), 1 stripes, 525 vias, 11 M8 rows stretched
    Global route: WNS 13.8 ps, TNS 0.0 ps, hold 0.7 ps
    Route repair start: WNS 33.5 ps, TNS 0.0 ps, hold -13.7 ps, slew 2, capacitance 0, fanout 0
    Final: WNS 33.5 ps, TNS 0.0 ps, hold 2.3 ps
    ECO: 258 exit pins from x 273.036 to 288.784 um, 261 slots from x 272.982 um
    ECO: 0 added (), 0 resized, 769 moved, 0 removed: 769 of 50758 cells (1.52%), 1048 nets routed again

Detailed routing went 16,493, 1,878, 1,003, 28, 2, 2 and 0 violations in 23
minutes. The exit pins keep run 32's span, with 261 free slots against 266.
Every own check passed (``own checks exit 0``): register skew 53.8 ps at SS
(292.0 to 345.8 ps) on both levels, port margins 242.6 / 348.4 ps at 355 ps
on the base and 138.1 / 239.4 ps at the revision's budgets, the floorplan
checks, eco-change-count (769 cells, 1.52%) and the rest. The sign-off
checks, which had all ended by 21:02:

=================== ============================== ==============================
Check               base                           revision
=================== ============================== ==============================
drc                 FAIL (below)                   FAIL, the same four markers
grid                PASS                           PASS
lvs                 PASS                           PASS
routing             PASS                           PASS
frozen              --                             PASS
ir, VDD             1.57%, 11.0 mV at              1.63%, 11.4 mV at output612
                    u_pass_through/_0939_          (281.2, 1.9)
                    (145.4, 7.3)
ir, VSS             1.55%, 10.9 mV at the window   1.74%, 12.2 mV at output473
                    memory (9.98, 75.36)           (286.0, 2.2)
=================== ============================== ==============================

Both rails of both levels are now under R15's 2.5%, and the south-east
corner's VDD drop fell from 2.66% to 1.63% on the revision, more than the
estimate's 2.01%, since the pdn stage widens the new strap in the exit region
as it does the others. The logic power in the base's IR run's power table is
23.857 mW, against 23.856 mW in run 32.

The base's DRC then failed::

    FAIL  drc          3 of 4 items passed, 1803 s
            fail rule/M6.AUX.3: 4 of 'M6 may not bend' at (288.68, 119.53) in csm, (288.73, 119.53) in csm, (288.68, 120.11) in csm and 1 more; stock blocks have none

The four markers are the corners of the new strap's M5 to M8 stack under the
VDD row at y = 119.0 to 120.6 um. pdngen squares off each stack's pads with
patches of their own (an M6 box of the V6 pad's width over the V5 pad, and M3
boxes at the rails), which 0f661fb did not copy, so the deck read the two
pads as one bent M6 shape. The commit after this record copies those patches
too. On run 32's pdn database, in that row, the new stack then equals the
last strap's stack shape for shape, moved 5.016 um east (179 patches along
the strap); the deck has not yet run on it. The revision's DRC failed on the
same four markers. Nothing else of the sign-off was run on this trial; it is
not a release build.

Since a whole sign-off run of main's flow would now find nothing failing
under the pending row for the revision's IR goal, and the command fails a run
on such a row, the row was taken out again after this trial; the miss stays
in this record and in the README's Open list until a release build with the
strap is signed off.

Not run
-------

- ``signoff run --release`` of either level, since run 32 is not a release.
- ``make views-eco``. ``make views`` of the base was built in run 32's folder
  (12 minutes) and is not used here.
