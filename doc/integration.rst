================================
Karlskrona-CSM integration notes
================================

Karlskrona-CSM is a flat hard block with 795 signal pins. It takes diffraction frames on its west edge, returns
records and takes register accesses on its north edge, and carries the chip's raw-frame bus along its south edge. It
comes in two revisions, both routed and signed off in run 36 (release 1.3): the base, and the top-level I/O revision
(the ECO), a script on the routed base. These notes list what the chip has to provide, what it can rely on, and which views
it takes. The ports and registers themselves are specified in the Karlskrona-CSM interface document.


Pins and sides
==============

+------------------------+--------------------------------------------------------+--------+------------------------------------+
| Interface              | Ports                                                  | Pins   | Side                               |
+========================+========================================================+========+====================================+
| Frame input            | ``frame_data[31:0]``, ``frame_valid``, ``frame_sof``,  | 36     | West, above the lane               |
|                        | ``frame_sol``, ``frame_ready``                         |        |                                    |
+------------------------+--------------------------------------------------------+--------+------------------------------------+
| Pass-through entry     | ``pt_in_data[255:0]``, ``pt_in_valid``, ``pt_in_sof``  | 258    | West, in the lane, M4 and M6       |
+------------------------+--------------------------------------------------------+--------+------------------------------------+
| Pass-through exit      | ``pt_out_data[255:0]``, ``pt_out_valid``,              | 258    | East, in the lane, M4 and M6       |
|                        | ``pt_out_sof``                                         |        |                                    |
+------------------------+--------------------------------------------------------+--------+------------------------------------+
| Results                | ``result_data[127:0]``, ``result_valid``,              | 130    | North, east part                   |
|                        | ``result_ready``                                       |        |                                    |
+------------------------+--------------------------------------------------------+--------+------------------------------------+
| Register port          | ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``,   | 77     | North, west part                   |
|                        | ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_ack``,   |        |                                    |
|                        | ``reg_rdata[31:0]``                                    |        |                                    |
+------------------------+--------------------------------------------------------+--------+------------------------------------+
| Scan                   | ``scan_en``, ``test_mode``, ``scan_in[15:0]``,         | 34     | North, west part                   |
|                        | ``scan_out[15:0]``                                     |        |                                    |
+------------------------+--------------------------------------------------------+--------+------------------------------------+
| Core clock and reset   | ``clk``, ``rst_n``                                     | 2      | South, west of centre              |
+------------------------+--------------------------------------------------------+--------+------------------------------------+

In release 1.3 (run 36, the views' pin table), as in release 1.2, the base has 294 pins on the west edge (167 on M4,
127 on M6), 241 on the north edge (128 on M5, 113 on M7), 258 on the east edge (147 on M4, 111 on M6), and ``clk``
(M5, x = 134.316 um) and ``rst_n`` (M5, x = 133.356 um) on the south edge. Release 1.1's base had the same counts by
edge, with 138 and 103 of the north edge's pins on M5 and M7, and ``clk`` and ``rst_n`` at x = 135.276 um (M5) and
134.288 um (M7). The pin table in the views gives every port's edge, layer and position. The pass-through lane is a
16 um strip along the south edge, and its pins sit at the lane's two ends (``pt_out_*`` at y = 1.644 to 17.772 um on
the east edge in the base). The revision moves those 258 to the south edge (below). Release 1.3 keeps release 1.2's
core, 287.334 x 137.160 um, and die, 290.574 x 140.400 um (40,797 um2), sized for the netlist with release 1.2's
clock gates; release 1.1's were 289.332 x 138.240 um and 292.572 x 141.480 um (41,393 um2). Within a release the
revision keeps the base's outline.


Clocks and resets
=================

The chip provides ``clk`` at 1.125 GHz in normal operation and 100 MHz in scan shift, entering from the south, and
``reg_clk`` at 100 MHz with no phase relation to ``clk``. Port budgets count from the mean clock arrival at the
block's registers, as the Karlskrona-CSM specification, section Port budgets, defines them.

