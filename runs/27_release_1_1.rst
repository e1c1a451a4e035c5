Run 27: release 1.1, half-pitch lane straps at the entry stage
==============================================================

Release 1.0 signed off with a static drop of 2.42% on VDD and 2.58% on VSS,
under the 3% limit but over the 2.5% at which review finding R15 asks for more
grid. Run 25 had found the cause (the entry stage's flops draw along their M2
rails to M5 straps 5.4 um apart) and built a second wide strap of each net
halfway between them, but its commits were on a branch that did not land.
Run 27 makes that grid again on main and builds and signs off both levels from
an empty folder.

Changes against release 1.0
---------------------------

- 948c87f: flow/pdn.tcl adds the half-pitch straps in the regions that
  ``lane_half_pitch_regions`` (flow/settings.tcl) names, which is
  ``lane_entry`` alone. The exit region keeps release 1.0's grid, so the
  revision keeps its 264 pin slots. The stage prints ``Lane straps at half
  pitch: 6``. On release 1.0's floorplan database its supply shapes and vias
  (86,191) equal those of run 25's entry-only build, compared one by one in a
  scratch session.
- 5bf7c71: ``make eco-clock-skew`` (the revision's register skew at SS and FF
  with eco/func.sdc) joins ``make signoff``'s own checks; eco_change_count
  compares every entry of each net's wire; ``make ir-estimate`` judges a
  grid on a placed database before routing (below).
- 99f7285 and later: scripts/hold_buffer_census.tcl counts the hold buffers by
  the pins that their chains end on and by the stage that inserted them.

Nothing else that ``make signoff`` reads changed.

The run
-------

A clean clone of 5bf7c71, its ``build`` a link to an empty folder, ran ``make signoff RECORD=--record`` with the
Makefile's thread counts (4 a stage, 8 for placement and the routes, 12 for
detailed routing). ``signoff run --release`` of each level ran beside it, each
in its own ``--out`` folder, as soon as that level's GDS existed.

The base reached GDS in 1 h 36 min. Placement, the tree and the first repair
printed release 1.0's lines (``Placed: WNS 31.1 ps``, ``Repair: WNS 28.5 ps,
TNS 0.0 ps, hold 6.4 ps``), since the straps lie in the lane and are not seen
before routing. From global route on the figures are the new grid's::

    Lane straps at half pitch: 6
    [INFO RSZ-0032] Inserted 249 hold buffers.
    Global route: WNS 8.5 ps, TNS 0.0 ps, hold 3.0 ps
    Clock split: 1 leaves, 2 buffers added
    Route repair start: WNS 30.8 ps, TNS 0.0 ps, hold -9.3 ps, slew 7, capacitance 0, fanout 0
    [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
    [INFO RSZ-0032] Inserted 100 hold buffers.
    Route repair: 217 nets to route again, 12 of them on ports
    Final: WNS 30.8 ps, TNS 0.0 ps, hold 10.1 ps

Detailed routing went 16,972, 2,065, 1,347, 51, 8, 8 and 0 violations in 24
minutes (peak 13.0 GB), and the repair's route 375, 28, 19 and 0 in 13
minutes. These are the counts of run 25's entry-only build, and the routed
DEF and netlist of the base are byte for byte that build's. The revision took
13 minutes more::

    ECO: 258 exit pins from x 274.572 to 290.832 um, 264 slots from x 274.480 um
    ECO: 0 added (), 0 resized, 772 moved, 0 removed: 772 of 54462 cells (1.42%), 1054 nets routed again

Its detailed route ran once, without DRT-1231.

While run 27 was placing, ``signoff run signoff/csm.toml -j 4`` judged the
base databases that run 25's entry-only build had left in its folder, whose
sign-off run 25 had not finished. It gave ``SIGNOFF PASS csm: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults`` (lock, because
that clone had no locked files to compare with). Run 27's base turned out to be the
same layout, so this run only served to see early that the grid signs off.

Estimate before routing
-----------------------

scripts/ir_estimate.tcl (``make ir-estimate``) is the estimate of run 25, now
from committed files. It gives each instance of a database the power of an
earlier sign-off run's table (``power/instances.tsv``, plus ``macro_mw`` of
signoff/csm.limits.toml), takes the layer and via resistances from that run's
ir script, feeds each rail at the points of signoff/csm.toml, and compares the
worst drop with R15's 2.5%. The table comes from any whole sign-off run of the
level, such as the one that ``make signoff`` writes into build/signoff/csm,
and the script stops where it is missing.

====================================================== ======= =======
Database and table                                     VDD     VSS
====================================================== ======= =======
release 1.0 final.odb, its own table (sign-off: same)  2.42%   2.58%
run 25's entry-only place.odb, release 1.0's table     1.51%   1.55%
run 25's entry-only final.odb, release 1.0's table     1.75%   2.02%
run 25's entry-only final.odb, its own table           1.77%   2.04%
sign-off of run 27 (the same database)                 1.78%   2.04%
====================================================== ======= =======

