Physical design
===============

Kedge-PTE is laid out flat in sky130hd on a die of 3531.42 by 2529.60 um,
with ten SRAM macros, a keep-out for the chip PLL in the north-east corner
and signal routing on met1 to met4. This chapter gives the floorplan, the
power grid, the clock, reset and scan-enable trees and the routing set-up,
with the derivation of each main size and margin. The flow scripts that
build them are in ``flow/`` and the settings in ``flow/config.mk``, which
stepping C takes over in ``flow/config_c.mk``. The tools that run each step
are listed in ``tools/README.rst``.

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

The pins are frozen. The flow's pin placement fits each netlist and moves
pins whenever the RTL changes, so ``flow/pins_base.tcl`` puts every pin
back in the shape and place that ``flow/pins_base.txt`` gives, ahead of
global placement. That file was written by ``flow/pins_export.tcl`` from the
base's placement in run p37, and stepping C replays the same pins from the
base's placement (Stepping C).

Pins are on met3 (west and east) and met2 (south and north). In the routed
layout of run p37 the closest pins stand 0.92 um apart on met2 and 1.36 um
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

Stepping C keeps the grid. At 11.0 ns the cells switch 1.09 times as often
as at 12.0 ns, so a drop of 2.7% at 12.0 ns would reach 2.95%. With the
workload at 11.0 ns the release 1.1 layout measured 0.77% at 120.02 mW
(p26), well below the design figure, so the grid was not changed (DR-26).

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
port path there and the spread is that of the whole tree. In p37 the 277
functional port registers of ``clk`` lie within 0.156 ns of the mean and all
12,417 ``clk`` registers within 0.237 ns in shift mode, while the skew over
all of them is 0.444 ns. Without the bound the builder spends skew on setup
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
reset then has three levels of buffers and ``scan_en`` three. Stepping C
holds the core reset tree while timing is repaired after the clock tree
(Stepping C).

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

Few ``clk`` registers stand near the core scan pins: in run p37 the
fourteen nearest lay up to 156 um away, past the 150 um that the
floorplan check allows a chain's ends. ``flow/pins_base.tcl`` therefore
holds the host crossing's address and write data registers
(``u_cdc.addr_q``, ``u_cdc.wdata_q``, 43 in all) in an exclusive region of
106 by 50 um on the core's south edge above the scan pins, where stitching
takes them for chain ends. The read data registers stay free, since they end
the host read paths, and holding them there too left the repair after the
tree taken back whole, with the base at -0.35 ns (p37).

``make scan-report`` traces each chain on the routed databases of the four
revisions and reports its length, the distance of its ends from its pins,
and the arrival and slack of its scan-out path in the functional and shift
modes. The chains of the base and their figures are recorded in run p22.
Stepping C swaps and stitches its own chains by the same scripts. In p37
the ends of its core chains lie 17 to 62 um from their pins and those of
chain 7 at 78 and 64 um, and every scan-out path keeps at least +4.260 ns
in the functional mode.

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

The base and stepping B are timed at 12.5 ns and at 12.0 ns at the slow
corner with ``flow/report_timing.tcl``, and stepping C at 11.0 ns
(``make place-reports-c``, ``make cts-reports-c`` and
``make route-reports-c``). The placed stage uses ideal clocks, later stages
the propagated tree, and the routed stage extracted parasitics.

Timing ECO
----------

Stepping B takes the routed base from 12.5 ns to 12.0 ns (83.3 MHz) by a
scripted round on the routed database (``flow/eco.tcl``, ``make eco``), run
on the final base that make rebuilds. RTL, macros, pins, the power grid and the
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

The same round runs once on the routed base at its own period of 12.5 ns,
and its result, ``base_eco``, is the base's final layout. The repair after
the clock tree is taken back whole when full timing disagrees with its
estimate, which one placement of the mended RTL showed (p37), and the round
repairs what is then left without moving a routed cell. Stepping C runs it
at 11.0 ns as well (Stepping C).

The repair is the layout tool's stock ``repair_design`` and
``repair_timing``, which size and buffer path by path, not the
criticality-weighted sizing of gates and wires that the plan names, in
which each path's delay is weighted by a Lagrange multiplier that grows
with its violation (Post-layout Interconnect Optimization by Simultaneous
Gate and Wire Sizing Based on Lagrangian Relaxation, slide Lagrangian
Relaxation Framework). The stock repair suffices because the
base meets 12.0 ns before the round: its worst setup slack at 12.0 ns is
+0.305 ns at the slow corner with the functional constraints (run p37), so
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

