============================
Karlskrona-CSM design review
============================

The Karlskrona-CSM architecture (the plan) was reviewed before any design work by reviewers who had no part in it and
saw only the requirements and the plan. They worked concrete cases through it and reported only faults that they could
show. R1 to R15 are their findings. R16 to R20 came from a second reading of the plan, and R21 from the reference
model. Every fix below is part of the design as specified, and the last column names the bench run, model check or
flow step that covers it.

+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| Finding | Failing case                          | Severity | Fix, or reason for none                | Covered by                 |
+=========+=======================================+==========+========================================+============================+
| R1      | With a gap of about 78 cycles, column | high     | A 32-beat row buffer, and a row starts | stalls, workload           |
|         | 0 of frame N entered the FFT while    |          | only when complete. The gap is whole   |                            |
|         | its delay lines held part of a row of |          | slots, the FFT never stalls and runs   |                            |
|         | frame N+1. A short drop of            |          | idle slots, and an assertion checks    |                            |
|         | ``frame_valid`` in the gap did the    |          | that its input changes only at slot    |                            |
|         | same.                                 |          | boundaries.                            |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| R2      | With ``result_ready`` low for 10,000  | high     | A column pass starts only with a       | backpressure               |
|         | cycles, the record of frame N+2 had   |          | result credit, so at most two records  |                            |
|         | nowhere to go and was lost, or frame  |          | wait. The held column passes stop the  |                            |
|         | N+3 used stale windows.               |          | rows and then ``frame_ready``.         |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| R3      | The specification's limits named no   | high     | Every port gets a BUFx4_ASAP7_75t_L    | signoff run --early in CI  |
|         | port driver, so the timing check      |          | driver and a 10 fF load in the         |                            |
|         | failed on every input in both modes.  |          | specification's limits.                |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| R4      | A two-lane FFT built for samples n    | medium   | Both passes feed samples n and n+1 in  | workload, impulse          |
|         | and n+32 received pixels x and x+1,   |          | natural order and the FFT separates    |                            |
|         | so every row came out wrong.          |          | the lanes. Banks follow row bits 0 and |                            |
|         |                                       |          | 1, so a column read of rows r and r+1  |                            |
|         |                                       |          | hits two banks. The finding applies to |                            |
|         |                                       |          | the two-lane build. At one lane, as    |                            |
|         |                                       |          | built, the impulse run still checks    |                            |
|         |                                       |          | that rows and columns pair up.         |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| R5      | ``reg_ack`` rose with a zero          | medium   | Handshake flops are cleared by both    | reset_core, reset_register |
|         | ``reg_rdata`` while the core was in   |          | resets. A transfer not yet             |                            |
|         | reset, and ``frame_ready`` still      |          | acknowledged is redone after both      |                            |
|         | accepted a beat at the edge after     |          | resets end. Port outputs fall before   |                            |
|         | ``rst_n`` fell.                       |          | the logic is cleared (R18). Each reset |                            |
|         |                                       |          | lasts at least 40 ns.                  |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| R6      | A vacuum frame put the maximum on the | medium   | The maximum is searched within radius  | degenerate                 |
|         | window edge without an outer          |          | 2 (or 1). An axis whose denominator is |                            |
|         | neighbour, and a blanked beam gave a  |          | not negative skips the divider, gets   |                            |
|         | zero denominator and an all-ones      |          | offset 0 and the invalid flag, and the |                            |
|         | quotient, so the tracker drifted.     |          | tracker keeps that window.             |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| R7      | Nothing checked the tracking bound,   | medium   | The bench prints and asserts           | workload                   |
|         | so a design with 3,000 cycles from    |          | ``track_cycles``, and the              |                            |
|         | last pixel to result would have       |          | specification's limits hold it to      |                            |
|         | passed.                               |          | 4,700 cycles at one lane as built      |                            |
|         |                                       |          | (2,600 at two).                        |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| R8      | A 12 um lane holds only 218 of the    | medium   | The lane is 16 um (291 pin sites) and  | floorplan check in CI      |
|         | 258 pass-through pins at two-track    |          | the FFT band 34 um.                    |                            |
|         | spacing.                              |          |                                        |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| R9      | The revision adds 105 ps to the frame | medium   | The base closes with 130 ps on the     | placed timing run          |
|         | inputs, so a base path with 100 ps of |          | frame inputs and 120 ps on the         |                            |
|         | slack ends at -5 ps.                  |          | pass-through outputs, and is also      |                            |
|         |                                       |          | timed at the revision's budgets.       |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| R10     | A 760 ps stage budget left out the    | medium   | Pipeline depths are set against about  | placed timing run          |
|         | flop's clock to output, its setup and |          | 690 ps.                                |                            |
|         | the clock OCV, which leave about 690  |          |                                        |                            |
|         | ps.                                   |          |                                        |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| R11     | The gap was not whole slots and one   | low      | G is derived in whole slots and the    | workload                   |
|         | lane had no budget. Four divides of   |          | budget at both lane counts. The        |                            |
|         | width 42 took 180 of about 300        |          | divider is 24 bits wide, 108 cycles    |                            |
|         | cycles.                               |          | for four divides.                      |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| R12     | Sixteen-bit deformation entries made  | low      | Position 8, flags 8, four vector       | workload                   |
|         | a 138-bit record.                     |          | components and four deformation        |                            |
|         |                                       |          | entries of 14 bits each, 128 bits.     |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| R13     | The cell ceiling of 100,000 is twice  | not      | Synthesis settings alone move the      | signoff run --early in CI  |
|         | the estimate, so a netlist far above  | changed  | count by half. The count at first      |                            |
|         | the plan still passes the size check. |          | synthesis and the FFT_LANES choice     |                            |
|         |                                       |          | hold the size. Trial synthesis gave    |                            |
|         |                                       |          | 54,894 cells at one lane and 71,489 at |                            |
|         |                                       |          | two, so one lane is built.             |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| R14     | The plan listed a project script for  | low      | Our script measures clock skew and     | the command's own clock    |
|         | port skew, which the sign-off command |          | insertion delay over all sinks, SRAM   | check                      |
|         | already checks.                       |          | clock pins included, and port skew is  |                            |
|         |                                       |          | left to the command.                   |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| R15     | The IR margin is thin at about 2      | note     | Feeds sit under the 16 um pads, the    | first routed sign-off run  |
|         | W/mm2 with point feeds on a 50 um     |          | grid is measured at the first routed   |                            |
|         | pitch. No failure was shown.          |          | run, and M7 straps go over the macro   |                            |
|         |                                       |          | row if the drop exceeds 2.5%.          |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| R16     | A neighbour in the outer ring larger  | medium   | The fit is invalid when either         | degenerate                 |
|         | than the inner maximum passed the     |          | neighbour exceeds the maximum, and the |                            |
|         | denominator test. With p0 = 100, pm = |          | offset is clamped to half a pixel.     |                            |
|         | 0 and pp = 150 the offset was 1.5     |          |                                        |                            |
|         | pixels, unbounded and unflagged.      |          |                                        |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| R17     | The first line of a scan had no       | medium   | Start vectors in START_A and START_B,  | lines, registers,          |
|         | previous line, so its windows were    |          | the SCAN_START command, and reset sets | reset_core                 |
|         | undefined.                            |          | the scan-start flag. The first frame   |                            |
|         |                                       |          | of a scan takes its windows from the   |                            |
|         |                                       |          | start vectors.                         |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| R18     | The asynchronous reset gating of      | medium   | Assertion and release are both         | reset_core, reset_register |
|         | ``frame_ready`` and ``reg_ack`` could |          | synchronized, and the port handshake   |                            |
|         | change them inside a neighbour's      |          | outputs are cleared by flops one cycle |                            |
|         | setup window.                         |          | before the internal reset.             |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| R19     | Resetting the engine would cut the    | high     | The pass-through stages have no reset  | pass_through, reset_core   |
|         | chip's raw-frame bus.                 |          | and no clock gate.                     |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| R20     | A DOSE_FLOOR write between frames     | medium   | Pending and active register sets with  | registers                  |
|         | could land after a frame had started, |          | COMMIT, and a snapshot of the active   |                            |
|         | so its later rows used another floor. |          | set per frame at row 0.                |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| R21     | A parabola through the three powers   | high     | The parabola is fitted to the 14-bit   | model/test_model.py        |
|         | pulled every offset toward the whole  |          | log2 of the powers, using the front    | recovery check, the        |
|         | pixel, so strain read at 0.5 to 0.66  |          | end's table, and the neighbour test    | bench's record comparison  |
|         | of its value. The model showed it on  |          | stays on the powers. The workload case |                            |
|         | the workload case, with e_xx 0.0232   |          | now reads 0.0328 for 0.035, with a     |                            |
|         | for 0.035 and a largest error of      |          | largest error of 0.0049.               |                            |
|         | 0.0124.                               |          |                                        |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+

