Run 29: the release 1.2 candidate, built and signed off beside the recipe
=========================================================================

Run 29 built the flow of release 1.2 (runs/28) to GDS and ran the whole
sign-off of both levels, to see the logic power and every other bar before
the release build itself. It is not that build. It resumed the build folder
of commit 3db6e45, which had stopped at global route in the power recovery
call (runs/28), with that call taken out of flow/global_route.tcl by hand,
which is what commit 291020c does with ``recover_power_percent`` 0. It ran
the parts of ``make signoff`` itself, the two sign-off runs side by side and
without ``--record``. Every stage before global route is the build of
3db6e45 from an empty folder.

The flow
--------

::

    Cells 7854.0 um2, macros 12640.3 um2, core 287.334 x 137.160 um, starting utilization 52.00%
    Placed: WNS 25.6 ps, TNS 0.0 ps
    Clock gates: 4 of 135 fed from ahead of the delay buffers, free registers up to 349.3 ps
    Clock trim: pass 4, 1 groups delayed, 0 of them taken back, registers 326.1 to 365.8 ps
    [INFO RSZ-0032] Inserted 972 hold buffers.
    Repair: WNS 31.5 ps, TNS 0.0 ps, hold 2.3 ps
    [INFO RSZ-0032] Inserted 82 hold buffers.
    Global route: WNS 13.8 ps, TNS 0.0 ps, hold 0.7 ps
    Route repair start: WNS 32.4 ps, TNS 0.0 ps, hold -13.0 ps, slew 5, capacitance 0, fanout 0
    [INFO RSZ-0032] Inserted 63 hold buffers.
    Route repair after: WNS 32.4 ps, TNS 0.0 ps, hold 3.2 ps, slew 3, capacitance 0, fanout 0
    Final: WNS 32.4 ps, TNS 0.0 ps, hold 3.2 ps

Global route had no overflow: the padded entry stage routed. Detailed
routing went 16,290, 1,798, 1,114, 22, 4, 4 and 0 violations in 34 minutes,
and the route repair's route took 25. The route repair's start shows what the
4 ps margin before routing leaves: endpoints down to -13.0 ps, as run 27's
slack movement predicted for about one in a hundred, which 63 hold cells on
the routed database mended. The revision built in 17 minutes and routed in
its first attempt.

The three slew misses left after the route repair are scan enable pins of
the peak unit's window store, 0.3 ps over the limit. The repair runs with
scan_en under case analysis, and the resizer leaves such a net alone. Commit
a4e78f0 frees the mode ports for that repair, as placement already does.

Sign-off
--------

