p24: stepping B, the timing ECO round at 12.0 ns and its sign-off
=================================================================

The round (``flow/eco.tcl``, ``make eco``) ran on the routed base of p22,
which make rebuilt from the committed scripts, at eight threads. It changes
no RTL and no test, so it has no patch under ``eco/``. Its netlist was
proved equal to the RTL (``make equiv-final``: ``EQUIVALENCE PASS in 21 s``)
and judged by ``signoff/kedge_pte_b.toml``.

.. code-block:: none

   eco before: setup 0.648 ns, hold 0.133 ns, slew misses 0, capacitance misses 0
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-0132] Resized 18 instances.
   [INFO RSZ-0032] Inserted 13 hold buffers.
   eco: 30 cells added, resized or moved, 59 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   eco after: setup 0.648 ns, hold 0.133 ns, slew misses 0, capacitance misses 0

The base already met 12.0 ns with +0.648 ns, so the repair found no setup
miss. No endpoint missed hold either, and none lay within the hold margin
of 0.05 ns, because the worst hold slack was +0.133 ns. The padding comes
from the layout tool's hold repair, which adds an allowance of its own for
coupling and variation to the margin at each endpoint. By that measure it
judged 59 endpoints too close, all at the fast corner (the slow corner's
worst hold slack was +0.485 ns), and padded 29 of them. These are the scan
data inputs (``SCD``) of registers in ``u_gather``, ``u_project`` and
``u_seq``, with hold slacks of +0.138 to +0.193 ns before the round. The
other 30 were left as they were, the worst endpoint (``u_ahb.wdata_q[5]``,
D input, +0.133 ns) among them, so the worst hold slack did not move.

Repeated from the same state with other margins, the hold repair judged 4
endpoints too close at a margin of 0 and inserted ``hold41106`` alone. It
judged 23 at 0.02 ns, 59 at 0.05 ns and 369 at 0.1 ns, and none at a
margin just below zero, which turns the allowance off. The margin of
0.05 ns is therefore what brought most of the 59 endpoints in.

Neither the slew and capacitance repair (``repair_design`` with margins of
10%) nor the setup repair changed a cell. The 13 buffers and the 18
resizes all come from ``repair_timing -hold``, one move a pass, and each
move serves one of the 29 endpoints in the table below. Eleven resizes give
a cell more delay (a delay gate in place of a buffer, a longer delay gate,
or a smaller buffer). The seven upsizes (six ``clkbuf_1`` to ``buf_2`` and
one ``clkbuf_2`` to ``clkbuf_4``) also raised the hold slack of their
endpoint, by 0.013 to 0.017 ns, so none of the resizes was made for slew or
capacitance. The largest setup cost at a padded endpoint is 0.70 ns, at
``u_gather/left[2]``, which keeps +8.96 ns.

The 18 resizes fall on 17 instances. ``hold40557``, a hold buffer of the
base in front of ``u_gather/left[3]``, was resized twice, from ``clkbuf_2``
to ``clkbuf_4`` in the fourth pass and from ``clkbuf_4`` to
``dlygate4sd1_1`` in the eleventh. The layout tool counts both moves, while
the sign-off command compares the master of each instance in the base and
in the final layout and counts the cell once. No instance returned to its
base master, and none of the 13 new buffers was resized after insertion
(``hold41116`` was inserted as ``clkbuf_2``). Counted by moves, the round
made 31 changes (0.031%), also within the target.

