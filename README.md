# Karlskrona-CSM

Karlskrona-CSM is one of the four cepstral strain mapping engines of a 4D-STEM diffraction processor. It takes
the 64x64 binned diffraction frames of every fourth scan line and returns, for each probe position, two refined
lattice vectors and the 2x2 deformation against the reference lattice. Each frame goes through a dose floor, a
base-2 log and a 2D window, a 64-point FFT over rows and then columns (through a double-buffered transpose memory
of eight SRAM macros), a peak search and fit in the power cepstrum, and a tracker that predicts the next windows
from the previous line. The block also carries the chip's 258-bit raw-frame bus across its outline in exactly two
cycles. It is a flat ASAP7 block at 1.125 GHz with ten SRAM macros.

![Routed layout](runs/csm_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst)
and the notes for chip integration in [doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/README.rst).

**Release 1.3 is commit 000ae42** (run 36, runs/36), the scan-start fix. Both levels are signed off with 23.79 mW
(base) and 23.83 mW (revision) of logic against the goal's 24.0 mW. Against 1.2, the register bank keeps a SCAN_START
written in the start cycle of a frame for the next frame, the tree stage feeds late gated groups ahead of
their delay buffers, the routed database gets a hold round, and the lane straps of the grid end without a bend
(runs/34 to runs/36). **Release 1.2 is commit 811d48f** (run 33), **release 1.1 is commit 4fa7739** (run 27) and
**release 1.0 is commit 6a5f5e9** (runs 24 and 26). Each is rebuilt from its commit with `make signoff`; releases
1.0 to 1.2 carry the bent grid shapes listed under Open. Until the top approves the revision, chip integration takes
the base (doc/integration.rst).

The flow runs from synthesis to a routed, filled and streamed layout, with scan chains, clock trees, repair at SS and
FF (with the latest gated groups fed ahead of their delay buffers on the legal tree), one round of repair on the
routed and extracted database, and a hold round on the extraction of that round's
route where a hold path fails (flow/route_hold.tcl). Each of their detailed routes makes up to three attempts, and one
that stops on DRT-1231 has its nets' wires destroyed before the next. `make eco` builds the revision on the routed base,
and `make views` and `make views-eco` write the hand-off views of each.

**RTL freeze: declared at commit b924fd1, with four changes since.** The peak unit's window read decodes its address
a cycle early into one-hot selects (984b35f), for the setup miss of run 13. Release 1.2 adds 13 clock gates on rarely
loaded register groups of the register bank, sequencer, transpose buffer and front end (1d3a5b5), for the idle flops
of run 27's power breakdown, and the core was sized again for 52% starting utilization of that netlist (925d250).
Release 1.3's register bank keeps a SCAN_START written in the clk cycle of a row 0 start pending for the next frame
even when the flag was already set (c58197d), for the failing test `make unit-scan-start`. Each commit
gives its reason and the reruns. An RTL change needs a reason from a report, a review or a failing test, given in its
commit message.

## Targets and results

