Run 28: power breakdown and flow trials for release 1.2
=======================================================

Release 1.1 draws 85.26 mW in func at TT on the bench's workload, as the
sign-off command's power check measures it, and 26.68 mW of that is logic.
The goal of release 1.2 is 24.0 mW of logic on both levels. This record gives
the breakdown that chose the means, the trials before the release build, and
the one trial that failed.

Breakdown
---------

``make power-breakdown`` (scripts/power_breakdown.tcl) reads a sign-off run's
power table, workload activity and report, and the database it judged. On run
27 it gives runs/power_breakdown_27.txt, whose logic total equals the report's
26.681 mW. The classes that matter:

======================================== ====== =========
Class (run 27)                            Cells  mW
======================================== ====== =========
flops without a clock gate                7,316  11.963
clock tree buffers and inverters          1,196   6.374
other combinational cells                38,130   7.305
hold buffers on data chains               1,442   0.647
dummy clock loads                           451   0.271
hold buffers on scan-input chains         1,880   0.022
flops behind a clock gate                 3,904   0.045
clock gates                                 122   0.053
======================================== ====== =========

Leakage is 0.103 mW of the 26.68 mW at TT, so RVT cells could save at most
about 0.1 mW, and the flow does not use them. Of the flops without a clock
gate, 3,083 (4.16 mW) have an output that toggles in under 1% of the
workload's cycles: the peak unit's datapath (1,034), the tracker (666), the
sequencer (451), the register bank (405) and the result output (259). The
workload spends its first 52 us loading registers and the window memory, and
a record leaves once in 8,192 cycles after that, so these registers mostly
see clock edges that load nothing. Each such flop costs about 1.37 uW of clock
pin power at 1.125 GHz, plus about 0.6 uW of its leaf buffer's share.

The hold buffers that matter are those on data chains. The 1,880 on
scan-input chains hang behind gated or idle flops and cost 0.022 mW. In run
27, 656 hold buffers stood at the west end of the lane's entry stage (x = 1
to 8 um), on inputs of the entry flops, which toggle with the bus.

Means chosen
------------

- Flow (commit 9393da9): the kit's hold cells for hold repair alone, hold
  margins of 4 ps before routing and 3 ps on the extracted route, no dummy
  loads in the tree, and ``repair_timing -recover_power`` at global route.
- RTL (commit 1d3a5b5): 13 clock gates on 1,106 rarely loaded flops of the
  register bank, sequencer, transpose buffer and front end, about 2 mW by the
  workload's enable shares. The tracker and the result output are left out:
  their locked unit benches connect them with ``.*`` and can't take the
  ``scan_en`` port that a gate needs. The peak unit's datapath registers were
  not gated in this release.

Hold margins
------------

