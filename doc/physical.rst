Physical design
===============

Kedge-PTE is laid out flat in sky130hd on a die of 3531.42 by 2529.60 um,
with ten SRAM macros, a keep-out for the chip PLL in the north-east corner
and signal routing on met1 to met4. This chapter gives the floorplan, the
power grid, the clock, reset and scan-enable trees and the routing set-up,
with the derivation of each main size and margin. The flow scripts that
build them are in ``flow/`` and the settings in ``flow/config.mk``. The tools
that run each step are listed in ``tools/README.rst``.

.. image:: layout.png
   :width: 100%

Outline
-------

The outline was derived again at RTL freeze from the routed design, since
the first one rested on the seven-column synthesis. The cells and macros of
the routed block take 3.920 mm2 (run p19, before the outline changed). At
45% of the core less the keep-out, the core must hold 8.712 mm2 plus the
0.096 mm2 of the keep-out that lies in it, 8.807 mm2 in all. At 1.4 to 1
this is a core of 7633 sites by 922 rows (3511.18 by 2507.84 um), and a
margin of 10.12 um (x) and 10.88 um (y) gives the die of 3531.42 by
2529.60 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - First outline (7 columns)
     - At freeze (4 columns)
   * - Placed or routed area
     - 3.72 mm2, estimated
     - 3.920 mm2, routed
   * - Core
     - 3437.58 by 2448.00 um
     - 3511.18 by 2507.84 um
   * - Die
     - 3457.82 by 2469.76 um
     - 3531.42 by 2529.60 um

The outline stays fixed when the netlist changes. Placed utilization,
counted as cells and macros over the core less the keep-out, must stay
between 40% and 50%.

Keep-out
--------

The PLL keep-out is a 300 um square at the north-east corner with a 20 um
halo, so 320 by 320 um of the die is closed. It carries a placement blockage
and an obstruction on li1 and on met1 to met5, and the rows that reach it are
cut at its west edge, so no cell, tap or filler lands in it. The met5 straps
that would cross it stop at its edge, which is why the east feeds of the
grid end 320 um below the north edge.

Macros
------

.. list-table::
   :header-rows: 1

   * - Instances
     - Place
     - Orientation
   * - ``u_bank0.u_macro`` to ``u_bank3.u_macro``
     - Upper row, top edge 33.9 um below the core's north edge
     - R0, port-0 pins facing south into the channel
   * - ``u_bank4.u_macro`` to ``u_bank7.u_macro``
     - Lower row, 200 um below the upper row
     - MX, port-0 pins facing north into the channel
   * - ``u_model_a.u_macro``, ``u_model_b.u_macro``
     - 40 um above the core's south edge, from a fifth of the core width
     - MX, port-0 pins facing north to the projection unit

The four bank columns take 40 + 4 x 683.1 + 3 x 60 = 2952.4 um, which leaves
559 um east of the rows for the clock entry, the sequencer and the pose
output. The upper row ends 249 um west of the keep-out, so it can stand
against the north edge. Its port-1 pins on that edge (``addr1[1:0]`` and
``clk1``) are tied off, and the strip above it is sized for those ties and
their taps: the row's top edge is 27.6 um below the north edge, snapped down
to 33.9 um. From the north edge, the strip, two rows of 416.54 um and the
channel take 1071 um, which leaves 1437 um for the logic band and the model
memories. The 40 um strip on the west and the 60 um gaps exist because every
macro edge that carries a used or tied pin must face a channel that can be
routed. A row's top edge is snapped to 0.8 um above a multiple of 6.9 um
(the global-route gcell), which lets the pins on that edge reach a track.

Channel regions
---------------

Read data leaves each bank after the falling edge of ``clk``, so the capture
register in ``pte_bank_port`` has half a period and the macro's ``dout0``
pins drive at most 27.6 fF. Each bank port is therefore held in an exclusive
region 45 um deep along its bank's ``dout0`` pins, from 130 to 540 um east of
the bank's west edge.

.. list-table::
   :header-rows: 1

   * - Region
     - Unit
     - Span in x
   * - ``transform``
     - ``u_dt``
     - West end of the core to the east edge of banks 0 and 4
   * - ``crossbar``
     - ``u_xbar``
     - 400 um west of the east edge of banks 1 and 5, to 100 um east of the
       west edge of banks 2 and 6
   * - ``gather``
     - ``u_gather``
     - East end of the crossbar to 300 um east of the west edge of banks 3
       and 7

