Run 30: the first release build of 1.2, stopped at the revision
================================================================

Run 30 was to be the release build of 1.2: ``make signoff RECORD=--record``
on a clean clone of main, its ``build`` a
link to an empty folder under /var/cache, with the Makefile's thread counts
(4 a stage, 8 for placement and the routes, 12 for detailed routing, 7 for
each sign-off run). Its base reached GDS with three clock nets that had no
wires, the revision's repair stopped on them, and the run was stopped. It is
not a release. Commit 8ac6abd mends the cause, and run 31 builds it (below).

Changes against run 29
----------------------

Run 29 (runs/29) met the logic power goal and left four misses: register
skew of 65.3 ps at SS against the own target of 60 ps on both levels, three
scan enable pins of the peak window store at 320.3 ps at FF on both levels,
``place5426/A`` at 333.2 ps at SS on the revision, and the floorplan check's
``lane_clear``. The commits since then, each tried on run 29's databases
before this run:

- a4e78f0 frees ``scan_en`` and ``test_mode`` for the route repair's slew
  repair.
- 2e5f8d9 lets the floorplan check's lane walk pass through the hold cells.
  Its change to the flow's adopt_lane_cells is undone in 6443bd0 (below).
- 6443bd0 trims the clock once more on the extracted route, lists the
  revision's slew misses for an SLVT swap of their drivers, keeps hold cells
  out of the lane groups, and runs the base's sign-off beside the revision's
  build in ``make signoff``.
- cda53e0 and 7955b94 make the route repair's timing of the trimmed groups
  match the routed result.

Trials on run 29's route
------------------------

Each trial ran route_extract.tcl, route_repair.tcl and
route_repair_detail.tcl on a copy of run 29's ``route.odb`` in a scratch
folder, with main's flow files of the time.

====================================== ========== ========== ========== ====================================
Trial (commit or its state)            hold cells hold after slew after clk registers at SS after route, ps
                                       added      route, ps  route
====================================== ========== ========== ========== ====================================
trim edited after the SPEF was read    --         --         --         stopped: EST-0104 in repair_design
adopt_lane_cells with hold cells       --         --         --         stopped: DPL-0033, 259 cells outside
                                                                        their region
trim before the estimate               167        -2.5       0          291.4 to 345.3
SPEF copy (cda53e0)                    133        -0.1       0          291.1 to 345.3
trimmed registers at 13 ps (7955b94)   193        +3.2       0          291.1 to 345.3
global route started first (8ac6abd)   193        +3.2       0          291.1 to 345.3, every net wired
====================================== ========== ========== ========== ====================================

In every trial route_extract.tcl chose the same ten groups, all those whose
earliest register came more than 54 ps before the latest register (345.3 ps),
and none was too near the latest::

    Route clock trim: before u_sequencer/prepare_gate/gate, 124 registers 280.0 to 293.1 ps
    Route clock trim: before u_register_bank/pending_gate/gate, 138 registers 283.5 to 292.8 ps
    Route clock trim: before u_register_bank/window_gate/gate, 72 registers 284.0 to 288.2 ps
    Route clock trim: before u_register_bank/active_gate/gate, 138 registers 284.9 to 293.5 ps
    Route clock trim: before u_register_bank/status_gate/gate, 17 registers 287.1 to 288.8 ps
    Route clock trim: before u_sequencer/frame_gate/gate, 265 registers 288.5 to 300.3 ps
    Route clock trim: before u_transpose/write_data_gate/gate, 128 registers 290.2 to 294.0 ps
    Route clock trim: before clkbuf_leaf_26_clk_regs, 20 registers 290.5 to 294.9 ps
    Route clock trim: before clkbuf_leaf_63_clk_regs, 16 registers 290.5 to 294.4 ps
    Route clock trim: before clkbuf_leaf_66_clk_regs, 14 registers 291.0 to 291.6 ps

The first trial put the buffers in after the extracted parasitics had been
read, and the resizer then refused to start (EST-0104, inconsistent
parasitics state), since the netlist had changed under them. The groups are
therefore chosen in route_extract.tcl, which has the extraction in its own
session, and route_repair.tcl puts the buffers in before it estimates and
reads the SPEF, as it does for the clock leaf split.

The second trial stopped in the repair's legalisation with 259 cells outside
their region. They were hold cells of the entry stage's inputs, placed just
above the full lane_entry region (y from 17.82 um), which 2e5f8d9's
adopt_lane_cells had now taken into that region's group. Run 29's stages had
left them out of the groups, and its final database passed the floorplan
check with the check's own walk through them, so 6443bd0 takes hold cells out
of adopt_lane_cells again and keeps them in the check.

