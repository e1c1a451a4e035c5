Run 25: lane straps at half pitch at the lane's end stages
==========================================================

Run 24 signed off with 2.42% of static drop on VDD and 2.58% on VSS, against
the 3% limit, so VSS was over the 2.5% at which review finding R15 asks for
more grid. Both worst points sat in the pass-through lane's entry stage, at
the south-west corner (``u_pass_through/entry_stage[93]_reg`` at (4.59, 4.86)
um, 18.0 mV on VSS). Run 17 had found that the rest of that drop is the
current that the crowded entry flops draw along their M2 rails to M5 straps
5.4 um apart and up those straps to the first M8 row, and that halving the
strap pitch over the whole core takes VSS to about 2.0%.

Change
------

The trial's flow/pdn.tcl adds, in the lane's entry and exit regions only, a
second wide strap of each net halfway between the existing ones. Each is a
copy of its neighbour, 456 nm wide, from the core's edge up to the first M8
row of its net, with copies of the neighbour's V2 to V4 stacks at each rail
and of its 8-row V5 to V7 stack under the M8 row. The stage prints
``Lane straps at half pitch: 10`` (six in the entry region, four in the exit
region, where a copy of the last strap would leave the region). Nothing else
in the grid changes, and nothing above the first M8 row.

Estimate before routing
-----------------------

We judged the change with an own analyze_power_grid script in a scratch
folder. That script was not committed; scripts/ir_estimate.tcl (``make
ir-estimate``, run 27) now does the same from committed files. It reads a database, sets each instance's power from
run 24's sign-off power table (``power/instances.tsv``, plus each macro's
``power.macro_mw``), sets each layer's resistance to the value that the
sign-off run's IR step used, and feeds each rail only at the M9 boxes under
the assumed pads of signoff/csm.toml. The grid was rebuilt by flow/pdn.tcl on
run 24's final database with its supply wiring taken out, so the placement is
run 24's. On run 24's own grid this gives the sign-off figures exactly:

=========================================== ======= =======
Grid, run 24 placement, 85.3 mW             VDD     VSS
=========================================== ======= =======
run 24 (sign-off)                           2.42%   2.58%
run 24's grid rebuilt (estimate)            2.42%   2.58%
half-pitch straps, 120 nm wide              2.08%   2.29%
half-pitch straps, 456 nm wide (landed)     1.76%   2.03%
=========================================== ======= =======

With the narrow straps the worst VSS point was still in the entry stage
(16.0 mV at (4.59, 4.86) um), so we took the wide ones, which are built as
the lane straps that run 24 routed clean around.

First build, straps at both ends
--------------------------------