On the placed database the clock tree and the repair buffers are not yet
there, so only 77.8 of the 85.3 mW is placed and the estimate is low. On a
routed database with an earlier table it was within 0.03 points of the
sign-off figure. The 1.77% against 1.78% on VDD is one drop, 12.42 mV, printed
with other rounding.

Sign-off
--------

The recipe's base run, ``signoff run signoff/csm.toml -j 4 --record``, gave::

    SIGNOFF PASS csm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the revision's, ``signoff run signoff/csm_eco.toml -j 4 -D build=build
--record``::

    SIGNOFF PASS csm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The recipe ended with::

    ECO build exit 0, own checks exit 0, signoff exit 0, ECO signoff exit 0

From the empty folder to that line took 4 h 15 min, with the two ``--release``
runs and the views beside it.

Excerpts of the base's report (``build/signoff/csm/report.json``)::

    slack       setup/func/SS   0.030781 ns, u_peak/read_select[19]_reg/QN to u_peak/read_value[21]_reg/D
    slack       hold/func/FF    0.00857 ns, frame_data[18] to u_frame_input/port_data[18]_reg/D
    slack       hold/func/SS    0.010825 ns, scan_in[7] to u_transpose/macro_enable[2]_reg/SI
    clocks      slew/func/TT    42.707 ps (at most 60); 0 of 11220 pins over
    clocks      port_skew/func/SS/clk 0.014913 ns (at most 0.044445); 0 of 709 port registers over
    electrical  slew/func/SS    0 pins over; worst place5488/A 0.3015 ns (at most 0.32)
    ir          drop/VDD 1.775 % (at most 3), 12.4 mV at hold9241 (1.863, 2.97)
    ir          drop/VSS 2.0443 % (at most 3), 14.3 mV at hold10087 (1.863, 3.24)

The worst setup path is now the peak unit's window read, 2.7 ps short of
release 1.0's worst path, the front end's log-weight product. The new grid
changed the global route's estimate and so the repair at global route (249
hold buffers against 226), and the placement of those buffers moved the
paths around them. Both worst drops have moved from the entry flops (x = 4.59
um) to hold buffers of the entry stage's inputs at the core's west edge (x =
1.86 um), west of the first lane strap. In the revision the worst VDD point is
an output buffer of the exit pins (12.6 mV, 1.79%, at x = 286.8 um), in the
exit region, which has no half-pitch straps.

``signoff run signoff/csm.toml --release -j 4`` and ``signoff run
signoff/csm_eco.toml --release -j 4 -D build=build`` ran on the same
databases, each into its own ``--out`` folder, beside the recipe::

    SIGNOFF PASS csm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check is left out of the two ``--record`` runs and passed in both
``--release`` runs, which compared against release 1.0's runs/signoff.csv.
The clone's runs/signoff.csv after the recipe differs from release 1.0's in
the rows of setup and hold slack, power, cell area and wire length of both
levels, and the release commit holds it as the run wrote it.

A clean clone of 8e55be5 (the flow of 5bf7c71) also ran ``.ci/run`` with an
empty HOME beside the sign-off runs: it passed in 26 min 34 s.

Release 1.0 against 1.1
-----------------------

Sign-off figures are the command's (func at SS for setup, the worst corner for
hold, clock slew at TT). Register skew and port margins are the own checks of
``make signoff``, and hold buffers are the census. Release 1.0's figures are
run 24's (runs/24), which run 26 repeated byte for byte. Its revision's skew at
SS was measured by hand in run 24, and at FF in run 27 with the script of
``make eco-clock-skew`` on run 26's database.