In the third trial two hold paths into a trimmed leaf ended at -2.5 and
-0.1 ps once the route repair's nets were routed. The worst, from
``u_fft/stage1/g_lane[0].delay/taps[209]`` to ``taps[241]``, had its capture
clock through ``clkbuf_route_trim_1`` 22.5 ps at FF after the routed
extraction, against 16.9 ps in the repair's own timing. The SPEF's network of
the source net still had its node at the leaf buffer's input, which the trim
had moved to the new net, and none for the new buffer's input, so the repair
saw no wire ahead of the buffer. cda53e0 reads a copy of
the SPEF in which the buffer's input takes the node of the pin that it took
over (it stands at that pin's cell). That left one path, tap 98, at -0.1 ps:
about 3 ps of the trimmed clock is still not seen before its nets are routed.
7955b94 gives the 932 registers behind the trimmed groups 13 ps of hold
uncertainty in the route repair's own session (the SDC's 8 ps plus 5 ps),
which added 60 hold cells more than the trial before and left hold at
+3.2 ps.

In the last trial the register skew at SS came to 54.2 ps (291.1 to 345.3 ps)
by the flow's report, and 43.3 ps at FF (175.1 to 218.4 ps) by a scratch
session on its extraction that is not committed. ``make power-estimate``'s
script on its route-repaired database, with that database's extraction and
run 29's sign-off activity, gave 23.857 mW of logic, against 23.828 mW for
run 29's own route-repaired database (run 29's sign-off measured 23.826 mW).

After run 30 (below), the last trial repeated the one before with 8ac6abd's
incremental global route started ahead of the edits. Its figures were the
same; every signal and clock net of two terminals or more had a wire and
guides (check_wires passed in its detailed-route session), and the three
trim nets that run 30 left unrouted were routed. On that trial's base, the
flow's final stage and the revision's stages (edit, repair, detailed route,
eco/electrical.tcl and final) ran in the same scratch folder. The repair
printed ``770 of 50756 cells (1.52%), 1049 nets routed again``, the detailed
route ran in its first attempt, the slew step listed one driver::

    ECO electrical: place5426/A at 333.2 ps, u_pass_through/_0940_ INVx2_ASAP7_75t_L to INVx2_ASAP7_75t_SL

and the revision's final report read ``WNS 32.4 ps, TNS 0.0 ps, hold 3.2 ps``
with no slew, capacitance or fanout violator at SS or FF. A scratch timing
session at SS on its extraction read 305.5 ps at ``place5426/A`` after the
swap. The revision's repair read -2.4 ps of hold on its global-route estimate
at ``u_register_bank/window_data_high[7]_reg/SI``, a scan hop into a trimmed
group outside its repair region; the extracted figure of the same path is
the base's, and the final report's worst hold was +3.2 ps.

The revision's slew step (eco/electrical.tcl) first ran on a copy of run 29's
revision ``route.odb``. It listed ``u_pass_through/_0940_`` (INVx2) for
``place5426/A`` at 333.2 ps, and the scan enable buffer ``wire6623``
(BUFx24) for the base's scan enable pins, which run 29's base still had.
Its first version read nothing, since ``report_check_types`` prints its
report and returns none; it now reads the report from a file and stops when
the lines it read differ from the timer's count of violations.

The run
-------

Four starts came before the one that ran. The first two were stopped within
a minute: their build folders (``/var/cache/csm/rel12`` and ``rel12b``) were
left from an earlier session and not empty, and make resumed at the
floorplan. One from an empty folder at 6443bd0 was stopped at the repair
stage for cda53e0, and one at cda53e0 at detailed routing for 7955b94, each
as the trials above found the next miss. The run that went on is a clean
clone of 7955b94 in an empty folder (``/var/cache/csm/r30c``), from 11:16.

Every stage up to the route printed run 29's lines, and the route repair
printed those of the last trial::

    Clock gates: 4 of 135 fed from ahead of the delay buffers, free registers up to 349.3 ps
    Clock trim: pass 4, 1 groups delayed, 0 of them taken back, registers 326.1 to 365.8 ps
    Placed: WNS 25.6 ps, TNS 0.0 ps
    [INFO RSZ-0032] Inserted 972 hold buffers.
    Repair: WNS 31.5 ps, TNS 0.0 ps, hold 2.3 ps
    [INFO RSZ-0032] Inserted 82 hold buffers.
    Global route: WNS 13.8 ps, TNS 0.0 ps, hold 0.7 ps
    Route clock trim: registers 280.0 to 345.3 ps at SS, 10 groups to delay, 0 left
    Route clock trim: 932 registers behind 10 trimmed groups at 13.0 ps of hold uncertainty
    Route repair start: WNS 32.4 ps, TNS 0.0 ps, hold -13.7 ps, slew 5, capacitance 0, fanout 0
    [INFO RSZ-0032] Inserted 193 hold buffers.
    Route repair after: WNS 32.4 ps, TNS 0.0 ps, hold 3.2 ps, slew 0, capacitance 0, fanout 0
    Route repair after: clk registers 291.1 to 345.3 ps at the slow corner
    Final: WNS 32.4 ps, TNS 0.0 ps, hold 3.2 ps

The base reached GDS in 1 h 41 min. The revision's repair then stopped at
its first estimate::

    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