A clean clone of the trial's first commit ran ``make signoff RECORD=--record`` in an empty
build folder, beside run 26 and its two detailed routes, so the times below
are longer than run 24's. Placement, the tree and repair printed run 24's
lines exactly (the straps are not seen before routing). From global route on
the layouts differ::

    Global route: WNS 8.5 ps, TNS 0.0 ps, hold -3.4 ps
    Route repair start: WNS 33.0 ps, TNS 0.0 ps, hold -8.0 ps, slew 3, capacitance 0, fanout 0
    Clock split: 1 leaves, 2 buffers added
    [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
    [INFO RSZ-0032] Inserted 106 hold buffers.
    Route repair: 221 nets to route again, 13 of them on ports
    Final: WNS 33.0 ps, TNS 0.0 ps, hold 10.0 ps

Detailed routing went 17,014, 2,254, 1,412, 63, 13, 6, 6 and 0 violations in
35 min 39 s (12.7 GB), and the repair's route 178, 13, 14 and 0.

======================================= ============= =============
Base, SS unless noted                   run 24        both ends
======================================= ============= =============
setup WNS (flow's final report)         +33.5 ps      +33.0 ps
hold (flow's final report)              +4.1 ps       +10.0 ps
register clock skew, SS / FF            45.6 / 31.4   48.1 / 38.3
frame input / pass-through margin       308.8 / 349.7 307.6 / 347.1
IR drop VDD / VSS (sign-off ir check)   2.42% / 2.58% 1.78% / 2.06%
======================================= ============= =============

The sign-off ir check on the routed base gave::

    Worstcase IR drop: 1.25e-02 V   Percentage drop  : 1.78 %     (VDD)
    Worstcase IR drop: 1.44e-02 V   Percentage drop  : 2.06 %     (VSS)

within 0.03 points of the estimate. ``signoff run signoff/csm.toml --only drc
--seed 2 -j 3`` on this base's GDS passed (90 other windows of the 450, 30
minutes).

The revision failed its floorplan check. The slot search for the exit pins
keeps every pin clear of the M5 and M7 supply shapes under the lane's top, and
the new straps in the exit region took 5 of its slots::

    ECO: 258 exit pins from x 273.516 to 290.832 um, 259 slots from x 273.480 um
    pin_sides            FAIL  19 pins off their side {pt_out_data[0] (south)} {pt_out_data[10] (south)} {pt_out_data[11] (south)}

The specification puts the revision's pins under the exit stage's region, and
the check allows 2 um west of it (x 274.48 um). So ``make signoff`` failed on
this build, and the straps do not belong in the exit region. The exit stage's
own worst drop in run 24 was 11.4 mV (1.6%) on VSS, well under the aim.

Second build, straps at the entry stage only
--------------------------------------------

The half-pitch straps now go only where ``lane_half_pitch_regions`` (in
flow/settings.tcl) names a region, and that is ``lane_entry``. The estimate
is unchanged (1.76% and 2.03%), since both worst points are in the entry
stage, and the exit region keeps run 24's grid and so its 264 pin slots. A
clean clone of the trial's second commit started ``make signoff RECORD=--record`` at 16:11. It
reached the base's GDS in 1 h 55 min::

    Lane straps at half pitch: 6
    Global route: WNS 8.5 ps, TNS 0.0 ps, hold 3.0 ps
    Route repair start: WNS 30.8 ps, TNS 0.0 ps, hold -9.3 ps, slew 7, capacitance 0, fanout 0
    Clock split: 1 leaves, 2 buffers added
    [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
    [INFO RSZ-0032] Inserted 100 hold buffers.
    Route repair: 217 nets to route again, 12 of them on ports
    Final: WNS 30.8 ps, TNS 0.0 ps, hold 10.1 ps

Detailed routing went 16,972, 2,065, 1,347, 51, 8, 8 and 0 violations in
32 min 19 s (13.1 GB), and the repair's route 375, 28, 19 and 0.
The revision took run 24's pin slots again, and every own check of both
levels passed::

    ECO: 258 exit pins from x 274.572 to 290.832 um, 264 slots from x 274.480 um
    ECO: 0 added (), 0 resized, 772 moved, 0 removed: 772 of 54462 cells (1.42%), 1054 nets routed again
    check_floorplan: PASS   (base, and the revision with the south-edge rule)
    clk      registers   11092    272.6    288.7    319.8     47.2     (SS; FF 30.4)
    frame_inputs                305.7      130.0    pass_through_outputs  350.0  120.0   (355 ps)
    frame_inputs                200.3        0.0    pass_through_outputs  232.4    0.0   (revision, 460 and 445 ps)
    held_wires: PASS

The window's detailed route went 286, 47, 22, 1 and 0 violations. The base's
whole sign-off run had started when the session landed.

Not done
--------

No sign-off run judged the entry-only build in this run: the session had to
land before it could end. The trial's two commits were made on a branch,
lane-straps, which did not land, so they are not in the repository, and the
grid of the base stayed run 24's in release 1.0. The estimate script was not
committed either. The sign-off ir figures of the first build are the
measured ones.

Run 27 made the entry-only grid again on main (948c87f, ``lane_half_pitch_regions``
in flow/settings.tcl). On the floorplan database of this run it gives the
same 86,191 supply shapes and vias as the trial's second build.
