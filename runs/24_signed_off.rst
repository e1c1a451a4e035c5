Run 24: the base and the revision built from empty folders, both signed off
===========================================================================

Run 24 built the flow of 6166cf1 (run 23's flow with the route repair stage
in the chain) with ``make gds`` in an empty build folder, then the revision
(``make eco``), the own checks (``make -k own-checks``) and the two whole
sign-off runs, each command as ``make signoff`` would call it (its recipe is
in the Makefile). They were started as separate commands so that the base's
sign-off ran beside the revision's build: ``signoff run signoff/csm.toml -j 6
--record``, then ``signoff run signoff/csm_eco.toml -j 6 -D build=build``.
Threads as the Makefile's defaults: 4 a stage, 8 for global placement, global
route and the repair's routes, 12 for detailed routing.

Base flow
---------

The stages' lines up to global route; the trim and repair lines equal those
of run 22's first run (runs/22), and the global route's figures those noted
for run 23 (runs/23)::

    Placed: WNS 31.1 ps, TNS 0.0 ps
    Clock trim: pass 3, 2 groups delayed, 0 of them taken back, registers 300.2 to 339.4 ps
    Repair: WNS 28.5 ps, TNS 0.0 ps, hold 6.4 ps
    [INFO RSZ-0046] Found 209 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 226 hold buffers.
    Global route: WNS 8.5 ps, TNS 0.0 ps, hold 4.5 ps

Synthesis to detailed placement took 11 minutes, placement to global route 26.
Detailed routing ended with no violation in 25 min 18 s (peak 12.7 GB):

============ ========== ======
Iteration    Violations Time
============ ========== ======
pin access   --         3:46
0            9,740      9:25
1            1,464      8:52
2            1,053      3:52
3            21         1:36
4 (guides)   9          0:07
5 (guides)   9          0:05
6 (stubborn) 0          1:16
============ ========== ======

The counts differ from those noted for run 23 (16,841 and 1,959 after the
first two iterations), on the same global route figures and thread count.
The cause was not found; run 23's build folder no longer exists to compare.

The route repair stage (``flow/route_extract.tcl``, ``route_repair.tcl``,
``route_repair_detail.tcl``) then did what it did on run 23::

    Clock split: 15 registers over 55 ps at SS
    Clock split: 3 leaves, 6 buffers added
    Route repair start: WNS 33.5 ps, TNS 0.0 ps, hold -9.9 ps, slew 6, capacitance 0, fanout 0
    [INFO RSZ-0038] Inserted 10 buffers in 8 nets.
    [INFO RSZ-0032] Inserted 90 hold buffers.
    Route repair: 211 nets to route again, 12 of them on ports
    Route repair after: WNS 33.5 ps, TNS 0.0 ps, hold 4.1 ps, slew 0, capacitance 0, fanout 0
    Final: WNS 33.5 ps, TNS 0.0 ps, hold 4.1 ps

Its detailed route (8 threads) went 357, 21, 25 and 0 violations in 14 min
29 s. From an empty folder to the base's GDS took 1 h 44 min.

Sign-off of the base
--------------------

``signoff run signoff/csm.toml -j 6 --record`` took 49 min 47 s::

    SIGNOFF PASS csm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pending rows csm:clocks and csm:electrical had been taken out before the
