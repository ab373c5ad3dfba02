p35: stepping C2 re-connected, slew and capacitance met with spare buffers and inverters
========================================================================================

Run p34's stepping C2 failed the sign-off's electrical check on three long
wires of the change. This run changes only the connect step of
``flow/eco_c2.tcl``: the RTL patch, the synthesized C2 netlist (76,948
cells), the sign-off configuration and its goals stay as in p34. Each
trial ran ``make gds-c2`` at eight threads on stepping C1's final routed
database from the same commit's build, then the sign-off checks that judge
it with ``--only`` and an output folder of their own, four jobs.

Cause of p34's misses
---------------------

Read from p34's electrical report and the layout:

- The connect step placed every gate at the mean of all its inputs'
  drivers, ``dt_start``'s ``and4_1`` at the far end of the die among them,
  and then took each signal at its source. So ``dt_start``'s ``and4_1``
  drove the clear multiplexer 871 um away (139.4 fF against 100.7).
- The MIN_ITER compare's ``o21ai_0`` drove ``spare_12_5_nor2`` 214 um away
  (3.012 ns of slew at ss against 0.75).
- The flag's Q (``sdfrtp_1``) drove both long legs, 348 and 439 um
  (171.6 fF against 115.4).

Connect rules of this run
-------------------------

Written into the connect step before trial 1 (commit ``fcd419e``):

- The flag stands at the mean of its pass terms' drivers, without
  ``dt_start``, whose tree reaches every unit.
- A new pin takes its signal from the nearest pin of the signal's copies
  in its tree of repair buffers and inverters of the same polarity, and
  from the source itself only where no copy exists.
- Each spare gate is the nearest free one to the mean of its input taps and
  its load.
- A ``nor2_1`` output that leaves its cluster by more than 50 um goes
  through a spare buffer beside it, since at ss it reaches 0.75 ns of slew
  at about 25 fF.
- Each of the flag's two long legs starts with a spare buffer a quarter of
  the way from the flag, so the flag's own Q carries short wires.

Added for trial 2 (commit ``f9b920c``), from trial 1's one miss:

- The MIN_ITER compare's buffer ``load_slew43399`` (a ``buf_1``) already
  carried 36 fF of wire to C1's ``eco_c1_247`` 130 um south. The far load
  moves behind two spare inverters beside the buffer, and the new NOR
  takes the short near end.

Leg budgets, set before the run
-------------------------------

