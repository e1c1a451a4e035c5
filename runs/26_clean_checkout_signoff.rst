Run 26: make signoff on a clean checkout, and the release bars
==============================================================

Run 24 had built both levels from empty folders but ran the steps of
``make signoff`` as separate commands, at 1884294. Run 26 is the command
itself: a clean clone of d6d0f78 (the flow, revision and sign-off files of
release 1.0, and the Makefile recipe of 51d9b06), its ``build`` a link to an
empty folder, and ``make signoff RECORD=--record`` with the Makefile's
thread counts. It shared the machine with run 25 and with the two
``--release`` runs below, so its times are longer than run 24's.

The base
--------

Every stage printed run 24's lines (``Placed: WNS 31.1 ps``, the trim's
passes, ``Repair: WNS 28.5 ps, TNS 0.0 ps, hold 6.4 ps``, ``Global route: WNS
8.5 ps, TNS 0.0 ps, hold 4.5 ps``, the route repair's ``Route repair start:
WNS 33.5 ps, TNS 0.0 ps, hold -9.9 ps, slew 6`` and 211 nets, ``Final: WNS
33.5 ps, TNS 0.0 ps, hold 4.1 ps``). The detailed route printed other counts
than run 24's, and the same as those noted for run 23:

============ ================ ================
Iteration    run 24           run 26
============ ================ ================
0            9,740            16,841
1            1,464            1,959
2            1,053            1,282
3            21               36
4 (guides)   9                9
5 (guides)   9                9
6 (stubborn) 0                0
============ ================ ================

Yet its final.def and final.v are byte for byte those of run 24, and so are
the revision's. The routed result repeats at a fixed thread count; the
counts that the router prints per iteration do not. This settles the
question left open in runs/24: the counts are no sign of a different route.
The GDS files differ, by their time stamps.

The empty folder reached the base's GDS in 2 h 1 min (run 24: 1 h 44 min),
the revision in 12 minutes more. Every own check passed with run 24's
figures (register skew 45.6 ps at SS and 31.4 ps at FF, port margins 308.8 and
349.7 ps at 355 ps, 203.8 and 259.7 ps at the revision's budgets, 772 cells
moved, 1.42%, revision margins 202.8 and 231.5 ps, scan shift, reset
X-check, the floorplan, utilization and SLVT checks, the held wires and the
mutant 29 proof).

Sign-off
--------

``signoff run signoff/csm.toml -j 4 --record`` (from the recipe) gave::

    SIGNOFF PASS csm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with run 24's figures (setup +33.5 ps, hold +4.1 ps, 85.264 mW), and the
rows it wrote into the clone's runs/signoff.csv equal the committed ones.
The revision's run, ``signoff run signoff/csm_eco.toml -j 4 -D build=build
--record``, gave::

    SIGNOFF PASS csm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and the recipe ended with::

    ECO build exit 0, own checks exit 0, signoff exit 0, ECO signoff exit 0

The clone's runs/signoff.csv after both runs is byte for byte the committed
one, so the recorded figures of both levels stand as they are. From the
empty folder to the end took 4 h 43 min.

The release bars
----------------

``signoff run --release`` applies the release bars, where nothing may be
open. Both levels were run so on run 24's databases (the build folder of
release 1.0, whose DEF and netlists run 26 repeated), at 4 cores beside the
other runs::

    SIGNOFF PASS csm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults       (79 min)
    SIGNOFF PASS csm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults           (71 min)

Its drc check drew the same 90 of 450 windows as the plain run. A run with
``--only drc --seed 2 -j 3`` on the same GDS drew another 90 windows, and
passed as well (37 minutes)::

    PASS  drc          3 of 3 items passed, 2215 s
            note: 33521 markers lie in 16 rules that stock blocks break too, and are not judged

How many of its windows the first draw had too was not worked out.

Not checked
-----------

The DRC deck still ran on samples of the die, not on all 450 windows. ``make views`` and ``make views-eco`` were run again in run 26's folder
after its sign-off (13 min 18 s for the base, 11 min 34 s for the revision).
