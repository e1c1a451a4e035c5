02 Synthesis across module boundaries
=====================================

Synthesis keeps every module (``--keep-hierarchy``) so that instance paths
survive into the layout and the reports. Each module was then optimized alone,
so a constant that one module drives into another, or an output that nobody
reads, was still built. ``synth -hieropt`` propagates constants and unused
ports across the boundaries while keeping the hierarchy. The ``keep`` on the
clock gates and macros was moved ahead of ``synth`` at the same time, so that
the boundary optimization can never sweep them.

The netlist of this change (two lanes, RTL between 6c7c03b and 5618f3b)::

    === design hierarchy ===
        71489 2.19E+04 csm
       Chip area for top module '\csm': 21894.601780

The RTL also changed between run 01 and this run, so the effect of the option
alone was measured on the sources of 6c7c03b, with only ``flow/synth.tcl``
taken from 5618f3b:

=================== ========= ========= ========
Figure              Before    After     Change
=================== ========= ========= ========
Cells               73,099    72,281    -818
Area with macros    22,183.8  22,070.7  -113.2
DFFHQN flops        11,810    11,687    -123
u_fft cells         36,242    35,948    -294
u_transpose cells   3,756     3,441     -315
u_peak cells        15,309    15,067    -242
Clock gates (ICG)   122       122       0
=================== ========= ========= ========

The option saves about 1% and removes 123 registers that only held constants.
That is worth having, but it is far from the 24,000 cells that separated the
design from its plan, so the lane count was tried next (lanes.rst). The clock
gate count shows that the boundary optimization left the gates alone.
