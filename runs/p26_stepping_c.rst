p26: stepping C, timing ECO rounds at 11.0 ns and their sign-off
=================================================================

Release 1.2 replaced these rounds with an all-layer revision (p28). The
round scripts ``flow/eco_c.tcl`` and ``flow/sizing.tcl`` and the target
``make eco-c`` left the tree after commit ``fdb741b``, which holds them.

Stepping C runs the core clock at 11.0 ns (90.9 MHz). Its rounds start from
the routed stepping-B database that make rebuilds, under the stepping rules:
RTL, macros, pins, power grid and clock tree frozen, at most 3% of stepping
B's 99,346 instances added plus resized (2,980), at most 400 moved, no new
registers. Every round ran ``flow/eco_c.tcl`` at eight threads, with the
layout tool's extraction, setup at the slow corner and hold at the slow and
fast corners in one session. The guard in the script stops a round that
changes a clock net or a clock cell; none was stopped.

Where the timing stood
----------------------

Stepping B timed at 11.0 ns with its own wires:

.. code-block:: none

   eco_c round_1 before: setup -0.352 ns, tns -29.891 ns, 297 failing, hold 0.133 ns, 0 failing

The flow reads the register paths about 0.09 ns worse than the sign-off
command, and the pose outputs up to 0.33 ns worse, because its timer picks
another register near the mean clock arrival as the ports' reference pin
(``u_regs.pose_q[19]`` in place of the command's ``u_regs.lambda_w[18]``),
which shares less of the tree with ``u_pose_out``. The rounds aim at the
flow's figures, so the pose outputs are repaired with margin.

The worst register path, from ``u_accum.lane[2].high_addend[0]`` to
``u_accum.accumulator[6].used.high[21]`` at -0.345 ns, is mostly arithmetic
that no size can shorten:

.. code-block:: none

   0.697   5.185 v u_accum.lane[2].high_addend[0]$_DFFE_PP_/Q (sdfxtp_2)
   0.835   6.020 v _068735_/COUT (fa_2)
   0.762   6.782 v _079579_/COUT (fa_2)
   0.756   7.538 v _079580_/COUT (fa_2)
   0.760   8.299 v _079581_/COUT (fa_2)
   0.758   9.057 v _079582_/COUT (fa_2)
   0.782   9.838 v _079583_/COUT (fa_2)
   ...     (20 gates, two fa_1 carry stages among them)
   0.456  14.642 v _105335_/X (a2bb2o_4)
   4.001  15.001   capture clock, 0.300 ns reconvergence credit
  -0.644  14.297   library setup time (sdfrtp_1, falling D)
          -0.345   slack

Each carry already enters the full adder on ``CIN``, its fastest input
(0.73 ns from ``CIN`` to ``COUT`` at this load, 0.77 from ``B`` and 0.82
from ``A``), so swapping like pins gains nothing there. ``fa_1`` and
``fa_4`` are slower than ``fa_2`` at loads of 7 fF. The capture register's
setup for a falling D is 0.66 to 0.68 ns at every drive strength of
``sdfrtp``. The 0.49 ns by which the capture clock leads the launch clock
belongs to the frozen tree.

Rounds
------

Attempt 1 was the stock repair (sizes and buffers, routed cells kept in
place, no logic rebuilt). Attempt 2 sized by path criticality
(``flow/sizing.tcl``), following the framework of the reference document
"Post-layout Interconnect Optimization by Simultaneous Gate and Wire Sizing
Based on Lagrangian Relaxation" (slides "Lagrangian Relaxation Framework",
"Weighted Minimization" and "Multiplier Adjustment: A Subgradient
Approach"): each endpoint under the target of +0.02 ns carries a multiplier
that grows by its miss at every pass, each cell on its worst path carries
the sum of those multipliers, and the weighted cells, visited in order of
arrival, take the size of their family that leaves the most setup slack at
their outputs and at their drivers without breaking hold there. A cell was
resized only where its row had room, so nothing moved. Attempt 3, the one
adopted, is two rounds: the same sizing with up to 300 cells allowed to
move to grow, then the stock repair limited to buffers and pin swaps on the
worst paths (side loads taken off), and double spacing on met2 to met4 for
the nets longer than 100 um on paths still late; round 2 repeats this on
round 1's routed and extracted result, with up to 100 moves.

.. list-table:: Rounds at 11.0 ns, the layout tool's timing at the slow corner, after routing
   :header-rows: 1

   * - Round
     - WNS (ns)
     - TNS (ns)
     - Failing
     - Added
     - Resized
     - Moved
     - Nets routed again
     - Router violations
   * - Stepping B (start)
     - -0.352
     - -29.891
     - 297
     - -
     - -
     - -
     - -
     - 0
   * - 1, stock repair
     - -0.241
     - -7.850
     - 80
     - 2,820
     - 7,441
     - 1,951
     - 22,267
     - 0
   * - 2, weighted sizing in place
     - -0.335
     - -20.066
     - 172
     - 0
     - 731
     - 0
     - 2,244
     - 0
   * - 3, round 1
     - -0.272
     - -8.949
     - 85
     - 901
     - 1,017
     - 286
     - 4,471
     - 0
   * - 3, round 2 (stepping C)
     - -0.259
     - -7.658
     - 75
     - 250
     - 243
     - 91
     - 1,189
     - 0

Attempt 1 came closest but broke the round's limits fourfold (10,261 cells
added or resized, 1,951 moved), most of it in one buffering step that
rebuilt the paths of all 297 failing endpoints; it was rejected. Attempt 2
cut the total negative slack by a third and the failing endpoints by 40%,
but left the worst path where it was: sizes alone do not reach the full
adders. In attempt 3 the buffers gained about 0.1 ns before routing, and
routing took 0.03 ns of it back in each round. While routing, round 1
inserted 4 antenna diodes and 50 jumpers and round 2 18 jumpers; the
diodes come after the script counts its cells, so the table leaves them
out. The sign-off command, comparing stepping C with stepping B, counts
1,151 cells added, 1,173 resized and 370 moved: a cell resized in both
rounds counts once, and a buffer of round 1 resized in round 2 counts as
added.

