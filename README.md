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

Five revisions are built. The base (80 MHz, `signoff/kedge_pte.toml`) and
stepping B (83.3 MHz, `signoff/kedge_pte_b.toml`, a timing ECO on the
routed base) are those of release 1.1, and stepping C (90.9 MHz,
`signoff/kedge_pte_c.toml`) is the all-layer revision of release 1.2: the
frozen RTL with the accumulator's high-half add rebuilt as a
parallel-prefix adder (`eco/stepping_c/`, proved equal to the frozen RTL
register by register), laid out anew at 11.0 ns with the base's outline,
pins, macros and grid (p28). Stepping C1 (90.9 MHz,
`signoff/kedge_pte_c1.toml`) is stepping C with one register more,
MIN_ITER at 0x1054 (`eco/stepping_c1/`), made as a functional ECO on
stepping C's routed database with spare-cell clusters for a later
metal-only change. Release 1.3's C1 (p30) took the spare flip-flops' clocks
through 313 clock buffers; it is superseded by a re-lay made before its
tapeout, in which each spare flip-flop takes its nearest register leaf with
no clock cell of its own (run p33, `runs/p33_c1_relay.rst`). Stepping C2
(90.9 MHz, `signoff/kedge_pte_c2.toml`) is the re-laid C1 with status bit
HELD (`eco/stepping_c2/`), made in the metal layers alone on 15 of C1's
spare cells: a first connection (p34, `runs/p34_stepping_c2.rst`) broke
the slew and capacitance limits on three long wires, and the connection
was redone with the signals taken from their repair buffers and spare
buffers and inverters on the long legs (p35, `runs/p35_c2_reconnect.rst`).
Release 1.4 (run p36, `runs/p36_release.rst`) rebuilt all five from a
clean checkout with an empty build folder. The base, stepping B, stepping C
and the re-laid stepping C1 end `SIGNOFF PASS` and are **signed off**.
Stepping C2 passes 30 checks, electrical, equivalence, frozen, goals (0
cells added, removed, resized or moved, 34 nets rerouted against 60), DRC,
LVS and record among them, and fails only the mutant draw: mutant 0, which
the same command proved equivalent on C1 in the same run and the project's
unit proof (`make unit-proofs`) proves equivalent, stays undecided within
the command's proof limit on C2's design, so the draw counts 25 of 30
against the bar of 26. Stepping C2 is therefore **not signed off**; the
miss stands in `signoff/pending` with its cause.
CI passed on commit `2120c93` in a clean checkout with an empty `HOME`
(33 steps), but in 2190 s, over its 20 minutes. `tests/ci.sh` now runs its
steps in lanes side by side on a machine of 12 cores or more, keeping all
33 steps and C2's twelve bench runs: a run in the working checkout on this
15-core machine passed all 33 in 988 s. CI itself has not yet run the lanes.

