Integration notes
=================

Kedge-PTE is delivered as one hard block, ``kedge_pte``, in sky130hd, with
ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside, a keep-out for the
chip PLL at its north-east corner, signal pins on the west, east and south
edges and supply pins on met5. Five revisions are handed over, and all
five fit the same place in the chip:

.. list-table::
   :header-rows: 1

   * - Revision
     - Core clock
     - Layout
     - Sign-off
     - Views
   * - Base
     - 12.5 ns (80 MHz)
     - Routed database of run p37, with an in-place timing ECO of 33 cells
     - ``signoff/kedge_pte.toml``, SIGNOFF PASS in run p37
     - ``build/handoff/kedge_pte``
   * - Stepping B
     - 12.0 ns (83.3 MHz)
     - Timing ECO of sizes and buffers on the base's final database, run
       p37
     - ``signoff/kedge_pte_b.toml``, SIGNOFF PASS in run p38
     - ``build/handoff/kedge_pte_b``
   * - Stepping C
     - 11.0 ns (90.9 MHz)
     - All-layer revision at 11.0 ns, pin-compatible with the base, run
       p37, with an in-place timing ECO of 15 cells on its routed database
     - ``signoff/kedge_pte_c.toml``, SIGNOFF PASS in run p37
     - ``build/handoff/kedge_pte_c``
   * - Stepping C1
     - 11.0 ns (90.9 MHz)
     - Functional ECO on stepping C's routed database: register MIN_ITER
       and spare cells, with each spare flip-flop on its nearest register
       leaf, run p37
     - ``signoff/kedge_pte_c1.toml``, SIGNOFF FAIL in run p38 on the
       mutant draw alone (``signoff/pending``)
     - ``build/handoff/kedge_pte_c1``
   * - Stepping C2
     - 11.0 ns (90.9 MHz)
     - Metal-only ECO on stepping C1's routed database, run p37: status
       bit HELD
     - ``signoff/kedge_pte_c2.toml``, SIGNOFF PASS in run p38
     - ``build/handoff/kedge_pte_c2``

Stepping B is the base layout with the cells of one ECO round changed, so
the two share the outline, macros, pins, power grid and clock tree.
Stepping C is an all-layer revision. It keeps the top module, outline, pin
shapes and order, macro placements and orientations, power grid and
keep-out of the base, and has its own netlist, placement, clock tree and
routing. Stepping C1 is stepping C's layout with a functional ECO.
Stepping C2 is a drop-in for stepping C1 with one status bit more (HELD,
bit 4 of the status word and of LAST_STATUS). It has stepping C1's cells in
the same places and changes only the metal stack: mcon, met1 to met4 and
the vias between them, as ``make check-masks-c2`` lists them (run p37).
Its pins, timing views and constraints are stepping C1's. The stepping C1
of release 1.4 is a new base-layer version of the stepping C1 of release
1.3, whose spare flip-flops took their clocks through chains of clock
buffers. A chip that holds release 1.3's C1 masks takes release 1.4's C1
base layers before it can take C2.
Everything in this document holds for all five unless a table
gives a column for each or the text names a revision. Every figure names
the run it comes from. The runs are recorded in ``runs/``, and the figures
of each recorded sign-off run are in ``runs/signoff.csv`` under the name of
its configuration.

Block
-----

The die is a rectangle 1.4 times as wide as it is tall. Its core is placed
10.12 um inside the die in x and 10.88 um in y, and the keep-out takes the
north-east corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Corners
   * - Die
     - 3531.42 by 2529.60 um
     - (0.00, 0.00) to (3531.42, 2529.60)
   * - Core
     - 3511.18 by 2507.84 um
     - (10.12, 10.88) to (3521.30, 2518.72)
   * - Keep-out with halo
     - 320.00 by 320.00 um
     - (3211.42, 2209.60) to (3531.42, 2529.60)

The eight distance banks stand in two rows of four in the north of the die,
with the bank channel between them. The upper row stands 33.9 um below the
core's north edge, a strip that holds only the tie-offs of its port-1 pins.
The two model memories stand 40 um above the core's south edge. The origin
is the lower-left corner of the placed macro. N is the unrotated
orientation (R0) and FS the mirror about the x axis (MX in the placement
scripts), which turns the port-0 pins of the lower bank row and of the model
memories to the north.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
     - Upper corner (um)
   * - ``u_bank0.u_macro``
     - (50.14, 2068.26)
     - N
     - (733.24, 2484.80)
   * - ``u_bank1.u_macro``
     - (793.04, 2068.26)
     - N
     - (1476.14, 2484.80)
   * - ``u_bank2.u_macro``
     - (1536.40, 2068.26)
     - N
     - (2219.50, 2484.80)
   * - ``u_bank3.u_macro``
     - (2279.30, 2068.26)
     - N
     - (2962.40, 2484.80)
   * - ``u_bank4.u_macro``
     - (50.14, 1447.26)
     - FS
     - (733.24, 1863.80)
   * - ``u_bank5.u_macro``
     - (793.04, 1447.26)
     - FS
     - (1476.14, 1863.80)
   * - ``u_bank6.u_macro``
     - (1536.40, 1447.26)
     - FS
     - (2219.50, 1863.80)
   * - ``u_bank7.u_macro``
     - (2279.30, 1447.26)
     - FS
     - (2962.40, 1863.80)
   * - ``u_model_a.u_macro``
     - (712.54, 50.88)
     - FS
     - (1395.64, 467.42)
   * - ``u_model_b.u_macro``
     - (1455.44, 50.88)
     - FS
     - (2138.54, 467.42)

Standard cells take 972,592 um2 in the base (p37), 972,682 um2 in
stepping B (p38) and 974,746 um2 in stepping C (p37), and the ten macros
2,845,385 um2, a utilization of 44.5% in all three sign-off runs. The
base and steppings B and C hold 12,518 registers and steppings C1 and C2
12,670 (p37), all of them scan flip-flops. Signals are
routed on met1 to met4, and met5 carries only the power grid. No metal
density fill is inserted in the block. The floorplan and its derivation
are given in :doc:`physical`.

