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

The design is **not signed off**. The last full sign-off run of the ECO
result (p21) ended `SIGNOFF OPEN` with 28 checks passed. Three stay open:
`rtl`, the mutant bar and the two throughput goals, and all of them are
listed in `signoff/pending` with their figures and reasons. The table gives each
target against its latest measurement and the run that made it.

| Target | Requirement | Measured | Run | State |
|---|---|---|---|---|
| Core clock at sign-off, setup at ss with 5% OCV | 12.5 ns (80 MHz) | +0.228 ns worst slack, both modes, before the ECO | p20 slack run | met |
| Core clock after the timing ECO | 12.0 ns (83.3 MHz) | +0.227 ns worst slack (a 10 ns scan-out bound), register paths +0.95 ns | p21 sign-off | met |
| Hold at ss, tt and ff | 0 ns | +0.128 ns, both modes | p21 sign-off | met |
| Slew and capacitance | library limits, 0.75 ns | no pin over | p21 sign-off | met |
| Static IR drop | 3% per rail | 0.61% (10.9 mV) at 114.55 mW with the workload at 12.0 ns, an estimate from the SRAM's typical-only view | p21 power and IR run | met |
| Standard cells | about 38,000 | 76,744 after synthesis at `COLUMNS` = 4 | p21 sign-off | open, see below |
| Transform cycles | 34,000 | 32,781 | bench, workload run | met |
| Iteration cycles, 512 samples | 2,600 at 7 columns | 3,990 at 4 columns | bench, workload run | open |
| Cycles a sample | 4 at 7 columns, 7 at 4 columns | 7 | bench, workload run | open |
| Outline | 1.4:1 at 45% utilization | 3531.42 by 2529.60 um die, 44.3% | p21 sign-off | met |
| DRC, LVS, antennas, router | clean | clean | p21 sign-off | met |
| Equivalence with the RTL | proved | `equiv` passes; `rtl` stops (see below), the project's proof of the routed netlist passes | p21 | open |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 15 of 20 | p21 sign-off | open (all modules) |
| Coverage | 90% of lines and branches | 98.5% and 97.0% | p21 sign-off | met |

The throughput goals are the requirements' seven-column figures. The first
synthesis gave 72,309 logic cells at 4 columns, 75,994 at 7 and 85,963 at 14
(`runs/p02_first_synthesis.rst`), so 4 columns came nearest the planned size
and a sample takes 7 cycles. The design is about twice the planned
38,000 cells at every setting.

Two items are open because the sign-off command cannot serve them on this
design, and their `signoff/pending` rows start with `tool:`:

- `rtl`: the check stops because nothing behind the solver's register file
  (listed under `[[retimed]]`) changed in its random runs of 20,000 cycles.
  The solver runs only after a whole transform of 32,781 cycles. The
  project's own equivalence proof of the routed netlist after the ECO
  against the RTL stands in (`make equiv-final`, which passes).
- `mutants`: the ten survivors change no output port in any cycle in a
  lockstep comparison over 13 million cycles, but the command's proof does
  not settle them within its time (`doc/verification.rst`, Mutants).

## RTL freeze

RTL freeze is declared at commit `042998c`. The RTL has not changed since,
and from now on an RTL change needs a reason from a report, a review or a
failing test. The outline was derived at freeze from the routed area
(3.920 mm2 at 45% of the core less the keep-out, 1.4 to 1), which gives a
core of 3511.18 by 2507.84 um and a die of 3531.42 by 2529.60 um
(`doc/physical.rst`, Outline; `runs/p20_outline.rst`). The sign-off
configuration holds the die area as a goal.

## Building

The repository builds from its own checkout with the installed tools:

| Command | Result |
|---|---|
| `make ci` | The landing checks: unit tests, the sign-off command's lock, design, bench, mutant and coverage checks, the flow through placement with its checks, the early constraint check, equivalence of the placed netlist with the RTL, the scan shift and four-state simulations |
| `make synth`, `make place`, `make route` | The layout flow stage by stage, in `build/flow` |
| `make gds`, `make eco` | The routed block, and the timing ECO on it at 12.0 ns in `build/flow/results/.../eco` |
| `make signoff` | The whole flow, the ECO and the full sign-off run |
| `make handoff` | LEF, Liberty and SPEF a corner, netlist, GDS and constraints for integration, in `build/handoff` |
| `make equiv-final` | The equivalence proof of the routed netlist after the ECO against the RTL |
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
