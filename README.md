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

**Release 1.2 (logic power recovery) is not declared yet, and release 1.1 stays the one for integration.** Run 32,
the release build of 6699a98 from a clean checkout, gave SIGNOFF PASS on both levels with 23.86 mW (base) and 23.89 mW
(revision) of logic against the goal's 24.0 mW (release 1.1: 26.68 mW), 1,008 hold cells (release 1.1: 3,333), and
every own check passing. But the revision drops 2.66% on VDD in the core's south-east corner, over review finding R15's
2.5% aim, because release 1.2's narrower core left the last VDD strap 5.2 um short of the east edge. With the edge strap of
0f661fb, a trial build's IR check gave 1.63% on VDD there and both levels under 1.8% on both rails, but the strap has
not yet been through a release build (runs/32).

**Release 1.1 is commit 4fa7739** (run 27), and **release 1.0 is commit 6a5f5e9** (runs 24 and 26). Each is rebuilt
from its commit with `make signoff`. Until the top approves the revision, chip integration takes the base
(doc/integration.rst).

The flow runs from synthesis to a routed, filled and streamed layout, with scan chains, clock trees, repair at SS and
FF, and one round of repair on the routed and extracted database. `make eco` builds the revision on the routed base,
and `make views` and `make views-eco` write the hand-off views of each.

**RTL freeze: declared at commit b924fd1, with two changes since.** The peak unit's window read decodes its address a
cycle early into one-hot selects (984b35f), for the setup miss of run 13. Release 1.2 adds 13 clock gates on rarely
loaded register groups of the register bank, sequencer, transpose buffer and front end (1d3a5b5), for the idle flops
of run 27's power breakdown, and the core was sized again for 52% starting utilization of that netlist (925d250).
Each commit gives its reason and the reruns. An RTL change needs a reason from a report, a review or a failing test,
given in its commit message.

## Targets and results

