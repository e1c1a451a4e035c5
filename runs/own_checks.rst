Own checks on bad inputs
========================

Each of the project's own checks was run once on an input made wrong on purpose, to see it fail. The bad databases
were written by short OpenROAD sessions from the build's own databases and are not kept. Each check also passed on
the good database beside it.

+----------------------+------------------------------------------+---------------------------------------------------+
| Check                | Bad input                                | What it printed                                   |
+======================+==========================================+===================================================+
| check_utilization    | floorplan.odb with one fakeram_256x128   | ``starting utilization 48.48% (plan 52.0% within  |
|                      | removed                                  | 0.5)``, ``check_utilization: FAIL``, exit 1       |
+----------------------+------------------------------------------+---------------------------------------------------+
| check_slvt           | place.odb with 20,641 LVT cells swapped  | ``22302 of 51601 cells are SLVT: 43.2% (at most   |
|                      | to their SLVT twins                      | 32%)``, ``check_slvt: FAIL``, exit 1              |
+----------------------+------------------------------------------+---------------------------------------------------+
| check_floorplan      | place.odb with one FFT cell moved into   | ``lane_clear FAIL 1 other cells in the lane       |
|                      | the pass-through lane                    | u_fft/_130_``, ``check_floorplan: FAIL (1         |
|                      |                                          | items)``                                          |
+----------------------+------------------------------------------+---------------------------------------------------+
| clock_skew           | cts.odb with the window memory's clock   | ``FAIL no clock reaches                           |
|                      | pin disconnected                         | u_front_end/window_memory/macro/clk``, exit 1     |
+----------------------+------------------------------------------+---------------------------------------------------+
| scan-shift           | stitch.v with the SI of flop 400 of      | ``chain 7 clk 735 flops reported, 734 measured:   |
|                      | chain 7 moved to the QN of flop 398      | FAIL``, ``SCAN SHIFT FAIL: 1 of 16 chains wrong`` |
+----------------------+------------------------------------------+---------------------------------------------------+
| scan-shift           | stitch.v with the SI of flop 100 of      | ``chain 3 ... 0 measured: FAIL, 201 unknown bits  |
|                      | chain 3 left on an undriven net          | at scan_out after 735 shifts``                    |
+----------------------+------------------------------------------+---------------------------------------------------+
| scan-shift           | a chain report with 15 chains            | ``SCAN SHIFT FAIL: ... lists 15 chains, 16        |
|                      |                                          | expected``                                        |
+----------------------+------------------------------------------+---------------------------------------------------+
| reset-xcheck         | resets never asserted (RESET_NS=0)       | ``RESET XCHECK FAIL: 3 of 5 control outputs       |
|                      |                                          | unknown after a 0.0 ns reset``                    |
+----------------------+------------------------------------------+---------------------------------------------------+
| port_margin          | final.odb of b924fd1 with an SDC that    | ``FAIL pass_through_outputs -5.8 120.0            |
|                      | raises the pass-through output budget to | u_pass_through/exit_stage[14]_reg/QN ->           |
|                      | 700 ps                                   | pt_out_data[14]``, ``port_margin: 1 failures``,   |
|                      |                                          | exit 1                                            |
+----------------------+------------------------------------------+---------------------------------------------------+
| eco_change_count     | the revision's final.odb of run 24 with  | ``changed 2272 4.17% of the base (at most 4%)     |
|                      | 1,500 more FFT cells moved by 54 nm      | FAIL``, ``eco_change_count: FAIL``, exit 1        |
+----------------------+------------------------------------------+---------------------------------------------------+
| ir_estimate          | run 24's final.odb, whose grid has no    | ``VSS worst drop 18.04 mV, 2.58% of 0.70 V (aim   |
|                      | half-pitch straps, with run 24's table   | 2.5%) FAIL``, ``ir_estimate: FAIL``, exit 1       |
+----------------------+------------------------------------------+---------------------------------------------------+
| ir_estimate          | a power table folder that does not exist | ``Error: ir_estimate.tcl, 26 .../power/           |
|                      |                                          | instances.tsv is missing``, exit 1                |
+----------------------+------------------------------------------+---------------------------------------------------+

The bad inputs of run 27 were made the same way from the build folder of release 1.0, and the commands were run on
the scripts of 5bf7c71. The revision's clock skew (``make eco-clock-skew``) is the clock_skew script above, run on the
revision's database with eco/func.sdc, so it has no bad input of its own. The hold buffer census
(scripts/hold_buffer_census.tcl) judges nothing and only counts, and it stops with exit 1 on a database without hold
buffers (run 24's place.odb).

The clock-skew run on that database also failed on the register skew (102.8 ps against 60 ps), which the good
database of the same tree failed as well; that was a real miss of run 13's tree, listed in signoff/pending until
run 24's routed base passed with 45.6 ps (runs/24). The scan-shift and
reset runs were made on the stitched netlist before the clock tree (stitch.v), with the same cells and chains as
the final netlist's.

port_margin (scripts/port_margin.tcl) first ran on the routed database of b924fd1 (runs/13). The bad SDC was a
two-line file that sets the budget and then reads constraints/func.sdc, and it was not kept.

Known weaknesses, from running and reading them:

- reset-xcheck holds both resets for 40 ns and releases them together, in one phase of the two clocks. A shorter
  reset also passes, because in a simulation without delays one sampled edge per domain clears everything, so it
  does not test the minimum length. It checks for X and Z only, not values.
- scan-shift shifts runs of equal bits rather than a random pattern, to stay under a minute, and compares each
  chain's length and parity with the flow's report, not the names of its head and tail.
- clock_skew judges the register skew over every register, so one late leaf fails it. It does not judge the macros'
  lead, which it only prints.
- eco_change_count counted a net as routed again when a summary of its wire (its size and its first, middle and last
  entries) differed from the base's, and on run 24 it counted 1,046. It now compares every opcode and datum of each
  wire and counts 1,060 on run 24, as many as a text comparison of the two DEF files' nets, where the command's frozen
  check counts 1,059. Which net makes the difference of one was not found. The count of nets judges nothing. Its 4%
  bar counts instances, which it compares in full.
- ir_estimate takes each instance's power from an earlier sign-off run's table by name, so new clock and repair
  buffers get none, and a placed database draws less than the routed one (77.8 of 85.3 mW on the entry-only trial's
  place.odb). It reads the resistances from that run's ir script, so a change in the command's values reaches it only
  through a new sign-off run.
