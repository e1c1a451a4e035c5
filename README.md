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

**Release 1.0, declared at commit 6a5f5e9.** Both revisions are signed off: `signoff run` gave SIGNOFF PASS for the
base (csm) and for the top-level I/O revision (csm_eco) on layouts that make built from empty build folders at commit
1884294 (run 24, runs/24). Every file that the flow, the revision and the sign-off read is the same at 6a5f5e9, except
what the runs wrote or allowed: runs/signoff.csv with both levels' figures, signoff/pending emptied, and the Makefile's
`signoff` recipe, which now passes `RECORD` to the revision's run too (51d9b06). The steps of `make signoff` were run
as separate commands, so that the base's sign-off ran beside the revision's build; the revision's sign-off was run a
second time with `--record` because its first run failed only the record check (runs/signoff.csv had no csm_eco rows
yet). The project's own checks passed on both revisions. Run 26 then ran `make signoff RECORD=--record` itself on a clean
checkout of d6d0f78 in an empty build folder: SIGNOFF PASS for both levels, every own check passed, and the routed
DEF and netlist of both revisions are byte for byte run 24's. `make views` and `make views-eco` then built both
revisions' views in that folder (runs/26). `signoff run --release`, where nothing may be open, passed for both levels on run 24's databases. Until the top approves the revision, chip integration takes the
base (doc/integration.rst).

The flow runs from synthesis to a routed, filled and streamed layout, with scan chains, clock trees, repair at SS and
FF, and one round of repair on the routed and extracted database. `make eco` builds the revision on the routed base,
and `make views` and `make views-eco` write the hand-off views of each.

**RTL freeze: declared at commit b924fd1, with one change since.** The peak unit's window read now decodes its
address a cycle early into one-hot selects (984b35f), for the setup miss of run 13; its commit gives the report
and the reruns (bench, unit benches, tracking bound, mutants). The rtl, equiv and gatesim checks passed on run 24's
routed netlist of that RTL. From here on, an RTL change needs a reason from a
report, a review or a failing test, given in its commit message.

## Targets and results

Figures of run 24 (runs/24) at commit 1884294 unless the row says otherwise. The base is csm, the revision csm_eco.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 888.9 ps | base: setup WNS +33.5 ps, TNS 0 (u_front_end/log_weight[9] to product_high[19], the log-weight product); revision: +33.5 ps on the same path; run 13 had -79.1 ps | `signoff run`, runs/24, runs/signoff.csv |
| Hold (8 ps uncertainty) at SS, TT and FF | >= 0 | base and revision: +4.1 ps at FF in func and shift (a scan hop between two window store entries); run 13 had -24.7 ps and -192.7 ps | same |
| Clock slew at TT | 60 ps | base and revision: 46.1 ps, 0 of 11,220 clock pins over; run 22 had 211.0 ps | same |
| Signal slew | 320 ps | base: 302.9 ps at SS (place5488/A), revision: 311.5 ps (an exit stage flop's D), 0 pins over; every port behind a buffer; run 13 had 569 ps on 140 pins | same |
| Throughput, frame_cycles x fft_lanes / 2 | <= 4,096 | 8,192 x 1 / 2 = 4,096 | same (bench) |
| Tracking, track_cycles - 2,100 x (2 - fft_lanes) | <= 2,600 | 4,568 - 2,100 = 2,468 | same |
| FFT samples per cycle | 1 to 2, nearest 50,000 cells | 1 (54,894 cells at one lane against 71,489 at two) | runs/lanes.rst |
| Cells (ceiling) | 100,000 | 49,955 synthesized (signoff's figure); 54,423 cells on the base's final database by the SLVT check | runs/24 |
| Starting utilization | 52% | 51.58% on the frozen outline (`make check-utilization`, plan 52% within 0.5) | runs/24 |
| Outline | about 2.1:1, long east to west; die 40,600 to 41,400 um2 once frozen | core 289.332 x 138.240 um (2.09:1), die 41,393 um2 (goal passes) | runs/24 |
| SLVT share | <= 32% of cells | 3.6% (1,969 of 54,423) on the base's final database (`make check-slvt-final`) | runs/24 |
| Full scan, 16 chains | every flop but the synchronizers | 16 chains, 11,204 flops; `make scan-shift` passes on the final netlist | runs/24 |
| Clock skew over all sinks (own target) | 60 ps at SS | base: 45.6 ps at SS (registers 273.0 to 318.6 ps), 31.4 ps at FF (`make clock-skew`); revision: 45.6 ps at SS (the same script, run by hand); run 22 had 89.6 ps | runs/24 |
| Signals on M1 to M7, power on M8 and M9 | | held by `make check-floorplan-final` and `check-floorplan-eco`; the routing check passes on both | runs/24 |
| Static IR drop per rail | <= 3% | base and revision: 2.42% on VDD, 2.58% on VSS at 85.3 mW (func, TT), fed from the points under the assumed pads | runs/24 |
| Base slack on frame inputs and pass-through outputs; revision's budgets | >= 130 ps and >= 120 ps at 355 ps | base: 308.8 ps and 349.7 ps at 355 ps; 203.8 ps and 259.7 ps at the revision's 460 ps and 445 ps; revision: 202.8 ps and 231.5 ps at 460 ps and 445 ps (`make port-margin`, `eco-port-margin`) | runs/24 |
| Port budgets, derates, drivers and loads | the specification's limits | `signoff run --early` on the placed database: PARTIAL, nothing failed | CI |
| Bench on the RTL and netlists | every run passes | 15 of 15 bench items; gatesim 22 of 22 on the synthesized and the routed netlist | runs/24 |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.2% of branches | `signoff run` (also in CI), runs/24 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20; survivor 29 proved equivalent at one lane in normal operation (`make prove-mutant29`) | runs/24, runs/mutants.rst |
| Equivalence, crossings, structure, LVS, DRC | | pass on the routed netlist and GDS of both revisions (DRC: the deck on 90 of 450 windows, as the command draws them) | runs/24 |
| Top-level I/O revision (ECO) | frame input 460 ps, pass-through out 445 ps, exit pins on the south edge, at most 4% of instances changed | 258 exit pins at x 274.572 to 290.832 um on the south edge; 772 of 54,433 placed cells and macros moved (1.42%; taps, endcaps, decaps and fill apart), none added, resized or removed; 1,046 nets routed again by `make eco-change-count` (1,059 by the command's count); the frozen check holds logic, clock tree, outline and the other pins; equiv and rtl pass against the base's synthesized netlist; SIGNOFF PASS csm_eco | runs/24 |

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
2 minutes). A clean checkout took 15 minutes on 4 to 8 threads (runs/08), and 34 minutes on 6 cores beside a
routed run (run 24).

`make signoff` builds the rest of the flow to GDS (`cts`, `stitch`, `repair`, `global_route`, `detail_route`,
`route_repair`, `final`, `gds`), then the top-level revision (`make eco`, into build/csm_eco), and runs the project's own checks
(`make own-checks`: utilization, SLVT share and floorplan of the final database, `clock-skew`, `port-margin`,
`scan-shift`, `reset-xcheck`, `prove-mutant29`, and for the revision `eco-change-count`, `check-floorplan-eco` and `eco-port-margin`),
the whole `signoff run signoff/csm.toml` and `signoff run signoff/csm_eco.toml`; `RECORD=--record` renews
runs/signoff.csv. The revision's detailed route makes up to three attempts, and one that stops on DRT-1231 (a pin
without access) has its nets' wires destroyed before the next; in run 24 the first attempt routed clean. `make views`
and `make views-eco` build the hand-off views of each revision into build/views (doc/integration.rst). In run 24 an
empty folder reached the base's GDS in 1 h 44 min (detailed routing 25 minutes on 12 threads,
`DETAIL_ROUTE_THREADS`, at a peak of 12.7 GB), the revision took 14 minutes, and the whole sign-off run of each level
about 50 minutes on 6 threads. The own checks cover only what the command does not measure, and each was seen to
fail on a bad input (runs/own_checks.rst). A build folder's keys hold its path, so a folder is
always built with the same `BUILD`.