A count of guides and wires on the base's final database found three nets
with neither, all made by the trim: ``clk_route_trim_0``, ``_1`` and ``_4``,
from the buffers in front of ``clkbuf_leaf_66``, ``clkbuf_leaf_26`` and the
register bank's pending gate. Each buffer's output lies 0.2 to 0.6 um from
the input that it drives, inside one global-route cell. The route repair had
started its incremental global route after making them, so that route did
not count them as changed, gave them no guides, and the detailed router,
which routes only nets with guides, left them without wires and said
nothing. With those nets in the database, the revision's first incremental
global route left the router with no routes to estimate from; the router's
code was not read to see why. The same three nets had no wires in the last
trial on run 29's route, which was not checked for it; the flow's timing
there and in run 30 read them as wires of no length, so the trimmed groups'
figures of both are not those of a routed clock.

The base's sign-off run, which ``make signoff`` starts beside the revision's
build, was stopped with the run, so it gave no verdict. Nothing of run 30 is
recorded in runs/signoff.csv.

Commit 8ac6abd starts the route repair's incremental global route before the
clock leaf split and the trim, as its repairs' own cells already were, and
adds ``check_wires`` (flow/checks.tcl), which stops the route repair's
detailed route and the revision's final stage on any signal or clock net
with two terminals or more and no wire. On run 30's ``route_repair.odb`` it
stops with the three nets; on run 29's it passes.

Run 31
------

Run 31 is the release build of 8ac6abd: ``make signoff RECORD=--record`` on
a clean clone in an empty folder (``/var/cache/csm/r31``), from 13:06, with
the same thread counts. Its base reached GDS in 1 h 25 min, with the lines of
the last trial::

    Placed: WNS 25.6 ps, TNS 0.0 ps
    Repair: WNS 31.5 ps, TNS 0.0 ps, hold 2.3 ps
    Global route: WNS 13.8 ps, TNS 0.0 ps, hold 0.7 ps
    Route clock trim: registers 280.0 to 345.3 ps at SS, 10 groups to delay, 0 left
    Route clock trim: 932 registers behind 10 trimmed groups at 13.0 ps of hold uncertainty
    [INFO RSZ-0032] Inserted 193 hold buffers.
    Route repair after: WNS 32.4 ps, TNS 0.0 ps, hold 3.2 ps, slew 0, capacitance 0, fanout 0
    Route repair after: clk registers 291.1 to 345.3 ps at the slow corner
    Final: WNS 32.4 ps, TNS 0.0 ps, hold 3.2 ps

check_wires passed, and the revision built in about 15 minutes, routed in its first
attempt, and swapped one driver::

    ECO: 0 added (), 0 resized, 770 moved, 0 removed: 770 of 50756 cells (1.52%), 1049 nets routed again
    ECO electrical: place5426/A at 333.2 ps, u_pass_through/_0940_ INVx2_ASAP7_75t_L to INVx2_ASAP7_75t_SL
    WNS 32.4 ps, TNS 0.0 ps, hold 3.2 ps

On the base's final database the hold census counts 1,008 hold cells, all
HB4xp67, in 1,005 chains: 336 on data, 653 on scan inputs and 19 on both
(the goal: at most 1,650). It has 50,746 standard cells, 95.9% LVT and 4.1%
SLVT (scripts/vt_shares.tcl). ``make power-estimate``'s script on the final
database with its extraction and run 29's sign-off activity gives 23.857 mW
of logic; the sign-off's own power figure of this build was not reached.

Of ``make signoff``'s own checks, those that had run when the session
closed all passed: utilization, the SLVT share (2,066 of 50,746, 4.1%), the
floorplan check of the final database (``lane_clear``: 0 other cells in the
lane) and of the revision, register skew at SS and FF on both levels (54.2 ps,
291.1 to 345.3 ps, and 43.3 ps, 175.1 to 218.4 ps; the own target is 60 ps),
the base's port margins (243.5 and 348.3 ps at 355 ps; 138.5 and 258.3 ps at
the revision's 460 and 445 ps), ``scan-shift`` (16 chains, 11,205 flops),
``reset-xcheck``, ``prove-mutant29`` and the revision's change count (771 of
50,756, 1.52%: 770 moved and the one swapped driver), and the revision's
port margins (140.0 and 232.6 ps at 460 and 445 ps). The revision's held-wire
check was running.

The session closed at that point, and the stop ended the run: the base's
sign-off run (started beside the revision's build) and the revision's had
not finished, so run 31 gives no verdict and wrote nothing into
runs/signoff.csv. It is therefore not the release either. The next release
build starts again from an empty folder.

Not run
-------

No release build of 1.2 has been signed off: run 30 stopped at the
revision, and run 31 was stopped with this session. ``signoff run
--release``, the second DRC draw (``--only drc --seed 2``) on 1.2's GDS,
``make views`` and ``make views-eco`` did not run, and runs/signoff.csv is
still release 1.1's. The table of release 1.1 against 1.2
waits for that build: scripts/release_table.py prints it from a build
folder after ``make release-inputs``, and runs/release_1_1_table.txt holds
release 1.1's column from run 27's folder. The trials' register skew at FF
comes from a scratch session that is not committed; the own check ``make
clock-skew`` measures it at both corners in a release build.