The three regions fill the channel between the two strips of bank-port
regions. The rest of the channel carries soft blockages, as do the 60 um
gaps, the west strip and the strip above the upper row, so that global
placement leaves them to repair buffers and the tie-offs of port 1. The
crossbar stops 100 um into banks 2 and 6. Their dense port-0 pin field lies
75 to 300 um east of their west edges, in the middle of the channel, where
every bus between its two halves also passes, and crossbar wiring there took
the last horizontal tracks (see the routing section).

Cells that repair and the tree builder add belong to no region, so
legalization would push each one that lands in a region out past its edge.
Before every legalization, such a cell that lies in a region, or within
10 um of it, joins that region. Each used SRAM output also gets a ``buf_4``
just past the macro halo before the first repair, and the short net to it is
kept out of later repair. The SRAM output then drives a few microns of wire
instead of the bus to its loads (run p19).

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and span
   * - ``edge_*``
     - West, from 260 to 60 um below the lower bank row
   * - ``clk``, ``rst_n``
     - East, from 380 to 340 um below the north edge, just under the keep-out
   * - ``pose_*``
     - East, from 200 um below the lower bank row to 520 um below the north edge
   * - ``h*`` (AHB-Lite, ``hclk``, ``hresetn``)
     - South, from 80 um east of the model memories to 300 um from the east edge
   * - ``scan_*``, ``test_mode``
     - South, from 15 to 75 um east of the model memories, where the logic
       band reaches the south edge

Pins are on met3 (west and east) and met2 (south and north). In the routed
layout of run p22 the closest pins stand 0.92 um apart on met2 and 1.36 um
on met3, two tracks.

Power grid
----------

The rails are met1 at 0.48 um, under every row. Straps run on met4 (1.6 um
wide at a 54.28 um pitch) and met5 (3.2 um at a 108.8 um pitch), and the met5
straps over each SRAM drop onto its met4 ``vccd1`` and ``vssd1`` pins. The met5
straps run out to the west and east die edges, where the grid is fed. The
sign-off configuration names those strap ends as its power sources; they are
generated from the DEF by ``flow/power_sources.py``.

The grid is sized for a static drop of at most 2.7% of each rail, against
the specification's 3%, because it is frozen before the stepping-B raise. The
placed estimate at the typical corner, with 5 mW for each SRAM and an
activity of one toggle in ten cycles at 12.0 ns, was about 72 mW and 0.6% of
each rail. The sign-off figure comes from the workload on the routed block.

Clock trees
-----------

``clk`` enters on the east edge below the keep-out and its tree covers the
die, including the ``clk0`` pins of all ten SRAMs. ``hclk`` enters on the
south edge and its tree stays in the south-east, where the AHB slave and the
``hclk`` half of the host crossing are placed. The four unit clock gates sit
inside the ``clk`` tree, and their branches are balanced against the free
branches.

The tree builder's skew is bounded at 0.2 ns. Sign-off holds the registers
on port paths within 3% of the period or 500 ps of the mean arrival,
whichever is larger, since the block contains macros. That is 0.5 ns for
``clk`` at each revision's period and 0.6 ns for ``hclk`` in functional
mode, and 1.2 ns in shift mode. In shift mode ``scan_en`` is timed against
``clk`` and reaches every scan flip-flop, so every ``clk`` register is on a
port path there and the spread is that of the whole tree. In p23 the 277
functional port registers of ``clk`` lie within 0.124 ns of the mean and all
12,417 ``clk`` registers within 0.213 ns in shift mode, while the skew over
all of them is 0.378 ns. Without the bound the builder spends skew on setup
paths.

The timing repair after the tree reads the constraints again with the tree
built, so that every port delay counts from the tree's mean arrival, and the
clocks are propagated from then on. It repairs setup with a margin of 0.3 ns
and hold with 0.15 ns. The setup margin keeps the paths of the base layout
within reach of sizing when the clock is raised to 12.0 ns. The hold margin
covers the difference between the flow's estimate at the fast corner and
sign-off's extraction.