Other targets: `make synth`, `scan`, `floorplan`, `pdn`, `global_place`, `place`, `checks`, `picture`,
`routed-picture`, `route_repair` (one round of repair on the routed database from its extracted parasitics: clock
leaf split, slew, setup and hold, with the changed nets routed again), and the unit benches one by one
(`make unit-fft`, `unit-datapath`, `unit-backend`, `unit-control`). The reference model and the test
cases: `python3 model/test_model.py` and `python3 model/make_cases.py` (which rewrites tests/cases/).
Make a build folder a link to a folder outside the checkout (`ln -s /var/cache/csm/build build`) so that a run
starts empty.

## Open

Nothing of the sign-off is open: signoff/pending is empty. What is left, with its reason:

- Review findings R3, R9, R10, R13, R14 and R15 were not shown failing on a broken copy (runs/14 gives why for each).
- Mutant 29 survives the bench; it is proved equivalent at one lane in normal operation only (runs/mutants.rst).
- The command's DRC ran its deck on 90 of the die's 450 windows, as it draws them; 34,608 markers in 16 rules that
  stock blocks break too are not judged by it (runs/24). A second draw (`--only drc --seed 2`) on the base's GDS passed
  too (runs/26); how far the two draws overlap was not worked out.
- The rtl check compares the RTL with the routed netlist with scan_en = 0 and test_mode = 0 only, and 37 of its
  35,156 compare points (bits of the log-weight product) rest on 20,000 random cycles rather than a proof (the
  command's note, runs/24).
- IR drop on VSS is 2.58%, under the 3% limit but over the 2.5% at which review finding R15 asks for more grid. The
  worst point is in the die's south-west corner, in the pass-through lane's entry stage. A second pair of lane straps
  halfway between the existing ones (runs/25) took a routed base to 1.78% on VDD and 2.06% on VSS with SIGNOFF PASS,
  but with them at both lane ends the revision's exit pins lost slots and its floorplan check failed. The entry-only
  grid (branch lane-straps, 4905c58) estimates the same drop; its build was not finished in this session, so it is
  not in the release.
- The static IR figure rests on an assumed bump array and on the macros' stated power (doc/integration.rst); the
  command's power note says glitch power is left out.
- `make eco-change-count` counts 1,046 nets routed again where the command counts 1,059: it compares a summary of
  each net's wire and misses a net routed again to the same summary (runs/own_checks.rst). Its 4% bar counts
  instances, which it compares in full.
- The detailed router prints other violation counts per iteration from run to run on the same inputs (runs 23, 24
  and 26), while its routed result is the same byte for byte (runs/26). Why the counts differ was not traced.