Stepping C
----------

Stepping C is an all-layer revision at 11.0 ns (90.9 MHz) and a drop-in for
the base. The top module ``kedge_pte``, the outline, the pin shapes and pin
order, the macro placements and orientations, the power grid and the
keep-out are the base's. The netlist, placement, clock tree and routing are
new, built by the base's flow at 11.0 ns from the frozen RTL with the
stepping-C patch (:doc:`specification`, Accumulator adds). The routed
database is in ``build/flow/results/sky130hd/kedge_pte/stepping_c``, and
the final layout, after one in-place timing ECO, in ``stepping_c_eco``
beside it.

.. image:: layout_stepping_c.png
   :width: 100%

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Step
   * - ``make rtl-c``
     - Copies ``rtl/`` into ``build/stepping_c/rtl`` and applies
       ``eco/stepping_c/pte_accum.patch``
   * - ``make synth-c``
     - Synthesis of the patched copy at 11.0 ns
   * - ``make floorplan-c``, ``place-c``, ``cts-c``, ``grt-c``,
       ``route-c``, ``finish-c``
     - The stages of the base's flow with ``flow/config_c.mk``, at 11.0 ns
   * - ``make gds-c``
     - The in-place timing ECO (``flow/eco.tcl``) at 11.0 ns on the routed
       database, then the final DEF and GDS in ``stepping_c_eco``
   * - ``make place-reports-c``, ``cts-reports-c``, ``route-reports-c``
     - Timing at 11.0 ns after placement, after the tree and after routing,
       the clock reports at both corners and the congestion of global
       routing
   * - ``make check-floorplan-c``
     - The placed design held to the base's floorplan and scan targets
   * - ``make equiv-rtl-c``
     - The proof of the patched RTL against the frozen RTL
       (:doc:`verification`, Stepping C)

``flow/config_c.mk`` includes ``flow/config.mk``, so the floorplan, macros,
pins, grid, keep-out and channel regions come from the same settings and
scripts as the base. It changes three settings:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Setting
     - Value
     - Reason
   * - ``SETUP_SLACK_MARGIN``
     - 0.15 ns (base 0.3 ns)
     - The base's margin was kept for the raise to 12.0 ns. Stepping C is
       repaired at its own period, so the margin only covers the difference
       between placed and extracted wires.
   * - ``POST_CTS_TCL``
     - ``flow/cts_repair_c.tcl``
     - Holds the core reset tree while setup and hold are repaired, as
       described below.
   * - ``PRE_GLOBAL_PLACE_TCL``
     - ``flow/pins_c.tcl``
     - Places every pin as the base has it and holds the host crossing
       registers above the scan pins, as described below.

At 11.0 ns the repair after the tree rebuilt the core reset tree around its
recovery paths. It chained leaf buffers behind leaf buffers, 45 cells from
the scan bypass multiplexer to the bank ports, which gave recovery paths of
about 10 ns and a setup slack of -0.376 ns after the tree (p28).
``flow/cts_repair_c.tcl`` therefore first repairs the long wires of the
trees that ``flow/signal_trees.tcl`` built. It then finds the core reset
tree from ``u_core_reset.stage2`` through the bypass multiplexer and marks
its cells and nets, those repeaters included, as not to be touched while
setup and hold are repaired (345 cells and 346 nets over 3,356 register
pins in p28). A last repair of slew and capacitance follows with the tree
released. Only the core reset tree is held. A first version that also
held the ``rst_n``, ``hresetn`` and ``scan_en`` trees left hold repair
unable to pad the ``hresetn`` removal paths (-0.237 ns), and the timer then
took back the whole setup repair, which left -1.019 ns.

The flow's own pin placement fits each netlist, and for stepping C it moved
35 host pins and changed the order of 21 against the base. The pins are
therefore replayed from the base. ``flow/pins_export.tcl`` writes the
base's pin shapes from its placement, and ``flow/pins_c.tcl`` puts all
155 signal pins back in those shapes ahead of stepping C's global
placement. The routed DEF of p37 differs from the base in no pin. With the
base's pins, the registers nearest the scan pins lay 151 to 169 um from
them, past the 150 um that the floorplan check allows a chain's ends.
``flow/pins_c.tcl`` therefore also holds the 43 crossing registers of the
host port (``u_cdc.addr_q`` and ``u_cdc.rdata_q``), which stitching takes
for chain ends, in an exclusive region of 106 by 50 um on the core's south
edge above the scan pins. Every chain end then lies within 78 um of its
pin in run p37 (Scan chains).