The outline, macro, pin, pin order and supply-feed tables of this document
are printed by ``flow/pin_table.py`` from the routed DEF of the base (p37):

.. code-block:: sh

   python3 flow/pin_table.py \
       --def build/flow/results/sky130hd/kedge_pte/base_eco/6_final.def \
       --lef build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

The DEFs of steppings B, C, C1 and C2 give the same tables. The sign-off
of stepping C
holds its pins, pin order and outline to the routed DEF of the base, and
``make check-layouts`` holds its macros and met4 straps to the base.

Keep-out
--------

The chip PLL takes a 300 um square at the north-east corner of the block,
and a 20 um halo around it is also kept clear, so 320 by 320 um of the die
is closed (corners in the outline table). The layout database carries a
placement blockage and obstructions on li1 and met1 to met5 there, and the
rows stop at its west edge, so it is closed to cells, macros, signal wires,
grid straps and fill. The DEF gives only the placement blockage. The met5
straps that would cross it end at x = 3209.82 um, so the three VDD and three
VSS straps above y = 2209.60 um are fed from the west edge only. No cell,
wire or strap of the routed DEF of the base or stepping B lies in the
keep-out, and stepping C is built with the same blockage and
obstructions.
The LEF abstract obstructs the rest of the outline on every layer and leaves
the keep-out open.

Pins
----

Pins on the west and east edges are met3 rectangles of 0.8 by 0.3 um, and
pins on the south edge are met2 rectangles of 0.14 by 0.485 um, each on a
routing track at the die edge. The north edge has no pins. Spans are
measured from the die origin. The edge stream and pose pins were placed as
ordered groups, so their bits are in order along the edge. The test and
AHB-Lite pins were placed without an order, and the Pin order section lists
them as placed. The test pins stand just east of the model memories, where
the logic band reaches the south edge. ``htrans[0]`` is not read by the
slave (NONSEQ and SEQ are treated alike), has no load inside the block and
stands apart from the other AHB-Lite pins. The LEF abstract gives the exact
pin shapes. The pins of the layout of run p37 moved within their regions
and edges against those of release 1.4 (runs p22 to p36), so a level above
that holds release 1.4's LEF must take the new one.

.. list-table:: West edge
   :header-rows: 1

   * - Group
     - Pins
     - Count
     - Layer
     - Span in y (um)
     - Minimum pitch (um)
     - First
     - Last
   * - Edge stream
     - ``edge_valid``, ``edge_ready``, ``edge_first``, ``edge_flags[7:0]``
     - 11
     - met3
     - 1376.66 to 1390.26
     - 1.36
     - ``edge_valid``
     - ``edge_flags[0]``

.. list-table:: East edge
   :header-rows: 1

   * - Group
     - Pins
     - Count
     - Layer
     - Span in y (um)
     - Minimum pitch (um)
     - First
     - Last
   * - Pose stream
     - ``pose_valid``, ``pose_ready``, ``pose_last``, ``pose_data[31:0]``
     - 35
     - met3
     - 1251.54 to 1297.78
     - 1.36
     - ``pose_valid``
     - ``pose_data[0]``
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - 2
     - met3
     - 2150.50 to 2151.86
     - 1.36
     - ``clk``
     - ``rst_n``

.. list-table:: South edge
   :header-rows: 1

   * - Group
     - Pins
     - Count
     - Layer
     - Span in x (um)
     - Minimum pitch (um)
     - First
     - Last
   * - Test
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``test_mode``
     - 18
     - met2
     - 2147.51 to 2205.47
     - 0.92
     - ``scan_en``
     - ``scan_in[7]``
   * - AHB-Lite, hclk, hresetn
     - ``haddr[12:0]``, ``hrdata[31:0]``, ``hclk``, ``hreadyout``, ``hresetn``, ``hresp``, ``hwdata[31:0]``, ``htrans[1]``, ``hready``, ``hsel``, ``hsize[2:0]``, ``hwrite``
     - 88
     - met2
     - 2212.83 to 2292.87
     - 0.92
     - ``haddr[10]``
     - ``hwrite``
   * - AHB-Lite, hclk, hresetn
     - ``htrans[0]``
     - 1
     - met2
     - 3224.83
     -
     - ``htrans[0]``
     - ``htrans[0]``

.. list-table:: Closest pins
   :header-rows: 1

   * - Layer
     - Closest pitch (um)
     - Pairs at that pitch
     - Edges
   * - met2
     - 0.92
     - 96
     - south
   * - met3
     - 1.36
     - 45
     - west, east

The closest pins are two routing tracks apart on either layer.

Clocks
------

The block has a core clock and an AHB clock, and the shift mode runs both at
25 MHz.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Base
     - Stepping B
     - Stepping C
     - Domain
   * - ``clk``
     - east, below the keep-out
     - 12.5 ns (80 MHz)
     - 12.0 ns (83.3 MHz)
     - 11.0 ns (90.9 MHz)
     - Everything but the AHB slave
   * - ``hclk``
     - south, among the AHB-Lite pins
     - 20.0 ns (50 MHz)
     - 20.0 ns (50 MHz)
     - 20.0 ns (50 MHz)
     - AHB slave and the host side of the crossing
   * - Shift, both clocks
     - as above
     - 40.0 ns (25 MHz)
     - 40.0 ns (25 MHz)
     - 40.0 ns (25 MHz)
     - Chains 0 to 6 on ``clk``, chain 7 on ``hclk``

The two clocks are asynchronous to each other. The crossing recovers from
an AHB reset correctly only while two ``clk`` periods are shorter than four
``hclk`` periods, which holds with a wide margin at the nominal clocks. The
``clk`` tree covers the whole die, including the clock pins of all ten
SRAMs, and the ``hclk`` tree stays in the south-east. Four clock gates
(``sky130_fd_sc_hd__sdlclkp``) sit inside the ``clk`` tree, with
``scan_en`` as their test enable.

