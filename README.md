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

The design is **not signed off**. The items still open are listed in
`signoff/pending` with their figures, and the table below gives each target
against its latest measurement and the run that made it.

| Target | Requirement | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at ss with 5% OCV | 12.5 ns (80 MHz) | +1.142 ns worst slack, both modes | p18 sign-off | met |
| Core clock after ECO | 12.0 ns (83.3 MHz) | +1.330 ns in the flow's own report, no ECO yet | p18 flow | not started |
| Hold at ss and ff | 0 ns | +0.122 ns, both modes | p18 sign-off | met |
| Slew and capacitance | library limits, 0.75 ns | 51 SRAM `dout0` pins up to 72.97 fF against 27.56 fF, 51 pins up to 1.412 ns | p18 sign-off | open |
| Static IR drop | 3% per rail | passes (estimate, typical-only SRAM view) | p18 sign-off | met |
| Standard cells | about 38,000 | 76,744 after synthesis at `COLUMNS` = 4 | p18 sign-off | open, see below |
| Transform cycles | 34,000 | 32,781 | bench, workload run | met |
| Iteration cycles, 512 samples | 2,600 at 7 columns | 3,990 at 4 columns | bench, workload run | open |
| Cycles a sample | 4 at 7 columns, 7 at 4 columns | 7 | bench, workload run | open |
| Outline | 1.4:1 at 45% utilization | 3457.82 by 2469.76 um die, 47.2% | p17 | open |
| DRC, LVS, antennas | clean | clean | p18 sign-off | met |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 15 of 20 | sign-off function checks on the present bench | open (all modules) |
| Coverage | 90% of lines and branches | passes | p18 sign-off | met |

The throughput goals are the requirements' seven-column figures. The first
synthesis gave 72,309 logic cells at 4 columns, 75,994 at 7 and 85,963 at 14
(`runs/p02_first_synthesis.rst`), so 4 columns came nearest the planned size
and a sample takes 7 cycles. The design is about twice the planned
38,000 cells at every setting.

Open items after p18 are in `signoff/pending`: SRAM output capacitance and
slew, the shift-mode bound on `scan_en` (fixed after p18, full run not yet
repeated), mutants, the seven-column throughput goals, the cell count and the
outline.


## RTL freeze

RTL freeze is declared at commit `042998c`. The RTL has not changed since,
and from now on an RTL change needs a reason from a report, a review or a
failing test. The outline stays at the die of 3457.82 by 2469.76 um
(core 3437.6 by 2448.0 um, 1.4 to 1), derived in `doc/physical.rst`. Derived
again from the routed area of p17 (3.92 mm2 at 45% of the core less the
keep-out) the core would be 8.81 mm2, 4.7% more than the present 8.42 mm2,
whose utilization is 47.2%. That change of outline is open in
`signoff/pending`.

## Building

The repository builds from its own checkout with the installed tools:

| Command | Result |
|---|---|
| `make ci` | The landing checks: unit tests, the sign-off command's lock, design, bench, mutant and coverage checks, the flow through placement with its checks, the early constraint check, equivalence of the placed netlist with the RTL, the scan shift and four-state simulations |
| `make synth`, `make place`, `make route` | The layout flow stage by stage, in `build/flow` |
| `make signoff` | The whole flow to GDS and the full sign-off run |
| `tests/run_bench.sh` | The top-level testbench in Verilator |

`make ci` is the test command that CI runs. `build/` is best made a link to
a folder outside the checkout.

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
| `doc/physical.rst` | Floorplan, power grid, clock trees and routing, with their derivations |
| `doc/design_review.rst` | The review of the plan and the test or run that covers each finding |
| `doc/verification.rst` | The test plan and its results |
| `doc/test_checks.rst`, `doc/equivalence.rst` | The project's own checks |
| `runs/` | The table of layout runs and a record of each run that decided something |