Clock tree of stepping C
~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built anew by the same scripts, with the skew bound of 0.2 ns.
On the base's tree the accumulator's capture clock arrived 0.49 ns before
the launch clock of its worst path, of which 0.30 ns returned as
reconvergence credit (p26). For stepping C three rules apply:

* The accumulator's gated branch and the branch of the column registers
  that launch into it (``carry``, ``high_read`` and ``high_addend`` of each
  ``lane``) are balanced within 0.2 ns.
* A skew used on purpose is listed below, with the paths it serves and the
  hold it costs.
* The pose registers' branch gets no added latency. The pose outputs have
  11.0 - 6.0 - 0.36 = 4.64 ns from the clock edge at the beat registers,
  and one more buffer level there fails that budget (DR-23).

.. list-table:: Clock tree at ss
   :header-rows: 1

   * - Figure
     - Base tree
     - Stepping C
   * - Mean ``clk`` insertion delay at the registers
     - 4.409 ns (p37)
     - 4.285 ns (p37)
   * - ``clk`` skew over all registers
     - 0.444 ns (p37)
     - 0.582 ns (p37)
   * - Port-register spread, ``func`` and ``shift``
     - 0.156 ns and 0.237 ns (p37)
     - 0.292 ns and 0.292 ns (p37)
   * - Accumulator capture clock before launch clock, worst column, and net
       skew after reconvergence credit
     - 0.49 ns and 0.19 ns (p26)
     - 0.32 ns and 0.06 ns (p28)
   * - Latest pose register against the mean, flow's clock report
     - +0.130 ns, as the farthest port register (p28)
     - +0.062 ns (p28)

The first three rows are the sign-off command's figures. The flow's own
clock report of the routed stepping C in p28 gives a mean of 3.594 ns and a
skew of 0.304 ns over the 12,417 ``clk`` registers, and puts the 277 port
registers within 0.124 ns and the 228 pose output registers at 3.622 to
3.656 ns, so the tree adds no latency to the pose branch. At the fast
corner the latest pose register is 0.007 ns before the mean.

The accumulator row is taken from the worst high-word path of each routed
layout at 11.0 ns (``flow/accumulator_paths.tcl``). In stepping C the
capture clock of that path arrives 0.321 ns before the launch clock with
the late and early derates, and the common branch returns 0.262 ns as
reconvergence credit. Without the derates the capture clock comes about
0.03 ns after the launch clock, an estimate from the derated figures. The
gated branch and the registers that launch into it are balanced well
within the 0.2 ns bound, and no skew is used on purpose in stepping C.

Results of stepping C
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 12.5 ns (p37)
     - Stepping C at 11.0 ns (p37)
   * - Cells after synthesis
     - 75,819
     - 77,069
   * - Utilization of the core less the keep-out
     - 44.5% at sign-off
     - 43.4% placed, 44.5% at sign-off
   * - Routed design area
     - 3,914,953 um2
     - 3,917,108 um2
   * - Accumulator's worst high-word path at 11.0 ns after routing, data
       arrival from the launch clock and slack
     - 10.154 ns, -0.345 ns (p23 layout, timed in p28)
     - 9.010 ns, +0.906 ns (p28)
   * - Worst setup slack and total negative slack at ss, ``func``
     - +0.938 ns, 0 ns
     - +0.882 ns, 0 ns
   * - Worst hold slack
     - +0.106 ns, at ff
     - +0.112 ns, at ff
   * - Power with the workload at the period (estimate)
     - 111.66 mW
     - 120.28 mW
   * - Static IR drop (estimate)
     - 0.74%
     - 0.78%

The accumulator's arrival was not reported after placement. Synthesis
alone gives 7.718 ns for the same kind of path (:doc:`specification`,
Stepping C stage budget). Setup at ss in the shift mode keeps +7.071 ns
(p37).
By stage, in the functional mode at ss, the flow's timing of stepping C
went from +0.375 ns of setup after the tree to +0.752 ns after global
routing and +0.591 ns after detailed routing with extracted wires, with
no negative slack at any of them (p28).