run (1884294). Excerpts of its report (``build/signoff/csm/report.json``)::

    slack       setup/func/SS   0.033546 ns, u_front_end/log_weight[9]_reg/QN to u_front_end/product_high[19]_reg/D
    slack       hold/func/FF    0.004125 ns, u_peak/window_store[1].store_row[3].store_entry[5].entry.value[16]_reg/QN
                                to u_peak/window_store[1].store_row[4].store_entry[2].entry.value[26]_reg/SI
    slack       hold/shift/FF   0.004125 ns, the same path
    slack       output_hold/func/FF 0.049032 ns, u_pass_through/exit_stage[239]_reg/QN to pt_out_data[239]
    clocks      slew/func/TT    46.061 ps (at most 60), u_peak/window_store[1].store_row[5].store_entry[3].entry.value[25]_reg/CLK; 0 of 11220 pins over
    clocks      port_skew/func/SS/clk 0.014639 ns (at most 0.044445); 0 of 709 port registers over
    electrical  slew/func/SS    0 pins over; worst place5488/A 0.3029 ns (at most 0.32)
    electrical  port_buffers    0 ports meet logic with no buffer or pad between
    ir          drop/VDD        2.4237 % (at most 3), 17 mV at u_pass_through/entry_stage[50]_reg (4.833, 2.43)
    ir          drop/VSS        2.5777 % (at most 3), 18 mV at u_pass_through/entry_stage[93]_reg (4.59, 4.86)
    drc         deck            ran 258 rules
                note: the deck ran on 90 of the die's 450 windows; --seed draws others
                note: 34608 markers lie in 16 rules that stock blocks break too, and are not judged
    mutants     all             29 of 30 caught (3 others proved equivalent)
    rtl         note: compared only with scan_en = 0, test_mode = 0
                note: not a full proof: 37 of 35156 compare points rest on 20000 random cycles
                (u_front_end.product_high[10], u_front_end.product_high[11], u_front_end.product_high[12] and 34 more)
    figures     power_mw=85.264 wire_length_um=4.306e+05 cell_area_um2=8659.8 synth_cells=49955

Worst paths of the base (``build/signoff/csm/timing/func``; clock lines
shortened to their leaf). Setup at SS, the log-weight product of the front
end, launched at 275.2 ps of clock and captured one period later at 1,124.9 ps
(236.0 ps of clock)::

    0.2752 ^ u_front_end/log_weight[9]_reg/CLK (SDFHx1_ASAP7_75t_L)
    0.3566 v u_front_end/log_weight[9]_reg/QN (SDFHx1_ASAP7_75t_L)
    0.4528 v u_front_end/place6325/Y (BUFx2_ASAP7_75t_L)        17 loads
    ...      17 cells: OR3, OA211, XOR2, XNOR2, MAJ, AO32, AND3, OA21, AOI21
    1.0882 v u_front_end/product_high[19]_reg/D (SDFHx1_ASAP7_75t_L)
             0.0335   slack (MET)

Hold at FF, a scan hop between two window store entries behind different
clock gates, whose capture leaf arrives 27.4 ps after the launch leaf::

    0.1635 ^ u_peak/window_store[1].store_row[3].store_entry[5].entry.value[16]_reg/CLK
    0.2004 v u_peak/window_store[1].store_row[4].store_entry[2].entry.value[26]_reg/SI
    0.1909 ^ u_peak/window_store[1].store_row[4].store_entry[2].entry.value[26]_reg/CLK
    0.1963   data required time (8 ps uncertainty, 5.7 ps hold time, -8.4 ps pessimism removed)
    0.0041   slack (MET)

