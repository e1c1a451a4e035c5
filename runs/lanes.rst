FFT lanes
=========

The FFT takes one or two samples per cycle (``FFT_LANES``). Every other unit
follows from that choice, and at one lane a frame costs 8,192 cycles instead of
4,096. The throughput and tracking goals are stated per lane, so both counts
are legal. The choice is therefore made on size, against the plan of about
50,000 cells.

Trial synthesis
---------------

The lane count was chosen at trial synthesis, on the netlist that had just been
given ``-hieropt`` (see 02_hieropt.rst). The two builds were made a few minutes
apart, while the peak unit and result output were being revised, so their
sources are not exactly equal.

========================= ========== ==========
Figure                    Two lanes  One lane
========================= ========== ==========
Cells                     71,489     54,894
Area with macros (um2)    21,894.6   19,879.5
========================= ========== ==========

One lane is 4,900 cells from the plan and two lanes are 21,500 from it, so the
design now builds with ``FFT_LANES = 1`` (the default of the top and of the
Makefile). The floorplan is sized from the netlist at 52% starting utilization,
so the outline follows the lane count without any edit.

Same sources
------------

Once the complex multiplier, tracker and peak unit had been pipelined, both
counts were synthesized again from identical sources (equal checksums in their
``synth.key``)::

    make synth BUILD=/var/cache/csm/physical/lanes2 FFT_LANES=2
    make synth BUILD=/var/cache/csm/physical FFT_LANES=1

================== ========= ========= ===========
Unit               Two lanes One lane  Difference
================== ========= ========= ===========
u_fft              29,166    17,567    -11,599
u_front_end        3,666     1,967     -1,699
u_transpose        3,441     3,687     +246
u_sequencer        2,288     2,029     -259
u_peak             14,999    14,999    0
u_tracker          4,015     4,026     +11
others             8,090     8,102     +12
**Total**          65,665    52,377    -13,288
Area (um2)         21,361.9  19,694.0  -1,667.9
================== ========= ========= ===========

The area includes the 12,640.3 um2 of the ten macros. Almost all of the
difference is the second FFT path and the second front-end pipeline. The peak
unit does not depend on the lane count and is now the second largest unit.

Both counts still place. With no repair margin, the placed setup slack at SS
was +5.6 ps at two lanes (on the sources just before the last feedback-stage
edit) and +7.6 ps at one lane (07_one_lane_placement.rst, rows b and c), so
timing does not decide between them. We keep one lane.