The first full sign-off of the routed database failed two checks. Setup
passed at every corner and mode, so the pending row that release 1.1 had
left for setup at ss failed as no longer needed and was removed. One pin,
the input of a repair buffer, had 0.7559 ns of slew against 0.75 ns with
the sign-off's extraction. ``make gds-c`` therefore runs the in-place timing
ECO of stepping B (``flow/eco.tcl``, Timing ECO) once at 11.0 ns on the
routed database and writes the final layout to ``stepping_c_eco``. It
repairs slew and capacitance with a 10% margin and setup and hold with
0.05 ns, moves no routed cell and routes the touched nets again:

.. code-block:: none

   eco before: setup 0.591 ns, hold 0.135 ns, slew misses 0, capacitance misses 0
   eco: 13 cells added, resized or moved, 21 nets to route again
   eco after: setup 0.591 ns, hold 0.147 ns, slew misses 0, capacitance misses 0

The sign-off of the result passed (p28). The clock report, the
accumulator paths, the scan report and the scan shift were taken again on
it and did not change.

Sign-off of stepping C (``signoff/kedge_pte_c.toml``) reads
``eco/stepping_c/design.json``, times ``clk`` at 11.0 ns through
``constraints/kedge_pte_c_clock.sdc`` ahead of the functional constraints,
runs the workload at 11.0 ns for power and holds the period of ``clk`` at
most 11.0 ns as its goal. It has no ECO goals. Its ``[frozen]`` table starts
from the routed DEF of the base and keeps the pins, pin order and outline,
and met5 with via4 of the grid. ``flow/compare_layouts.py``
(``make check-layouts``) holds the macros and the met4 straps to the base,
which the sign-off command does not.

Release 1.1 built stepping C by two timing ECO rounds on the routed
stepping B, which missed 11.0 ns by 0.147 ns at sign-off, and those rounds
are recorded in ``runs/p26_stepping_c.rst``.

Stepping C1
-----------

Stepping C1 is stepping C with the register MIN_ITER (:doc:`interface`,
Minimum passes) and spare cells, made as a functional ECO on stepping C's
final routed database (``stepping_c_eco``) at 11.0 ns. It is a drop-in for
stepping C: the top module, pins, outline, macros, power grid, keep-out and
clock tree are stepping C's, and no cell of stepping C moves. ``make
gds-c1`` writes it to its own results folder, ``stepping_c1``, in stages
that each save a database and rerun when their inputs change.

Netlist patch
~~~~~~~~~~~~~

The RTL copy with both patches is synthesized with stepping C's settings
(``make synth-c1``), and that netlist is the reference of the sign-off's
equivalence check. No tool computes a functional patch, so
``flow/eco_patch.py`` derives it from two flat netlists written by the same
writer (``flow/eco_netlists.tcl``): stepping C's routed database and the new
synthesized netlist. Both are simulated from the same random values on
every register output, macro output and input port, with ``scan_en`` and
``test_mode`` low, over 65,536 patterns. A register whose data input has
different values in the two netlists is changed, and one that only the new
netlist holds is added.

The fan-in cone of each changed or added register is then copied from the
new netlist, gate by gate from the register back, and the copy stops at any
net whose values equal those of an old net, which is used instead. Two
limits keep that reuse safe and short. Only register outputs and the nets of
the changed registers' old next-state cones are offered, because a net of
the same function elsewhere (another register's load multiplexer, in the
first trial) ties the new logic to a distant, late path. A net that takes
either value in fewer than 64 patterns is never matched, so that wide decodes
are copied rather than guessed. The simulation only proposes the patch: the
sign-off's ``equiv`` check proves the patched netlist against the new one.

Layout
~~~~~~

``flow/eco_c1.tcl`` applies the patch in two stages. The logic stage
removes the fill, creates the copied gates, the inverters that an inverted
match needs and the new registers, connects the changed registers' data
inputs to the new logic, and removes every gate left unloaded, working back
from the old data nets. New cells are placed at the mean of what they
connect to, iterated with the old nets' drivers and the changed registers
held, so that each new path runs straight from its sources to its register.
The new registers are scan flip-flops of the type of their nearest
neighbour with the same reset kind. Each takes its clock and scan enable
from the scan flip-flop on an ungated ``clk`` leaf ahead of which it joins
the nearest core chain, breaking that link, and its reset from the nearest
leaf of the core reset tree. The RTL gives MIN_ITER and its copy the
ungated ``clk``, and the stage stops if a register would take another
branch. Every cell of stepping C is locked while the new cells are
legalized, and the stage stops if any of them moved.