+------------------------------------+-------------------+-------------------+------------------------+
| Ports                              | Base              | ECO               | Mode                   |
+====================================+===================+===================+========================+
| ``frame_*`` inputs                 | 355 ps            | 460 ps            | func                   |
+------------------------------------+-------------------+-------------------+------------------------+
| ``frame_ready``, ``result_*``      | 355 ps            | 355 ps            | func                   |
+------------------------------------+-------------------+-------------------+------------------------+
| ``pt_in_*``                        | 355 ps            | 355 ps            | func                   |
+------------------------------------+-------------------+-------------------+------------------------+
| ``pt_out_*``                       | 355 ps            | 445 ps            | func                   |
+------------------------------------+-------------------+-------------------+------------------------+
| ``reg_*``                          | 4 ns              | 4 ns              | func                   |
+------------------------------------+-------------------+-------------------+------------------------+
| ``scan_*``                         | 40% of the period | 40% of the period | func                   |
+------------------------------------+-------------------+-------------------+------------------------+
| every port                         | 4 ns (40%)        | 4 ns (40%)        | shift                  |
+------------------------------------+-------------------+-------------------+------------------------+

``rst_n`` resets the engine and ``reg_rst_n`` the register port. Both are active low, may be asserted and released at
any time, and must each stay low for at least 40 ns. Either may be applied alone. ``rst_n`` does not reset the
pass-through. After ``rst_n`` the frame source must start again at a frame boundary, because the block counts beats
from reset. ``result_valid`` also falls during ``rst_n`` without a transfer, and the consumer must accept that. The
register master should be reset together with ``reg_rst_n``, because a ``reg_req`` that is still high when
``reg_rst_n`` is released starts a new transfer.

``scan_en`` and ``test_mode`` must be 0 in normal operation. In scan shift both are 1, and ``test_mode`` lets
``rst_n`` and ``reg_rst_n`` drive the internal resets directly. The flow stitches 16 chains between ``scan_in`` and
``scan_out``.


Register port
=============

