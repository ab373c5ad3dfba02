p37: the five revisions laid out again on the mended RTL, with hresetn timed
==========================================================================

Two faults of the frozen RTL, present in every revision, were mended in
commit ``3dca090``: a window was lost when ENABLE or MODEL_VALID cleared
as its first beat was taken (``pte_edge_in``, ``pte_lm_seq``), and after a
core reset the host crossing could start a request that the slave then
answered ERROR, which acted or completed the next read with its data
(``pte_host_cdc``). The functional constraints now give ``hresetn`` the
AHB-Lite input budget against ``hclk`` (0 and 9 ns), without the hold false
path, so sign-off times its recovery and removal (commit ``3719ac9``, with
the locked limits that list ``hresetn`` among the AHB-Lite ports). Every
revision was then built again by its own flow, at eight threads, in the
working build: the base and stepping C as new runs, stepping B by its round
on the base, stepping C1 by its functional ECO on stepping C and stepping
C2 by its metal-only ECO on stepping C1. The stepping patches apply to the
mended RTL unchanged, with line offsets.

Tests of the faults
-------------------

Each new test failed on the RTL before the mend and passes on the mended
RTL.

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mend
     - After
   * - Bench ``enable_sweep`` (ENABLE cleared against the first beat and
       against the load of a held packet, ``clk`` 12.5 ns, ``hclk`` 20 ns)
     - window lost at first beat edges -2, -1 and 0 and at ``edge_ready``
       rising edges -3, -2 and -1: engine in IDLE, no packet
     - every window gives one packet, FRAMING_ERRORS 0
   * - Bench ``reset_sweep`` (144 core resets across ten accesses, ``hclk``
       16, 20 and 32 ns)
     - 7 resets: a write answered ERROR acted (LOAD_POSE ran, FIT_LIMIT
       0x00321234, 0x00641234, 0x00821234, INIT_POSE0 0x00425678, CTRL 0x2)
     - pass in the base, C1 and C2 bench forms
   * - Host unit bench ``test_reset_reads`` (``clk`` 12.222 ns, ``hclk``
       30.758 and 16 ns)
     - CENTER read FOCAL's value 0x00000800 with OKAY, 12 of 18 runs fail
     - 18 of 18 pass, base and C1 copies
   * - Host unit bench ``test_reset_gap``
     - 8 of 10 runs fail: a request raised before the slave saw the reset
       was started
     - pass
   * - Transform and sequencer unit benches, new cases that clear ENABLE or
       MODEL_VALID as a first beat is taken
     - taken first beat dropped, engine left WAIT_WINDOW with ``edge_ready``
       high
     - pass

The bench sweeps take ``clk`` from the sign-off period, so the stale
acknowledge, which needs ``clk`` at 12.222 ns, shows only in the host unit
bench.

Base: pins and chain ends
-------------------------

The first layout of the mended base (flow setup +1.08 ns at 12.5 ns) failed
the project's floorplan check: the flow's pin placement fits each netlist,
so 40 pins of the south edge moved against release 1.4 (35 host pins,
``hclk`` among them, ``scan_out[1]`` to ``[4]`` and ``test_mode``), and
the ends of chains 5 and 6 lay 164 and 155 um from their scan-out pins,
against 150 um. The fourteen ``clk`` flip-flops nearest the core scan pins
reach 156 um, so no chain order could mend it. Its sign-off was stopped
while ``drc`` ran, with every check reported by then passed.

.. code-block:: none

   MISS: chain 5: u_cdc.drained$_DFF_PP0_ is 164 um from scan_out[5]
   MISS: chain 6: u_cdc.ack_q$_DFFE_PP0P_ is 155 um from scan_out[6]
   floorplan check: FAIL, 2 misses

The pins are now frozen in ``flow/pins_base.txt``, written from that
layout's placement and replayed before global placement
(``flow/pins_base.tcl``). They are the pins that stepping C already took
from the base, so steppings C, C1 and C2 keep their layouts. They differ
from release 1.4's in the 40 pins above. Three placements of the host
crossing's registers in a region above the scan pins were tried:

.. list-table::
   :header-rows: 1

   * - Registers held above the scan pins
     - Chain ends from their pins at stitching
     - Base after the route, flow's extraction at 12.5 ns
   * - ``u_cdc.addr_q`` and ``u_cdc.rdata_q`` (43), as stepping C
     - 24 to 77 um
     - -0.35 ns: the repair after the tree estimated +0.870 ns and was
       taken back whole (full WNS -1.101 ns); the in-place round reached
       +0.073 ns and stepping B's +0.011 ns
   * - ``u_cdc.addr_q`` alone (11)
     - chains 5 and 6 end 169 and 172 um away
     - stopped at the tree
   * - ``u_cdc.addr_q`` and ``u_cdc.wdata_q`` (43)
     - core chains 24 to 62 um, chain 7 67 and 71 um
     - +0.86 ns, floorplan check PASS

The read data registers end the host read paths, so the third set was
taken. The in-place timing round of stepping B now also runs once on the
routed base at 12.5 ns (``base_eco``), so that a repair taken back no longer
sets the base's timing. On the final base it changed hold only:

.. code-block:: none

   eco before: setup 0.805 ns, hold 0.087 ns, slew misses 0, capacitance misses 0
   eco after: setup 0.805 ns, hold 0.089 ns, slew misses 0, capacitance misses 0

Stepping B's round on it at 12.0 ns:

.. code-block:: none

   eco before: setup 0.305 ns, hold 0.089 ns, slew misses 0, capacitance misses 0
   eco after: setup 0.305 ns, hold 0.136 ns, slew misses 0, capacitance misses 0

Stepping C
----------

Laid out anew from the mended patched copy with the base's pins and its
region of address and read data registers. Its in-place round:

.. code-block:: none

   eco before: setup 0.871 ns, hold 0.122 ns, slew misses 0, capacitance misses 0
   eco after: setup 0.871 ns, hold 0.123 ns, slew misses 0, capacitance misses 0

Stepping C1
-----------

The functional ECO on the new stepping C added 1,502 cells (278 of the
change, 1,224 spares in 136 clusters), removed 184 and touched 1,419 nets.
Its first global route left an overflow of 506, and rerouting around it
detoured five nets of stepping C beside the MIN_ITER logic (x 1,940 to
2,210 um, y 400 to 510 um) to 60 to 120 fF of wire, past the slew limit.
They were held as untouched nets, so three repair rounds ended with 13 slew
misses (``rebuffer2483/X`` at 1.17 ns). Each round now repairs such
neighbours too, and a round that leaves no miss is the last:

.. code-block:: none

   eco repair round 1: 4 neighbouring nets past their limits join the repair
   eco repair round 1: setup 0.870 ns, hold 0.123 ns, slew misses 4, capacitance misses 0
   eco repair round 2: 0 neighbouring nets past their limits join the repair
   eco repair round 2: setup 0.870 ns, hold 0.123 ns, slew misses 0, capacitance misses 0
   eco routed: setup 0.868 ns, hold 0.123 ns, slew misses 0, capacitance misses 0

The 184 removed cells were written into C1's ``[frozen]`` except list by
``flow/frozen_except.py``. A mistaken run of the own checks at four threads
rebuilt stepping C's in-place round and C1's logic stage; the rebuild at
eight threads gave every DEF back byte for byte (base, B, C, C's in-place
round, C1 and C2 as they then stood).

Stepping C2
-----------

The connect step named five nets of release 1.4's C1, which are other nets
on the new C1, and took the output stage's load from pin A of the gate in
front of ``u_pose_out.held[196]``, which is now an ``and2_0`` whose A is
the inverse of the load. ``flow/eco_c2_terms.py`` finds the terms by
function in C1's routed netlist:

.. code-block:: none

   eco_c2_terms: take: 31 nets, roots _014603_ (30 copies)
   eco_c2_terms: dt_start: 8 nets, roots _014031_ (5 copies) _024258_ (0 copies) _024259_ (0 copies)
   eco_c2_terms: state_iterate: 3 nets, roots _014434_ (2 copies)
   eco_c2_terms: phase_solve_wait: 2 nets, roots _017738_ (1 copies)
   eco_c2_terms: min_reached: 2 nets, roots eco_c1_211_net (1 copies)

With the load taken by pin, ``make check-eco-c2`` found
``u_pose_out.held_status`` different from the synthesized C2; with the
terms it finds only the planned dead ``held[196]``. The next connection
left the flag's Q at 0.82 ns of slew at ss (236 um to the output leg's
buffer at the far end of the leg), so such a leg now starts with two spare
inverters beside the flag. The final connection uses 16 spares and touches
33 nets, no pin misses slew or capacitance at ss with the kit's extraction,
``make check-spares-c2`` passes, and ``make check-masks-c2`` finds only the
metal stack changed (mcon, met1 to met4 and via to via3).