The route stage routes the touched nets incrementally on top of stepping
C's wires, extracts, and repairs in rounds. In each round every other net
and every cell of stepping C is held (dont_touch), so that repair buffers
and sizes only the nets and cells of the change, with the flow's
constraints at 11.0 ns, which leave ``scan_en`` free so that the new scan
links are timed too. A net of stepping C that the router moved round the
change and left past its slew or capacitance limit joins the repair like a
touched net, so that it can be buffered, while its driver keeps its size.
Repair buffers are legalized with the rest locked, and the nets they touch
are routed again, together with any net that a repair taken back left
without wires. A round that leaves no setup, hold, slew or capacitance miss
is the last, because a further round only chases the setup margin of
1.0 ns and its reroute can push other neighbours past their limits (at most
three rounds). Antennas are checked and repaired, fill is restored and the
result is extracted once more. The cells that the logic stage removed are
the except list of C1's ``[frozen]`` table, written from its report by
``flow/frozen_except.py``, and ``make check-frozen-c1`` compares the two.

The change's trials were judged on the routed database, since a detailed
route of the touched nets takes under a minute. ``make route-reports-c1``
also judges the finished change at global route: the database of the last
repair round, saved before its detailed route, with every signal wire taken
off and the whole netlist routed globally with the layout's layer settings,
against stepping C's final layout treated the same way
(``flow/eco_c1_grt_final.tcl``). In run p32 the change met timing at
global route with +0.365 ns at ss (stepping C: +0.650 ns), and its nets
crossed five overflowing gcell edges, one track over each; the rest of the
overflow is stepping C's own.

Spare cells
~~~~~~~~~~~

The logic stage places spare clusters on a grid of 225 um over the core,
skipping points within 15 um of a macro or of the keep-out, and adds
clusters near the register groups of the units where late changes land most
often (below). A point inside a unit's region joins that region's group.
Each cluster holds the same mix:

.. list-table::
   :header-rows: 1

   * - Cell
     - Name
     - Connections
   * - ``conb_1``
     - ``spare_R_C_tie``
     - LO drives ``spare_R_C_low``
   * - ``inv_2``, twice
     - ``spare_R_C_inv_a``, ``spare_R_C_inv_b``
     - A on the tie net, Y open
   * - ``nand2_1``, ``nor2_1``
     - ``spare_R_C_nand2``, ``spare_R_C_nor2``
     - A, B on the tie net, Y open
   * - ``a21o_1`` (AND-OR)
     - ``spare_R_C_ao21``
     - A1, A2, B1 on the tie net, X open
   * - ``mux2_1``
     - ``spare_R_C_mux2``
     - A0, A1, S on the tie net, X open
   * - ``buf_2``
     - ``spare_R_C_buf``
     - A on the tie net, X open
   * - ``sdfrtp_1``
     - ``spare_R_C_flop``
     - D on the tie net, SCD and Q in a core chain, SCE, RESET_B and CLK
       from the trees

All spare cells are dont_touch. Each spare flip-flop is stitched into its
nearest core chain ahead of the nearest chain link on ``clk`` and takes
that link's scan enable and the nearest core reset leaf (DR-30).

Its clock is the register leaf net of ``clk`` nearest its cluster, on
whatever branch: ungated, or behind ``u_cg_dt``, ``u_cg_proj``,
``u_cg_jac`` or ``u_cg_solve``. No clock cell is added for spares, and no
tree net that feeds a clock gate is tapped. The cluster moves by 10 um at
most toward that leaf's nearest register, so that no cluster stands more
than 250 um from the next. A leaf already taken by a spare counts as 100 um
further, and a leaf within the latest 0.15 ns of register arrivals counts
as 1 um further for each ps inside that band, since a spare's wire there
lengthens the tree's latest leaf. Release 1.3 gave every spare flip-flop
an ungated leaf through chains of clock buffers (313 in all), which set the
clock skew to 1.389 ns, the shift-mode port-register spread to 1.128 ns and
cost about 6.5 mW. The re-laid stepping C1 of release 1.4 replaces it.

