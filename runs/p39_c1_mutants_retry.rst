p39: stepping C1's mutant draw run again
=========================================

Stepping C1's one failed check of p38, the mutant draw over all modules,
is listed in ``signoff/pending`` as a fault of the sign-off command, so it
was run again alone on the unchanged RTL copy of p37 with sign-off 1.6d
(``signoff run signoff/kedge_pte_c1.toml --only mutants -j 12``). The
machine ran the first minutes of a clean-checkout build beside it.

.. code-block:: none

   OPEN  mutants      1 of 2 items passed, 456 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 0 (all): .../stepping_c1/rtl/pte_dt.v:331: u_dt.a_valid stuck at 1 as the condition of 'if (a_valid) begin', in the logic of u_dt.b_first
   SIGNOFF PARTIAL kedge_pte_c1 (not signed off): 0 passed; open: mutants

The draw is the same as in p38, and the command's proof of mutant 0 ended
again with no answer (``mutants/proofs/proof0.log`` is empty). The control
draw passed. The row stays in ``signoff/pending`` with ``make
unit-proof-mutant_0`` standing in, and names this run.
