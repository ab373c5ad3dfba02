p30: stepping C1, MIN_ITER and spare cells by functional ECO on stepping C
=========================================================================

Stepping C1 is stepping C with the register MIN_ITER and 100 spare-cell
clusters, made by ``make gds-c1`` on stepping C's final routed database
(``stepping_c_eco``) at 11.0 ns into its own results folder,
``build/flow/results/sky130hd/kedge_pte/stepping_c1``. Every layout stage
ran at eight threads. Its sign-off ended ``SIGNOFF PASS`` once the
configuration's figures were recorded (Sign-off).

Netlist patch
-------------

``make synth-c1`` synthesized the RTL copy with both patches at stepping
C's settings (79,427 cells). ``flow/eco_patch.py`` compared it with
stepping C's routed netlist over 65,536 random patterns:

.. code-block:: none

   eco_patch: 14 registers changed, 16 added, 279 gates to add

The changed registers are ``u_cdc.rdata_q[7:0]`` and ``u_cdc.error_q`` (the
read multiplexer and the refusal gain offset 0x1054), ``u_seq.code[3:0]``
and ``u_seq.phase[1]`` (the step test's decision), and the added ones
``u_regs.min_iter_q[7:0]`` and ``u_regs.min_iter_w[7:0]``. The sign-off's
``equiv`` check proved the patched netlist equal to the synthesized one
(6 of 6 items), so the simulation's choices of reused nets hold.

In the first trial the patch could reuse any old net of the same function.
The read path of ``rdata_q[1]`` then ran through ``_099939_``, the load
multiplexer of ``u_regs.pose_q[161]``, which ABC's restructuring happened
to share, and arrived there at 10.93 ns, later than stepping C's whole read
path (11.25 ns to the register). Limiting the reuse to register outputs and
the old next-state cones of the changed registers cost 15 more gates and
removed that path.

Size of the change
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal, set from the plan before the first sign-off run
     - Logic stage
     - Sign-off p30
   * - Cells added
     - at most 2,000
     - 1,529: 316 of the change (279 gates, 21 inverters, 16 registers),
       900 spare cells in 100 clusters, 313 clock buffers of the spare
       flip-flops
     - 1,892, with 363 cells of the repair rounds and the antenna repair
   * - Cells removed
     - at most 300
     - 145 (gates left unloaded, back from the old data nets)
     - 145
   * - Cells resized
     - -
     - 0
     - 0
   * - Cells moved
     - 0
     - 0
     - 0
   * - Nets rerouted
     - at most 3,150 (2,100 planned and half again for the router's
       neighbours)
     - 1,544 touched
     - 2,654

Layout trials
-------------

Each trial ran the logic and route stages on stepping C's database. The
timing is the stage's own, at ss with the flow's constraints (both modes)
and the wires extracted after its last route, where stepping C gives
+0.591 ns of setup. The detailed router ended with no violation in every
trial, and antennas were clean.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cause found
   * - 1
     - first script: any old net reused, gates at the mean of their inputs
     - -4.242
     - -
     - +0.041
     - a spare flip-flop linked ahead of ``u_ahb.addr_s[3]`` on ``hclk``;
       the read path through ``pose_q[161]``'s multiplexer (-1.541)
   * - 2
     - reuse limited to the old cones, chain links on ``clk`` only
     - -1.095
     - -
     - +0.041
     - repair had timed at 12.5 ns (the period was not passed to the stage)
   * - 3
     - repair at 11.0 ns
     - -0.182
     - -
     - +0.041
     - the read path zig-zagged between the host crossing and the register
       file (nine hops of 100 to 370 um)
   * - 4
     - gates at the mean of inputs and loads, the changed register held
     - +0.052
     - 0
     - +0.040
     - repair stops at its margin of 0.05 ns
   * - 5
     - setup margin 1.0 ns, three rounds of repair on the extracted wires
     - +0.570
     - 0
     - +0.040
     - layout checks of the sign-off (below): spare clocks
   * - 6
     - spare clocks from the nearest register leaf, or chains from its
       buffer's input
     - +0.506
     - 0
     - +0.097
     - sign-off: chains 1.49 ns late in shift mode
   * - 7
     - chains aimed at the mean arrival, first buffer a reach from its tap
     - -0.666
     - -
     - -0.884
     - the stretched tap nets made the CORDIC's leaves late
   * - 8
     - first buffer beside its tap
     - +0.513
     - 0
     - +0.001
     - 17 chains on ``clknet_11_1_0_clk`` and two on the solver gate's
       input leaf slowed the solver's branch (SCD holds of
       ``u_seq.u_solve``)
   * - 9
     - no tap on a net that feeds a clock gate, each further tap of a net
       weighed as 0.05 ns, each stage as 0.2 ns
     - +0.483
     - 0
     - +0.066
     - signed off (p30)

