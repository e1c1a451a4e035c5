07 One-lane placement with setup repair
=======================================

These runs are the current flow. Global placement is a stage of its own
(``make global_place``, ``global_place.odb``) and starts with the checks of
run 03. The placement stage (``make place``) then runs electrical repair,
setup repair at SS with LVT cells only, setup repair again with SLVT allowed,
detailed placement and the placed timing report. Setup repair keeps a margin
of 25 ps for the clock tree and routing. The report ends with the endpoints
under 50 ps of slack, by unit.

The complex multiplier and the tracker's product were pipelined while these
runs were made, so each row below says which sources it saw. From the last
run's reports::

    cells 8144.0 um2, macros 12640.3 um2, core 39971.3 um2: starting utilization 52.00% (plan 52.0% within 0.5)
    Global placement: WNS 19.5 ps, TNS 0.0 ps
    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0098] No setup violations found
    Design area 21021 um^2 53% utilization.
    worst slack max 24.14
    tns max 0.00
    worst slack min 11.21
    1669 of 51539 cells are SLVT: 3.2% (at most 32%)

The two "violations" are endpoints inside the 25 ps margin. The LVT pass
cleared them by sizing four cells up, so the SLVT pass found nothing to do.

Results
-------

=== =========================== ======== ======= ====== ====== ==========
Row Sources and settings        WNS ps   Hold ps Cells  SLVT   Core um
=== =========================== ======== ======= ====== ====== ==========
a   one lane, tracker and       +14.5    +11.1   51,738 3.4%   289.3 x
    multiplier pipelined,                                      138.0
    margin 0
b   as a, two lanes             +5.6     +11.2   64,737 2.5%   301.1 x
                                                               143.6
c   one lane, latest sources,   +7.6     +11.1   51,694 --     289.3 x
    margin 0                                                   138.0
d   as c, margin 25             +24.9    +11.1   51,694 3.4%   289.3 x
                                                               138.0
e   as d, multiplier revised    +24.1    +11.2   51,539 3.2%   289.7 x
    again                                                      138.0
=== =========================== ======== ======= ====== ====== ==========

TNS is 0 in every row. Row e is the placement in ``csm_placed.png``. The
paths that are left all pass, so the table gives the units that hold
endpoints within 50 ps:

=========== ===================================================== ========= =========
Row         Unit and worst endpoint                               Slack ps  Endpoints
=========== ===================================================== ========= =========
a           u_front_end/product_low[19]_reg                       +14.5     --
a           u_peak/read_value[0]_reg                              +42.6     --
b           u_front_end/product_high[19]_reg                      +5.6      15
b           u_fft/twiddle2/g_lane[1].multiplier/g_part[0].held    +23.1     4
b           u_peak/read_value[0]_reg                              +31.1     2
b           u_tracker/memory_chip_enable_reg                      +48.2     1
c           u_peak/read_value[9]_reg                              +7.6      7
c           u_front_end/product_high[19]_reg                      +10.7     6
c           u_fft/twiddle2/g_lane[0].multiplier/product_re[15]    +37.6     1
d           u_front_end/product_low[19]_reg                       +24.9     5
d           u_peak/read_value[9]_reg                              +32.3     1
d           u_fft/twiddle2/g_lane[0].multiplier/product_re[15]    +37.6     1
e           u_front_end/product_low[19]_reg                       +24.1     4
=========== ===================================================== ========= =========

The front end's window multiply (``log_weight`` to ``product_low``) is now the
closest path, and in row e the only unit with endpoints within 50 ps. In the
earlier rows the peak unit's read of its capture memory and the FFT's second
twiddle multiplier came next. The tracker has no endpoint within 50 ps at one
lane. Row a was reported before the table by unit existed, so its endpoint
counts are missing.

Before and after
----------------

=========================== ======================== =======================
Figure                      Run 05 (two lanes)       Row e (one lane)
=========================== ======================== =======================
WNS                         -165.7 ps                +24.1 ps
TNS                         -16,466.4 ps             0.0 ps
Cells after placement       78,543                   51,539
SLVT share                  2.4%                     3.2%
Design area                 23,802 um2, 54%          21,021 um2, 53%
=========================== ======================== =======================

Checks
------

On rows d and e, ``check_utilization``, ``check_slvt`` and ``check_floorplan``
pass (every item), and on row b as well. Row e is also what ``make ci`` gives
from an empty build folder, in 9 minutes 21 seconds on this machine: the flow
through detailed placement, the three checks, the early sign-off run and the
run of lock, design, bench and mutants. The early run passes lock, placement
(taps), sdc, constrained and exceptions. The second run passes lock, design
and bench (``frame_cycles`` 8,192 at one lane, ``track_cycles`` 4,568) and
ends in an error in mutants, because the workload test does not pass on the
RTL as Yosys reads it (a record mismatch in frame 0, in the deformation
fields). The synthesized netlist is read by the same front end, so it may
carry the same fault. That is for the RTL and is not mended here, and it makes
``make ci`` fail.

Not checked
-----------

The clock is ideal in all these figures, and hold is only read at SS. There is
no clock tree, no fast corner and no routing yet, so the margin of 25 ps is a
guess that the first routed run must confirm.