The port budgets below are counted from the clock edge as it reaches the
block's registers on average, not from the clock pin. The level above
either balances its tree to that arrival or takes the difference from
its share of the budget. The Liberty models time their arcs from the clock
pins, so they include the insertion delay. The standalone constraints of
the views have the arrival written into each port delay, so their delays
count from the clock pin and differ between the corners.

.. list-table:: Mean clock arrival at the registers (ns)
   :header-rows: 1

   * - Clock and revision
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``, base (p37)
     - 4.409
     - 2.451
     - 1.640
   * - ``clk``, stepping B (p38)
     - 4.409
     - 2.451
     - 1.640
   * - ``clk``, stepping C (p37)
     - 4.285
     - 2.384
     - 1.592
   * - ``hclk``, base (p37)
     - 0.734
     - 0.416
     - 0.281
   * - ``hclk``, stepping B (p38)
     - 0.734
     - 0.416
     - 0.281
   * - ``hclk``, stepping C (p37)
     - 0.742
     - 0.422
     - 0.285

At ss the ``clk`` skew over all registers of the base is 0.444 ns, and the
277 registers on ``clk`` port paths lie within 0.156 ns of the mean arrival.
The 101 registers on ``hclk`` port paths lie within 0.002 ns. In shift mode
``scan_en`` puts every ``clk`` register on a port path, and all 12,417 lie
within 0.237 ns (p37). Stepping B keeps the base's tree, and its figures (p38)
equal the base's to within 0.001 ns. Stepping C has its own tree (p37). Its ``clk`` skew at
ss is 0.582 ns, its 277 functional port registers lie within 0.292 ns of the
mean and its 101 ``hclk`` port registers within 0.005 ns, and in shift mode
all 12,417 ``clk`` registers lie within 0.292 ns. Its tree adds no latency
to the branch of the pose registers (:doc:`physical`, Clock tree of stepping
C).

Resets
------

Each clock domain has its own reset, and either can be asserted alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
   * - ``rst_n`` (core)
     - Asynchronous, active low, acts at once
     - Through the core reset synchronizer ``u_core_reset`` (two flip-flops
       on ``clk``), so the core leaves reset at the second rising edge of
       ``clk`` after ``rst_n`` rises. ``clk`` must run for the release.
       ``test_mode`` = 1 bypasses the synchronizer.
   * - ``hresetn`` (AHB)
     - Asynchronous, active low, acts at once on the slave only
     - Must be released synchronously to ``hclk`` by the level above, as AHB
       requires. It drives the ``hclk`` domain directly, so the slave takes
       the first address phase after the release. Its recovery and removal
       are timed as for an AHB-Lite input (Port budgets).

The two resets can be released in either order. At power-up, with both
asserted, the slave answers every access with ERROR until it has seen the
core domain out of reset, which is at most about six ``hclk`` cycles plus
three ``clk`` cycles after the later of the two releases. The host reads ID
(0x1000) until it returns OKAY before it uses the block.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - Core reset alone
     - The engine returns to IDLE and every register takes its reset value,
       MODEL_VALID and ENABLE included. A pose packet in the output is
       dropped with ``pose_valid`` falling at once, and ``edge_ready`` is
       low. The model memories keep their contents, but a host write in
       progress can be lost. The slave answers every access with ERROR
       from at most three ``hclk`` cycles after ``rst_n`` falls until it has
       seen the core out of reset, and a reset of one ``clk`` cycle is seen
       in the same way.
   * - AHB reset alone
     - ``hreadyout`` returns high and ``hresp`` low. An access in flight is
       abandoned without an answer, and the core either completes it once
       or drops it. The first access after the release waits about four
       ``hclk`` cycles longer. The engine, registers and both streams are
       not affected.

The behaviour at the ports is specified in :doc:`interface` (Resets).

Port budgets
------------

The budgets are the sign-off constraints
(``constraints/kedge_pte_func.sdc`` and ``constraints/kedge_pte_shift.sdc``)
and the limits file (``signoff/kedge_pte.limits.toml``). They are in
nanoseconds and stay the same at steppings B and C, so at 11.0 ns the block
keeps 6.0 ns of the cycle for the edge stream and 5.0 ns for the pose
stream. The ``hclk`` ports keep their 20 ns clock in every revision. The
inputs are driven by ``sky130_fd_sc_hd__buf_4``, and the minimum input and
output delay is 0 ns on all timed ports. Setup is checked at ss with 0.36 ns of uncertainty and
5% OCV (10% on the SRAMs), hold at ss, tt and ff with 0.05 ns.

.. list-table:: Functional mode (``func``)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``edge_valid``, ``edge_first``, ``edge_flags[7:0]``, ``edge_ready``
     - ``clk``
     - 5.0 ns
     - 5.0 ns
     - 10 fF
   * - ``pose_ready``, ``pose_valid``, ``pose_last``, ``pose_data[31:0]``
     - ``clk``
     - 6.0 ns
     - 6.0 ns
     - 20 fF
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``, ``hreadyout``, ``hrdata``, ``hresp``
     - ``hclk``
     - 9.0 ns
     - 9.0 ns
     - 10 fF
   * - ``rst_n``
     - none
     - Path to the synchronizer and the core-down flag at most 10 ns, no
       hold check
     -
     -
   * - ``scan_out[7:0]``
     - none
     -
     - Path from the last register of each chain at most 10 ns
     - 10 fF
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - none
     - Held at 0
     -
     -

In functional operation ``scan_en`` and ``test_mode`` must be 0, and
``scan_in`` must be held low, since the chain heads are not timed from it.
``scan_out`` follows functional registers and toggles in this mode.

``hresetn`` is an AHB-Lite input with the 9.0 ns budget against ``hclk``.
It is asserted asynchronously and released synchronously to ``hclk``, from
a register on ``hclk`` in the level above. Sign-off times its recovery and
removal at the flip-flops it resets, from the port against ``hclk``.

.. list-table:: Shift mode (``shift``), both clocks at 40 ns
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``edge_*``, ``pose_*``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 10.0 ns
     - 10.0 ns
     - 10 fF (20 fF on ``pose_*``)
   * - ``scan_en``
     - ``clk``
     - 10.0 ns
     -
     -
   * - AHB-Lite ports, ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 10.0 ns
     - 10.0 ns
     - 10 fF
   * - ``test_mode``, ``rst_n``, ``hresetn``
     - none
     - Held at 1
     -
     -

