Run 23: the tree without the default rule, routed; route repair in the chain
============================================================================

Run 23 ran the flow of 1f70984 in a build folder of its own: the clock trim of
runs/21 back in, the tree built with ``clock_tree_synthesis -apply_ndr none``
(runs/22 found the builder's double-spacing rule behind the detoured gated
trunks), a BUFx2 port buffer behind each ``scan_in`` (the port_buffers miss of
runs/22), and a slew margin of 15% for ``repair_design`` at global route. Place
and repair used 4 threads (8 for global placement and global route), detailed
routing 12.

The machine that ran it was replaced before the run was committed, and its
build folder went with it. The figures below were read off the logs and
reports while the run went on and written down then; no report file of run 23
is kept. Run 24 rebuilt the same flow from a clean folder (runs/24).

Global route
------------

================================ ===============
Global route (flow's report)     run 23
================================ ===============
Setup WNS / TNS at SS            +8.5 ps / 0
Hold at SS and FF                +4.5 ps
Hold buffers                     226
Overflow                         0
Nets over twice their HPWL       none (no GRT-0237)
Register skew at SS (estimate)   38.8 ps
================================ ===============

The register skew is ``scripts/clock_skew.tcl``'s figure on the global route
database, with placement-estimated parasitics.

Detailed route
--------------

With default spacing on the tree, detailed routing (12 threads) ended with no
violation in 22 min 21 s at a peak of 12.8 GB, against 2 h 58 min and 30.8 GB
for run 20's global route in runs/22:

=========== ========== ======
Iteration   Violations Time
=========== ========== ======
0           16,841     8:22
1           1,959      7:07
2           1,282      4:07
3           36         1:28
4           9          --
5           9          --
6           0          --
=========== ========== ======

The per-iteration reports (``route_drc.rpt-N.rpt``) did appear in this run.

Sign-off before repair on the routed database
---------------------------------------------

Fill, extraction and stream followed without the route repair stage (it was
not yet in the chain), and the flow's extracted report gave WNS +33.5 ps and
hold +3.3 ps. The whole ``signoff run signoff/csm.toml -j 6`` on that database
gave SIGNOFF OPEN with 26 checks passed; open were only:

- clocks: clock slew 80.8 ps against 60 ps at TT on 8 pins. They hang on the
  leaf ``clknet_2_2__leaf_u_peak/window_store[0].store_row[4].store_entry[0].entry.gated_clk``,
  whose registers lie on both sides of a transpose macro, up to 72 um from its
  BUFx12f at (247, 56) um; a second leaf of
  ``window_store[1].store_row[4].store_entry[2]`` read 61.6 ps.
- electrical: signal slew over 320 ps on 6 pins at SS, worst
  ``u_pass_through/place6219/A`` at 341.8 ps (an SDFHx1 of ``entry_stage[195]``
  whose QN drives 96 um of wire) and ``u_transpose/place4553/A`` at 337 ps (an
  OAI21x1 driving 97 um).

port_buffers, drc, ir, gatesim, rtl, mutants and coverage passed. The own
checks passed on it: ``clock-skew`` 45.6 ps at SS (registers 272.9 to 318.5 ps)
and 31.4 ps at FF, ``port-margin`` 350.3 ps at 355 ps and 260.3 ps at the
revision's 445 ps on the pass-through outputs, floorplan, SLVT share,
utilization, scan shift and reset X-check.

Route repair
------------

Both misses are a few long wires on a routed database, the case for one round
of repair there. The first try ran extraction and repair in
one OpenROAD session and stopped in detailed routing::

    checkConnectivity break, net frame_data[29]

followed by a segmentation fault. The stage was then split into three
sessions (``flow/route_extract.tcl``, ``flow/route_repair.tcl``,
``flow/route_repair_detail.tcl``, 6d2a8bf): extraction writes the SPEF and the
list of registers over 55 ps of clock slew at SS (SS reads about 7% above TT
on these wires); the repair session splits those leaves (a copy of the leaf
buffer among each group of far registers, fed from the leaf buffer's input),
reads the SPEF, runs ``repair_design -slew_margin 5`` and setup and hold
repair with the unchanged cells locked, destroys the wires of changed nets and
routes them again globally; the third session routes in detail.

On run 23's routed database the stage split 3 leaves with 6 buffers, repaired
8 slew nets with 10 buffers and 83 hold endpoints (worst -9.9 ps at the start)
with 90 buffers, and rerouted 211 nets (12 of them on ports). Detailed routing
ended with no violation in 9 min 15 s (12 GB). After it the stage's extracted
report gave WNS +33.5 ps, TNS 0, hold +4.1 ps and no slew miss at SS or FF, and
the final stage the same. The whole sign-off run on that database was under way
when the machine was replaced, so run 23 has no verdict after repair.