.. list-table:: Endpoints padded by the round, hold slack at the fast corner (ns)
   :header-rows: 1

   * - Register (``SCD`` input)
     - Cells added or resized
     - Before (base)
     - After (stepping B)
   * - ``u_gather/read_group[9]``
     - ``hold41106`` added (``clkbuf_1``)
     - +0.138
     - +0.217
   * - ``u_gather/fields_2[45]``
     - ``hold41153`` added (``clkbuf_1``)
     - +0.141
     - +0.239
   * - ``u_project.coordinate_high[15]``
     - ``hold41112`` added (``clkbuf_1``)
     - +0.147
     - +0.196
   * - ``u_project.coordinate_high[2]``
     - ``hold41114`` added (``clkbuf_1``)
     - +0.148
     - +0.195
   * - ``u_gather/left[3]``
     - ``hold40557`` ``clkbuf_2`` to ``clkbuf_4``, then to ``dlygate4sd1_1``
     - +0.149
     - +0.205
   * - ``u_project.out_v[10]``
     - ``hold41116`` added (``clkbuf_2``)
     - +0.152
     - +0.210
   * - ``u_project.u_recip.remainder_c[15]``
     - ``hold41119`` added (``clkbuf_1``)
     - +0.154
     - +0.216
   * - ``u_gather/left_4[5]``
     - ``hold40534`` ``clkbuf_4`` to ``dlygate4sd1_1``
     - +0.158
     - +0.198
   * - ``u_gather/centre_mid[7]``
     - ``hold41122`` added (``clkbuf_1``)
     - +0.162
     - +0.215
   * - ``u_gather/left[0]``
     - ``hold40527`` ``clkbuf_4`` to ``dlygate4sd1_1``
     - +0.165
     - +0.201
   * - ``u_gather/left[2]``
     - ``hold40503`` ``dlygate4sd1_1`` to ``dlygate4sd3_1``
     - +0.165
     - +0.403
   * - ``u_gather/left[7]``
     - ``hold40504`` ``dlygate4sd1_1`` to ``dlygate4sd3_1``
     - +0.169
     - +0.407
   * - ``u_gather/left_4[6]``
     - ``hold40558`` ``clkbuf_4`` to ``dlygate4sd1_1``
     - +0.171
     - +0.209
   * - ``u_gather/out_fields[31]``
     - ``hold41129`` added (``clkbuf_1``)
     - +0.172
     - +0.290
   * - ``u_gather/centre_up[2]``
     - ``hold41130`` added (``clkbuf_1``)
     - +0.173
     - +0.246
   * - ``u_gather/centre_mid[3]``
     - ``hold40507`` ``dlygate4sd1_1`` to ``dlygate4sd3_1``
     - +0.174
     - +0.411
   * - ``u_gather/centre_mid[4]``
     - ``hold40655`` ``clkbuf_1`` to ``buf_2``
     - +0.175
     - +0.191
   * - ``u_project.word_a[6]``
     - ``hold40646`` ``clkbuf_1`` to ``buf_2``, and ``hold41149`` added (``clkbuf_1``)
     - +0.179
     - +0.257
   * - ``u_project.word_a[24]``
     - ``hold40611`` ``clkbuf_1`` to ``buf_2``
     - +0.181
     - +0.196
   * - ``u_project.word_b[6]``
     - ``hold40641`` ``clkbuf_1`` to ``buf_2``
     - +0.182
     - +0.196
   * - ``u_project.word_a[30]``
     - ``hold40538`` ``clkbuf_4`` to ``dlygate4sd1_1``
     - +0.184
     - +0.224
   * - ``u_project.word_b[30]``
     - ``hold40561`` ``clkbuf_4`` to ``dlygate4sd1_1``
     - +0.185
     - +0.226
   * - ``u_project.word_b[4]``
     - ``hold40636`` ``clkbuf_1`` to ``buf_2``
     - +0.187
     - +0.202
   * - ``u_project.word_a[29]``
     - ``hold40633`` ``clkbuf_1`` to ``buf_2``
     - +0.187
     - +0.198
   * - ``u_project.word_a[22]``
     - ``hold41135`` added (``clkbuf_1``)
     - +0.187
     - +0.229
   * - ``u_gather/down_4[7]``
     - ``hold40509`` ``dlygate4sd1_1`` to ``dlygate4sd2_1``
     - +0.188
     - +0.199
   * - ``u_project.word_a[10]``
     - ``hold41136`` added (``clkbuf_1``)
     - +0.192
     - +0.243
   * - ``u_seq.u_solve.s1_x[46]``
     - ``load_slew29345`` ``clkbuf_2`` to ``buf_1``
     - +0.193
     - +0.233
   * - ``u_project.u_recip.divisor_b[13]``
     - ``hold41137`` added (``clkbuf_1``)
     - +0.193
     - +0.242

The cells are ``sky130_fd_sc_hd`` cells, and the register names carry the
synthesis suffix (``$_DFFE_PP_`` and the like). Before is the base and
after the routed stepping-B database, both timed with the round's
extraction at 12.0 ns.

This was traced by rerunning the repair part of ``flow/eco.tcl`` on the
base database in a separate session, with the round's libraries, corners,
extraction and functional constraints at 12.0 ns and four threads, writing
nothing into the build folder. It gave the same 13 buffers, by name and
master, and the same 17 changed masters as the round. The hold repair was
then repeated from the state before it with its passes limited to 1 to 31,
which shows one move a pass and the endpoint that each move serves. The
masters of ``build/flow/results/sky130hd/kedge_pte/base/6_final.def`` and
of ``eco/6_final.def`` beside it were also compared by instance name,
leaving out fill, taps and diodes. That gives 13 added, 17 resized and
none removed or moved, the figures of the sign-off command's ``frozen``
check. The scripts of that session are not part of the
repository.

