p36: release 1.4, the five revisions from a clean checkout
==========================================================

Commit ``509c47b`` was cloned into a fresh folder, its ``build/`` made a
link to an empty folder, and ``make signoff THREADS=8`` run once, followed
by ``make handoff THREADS=8`` in the same checkout. ``make signoff``
rebuilt the base to GDS, stepping B's round on it, stepping C from the
patched RTL copy through its routed layout and in-place ECO, stepping C1
from its RTL copy with both patches through its synthesis and the
functional ECO on stepping C's routed database, and stepping C2 from its
RTL copy with all three patches through its synthesis and the metal-only
ECO on stepping C1's routed database, then ran the five sign-off
configurations one after the other. It ran from 21:06 to 01:47 UTC (281
minutes): 12 minutes for the five layouts, then the sign-off runs (base 52,
stepping B 54, stepping C 53, stepping C1 56 and stepping C2 53 minutes,
each ending with ``drc``). Stepping C2's run ended ``SIGNOFF FAIL``, so
make stopped before ``make own-checks``, which was then run by hand in the
same checkout (01:49 to 02:08), followed by ``make handoff``.

An earlier clean-checkout run of commit ``fcd419e`` was stopped during the
base's sign-off, because its ``make gds-c2`` left out C2's synthesis, which
C2's sign-off reads (fixed in ``c3c9b34``). Its build served the trials of
p35 and is not a release run.

.. code-block:: none

   SIGNOFF PASS kedge_pte: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kedge_pte_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kedge_pte_c: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kedge_pte_c1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL kedge_pte_c2 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The clone stood beside the project's shared folder, so the lock check ran
and passed in each configuration. The five ``record`` checks compared every
main figure with ``runs/signoff.csv``: all five passed, so every main figure lies within 2% of the recorded
ones; for stepping C1 this is the full comparison that p33 lacked, and for
stepping C2 it confirms the rows written from p35.

Stepping C2's one failed check:

.. code-block:: none

   FAIL  mutants      1 of 2 items passed, 1026 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 0 (all): pte_dt.v:331: u_dt.a_valid stuck at 1 as the condition of 'if (a_valid) begin', in the logic of u_dt.b_first

Mutant 0's proof log (``mutants/proofs/proof0.log``) is empty: the proof
was stopped at the command's limit of 20 s of CPU time, as in p34. In the
same run stepping C1's draw proved the same mutant on the same
``pte_dt.v`` equivalent, and ``make unit-proofs`` proves it equivalent on
``pte_dt`` from reset with every input free. An equivalent mutant cannot be
caught by any test, so the draw stays at 25 of 30 against the bar of 26
(the control draw passes, 16 of 20), and the miss is listed in
``signoff/pending``. The machine ran nothing else during the run. Every
other check of C2 passed: equivalence with its synthesis and its RTL copy,
the frozen base layers, pins, pin order, outline, clock tree, met5 and via4
of C1, the goals (0 cells added, removed, resized or moved, 34 nets
rerouted against 60), electrical, timing, DRC and LVS.

.. list-table:: Main figures of the release run against the README
   :header-rows: 1

   * - Figure
     - Base, 12.5 ns
     - Stepping B, 12.0 ns
     - Stepping C, 11.0 ns
     - Stepping C1, 11.0 ns
     - Stepping C2, 11.0 ns
   * - Setup slack at ss, functional
     - +1.238 ns
     - +0.738 ns
     - +0.773 ns
     - +0.759 ns
     - +0.758 ns
   * - Setup slack at ss, shift
     - +7.400 ns
     - +7.400 ns
     - +7.247 ns
     - +6.824 ns
     - +6.825 ns
   * - Hold slack
     - +0.131 ns
     - +0.131 ns
     - +0.140 ns
     - +0.140 ns
     - +0.140 ns
   * - Clock skew, port-register spread
     - 0.378, 0.213 ns
     - 0.378, 0.213 ns
     - 0.379, 0.202 ns
     - 0.396, 0.215 ns
     - 0.396, 0.215 ns
   * - Power, workload at the period; IR drop
     - 111.63 mW, 0.74%
     - 114.28 mW, 0.75%
     - 119.91 mW, 0.78%
     - 120.47 mW, 0.78%
     - 120.47 mW, 0.78%
   * - Cells after synthesis
     - 73,962
     - 73,962
     - 77,180
     - 79,427
     - 76,948
   * - Mutants, all modules and control
     - pass
     - pass
     - pass
     - pass, 26 of 30 and 15 of 20
     - **25 of 30**, 16 of 20

Every figure equals the README's.

Byte-for-byte rebuild
---------------------

The final DEFs of the release run have these SHA-256 sums:

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 of ``6_final.def``
     - Against
   * - Base
     - ``ab0cf6bd...``
     - equal to release 1.3 (p31) and 1.2 (p29)
   * - Stepping B
     - ``527ed1d7...``
     - equal to release 1.3 and 1.2
   * - Stepping C before its in-place ECO (``stepping_c``)
     - ``cf36a196...``
     - equal to release 1.3 and 1.2
   * - Stepping C (``stepping_c_eco``)
     - ``c6474e6e...``
     - equal to release 1.3 and 1.2
   * - Stepping C1
     - ``41541442...``
     - the re-laid C1; equal to the stopped run of ``fcd419e``
   * - Stepping C2
     - ``26b0ebd5...``
     - equal to trial 2 of p35, whose figures the record took

The base, B and C thus rebuild byte for byte as in release 1.3. Release 1.3's C1
(``1bcee146...``) is superseded by the re-laid C1 and still builds from
commit ``c8bc68b``.

The project's own checks
------------------------

``make own-checks`` passed (19 minutes): the floorplan targets of the
base and steppings C, C1 and C2; ``make check-scan`` on the five netlists
(9 passed, 0 failed each); the macros, the 391 met4 straps and their 41,801
vias of steppings B, C, C1 and C2 equal to the base's (0 differences each);
the half-period bank reads, stepping C2's worst at +3.105 ns (bank 5) at
11.0 ns; ``make check-spares`` and ``make check-spares-c2`` (15 used
spares); ``make check-eco-c2`` (0 registers differ, ``held[196]`` the one
extra); ``make check-masks-c2`` (only mcon, met1 to met4 and via to via3
changed); the proof of the routed stepping-B netlist against the RTL and
that of stepping C's patched RTL against the frozen RTL.

Hand-off
--------

``make handoff`` wrote the five sets of views in under four minutes (to
02:11), stepping C2's from ``stepping_c2/6_final.odb`` into
``build/handoff/kedge_pte_c2``: GDS, LEF, netlist, Liberty and SPEF for the
slow and fast corners, the functional and shift constraints for each
corner, and a manifest. For each set a fresh session matched the port
slacks of the standalone constraints with those of the project's
constraints (C2's last check: 302 port slacks in shift mode at ff to
0.0000 ns).

Open
----

- Stepping C2 is not signed off: the mutant draw counts mutant 0, an
  equivalent mutant, as a survivor on C2's design alone (``signoff/pending``).
- ``u_pose_out.held[196]`` stays in C2's layout, clocked and in its scan
  chain, with no functional reader.