The incremental global route of trial 9 left an overflow of 463 tracks on
its first pass over the 1,544 touched nets and rerouted them with their
neighbours. The repair rounds started from routes that overflowed their
gcell edges by 46, 105 and 115 tracks, and each detailed route ended with
no violation. ``make route-reports-c1`` writes the timing at that first
global route (``build/reports/eco_c1_grt.txt``): -10.349 ns and 834 slew
misses on the unbuffered new nets, all into ``u_cdc.rdata_q``. Repair runs
after the first route, on extracted wires, because a detailed route of the
touched nets takes under a minute here. The change was judged at each
trial on the routed database, not at the global route.

The first sign-off attempt on trial 5 ran while the layout was rebuilt
under it and was discarded. The second, on the layout groups of trial 5,
named the power workload wrongly (``test=workload`` where C1's run is
``test=workload,stepping_c1``) and failed two clock items: a clock-pin slew
of 257 ps against 150 ps at tt on ``spare_1_10_flop``, whose leaf had been
stretched 213 um, and a port spread of 1.600 ns against 1.2 ns in shift
mode on ``spare_4_4_flop``, clocked from the leaf that feeds ``u_cg_jac``.
The third, on trial 6, passed the slew and failed the spread with
1.493 ns on ``spare_0_1_flop``, 1.49 ns late at the end of a chain of
five buffers.

Sign-off
--------

``signoff run signoff/kedge_pte_c1.toml`` on trial 9:

.. code-block:: none

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kedge_pte_c1: run once with --record, and commit it
   SIGNOFF FAIL kedge_pte_c1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every other check passed: bench (12 runs), coverage, mutants, gate
simulation, equivalence with the synthesized netlist and with the RTL,
frozen (pins, pin order, outline, placement, clock tree, met5 and via4
against stepping C's DEF), timing, clocks, power, IR, routing, DRC and LVS.
The same configuration on the same layout, run again with ``--record``,
wrote the configuration's 16 figures to ``runs/signoff.csv`` and passed
with every figure of the first run unchanged:

.. code-block:: none

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kedge_pte_c1: 30 passed; not applicable: rebuilt, levels, faults, record

The figures below are those of both runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping C (p28)
     - Stepping C1 (p30)
   * - Setup at ss, ``func``
     - +0.773 ns
     - +0.759 ns
   * - Setup at ss, ``shift``
     - +7.247 ns
     - +6.965 ns
   * - Hold, at ff
     - +0.140 ns
     - +0.077 ns
   * - Port-register spread (shift mode, at most 1.2 ns)
     - 0.202 ns
     - 1.128 ns
   * - Clock skew over all ``clk`` registers at ss
     - 0.379 ns
     - 1.389 ns
   * - Clock-pin slew at tt, largest
     - -
     - 135 ps
   * - Power with the workload at 11.0 ns (estimate)
     - 119.91 mW
     - 126.44 mW
   * - Static IR drop (estimate)
     - 0.78%
     - 0.79%
   * - Cells after synthesis (the reference netlist)
     - 77,180
     - 79,427
   * - Placed cells without taps and fill
     - -
     - 102,810
   * - Mutants, all modules and control
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20
   * - Coverage, lines and branches
     - 98.5%, 97.0%
     - 98.5%, 97.0%

Setup and hold stay within 0.1 ns of stepping C's, as the plan asks (0.014
and 0.063 ns less). The port spread and the skew are set by the spare
flip-flops: their chains aim at the registers' mean arrival at ss
(3.748 ns), but land 0.18 ns early to 1.13 ns late, since a stage is
modelled as 0.3 ns whatever its wire. The power grows by 6.5 mW, most of it
in the clocks of the 100 spare flip-flops and their 313 buffers.