Fixes seen to fail
------------------

Each covering test was run once against a scratch copy of the RTL, the flow settings or the model with that fix
broken, to see that the test catches its loss (runs/14_review_tests.rst gives the breaks, commands and failure lines).

+---------+------------------------------------------------------------------------------------------------------------+
| Finding | Outcome without the fix                                                                                    |
+=========+============================================================================================================+
| R1      | With the FFT input source switched mid-row, stalls stops at the ``source_at_boundary`` assertion.          |
+---------+------------------------------------------------------------------------------------------------------------+
| R2      | The fix has two guards, the column pass credit and the result port's ready. With either one broken,        |
|         | backpressure still passes, because the other holds. With both broken, it reports that ``frame_ready`` did  |
|         | not stay low and that four records are missing.                                                            |
+---------+------------------------------------------------------------------------------------------------------------+
| R4      | With the two pixels of a beat swapped, impulse reports a record mismatch at its first frame.               |
+---------+------------------------------------------------------------------------------------------------------------+
| R5      | Without the reset gating of ``frame_ready``, reset_core reports ``frame_ready`` high while the core is in  |
|         | reset. The reset_register run also checks, cycle by cycle, which write cut by ``reg_rst_n`` lands.         |
+---------+------------------------------------------------------------------------------------------------------------+
| R6      | With the maximum searched over the whole window, degenerate reports a mismatch on the vacuum case.         |
+---------+------------------------------------------------------------------------------------------------------------+
| R7      | With 3,000 more cycles before each record, workload fails on ``track_cycles 7569 above 4700``.             |
+---------+------------------------------------------------------------------------------------------------------------+
| R8      | With a 12 um lane in the settings, the floorplan check fails ``lane_regions`` on run 13's placement.       |
+---------+------------------------------------------------------------------------------------------------------------+
| R11     | With the gap one slot short, workload stops at the transpose's ``single_port`` assertion. The divider      |
|         | budget was not broken.                                                                                     |
+---------+------------------------------------------------------------------------------------------------------------+
| R12     | With one deformation entry a bit short, workload reports a record mismatch.                                |
+---------+------------------------------------------------------------------------------------------------------------+
| R16     | Without the neighbour test, degenerate reports a mismatch on the edge_peak case.                           |
+---------+------------------------------------------------------------------------------------------------------------+
| R17     | Without the scan start as a line start, lines reports a mismatch at the scan start of position 14.         |
+---------+------------------------------------------------------------------------------------------------------------+
| R18     | With ``warning`` no earlier than the reset, reset_core and reset_register report ``frame_ready`` and       |
|         | ``reg_ack`` high during reset.                                                                             |
+---------+------------------------------------------------------------------------------------------------------------+
| R19     | With the pass-through cleared by the core reset, pass_through reports wrong output data.                   |
+---------+------------------------------------------------------------------------------------------------------------+
| R20     | With the dose floor taken at every row, registers reports a mismatch on the config_change case.            |
+---------+------------------------------------------------------------------------------------------------------------+
| R21     | With the parabola fitted to the powers, the model's strain recovery test fails at 0.0085 against 0.008.    |
+---------+------------------------------------------------------------------------------------------------------------+