| Target | Requirement | Base, 80 MHz (p23, p31, p36) | Stepping B, 83.3 MHz (p24, p31, p36) | Stepping C, 90.9 MHz (p28, p31, p36) | Stepping C1, 90.9 MHz (p33, p36) | Stepping C2, 90.9 MHz (p35, p36) |
|---|---|---|---|---|---|---|
| Setup at ss with 5% OCV, both modes | 12.5 ns, 12.0 ns, 11.0 ns | +1.238 ns | +0.738 ns | +0.773 ns (functional), +7.247 ns (shift) | +0.759 ns (functional), +6.824 ns (shift) | +0.758 ns (functional, C1's own path), +6.825 ns (shift); through the change +3.872 ns into the flag, +1.608 ns into `rdata_q[4]`, +0.902 ns at `pose_data[4]` |
| Hold at ss, tt and ff | 0 ns | +0.131 ns | +0.131 ns | +0.140 ns | +0.140 ns | +0.140 ns |
| Slew, capacitance, fanout | library limits, 0.75 ns | no miss | no miss | no miss | no miss | no miss (p34's three long wires rebuilt in p35) |
| Port-register spread, `clk` registers on port paths from the mean arrival at ss | 3% of the period or 500 ps (0.5 ns, 1.2 ns in shift mode) | 0.213 ns (shift mode), 0.124 ns (functional) | 0.213 ns (shift mode), 0.124 ns (functional) | 0.202 ns | 0.215 ns (shift mode), 0.110 ns (functional) | 0.215 ns (shift mode), as C1 |
| Clock skew over all `clk` registers at ss | - | 0.378 ns | 0.378 ns | 0.379 ns | 0.396 ns | 0.396 ns |
| Static IR drop, workload at the period | 3% a rail | 0.74% at 111.63 mW | 0.75% at 114.28 mW | 0.78% at 119.91 mW | 0.78% at 120.47 mW | 0.78% at 120.47 mW |
| Cells, planned size | 76,000 (about 38,000 in the requirements) | 73,962 after synthesis | same netlist | 77,180 after synthesis | 79,427 after synthesis (the reference of the ECO) | 76,948 after synthesis (the reference of the ECO) |
| Transform cycles | 34,000 | 32,781 | 32,781 | 32,781 | 32,781 | 32,781 |
| Iteration cycles, 512 samples | 4,136 at 4 columns | 3,990 | 3,990 | 3,990 | 3,990 | 3,990 |
| Cycles a sample | 7 at 4 columns | 7 | 7 | 7 | 7 | 7 |
| Die area (outline frozen at RTL freeze) | 8,900,000 to 8,933,100 um2 | 8,933,080 um2, 44.5% utilization | same | same outline, 44.5% utilization | same outline, 44.7% utilization | same outline and cells as C1 |
| DRC, LVS, antennas, router | clean | clean | clean | clean | clean | clean |
| Equivalence with the RTL (`equiv`, `rtl`) | proved | pass | pass, and `make equiv-final` | pass against the patched RTL, and `make equiv-rtl-c` against the frozen RTL | pass against C1's synthesis and RTL copy | pass against C2's synthesis and RTL copy |
| Mutants, all modules and control | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | 26 of 30, 15 of 20 | 26 of 30, 15 of 20 | 26 of 30, 15 of 20 | **25 of 30**, 16 of 20 (mutant 0 undecided within the proof limit, proved equivalent by `make unit-proofs`; `signoff/pending`) |
| Coverage, lines and branches | 90% | 98.5%, 97.0% | 98.5%, 97.0% | 98.5%, 97.0% | 98.5%, 97.0% | 98.5%, 97.0% |
| ECO: added plus resized, moved | 3% of instances, 400 (stepping B); C1 goals: 2,000 added, 300 removed, 0 moved, 3,150 nets | - | 30 of 99,333 (0.03%), 0 | all layers new; 13 cells in the final in-place ECO | 1,797 added (316 of the change, 1,242 spares, 239 of repair), 145 removed, 0 moved, 2,450 nets rerouted | 0 added, removed, resized or moved; 15 spares used, 34 nets rerouted (goal 60) |
| Frozen against the base | stepping B: RTL, macros, pins, grid, clock tree; stepping C: pins, pin order, outline, met5; stepping C1: stepping C's placement and clock tree too | - | pass, and `make check-layouts` | pass, and `make check-layouts` (macros, met4) | against stepping C: pins, pin order, outline, placement, clock tree, met5 and via4, pass; `make check-layouts` against the base | against C1: base layers, pins, pin order, outline, clock tree, met5 and via4, pass; masks below mcon unchanged |

The spread is the sign-off command's port-register figure, the largest
distance of a register on a port path from the mean clock arrival over both
modes. It is largest in shift mode, where `scan_en` puts every `clk`
register on a port path. The skew is taken over all `clk` registers and has
no bar of its own. In release 1.3's stepping C1 both were set by the 100
spare flip-flops, whose own clock leaves arrived up to 1.13 ns after the
mean. The re-laid C1 puts each spare flip-flop on a register leaf, and its
latest spare, `spare_9_4_flop`, sets the shift-mode spread at 0.215 ns
(`doc/physical.rst`, Spare cells). Power and IR drop rest on the SRAM's typical-only
Liberty view and 5 mW a macro, and paths through the SRAMs on its typical
timing, so those figures are estimates. The planned size of 76,000 cells is
the requirements' estimate of about 38,000 corrected after the first
synthesis (`doc/specification.rst`, Frame sequence and throughput). The
revisions are recorded in `runs/p23_base_signoff.rst`,
`runs/p24_stepping_b.rst`, `runs/p28_stepping_c_all_layers.rst` (stepping C
of release 1.1, by ECO rounds on stepping B, in `runs/p26_stepping_c.rst`)
`runs/p30_stepping_c1.rst`, `runs/p33_c1_relay.rst` (stepping C1
re-laid), `runs/p34_stepping_c2.rst` and `runs/p35_c2_reconnect.rst`
(stepping C2),
and the release runs in `runs/p25_release.rst`, `runs/p27_release.rst`,
`runs/p29_release.rst`, `runs/p31_release.rst` and `runs/p36_release.rst`. Stepping C1's finished
change judged at global route is `runs/p32_c1_global_route.rst`. The floorplan and
scan changes that preceded them are in `runs/p22_floorplan_scan.rst`.

## Release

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
once, with a report as its reason: commit `28c240a` keeps the solver's
divider write address inside its register file, after the `rtl` check
proved word 0's next state different from the RTL
(`runs/p23_base_signoff.rst`). The outline was derived at freeze from the
routed area (3.920 mm2 at 45% of the core less the keep-out, 1.4 to 1),
which gives a core of 3511.18 by 2507.84 um and a die of 3531.42 by
2529.60 um (`doc/physical.rst`, Outline; `runs/p20_outline.rst`). The
limits hold the die area as a goal.

## Building

The repository builds from its own checkout with the installed tools:

| Command | Result |
|---|---| --- |
| `make ci` | The landing checks: unit tests, the sign-off command's lock, design, bench, mutant and coverage checks, the flow through placement with its checks, the early constraint check, equivalence of the placed netlist with the RTL, the scan shift and four-state simulations, and the bad inputs of the project's checks |
| `make synth`, `make place`, `make route` | The layout flow stage by stage, in `build/flow` |
| `make gds`, `make eco`, `make gds-c` | The routed base, the stepping-B round on it at 12.0 ns in `build/flow/results/.../eco`, and stepping C, synthesized, placed and routed anew at 11.0 ns from the patched RTL copy in `build/flow/results/.../stepping_c` |
| `make equiv-rtl-c` | The proof that stepping C's patched RTL copy equals the frozen RTL register by register (`make equiv-rtl-c-test` shows it failing on a wrong sum bit) |
| `make gds-c1` | Stepping C1: its RTL copy with both patches, its synthesis, the functional ECO with the spare cells on stepping C's routed database, in `build/flow/results/.../stepping_c1` (`make route-reports-c1` reports its new paths and judges the finished change at global route) |
| `make bench-c1` | Stepping C1's bench runs on its RTL copy (`make bench-c1-test` shows them failing on a step test one pass late) |
| `make judge-c1` | Stepping C1's spare cells judged at the route stage's first global route: clock arrivals of the spare flip-flops against the registers', and hold, at each corner |
| `make gds-c2` | Stepping C2: its RTL copy with all three patches, its synthesis (`make synth-c2`), the metal-only ECO on stepping C1's routed database (`make connect-c2`, `make route-c2`), in `build/flow/results/.../stepping_c2` (`make route-reports-c2` reports the worst paths through the change) |
| `make bench-c2` | Stepping C2's bench runs on its RTL copy (`make bench-c2-test` shows them failing on two broken copies of HELD) |
| `make check-eco-c2`, `make check-masks-c2` | Stepping C2's connected netlist against its synthesis over random patterns, and the mask layers changed against stepping C1 (`make check-masks-test` shows a changed poly shape failing) |
| `make unit-proofs` | Unit proofs of the mutants that no test can catch (`make unit-proofs-test` shows visible changes found) |
| `make signoff` | The five revisions to GDS, their five sign-off runs one after the other (`build/signoff/kedge_pte`, `build/signoff/kedge_pte_b`, `build/signoff/kedge_pte_c`, `build/signoff/kedge_pte_c1`, `build/signoff/kedge_pte_c2`), then `make own-checks` |
| `make own-checks` | Floorplan targets of the base and steppings C, C1 and C2, scan shift through every chain of the five netlists, scan-out paths, macros and met4 straps of steppings B, C, C1 and C2 against the base, half-period bank reads, the spare cells of steppings C1 and C2 (`make check-spares`, `make check-spares-c2`), stepping C2's connected netlist and mask layers, the proof of the routed stepping-B netlist against the RTL (`make equiv-final`) and that of stepping C's patched RTL against the frozen RTL (`make equiv-rtl-c`) |
| `make handoff` | A set of views for each revision in `build/handoff/kedge_pte`, `build/handoff/kedge_pte_b`, `build/handoff/kedge_pte_c`, `build/handoff/kedge_pte_c1` and `build/handoff/kedge_pte_c2`: GDS, LEF, Liberty and SPEF a corner, netlist, standalone constraints a mode and corner, and a manifest. |
| `tests/run_bench.sh` | The top-level testbench in Verilator |

`make ci` is the test command that CI runs. `build/` is best made a link to
a folder outside the checkout. `make signoff` from an empty build folder
took 281 minutes at eight threads in p36, almost all of it in the five
sign-off runs. Two sign-off runs must not
run side by side on a machine with 48 GB of memory.

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off, and OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout,
Magic and Netgen as installed on the build machine. Synthesis, placement and
routing, simulation and equivalence checking use the team's own tools, which
are named only in `tools/`; `tools/README.rst` gives their versions and the
step that each one runs.

## Documents

| Document | Contents |
|---|---| --- |
| `doc/specification.rst` | The specification: frame sequence, formats, pipeline, timing plan and revisions, floorplan and clocking, with a chapter for each unit |
| `doc/interface.rst` | Ports, registers, streams and reset behaviour, as verified |
| `doc/physical.rst` | Floorplan, power grid, clock trees, scan chains, routing, the stepping-B round, stepping C, stepping C1's functional ECO and spare cells (each spare flip-flop in `doc/spare_flops.rst`, generated by `flow/spare_table.py`), stepping C2's metal-only ECO, and the hand-off views, with their derivations |
| `doc/integration.rst` | Integration notes for the base and steppings B, C, C1 and C2: pins, clocks and resets, port budgets, scan, supplies, views and open items |
| `doc/design_review.rst` | The review of the plan and the test or run that covers each finding |
| `doc/verification.rst` | The test plan and its results |
| `doc/test_checks.rst`, `doc/equivalence.rst` | The project's own checks |
| `runs/` | The table of layout runs and a record of each run that decided something |
