# Kedge-PTE

Kedge-PTE is the model-based pose tracking engine of a docking navigation
processor, in sky130hd. It turns each 128 by 128 window of edge flags into a
3-4 chamfer distance map held in eight SRAM banks, then fits the pose of a
stored edge model of up to 512 samples to that map by Levenberg-Marquardt
iterations, and sends the pose and a status word to the guidance processor.
A 32-bit AHB-Lite slave loads the model, the initial pose and the settings.
The block is one flat level, `kedge_pte`, with ten
`sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![Routed layout of the base](doc/layout.png)

Stepping C, laid out anew at 11.0 ns with the same outline, pins, macros and grid: `doc/layout_stepping_c.png`.
Stepping C1, stepping C's layout with the MIN_ITER register and spare cells by functional ECO: `doc/layout_stepping_c1.png`.
Stepping C2, stepping C1's layout with status bit HELD by a metal-only ECO on its spare cells: `doc/layout_stepping_c2.png`.

## Status

Five revisions are built. The base (80 MHz, `signoff/kedge_pte.toml`) is
laid out from the frozen RTL and finished by an in-place timing round at
its own period. Stepping B (83.3 MHz, `signoff/kedge_pte_b.toml`) is a
timing ECO round on the routed base. Stepping C (90.9 MHz,
`signoff/kedge_pte_c.toml`) is the frozen RTL with the accumulator's
high-half add rebuilt as a parallel-prefix adder (`eco/stepping_c/`, proved
equal to the frozen RTL register by register), laid out anew at 11.0 ns
with the base's outline, pins, macros and grid. Stepping C1 (90.9 MHz,
`signoff/kedge_pte_c1.toml`) is stepping C with the register MIN_ITER at
0x1054 (`eco/stepping_c1/`), made as a functional ECO on stepping C's routed
database with spare-cell clusters for later metal-only changes. Stepping
C2 (90.9 MHz, `signoff/kedge_pte_c2.toml`) is stepping C1 with status bit
HELD (`eco/stepping_c2/`), made in the metal layers alone on 16 of C1's
spare cells.

After release 1.4 the frozen RTL was mended in two places, in every
revision: a first beat already taken no longer loses its window when
ENABLE or MODEL_VALID clears, and after a core reset the host crossing
starts no request that the slave raised before it saw the reset. The
functional constraints now time the recovery and removal of `hresetn`
from its AHB-Lite budget. All five revisions were laid out again from the
mended RTL in run p37 (`runs/p37_mended_rtl.rst`), each by its own flow.
The base's pins are frozen from that run on (`flow/pins_base.txt`). 40 pins
on the south edge stand elsewhere than in release 1.4, so a level above
that holds release 1.4's views must take the new ones.

In p37 the base and stepping C, and in p38 steppings B and C2, end
`SIGNOFF PASS` on the mended RTL and are **signed off**. Run p38
(`runs/p38_signoff_b_c1_c2.rst`) ran the configurations of steppings B, C1
and C2 whole on the layouts of p37. Stepping C1 is **not signed off**: its
run ends `SIGNOFF FAIL` on the mutant draw alone, 25 of 30 against a bar
of 26 (85%), because the command's proof of mutant 0 stopped at its CPU
limit on C1's design. The project's unit proof (`make
unit-proof-mutant_0`) shows that mutant to be equivalent, and the command
itself proved it on the base, stepping C and stepping C2. No test can
catch an equivalent mutant, so the miss stands in `signoff/pending` as a
fault of the command (`tool:`), with the unit proof standing in for it.
The draw run again alone in p39 (`runs/p39_c1_mutants_retry.rst`) left
mutant 0 undecided once more.
Every other check of C1 passes. Stepping C2's draw, which missed the same
way in release 1.4, passes in p38.
`.ci/run` passed all 35 steps of `tests/ci.sh` in a clean clone of commit `5785434`
with an empty `HOME`, in 1,014 s on 15 cores beside a sign-off run's DRC,
within the aim of 20 minutes.

| Target | Requirement | Base, 80 MHz (p37) | Stepping B, 83.3 MHz (p38) | Stepping C, 90.9 MHz (p37) | Stepping C1, 90.9 MHz (p38) | Stepping C2, 90.9 MHz (p38) |
|---|---|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | **PASS** | **PASS** | **PASS** | **FAIL**, the mutant draw alone (`signoff/pending`) | **PASS** |
| Setup at ss with 5% OCV, both modes | 12.5 ns, 12.0 ns, 11.0 ns | +0.938 ns (functional), +6.512 ns (shift) | +0.438 ns (functional), +6.512 ns (shift) | +0.882 ns (functional), +7.071 ns (shift) | +0.796 ns (functional), +6.459 ns (shift) | +0.796 ns (functional), +6.459 ns (shift) |
| Hold at ss, tt and ff, with `hresetn` removal | 0 ns | +0.106 ns | +0.112 ns | +0.112 ns | +0.111 ns | +0.111 ns |
| Slew, capacitance, fanout | library limits, 0.75 ns | no miss | no miss | no miss | no miss | no miss (16 spares) |
| Port-register spread, `clk` registers on port paths from the mean arrival at ss | 3% of the period or 500 ps (0.5 ns, 1.2 ns in shift mode) | 0.237 ns | 0.237 ns | 0.292 ns | 0.298 ns | 0.298 ns |
| Clock skew over all `clk` registers at ss | - | 0.444 ns | 0.444 ns | 0.582 ns | 0.581 ns | 0.581 ns |
| Static IR drop, workload at the period | 3% a rail | 0.74% at 111.66 mW | 0.75% at 114.32 mW | 0.78% at 120.28 mW | 0.78% at 120.80 mW | 0.78% at 120.80 mW |
| Cells, planned size | 76,000 (about 38,000 in the requirements) | 75,819 after synthesis | same netlist | 77,069 after synthesis | 76,538 after synthesis | 76,591 after synthesis |
| Transform cycles | 34,000 | 32,781 | 32,781 | 32,781 | 32,781 | 32,781 |
| Iteration cycles, 512 samples | 4,136 at 4 columns | 3,990 | 3,990 | 3,990 | 3,990 | 3,990 |
| Cycles a sample | 7 at 4 columns | 7 | 7 | 7 | 7 | 7 |
| Die area (outline frozen at RTL freeze) | 8,900,000 to 8,933,100 um2 | 8,933,080 um2, 44.5% utilization | same, 44.5% utilization | same outline, 44.5% utilization | same outline, 44.6% utilization | same outline, 44.6% utilization |
| DRC, LVS, antennas, router | clean | clean | clean | clean | clean | clean |
| Equivalence with the RTL (`equiv`, `rtl`) | proved | pass | pass, and `make equiv-final` | pass against the patched RTL | pass against C1's synthesis and RTL copy | pass against C2's synthesis and RTL copy; `make check-eco-c2` |
| Mutants, all modules and control | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 | **25 of 30**, 16 of 20 (one equivalent mutant undecided by the command's proof) | 26 of 30, 16 of 20 |
| Coverage, lines and branches | 90% | 98.5%, 97.0% | 98.5%, 97.0% | 98.5%, 97.0% | 98.5%, 97.0% | 98.5%, 97.0% |
| ECO and frozen layers | stepping B: 3% of instances added or resized, 400 moved; C1 and C2: the goals of their configurations | in-place round at 12.5 ns | 21 added, 4 resized, 1 moved, 58 nets rerouted; `frozen` pass | all layers new; in-place round at 11.0 ns | 1,769 added, 184 removed, 0 moved, 2,638 nets rerouted (goals 2,000, 300, 0, 3,150); `frozen` against C pass | 0 added, removed, resized or moved, 45 nets rerouted (goal 60); `frozen` against C1 pass; masks below mcon unchanged |

The spread is the sign-off command's port-register figure, the largest
distance of a register on a port path from the mean clock arrival over both
modes. The skew is taken over all `clk` registers and has no bar of its
own. Hold includes the removal of `hresetn`, now timed from its AHB-Lite
budget. The cell counts of C1 and C2 are those of their synthesized
netlists, the references of their ECOs. Power and IR drop rest on the
SRAM's typical-only Liberty view and 5 mW a macro, and paths through the SRAMs on its typical
timing, so those figures are estimates. The planned size of 76,000 cells is
the requirements' estimate of about 38,000 corrected after the first
synthesis (`doc/specification.rst`, Frame sequence and throughput). The
revisions are recorded in `runs/p23_base_signoff.rst`,
`runs/p24_stepping_b.rst`, `runs/p28_stepping_c_all_layers.rst` (stepping C
of release 1.1, by ECO rounds on stepping B, in `runs/p26_stepping_c.rst`)
`runs/p30_stepping_c1.rst`, `runs/p33_c1_relay.rst` (stepping C1
re-laid), `runs/p34_stepping_c2.rst` and `runs/p35_c2_reconnect.rst`
(stepping C2), `runs/p37_mended_rtl.rst` (all five on the mended RTL),
`runs/p38_signoff_b_c1_c2.rst` (the full sign-off of B, C1 and C2 on
them),
and the release runs in `runs/p25_release.rst`, `runs/p27_release.rst`,
`runs/p29_release.rst`, `runs/p31_release.rst` and `runs/p36_release.rst`. Stepping C1's finished
change judged at global route is `runs/p32_c1_global_route.rst`. The floorplan and
scan changes that preceded them are in `runs/p22_floorplan_scan.rst`.

## Release

No release run has been made since the RTL was mended. Run p40
(`runs/p40_clean_rebuild.rst`) rebuilt the five revisions from a clean
checkout of `37cf875` with `make signoff`: every final DEF equals the one
that runs p37 and p38 signed off, byte for byte. In that checkout the
base, steppings B, C and C2 ended `SIGNOFF PASS`, and `make own-checks`
passed.
Stepping C1's run was stopped before its end for lack of memory, so a
release run, with every configuration run whole from one clean checkout,
is still to be made. Every ECO
script of release 1.4 is still in use: the base's and stepping C's
in-place rounds and stepping B's round (`flow/eco.tcl`), stepping C1's
functional ECO (`flow/eco_c1.tcl`) and stepping C2's metal-only change
(`flow/eco_c2.tcl`), the last now finding the nets it reads by function.
Release 1.4's layouts, with the RTL before the mend, still build from
commit `509c47b`.

Release 1.4 is the commit that records run p36 (`runs/p36_release.rst`).
That run built commit `509c47b` from a clean checkout with an empty build
folder: `make signoff` rebuilt the five revisions to GDS, stepping C1 by its
functional ECO on stepping C's routed database with its spare flip-flops
re-laid, and stepping C2 by its metal-only ECO on stepping C1's routed
database, and ran the five sign-off configurations; `make own-checks`
and `make handoff` then ran in the same checkout, since make stopped at C2's
failed verdict. The base, stepping B, stepping C and stepping C1 ended
`SIGNOFF PASS`, with the figures of the table, and every record check
passed. Stepping C2 ended `SIGNOFF FAIL` on the mutant draw alone (one
equivalent mutant undecided by the command's proof, listed in
`signoff/pending`), so release 1.4 ships the base, B, C and the re-laid C1
as signed off and stepping C2 as **not signed off**. The base's, B's and
C's DEFs equal release 1.3's byte for byte. The commits after `509c47b`
change records and documents, which neither the flow nor the sign-off
reads, and add C2's miss to `signoff/pending`, which turns its verdict
from FAIL to OPEN and changes no check. Release 1.3's stepping C1 is superseded by the re-laid C1 and still
builds from commit `c8bc68b`.

Release 1.3 is commit `c8bc68b`, which records run p31 (`runs/p31_release.rst`).
That run built commit `e8770b2` from a clean checkout with an empty build
folder: `make signoff` rebuilt the four revisions to GDS, stepping C from
its patched RTL copy and stepping C1 by its functional ECO on stepping C's
routed database, ran the four sign-off configurations and the project's
own checks, and `make handoff` then wrote the four sets of views in the
same checkout, in 222 minutes in all. The base, stepping B, stepping C and
stepping C1 ended `SIGNOFF PASS`, with the figures of the table, and the
rebuilt DEFs of all four (and of stepping C before its in-place ECO) equal
those of the working build byte for byte. Commit `c8bc68b` differs from
`e8770b2` only in records and documents, which neither the flow nor the
sign-off reads. CI passes on both in a clean checkout with an empty `HOME`
(29 steps). The commits after the release add a report to `make
route-reports-c1` (`flow/eco_c1_grt_final.tcl`, run p32), which no stage
and no sign-off reads.
Release 1.3 ships all four revisions as signed off, with the caveats of
stepping C1 listed at the end of `runs/p31_release.rst`.

Release 1.2 is the commit that records run p29 (`runs/p29_release.rst`).
That run built commit `cfac363` from a clean checkout with an empty build
folder: `make signoff` rebuilt the three revisions to GDS, stepping C from
its patched RTL copy, ran the three sign-off configurations and the
project's own checks, and `make handoff` then wrote the three sets of views
in the same checkout, in 165 minutes in all. The base, stepping B and
stepping C ended `SIGNOFF PASS`, with the figures of the table, and the
rebuilt DEFs of all three equal those of the working build byte for byte.
The later commits change only records and documents, which neither the
flow nor the sign-off reads. CI passes on `cfac363` in a clean checkout
with an empty `HOME` (20 steps). Release 1.2 shipped all three revisions as
signed off.

Release 1.1 is the commit that records run p27 (`runs/p27_release.rst`).
That run built commit `4573f66` from a clean checkout with an empty build
folder: `make signoff` rebuilt the three revisions to GDS, the ECO rounds
included, and ran the three sign-off configurations and the project's own
checks in 126 minutes. The base and stepping B ended `SIGNOFF PASS` and
stepping C, then ECO rounds on stepping B, `SIGNOFF OPEN` (p26). CI passed
on `4573f66` in a clean checkout with an empty `HOME`. Release 1.1 shipped
the base and stepping B as signed-off revisions, and that stepping C for
evaluation only.

Release 1.0 is commit `0211ed9`, and run p25 (`runs/p25_release.rst`)
stands for it. That run built commit `2fb4d18` from a clean checkout with an
empty build folder and signed off the base and stepping B. Commit `0211ed9`
differs from it only in the generator of a CI test input
(`tests/cases/make_wrong_netlist.py`) and in documents, none of which the
flow or the sign-off reads. CI passes on it in a clean checkout with an
empty `HOME`.

## RTL freeze

RTL freeze was declared at commit `042998c`. Since then the RTL has changed
twice, each time with a report as its reason: commit `28c240a` keeps the
solver's divider write address inside its register file, after the `rtl`
check proved word 0's next state different from the RTL
(`runs/p23_base_signoff.rst`), and commit `3dca090` keeps a first beat that
was taken when ENABLE or MODEL_VALID clears and starts no host request
raised before the slave saw a core reset, after both faults were shown in
every revision (`runs/p37_mended_rtl.rst`). The outline was derived at freeze from the
routed area (3.920 mm2 at 45% of the core less the keep-out, 1.4 to 1),
which gives a core of 3511.18 by 2507.84 um and a die of 3531.42 by
2529.60 um (`doc/physical.rst`, Outline; `runs/p20_outline.rst`). The
limits hold the die area as a goal.

## Building

The repository builds from its own checkout with the installed tools:

| Command | Result |
|---|---|
| `make ci` | The landing checks: unit tests, the sign-off command's lock, design, bench, mutant and coverage checks, the flow through placement with its checks, the early constraint check, equivalence of the placed netlist with the RTL, the scan shift and four-state simulations, and the bad inputs of the project's checks |
| `make synth`, `make place`, `make route` | The layout flow stage by stage, in `build/flow` |
| `make gds`, `make eco`, `make gds-c` | The routed base with its in-place timing round at 12.5 ns in `build/flow/results/.../base_eco`, the stepping-B round on it at 12.0 ns in `build/flow/results/.../eco`, and stepping C, synthesized, placed and routed anew at 11.0 ns from the patched RTL copy in `build/flow/results/.../stepping_c_eco` |
| `make equiv-rtl-c` | The proof that stepping C's patched RTL copy equals the frozen RTL register by register (`make equiv-rtl-c-test` shows it failing on a wrong sum bit) |
| `make gds-c1` | Stepping C1: its RTL copy with both patches, its synthesis, the functional ECO with the spare cells on stepping C's routed database, in `build/flow/results/.../stepping_c1` (`make route-reports-c1` reports its new paths and judges the finished change at global route; `make check-frozen-c1` holds the except list of its sign-off configuration to the ECO's removed cells, and `make check-frozen-test` shows that comparison failing on a list that leaves one out) |
| `make bench-c1` | Stepping C1's bench runs on its RTL copy (`make bench-c1-test` shows them failing on a step test one pass late) |
| `make judge-c1` | Stepping C1's spare cells judged at the route stage's first global route: clock arrivals of the spare flip-flops against the registers', and hold, at each corner |
| `make gds-c2` | Stepping C2: its RTL copy with all three patches, its synthesis (`make synth-c2`), the nets of stepping C1 that the change reads, found by function (`flow/eco_c2_terms.py`), the metal-only ECO on stepping C1's routed database (`make connect-c2`, `make route-c2`), in `build/flow/results/.../stepping_c2` (`make route-reports-c2` reports the worst paths through the change, from C2's sign-off parasitics) |
| `make bench-c2` | Stepping C2's bench runs on its RTL copy (`make bench-c2-test` shows them failing on two broken copies of HELD) |
| `make check-eco-c2`, `make check-masks-c2` | Stepping C2's connected netlist against its synthesis over random patterns, and the mask layers changed against stepping C1 (`make check-masks-test` shows a changed poly shape failing) |
| `make unit-proofs` | Unit proofs of the mutants that no test can catch (`make unit-proofs-test` shows visible changes found) |
| `make signoff` | The five revisions to GDS, their five sign-off runs one after the other (`build/signoff/kedge_pte`, `build/signoff/kedge_pte_b`, `build/signoff/kedge_pte_c`, `build/signoff/kedge_pte_c1`, `build/signoff/kedge_pte_c2`), then `make own-checks` |
| `make own-checks` | Floorplan targets of the base and steppings C, C1 and C2, scan shift through every chain of the five netlists, scan-out paths, macros and met4 straps of steppings B, C, C1 and C2 against the base, half-period bank reads, stepping C1's frozen except list (`make check-frozen-c1`), the spare cells of steppings C1 and C2 (`make check-spares`, `make check-spares-c2`), stepping C2's connected netlist and mask layers, the proof of the routed stepping-B netlist against the RTL (`make equiv-final`) and that of stepping C's patched RTL against the frozen RTL (`make equiv-rtl-c`) |
| `make handoff` | A set of views for each revision in `build/handoff/kedge_pte`, `build/handoff/kedge_pte_b`, `build/handoff/kedge_pte_c`, `build/handoff/kedge_pte_c1` and `build/handoff/kedge_pte_c2`: GDS, LEF, Liberty and SPEF a corner, netlist, standalone constraints a mode and corner, and a manifest. |
| `tests/run_bench.sh` | The top-level testbench in Verilator |

`make ci` is the test command that CI runs. `build/` is best made a link to
a folder outside the checkout. `make signoff` from an empty build folder
took 281 minutes at eight threads in p36, almost all of it in the five
sign-off runs; in p37 a sign-off run took 50 to 95 minutes. Two sign-off runs must not
run side by side on a machine with 48 GB of memory.

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off, and OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout,
Magic and Netgen as installed on the build machine. Synthesis, placement and
routing, simulation and equivalence checking use the team's own tools, which
are named only in `tools/`; `tools/README.rst` gives their versions and the
step that each one runs.

Where the sign-off command can't serve the design, its row in
`signoff/pending` starts with `tool:` and names the project's own check
that stands in. The one such row is stepping C1's mutant draw: the
command's proof of an equivalent mutant stops at its CPU limit, and
`make unit-proof-mutant_0` proves that mutant equivalent.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The specification: frame sequence, formats, pipeline, timing plan and revisions, floorplan and clocking, with a chapter for each unit |
| `doc/interface.rst` | Ports, registers, streams and reset behaviour, as verified |
| `doc/physical.rst` | Floorplan, power grid, clock trees, scan chains, routing, the stepping-B round, stepping C, stepping C1's functional ECO and spare cells (each spare flip-flop in `doc/spare_flops.rst`, generated by `flow/spare_table.py`), stepping C2's metal-only ECO, and the hand-off views, with their derivations |
| `doc/integration.rst` | Integration notes for the base and steppings B, C, C1 and C2: pins, clocks and resets, port budgets, scan, supplies, views and open items |
| `doc/design_review.rst` | The review of the plan and the test or run that covers each finding |
| `doc/verification.rst` | The test plan and its results |
| `doc/test_checks.rst`, `doc/equivalence.rst` | The project's own checks |
| `runs/` | The table of layout runs and a record of each run that decided something |