R3, R13 and R14 are covered by the sign-off command's own checks and limits, which we do not break or test. R9 and
R10 need a placement with less margin, which cannot be made cheaply, so they were not shown. The port margin check
that times the routed design at both budgets failed once on an SDC with a raised budget (runs/own_checks.rst). R15
was not broken either. Run 13 measured a drop of 4.49%, over the finding's 2.5%, and the sign-off IR check failed on
it.

On run 24's routed base (runs/24): R9 holds with 308.8 ps on the frame inputs and 349.7 ps on the pass-through
outputs at 355 ps, and 203.8 ps and 259.7 ps at the revision's budgets (``make port-margin``). For R10, the setup
paths that remain are the front end's log-weight product, the worst at +33.5 ps at SS, so no stage is over its
budget. For R15, the drop was 2.42% on VDD and 2.58% on VSS, under the 3% limit but still 0.08 points over the
finding's 2.5% on VSS; the worst point was in the die's south-west corner, not over the macro row. Run 25 added a
second pair of wide M5 straps halfway between the lane straps of the end stages. Its routed base signed off at 1.78%
and 2.06%, but the straps at the exit stage took the revision's pin slots, and the revision's floorplan check failed.
Release 1.1 keeps the half-pitch straps at the entry stage only. Its base signed off at 1.78% on VDD and 2.04% on
VSS, and its revision at 1.79% and 2.04%, both under the finding's 2.5% (runs/27). Run 32, release 1.2's build on a
core 2 um narrower, signed off its revision at 2.66% on VDD, over the finding's 2.5%, in the south-east corner where
the narrower core had lost the last VDD strap. With the east edge strap (0f661fb, with its pad patches from e8e52a2 and 5ec0184)
release 1.2 (run 33) signed off its base at 1.57% on VDD and 1.55% on VSS and its revision at 1.63% and 1.74%, and
the sign-off configurations hold the 2.5% as a goal, so that a whole sign-off run fails above it (seen failing on run
32's revision, runs/32 and runs/33). Release 1.3 (run 36), whose lane straps are cut where their wide parts end
(0f5ef5d), signed off its base at 1.60% on VDD and 1.58% on VSS and its revision at 1.70% and 1.76%.

Top-level I/O revision
----------------------

The revision's plan (the specification's "Top-level I/O revision") was read once by a reviewer who had no part in
it, with the requirements, the plan, the revision's sign-off configuration and eco/edit.tcl. E1 to E4 are the faults
found. The pin fit (exactly 258 slots, 141 on M5 and 117 on M7), the distance to clk and rst_n (140 um west), the lane's
own routing, the budgets (284.7 - 105 = 179.7 ps and 339.2 - 90 = 249.2 ps), the frozen items and what the count
leaves out held.