Figures of run 27 (runs/27), release 1.1, built from 5bf7c71, unless the row says otherwise. The base is csm, the
revision csm_eco. runs/27 gives release 1.0's figures beside them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 888.9 ps | base and revision: setup WNS +30.8 ps, TNS 0 (u_peak/read_select[19] to read_value[21], the peak unit's window read); release 1.0 had +33.5 ps, run 13 -79.1 ps | `signoff run`, runs/27, runs/signoff.csv |
| Hold (8 ps uncertainty) at SS, TT and FF | >= 0 | base: +8.6 ps at FF in func and shift (frame_data[18] to its port register); revision: +8.6 ps at FF (a scan hop in the exit stage); release 1.0 had +4.1 ps, run 13 -24.7 ps and -192.7 ps | same |
| Clock slew at TT | 60 ps | base and revision: 42.7 ps, 0 of 11,220 clock pins over; run 22 had 211.0 ps | same |
| Signal slew | 320 ps | base: 301.5 ps at SS (place5488/A), revision: 299.5 ps, 0 pins over; every port behind a buffer; run 13 had 569 ps on 140 pins | same |
| Throughput, frame_cycles x fft_lanes / 2 | <= 4,096 | 8,192 x 1 / 2 = 4,096 | same (bench) |
| Tracking, track_cycles - 2,100 x (2 - fft_lanes) | <= 2,600 | 4,568 - 2,100 = 2,468 | same |
| Logic power, power_mw - macro_power_mw (own goal of release 1.2) | <= 24.0 mW | release 1.1: 26.68 mW (clock 6.70, sequential 12.01, combinational 7.97); run 32, release 1.2's build: 23.86 mW on the base and 23.89 mW on the revision (clock 5.93, sequential 10.55, combinational 7.38 on the base), not a release | runs/28, runs/32 |
| FFT samples per cycle | 1 to 2, nearest 50,000 cells | 1 (54,894 cells at one lane against 71,489 at two) | runs/lanes.rst |
| Cells (ceiling) | 100,000 | 49,955 synthesized (signoff's figure); 54,452 cells on the base's final database by the SLVT check | runs/27 |
| Starting utilization | 52% | 51.58% on the frozen outline (`make check-utilization`, plan 52% within 0.5) | runs/27 |
| Outline | about 2.1:1, long east to west; die 40,600 to 41,400 um2 once frozen | core 289.332 x 138.240 um (2.09:1), die 41,393 um2 (goal passes) | runs/27 |
| SLVT share | <= 32% of cells | 3.6% (1,967 of 54,452) on the base's final database (`make check-slvt-final`) | runs/27 |
| Full scan, 16 chains | every flop but the synchronizers | 16 chains, 11,204 flops; `make scan-shift` passes on the final netlist | runs/27 |
| Clock skew over all sinks (own target) | 60 ps at SS | base and revision: 47.2 ps at SS (registers 272.6 to 319.8 ps), 30.4 ps at FF (`make clock-skew`, `eco-clock-skew`); release 1.0 had 45.6 ps and 31.4 ps, run 22 89.6 ps | runs/27 |
| Signals on M1 to M7, power on M8 and M9 | | held by `make check-floorplan-final` and `check-floorplan-eco`; the routing check passes on both | runs/27 |
| Static IR drop per rail | <= 3% | base: 1.78% on VDD, 2.04% on VSS; revision: 1.79% and 2.04%; at 85.3 mW (func, TT, the command's macro power, doc/integration.rst), fed from the points under the assumed pads; release 1.0 had 2.42% and 2.58%. Review finding R15's aim of 2.5% is a goal in signoff/csm.toml and csm_eco.toml since run 32, whose base had 2.24% and 1.55% and whose revision 2.66% on VDD (over the aim) and 1.69% on VSS | runs/27, runs/32 |
| Base slack on frame inputs and pass-through outputs; revision's budgets | >= 130 ps and >= 120 ps at 355 ps | base: 305.7 ps and 350.0 ps at 355 ps; 200.7 ps and 260.0 ps at the revision's 460 ps and 445 ps; revision: 200.3 ps and 232.4 ps at 460 ps and 445 ps (`make port-margin`, `eco-port-margin`) | runs/27 |
| Port budgets, derates, drivers and loads | the specification's limits | `signoff run --early` on the placed database: PARTIAL, nothing failed | CI |
| Bench on the RTL and netlists | every run passes | 15 of 15 bench items; gatesim 22 of 22 on the synthesized and the routed netlist | runs/27 |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.2% of branches | `signoff run` (also in CI), runs/27 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20; survivor 29 proved equivalent at one lane in normal operation (`make prove-mutant29`) | runs/27, runs/mutants.rst |
| Equivalence, crossings, structure, LVS, DRC | | pass on the routed netlist and GDS of both revisions (DRC: the deck on 90 of 450 windows, as the command draws them) | runs/27 |
| Top-level I/O revision (ECO) | frame input 460 ps, pass-through out 445 ps, exit pins on the south edge, at most 4% of instances changed | 258 exit pins at x 274.572 to 290.832 um on the south edge; 772 of 54,462 placed cells and macros moved (1.42%; taps, endcaps, decaps and fill apart), none added, resized or removed; 1,060 nets routed again by `make eco-change-count` and by the command's count; the frozen check holds logic, clock tree, outline and the other pins; equiv and rtl pass against the base's synthesized netlist; SIGNOFF PASS csm_eco | runs/27 |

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
routed run (run 24), and 27 minutes beside run 27's sign-off runs.

`make signoff` builds the rest of the flow to GDS (`cts`, `stitch`, `repair`, `global_route`, `detail_route`,
`route_repair`, `final`, `gds`), then the top-level revision (`make eco`, into build/csm_eco), and runs the project's own checks
(`make own-checks`: utilization, SLVT share and floorplan of the final database, `clock-skew`, `port-margin`,
`scan-shift`, `reset-xcheck`, `prove-mutant29`, and for the revision `eco-change-count`, `eco-clock-skew`,
`check-floorplan-eco`, `eco-port-margin` and `eco-held-wires`),
the whole `signoff run signoff/csm.toml` beside the revision's build and the own checks, and then `signoff run
signoff/csm_eco.toml`, each on `SIGNOFF_THREADS` (7); `RECORD=--record` renews runs/signoff.csv. The revision's detailed route makes up to three attempts, and one that stops on DRT-1231 (a pin
without access) has its nets' wires destroyed before the next; in runs 24 and 27 the first attempt routed clean.
`make views` and `make views-eco` build the hand-off views of each revision into build/views (doc/integration.rst).
In run 27 an empty folder reached the base's GDS in 1 h 36 min (detailed routing 24 minutes on 12 threads,
`DETAIL_ROUTE_THREADS`, at a peak of 13.0 GB), the revision took 13 minutes more, and `make signoff` ended after
4 h 15 min, with the two `--release` runs and the views beside it. The own checks cover only what the command does not measure, and each was seen to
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
(`make unit-fft`, `unit-datapath`, `unit-backend`, `unit-control`). The reference model and the test
cases: `python3 model/test_model.py` and `python3 model/make_cases.py` (which rewrites tests/cases/).
Make a build folder a link to a folder outside the checkout (`ln -s /var/cache/csm/build build`) so that a run
starts empty.

## Open

Release 1.1 has nothing of the sign-off open. For release 1.2, signoff/pending is empty: run 32's IR miss has a fix
that a trial build passed (runs/32), and a pending row for it would now fail a whole run. What else is left, with its
reason:

- Release 1.2 is not declared. Run 32 signed off both levels, but its revision's 2.66% on VDD misses R15's 2.5% aim,
  which this release is to hold on both revisions. The edge strap of 0f661fb was judged by the estimate on run 32's
  routed databases and by a trial build whose sign-off IR, grid, LVS and routing checks passed (runs/32). That
  trial's DRC failed on four M6.AUX.3 markers at the new strap's via stack, whose pad patches 0f661fb did not copy;
  the next commit copies them, and the deck has not yet run on it. The release build with it (`make signoff RECORD=--record`
  from a clean checkout, then `signoff run --release` of both levels from the commit that holds its record) is still
  to run.
- Run 32 measured 23.86 mW of logic on the base and 23.89 mW on the revision, 0.14 and 0.11 mW under the goal. The
  tracker (666 idle flops, 0.90 mW) is not gated: its locked unit bench connects it with `.*`, and no enable formed at
  the top gives it every edge on which its registers change. A second set of gates for the peak unit's datapath and the result output was written and
  reviewed but not applied (runs/29).
- Mutant survivor: the register bank's `read_gate` enable stuck at 1 is seen only as a STATUS read whose count
  changes during the access, which the locked bench does not make (doc/design_review.rst, C1).
- `make lint-control` no longer finds the clock gate wrapper, since its file list is in the locked
  tb/unit/control.mk (C2).
- Review findings R3, R9, R10, R13, R14 and R15 were not shown failing on a broken copy (runs/14 gives why for each).
- Mutant 29 survives the bench; it is proved equivalent at one lane in normal operation only (runs/mutants.rst).
- The command's DRC ran its deck on 90 of the die's 450 windows, as it draws them; 34,993 markers in 16 rules that
  stock blocks break too are not judged by it (run 27's base). A second draw (`--only drc --seed 2`) on release 1.0's
  GDS passed too (runs/26), and one on run 32's layout (runs/32); how far the draws overlap was not worked out, and
  release 1.1's GDS had one draw only.
- The rtl check compares the RTL with the routed netlist with scan_en = 0 and test_mode = 0 only, and 37 of its
  35,156 compare points (bits of the log-weight product) rest on 20,000 random cycles rather than a proof (the
  command's note, runs/27).
- The static IR figures rest on an assumed bump array and on the command's macro power, which adds the
  specification's macro power to each macro's Liberty power (58.6 mW for the macros where the specification gives
  27 mW), so they are pessimistic against the specification (doc/integration.rst). The command's power note says
  glitch power is left out. Release 1.1's worst points lie at the core's west edge, on hold buffers of the entry
  stage's inputs (x = 1.86 um). Run 32 has none there: three of its four worst points lie on the exit buffers in the
  core's south-east corner (runs/32).
- Release 1.1 has 3,333 hold buffers (6.1% of the cells), more than half of them on scan-input chains (runs/27).
  Run 32 has 1,008 hold cells (2.0%).
- `make eco-change-count` and the command both count 1,060 nets routed again on run 27. On release 1.0's databases
  the script counts 1,060 where the command counted 1,059; that one net was not found (runs/own_checks.rst).
- The detailed router prints other violation counts per iteration from run to run on the same inputs (runs 23, 24
  and 26), while its routed result is the same byte for byte (runs/26, and run 27 against run 25's trial). Why the
  counts differ was not traced.
- Release 1.1's `make signoff` ran on a clean clone of 5bf7c71, not of the release commit, whose only other changes
  are records, documents and the census script.