The register port uses a four-phase handshake on ``reg_clk``. The master raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` held stable, the block raises ``reg_ack`` (with ``reg_rdata`` for a read), the master
lowers ``reg_req`` and the block lowers ``reg_ack``. A transfer crosses into ``clk`` and back, so it takes several
``reg_clk`` cycles and the master must wait for ``reg_ack`` rather than count cycles. Configuration writes take effect
on the next ``COMMIT``. ``CAPABILITY`` (0x03) reads 1, the FFT samples per cycle of this build, which gives a frame
period of 8,192 ``clk`` cycles.


Pass-through
============

``pt_out_*`` repeats ``pt_in_*`` exactly two ``clk`` cycles later. The two stages have no reset, no enable and no
clock gate, so in func mode neither reset nor backpressure on the block's own streams ever disturbs the bus. In scan
shift the stages are on the scan chains like every other flop except the synchronizer stages, so ``pt_out_*`` carries
scan data while ``scan_en`` is 1.


Power
=====

The block's grid ends in an M8/M9 mesh, and VDD and VSS are pins on the M9 straps (26 VDD and 27 VSS shapes in run
36). For static IR drop we assume that the chip's bump array feeds each rail through 16 um pads on a 50 um pitch, with
VDD and VSS offset by 25 um, and that the top connects the block at the M9 points under those pads. We place the VDD
pads at (25 + 50i, 25 + 50j) um from the block's origin and the VSS pads 25 um east of them. The sign-off
configuration (``signoff/csm.toml``, section ``[power]``) takes three points on each M9 strap under a pad as the
sources, 81 for VDD and 63 for VSS (``scripts/power_sources.tcl`` prints them from the database), with the power of
the func mode. If the chip's pad array falls differently on the block, the block's IR result no longer holds and must
be repeated.

The block's share of the drop budget is 3% per rail, measured from those M9 points to the cell pins, with the SRAM
macros at 3 mW (``fakeram_256x128``) and 1.5 mW (``fakeram_256x64``). The drop from the bumps to the M9 points is the
top's share and adds to ours. The sign-off of run 36 (release 1.3, runs/36) measures 82.4 mW (func, TT, the bench's
workload activity) and a worst static drop of 11.2 mV (1.60%) on VDD, in the middle of the pass-through lane (x =
145.6 um, y = 3.5 um), and 11.1 mV (1.58%) on VSS, at an output buffer of the exit pins (x = 287.5 um, y = 2.2 um).
The revision's sign-off run measures 11.9 mV (1.70%) on VDD and 12.3 mV (1.76%) on VSS, both at output buffers of its
exit pins in the core's south-east corner (x = 281.2 and 285.8 um, y = 3.0 and 2.2 um), which the grid's east edge
strap feeds. The chip should count on 1.8% for the block under these feed assumptions. Release 1.2 had 1.57% and
1.55% (revision 1.63% and 1.74%), release 1.1 1.78% and 2.04% at the entry stage's west edge, and release 1.0 2.42%
and 2.58%.

The power behind these figures is the sign-off command's, and it is larger than the specification's. Of the 82.4 mW,
23.8 mW is logic (5.8 mW clock, 10.5 mW sequential, 7.4 mW combinational) and 58.6 mW is the ten macros; release
1.2's logic drew 23.9 mW and release 1.1's logic drew 26.7 mW. The
fakeram Liberty gives each macro 3.16 mW at the bench's activity (3.03 mW internal, 0.13 mW leakage), and the command
adds the specification's macro power on top of that, so the macros draw 31.6 mW from Liberty and 27.0 mW from the
specification, where the specification alone gives 27 mW. The static IR figures are therefore pessimistic against the
specification's macro power. We take them as the command gives them and change no limit.

Top-level I/O revision
======================

The ECO raises the frame input budget from 355 ps to 460 ps and the pass-through output budget from 355 ps to 445 ps.
It moves ``pt_out_data[255:0]``, ``pt_out_valid`` and ``pt_out_sof`` from the east edge to the eastern half of the
south edge, directly below the second pass-through stage at the lane's east end. Every other pin, the clock tree, the
macros and the outline stay as in the base. The 258 pins need about 25 um of edge at two-track spacing on M5, so they
fit at the east end of the south edge, well clear of ``clk`` and ``rst_n``. The frame input flops sit at their pins,
so the larger input budget costs only wire that is already short, and the lane never carries a second copy of the bus.

The base must therefore keep at least 130 ps of slack on the frame inputs and 120 ps on the pass-through outputs,
which leaves 25 ps and 30 ps after the ECO's added 105 ps and 90 ps. In run 36 (release 1.3, runs/36) the routed
base had 231.3 ps and 350.8 ps at 355 ps, and the routed revision 126.4 ps on the frame inputs at 460 ps and 235.0 ps
on the pass-through outputs at 445 ps (``make eco-port-margin``). Its 258 exit pins lie on the south edge at x =
273.036 to 288.784 um, so that edge has 260 pins with ``clk`` and ``rst_n`` (138 on M5, 122 on M7), the east edge
none, and the west and north edges keep the base's. Of the base's 50,930 placed cells and macros (taps, endcaps,
decaps and fill apart), 766 moved and one, the pass-through inverter ``u_pass_through/_0871_``, was swapped from LVT
to SLVT for the slew behind the exit pins (767, 1.51%); none was added or removed. 1,058 nets were routed again, by
``make eco-change-count`` and by the sign-off command's own count alike (the views' ``csm_eco_changes.rpt`` lists
them).

Until the top approves the ECO, the chip builds on the base. The two databases differ only in the exit pins, their
nets and the instances that the ECO changes, and the ECO's views list those changes.


Views
=====

The views are built from a routed revision and never committed. ``make views`` builds the base's from
``build/csm/final.odb`` and ``final.gds`` with ``constraints/func.sdc`` and ``constraints/shift.sdc`` into
``build/views/csm/``. ``make views-eco`` builds the ECO's from ``build/csm_eco/final.odb`` and ``final.gds`` with
``eco/func.sdc`` and ``constraints/shift.sdc`` into ``build/views/csm_eco/``. Both are one recipe, set by ``REVISION``
(the folder under ``build/``) and ``VIEW_SDCS`` (one SDC a mode, named after the mode). Files are named after the
revision, and the cell is ``csm`` in both.

+-------------------------------+-----------------------------------------------------------------------------+
| File                          | Contents                                                                    |
+===============================+=============================================================================+
| ``csm.gds``                   | Copy of the revision's ``final.gds``. The SRAMs are abstracts without       |
|                               | layout.                                                                     |
+-------------------------------+-----------------------------------------------------------------------------+
| ``csm.lef``                   | Abstract from ``write_abstract_lef -bloat_occupied_layers``. Every layer    |
|                               | from M1 to M9 is blocked over the whole outline, and VDD and VSS are pins   |
|                               | on the M9 straps.                                                           |
+-------------------------------+-----------------------------------------------------------------------------+
| ``csm.v``                     | Gate netlist without supply pins and without fillers, decaps and taps, for  |
|                               | timing and simulation.                                                      |
+-------------------------------+-----------------------------------------------------------------------------+
| ``csm.pg.v``                  | Gate netlist with supply pins and every cell, for LVS.                      |
+-------------------------------+-----------------------------------------------------------------------------+
| ``csm_pins.txt``              | Every port with its direction, edge, layer and centre, queried from the     |
|                               | database, with counts by edge and layer.                                    |
+-------------------------------+-----------------------------------------------------------------------------+
| ``csm_func.sdc``,             | Each mode's SDC as read by OpenSTA at SS and written back with              |
| ``csm_shift.sdc``             | ``write_sdc`` (ps, fF). Port delays keep their reference pin, the register  |
|                               | clock pin nearest the mean arrival at SS.                                   |
+-------------------------------+-----------------------------------------------------------------------------+
| ``csm_MODE_CORNER.lib``       | Liberty model from ``write_timing_model`` for func and shift at SS, TT and  |
|                               | FF, one OpenROAD session each.                                              |
+-------------------------------+-----------------------------------------------------------------------------+
| ``csm.spef``                  | Parasitics from OpenRCX with the kit's rules. ASAP7 has one rule set, so    |
|                               | the one file serves SS, TT and FF.                                          |
+-------------------------------+-----------------------------------------------------------------------------+
| ``timing/csm_MODE_CORNER_*``  | Setup and hold reports of each mode at each corner with that SPEF.          |
+-------------------------------+-----------------------------------------------------------------------------+
| ``csm_VDD_ir.rpt``,           | Static IR report of each rail, taken from the sign-off run of the same      |
| ``csm_VSS_ir.rpt``            | database (``build/signoff/REVISION/ir/``).                                  |
+-------------------------------+-----------------------------------------------------------------------------+
| ``csm_eco_changes.rpt``       | ECO only: instances added, resized and moved and nets rerouted against the  |
|                               | base.                                                                       |
+-------------------------------+-----------------------------------------------------------------------------+

The models are made from a copy of the mode's SDC without ``set_driving_cell``, because ``write_timing_model`` counts
the clock port's driving cell into every arc. On run 13 at FF this adds 9 ps to clock-to-output and 7 ps to the hold
requirement of the inputs. The SRAMs have one typical view, which every corner uses with the SDC's 10% derate, so the
TT model differs from SS and FF only in the standard cells. The models leave out the SDC's derates and port delays,
which the top applies itself.

Each Liberty corner is read in a session of its own, because a session with several corners loaded gave the fast model
the slow clock-to-output. The IR report is only taken from a sign-off run whose inputs list this very database, and the
target fails otherwise.

The views of run 36 (release 1.3, runs/36) were built in its build folder from a checkout of the release commit,
``make views`` in 7 minutes and ``make views-eco`` in 7, on 4 threads, beside the two ``--release`` runs. Their IR
reports come from the sign-off runs of ``make signoff`` on the same databases (``build/signoff/csm`` and
``build/signoff/csm_eco``, the default ``VIEW_SIGNOFF``). They give the following slack, each corner in a session of
its own with the one SPEF.

+--------+--------+-------------------------------+-------------------------------+
| Mode   | Corner | Base: setup / hold WNS ps     | Revision: setup / hold WNS ps |
+========+========+===============================+===============================+
| func   | SS     | 29.6 / 10.2                   | 29.6 / 10.2                   |
+--------+--------+-------------------------------+-------------------------------+
| func   | TT     | 183.3 / 7.7                   | 183.1 / 7.7                   |
+--------+--------+-------------------------------+-------------------------------+
| func   | FF     | 264.3 / 3.1                   | 262.3 / 3.1                   |
+--------+--------+-------------------------------+-------------------------------+
| shift  | SS     | 5167.3 / 18.1                 | 5167.2 / 18.1                 |
+--------+--------+-------------------------------+-------------------------------+
| shift  | TT     | 5368.2 / 10.0                 | 5367.9 / 10.0                 |
+--------+--------+-------------------------------+-------------------------------+
| shift  | FF     | 5478.0 / 3.1                  | 5477.9 / 3.1                  |
+--------+--------+-------------------------------+-------------------------------+

Release 1.2's views (run 33) had 33.5 ps of setup at SS and 2.3 ps of hold at FF in func and in shift, and 225.9 ps
of setup at TT in func, where release 1.3's worst TT path is a pass-through entry input (``pt_in_data[10]``).
Release 1.1's views (run 27) had 30.8 ps of setup at SS and 8.6 ps of hold at FF in func, and 8.5 ps and 8.1 ps of
hold at FF in shift in the base and the revision. Release 1.0's views (run 24) had 33.5 ps of setup at SS and 4.1 ps
of hold at FF in func, and 7.9 ps of hold at FF in shift in the revision. Run 13's views had -79.1 ps of setup at SS
and -24.7 ps of hold at FF in func, and -192.7 ps of hold in shift.