+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| #       | Failing case                          | Severity | Fix                                    | Covered by                 |
+=========+=======================================+==========+========================================+============================+
| E1      | The slot search skips only slots next | medium   | eco/exit_pins.tcl skips slots within   | exit_pin_clearance in      |
|         | to 0.12 um straps. The base grid of   |          | edge, spacing (72 nm) and half a pin   | ``check-floorplan-eco``,   |
|         | bd9d6d7 widens six M5 pieces in       |          | of the M5 and M7 supply shapes in      | seen to fail with the old  |
|         | lane_exit to 0.456 um from y 1.6 um,  |          | the database. Done.                    | rule on run 16's grid (20  |
|         | so 18 of the 141 M5 pins cannot       |          |                                        | pins too near) and to pass |
|         | leave upward.                         |          |                                        | with the new one.          |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| E2      | No routed revision exists. The trial  | medium   | Repair may touch only the nets whose   | ``make eco`` to final.odb, |
|         | stopped in detailed route on          |          | pins moved, and the stage stops if     | then ``eco-change-count``  |
|         | DRT-1231 at a u_peak flop that got    |          | anything else changed. The detailed    | and ``signoff run          |
|         | one of the revision's hold buffers,   |          | route retries a DRT-1231 net after     | signoff/csm_eco.toml``.    |
|         | far from the pass-through.            |          | destroying its wires, and routes a     | Run 24: routed clean in    |
|         |                                       |          | window with the other nets held.       | its first attempt          |
|         |                                       |          | Done.                                  | (runs/24).                 |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| E3      | The 1,108 changes are edit.tcl's own  | low      | The count comes from the databases,    | eco_change_count.tcl, seen |
|         | tally at global route, before detailed|          | fill, taps, endcaps and decaps left    | to fail on a moved flop    |
|         | route and fill. 331 added cells are   |          | out. The 260 were hold buffers that    | and a moved clock pin.     |
|         | 260 more than the logs name.          |          | the resizer's own tally undercounts.   | Run 24's final count: 772  |
|         |                                       |          |                                        | of 54,433 (1.42%).         |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| E4      | "Exit flops move only along their     | low      | The flops are packed along their rows  | The edit's own row and     |
|         | rows" is not enforced: the 258 flops  |          | and held FIRM while the other cells    | clock-pin check, and the   |
|         | are free in detailed_placement and    |          | are legalised. Done.                   | count script's: 0 off      |
|         | can change rows, up to about 15 um    |          |                                        | their row (run 24). Routed |
|         | from their leaf buffers.              |          |                                        | register skew at SS 45.6   |
|         |                                       |          |                                        | ps, as the base's.         |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+

