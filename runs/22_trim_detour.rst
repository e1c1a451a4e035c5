Run 22: the clock trim at global route, and run 20's route finished
===================================================================

Run 22 first ran the flow of 2713ba1 (the clock trim of runs/21) from synthesis
in build run22, 4 threads with 8 for global placement and global route. Up to
repair it gave exactly the trial's figures::

    Clock trim: pass 1, 49 groups delayed, 0 of them taken back, registers 294.8 to 339.4 ps
    Clock trim: pass 2, 8 groups delayed, 0 of them taken back, registers 298.7 to 339.4 ps
    Clock trim: pass 3, 2 groups delayed, 0 of them taken back, registers 300.2 to 339.4 ps
    Repair: WNS 28.5 ps, TNS 0.0 ps, hold 6.4 ps

At global route the hold repair started from -195.9 ps on 438 endpoints, and
the first pass left -187.1 ps after 800 buffers::

    [INFO RSZ-0046] Found 438 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -195.908 | -7648.896 | u_peak/window_store[1].store_row[5].store_entry[1].entry.value[26]_reg/SI
        final |       0 |     800 |            0 |    +0.3% | -187.091 | -2302.224 | u_peak/window_store[1].store_row[5].store_entry[1].entry.value[18]_reg/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Run 20, without the trim, had -68.9 ps there and closed it with 295 buffers. We
stopped the stage, took the trim out of the flow again (7336c83) and routed run
20's global route database in detail instead, since the flow files are then
those of run 20 and every key up to global route still matched.

Cause of the hold misses
------------------------

Afterwards we repeated the global route on run 22's repair database in a
scratch folder (3 threads) and read the worst hold path at both estimates. At
placement the path (a scan hop between two window store entries) held with
+6.4 ps. At global route every one of the 20 worst endpoints lies in one entry,
``u_peak/window_store[1].store_row[5].store_entry[1]``, and its capture clock
arrives 266.5 ps late in one buffer stage::

     4   68.2   24.2   25.9  273.5 ^ clkbuf_0_u_peak/window_store[1].store_row[5].store_entry[1].entry.gated_clk/Y (BUFx12f_ASAP7_75t_L)
     8   11.0   35.9  266.5  540.0 ^ clkbuf_2_2_0_u_peak/window_store[1].store_row[5].store_entry[1].entry.gated_clk/Y (BUFx12f_ASAP7_75t_L)
                            -195.9   slack (VIOLATED)

That entry's registers and its four branch buffers lie between y = 38 and 115 um, so its gated clock
has a trunk net over 77 um.
The global router laid the trunk's guides from y = 38.8 um up to the die's
north edge at 141.5 um (189 guides, M1 to M6), so the net carried 68.2 fF
against about 17 fF at placement.

The trunk, like 256 other clock nets (the 90 gated trunks of the peak unit
among them), carries a non-default rule that the tree builder adds by default,
double spacing at default width. The global router counts such a wire as two
tracks. Trunks of the tree stay on M4 to M7, so they go north and south only on
M5 and M7, and every window store entry has registers both south of the macro
row and in the 14 um channel between ``gen_half[0].gen_bank[3]`` and
``gen_half[1].gen_bank[3]``. Dozens of trunks therefore meet in the gcell
columns at x = 222.9 to 227.4 um. In the router's first pass one vertical edge
there had a capacity of 25 against a usage of 214, and 47 of the 52
overflowing gcells named this trunk. The overflow iterations then sent it
round the east bank to the north edge, 380.2 um of wire (GRT-0237) against a
pin half-perimeter of 68.9 um. 31 clock nets in all came out more than twice
their half-perimeter.

The trim buffers are not on this net. The trim's legalisation changed the
placement just enough to tip this column over, so dropping the trim was not
the fix. Two tries at global route only, on run 22's repair database (3
threads), after the detailed route had started:

======================================= ================= ================= =================
Global route on run 22's repair.odb     as run            rule taken off    clock layers M3-M7
======================================= ================= ================= =================
Before repair: WNS / TNS / hold         -60.1 / -121.8 /  7.5 / 0.0 / -5.1  7.0 / 0.0 / -8.4
                                        -195.9 ps
Trunk wire                              380.2 um          74.7 um           74.1 um
Hold buffers                            800, not closed   240               396
Flow's last line: WNS / TNS / hold      --                8.0 / 0.0 / 5.1   9.2 / 0.0 / -0.3
Overflow                                0                 0                 0
======================================= ================= ================= =================

Taking the rule off the clock nets before global route keeps the trim and
ends at WNS +8.0 ps and hold +5.1 ps, against run 20's +8.0 and +2.7 ps. The
cleaner form builds the tree with ``clock_tree_synthesis -apply_ndr none``. We
ran that with the trim from run 22's placement through global route in a
scratch build (flow of 2713ba1 with that one flag), while the detailed route
below went on::

    Repair: WNS 28.5 ps, TNS 0.0 ps, hold 6.4 ps
    [INFO RSZ-0046] Found 220 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 240 hold buffers.
    Global route: WNS 8.0 ps, TNS 0.0 ps, hold 5.1 ps

``scripts/clock_skew.tcl`` read 38.8 ps of register skew on its global route
database (SS, placement estimate, registers 298.4 to 337.2 ps). It has not
been routed in detail, so the effect of default spacing on the tree's trunks
on DRC and on clock crosstalk is not known. It is the first change for the
next run.

Detailed route
--------------

Run 20's global route database was routed in detail by the flow of 7336c83 on
12 threads (``DETAIL_ROUTE_THREADS``), in 2 h 58 min with a peak of 30.8 GB.
The counts follow run 20's to the violation, so the route is repeatable at
a fixed thread count as well as across 8 and 12 threads::

    iteration 0            19,960   34 min
    iteration 1             2,620   37 min
    iteration 2             1,859   29 min
    iteration 3               127   23 min
    iteration 4                 9   11 min
    iteration 5 (guides)        2   43 min, one worker alone for the last 42 min
    iteration 6 (guides)        2    0 min
    iteration 7 (stubborn)      0    1 min

The single worker of iteration 5 is what run 20 was waiting on when its
session closed. A guide-tile worker spans the guides of the nets at its
markers, so a net with guides across the die, such as a detoured clock trunk,
makes one large worker. That is a guess that fits the log and was not checked.

The route was started with ``-drc_report_iter_step 1`` (9491201) so that each
iteration would leave its markers, but no such report appeared in the build
folder during the run. The final route_drc.rpt is empty, as the router ended
with no violation.

Final database and sign-off
---------------------------

Fill, extraction and stream followed (``make gds``), and then the whole
``signoff run signoff/csm.toml -j 6 --record`` (56 min, beside the revision's
detailed route) and the own checks. The flow's extracted report gave::

    Final: WNS 32.5 ps, TNS 0.0 ps, hold 3.4 ps

The command's verdict::

    SIGNOFF FAIL csm (not signed off): 23 passed; failed: ir, drc, slack; open: clocks, electrical

Slack, IR and DRC failed only because their pending rows no longer had a miss
under them ("nothing fails under the pending row csm:slack: remove the row"),
so those rows are gone from signoff/pending. What is still open:

- clocks: ``slew/func/TT: 210.99 ps (at most 60),
  u_peak/window_store[1].store_row[6].store_entry[5].entry.value[21]_reg/CLK;
  9 of 11220 pins over``, the same in shift mode. Port skew passed. The pins
  are behind one window store entry's gate, which fits the detour above, but
  the net was not traced.
- electrical: ``slew/func/SS: 7 pins over; worst place5435/A 0.3426 ns (at
  most 0.32)``, and ``port_buffers: 1 ports meet logic with no buffer or pad
  between: scan_in[10]``. place5435 is a BUFx3 on a lane net driven by the
  INVx2 ``u_pass_through/_0955_``; five of the others are in the transpose
  unit.