Figures of run 36 (runs/36), release 1.3, built from a clean clone of 0f5ef5d, whose record is commit 000ae42, unless
the row says otherwise. The base is csm, the revision csm_eco. runs/33 gives release 1.2's figures, and
runs/release_1_2_table.txt and runs/release_1_3_table.txt set them out by the same script.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 888.9 ps | base and revision: setup WNS +29.6 ps, TNS 0 (u_frame_input/read_pointer[1] to issue_pixel[14], the frame input's pixel issue); release 1.2 had +33.5 ps, run 13 -79.1 ps | `signoff run`, runs/36, runs/signoff.csv |
| Hold (8 ps uncertainty) at SS, TT and FF | >= 0 | base and revision: +3.1 ps at FF in func and shift (u_sequencer/prepare_descriptor[83] to u_tracker/descriptor[83]); release 1.2 had +2.3 ps, run 13 -24.7 ps and -192.7 ps | same |
| Clock slew at TT | 60 ps | base and revision 43.6 ps, 0 of 11,221 clock pins over; run 22 had 211.0 ps | same |
| Signal slew | 320 ps | base: 295.2 ps at SS (u_transpose/_5052_/A2), revision: 309.5 ps (place5568/A, driven by u_pass_through/_0871_), 0 pins over; every port behind a buffer; run 13 had 569 ps on 140 pins | same |
| Throughput, frame_cycles x fft_lanes / 2 | <= 4,096 | 8,192 x 1 / 2 = 4,096 | same (bench) |
| Tracking, track_cycles - 2,100 x (2 - fft_lanes) | <= 2,600 | 4,568 - 2,100 = 2,468 | same |
| Logic power, power_mw - macro_power_mw (own goal since release 1.2) | <= 24.0 mW | base 23.79 mW (clock 5.82, sequential 10.53, combinational 7.45), revision 23.83 mW; release 1.2 had 23.86 mW, release 1.1 26.68 mW | runs/36, runs/33 |
| Hold buffers on the base's final database (own goal of release 1.2) | <= 1,650 | 1,160 HB4xp67 in 1,143 chains (422 cells on data, 721 on scan inputs, 17 on both) by scripts/hold_buffer_census.tcl; release 1.2 had 1,010, release 1.1 3,333 BUFx2 | runs/36 |
| FFT samples per cycle | 1 to 2, nearest 50,000 cells | 1 (54,894 cells at one lane against 71,489 at two) | runs/lanes.rst |
| Cells (ceiling) | 100,000 | 48,622 synthesized (signoff's figure); 50,920 cells on the base's final database by the SLVT check; release 1.2 had 48,576 and 50,748 | runs/36 |
| Starting utilization | 52% | 52.01% on the outline of release 1.2, which 1.3 keeps (`make check-utilization`, plan 52% within 0.5) | runs/36 |
| Outline | about 2.1:1, long east to west; die 40,600 to 41,400 um2 once frozen | core 287.334 x 137.160 um (2.09:1), die 40,797 um2 (goal passes), as in release 1.2; release 1.1 had 289.332 x 138.240 um and 41,393 um2 | runs/28, runs/36 |
| SLVT share | <= 32% of cells | 3.8% (1,934 of 50,920) on the base's final database (`make check-slvt-final`); no RVT | runs/36 |
| Full scan, 16 chains | every flop but the synchronizers | 16 chains, 11,205 flops; `make scan-shift` passes on the final netlist | runs/36 |
| Clock skew over all sinks (own target) | 60 ps at SS | base and revision: 56.7 ps at SS (registers 286.6 to 343.2 ps), 52.9 ps at FF (`make clock-skew`, `eco-clock-skew`); release 1.2 had 53.8 ps and 43.6 ps, run 22 89.6 ps | runs/36 |
| Signals on M1 to M7, power on M8 and M9 | | held by `make check-floorplan-final` and `check-floorplan-eco`; the routing check passes on both | runs/36 |
| Static IR drop per rail | <= 3%, and review finding R15's 2.5% as an own goal | base: 1.60% on VDD (mid-lane), 1.58% on VSS (an exit output buffer); revision: 1.70% and 1.76% (exit buffers in the south-east corner); at 82.4 mW (func, TT, the command's macro power, doc/integration.rst), fed from the points under the assumed pads; release 1.2 had 1.57% and 1.55%, and 1.63% and 1.74% | runs/36 |
| Base slack on frame inputs and pass-through outputs; revision's budgets | >= 130 ps and >= 120 ps at 355 ps | base: 231.3 ps and 350.8 ps at 355 ps; revision: 126.4 ps and 235.0 ps at 460 ps and 445 ps (`make port-margin`, `eco-port-margin`) | runs/36 |
| Port budgets, derates, drivers and loads | the specification's limits | `signoff run --early` on the placed database: PARTIAL, nothing failed | CI |
| Bench on the RTL and netlists | every run passes | 15 of 15 bench items; gatesim 22 of 22 on the synthesized and the routed netlist | runs/36 |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.2% of branches | `signoff run` (also in CI), runs/36 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 20 of 20; survivor 4 (C1 below) and survivor 30, release 1.1's survivor 29, proved equivalent at one lane in normal operation (`make prove-mutant29`) | runs/36, runs/mutants.rst |
| Equivalence, crossings, structure, LVS, DRC | | pass on the routed netlist and GDS of both revisions (DRC: the deck on 90 of 450 windows, as the command draws them, and a second draw on the base) | runs/36 |
| Top-level I/O revision (ECO) | frame input 460 ps, pass-through out 445 ps, exit pins on the south edge, at most 4% of instances changed | 258 exit pins at x 273.036 to 288.784 um on the south edge; 767 of 50,930 placed cells and macros changed (1.51%; taps, endcaps, decaps and fill apart): 766 moved and one pass-through inverter (u_pass_through/_0871_) swapped to SLVT by the revision's slew step, none added or removed; 1,058 nets routed again by `make eco-change-count` and by the command's count; the frozen check holds logic, clock tree, outline and the other pins; equiv and rtl pass against the base's synthesized netlist; SIGNOFF PASS csm_eco | runs/36 |

## Building and testing

The tools are the machine's: Yosys (with read_slang), OpenROAD, Verilator, KLayout, Python 3 with NumPy, and the
`signoff` command, which is the project's sign-off and which no project file wraps or copies. The ASAP7 kit comes
from `$FLOW_HOME/platforms/asap7`; nothing of it is copied into this repository.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the flow from synthesis to detailed placement (stopping on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply pin), the own checks of the floorplan, utilization and
SLVT share, `signoff run signoff/csm.toml --early` on the placed database,
`signoff run signoff/csm.toml --only lock,design,bench,mutants,coverage`, and the unit benches (`make unit`, about
2 minutes). A clean checkout took 15 minutes on 4 to 8 threads (runs/08), 34 minutes on 6 cores beside a
routed run (run 24), 27 minutes beside run 27's sign-off runs, 30 minutes beside run 33's build, and 16 minutes
beside release 1.3's `--release` runs (runs/36).

`make signoff` builds the rest of the flow to GDS (`cts`, `stitch`, `repair`, `global_route`, `detail_route`,
`route_repair`, `final`, `gds`), then the top-level revision (`make eco`, into build/csm_eco), and runs the project's own checks
(`make own-checks`: utilization, SLVT share and floorplan of the final database, `clock-skew`, `port-margin`,
`scan-shift`, `reset-xcheck`, `prove-mutant29`, and for the revision `eco-change-count`, `eco-clock-skew`,
`check-floorplan-eco`, `eco-port-margin` and `eco-held-wires`),
the whole `signoff run signoff/csm.toml` beside the revision's build and the own checks, and then `signoff run
signoff/csm_eco.toml`, each on `SIGNOFF_THREADS` (7); `RECORD=--record` renews runs/signoff.csv. The revision's detailed route makes up to three attempts, and one that stops on DRT-1231 (a pin
without access) has its nets' wires destroyed before the next; in runs 24 and 27 the first attempt routed clean.
`make views` and `make views-eco` build the hand-off views of each revision into build/views (doc/integration.rst).
In run 36 an empty folder reached the base's GDS in 59 minutes (detailed routing 12 minutes on 12 threads,
`DETAIL_ROUTE_THREADS`, at a peak of 12.4 GB), the revision took 9 minutes more, and `make signoff` ended after
1 h 46 min; run 33, on an earlier machine about half as fast, took 1 h 35 min to the base's GDS and 2 h 58 min in all. The own checks cover only what the command does not measure, and each was seen to
fail on a bad input (runs/own_checks.rst). A build folder's keys hold its path, so a folder is
always built with the same `BUILD`.

`make power-breakdown` splits the power that a sign-off run measured into units, classes of cell (tree buffers,
clock gates, flops behind a gate and without one, hold buffers by the pins their chains end on, other logic) and
clock gates with their enable shares, from that run's power table, activity and report (`BREAKDOWN_DATABASE`,
`BREAKDOWN_SIGNOFF_DIR`; runs/power_breakdown_27.txt). `make power-estimate` gives a database before sign-off the
activity of an earlier sign-off run (`POWER_DATABASE`, `POWER_ACTIVITY`, `POWER_PARASITICS` placement, global_route
or a SPEF file) and prints its logic power at TT. Clock gates that the activity does not know take their enable
shares from `POWER_GATE_SHARES` (tests/cases/gate_shares_1_2.txt). On run 27's final database and SPEF it gave
26.685 mW against the sign-off's 26.681 mW, and 27.76 mW on that run's global route (runs/28).

`make ir-estimate` judges a power grid before routing. It reads a placed database (`IR_DATABASE`, by default
build/csm/place.odb) and an earlier sign-off run's folder (`IR_TABLE`, by default build/signoff/csm, which `make
signoff` writes): each instance's power from that run's power/instances.tsv plus the macro power of
signoff/csm.limits.toml, the layer and via resistances from its ir/VDD.tcl, and the feed points from
signoff/csm.toml. It prints the worst drop of each rail against review finding R15's 2.5% (`IR_AIM_PCT`) and stops
where the table is missing. New clock and repair buffers are not in an earlier table, so on a placed database the
estimate is low (runs/27). `scripts/hold_buffer_census.tcl` counts a database's hold buffers by the pins their
chains end on and by the stage that inserted them (runs/27).

Other targets: `make synth`, `scan`, `floorplan`, `pdn`, `global_place`, `place`, `checks`, `picture`,
`routed-picture`, `route_repair` (one round of repair on the routed database from its extracted parasitics: clock
leaf split, slew, setup and hold, with the changed nets routed again), and the unit benches one by one
(`make unit-fft`, `unit-datapath`, `unit-backend`, `unit-control`, and `unit-scan-start`, which lands CONTROL = 0x3
and 0x2 writes in the exact clk cycle of a row 0 start while the scan-start flag is set, on the whole block at one
and two lanes; `SCAN_START_BANK` runs it on another version of the register bank). The reference model and the test
cases: `python3 model/test_model.py` and `python3 model/make_cases.py` (which rewrites tests/cases/).
Make a build folder a link to a folder outside the checkout (`ln -s /var/cache/csm/build build`) so that a run
starts empty.

## Open

Release 1.3 has nothing of the sign-off open, and signoff/pending is empty. What else is left, with its reason:

- Releases 1.0, 1.1 and 1.2 carry power grid shapes that the deck's no-bend rules forbid: by their flow/pdn.tcl,
  every wide lane strap overlaps the narrow strap that goes on above it (M5.AUX.3), and in 1.1 and 1.2 the half-pitch
  straps' via stacks lack pdngen's M6 fill (M6.AUX.3). Run 35 showed 12 such markers at the west edge; a merge of the
  power shapes of release 1.2's grid, rebuilt from 811d48f, gave 18 bent shapes (a throwaway script, runs/36). Their
  sign-off DRC draws found none of them, and the deck was not run on those places of their GDS. Release 1.3's grid
  (0f5ef5d) has none by the same script.
- Release 1.3's logic is 0.21 mW (base) and 0.17 mW (revision) under the goal. The tracker (666 idle flops, 0.90 mW
  in run 27's breakdown) is not gated: its locked unit bench connects it with `.*`, and no enable formed at the top
  gives it every edge on which its registers change. A second set of gates for the peak unit's datapath and the result
  output was written and reviewed but not applied (runs/29).
- Two means of lowering power were not used: the scan chains were not reordered within their halves (release 1.3 has 721
  hold cells on scan-input chains; release 1.2's 655 drew 0.008 mW), and no stage downsizes or swaps to RVT on paths
  with slack, since `repair_timing -recover_power` crashed at global route and saved 0.05 mW on its own, and leakage
  is 0.10 mW of the logic (runs/28, runs/36).
- Mutant survivor: the register bank's `read_gate` enable stuck at 1 is seen only as a STATUS read whose count
  changes during the access, which the locked bench does not make (doc/design_review.rst, C1).
- `make lint-control` no longer finds the clock gate wrapper, since its file list is in the locked
  tb/unit/control.mk (C2).
- Review findings R3, R9, R10, R13, R14 and R15 were not shown failing on a broken copy (runs/14 gives why for each).
- Mutant 30 (release 1.1's mutant 29) survives the bench; it is proved equivalent at one lane in normal operation
  only (runs/mutants.rst).
- The command's DRC runs its deck on 90 of the die's 450 windows, as it draws them; 34,208 markers in 14 rules that
  stock blocks break too are not judged by it (release 1.3's base). Release 1.3's base had a second draw
  (`--only drc --seed 2`), as releases 1.0 and 1.2 had (runs/26, runs/33, runs/36); how far the draws overlap was not
  worked out. Its revision and release 1.1's GDS had one draw each.
- The rtl check compares the RTL with the routed netlist with scan_en = 0 and test_mode = 0 only, and 36 of its
  35,063 compare points (bits of the log-weight product) rest on 20,000 random cycles rather than a proof (the
  command's note, runs/36).
- The static IR figures rest on an assumed bump array and on the command's macro power, which adds the
  specification's macro power to each macro's Liberty power (58.6 mW for the macros where the specification gives
  27 mW), so they are pessimistic against the specification (doc/integration.rst). The command's power note says
  glitch power is left out. Release 1.3's worst points lie in the middle of the lane (VDD) and on exit output buffers
  in the south-east corner (VSS, and both rails of the revision) (runs/36).
- `make eco-change-count` and the command both count 1,058 nets routed again on run 36. On release 1.0's databases
  the script counts 1,060 where the command counted 1,059; that one net was not found (runs/own_checks.rst).
- The detailed router prints other violation counts per iteration from run to run on the same inputs (runs 23, 24
  and 26), while its routed result is the same byte for byte (runs/26, and run 27 against run 25's trial). Why the
  counts differ was not traced.
- Release 1.1's `make signoff` ran on a clean clone of 5bf7c71, not of the release commit, whose only other changes
  are records, documents and the census script. Releases 1.2 and 1.3 ran on 5ec0184 and 0f5ef5d, and their release
  commits 811d48f and 000ae42 add only the record that the run wrote; `signoff run --release` of both levels passed
  from each release commit (runs/33, runs/36).