``scan_en`` is timed against ``clk`` alone, because the tester drives it in
step with ``clk``, whose tree is far deeper than that of ``hclk`` (Clocks).
Its tree inside the block has three levels of buffers.

The base at 12.5 ns keeps +0.938 ns of setup in ``func`` at ss, on a
register path from the register page into the solver
(``u_regs.step_limit_w[0]`` to ``u_seq.u_solve.step_small``), and its worst
output path (``pose_data[3]``) keeps +1.352 ns. It keeps +0.106 ns of hold,
at ff, and no pin is over its slew or capacitance limit (p37). Stepping B at
12.0 ns keeps +0.438 ns of setup on the base's worst register path, and
+0.112 ns of hold, at ff, with no pin over its slew or capacitance limit
(p38). Stepping C at 11.0 ns keeps +0.882 ns of setup on
the recovery path from the core reset synchronizer (``u_core_reset.stage2``)
to a register of ``u_dt``, and +1.031 ns on its worst register path
(``u_jacobian.gy_difference[0]`` to ``u_jacobian.s2_plus[13]``). Its worst
output path (``pose_data[11]``) keeps +1.222 ns, and its hold slack is
+0.112 ns, at ff (p37). No pin of its final layout is over its slew or
capacitance limit. The ``scan_out`` paths keep at least 3.71 ns of their
10 ns bound in the base and at least 4.26 ns in stepping C (p37), as the
scan reports give them (Scan).

Scan
----

All registers are scan flip-flops, stitched by location into eight chains
after global placement. Chains 0 to 6 hold the ``clk`` domain in shares of
equal count and chain 7 the ``hclk`` domain, so no chain changes clock.
Each chain begins at the register nearest its ``scan_in`` pin and ends at
the register nearest its ``scan_out`` pin, where a buffer drives the port.
The scan pins stand on the south edge (South edge table). The chains of
the base and stepping B, as ``make scan-report`` traces them, are the same.
Stepping C stitches its own chains by the same rule, and the second table
gives them.

.. list-table:: Chains of the routed base, p37 (slow corner)
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - First register from ``scan_in`` (um)
     - Last register from ``scan_out`` (um)
     - ``scan_out`` slack, ``func`` (ns)
     - ``scan_out`` slack, ``shift`` (ns)
   * - 0
     - ``clk``
     - 1,774
     - 31
     - 40
     - +4.055
     - +27.971
   * - 1
     - ``clk``
     - 1,774
     - 33
     - 52
     - +4.079
     - +27.995
   * - 2
     - ``clk``
     - 1,774
     - 45
     - 54
     - +3.905
     - +27.821
   * - 3
     - ``clk``
     - 1,774
     - 51
     - 68
     - +3.712
     - +27.628
   * - 4
     - ``clk``
     - 1,774
     - 64
     - 63
     - +4.014
     - +27.930
   * - 5
     - ``clk``
     - 1,774
     - 57
     - 73
     - +4.018
     - +27.933
   * - 6
     - ``clk``
     - 1,773
     - 34
     - 65
     - +3.982
     - +27.898
   * - 7
     - ``hclk``
     - 101
     - 72
     - 63
     - +8.139
     - +28.515

.. list-table:: Chains of the routed stepping C, p37 (slow corner)
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - First register from ``scan_in`` (um)
     - Last register from ``scan_out`` (um)
     - ``scan_out`` slack, ``func`` (ns)
     - ``scan_out`` slack, ``shift`` (ns)
   * - 0
     - ``clk``
     - 1,774
     - 17
     - 40
     - +4.434
     - +28.467
   * - 1
     - ``clk``
     - 1,774
     - 20
     - 33
     - +4.260
     - +28.293
   * - 2
     - ``clk``
     - 1,774
     - 35
     - 47
     - +4.357
     - +28.390
   * - 3
     - ``clk``
     - 1,774
     - 29
     - 46
     - +4.349
     - +28.383
   * - 4
     - ``clk``
     - 1,774
     - 41
     - 59
     - +4.370
     - +28.404
   * - 5
     - ``clk``
     - 1,774
     - 40
     - 62
     - +4.368
     - +28.401
   * - 6
     - ``clk``
     - 1,773
     - 47
     - 52
     - +4.348
     - +28.381
   * - 7
     - ``hclk``
     - 101
     - 78
     - 64
     - +7.953
     - +28.329

The last register of each core chain of stepping C is one of the host
crossing registers (``u_cdc.addr_q``, ``u_cdc.rdata_q``), which its
placement holds in a region above the scan pins (:doc:`physical`, Stepping
C).

The tester sets ``test_mode`` to 1 before the clocks start and holds it,
which bypasses the core reset synchronizer, and holds ``rst_n`` and
``hresetn`` at 1 during shift. ``scan_en`` at 1 selects shift and also opens
the four clock gates. Both clocks shift at 25 MHz (40 ns), with the 10 ns
budgets of the shift table. The longest chain has 1,774 flip-flops in the
base and steppings B and C, so it shifts in 1,774 cycles, or 71.0 us, and
1,805 in steppings C1 and C2, or 72.2 us (p37).

Supplies and power grid
-----------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
     - Layer
     - Connected inside
   * - ``VDD``
     - Power, 1.8 V nominal
     - met5
     - ``VPWR`` and ``VPB`` of every cell, ``vccd1`` of every SRAM
   * - ``VSS``
     - Ground
     - met5
     - ``VGND`` and ``VNB`` of every cell, ``vssd1`` of every SRAM

The grid is built by ``flow/pdn.tcl``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of each net
     - Use
   * - met1
     - horizontal
     - 0.48 um
     - every row
     - Cell rails
   * - met4
     - vertical
     - 1.6 um
     - 54.28 um, VDD and VSS 27.14 um apart
     - Core straps
   * - met5
     - horizontal
     - 3.2 um
     - 108.8 um, VDD and VSS 54.4 um apart
     - Straps and supply pins, which also drop onto the met4 supply pins of
       every SRAM