.. list-table:: Round figures against the round's targets
   :header-rows: 1

   * - Figure
     - Target
     - p24
   * - Cells added plus resized
     - at most 3% of the base's 99,333 instances (2,979)
     - 13 + 17 = 30 (0.030%)
   * - Cells moved
     - at most 400
     - 0
   * - Cells removed
     - none needed
     - 0
   * - New registers
     - none
     - none (clock tree frozen and unchanged)
   * - Nets routed again
     - -
     - 59 by the round; 76 whose wires differ from the base in the sign-off
       command's comparison, which also counts neighbours that the router
       moved
   * - Router violations after the round
     - 0
     - 0

The base's instances are its placed standard cells other than taps and fill,
the SRAMs aside, as the goal in the configuration counts them.

.. list-table:: Worst slack at 12.0 ns, functional constraints, before and after
   :header-rows: 1

   * - Corner
     - Before (base)
     - After (stepping B)
     - Sign-off of stepping B
   * - Slow, setup
     - +0.648 ns
     - +0.648 ns
     - +0.738 ns
   * - Slow, hold
     - +0.485 ns
     - +0.485 ns
     - +0.489 ns
   * - Typical, setup and hold
     - not run
     - not run
     - +3.185 ns, +0.251 ns
   * - Fast, setup
     - +3.952 ns
     - +3.952 ns
     - +4.049 ns
   * - Fast, hold
     - +0.132 ns
     - +0.132 ns
     - +0.131 ns

The before and after columns come from ``flow/report_timing.tcl`` on the two
routed databases, one corner a session, with the layout tool's extraction
(``build/reports/eco_round_*.txt``). The sign-off column is the command's
own extraction and timer. The round's padding sits on endpoints away from
the worst ones, so the worst figures do not move.

The sign-off run:

.. code-block:: none

   signoff run signoff/kedge_pte_b.toml -j 8 --record --out build/signoff/kedge_pte_b

   PASS  frozen       6 of 6 items passed
   PASS  slack        42 of 42 items passed, 782 s
   PASS  rtl          7 of 7 items passed, 1461 s
   PASS  drc          3 of 3 items passed, 2537 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS kedge_pte_b: 30 passed; not applicable: rebuilt, levels, faults, record

A first attempt ran beside the base's sign-off and was stopped by the
kernel's out-of-memory killer (its main process held 14.9 GB) after its
timing checks had passed; the run above was made alone. ``make signoff``
runs the two configurations one after the other.

Stepping B keeps the base's ten macros and met4 straps exactly
(``make check-layouts``: ``10 macros, 391 met4 wires and 41801 vias to met4
on VDD and VSS compared, 0 differences``). Its power with the workload at
12.0 ns is 114.28 mW and the static drop 0.75% (13.5 mV), estimates that
rest on the SRAM's typical-only view.

The half-period bank reads, from the SRAM's ``dout0`` after the falling edge
to the bank port's capture register, are the paths that the raise shortens
by a quarter nanosecond. Their worst setup slack at the slow corner, timed
with the wires of each revision's sign-off run (``make bank-reads``):

.. list-table:: Worst slack of the bank reads (ns)
   :header-rows: 1

   * - Bank
     - Base at 12.5
     - Base at 12.0
     - Stepping B at 12.0
     - Stepping B at 12.5
   * - 0
     - 3.810
     - 3.560
     - 3.560
     - 3.810
   * - 1
     - 3.861
     - 3.611
     - 3.611
     - 3.861
   * - 2
     - 3.803
     - 3.553
     - 3.552
     - 3.802
   * - 3
     - 3.540
     - 3.290
     - 3.290
     - 3.540
   * - 4
     - 2.813
     - 2.563
     - 2.563
     - 2.813
   * - 5
     - 2.828
     - 2.578
     - 2.578
     - 2.828
   * - 6
     - 2.744
     - 2.494
     - 2.494
     - 2.744
   * - 7
     - 3.800
     - 3.550
     - 3.550
     - 3.800

Banks 4 to 6 of the lower row read with about 1 ns less than the others,
as at global route in p22. The SRAM's timing is typical only, so
these slacks are estimates.
