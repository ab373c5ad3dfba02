p27: release 1.1, the three revisions from a clean checkout
============================================================

Commit ``4573f66`` was cloned into a fresh folder, its ``build/`` made a
link to an empty folder, and ``make signoff THREADS=8`` run once. It
rebuilt the base to GDS, stepping B's round and stepping C's two rounds,
ran the three sign-off configurations one after the other and then
``make own-checks``. It took 126 minutes (11:49 to 13:55).

.. code-block:: none

   SIGNOFF PASS kedge_pte: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kedge_pte_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   fail setup/func/ss_100C_1v60: -0.14709 ns (at least 0), u_accum.lane[2].carry$_DFFE_PP_/Q
   to u_accum.accumulator[10].used.high[23]$_DFFE_PP0P_/D; 23 of 25488 endpoints miss, by 1.82 ns in all [open: ...]
   SIGNOFF OPEN kedge_pte_c (not signed off): 29 passed; open: slack; not applicable: lock, rebuilt, levels, faults

The lock check has nothing to compare in a checkout that stands alone, so
it reports not applicable. The three ``record`` checks passed: every main
figure lies within 2% of ``runs/signoff.csv``. The figures equal those of
p23 (base: setup +1.238 ns at 12.5 ns, 111.63 mW), p24 (stepping B: setup
+0.738 ns at 12.0 ns, 114.28 mW, 0.030% changed) and p26 (stepping C: setup
-0.147 ns at 11.0 ns, 23 endpoints late, 120.02 mW, 2.34% changed), so the
README's figures stand. The rebuilt base and stepping-B DEFs are byte for
byte those of the working build, and stepping C's rounds ended at the same
flow figures as in p26 (``round_2 after: setup -0.259 ns, tns -7.658 ns,
75 failing``).

The project's own checks passed: the floorplan check, the scan shift
through every chain of the three netlists (``9 passed, 0 failed`` each),
the scan-out report, both layout comparisons (0 differences), the bank
reads, and the proofs of the routed stepping-B and stepping-C netlists
against the RTL (``EQUIVALENCE PASS`` in 18 s and 19 s). ``make handoff``
was not run in this checkout.

CI (``.ci/run``) passed on commit ``4573f66`` in another clean checkout
with an empty ``HOME``: 18 steps passed, 0 failed, the stepping-C
configuration check among them.
