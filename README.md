# Kedge-PTE

Kedge-PTE is the model-based pose tracking engine of a docking navigation
processor, in sky130hd. It turns each 128 by 128 window of edge flags into a
3-4 chamfer distance map held in eight SRAM banks, then fits the pose of a
stored edge model of up to 512 samples to that map by Levenberg-Marquardt
iterations, and sends the pose and a status word to the guidance processor.
A 32-bit AHB-Lite slave loads the model, the initial pose and the settings.
The block is one flat level, `kedge_pte`, with ten
`sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![Routed layout](doc/layout.png)

## Status

Both revisions are **signed off**. The release run p25 rebuilt both from an
empty build folder at commit `2fb4d18` and ended `SIGNOFF PASS` for the base
(`signoff/kedge_pte.toml`, 29 checks passed) and for stepping B
(`signoff/kedge_pte_b.toml`, 30 checks passed), and the project's own checks
passed. `signoff/pending` holds no row. The figures below are that run's.

| Target | Requirement | Base, 80 MHz | Stepping B, 83.3 MHz |
|---|---|---|---|
| Setup at ss with 5% OCV, both modes | 12.5 ns, 12.0 ns | +1.238 ns | +0.738 ns |
| Hold at ss, tt and ff | 0 ns | +0.131 ns | +0.131 ns |
| Slew, capacitance, fanout | library limits, 0.75 ns | no miss | no miss |
| Port registers from the mean clock arrival (register skew) | 0.3 ns (2% of the period or 300 ps) | 0.213 ns (0.378 ns) | 0.213 ns (0.378 ns) |
| Static IR drop, workload at the period | 3% a rail | 0.74% at 111.63 mW | 0.75% at 114.28 mW |
| Cells, planned size | 76,000 (about 38,000 in the requirements) | 73,962 after synthesis | same netlist |
| Transform cycles | 34,000 | 32,781 | 32,781 |
| Iteration cycles, 512 samples | 4,136 at 4 columns | 3,990 | 3,990 |
| Cycles a sample | 7 at 4 columns | 7 | 7 |
| Die area (outline frozen at RTL freeze) | 8,900,000 to 8,933,100 um2 | 8,933,080 um2, 44.5% utilization | same |
| DRC, LVS, antennas, router | clean | clean | clean |
| Equivalence with the RTL (`equiv`, `rtl`) | proved | pass | pass, and `make equiv-final` |
| Mutants, all modules and control | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | 26 of 30, 15 of 20 |
| Coverage, lines and branches | 90% | 98.5%, 97.0% | 98.5%, 97.0% |
| ECO round: added plus resized, moved | 3% of instances, 400 | - | 30 of 99,333 (0.03%), 0 |
| Frozen against the base | RTL, macros, pins, grid, clock tree | - | pass, and `make check-layouts` |

Power and IR drop rest on the SRAM's typical-only Liberty view and 5 mW a
macro, and paths through the SRAMs on its typical timing, so those figures
are estimates. The planned size of 76,000 cells is the requirements'
estimate of about 38,000 corrected after the first synthesis
(`doc/specification.rst`, Frame sequence and throughput). The records of the two sign-offs
are `runs/p23_base_signoff.rst` and `runs/p24_stepping_b.rst`; the floorplan
and scan changes that preceded them are in `runs/p22_floorplan_scan.rst`.

## Release

Release 1.0 is commit `0211ed9` (tag `v1.0`). Run p25 (`runs/p25_release.rst`)
built commit `2fb4d18` from a clean checkout with an empty build folder:
`make signoff` rebuilt both revisions to GDS, the ECO included, ran both
sign-off configurations and the project's own checks, and `make handoff`
wrote the views of both. Commit `0211ed9` differs from it only in the
generator of a CI test input (`tests/cases/make_wrong_netlist.py`) and in
documents, none of which the flow or the sign-off reads; CI passes on it in
a clean checkout with an empty `HOME`.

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
|---|---|
| `make ci` | The landing checks: unit tests, the sign-off command's lock, design, bench, mutant and coverage checks, the flow through placement with its checks, the early constraint check, equivalence of the placed netlist with the RTL, the scan shift and four-state simulations, and the bad inputs of the project's checks |
| `make synth`, `make place`, `make route` | The layout flow stage by stage, in `build/flow` |
| `make gds`, `make eco` | The routed base, and the stepping-B round on it at 12.0 ns in `build/flow/results/.../eco` |
| `make signoff` | Both revisions to GDS, both sign-off runs (`build/signoff/kedge_pte`, `build/signoff/kedge_pte_b`), then `make own-checks` |
| `make own-checks` | Floorplan targets, scan shift through every chain of both netlists, scan-out paths, macros and met4 straps of stepping B, half-period bank reads, and the proof of the routed ECO netlist against the RTL |
| `make handoff` | A set of views for each revision in `build/handoff/kedge_pte` and `build/handoff/kedge_pte_b`: GDS, LEF, Liberty and SPEF a corner, netlist, standalone constraints a mode and corner, and a manifest |
| `tests/run_bench.sh` | The top-level testbench in Verilator |

`make ci` is the test command that CI runs. `build/` is best made a link to
a folder outside the checkout. `make signoff` from an empty build folder
took about 95 minutes at eight threads in p25. The two sign-off runs must
not run side by side on a machine with 48 GB of memory.

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off, and OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout,
Magic and Netgen as installed on the build machine. Synthesis, placement and
routing, simulation and equivalence checking use the team's own tools, which
are named only in `tools/`; `tools/README.rst` gives their versions and the
step that each one runs.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The specification: frame sequence, formats, pipeline, timing plan, floorplan and clocking, with a chapter for each unit |
| `doc/interface.rst` | Ports, registers, streams and reset behaviour, as verified |
| `doc/physical.rst` | Floorplan, power grid, clock trees, scan chains, routing, the stepping-B round and the hand-off views, with their derivations |
| `doc/integration.rst` | Integration notes for both revisions: pins, clocks and resets, port budgets, scan, supplies, views and open items |
| `doc/design_review.rst` | The review of the plan and the test or run that covers each finding |
| `doc/verification.rst` | The test plan and its results |
| `doc/test_checks.rst`, `doc/equivalence.rst` | The project's own checks |
| `runs/` | The table of layout runs and a record of each run that decided something |