After the two rounds the worst path runs from ``u_accum.lane[2].carry`` to
``u_accum.accumulator[22].used.high[23]`` (and the same bit of
accumulators 2, 6, 10, 14, 18 and 26), -0.259 ns in the flow. It keeps the
six ``fa_2`` stages at 0.755 to 0.830 ns, two ``fa_1`` stages at 0.44 ns
and 20 gates, about 10.07 ns of data path in all, against 11.0 ns less 0.36 ns of
uncertainty, 0.66 ns of setup and 0.19 ns of net skew. The late endpoints
left in the flow are 39 in ``u_accum``, 23 pose outputs, 12 in
``u_project`` and one in ``u_jacobian``.

Sign-off
--------

The configuration ``signoff/kedge_pte_c.toml`` judged the result in a run
of its own, with ``--record`` so that later runs compare against its
figures:

.. code-block:: none

   signoff run signoff/kedge_pte_c.toml -j 8 --record --out build/signoff/kedge_pte_c

   PASS  frozen       6 of 6 items passed, 487 s
   FAIL  slack        41 of 42 items passed, 753 s
           fail setup/func/ss_100C_1v60: -0.14709 ns (at least 0), u_accum.lane[2].carry$_DFFE_PP_/Q
           to u_accum.accumulator[10].used.high[23]$_DFFE_PP0P_/D; 23 of 25488 endpoints miss, by 1.82 ns in all
   PASS  rtl          7 of 7 items passed, 1451 s
   PASS  drc          3 of 3 items passed, 2454 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL kedge_pte_c (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

An earlier run on round 1 alone read -0.179 ns with 24 endpoints late, so
round 2 gained 0.032 ns at sign-off. Of the 23 late endpoints, 22 are
high words of the accumulators and one is in ``u_project``; the worst pose
output keeps +0.215 ns. Every other check passed: hold
+0.131 ns, no slew or capacitance miss, the pose outputs and the other
ports within their budgets, port-register spread 0.214 ns and clock skew
0.380 ns, 120.02 mW with the workload at 11.0 ns, a static drop of 0.77%,
the round's goals (2.34% added plus resized, 370 moved, ``clk`` at 11.0 ns)
and the frozen items against stepping B. The figures of power and drop rest
on the SRAM's typical-only view and are estimates.

Stepping C ends ``SIGNOFF OPEN``: the one failing item stands in
``signoff/pending`` with its best figure and the paths that limit it.
Closing 11.0 ns needs a shorter accumulator add (a faster adder for the
high words, or a pipeline stage in it) or a clock tree that delays the
accumulator's capture clock, both changes to a new base layout, which the
stepping rules exclude.

Own checks
----------

``make own-checks`` on the three layouts, with stepping C as above, passed:
the scan shift through every chain of each netlist (``9 passed, 0 failed``
three times), the layout comparison of stepping C against stepping B
(``10 macros, 391 met4 wires and 41801 vias to met4 on VDD and VSS
compared, 0 differences``), and the proof of stepping C's routed netlist
against the RTL (``make equiv-final-c``: ``EQUIVALENCE PASS in 20 s``).
The half-period bank reads of stepping C, timed with the wires of its
sign-off run, keep +1.990 ns at 11.0 ns (bank 6, the worst) and lose
exactly the 0.5 ns of the shorter half period against 12.0 ns:

.. list-table:: Worst slack of the bank reads of stepping C at the slow corner (ns)
   :header-rows: 1

   * - Bank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - At 11.0 ns
     - 3.060
     - 3.111
     - 3.052
     - 2.789
     - 2.063
     - 2.076
     - 1.990
     - 3.050
   * - At 12.0 ns
     - 3.560
     - 3.611
     - 3.552
     - 3.289
     - 2.563
     - 2.576
     - 2.490
     - 3.550

The SRAM's timing is typical only, so these slacks are estimates.

What was not run
----------------

The rounds were judged only at 11.0 ns and only with the layout tool's
extraction. Wider wires (as opposed to double spacing) were not tried,
since the late nets are short and load-bound. Cell moves for shorter wires
on the late paths were not tried beyond the displacement of resized cells.