Clock gating for release 1.2
----------------------------

The clock gates of release 1.2 (commit 1d3a5b5, the specification's "Modes, scan and clock gating") change the
architecture, so they were read once by a reviewer who had no part in them, with the specification and the change
alone. The reviewer worked each enable against every cycle in which its registers loaded before (reset, the first
cycle after it, a write that meets a commit, a frame start and end in one cycle, both lane counts, the descriptor
half, the transpose word assembly and the front end's held word), the latch timing of the gate, scan shift, the
register handshake's crossing and the enable paths. No functional fault was found. C1 to C5 are what the reading
showed.

+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| #       | Failing case                          | Severity | Fix, or reason for none                | Covered by                 |
+=========+=======================================+==========+========================================+============================+
| C1      | A gate stuck open passes every test:  | low      | None in the design. The bench is       | Mutant survivor (read_gate |
|         | with ``read_gate``'s enable tied high |          | locked for this release, so the STATUS | enable stuck at 1) listed  |
|         | the register bench passed all five    |          | read with records leaving inside the   | in runs/28; the power      |
|         | phases, while ``read_data`` follows   |          | acknowledge window, and an assertion   | check sees a gate stuck    |
|         | the STATUS count during an access and |          | that ``read_data`` holds while         | open only as power.        |
|         | breaks the held-data rule of the      |          | acknowledge is high, wait for the next |                            |
|         | crossing. The transpose gates tied    |          | change of the bench.                   |                            |
|         | high also pass their bench.           |          |                                        |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| C2      | ``make lint-control`` stops with      | low      | None yet. Its file list is in the      | Listed in the README.      |
|         | "Cannot find csm_clock_gate": its     |          | locked tb/unit/control.mk. With the    |                            |
|         | command lints the register bank       |          | wrapper and the ICG model added the    |                            |
|         | without the gate wrapper.             |          | bank lints clean under -Wall.          |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| C3      | No test before sign-off drives the    | note     | None. Shift is tested on the final     | ``make scan-shift`` on the |
|         | new gates' test enable: the unit      |          | netlist, where every gate's SE is on   | final netlist.             |
|         | benches and the mutant 29 miter leave |          | scan_en.                               |                            |
|         | ``scan_en`` open.                     |          |                                        |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| C4      | The specification said the flow swaps | note     | The paragraph names                    | doc/specification.rst.     |
|         | the gate for "the LVT cell of the     |          | ``ICGx4_ASAP7_75t_L``. Done.           |                            |
|         | same size", where the flow and the    |          |                                        |                            |
|         | clock tree section use ICGx4.         |          |                                        |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+
| C5      | The comment of tb/unit/gating.mk gave | note     | The comment says that the locked files | tb/unit/gating.mk.         |
|         | the wrong reason for its order.       |          | set their lists with ``:=``. Done.     |                            |
+---------+---------------------------------------+----------+----------------------------------------+----------------------------+

The reviewer also named risks that only the rebuilt layout can settle: hold on the flop-to-flop paths that the removed
load multiplexers leave (pending to active set, FFT outputs to the macro write data, window memory to the held word),
and the setup of the enable paths at gates that sit early in the tree. Run 28 gives both.