``signoff run signoff/csm.toml -j 8`` on the base ended::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 3 pins over; worst u_peak/window_store[1].store_row[4].store_entry[2].entry.value[29]_reg/SE 0.3203 ns (at most 0.32)
    PASS  goals        5 of 5 items passed
    FAIL  record       16 of 21 items passed
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): logic_power_mw
            fail power_mw: 82.409, recorded as 85.263 (within 1.71)
    SIGNOFF FAIL csm (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares with release 1.1's runs/signoff.csv, which this
run did not renew, so it fails on every figure that the change moved (power,
cell area, synthesized cells, the endpoints under exceptions, which fell from
1,235 to 830 with the removed load multiplexers) and on the new goal's
figure. A release build writes them with ``--record``. Everything else
passed: gatesim 22 of 22 on the synthesized and routed netlists with the hold
cells and the new gates, rtl and equiv, crossings, mutants 28 of 30 and 20 of
20 in control (survivors 4, the register bank's ``read_gate`` enable stuck at
1, and 30, release 1.1's survivor 29), coverage 99.21% of lines and 98.19% of
branches, DRC on its 90 windows, LVS, IR, routing and clocks (clock slew
39.7 ps at TT, port skew 22.6 ps at SS). Setup WNS is +32.4 ps at SS
(``u_tracker/operand_gain[10]`` to ``partial[2][15]``) and hold +3.2 ps at FF
(a scan hop in the peak window store).

The project's own checks passed but for two: the register skew (below) and
the floorplan check's ``lane_clear``, which counted 778 cells in the lane as
strangers. Those were the hold cells on pass-through paths and the buffers
behind them, because the check's walk along the pass-through, like the
flow's adopt_lane_cells, went through buffers and inverters only. Commit
2e5f8d9 passes it through the hold cells as well, and on this database the
check then passes. ``make scan-shift``, ``reset-xcheck``, ``prove-mutant29``,
the port margins, ``eco-change-count`` (770 of 50,615, 1.52%) and
``eco-held-wires`` passed.

``signoff run signoff/csm_eco.toml -j 6`` on the revision ended with the
same two failures::

    SIGNOFF FAIL csm_eco (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults

Its electrical check adds ``place5426/A`` at 333.2 ps against 320 ps at SS
to the base's three pins, its frozen check passed, and its logic power was
23.863 mW. Its register skew is the base's (``make eco-clock-skew``).

A ``make power-breakdown`` started afterwards with this run's folder as its
BUILD rebuilt that folder's stages from floorplan to repair with main's later
flow files before it was stopped. The final databases, GDS and sign-off
folders of the run were not touched, and the figures above are theirs.

Logic power
-----------

The base's power check measured 82.41 mW, of which 58.58 mW is the macros'
(their Liberty power and the limits' ``macro_mw``), so the goal's figure is
23.826 mW, under its 24.0 mW. The command's own split is 5.90 mW of clock,
10.55 mW of sequential and 7.37 mW of combinational power, against 6.70,
12.01 and 7.97 mW in release 1.1.

From the power check's table (power/instances.tsv) of each run, classes as
``make power-breakdown`` names them where the table alone gives them:

=================================== ========== ==========
Logic, mW at TT on the workload     Run 27     Run 29
=================================== ========== ==========
all logic                           26.681     23.826
flops                               12.008     10.548
hold buffers                        0.670      0.208
dummy clock loads                   0.271      none
trim buffers                        0.221      0.326
clock gates                         0.053      0.061
leakage                             0.103      0.100
=================================== ========== ==========

The flops fell by 1.46 mW, the gated groups' share of it, and the tree by
about 0.9 mW, the dummy loads and the gated leaves. The estimate before
routing (runs/28) had said about 24.1 mW.

Other figures
-------------

============================== ========================= =========================
Figure                         Run 27 (release 1.1)      Run 29
============================== ========================= =========================
hold buffers (census)          3,333 BUFx2 in 1,901      975 HB4xp67 in 974 chains
                               chains                    (336 on data, 626 on scan
                                                         inputs, 13 on both)
standard cells, final          54,452                    50,605
SLVT share                     3.6%                      4.1% (2,066)
register skew at SS            47.2 ps                   65.3 ps (280.0 to 345.3)
static IR, VDD / VSS           1.78% / 2.04%             2.24% / 1.55%
port margins at 355 ps         305.7 / 350.0 ps          251.6 / 345.2 ps
(frame in / pass-through out)
revision's port margins at     200.3 / 232.4 ps          146.5 / 231.1 ps
460 / 445 ps
revision's changed cells       772 (1.42%)               770 (1.52%)
============================== ========================= =========================

The worst VDD point is ``output358``, an output buffer of the exit pins at
(288.6, 1.9) um, 15.7 mV, in the exit region, which keeps release 1.1's grid
for the revision's pin slots. The worst VSS point lies at the window memory
on the west side, 10.9 mV. The entry stage's west edge, release 1.1's worst
place, no longer holds hold buffers. Both rails stay under review finding
R15's 2.5%, so the grid is unchanged.

The register skew is the new gates'. After routing, the groups behind the
register bank and sequencer gates arrive first (``prepare_descriptor`` from
280.0 ps, ``pending_config`` from 283.5 ps), 35 to 45 ps earlier than the
placement estimate on which the trim decided, and the peak window store
entries arrive last, up to 345.3 ps. The trim works on estimates at the
tree, and routed arrivals of the wide gated groups differ from them by more
than its 40 ps window.

Not run
-------

``--record`` was not given, so runs/signoff.csv is release 1.1's. The second
DRC draw (``--seed 2``) was not run on this GDS, ``make views`` was not run,
and the fixes of commits a4e78f0 and 2e5f8d9 have not been built.

A second set of clock gates, for the peak unit's datapath (13 gates on 895
flops) and for the result output from the top (259 flops, with an enable that
compares the tracker's record with ``result_data``), was written in a scratch
clone beside this run. Its unit benches and the function checks passed
(mutants 27 of 30, 20 of 20 in control), and one reading by a reviewer with
the specification and the change found no functional fault but named tests
that would not see five of its enable terms removed. It is not on main, since
run 29 meets the goal without it.