p34's budgets stand: no new cell or wire on the read leg of LAST_STATUS
into ``u_cdc.rdata_q[4]`` (C1's own register and read leg), the output
stage's copy within 100 um of the reader of ``pose_data[4]`` and within the
port-register spread, and the flag's set and clear terms within a full
cycle of 11.0 ns. The spare buffers and inverters of this run lie on the
flag's own legs, and on C1's path from the MIN_ITER compare through
``eco_c1_247``, which had +3.709 ns at ss in trial 1. Measured afterwards
on trial 2 at ss: the two leg buffers cost 0.54 and 0.56 ns with their
208 and 224 um wires, the NOR's buffer 0.36 ns, and the inverter pair
0.29 ns; the worst path through the pair has +3.849 ns, into
``u_seq.phase[1]``.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Spares, nets touched
     - Electrical at ss (limit 0.75 ns)
     - Setup at ss (ns)
     - Hold (ns)
     - Router violations, antennas
   * - p34 (for reference)
     - 10, 26
     - 24 pins over slew (worst 3.012 ns), 4 over capacitance
     - +0.682
     - +0.140
     - 0, 0
   * - 1 (``fcd419e``)
     - 13, 30
     - 3 pins over slew: ``net39915`` of the MIN_ITER compare's
       ``buf_1``, 0.790 ns (42 fF); no capacitance miss
     - +0.758
     - +0.140
     - 0, 0
   * - 2 (``f9b920c``)
     - 15, 32
     - pass; every touched net at or below 0.620 ns
       (``u_seq.last_status_q[4]``'s Q)
     - +0.758
     - +0.140
     - 0, 0

The worst setup path of trials 1 and 2 is C1's own (+0.759 ns in p33), no
longer the change's. The touched nets' slews were read from the trial's
extracted wires at ss with the sign-off's constraints, by a query outside
the repository; the electrical check itself judged the limits. In both
trials the incremental global route of the touched nets stored no
congestion marker, the detailed route ended with 0 violations, the router
mended 2 antenna violations with 3 layer changes and no diode, and the
same 631,887 fill cells went back into their sites. The change was judged
on the detailed route rather than at global route: routing 32 nets takes
seconds, and the global route's estimated parasitics put the untouched
nets' setup at -6.6 ns at ss (p34), which says nothing of the change.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - Spare
     - Cluster
     - Branch
     - Role
     - Longest new wire (um)
   * - ``spare_12_1_flop``
     - ``spare_12_1``
     - ungated
     - ``u_seq.held``, the sticky flag
     - 6.6
   * - ``spare_12_1_nand2``
     - ``spare_12_1``
     - -
     - solver done and small step
     - 168.4
   * - ``spare_12_1_nor2``
     - ``spare_12_1``
     - -
     - a small step below MIN_ITER
     - 8.9
   * - ``spare_12_1_inv_a``, ``spare_12_1_inv_b``
     - ``spare_12_1``
     - -
     - the MIN_ITER compare's far load ``eco_c1_247``
     - 10.5, 156.1
   * - ``spare_3_9_nand2``, ``spare_3_9_nor2``
     - ``spare_3_9``
     - -
     - state and phase decode without a pivot failure
     - 100.6, 85.1
   * - ``spare_3_9_buf``
     - ``spare_3_9``
     - -
     - that NOR's output to the AND-OR
     - 144.2
   * - ``spare_12_1_ao21``, ``spare_12_1_mux2``
     - ``spare_12_1``
     - -
     - set or hold, clear on ``dt_start``
     - 144.2, 172.0
   * - ``spare_12_1_buf``
     - ``spare_12_1``
     - -
     - the flag's leg to LAST_STATUS
     - 208.0
   * - ``spare_12_0_mux2``
     - ``spare_12_0``
     - -
     - ``u_seq.last_status_q[4]`` loads the flag on ``out_load``
     - 208.0
   * - ``spare_4_10_buf``
     - ``spare_4_10``
     - -
     - the flag's leg to the output stage
     - 223.9
   * - ``spare_12_12_flop``, ``spare_12_12_mux2``
     - ``spare_12_12``
     - ungated
     - ``u_pose_out.held_status``, loaded with the holding registers
     - 10.9, 168.2

The longest new wire runs from the spare to the nearest other pin of each
net it takes (the connect step's ``eco_c2_spares.txt``).

Worst paths through the change
------------------------------

``flow/eco_c2_paths.tcl`` on trial 2 with the trial's extracted wires,
functional mode, one corner a session:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at ss (ns)
     - Hold at ff (ns)
   * - ``spare_12_1_flop/D`` (the flag)
     - +3.872
     - +0.458
   * - ``spare_12_12_flop/D`` (the output stage's copy)
     - +3.870, from ``u_pose_out.valid_q`` through the load select
     - +0.363
   * - ``u_seq.last_status_q[4]/D``
     - +5.157
     - +0.529
   * - through the spare gates (worst)
     - +3.849, into ``u_seq.phase[1]``
     - -
   * - ``u_cdc.rdata_q[4]/D`` (the read of LAST_STATUS)
     - +1.608
     - +0.564
   * - ``pose_data[4]`` (6.0 ns east budget)
     - +0.902, from ``u_pose_out.valid_q``, as in C1
     - -

Sign-off checks of trial 2
--------------------------

``signoff run signoff/kedge_pte_c2.toml -j 4 --only
size,placement,routing,power,ir,slack,electrical,clocks,exceptions,constrained,goals``:

.. code-block:: none

   PASS  size         2 of 2 items passed, 16 s
   PASS  placement    4 of 4 items passed, 115 s
   PASS  power        4 of 4 items passed, 809 s
   FAIL  electrical   19 of 20 items passed, 858 s
           fail pending/*: nothing fails under the pending row kedge_pte_c2:electrical: remove the row
   PASS  slack        42 of 42 items passed, 859 s
   PASS  routing      6 of 6 items passed, 995 s
   PASS  constrained  19 of 19 items passed, 1157 s
   PASS  clocks       16 of 16 items passed, 1157 s
   PASS  exceptions   3 of 3 items passed, 1157 s
   PASS  ir           2 of 2 items passed, 1421 s
   figures: synth_cells=76948 ... wire_length_um=6.2717e+06 power_mw=120.47 period_ns=11 setup_slack_ns=0.75805 hold_slack_ns=0.14034

The one electrical item that failed is the pending row of p34, which
nothing failed any more; the row was removed. The goals check could not
judge its cell counts in a run without the ``frozen`` check and is left to
the whole run. Clock skew 0.396 ns and port-register spread 0.215 ns are
C1's, IR drop 0.78%. C2's rows of ``runs/signoff.csv`` took this run's
setup slack, hold slack and wire length; the others were unchanged.

Own checks of trial 2
---------------------

``make check-spares-c2`` passed (15 used spares checked as connected, the
other 1,227 held to the spare rules; 1,242 spares in 138 clusters, 1.21% of
the cells). ``make check-eco-c2`` found every register's next state equal
to the synthesized netlist's, with ``u_pose_out.held[196]`` the one extra
register. ``make check-masks-c2``:

.. code-block:: none

   changed mcon               67/44  XOR area 1.214 um2
   changed met1               68/20  XOR area 135.275 um2
   changed via                68/44  XOR area 4.005 um2
   changed met2               69/20  XOR area 235.162 um2
   changed via2               69/44  XOR area 2.920 um2
   changed met3               70/20  XOR area 258.691 um2
   changed via3               70/44  XOR area 0.960 um2
   changed met4               71/20  XOR area 165.028 um2
   compare_masks: 53 layers compared, 8 changed: mcon, met1, via, met2, via2, met3, via3, met4
   MASKS PASS: only the metal stack changed

As in p34, C2 needs new masks for mcon, met1 to met4 and via to via3
alone; the base layers are unchanged, and met5 and via4 are held by the
sign-off's ``[frozen]`` check.

Open
----

- The whole sign-off of the re-connected C2, with its equivalence, frozen,
  goals, DRC, LVS and mutant checks, is the release-1.4 run.
- ``u_pose_out.held[196]`` stays in the layout, clocked and in its scan
  chain, with no functional reader.