The power behind the IR figure is the func mode at TT from the bench's
activity, with the macros at the power that the configuration states (the
command's note). The worst drop of each rail sits in the die's south-west
corner, in the pass-through lane's entry stage, about 23 um from the nearest
VDD feed point and 48 um from the nearest VSS one.

Own checks of the base (``make -k own-checks``, all passed)::

    clk      registers   11092    273.0    289.2    318.6     45.6     (clock_skew_SS.txt)
    clk      registers   11092    167.1    180.0    198.5     31.4     (clock_skew_FF.txt)
    frame_inputs                308.8      130.0 frame_data[26] -> u_frame_input/port_data[26]_reg/D
    pass_through_outputs        349.7      120.0 u_pass_through/exit_stage[66]_reg/QN -> pt_out_data[66]
    frame_inputs                203.8        0.0 (base at the revision's 460 ps)
    pass_through_outputs        259.7        0.0 (base at the revision's 445 ps)
    SCAN SHIFT PASS: 16 chains, 11204 flops
    RESET XCHECK PASS

``check-utilization``, ``check-slvt-final``, ``check-floorplan-final`` and
``prove-mutant29`` passed too.

The revision
------------

``make eco`` took 13 min 31 s on the routed base::

    ECO: 258 exit pins from x 274.572 to 290.832 um, 264 slots from x 274.480 um
    ECO: 774 exit stage cells moved toward their pins, 258 exit flops in 59 rows, at most 10.91 um along a row
    ECO: repair_design added 0 cells
    ECO: setup repair added 0 cells
    ECO: no net or cell outside the repair region changed
    ECO: 0 added (), 0 resized, 772 moved, 0 removed: 772 of 54433 cells (1.42%), 1054 nets routed again
    ECO: 1060 nets to route in a window of (139.780 0.000) (292.572 43.190) um, 11148 nets held there with 221762 shapes, 48178 cells left out

The window's detailed route went 151, 15, 17 and 0 violations in 2 min 11 s
on 8 threads, in its first attempt; 6 neighbouring nets gave way to moved
cells (``route_given_way.txt``). The revision's final report (eco/func.sdc)
gave WNS 33.5 ps, TNS 0 and hold 4.1 ps. Its own checks::

    changed     772  1.42% of the base (at most 4%) PASS
    clock pins on another net 0 of 13003, registers off their row 0   PASS
    nets routed again 1046, 13 of them clock nets, and 0 new nets
    untouched nets 54422, of them with another wire 0
    frame_inputs                202.8        0.0 (460 ps)
    pass_through_outputs        231.5        0.0 (445 ps)
    check_floorplan: PASS (pin_sides and exit_pin_clearance with the south-edge rule)

``scripts/clock_skew.tcl`` is not among the revision's own checks; run by hand
on the revision's final database and SPEF with eco/func.sdc at SS, it gave the
base's figure::

    clk      registers   11092    273.0    289.3    318.6     45.6
    clock_skew: pass

Sign-off of the revision
------------------------

The first ``signoff run signoff/csm_eco.toml -j 6 -D build=build`` (50 min
51 s, beside the base's run) passed every check but one::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for csm_eco: run once with --record, and commit it
    SIGNOFF FAIL csm_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``make signoff`` had never passed ``RECORD`` to the revision's run, so the file
had no csm_eco rows (fixed in 51d9b06). Excerpts of that run's report::

    slack       setup/func/SS   0.033546 ns, u_front_end/log_weight[9]_reg/QN to u_front_end/product_high[19]_reg/D
    slack       hold/func/FF    0.004125 ns, the base's window store scan hop
    slack       output_hold/func/FF 0.051335 ns, u_result_output/result_data[32]_reg/QN to result_data[32]
    clocks      slew/func/TT    46.061 ps (at most 60); 0 of 11220 pins over
    electrical  slew/func/SS    0 pins over; worst u_pass_through/exit_stage[56]_reg/D 0.3115 ns (at most 0.32)
    ir          drop/VDD        2.424 %, drop/VSS 2.5777 % (at most 3)
    frozen      logic, clock_tree, outline, pins: 0 changes; 0 frozen.except names that match no change
    figures     cells_added=0 cells_removed=0 cells_resized=0 cells_moved=772 nets_rerouted=1059

The command counts 1,059 nets routed again where ``eco-change-count`` counts
1,046. The own script compares a summary of each net's wire (its size and its
first, middle and last entries), which misses a net routed again to the same
summary; the difference was not traced.

The second run, ``signoff run signoff/csm_eco.toml -j 10 -D build=build
--record`` on the same database and files, took 29 min 10 s::

    SIGNOFF PASS csm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote the revision's 19 figures to runs/signoff.csv.

Pending rows
------------

With both levels passed, signoff/pending lost its last two rows, the
project's own ``clock_skew`` (45.6 ps at SS against 60 ps, above) and ``eco``
(the revision is routed and signed off); it is now empty.

Views and CI
------------

``make views`` built the base's hand-off views in 13 min 9 s and ``make
views-eco`` the revision's in 11 min 17 s; the revision's IR reports were made
after its second sign-off run, since the views take them only from a run of
that very database. The setup and hold figures of each mode and corner are in
doc/integration.rst. ``.ci/run`` on a clean clone of 51d9b06 with an empty HOME
passed in 25 min 37 s on 4 cores beside the sign-off run.