Run 27's own databases give how far each endpoint's hold slack moved between
a stage and the extracted route (before the route repair's clock split).
scripts/hold_slack_dump.tcl writes every endpoint's hold slack at SS and FF
with scan_en free, one session a database (repair.odb on placement
estimates, global_route.odb on its global route, route.odb with
route_repair_before.spef), and scripts/hold_slack_movement.py compares two
such reports for the endpoints within 20 ps of a miss at the stage:

==================================== ========= ======== ======== ========
Stage to extracted route, endpoints  Endpoints Median   1% worst Worst
within 20 ps of a miss at the stage
==================================== ========= ======== ======== ========
repair after the tree (placement)    8,987     -0.1 ps  -3.8 ps  -13.9 ps
global route                         7,961     -0.5 ps  -4.0 ps  -14.9 ps
==================================== ========= ======== ======== ========

A 4 ps margin before routing covers all but about one endpoint in a hundred,
and the repair on the extracted route takes the rest. Sign-off read 0.0 ps
(run 24) and -1.5 ps (run 27) against the route repair's own last figure, so
that repair aims at 3 ps. Every stage aimed at 10 ps before.

Trial A: flow changes alone, stopped in global route
----------------------------------------------------

Trial A built commit 9393da9's flow without the entry padding on release
1.1's RTL, in a scratch folder, to global route. Placement and the tree
matched run 27 (``Placed: WNS 31.1 ps``). Without dummy loads the trim gave
registers from 293.6 to 335.0 ps at placement, against 300.2 to 339.4 ps in
run 27. The repair after the tree then used only the hold cell with the most
delay per area::

    [INFO RSZ-0046] Found 1026 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1046 hold buffers.
    Repair: WNS 28.1 ps, TNS 0.0 ps, hold 1.2 ps

995 HB4xp67 cells remained, where run 27 had 3,142 BUFx2 at this stage.
Global route then failed::

    M2   492969   185422   37.61%   3 / 0 / 11
    M4   766965   160852   20.97%   3 / 0 / 26
    Total                            8 / 5 / 84
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing gcell lay in the lane's entry stage, at x = 3.4 to 5.7 um,
from the bottom of the lane to its top. In run 27 the box from x = 1 to 8 um
held 656 hold buffers on the entry inputs, 59 port buffers and 137 entry
flops; in trial A it held 236 port buffers, 139 flops and 7 hold cells. With
the lower margin the entry inputs need no hold delay, so nothing pushed the
port buffers and flops apart, and their pins crowded M2 at the west end of
the region. A second global route with the entry region's adjustment set by
``set_global_routing_region_adjustment`` lowered the region's resources
further instead of raising them and was stopped. The fix is padding: the entry
stage's cells get four free sites on either side at detailed placement, which
on trial A's global placement moved the median entry cell from x = 4.2 to 6.6
um (flow/place.tcl).

The core
--------

The clock gates take the load multiplexers of the gated flops out, so the
netlist after the scan swap has 7,854.0 um2 of cells, against 7,989.6 um2 in
run 27. On the old core that is 51.24% of starting utilization, and ``make
check-utilization`` failed (52% within half a point). The core was sized again
for 52% at the same ratio: 287.334 x 137.160 um, 52.00%, a die of 40,797 um2
inside the limits' 40,600 to 41,400 um2 (commit 925d250). The feed points
under the assumed pads come out the same.

Clock tree with the new gates
-----------------------------

The first release build of the new RTL and core (commit 5f00362, an empty folder) was
stopped after the tree, whose trim printed::

    Clock trim: pass 1, 446 groups delayed, 0 of them taken back, registers 317.6 to 408.7 ps
    Clock trim: pass 4, 0 groups delayed, 0 of them taken back, registers 368.8 to 408.7 ps

890 trim buffers, about 3.3 mW at the clock rate. A run of the same tree with
the trim off showed why: the registers spread from 288.3 to 408.7 ps (median
332.0 ps), and the late end was the transpose channel, write data and front
end gates. The builder's latency balancing had put 26 delay buffers into the
gate tree (``CTS-0036``, 13 in run 27) and fed those gates through a chain of
six of them that wound from x = 124 um to 22 um, so their registers came out
60 ps after the latest register on no gate. ``-delay_buffer_derate`` 0 and
0.5 changed nothing (the same 26 buffers), ``-no_insertion_delay`` left no
register tree for the macro feeds, and taking every delay buffer out made 406
groups early. The landed step (commit 3db6e45) feeds only a gate whose
registers come out later than every free register from the net ahead of the
nearest run of delay buffers on its path. On the same placement it moved four
gates and gave::

    Clock gates: 4 of 135 fed from ahead of the delay buffers, free registers up to 349.3 ps
    Clock trim: pass 1, 88 groups delayed, 0 of them taken back, registers 282.4 to 365.8 ps
    Clock trim: pass 4, 1 groups delayed, 0 of them taken back, registers 326.1 to 365.8 ps

101 trim buffers against 59 in run 27, and the registers 26 ps later than run
27's. BUFx4 leaf buffers (``-sink_clustering_buffer``) were tried on the same
placement as well, and made the free registers later (375.1 ps) and the trim
longer (172 groups in its first pass), so the leaves stay BUFx8.

Power recovery
--------------

The second release build (commit 3db6e45) stopped at global route, in
``repair_timing -recover_power 100`` after the hold repair::

    Signal 11 received
     3# rsz::RecoverPower::recoverPower(float, bool) in /usr/local/bin/openroad.bin

Run alone in a fresh session on that build's repaired placement, the same
call resized 1,966 cells, took WNS from 31.5 to 16.2 ps, and lowered the power
estimate below by 0.05 mW. It is not worth its setup margin, so
``recover_power_percent`` is 0 (commit 291020c).

Estimates before routing
------------------------

``make power-estimate`` gives a database the activity of an earlier sign-off
run, here run 27's. That file gives the registers behind the new gates the
full clock rate, so their enable shares, counted on the RTL's workload, are
given to it in tests/cases/gate_shares_1_2.txt (``POWER_GATE_SHARES``). On
the repaired placement (placement parasitics), against run 27's own repaired
placement:

==================================== ========== ==========
Group (estimate, mW)                 Run 27     Release 1.2
==================================== ========== ==========
clock tree without the trim          6.627      5.749
trim buffers                         0.221      0.329
hold buffers                         0.562      0.211
register bank flops                  0.556      0.014
sequencer flops                      0.643      0.114
transpose buffer flops               0.694      0.377
front end flops                      0.259      0.176
logic in all                         26.866     24.259
==================================== ========== ==========

Run 27's sign-off read 0.19 mW under its own estimate at this stage, so the
estimate points at about 24.1 mW, on the goal's edge. The largest idle groups
left are the tracker's flops (0.90 mW), the peak unit's datapath (1.51 mW of
flops, 1,034 of them idle) and the result output (0.35 mW).
