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

**Status: not signed off.** The flow runs from synthesis to a routed, filled and streamed layout, with scan
chains, clock trees and repair at SS and FF. Run 22 (runs/22) is the first routed layout of the current RTL: the
detailed route of run 20's global route, closed to zero router violations, and a whole sign-off run on it with
`--record` at commit 7336c83. Setup (+32.5 ps at SS), hold (+3.4 ps at FF, in func and shift), IR drop (2.49% and
2.66%), DRC and every functional and netlist check pass. Two checks of the command stay open, clock slew at TT
(211.0 ps on 9 of 11,220 clock pins behind one window store entry) and signal slew (7 pins up to 342.6 ps, and one
scan input without a port buffer), and the project's own register skew is 89.6 ps against 60 ps. Their causes and
the fix that is next are in runs/22, and each miss stands in signoff/pending.

**RTL freeze: declared at commit b924fd1, with one change since.** The peak unit's window read now decodes its
address a cycle early into one-hot selects (984b35f), for the setup miss of run 13; its commit gives the report
and the reruns (bench, unit benches, tracking bound, mutants). The rtl, equiv and gatesim checks passed on run 22's
routed netlist of that RTL. From here on, an RTL change needs a reason from a
report, a review or a failing test, given in its commit message.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 888.9 ps | setup WNS +32.5 ps, TNS 0 on run 22's routed layout (u_front_end/product_high[19], the log-weight product); run 13 had -79.1 ps | runs/22, runs/signoff.csv |
| Hold (8 ps uncertainty) at SS and FF | >= 0 | +3.4 ps at FF in func and shift (u_transpose/macro_address[32] into a transpose macro); run 13 had -24.7 ps and -192.7 ps | runs/22, runs/signoff.csv |
| Throughput, frame_cycles x fft_lanes / 2 | <= 4,096 | 8,192 x 1 / 2 = 4,096 | `signoff run --only bench`, workload run |
| Tracking, track_cycles - 2,100 x (2 - fft_lanes) | <= 2,600 | 4,568 - 2,100 = 2,468 | same run |
| FFT samples per cycle | 1 to 2, nearest 50,000 cells | 1 (54,894 cells at one lane against 71,489 at two) | runs/lanes.rst |
| Cells (ceiling) | 100,000 | 49,955 synthesized (signoff's figure); 54,463 cells on the final database by the SLVT check | runs/22 |
| Starting utilization | 52% | 52.00% (`make check-utilization`) | runs/08 |
| Outline | about 2.1:1, long east to west; die 40,600 to 41,400 um2 once frozen | core 289.332 x 138.240 um (2.09:1), die 41,393 um2, frozen at RTL freeze | runs/13 |
| SLVT share | <= 32% of cells | 3.6% on the final database (`make check-slvt-final`) | runs/22 |
| Full scan, 16 chains | every flop but the synchronizers | 16 chains, 11,204 flops; `make scan-shift` passes on the final netlist | runs/22 |
| Clock skew over all sinks (own target) | 60 ps at SS | 89.6 ps on run 22's routed and extracted layout (registers 247.1 to 336.7 ps); 38.8 ps at global route in a trial with the trim and no double-spacing rule on the tree, not yet routed | runs/22 |
| Signals on M1 to M7, power on M8 and M9 | | held by `make check-floorplan-final` on the routed layout; the routing check passes | runs/22 |
| Static IR drop per rail | <= 3% | 2.49% on VDD, 2.66% on VSS at 85.2 mW (func, TT), fed from the points under the assumed pads | runs/22 |
| Base slack on frame inputs and pass-through outputs; ECO budgets | >= 130 ps and >= 120 ps at 355 ps | 307.0 ps and 343.1 ps at 355 ps; 202.0 ps and 253.1 ps at the ECO's 460 ps and 445 ps (`make port-margin`) | runs/22 |
| Port budgets, derates, drivers and loads | the specification's limits | `signoff run --early` on the placed database: PARTIAL, nothing failed | CI |
| Bench on the RTL and netlists | every run passes | 15 of 15 bench items; gatesim 22 of 22 on the synthesized and the routed netlist | runs/22 |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.2% of branches | `signoff run --only coverage` (in CI), runs/11 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20; survivor 29 proved equivalent at one lane in normal operation (`make prove-mutant29`) | runs/22, runs/mutants.rst |
| Equivalence, crossings, structure, LVS | | equiv, rtl, crossings, structure and lvs pass on the routed netlist | runs/22 |
| Top-level I/O revision (ECO) | frame input 460 ps, pass-through out 445 ps, exit pins on the south edge, at most 4% of instances changed | on run 22's base through the revision's global route: 258 exit pins at x 274.572 to 290.832 um, 772 of 54,473 cells moved (1.42%, the edit's own count), 1,051 nets routed again; its detailed route was at iteration 1 (1,658 violations after iteration 0) when the session closed, so it is neither built nor judged | runs/22 |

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
2 minutes). A clean checkout took 15 minutes on 4 to 8 threads (runs/08), and 25 minutes with coverage on a loaded
machine.

`make signoff` builds the rest of the flow to GDS (`cts`, `stitch`, `repair`, `global_route`, `detail_route`,
`final`, `gds`), then the top-level revision (`make eco`, into build/csm_eco), and runs the project's own checks
(`make own-checks`: utilization, SLVT share and floorplan of the final database, `clock-skew`, `port-margin`,
`scan-shift`, `reset-xcheck`, `prove-mutant29`, and for the revision `eco-change-count`, `check-floorplan-eco` and `eco-port-margin`),
the whole `signoff run signoff/csm.toml` and `signoff run signoff/csm_eco.toml`; `RECORD=--record` renews
runs/signoff.csv. The revision's detailed route makes up to three attempts, and one that stops on DRT-1231 (a pin
without access) has its nets' wires destroyed before the next; on run 22's base its first attempt had not ended
when the session closed. `make views` and `make views-eco` build the hand-off views of each revision into
build/views (doc/integration.rst). It takes several hours: in run 22 detailed routing took 2 h 58 min on 12 threads
(`DETAIL_ROUTE_THREADS`) and the whole sign-off run 56 minutes on 6. The own checks cover only what the command does
not measure, and each was seen to fail on a bad input (runs/own_checks.rst). Detailed routing of this block takes up
to 31 GB, so only one routed run fits on the machine at a time. A build folder's keys hold its path, so a folder is
always built with the same `BUILD`.

Other targets: `make synth`, `scan`, `floorplan`, `pdn`, `global_place`, `place`, `checks`, `picture`,
`routed-picture`, `route_repair` (repair on the routed database from its extracted parasitics, not yet part of the
chain to `final`), and the unit benches one by one (`make unit-fft`, `unit-datapath`, `unit-backend`,
`unit-control`). The reference model and the test
cases: `python3 model/test_model.py` and `python3 model/make_cases.py` (which rewrites tests/cases/).
Make a build folder a link to a folder outside the checkout (`ln -s /var/cache/csm/build build`) so that a run
starts empty.

## Open

Every check that fails is listed in signoff/pending with its figure and cause. The next run builds the clock tree
with `-apply_ndr none` and the trim buffers of runs/21, which reached global route at WNS +8.0 ps and hold +5.1 ps
with 38.8 ps of register skew (placement estimate) and without the detoured gated trunks of runs/22. It also needs
the lane's INVx2 drivers and scan_in[10]'s port buffer for the electrical check. The revision's detailed route then
runs on that base, early in a session: on run 22's base its first iteration alone took 40 minutes on 8 threads. The
route repair stops in detailed routing (runs/15). Review finding R15's M7 straps over the macro row were not added,
because the drop does not sit there (runs/15).
