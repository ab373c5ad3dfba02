p40: the mended RTL rebuilt from a clean checkout
=================================================

Commit ``37cf875`` was cloned into a fresh folder, its ``build/`` made a
link to an empty folder, and ``make signoff THREADS=8`` started at 22:31
UTC. It rebuilt the five revisions to GDS in 26 minutes (the base, stepping
B's round on it, stepping C from the patched RTL copy through its routed
layout and in-place ECO, stepping C1's functional ECO on stepping C's
routed database and stepping C2's metal-only ECO on C1's), then ran the
sign-off configurations one after the other at eight jobs.

Every run took longer than the 53 minutes of release 1.4 (base 66 minutes
beside a CI run, stepping B 79, each ending with ``drc``), so five in a row
would have outlasted the session. Make was stopped at 01:32 during stepping
C's run, which went on to its end, and the runs of steppings C1 and C2 were
started by hand in the same checkout with the same commands. Stepping C1's
was started beside stepping C's, and was stopped after 23 minutes (every
check it had finished passed, ``gatesim`` the last) when the two runs
together left under 1 GB of free memory. Stepping C2's followed stepping
C's at six jobs (02:47 to 04:01). Stepping C1 was not signed off again in this run, and p40
is not a release run.

.. code-block:: none

   SIGNOFF PASS kedge_pte: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kedge_pte_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kedge_pte_c: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kedge_pte_c2: 31 passed; not applicable: rebuilt, levels, faults

The ``record`` check of each passed, so every main figure lies within 2%
of ``runs/signoff.csv``, and the lock check passed in each.

Byte-for-byte rebuild
---------------------

The final DEFs of the clean checkout equal those of the working build's
run p37, on which p37 and p38 signed off, byte for byte:

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 of ``6_final.def``
   * - Base (``base_eco``)
     - ``c470dcdd...``
   * - Stepping B (``eco``)
     - ``40c7c8ed...``
   * - Stepping C (``stepping_c_eco``)
     - ``68a8efb6...``
   * - Stepping C1
     - ``a8caba55...``
   * - Stepping C2
     - ``e410efcb...``

Stepping C1's layout is therefore the one that p38 judged whole, with
every check passing but the mutant draw (``signoff/pending``).

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 12.5 ns
     - Stepping B, 12.0 ns
     - Stepping C, 11.0 ns
     - Stepping C2, 11.0 ns
   * - Setup slack at ss, functional and shift
     - +0.938, +6.512 ns
     - +0.438, +6.512 ns
     - +0.882, +7.071 ns
     - +0.796, +6.459 ns
   * - Hold slack
     - +0.106 ns
     - +0.112 ns
     - +0.112 ns
     - +0.111 ns
   * - Clock skew, port-register spread
     - 0.444, 0.237 ns
     - 0.444, 0.237 ns
     - 0.582, 0.292 ns
     - 0.581, 0.298 ns
   * - Power, workload at the period; IR drop
     - 111.66 mW, 0.74%
     - 114.32 mW, 0.75%
     - 120.28 mW, 0.78%
     - 120.80 mW, 0.78%
   * - Mutants, all modules and control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20

Every figure equals the README's.

The project's own checks
------------------------

``make own-checks THREADS=8`` then passed in the same checkout (03:05 to
03:33, beside stepping C2's run): the floorplan targets of the base and
steppings C, C1 and C2, ``make check-scan`` on the five netlists (9 passed,
0 failed each), the macros, 391 met4 straps and 41,801 vias of steppings
B, C, C1 and C2 equal to the base's, the half-period bank reads (stepping
C1's from the parasitics that its stopped run had written), the spare
cells of C1 and C2, stepping C2's connected netlist and mask layers, and
both RTL proofs.

Not run
-------

- Stepping C1's whole sign-off (stopped, above).
- ``make handoff``, whose views of these layouts p38 wrote from the same
  DEFs.
