10 First pass to detailed routing, and the checks run on it
===========================================================

``make gds THREADS=4 PLACE_THREADS=8 ROUTE_THREADS=7`` on a clean clone of commit 1aea6c9, in an empty build
folder. Synthesis to placement repeated run 08. The clock tree, stitching and repair after the tree came out as in
the aimed-macro run of 09, cycle for cycle (1,440 hold misses before repair), which shows that the stages repeat at a
fixed thread count.

Clock tree and repair
---------------------

The macros' own buffers, aimed with the measured 75 ps, gave these leads over the register mean at SS (flow's
estimate on placement parasitics)::

    Macro clock: u_front_end/window_memory/macro fed from clknet_3_2_0_clk_regs, lead 27.5 ps over the register mean
    Macro clock: u_tracker/previous_line/macro fed from clknet_2_2_0_clk_regs, lead 56.7 ps over the register mean
    Macro clock: u_transpose/gen_half\[0\].gen_bank\[1\].memory/macro fed from clknet_1_0_0_clk_regs, lead 109.9 ps over the register mean
    Macro clock: u_transpose/gen_half\[1\].gen_bank\[2\].memory/macro fed from clknet_3_6_0_clk_regs, lead 39.0 ps over the register mean

and 32 to 111 ps for the other transpose banks. The spread comes from the wire: a bank whose nearest early net is far
away gets a late one nearer by. Hold repair after the tree needed three calls::

    [INFO RSZ-0046] Found 1440 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1792 hold buffers.
    [INFO RSZ-0046] Found 680 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1338 hold buffers.
    [INFO RSZ-0046] Found 84 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 132 hold buffers.
    Repair: WNS 26.4 ps, TNS 0.0 ps, hold 2.6 ps

1,192 of those buffers joined the pass-through regions. They sit on the ``pt_in`` paths, whose hold budget counts
from the mean clock arrival while the entry flops at the west end of the lane are clocked later than the mean, so
each bit needed about four buffers. The lane's entry region is now much fuller than the plan assumed.

Global route
------------

No overflow, 536,010 um of wire, 15.6% of the resources (M2 36.3%, M3 24.6%, M4 13.0%, M5 6.5%, M6 12.1%,
M7 0.7%). Repair on the routed estimate met setup (+1.0 ps before, 226 hold buffers), but the incremental route
after detailed placement moved the figures back::

    Global route: WNS -20.8 ps, TNS -30.0 ps, hold -22.2 ps

The setup misses are two endpoints of the peak unit's window read (``u_peak/read_value[18]``, ``[11]``), and the
hold misses are registers of the peak unit's window store behind clock gates. Run 09's first pass had the same
pattern (-24.1 ps, hold -20.5 ps).

Detailed route, not finished
----------------------------

The first iteration left 21,374 violations, most of them on M2, where the cells' pins are reached::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Recheck             26   4191      0   2613      0    518      0    188      0    122      0     39
    Short                0   1899     79    448     21    205     37    113      2     44     12     12
    eolKeepOut           0   5436      0    704      0    480      0     84      0     28      0      0

It took 45 minutes (pin access alone about 15) and 24 GB, and the second iteration was at 11,404 violations after 40
more minutes when the session ended, so no routed database, GDS or final netlist came out of this run. Two routes
do not fit in the machine's memory together, so the routed run of 09's first pass was stopped to make room for this
one. The global route spread its demand evenly with a 0.25 adjustment on every layer and left M2 at 36%, three times
M4's share; the next run moves demand off M2 with a larger adjustment there before it spends another two hours in
detailed route.

That change was judged at global route, on this run's repaired database, with adjustments of 0.5 on M2, 0.35 on
M3 and 0.25 above (now the flow's setting). M2's demand fell from 264,285 to 204,577 (42.4% of its smaller
capacity) and M4's rose from 98,556 to 149,964, with 0.9% more wire (540,778 um), still no overflow, and better
timing after repair::

    Global route: WNS 10.3 ps, TNS 0.0 ps, hold -16.4 ps

against -20.8 ps and -22.2 ps before. Whether detailed routing now converges is not known yet: that run has not
been made.

Sign-off checks on the netlist
------------------------------

With no final database, the checks that judge the netlist and the placement were run on the global-route database
(``signoff run signoff/csm.toml --only gatesim,equiv,rtl,size,structure,crossings,placement,macros,grid``,
with that database as files.odb in a scratch clone). Detailed routing adds wires only, so these figures carry over
to the routed netlist, apart from placement, which fill will change::

    PASS  size         2 of 2 items passed, 40 s
            note: the design has 48292 of the 100000 cells planned
    PASS  structure    7 of 7 items passed, 43 s
    PASS  crossings    7 of 7 items passed, 113 s
    placement, grid, macros and equiv: every item passed (their only failures were the stale pending rows)
    gatesim: 22 of 23 items passed, 1301 s (every bench run on the synthesized and the global-route netlist,
             from three random starts and from all ones; the failing item was the stale pending row)
    OPEN  rtl          5 of 6 items passed, 604 s
            fail registers: 469 of 10428 registers' next states differ from the RTL: u_sequencer.fft_in_first,
            u_sequencer.fft_in_valid, u_sequencer.read_valid, u_sequencer.source_column, u_sequencer.source_row and 464 more
            note: 897 registers of the RTL have no partner: u_fft.stage1.g_lane[0].delay.taps[11][30], ...
            note: 992 registers of the final netlist have no partner: u_fft.stage1.g_lane[0].delay.taps[0][100]_reg, ...

The rtl check's points file holds 1,889 unmatched registers, 107 undecided and 5 that differ, all five in the
sequencer. The unmatched ones are the FFT's delay-line taps, which synthesis turns from an array of words into one
flat register and renames. The five differing sequencer registers are not analysed yet, so they count as a real
difference until shown otherwise, even though every bench run passes on the netlist (gatesim above). All five are
loaded from ``slot_kind``, which follows ``plan``, and synthesis had extracted ``plan`` as a state machine and
recoded it. A scratch synthesis with ``synth -nofsm`` (not committed), linked as the final netlist and checked with
``--only rtl``, gave the same five differing registers (and 102 undecided), so the recoding is not the cause. The
cause is still open.

Not run: power, ir, drc, lvs, routing, antenna, corners, parasitics, slack, clocks and electrical need the routed
database; the own clock-skew and port-margin checks need it too. Static IR drop (review finding R15) and the ECO
budget timing of the base (R9) are therefore still unmeasured.