=============================== ============= ============= ============= =============
Figure                          1.0 base      1.1 base      1.0 revision  1.1 revision
=============================== ============= ============= ============= =============
setup WNS, func SS (ps)         +33.5         +30.8         +33.5         +30.8
hold WNS, FF (ps)               +4.1          +8.6          +4.1          +8.6
register skew SS / FF (ps)      45.6 / 31.4   47.2 / 30.4   45.6 / 31.4   47.2 / 30.4
clock slew, TT (ps)             46.1          42.7          46.1          42.7
port skew, func SS, clk (ps)    14.6          14.9          14.6          14.8
margins at 355 ps (ps)          308.8 / 349.7 305.7 / 350.0 --            --
margins at 460 / 445 ps (ps)    203.8 / 259.7 200.7 / 260.0 202.8 / 231.5 200.3 / 232.4
IR drop VDD / VSS               2.42 / 2.58%  1.78 / 2.04%  2.42 / 2.58%  1.79 / 2.04%
power, func TT (mW)             85.26         85.26         85.30         85.30
cells (the SLVT check's count)  54,423        54,452        54,423        54,452
hold buffers                    3,306         3,333         3,306         3,333
cells moved, added or resized   --            --            772, 0, 0     772, 0, 0
nets routed again, own / tool   --            --            1,046 / 1,059 1,060 / 1,060
=============================== ============= ============= ============= =============

Margins are the frame inputs and the pass-through outputs. The revision's
own count of release 1.0 is the old script's. With the new script it is
1,060 on release 1.0's databases as well.

Hold buffers
------------

The flow repairs hold at SS and FF together with ``hold_margin`` of 10 ps,
on top of the 8 ps of hold uncertainty in the SDC, so it aims at 18 ps of
hold slack in the estimate of each stage. The repair stage runs up to three
rounds after the tree, with ``scan_en`` freed so that the shift paths between
neighbouring flops are repaired as well, then global route and the route
repair each run one. The log lines of run 27's base::

    repair.log        [INFO RSZ-0046] Found 1589 endpoints with hold violations.
                      [INFO RSZ-0032] Inserted 1935 hold buffers.
                      [INFO RSZ-0046] Found 673 endpoints with hold violations.
                      [INFO RSZ-0032] Inserted 1207 hold buffers.
    global_route.log  [INFO RSZ-0046] Found 221 endpoints with hold violations.
                      [INFO RSZ-0032] Inserted 249 hold buffers.
    route_repair.log  [INFO RSZ-0046] Found 97 endpoints with hold violations.
                      [INFO RSZ-0032] Inserted 100 hold buffers.

Release 1.0 printed the same two repair rounds, then 226 at global route and
90 in the route repair. Later repairs take some of them out again, so the
final databases hold fewer than were inserted. scripts/hold_buffer_census.tcl
follows each chain of hold buffers from its head to the pins that it ends on,
through any plain buffer between, and gives each buffer the stage whose
database first holds its name. Every hold buffer is a BUFx2_ASAP7_75t_L.

================================== =============== ===============
Final base database                release 1.0     release 1.1
================================== =============== ===============
hold buffers (share of the cells)  3,306 (6.1%)    3,333 (6.1%)
chains                             1,899           1,901
on chains ending on scan inputs    1,855 (1,219)   1,880 (1,221)
on chains ending on D pins         1,440 (674)     1,442 (674)
on chains ending on both kinds     11 (6)          11 (6)
from the repair stage              3,006 of 3,142  3,006 of 3,142
from global route                  221 of 226      243 of 249
from the route repair              79 of 90        84 of 100
================================== =============== ===============

Chains are in parentheses. A first count that stopped at plain buffers put
342 chains of run 27's base on other logic, every one of them on a buffer's
input. Behind those buffers lie D pins and further hold chains, so the census
now follows chains through them. Six chains end on an inverter and on scan
inputs. The revision's database holds
the same 3,333 buffers as its base, since the revision added none.

So more than half of the hold buffers serve scan shift, where a flop's QN
feeds its neighbour's SI through a short wire, and they cost power in normal
operation too. The hold repair was left as it is in this release. These
figures are the starting point of later power work.

The revision's change count
---------------------------

eco_change_count compared a summary of each net's wire and counted 1,046
nets routed again on release 1.0's revision, where the command's frozen
check counts 1,059. It now compares every opcode and datum of the wire. On
release 1.0's databases it counts 1,060, and a scratch comparison of the two
databases' DEF nets as text, not kept, gives the same 1,060. The net that
makes the difference of one to the command was not found. On run 27 the
script counts 1,060 as well, and so does the command. That is the number of
nets that the revision's route window printed (``ECO: 1060 nets to route in a
window``): the 1,054 nets of the moved cells and pins, and 6 held nets over
the moved cells. The 4% bar
counts instances and did not change (772 moved, 1.42%). The changed script
failed once on a bad input (runs/own_checks.rst).

Release
-------

Release 1.1 is declared at 4fa7739, the commit that holds runs/signoff.csv as
run 27 wrote it (the two files are equal byte for byte). Between 5bf7c71 and
4fa7739 no file under flow/, constraints/, eco/, signoff/, rtl/, tb/, model/,
tests/ or .ci/, no Makefile and no design.json changed, and under scripts/
only the census script was added.

Not checked
-----------

The DRC deck ran on the 90 windows that the command draws, on each GDS, and
no second draw was made on release 1.1's GDS. ``make signoff`` ran on a clone
of 5bf7c71, and not again on a clone of the release commit, whose other
changes are records, documents and the census script. ``make ir-estimate``
was run on the databases of the table by its script's command line, and once
through make in run 27's folder after the sign-off (build/csm/place.odb with
run 27's own table: 1.51% and 1.55%, 77.81 of 85.26 mW placed), where it
rebuilt no stage. The picture runs/csm_routed.png is run 27's
base GDS, drawn by scripts/routed_picture.py.