The met5 straps run out to the west and east die edges, and the grid must
be fed at those strap ends. The sign-off configurations name the same ends
as their power sources (``[power]`` in ``signoff/kedge_pte.toml``, generated
by ``flow/power_sources.py``).

.. list-table::
   :header-rows: 1

   * - Net
     - met5 ends, west
     - met5 ends, east
     - Width (um)
     - Pitch (um)
   * - VDD
     - 23, y 92.48 to 2486.08
     - 20, y 92.48 to 2159.68
     - 3.20
     - 108.80
   * - VSS
     - 23, y 38.08 to 2431.68
     - 20, y 38.08 to 2105.28
     - 3.20
     - 108.80

The figures below are from the sign-off runs, at the typical corner
(tt_025C_1v80) with the activity of the bench's workload run at the
revision's ``clk`` period (``test=workload +period_ns=12.5``, ``12.0`` and
``11.0``).
The SRAM has only a typical Liberty view, and its power rests on that view
and on the 5 mW for each SRAM that the limits file assumes, so the power and
the IR drop are estimates.

.. list-table:: Power and static IR drop (estimates)
   :header-rows: 1

   * - Figure
     - Base at 12.5 ns (p37)
     - Stepping B at 12.0 ns (p38)
     - Stepping C at 11.0 ns (p37)
   * - Total power
     - 111.66 mW
     - 114.32 mW
     - 120.28 mW
   * - SRAMs
     - 72.28 mW
     - 73.20 mW
     - 75.30 mW
   * - Clock network
     - 14.99 mW
     - 15.64 mW
     - 17.20 mW
   * - Registers
     - 19.33 mW
     - 20.18 mW
     - 21.97 mW
   * - Combinational logic
     - 5.06 mW
     - 5.29 mW
     - 5.82 mW
   * - Leakage (included above)
     - 0.18 mW
     - 0.18 mW
     - 0.18 mW
   * - Static drop, VDD
     - 0.61% (11.1 mV)
     - 0.62% (11.2 mV)
     - 0.65% (11.6 mV)
   * - Static drop, VSS
     - 0.74% (13.3 mV)
     - 0.75% (13.5 mV)
     - 0.78% (14.0 mV)

The drop is computed from ideal supplies at the 43 strap ends of each net
in the feed table, against a limit of 3% for each rail. The drop of the
chip grid up to those ends adds to the block's drop, so the two levels
share the 3%. The worst drop of both rails lies at ``u_bank2.u_macro``, and
with 0.75% taken in the block (stepping B, p38), 2.25% remains for the chip
grid. Stepping C takes 0.78% at the same place (p37), which leaves 2.22% for
the chip grid.

Revisions
---------

Stepping B is the base layout after a scripted timing ECO (``flow/eco.tcl``,
``make eco``), which only sizes cells and adds buffers on the routed
database and rebuilds no logic. The RTL, macros, pins, power grid and clock
tree are frozen (Requirements, Late change). A round may resize or add up
to 3% of the instances and move up to 400, with no new registers. The
stepping-B configuration judges the ECO result against the base DEF with
its ``[frozen]`` table. In p37 the round's own timing at 12.0 ns, over the
slow and fast corners, gives +0.305 ns of setup slack before and after the
round, and +0.089 ns of hold slack before it and +0.136 ns after.

Stepping C is an all-layer revision at 11.0 ns. Its RTL is the frozen RTL
with a patch that rewrites the high-half add of each accumulator column as
a parallel-prefix adder, proved equal to the frozen RTL register by
register (:doc:`verification`, Stepping C), so the interface, the
behaviour at the ports and the throughput in cycles are those of the base.
It is synthesized, placed, clocked and routed anew with the base's
floorplan, macros, pins, grid and keep-out. The stepping-C configuration
judges it against the routed base DEF, keeping the pins, pin order,
outline, and met5 with via4, and ``make check-layouts`` holds its macros
and met4 straps to the base (:doc:`physical`, Stepping C). Its final
layout is the routed database after the in-place timing ECO of stepping B
(``flow/eco.tcl``), run once at 11.0 ns by ``make gds-c``, which changed
15 cells (p37). It is there for an input slew of 0.7559 ns against the
0.75 ns limit that the sign-off found on the routed database in p28.
Release 1.1 shipped an earlier stepping C, made by timing ECO rounds
on stepping B, which missed 11.0 ns by 0.147 ns
(``runs/p26_stepping_c.rst``).