Sign-off
--------

The base and stepping C were signed off, each run once with
``--record`` at twelve jobs, one run at a time, since their figures moved.
Stepping C's run began while the base was being rebuilt, and its
``[frozen]`` check compared pins, pin order, outline, met5 and via4 with
the base's DEF of the same pins. A run took 50 to 95 minutes, most of it in
``drc``, which runs on one core, so the full runs of steppings B, C1 and C2
did not fit in the session. Their layouts were judged by the checks that
bear on what changed, with ``--only`` (four jobs, own output folders),
which signs nothing off and records no figure.

.. code-block:: none

   SIGNOFF PASS kedge_pte_c: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kedge_pte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 12.5 ns
     - Stepping B, 12.0 ns
     - Stepping C, 11.0 ns
     - Stepping C1, 11.0 ns
     - Stepping C2, 11.0 ns
   * - Verdict
     - PASS
     - ``--only`` checks pass
     - PASS
     - ``--only`` checks pass
     - ``--only`` checks pass
   * - Setup at ss, functional and shift
     - +0.938, +6.512 ns
     - +0.438, +6.512 ns
     - +0.882, +7.071 ns
     - +0.796, +6.459 ns
     - +0.796, +6.459 ns
   * - Hold, with ``hresetn`` removal
     - +0.106 ns
     - +0.112 ns
     - +0.112 ns
     - +0.111 ns
     - +0.111 ns
   * - Clock skew, port-register spread
     - 0.444, 0.237 ns
     - -
     - 0.582, 0.292 ns
     - -
     - -
   * - Power, IR drop
     - 111.66 mW, 0.74%
     - -
     - 120.28 mW, 0.78%
     - -
     - -
   * - Standard cells in the synthesized netlist
     - 75,819
     - same netlist
     - 77,069
     - 76,538
     - 76,591
   * - Mutants, all and control
     - 26 of 30, 16 of 20
     - -
     - 26 of 30, 16 of 20
     - -
     - -

The ``--only`` runs checked ``slack``, ``electrical``, ``frozen``,
``goals`` and ``equiv`` (and ``rtl`` for stepping B). Every check passed
but ``goals``, which reads the figures of checks that such a run leaves
out (bench cycles, die area, placed cells) and so ended in ERROR. The ECO
counts that it did measure lie within the goals: stepping B 21 cells added,
4 resized and 1 moved with 58 nets rerouted (3% and 400 allowed); stepping
C1 1,769 added, 184 removed, 0 moved and 2,638 nets rerouted (2,000, 300,
0 and 3,150); stepping C2 0 added, removed, resized or moved and 45 nets
rerouted (60).

.. code-block:: none

   SIGNOFF FAIL kedge_pte_b (not signed off): 5 passed; failed: goals; not run: lock, design, ...
   SIGNOFF FAIL kedge_pte_c1 (not signed off): 4 passed; failed: goals; not run: lock, design, ...
   SIGNOFF FAIL kedge_pte_c2 (not signed off): 4 passed; failed: goals; not run: lock, design, ...

The cell counts of C1 and C2 are the standard cells of their synthesized
netlists, counted as the full runs count the base's and C's.

Against release 1.4 the base lost 0.30 ns of setup (+1.238 ns), its hold
fell from +0.131 to +0.106 ns and its clock skew rose from 0.378 to
0.444 ns, and stepping C gained 0.109 ns of setup. The record check
compared nothing in the two full runs, which wrote their figures.

The project's own checks on the final layouts passed: the floorplan checks
of the base and steppings C, C1 and C2, scan shift through every chain of
the five netlists, the scan report, the macros and met4 straps of B, C, C1
and C2 against the base, the base's and stepping C's half-period bank
reads, C1's except list, the spares of C1 and C2, C2's connected netlist
and masks, ``make equiv-final`` and ``make equiv-rtl-c``. The bank reads of
B, C1 and C2 need their sign-off parasitics and were not run.

What was not run
----------------

This is not a release run: the layouts were built in the working build
folder, not from a clean checkout. The full sign-off runs of steppings B,
C1 and C2, their bank reads and stepping C2's path report
(``make route-reports-c2``), which read the parasitics of those runs, and
the hand-off views of all five were not made on these layouts.