``flow/clock_report.tcl`` reports, for a stage and a corner, each clock's
insertion delay and skew at its registers, the insertion at the SRAM clock
pins, the registers on port paths against the mean arrival, and the skew as
the timer counts it between launch and capture. It reads one corner a
session (``ss_100C_1v60`` with maximum RC, ``ff_n40C_1v95`` with minimum RC,
the kit's extraction rules once routed), and it fails when a section cannot
be produced. ``make cts-reports`` and ``make route-reports`` run it at both
corners.

Reset and scan-enable trees
---------------------------

Placement repair drives a high-fanout net as a chain of buffers: the core
reset reached its 3,315 reset pins through 33 levels and ``scan_en`` its
12,088 scan-enable pins through 21. Before the clock trees are built,
``flow/signal_trees.tcl`` takes those buffers off the core reset (after the
synchronizer's scan bypass), ``rst_n``, ``hresetn`` and ``scan_en``, and builds
each as a balanced tree. Loads are grouped by recursive bisection of their
positions into groups of at most 24, each driven by a ``buf_4`` at its
centre, and the buffers into groups of at most 8 driven by ``buf_8``. A load
that received the net inverted keeps one inverter of its own. The core
reset then has three levels of buffers and ``scan_en`` three.

Scan chains
-----------

Every flip-flop is swapped for its scan twin after the floorplan
(``flow/scan_replace.tcl``) and stitched into eight chains after global
placement (``flow/scan_stitch.tcl``). Chains 0 to 6 hold the ``clk``
registers, chain 7 the ``hclk`` registers, and no chain mixes clocks, so no
lockup latch is needed. Each chain begins at the free register nearest its
``scan_in`` pin and ends at the free register nearest its ``scan_out`` pin,
where a ``buf_2`` drives the port. A chain never ends on a synchronizer's
first stage. Between its ends, each core chain takes one of seven strips of
equal register count from west to east, runs north up the west half of its
strip and back south down the east half, in bands of 40 um, so it leaves the
south edge and returns to it. The scan-out path is then a register beside
the pin and a short wire in both modes. The link from the pins to the far
strips is a shift path alone, timed at 40 ns.

``make scan-report`` traces each chain on the routed databases of the three
revisions and reports its length, the distance of its ends from its pins,
and the arrival and slack of its scan-out path in the functional and shift
modes. The chains and their figures are recorded in run p22.

Routing
-------

Signals route on met1 to met4, and the clock trees on met3 and met4. met5 is
left to the grid. Global routing keeps a reserve on each layer for what
detailed routing needs beyond the gcell model:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Reserve
   * - met1
     - Horizontal
     - 0.25
   * - met2
     - Vertical
     - 0.2
   * - met3
     - Horizontal
     - 0.05
   * - met4
     - Vertical
     - 0.05

met3 and met4 carry no cell pins, so their reserve is small. met1 and met2
keep room for pin access. The bank channel has only met1 and met3 for the
buses along it, since the SRAMs close met1 to met4 over their whole area.
The channel is therefore the tightest part of the die. Its busiest point is
at the west end of the port-0 pin field of banks 2 and 6, where the buses
between the two halves of the channel pass over the pins.

After global routing, antennas are repaired with a 30% margin on the ratio,
so that the wire that detailed routing adds near each pin does not break the
rule. The SRAM pins carry a gate area of 0.06 um2 in the flow's copy of the
LEF, which the kit's LEF does not give, so that nets into them are repaired
too. Detailed routing runs on the same layers and repairs any antenna left
in up to three rounds.

Filler cells close the rows after detailed routing. No metal density fill is
added. The GDS is streamed from the final DEF in the results folder, with
the technology file's LEF paths relative to that folder (otherwise the signal
vias are lost with only a warning), and the SRAMs' own GDS from the PDK is
merged in place.

Timing views
------------

Every layout is timed at 12.5 ns and at 12.0 ns at the slow corner with
``flow/report_timing.tcl``. The placed stage uses ideal clocks, later stages
the propagated tree, and the routed stage extracted parasitics.

Timing ECO
----------

Stepping B takes the routed base from 12.5 ns to 12.0 ns (83.3 MHz) by a
scripted round on the routed database (``flow/eco.tcl``, ``make eco``), run
on the base that make rebuilds. RTL, macros, pins, the power grid and the
clock tree stay frozen. The round extracts the routed wires at the slow and
fast corners with the kit's rules, reads the functional constraints at
12.0 ns, and repairs slew and capacitance, then setup with a margin of
0.05 ns at the slow corner and hold with a margin of 0.05 ns at the fast
one. Repair may only size cells and add buffers, and rebuilds no logic and
adds no register. The routed cells are locked while the new and resized
ones are legalized, the nets on every new, resized or moved cell are routed
again, and filler cells close the rows. The functional constraints are used
rather than the flow's, because the flow's leave ``test_mode`` free and so
time the scan reset bypass at the functional period.

The repair is the layout tool's stock ``repair_design`` and
``repair_timing``, which size and buffer path by path, not the
criticality-weighted sizing of gates and wires that the plan names, in
which each path's delay is weighted by a Lagrange multiplier that grows
with its violation (Post-layout Interconnect Optimization by Simultaneous
Gate and Wire Sizing Based on Lagrangian Relaxation, slide Lagrangian
Relaxation Framework). The stock repair suffices because the
base meets 12.0 ns before the round: its worst setup slack at 12.0 ns is
+0.648 ns at the slow corner with the functional constraints (run p24), so
the round has only the narrow hold endpoints of the fast corner and a few
sizes to settle. A base that missed 12.0 ns by more than sizing can reach
would need the weighted method.

Sign-off of stepping B (``signoff/kedge_pte_b.toml``) judges the result
against the routed base: frozen logic, pins, outline, clock tree and the met5
and via4 of the grid, and as goals the round's counts (added and resized
cells at most 3% of the base's instances, at most 400 moved).
``flow/compare_layouts.py`` holds the macros' placement and the met4 straps,
which the sign-off command does not, and ``make equiv-final`` proves the
round's netlist equal to the RTL.

Stepping-C rounds
-----------------

Stepping C takes the routed stepping-B database from 12.0 ns to 11.0 ns
(90.9 MHz) by two scripted rounds (``flow/eco_c.tcl`` with
``flow/sizing.tcl``, ``make eco-c``). The first round starts from stepping B
and the second from the first round's result, with its wires extracted
again. The rules are those of stepping B: RTL, macros, pins, power grid and
clock tree frozen, no new register, and the two rounds together may add and
resize at most 3% of stepping B's instances and move at most 400 of them.

Each round extracts the routed wires at the slow and fast corners, reads
the functional constraints at 11.0 ns and repairs setup with a margin of
0.02 ns at the slow corner. Sizing is weighted by path criticality as the
reference describes it (Post-layout Interconnect Optimization by
Simultaneous Gate and Wire Sizing Based on Lagrangian Relaxation, slides
Lagrangian Relaxation Framework and Weighted Minimization). At each of four
passes, every endpoint under the target adds its miss to its multiplier,
every cell on the worst path to that endpoint carries the sum of the
multipliers through it, and the weighted cells are visited in order of
arrival. Each gets the size of its family that leaves the most setup slack
around it without breaking hold there. Registers, clock cells and ties keep
their size. A cell that grows past the free space beside it must move, and
at most 300 such cells are allowed in the first round and 100 in the
second. The layout tool's repair then adds buffers that take side loads off
the paths still under the target, and hold is repaired only at endpoints
that miss. Nets of 100 um or more on those late paths get double spacing on
met2 to met4, to reduce their coupling. The reference sizes wires as well
as gates, and the spacing stands in for that part.

The routed cells are locked while the new and resized cells are legalized,
and the nets on those cells and the spaced nets are routed again. The round
stops with an error if a clock net gains or loses a sink or a clock cell is
resized.

Three ways of repair were judged, and the third was adopted. The slacks of
the first two are the flow's own timing after routing, at the slow corner
and 11.0 ns, and that of the third is the sign-off figure.

.. list-table::
   :header-rows: 1

   * - Repair
     - Worst setup slack
     - Cells changed
     - Outcome
   * - The layout tool's stock repair, sizes and buffers path by path
     - -0.241 ns
     - 2,820 added, 7,441 resized, 1,951 moved
     - Rejected, far over the limits of the rounds
   * - Weighted sizing in place, no cell moved
     - -0.335 ns, total negative slack from -29.9 ns to -20.1 ns
     - 731 resized, none moved
     - The worst path does not move
   * - Weighted sizing with moves, buffers on side loads and spaced nets,
       in two rounds
     - -0.147 ns
     - 1,151 added, 1,173 resized, 370 moved
     - Adopted

On these register paths the flow's timing is about 0.09 ns more pessimistic
than the sign-off command's. The result against stepping B, from the
sign-off runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping B (p24)
     - Stepping C (p26)
   * - ``clk`` period
     - 12.0 ns
     - 11.0 ns
   * - Worst setup slack at ss, ``func``
     - +0.738 ns
     - -0.147 ns
   * - Failing endpoints, total negative slack
     - none
     - 23, -1.820 ns
   * - Worst hold slack
     - +0.131 ns
     - +0.131 ns
   * - Cells added, resized and moved, share of the instances
     - 13, 17 and 0 against the base, 0.030%
     - 1,151, 1,173 and 370 against stepping B,
       2.34%
   * - ``clk`` skew, port-register spread at ss
     - 0.378 ns, 0.213 ns
     - 0.380 ns, 0.214 ns
   * - Power with the workload at the period, static IR drop (estimates)
     - 114.28 mW, 0.75%
     - 120.02 mW, 0.77%

The paths that stay late start at the registered carry and the low bit of
the high addend of column 2 (``u_accum.lane[2].carry`` and
``u_accum.lane[2].high_addend[0]``) and end at bits 21 to 23 of the high
words that column 2 writes (``u_accum.accumulator[N].used.high``, N = 2, 6,
10 and so on to 26). At the slow corner such a path has the launch register
(about 0.68 ns from clock to Q), a ripple of six ``fa_2`` carry stages of
about 0.76 ns each, two ``fa_1`` stages and about 20 further gates. The
capture register (``sdfrtp_1``) needs 0.66 ns of setup for a falling D, and
that figure is the same at every drive strength. The capture clock arrives
about 0.49 ns before the launch clock, of which 0.30 ns returns as
reconvergence credit. The carry already enters each full adder on its
fastest input (CIN), so no size or buffer shortens the ripple, and the
clock arrivals belong to the frozen tree. Meeting 11.0 ns needs an RTL
change (a faster adder for the high words, or a pipeline stage) or a change
of the clock tree, and either means a new base layout, which the stepping
rules exclude. Stepping C therefore ends SIGNOFF OPEN, with setup at the
slow corner in functional mode as its one pending row, and the layout meets
about 11.15 ns.

Sign-off of stepping C (``signoff/kedge_pte_c.toml``) judges the result
against the routed stepping B as stepping B's configuration does against
the base. ``constraints/kedge_pte_c_clock.sdc`` sets the period, the
workload runs at 11.0 ns, and the goals are ``eco_changed_pct`` at most 3,
``cells_moved`` at most 400 and ``period_clk_ns`` at most 11.0.
``make check-layouts`` compares the macros and met4 straps with stepping B,
and ``make equiv-final-c`` proves the routed netlist equal to the RTL.

Hand-off views
--------------

``make handoff`` writes one set of views for each revision, from its final
database, into ``build/handoff/kedge_pte`` (the base),
``build/handoff/kedge_pte_b`` (stepping B) and ``build/handoff/kedge_pte_c``
(stepping C, a layout that is not signed off at 11.0 ns): the GDS, a LEF
abstract whose obstructions leave the north-east keep-out open, Liberty and
SPEF for the slow and fast corners, the netlist, and the functional and
shift constraints for each corner. Each corner's views are written in a session of their own,
so that they hold that corner's delays alone. The Liberty models are written
from ``constraints/kedge_pte_views.sdc``, which sets the revision's clock
periods, holds scan and test mode off, and leaves drivers, loads and port
budgets to the level above. The constraints stand alone: the port delays
that the sign-off procedures refer to a register's clock arrival are
written out as numbers, and a fresh session checks that they give the same
port slack as the project's constraints. A manifest names the sign-off
configuration, the commit and each file's checksum.