Worst paths (signoff's timing folder, func mode)::

    SS setup  0.0325  u_front_end/log_weight[9]_reg -> u_front_end/product_high[19]_reg
    SS setup  0.0356  u_front_end/log_weight[1]_reg -> u_front_end/product_low[19]_reg
    FF hold   0.0034  u_transpose/macro_address[32]_reg -> u_transpose/gen_half[1].gen_bank[0].memory/macro
    FF hold   0.0054  u_peak/peak_b_y[1]_reg -> u_peak/delta[12]_reg

IR (static, 85.2 mW at func TT, fed from the 81 VDD and 63 VSS points under
the assumed pads)::

    VDD  Worstcase IR drop: 1.74e-02 V   Percentage drop  : 2.49 %
    VSS  Worstcase IR drop: 1.86e-02 V   Percentage drop  : 2.66 %

DRC: ``drc 3 of 4 items passed``, the fourth being the pending row. The deck
ran on 90 of the 450 windows, and 35,417 markers lie in 16 rules that stock
blocks break too, which the command does not judge. M6.W.2 and V7.M7.EN.1 are
gone.

============================== ================== ==================
Whole sign-off                 run 13             run 22
============================== ================== ==================
Setup at SS                    -79.1 ps           +32.5 ps
Hold at FF                     -24.7 ps           +3.4 ps
Shift hold                     -192.7 ps          +3.4 ps
IR drop VDD / VSS              4.49% / 4.65%      2.49% / 2.66%
Clock slew at TT               132.9 ps           211.0 ps (9 pins)
Port skew                      48.0 ps            passes
Signal slew over 320 ps        140 pins, 569 ps   7 pins, 342.6 ps
DRC rules judged               M6.W.2, V7.M7.EN.1 none
Power                          84.9 mW            85.2 mW
Wire length                    430,690 um         440,140 um
============================== ================== ==================

Own checks on the final database: ``make port-margin`` passed (frame inputs
307.0 ps and pass-through outputs 343.1 ps at 355 ps; 202.0 and 253.1 ps at
the revision's 460 and 445 ps), and so did the floorplan, utilization (51.58%)
and SLVT share (1,983 of 54,463 cells, 3.6%). ``make scan-shift`` and ``make
reset-xcheck`` first stopped on a missing model for ICGx4_ASAP7_75t_L, the
clock gate since 7ada0b8, and passed once the model was added (eaac12f).
``make clock-skew`` failed::

    clk      registers   11092    247.1    279.0    336.7     89.6
    FAIL clk register skew 89.6 ps exceeds 60.0 ps

The make recipe stops after the SS report, so FF was not measured.

Macro leads on the final database (the same report) run from 32.6 ps
(``gen_half[1].gen_bank[3]``) to 69.2 ps (``gen_half[0].gen_bank[1]``).

The revision on this base
-------------------------

``make eco`` ran on the new final database beside the sign-off run. Its edit,
repair and incremental global route took 5 minutes::

    ECO: 258 exit pins from x 274.572 to 290.832 um, 264 slots from x 274.480 um
    ECO: 774 exit stage cells moved toward their pins, 258 exit flops in 59 rows, at most 10.91 um along a row
    ECO: 0 added (), 0 resized, 772 moved, 0 removed: 772 of 54473 cells (1.42%), 1051 nets routed again
    WNS 8.0 ps, TNS 0.0 ps, hold 2.7 ps

The figures are the global-route estimate and the edit's own count, not the
project's count script, which needs the revision's final database. The
revision's detailed route (8 threads) keeps the untouched nets' wires but still
visits the whole die in its first iterations: iteration 0 ended with 1,658
violations after 40 minutes, and we stopped it for the session's end halfway
through iteration 1, at 1,193 violations 15 minutes in. No DRT-1231 stop had come by then. Nothing of the
revision was extracted or signed off.