Worst paths through the new logic (``make route-reports-c1``, functional
constraints, the sign-off's extracted wires):

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Path
     - Slack
   * - ss, setup
     - ``u_cdc.addr_q[4]`` to ``u_cdc.rdata_q[5]`` (read of offset 0x1054)
     - +0.758 ns, the design's worst
   * - ss, hold
     - ``u_seq.code[2]`` to itself
     - +1.070 ns
   * - ff, setup
     - ``u_cdc.addr_q[4]`` to ``u_cdc.rdata_q[2]``
     - +7.593 ns
   * - ff, hold
     - ``u_seq.code[2]`` to itself
     - +0.282 ns

The own checks on the result: ``make check-scan`` shifted through all
eight chains of C1's netlist (9 passed, 0 failed, core chains of 1,795
flip-flops), ``make check-spares`` passed (900 spares in 100 clusters,
0.88% of the cells, nearest cluster at most 235.7 um away), the floorplan
check of the routed layout passed, and ``flow/compare_layouts.py`` found
the macros and met4 straps equal to the base's (0 differences). The scan
report gives core chains of 1,781 to 1,796 flip-flops with their ends 17
to 70 um from their pins, and scan-out slack of +28 ns in shift mode. The
worst half-period bank read at 11.0 ns with the sign-off's wires is
+2.959 ns (bank 1), against +3.079 ns in stepping C. ``make handoff-c1``
wrote C1's views, and its four constraint checks passed (worst setup
+0.562 ns with the standalone constraints, hold +0.066 ns at ff).

Stepping C again
----------------

Stepping C was rebuilt at the start of this run, since the comment of
``flow/config_c.mk`` is an input of its stages, and the bench gained C1's
tests. ``signoff run signoff/kedge_pte_c.toml`` on that rebuild ended
``SIGNOFF PASS kedge_pte_c: 31 passed``, with the record check's 18 figures
within their bounds and setup +0.773 ns, hold +0.140 ns, 119.91 mW and a
port spread of 0.202 ns, as in p28. The base and stepping B were not signed
off again here, and the byte-for-byte comparison of the rebuilt layouts is
left to release 1.3.

Clock-tree skew of stepping C
-----------------------------

The tree of ``clk`` drives 12,417 registers and the 10 macros through 1,378
buffers and inverters and the four clock gates. Its skew at ss is 0.052 ns
after the tree, with the placement estimates that the tree step saw, and
0.304 ns on the routed layout, with the extraction of ``stepping_c_eco``.

.. list-table:: Register clock arrival by branch, slow corner
   :header-rows: 1

   * - Branch
     - Registers
     - After the tree: spread, offset (ns)
     - Routed (ns)
     - Routed: spread, offset (ns)
   * - Ungated
     - 3,049
     - 0.050, 0
     - 3.446 to 3.735
     - 0.289, 0
   * - ``u_cg_dt``
     - 505
     - 0.021, +0.007
     - 3.431 to 3.470
     - 0.039, -0.170
   * - ``u_cg_jac``
     - 3,792
     - 0.014, -0.004
     - 3.491 to 3.644
     - 0.153, -0.084
   * - ``u_cg_proj``
     - 1,690
     - 0.044, +0.000
     - 3.538 to 3.669
     - 0.131, -0.038
   * - ``u_cg_solve``
     - 3,381
     - 0.009, -0.004
     - 3.592 to 3.718
     - 0.126, +0.029