Stepping C1 is a drop-in for stepping C with one register more, MIN_ITER at
0x1054 (:doc:`interface`, Minimum passes). The top module, pins, pin order,
outline, macros, power grid, keep-out and clock are stepping C's, and so are
the port budgets and the hand-off constraints. At MIN_ITER's reset value of
1 its behaviour at the ports and its throughput are stepping C's. Software
tells the two apart by a read of 0x1054, which answers ERROR on stepping C
and the older revisions. Its layout is stepping C's routed database with a
functional ECO: no cell of stepping C moved, 184 cells that the change left
unloaded are gone, and the new logic and 136 spare-cell clusters for a later
metal-only change were added (p37, :doc:`physical`, Stepping C1). The spare
flip-flops sit in the scan chains, so the chains are longer by 152
flip-flops (the 16 new registers with them, p37). Each spare flip-flop takes
its nearest register leaf, and the largest port-register spread is
0.298 ns in both modes, against bars of 0.5 ns and 1.2 ns (p38; release
1.3's C1 had 1.128 ns in shift mode). The views are in
``build/handoff/kedge_pte_c1``, and stepping C2's in
``build/handoff/kedge_pte_c2``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (p37)
     - Stepping B (p38)
     - Stepping C (p37)
     - Stepping C1 (p38)
     - Stepping C2 (p38)
   * - ``clk`` period
     - 12.5 ns
     - 12.0 ns
     - 11.0 ns
     - 11.0 ns
     - 11.0 ns
   * - Verdict
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF FAIL, 29 checks passed; the mutant draw misses (25 of 30, one equivalent mutant undecided), in ``signoff/pending``
     - SIGNOFF PASS, 30 checks passed
   * - Worst setup slack at ss, ``func``
     - +0.938 ns (register path into the solver)
     - +0.438 ns (the base's path)
     - +0.882 ns (recovery path from the core reset synchronizer)
     - +0.796 ns (recovery path from the core reset synchronizer to a spare flip-flop)
     - +0.796 ns (C1's path); through the change +4.008 ns into the flag ``spare_12_3_flop``
   * - Worst setup slack at ss, ``shift``
     - +6.512 ns
     - +6.512 ns
     - +7.071 ns
     - +6.459 ns
     - +6.459 ns
   * - Worst hold slack
     - +0.106 ns, at ff
     - +0.112 ns, at ff
     - +0.112 ns, at ff
     - +0.111 ns, at ff
     - +0.111 ns, at ff; through the change +0.311 ns
   * - Slew and capacitance
     - No pin over
     - No pin over
     - No pin over after the in-place ECO
     - No pin over
     - No pin over
   * - Mean ``clk`` arrival at ss, skew, port-register spread in ``func``
     - 4.409 ns, 0.444 ns, 0.156 ns
     - 4.409 ns, 0.444 ns, 0.156 ns
     - 4.285 ns, 0.582 ns, 0.292 ns
     - 4.291 ns, 0.581 ns, 0.298 ns
     - 4.291 ns, 0.581 ns, 0.298 ns, as C1
   * - Largest port-register spread, both modes
     - 0.237 ns, in ``shift``
     - 0.237 ns, in ``shift``
     - 0.292 ns, in both modes
     - 0.298 ns, in both modes
     - 0.298 ns, in both modes
   * - Power with the workload, static IR drop (estimates)
     - 111.66 mW at 12.5 ns, 0.74%
     - 114.32 mW at 12.0 ns, 0.75%
     - 120.28 mW at 11.0 ns, 0.78%
     - 120.80 mW at 11.0 ns, 0.78%
     - 120.80 mW at 11.0 ns, 0.78%
   * - Kept against the base
     -
     - Logic, pins, outline, clock tree, met5 and via4 unchanged
     - Pins, pin order, outline, met5 and via4 unchanged, and the 10 macros and the met4 straps with their vias equal to the base's (``make check-layouts``)
     - Against stepping C: pins, pin order, outline, placement, clock tree, met5 and via4, and the macros and met4 straps equal to the base's
     - Against stepping C1: base layers (the same cells in the same places, fill too), pins, pin order, outline, clock tree, met5 and via4
   * - Cells changed against the base
     -
     - 21 cells added, 4 resized, 1 moved (0.025% of the instances), 58 nets routed again
     - New netlist of 77,069 cells after synthesis, placed and routed anew, and 15 cells changed by the in-place ECO
     - Against stepping C: 1,769 cells added, 184 removed, none moved or resized, 2,638 nets routed again
     - Against stepping C1: none added, removed, resized or moved; 16 spares connected, 45 nets routed again

Bank reads
~~~~~~~~~~

Read data leaves each bank after the falling edge of ``clk``, so the capture
register beside the bank has half a period. The tables give the worst slack
of that path, and of the bank's address, data and control inputs over a
full period, for each bank at the slow corner with the functional
constraints, as ``make bank-reads`` (``flow/bank_reads.tcl``) reports them.
Each layout is timed with the wires that its own sign-off run extracted
(p37 for the base and stepping C, p38 for steppings B, C1 and C2), at its
own period and, for the base, B and C, at that of the revision before or
after it.

.. list-table:: Half-period slack of the bank read data, p38 (ns)
   :header-rows: 1

   * - Bank
     - Base, 12.5 ns
     - Base, 12.0 ns
     - Stepping B, 12.0 ns
     - Stepping B, 12.5 ns
     - Stepping C, 11.0 ns
     - Stepping C, 12.0 ns
     - Stepping C1, 11.0 ns
     - Stepping C2, 11.0 ns
   * - 0
     - +3.956
     - +3.706
     - +3.706
     - +3.956
     - +3.326
     - +3.826
     - +3.327
     - +3.327
   * - 1
     - +3.851
     - +3.601
     - +3.601
     - +3.851
     - +3.186
     - +3.686
     - +3.218
     - +3.218
   * - 2
     - +4.042
     - +3.792
     - +3.792
     - +4.042
     - +3.499
     - +3.999
     - +3.498
     - +3.498
   * - 3
     - +4.008
     - +3.758
     - +3.758
     - +4.008
     - +2.960
     - +3.460
     - +2.987
     - +2.987
   * - 4
     - +2.286
     - +2.036
     - +2.036
     - +2.286
     - +3.441
     - +3.941
     - +3.441
     - +3.441
   * - 5
     - +3.858
     - +3.608
     - +3.608
     - +3.858
     - +3.161
     - +3.661
     - +3.161
     - +3.161
   * - 6
     - +3.895
     - +3.645
     - +3.645
     - +3.895
     - +3.436
     - +3.936
     - +3.434
     - +3.434
   * - 7
     - +4.068
     - +3.818
     - +3.818
     - +4.068
     - +3.295
     - +3.795
     - +3.296
     - +3.296

.. list-table:: Full-period slack of the bank inputs, p38 (ns)
   :header-rows: 1

   * - Bank
     - Base, 12.5 ns
     - Stepping B, 12.0 ns
     - Stepping C, 11.0 ns
     - Stepping C1, 11.0 ns
     - Stepping C2, 11.0 ns
   * - 0
     - +9.888
     - +9.388
     - +8.687
     - +8.679
     - +8.679
   * - 1
     - +10.350
     - +9.855
     - +8.584
     - +8.560
     - +8.560
   * - 2
     - +9.771
     - +9.271
     - +8.666
     - +8.666
     - +8.666
   * - 3
     - +10.490
     - +9.993
     - +8.041
     - +8.025
     - +8.025
   * - 4
     - +9.885
     - +9.385
     - +8.608
     - +8.611
     - +8.611
   * - 5
     - +10.510
     - +10.010
     - +8.808
     - +8.808
     - +8.808
   * - 6
     - +9.562
     - +9.062
     - +7.838
     - +7.841
     - +7.841
   * - 7
     - +10.460
     - +9.959
     - +7.942
     - +7.942
     - +7.942

A change of period moves every read slack by half the change, and stepping
B's round leaves these paths as they were. Bank 4 keeps the least in the
base and stepping B, +2.036 ns at 12.0 ns, about 1.6 ns less than the
others. Its worst path runs from ``dout0[15]`` into
``u_bank_port4/rdata_q[15]``, and why it is longer was not traced.
Stepping C has its own placement and wires, and at 11.0 ns its read data
keep at least +2.960 ns (bank 3). Steppings C1 and C2 keep stepping C's
bank ports and change them by at most 0.03 ns. These slacks rest on the
SRAM's typical-only view.

Views
-----

``make handoff`` builds the views of the five revisions from the routed
databases in ``build/flow/results``, the base into
``build/handoff/kedge_pte/``, stepping B into ``build/handoff/kedge_pte_b/``,
stepping C into ``build/handoff/kedge_pte_c/``, stepping C1 into
``build/handoff/kedge_pte_c1/`` and stepping C2 into
``build/handoff/kedge_pte_c2/``, with their logs in
``build/handoff/logs/``. Each set is read from the final database in the
revision's own results folder, ``base_eco``, ``eco``, ``stepping_c_eco``,
``stepping_c1`` and ``stepping_c2`` under
``build/flow/results/sky130hd/kedge_pte`` (``make gds``, ``make eco``,
``make gds-c``, ``make gds-c1`` and ``make gds-c2``, which rebuild the
layouts from the RTL, and for the steppings from their patched copies).
The views of run p38 were written from the layouts of p37, and every check
of a set matched the port slacks of its standalone constraints to within
0.0002 ns. The manifest of stepping C is titled
"Kedge-PTE stepping C hand-off views at 90.9 MHz". Each folder holds:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``kedge_pte.gds``
     - The routed block with the SRAM layout merged in
   * - ``kedge_pte.lef``
     - Abstract: outline, signal pins on met2 and met3, ``VDD`` and ``VSS``
       on met5, obstructions over the outline but for the keep-out
   * - ``kedge_pte_ss_100C_1v60.lib``, ``kedge_pte_ff_n40C_1v95.lib``
     - Timing models in functional mode (``scan_en`` and ``test_mode`` at
       0) at the revision's ``clk`` period, with drivers, loads and port
       budgets left to the level above
   * - ``kedge_pte_ss_100C_1v60.spef``, ``kedge_pte_ff_n40C_1v95.spef``
     - Routed parasitics from the PDK's extraction rules, maximum RC at ss
       and minimum RC at ff
   * - ``kedge_pte.v``
     - Gate-level netlist with the scan chains stitched, without the
       physical-only cells (the SPEF still names the antenna diodes)
   * - ``kedge_pte_func_<corner>.sdc``, ``kedge_pte_shift_<corner>.sdc``
     - Standalone constraints for each mode and corner, to be used with that
       corner's Liberty and SPEF
   * - ``manifest.rst``
     - The sign-off configuration, the commit and state of the working
       tree, the clocks, every file with its SHA-256, the reference
       registers of the port delays and the check of each constraints file

The SRAM timing inside the Liberty models rests on its typical-only view,
so the timing of paths into and out of the banks is an estimate at ss and
ff. Shift-mode timing at the level above needs the netlist, the SPEF and
the shift constraints, because the Liberty models cover functional mode
only.

Open items
----------

The five revisions are laid out in run p37, and each is judged by its
sign-off run of p37 or p38 (revisions table). The targets that stay open for the
project as a whole are listed in the README (Status). For integration the
following remain:

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Sign-off
     - The base and stepping C pass in run p37, and steppings B and C2 in
       run p38. Stepping C1 fails in run p38 on the mutant draw alone
       (``signoff/pending``).
   * - Scan shift simulation
     - ``make check-scan`` passed on the routed netlists of the five
       layouts of run p37, every chain of each (``make own-checks``,
       :doc:`test_checks`, Results).
   * - SRAM views
     - Power, IR drop and the timing of every path into or out of an SRAM
       rest on the SRAM's typical-only view, so they are estimates.

Pin order
---------

The tables give the pins of each edge in order of position from the die
origin, as ``flow/pin_table.py --section order`` prints them from the routed
DEF of the base.

.. csv-table:: West edge, pin order
   :header: "y (um)", "Pin", "Direction"
   :widths: 20, 40, 20

   1376.66, ``edge_valid``, input
   1378.02, ``edge_ready``, output
   1379.38, ``edge_first``, input
   1380.74, ``edge_flags[7]``, input
   1382.10, ``edge_flags[6]``, input
   1383.46, ``edge_flags[5]``, input
   1384.82, ``edge_flags[4]``, input
   1386.18, ``edge_flags[3]``, input
   1387.54, ``edge_flags[2]``, input
   1388.90, ``edge_flags[1]``, input
   1390.26, ``edge_flags[0]``, input

.. csv-table:: East edge, pin order
   :header: "y (um)", "Pin", "Direction"
   :widths: 20, 40, 20

   1251.54, ``pose_valid``, output
   1252.90, ``pose_ready``, input
   1254.26, ``pose_last``, output
   1255.62, ``pose_data[31]``, output
   1256.98, ``pose_data[30]``, output
   1258.34, ``pose_data[29]``, output
   1259.70, ``pose_data[28]``, output
   1261.06, ``pose_data[27]``, output
   1262.42, ``pose_data[26]``, output
   1263.78, ``pose_data[25]``, output
   1265.14, ``pose_data[24]``, output
   1266.50, ``pose_data[23]``, output
   1267.86, ``pose_data[22]``, output
   1269.22, ``pose_data[21]``, output
   1270.58, ``pose_data[20]``, output
   1271.94, ``pose_data[19]``, output
   1273.30, ``pose_data[18]``, output
   1274.66, ``pose_data[17]``, output
   1276.02, ``pose_data[16]``, output
   1277.38, ``pose_data[15]``, output
   1278.74, ``pose_data[14]``, output
   1280.10, ``pose_data[13]``, output
   1281.46, ``pose_data[12]``, output
   1282.82, ``pose_data[11]``, output
   1284.18, ``pose_data[10]``, output
   1285.54, ``pose_data[9]``, output
   1286.90, ``pose_data[8]``, output
   1288.26, ``pose_data[7]``, output
   1289.62, ``pose_data[6]``, output
   1290.98, ``pose_data[5]``, output
   1292.34, ``pose_data[4]``, output
   1293.70, ``pose_data[3]``, output
   1295.06, ``pose_data[2]``, output
   1296.42, ``pose_data[1]``, output
   1297.78, ``pose_data[0]``, output
   2150.50, ``clk``, input
   2151.86, ``rst_n``, input

.. csv-table:: South edge, pin order
   :header: "x (um)", "Pin", "Direction"
   :widths: 20, 40, 20

   2147.51, ``scan_en``, input
   2148.43, ``scan_in[1]``, input
   2149.35, ``scan_in[2]``, input
   2150.27, ``scan_in[3]``, input
   2151.19, ``scan_in[0]``, input
   2152.11, ``scan_in[5]``, input
   2153.03, ``scan_in[4]``, input
   2154.87, ``scan_out[0]``, output
   2155.79, ``scan_out[1]``, output
   2156.71, ``scan_out[2]``, output
   2160.39, ``scan_out[3]``, output
   2162.23, ``scan_out[4]``, output
   2164.99, ``scan_out[5]``, output
   2166.83, ``scan_out[6]``, output
   2169.59, ``scan_out[7]``, output
   2187.99, ``test_mode``, input
   2204.55, ``scan_in[6]``, input
   2205.47, ``scan_in[7]``, input
   2212.83, ``haddr[10]``, input
   2213.75, ``haddr[11]``, input
   2214.67, ``haddr[12]``, input
   2215.59, ``haddr[2]``, input
   2216.51, ``haddr[3]``, input
   2217.43, ``haddr[4]``, input
   2218.35, ``haddr[5]``, input
   2219.27, ``haddr[6]``, input
   2220.19, ``haddr[7]``, input
   2221.11, ``haddr[8]``, input
   2222.03, ``haddr[9]``, input
   2222.95, ``hrdata[0]``, output
   2223.87, ``hrdata[10]``, output
   2224.79, ``hrdata[11]``, output
   2225.71, ``hclk``, input
   2226.63, ``hrdata[12]``, output
   2227.55, ``hrdata[14]``, output
   2228.47, ``hrdata[18]``, output
   2229.39, ``hrdata[1]``, output
   2230.31, ``hrdata[21]``, output
   2231.23, ``hrdata[25]``, output
   2232.15, ``hrdata[28]``, output
   2233.07, ``hrdata[2]``, output
   2233.99, ``hrdata[31]``, output
   2234.91, ``hrdata[3]``, output
   2235.83, ``hrdata[15]``, output
   2236.75, ``hrdata[13]``, output
   2237.67, ``hrdata[16]``, output
   2238.59, ``hrdata[17]``, output
   2239.51, ``hrdata[19]``, output
   2240.43, ``hrdata[20]``, output
   2241.35, ``hrdata[22]``, output
   2242.27, ``hrdata[23]``, output
   2243.19, ``hrdata[24]``, output
   2244.11, ``hrdata[26]``, output
   2245.03, ``hrdata[27]``, output
   2245.95, ``hrdata[29]``, output
   2246.87, ``hrdata[30]``, output
   2247.79, ``hrdata[4]``, output
   2248.71, ``hrdata[5]``, output
   2249.63, ``hrdata[6]``, output
   2250.55, ``hrdata[7]``, output
   2251.47, ``hrdata[8]``, output
   2252.39, ``hrdata[9]``, output
   2253.31, ``hreadyout``, output
   2254.23, ``hresetn``, input
   2255.15, ``hresp``, output
   2256.07, ``hwdata[0]``, input
   2256.99, ``hwdata[10]``, input
   2257.91, ``hwdata[11]``, input
   2258.83, ``hwdata[12]``, input
   2259.75, ``hwdata[13]``, input
   2260.67, ``hwdata[14]``, input
   2261.59, ``hwdata[15]``, input
   2262.51, ``hwdata[16]``, input
   2263.43, ``hwdata[17]``, input
   2264.35, ``hwdata[18]``, input
   2265.27, ``hwdata[19]``, input
   2266.19, ``hwdata[1]``, input
   2267.11, ``hwdata[20]``, input
   2268.03, ``hwdata[21]``, input
   2268.95, ``hwdata[22]``, input
   2269.87, ``hwdata[23]``, input
   2270.79, ``hwdata[24]``, input
   2271.71, ``hwdata[25]``, input
   2272.63, ``hwdata[26]``, input
   2273.55, ``hwdata[27]``, input
   2274.47, ``hwdata[28]``, input
   2275.39, ``hwdata[29]``, input
   2276.31, ``hwdata[2]``, input
   2277.23, ``hwdata[30]``, input
   2278.15, ``hwdata[31]``, input
   2279.07, ``htrans[1]``, input
   2279.99, ``hready``, input
   2280.91, ``hsel``, input
   2281.83, ``hwdata[3]``, input
   2282.75, ``hwdata[4]``, input
   2283.67, ``hwdata[5]``, input
   2284.59, ``hwdata[6]``, input
   2285.51, ``hsize[1]``, input
   2286.43, ``hwdata[7]``, input
   2287.35, ``hwdata[8]``, input
   2288.27, ``hsize[0]``, input
   2289.19, ``haddr[0]``, input
   2290.11, ``hwdata[9]``, input
   2291.03, ``hsize[2]``, input
   2291.95, ``haddr[1]``, input
   2292.87, ``hwrite``, input
   3224.83, ``htrans[0]``, input
