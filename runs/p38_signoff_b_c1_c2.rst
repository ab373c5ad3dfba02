p38: full sign-off of steppings B, C1 and C2 on the layouts of p37
==================================================================

The layouts of run p37 were kept as they were. Their DEFs were checked
against p37's before the runs (SHA-256 prefixes ``40c7c8ed`` for stepping
B, ``a8caba55`` for C1 and ``e410efcb`` for C2), and each revision's
configuration was run whole, once, with ``--record`` at twelve jobs, one
run at a time, since their figures had moved since release 1.4. Stepping
B's run shared the machine with a CI run of a clean clone for its first
25 minutes, and its ``drc`` took 43 minutes.

.. code-block:: none

   SIGNOFF PASS kedge_pte_b: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL kedge_pte_c1 (not signed off): 29 passed; failed: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kedge_pte_c2: 30 passed; not applicable: rebuilt, levels, faults, record

Stepping C1's mutant draw
-------------------------

Stepping C1 missed the draw over all modules by one mutant, the one that
release 1.4's stepping C2 missed:

.. code-block:: none

   FAIL  mutants      1 of 2 items passed, 957 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 0 (all): .../stepping_c1/rtl/pte_dt.v:331: u_dt.a_valid stuck at 1 as the condition of 'if (a_valid) begin', in the logic of u_dt.b_first

The command's proof of mutant 0 (``mutants/proofs/proof0.log``) runs under
a CPU limit of 20 s and wrote nothing before it was stopped. On the base
and stepping C of p37 the same proof settled it, and ``make
unit-proof-mutant_0`` proves it equivalent on ``pte_dt``, which stepping
C1's patch does not touch, from a reset with every input free. No test
can catch an equivalent mutant, so the miss stands in ``signoff/pending``
as a row of the command (``tool:``), with the unit proof standing in, and
C1 is not signed off. Every other check of C1 passes.

The mutant check alone was run once more with the row in place
(``--only mutants``, four jobs, beside stepping C2's run), and the proof of
mutant 0 stopped again with no answer:

.. code-block:: none

   OPEN  mutants      1 of 2 items passed, 754 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Stepping C2
-----------

Stepping C2's draw over all modules, which missed by the same mutant 0 in
p34 and p36, passes: the command's proof settled mutant 0 on this C2, so
the pending row of release 1.4 was removed, as the run itself asked:

.. code-block:: none

   PASS  mutants      2 of 2 items passed, 947 s
           note: nothing fails under the pending row kedge_pte_c2:mutants:all in signoff 1.6d: remove the row if its fault is mended

Its worst paths through the change, from its sign-off parasitics (``make
route-reports-c2``), keep +4.008 ns of setup at ss into the flag's spare
flip-flop ``spare_12_3_flop`` and +0.311 ns of hold at ff into
``u_seq.last_status_q[4]``. Its ECO counts against C1 are 0 cells added,
removed, resized or moved and 45 nets rerouted, against a goal of 60.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping B, 12.0 ns
     - Stepping C1, 11.0 ns
     - Stepping C2, 11.0 ns
   * - Verdict
     - PASS
     - FAIL, mutants alone
     - PASS
   * - Setup at ss, functional and shift
     - +0.438, +6.512 ns
     - +0.796, +6.459 ns
     - +0.796, +6.459 ns
   * - Worst path at ss
     - ``u_regs.step_limit_w[0]`` to ``u_seq.u_solve.step_small``, as the
       base
     - recovery from ``u_core_reset.stage2`` to the spare flip-flop
       ``spare_9_0_flop``
     - as C1
   * - Hold, with ``hresetn`` removal
     - +0.112 ns, at ff
     - +0.111 ns, at ff
     - +0.111 ns, at ff
   * - Clock skew, port-register spread
     - 0.444, 0.237 ns
     - 0.581, 0.298 ns
     - 0.581, 0.298 ns
   * - Power, static IR drop VDD and VSS
     - 114.32 mW, 0.62% and 0.75%
     - 120.80 mW, 0.65% and 0.78%
     - 120.80 mW, 0.65% and 0.78%
   * - Mutants, all and control
     - 26 of 30, 16 of 20
     - 25 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - Coverage, lines and branches
     - 98.5%, 97.0%
     - 98.5%, 97.0%
     - 98.5%, 97.0%
   * - ECO counts against the layout before
     - 21 added, 4 resized, 1 moved, 58 nets (0.025% of the
       instances)
     - 1,769 added, 184 removed, 0 moved, 2,638 nets
     - 0 added, removed, resized or moved, 45 nets
   * - DRC, LVS, antennas, router
     - clean
     - clean
     - clean

The ``--only`` figures of p37 for these layouts (setup, hold, ECO counts)
equal those of the full runs.

CI
--

The CI of the landing that recorded p37 failed on one step, the unit
proof of mutant 108, after 3,211 s:

.. code-block:: none

   mutant_108: Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 364 s
   mutant_108: UNIT PROOF FAIL: no proof, after 363 s of a budget of 600 s

The same proof failed alone at 386 s on a machine busy with a sign-off
run, and passed with a budget of 1,800 s in 550 s on three threads and in
662 s on four. That proof now has 1,800 s (``flow/proofs.mk``). The same
CI spent 620 s and 569 s on stepping C1's two bench builds and 1,282 s on
stepping C2's two bad-patch builds: the bench's test sequence becomes one
C++ coroutine of about 110,000 lines, which took ten minutes at -Os and
48 s at -O0, so ``tests/run_bench.sh`` now compiles that file alone at
-O0. The runs themselves are unchanged (81 s for C1's twelve).

.. list-table::
   :header-rows: 1

   * - Step
     - CI of the p37 landing
     - Clean clone of ``5209233``
   * - ``stepping-c1-bench``
     - 620 s
     - 191 s
   * - ``stepping-c1-bench-fails-on-late-step``
     - 569 s
     - 110 s
   * - ``stepping-c2-bench``
     - 645 s
     - 209 s
   * - ``stepping-c2-bench-fails-on-broken-held``
     - 1,282 s
     - 281 s
   * - ``unit-proofs``
     - 372 s, failed
     - 727 s
   * - All 34 steps
     - 3,204 s, 1 failed
     - 1,507 s, all passed

The clean clone ran ``.ci/run`` with an empty ``HOME`` beside stepping
B's sign-off run. The proofs lane now sets the length of the second phase.

Views and bank reads
--------------------

``make handoff`` wrote the five sets of views from the p37 databases.
Each check matched every port slack of the standalone constraints to
within 0.0002 ns at both corners and in both modes. ``make bank-reads``
timed the banks of all five layouts with their sign-off parasitics. The
least read slack at a revision's own period is +2.286 ns in the base
(bank 4, 12.5 ns), +2.036 ns in stepping B (bank 4, 12.0 ns), +2.960 ns
in stepping C and +2.987 ns in steppings C1 and C2 (bank 3, 11.0 ns).
The integration chapter gives every bank.

Not run in p38: a clean-checkout release run, and ``make own-checks``,
whose checks of the layouts were run in p37 on the same DEFs.