The offset is a branch's mean less the ungated mean. The earliest routed
sink is ``u_dt/wdata_q[0]`` behind ``u_cg_dt`` (3.431 ns), in the western
fifth of the core with the whole ``u_cg_dt`` branch and 75 ungated
registers. The latest is ``u_xbar/mid_q[17]`` (3.735 ns), one of 244
ungated registers in the bank channel below ``clknet_8_2_0_clk``. After the
tree the two were 0.030 ns apart.

The routed clock nets show no detour and no layer that the estimate missed.
The 28 trunk nets with the tree's non-default rule run at 1.00 times their
half-perimeter, 61% on met3 and 36% on met4; the 430 other trunk nets at
1.07, on met3 and met4; the 925 leaf nets at 1.53, on met1 and met2, about
2% longer than the estimate's own wires. Along any path to a register the
wire delay differs from the estimate by at most 0.026 ns. The change lies
in the delays of the tree's cells, which follow the capacitance they drive,
and the capacitance is wrong in two ways that differ from branch to branch:

- The estimate does not see the rule's spacing. Ruled met3 extracts at
  0.140 fF/um against 0.194 estimated (ruled met4 matches), so the two long
  horizontal ruled nets towards the west, ``clknet_6_0_0_clk`` and
  ``clknet_7_0_0_clk``, lose 40% and 34% of their capacitance, and their
  inverters run 0.044 and 0.069 ns faster. The ruled nets speed the path
  to the west group by 0.309 ns, but that to the bank channel only by
  0.149 ns, since it leaves the shared trunk on a mostly met4 net.
- The default-rule nets below the ruled levels carry 29% coupling on the
  trunk and 21% on the leaves, against 16% on the ruled nets, and it varies
  with the neighbourhood: met3 and met4 extract at 0.158 and 0.149 fF/um
  under ``u_cg_jac`` and 0.196 and 0.182 fF/um under ``u_cg_solve``,
  against about 0.19 and 0.135 fF/um estimated. The three lowest nets of
  the latest path extract 25 to 26% above the estimate and add 0.068 ns.
  Each gated branch's spread grew from 0.009 to 0.044 ns to 0.039 to
  0.153 ns by this error alone.

Between the extreme sinks the ruled nets add 0.160 ns and the default-rule
nets 0.115 ns, and either alone exceeds the tree's 0.2 ns bound (0.204 and
0.239 ns). The next all-layer revision would rule every trunk level,
including the branches below the gates (``clock_tree_synthesis -apply_ndr
full``), to lower the varying coupling, price the ruled wires at their
extracted capacitance (met3 0.140 fF/um) when the tree is balanced, and
check the tree's skew on the global routes before detailed routing, where
the timer already sees 0.364 ns on this layout with arrivals that follow
the routed ones (correlation 0.80, against 0.08 for the estimate after the
tree). A layer assignment, routing the clock first or a tighter
``-max_skew`` would not help, since the layers already match, the trunks
run straight and the tree reached 0.052 ns against its bound. None of this
has been tried, and the fast corner was not analysed.

Not done or not checked
-----------------------

- The spare flip-flops' clocks are aimed with a fixed 0.3 ns a stage, and
  the port spread of 1.128 ns leaves 0.072 ns to its bar.
- The patch's reuse of old nets rests on simulation. The sign-off's
  ``equiv`` check proves the result, but the patch script itself has no
  proof of its own.
- The removed cells are listed by name in ``signoff/kedge_pte_c1.toml``;
  a change to the patch that removes others needs the list renewed from
  the logic stage's report.