The register page, the host crossing, the sequencer and the output stage
(``u_regs``, ``u_cdc``, ``u_seq``, ``u_pose_out``) take late changes most
often, so each of their register groups has a cluster within 100 um
(DR-35). A group is a bin of 240 um from the die's origin that holds 16 or
more of the unit's flip-flops. The nearest grid cluster within 155 um of a
group's centre serves it and goes beside the register of the group's
branch nearest to it among those within 80 um of the centre, since
legalization moves cells a little. The branch is the ungated one wherever the group
holds an ungated register, because only an ungated spare may stand for any
register (DR-34), and otherwise the group's own gated branch. A group with
no free grid cluster that near gets a cluster of its own, named in the rows
after the grid's.

``make check-spares`` (``flow/check_spares.py``) checks that every spare is
placed and tied, that spare gates drive nothing, that each spare flip-flop
drives only its next chain link (through repair buffers at most), that its
clock comes from ``clk`` through clock buffers, inverters and the tree's
own clock gates alone, on a leaf that also clocks core registers, that each
cluster has another within 250 um, and that each register group has a
cluster on the right branch within 100 um (DR-36). On stepping C2 it takes
the ECO's list of used spares, checks those as the change connects them,
and holds the rest to the same rules.

A later metal-only change uses a spare by disconnecting its inputs from the
tie net and connecting them, and its output, to the nets of the change. A
spare flip-flop keeps SCD, Q's chain link, SCE, RESET_B and CLK, and only D
and Q's functional loads are connected. The change is routed as in the
route stage, on the metal layers alone.

The spare flip-flops of stepping C1, each with its leaf and its clock
arrival at ss with the route stage's extracted wires (136, run p37):

.. include:: spare_flops.rst

Stepping C2
-----------

Stepping C2 is stepping C1 with status bit HELD (:doc:`specification`),
made in the metal layers alone on stepping C1's final routed database by
``make gds-c2`` (``flow/eco_c2.tcl``) into its own results folder. No cell
is added, removed, resized or moved, and the fill stays in its sites.

The connect step takes the spares by query on their names, branch and
distance. A spare's inputs leave its cluster's tie net for the change's
nets, and its output gets a net of its own. The sticky flag and the output
stage's copy of HELD are spare flip-flops on the ungated branch (DR-34),
and each keeps its scan link, scan enable and core reset. The flag's next
state is formed by two NAND2, two NOR2, the AND-OR and a multiplexer from
stepping C1's nets of ``dt_start``, the state and phase decodes, the
solver's ``done``, ``pivot_fail`` and ``step_small`` registers and the
MIN_ITER compare. Stepping C1 already holds ``u_seq.last_status_q[4]`` on
the core reset, loaded with 0 on ``out_load`` and read into
``u_cdc.rdata_q[4]``, so LAST_STATUS bit 4 needs only a spare multiplexer
on that register's data, and the read path of bit 4, which is built like
bit 5's, the design's worst, keeps every cell and wire. The output stage's
copy takes over the one read of ``u_pose_out.held[196]``, which has no
reset (DR-32) and is left as a register that nothing reads, so the new
term reaches ``pose_data[4]`` through one new wire. The route step
removes the fill for the router's pin access and puts the same cells back in
the same sites, and the touched nets are routed again incrementally.

The nets that the change reads are found by their function, not by name,
since synthesis names them afresh for every layout of stepping C1
(``flow/eco_c2_terms.py``). C1's routed netlist is simulated from the ECO
patch's random register values (Netlist patch, above), and
each term is the net whose values equal, in every pattern, a function of a
few registers: ``dt_start`` (state WAIT_WINDOW, a beat in the edge buffer
and the first-beat flag at its head), the ITERATE and P_SOLVE_WAIT decodes,
the MIN_ITER compare (``passes`` at least ``u_regs.min_iter_w``) and the
output stage's load (state OUTPUT and ``u_pose_out.valid_q`` low). Where
several nets match, the root whose tree of buffers and inverters carries
the most copies is taken, and a term with no match stops the step. The
solver's registers and the registers that the change rewires are taken by
name.

Slew and capacitance are met with spare buffers and inverters and with the
choice of taps, since no cell may be added or sized. The connect step
works as follows:

- The flag stands at the mean of its pass terms' drivers; ``dt_start``,
  whose tree reaches every unit, does not pull it.
- A new pin takes its signal from the nearest copy in the signal's tree of
  repair buffers and inverters of the same polarity, never from the weak
  source itself where copies exist.
- Each spare gate is the nearest free one to the mean of its input taps and
  its load.
- A NOR2 output that leaves its cluster goes through a spare buffer beside
  it, since a ``nor2_1`` reaches the 0.75 ns slew limit at ss at about 25 fF.
- The flag's two long legs, to LAST_STATUS and to the output stage, each
  start with a spare buffer in their first quarter, so the flag's own Q
  carries short wires. Where the nearest free buffer stands beyond the
  first half of a leg, the cluster's two spare inverters beside the flag
  drive that leg instead, since the flag's ``sdfrtp_1`` reached 0.82 ns of
  slew at ss with 236 um to such a buffer (run p37).
- The MIN_ITER compare's buffer also drives a far load of stepping C1
  (beyond 100 um). That load moves behind two spare inverters beside the
  buffer, and the NOR takes the near end, since the NOR's pin took that
  buffer to 0.790 ns of slew at ss in the first such connection (p35).

The spares used on the stepping C1 of run p37:

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Role
     - Longest new wire (um)
   * - ``spare_12_3_flop``
     - ``sdfrtp_1``, ungated
     - ``u_seq.held``, the sticky flag
     - 12.0
   * - ``spare_12_3_nand2``
     - ``nand2_1``
     - solver done and small step
     - 218.7
   * - ``spare_12_3_nor2``
     - ``nor2_1``
     - small step below MIN_ITER
     - 79.8
   * - ``spare_2_10_inv_a``, ``spare_2_10_inv_b``
     - ``inv_2``, ``inv_2``
     - the MIN_ITER compare's far load, ``eco_c1_212``
     - 41.1, 226.4
   * - ``spare_2_10_nand2``
     - ``nand2_1``
     - state and phase decode
     - 82.3
   * - ``spare_2_10_nor2``
     - ``nor2_1``
     - decode and no pivot failure
     - 61.6
   * - ``spare_2_10_buf``
     - ``buf_2``
     - that NOR's output to the AND-OR
     - 87.5
   * - ``spare_12_3_ao21``
     - ``a21o_1``
     - set term or flag
     - 87.5
   * - ``spare_12_3_mux2``
     - ``mux2_1``
     - clear on ``dt_start``
     - 315.9
   * - ``spare_12_3_buf``
     - ``buf_2``
     - the flag's leg to LAST_STATUS
     - 216.3
   * - ``spare_2_9_mux2``
     - ``mux2_1``
     - LAST_STATUS bit 4 load
     - 216.3
   * - ``spare_12_3_inv_a``, ``spare_12_3_inv_b``
     - ``inv_2``, ``inv_2``
     - the flag's leg to the output stage
     - 11.4, 262.8
   * - ``spare_12_12_flop``
     - ``sdfrtp_1``, ungated
     - ``u_pose_out.held_status``
     - 38.3
   * - ``spare_2_11_mux2``
     - ``mux2_1``
     - its load with the holding registers
     - 262.8

The longest new wire is the distance from the spare to the nearest other
pin of each net it takes (the connect step's ``eco_c2_spares.txt``). No
new wire joins the read path or the pose outputs. ``make
check-eco-c2`` writes the connected netlist and compares every register's
next state with the synthesized C2 netlist over 65,536 random patterns.
The sign-off's ``equiv`` check then proves it. ``make check-spares-c2``
checks the used spares as connected and holds the rest to the spare rules,
and ``make check-masks-c2`` (``flow/compare_masks.py``) compares C1's and
C2's GDS layer by layer and fails on any change below the metal stack.

Hand-off views
--------------

``make handoff`` writes one set of views for each revision, from its final
database, into ``build/handoff/kedge_pte`` (the base),
``build/handoff/kedge_pte_b`` (stepping B), ``build/handoff/kedge_pte_c``
(stepping C, from ``stepping_c_eco``), ``build/handoff/kedge_pte_c1``
(stepping C1, from ``stepping_c1``) and ``build/handoff/kedge_pte_c2``
(stepping C2, from ``stepping_c2``): the GDS, a LEF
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
