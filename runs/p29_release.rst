p29: release 1.2, the three revisions from a clean checkout
============================================================

Commit ``cfac363`` was cloned into a fresh folder, its ``build/`` made a
link to an empty folder, and ``make signoff THREADS=8`` run once, followed
by ``make handoff THREADS=8`` in the same checkout. ``make signoff``
rebuilt the base to GDS, stepping B's round on it, and stepping C from the
patched RTL copy through its routed layout and in-place ECO, ran the three
sign-off configurations one after the other and then ``make own-checks``.
It took 163 minutes (18:47 to 21:30), and ``make handoff`` a further three
(to 21:32).

.. code-block:: none

   SIGNOFF PASS kedge_pte: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kedge_pte_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS kedge_pte_c: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check has nothing to compare in a checkout that stands alone, so
it reports not applicable. The three ``record`` checks passed: every main
figure lies within 2% of ``runs/signoff.csv``. The figures equal those of
p23 (base: setup +1.238 ns at 12.5 ns, 111.63 mW), p24 (stepping B: setup
+0.738 ns at 12.0 ns, 114.28 mW) and p28 (stepping C: setup +0.773 ns at
11.0 ns, hold +0.140 ns, 119.91 mW, IR 0.78%, 77,180 cells), so the
README's figures stand. The rebuilt DEFs of the base, stepping B, stepping
C before its ECO and stepping C after it are byte for byte those of the
working build (SHA-256 ``ab0cf6bd...``, ``527ed1d7...``, ``cf36a196...``
and ``c6474e6e...``).

.. list-table:: The project's own checks in the release run
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets, base and stepping C
     - ``floorplan check: PASS`` on each
   * - Scan shift, base, stepping B and stepping C
     - ``9 passed, 0 failed`` on each
   * - Scan-out paths, both modes, three revisions
     - written
   * - Macros and met4 straps of steppings B and C against the base
     - ``10 macros, 391 met4 wires and 41801 vias to met4 on VDD and VSS compared, 0 differences`` on each
   * - Half-period bank reads
     - every bank timed; stepping C at 11.0 ns keeps +3.079 ns (bank 1 read data)
   * - Routed stepping-B netlist against the RTL
     - ``EQUIVALENCE PASS in 28 s``
   * - Stepping C's patched RTL against the frozen RTL
     - ``registers paired: 12522, outputs: 77, compare points: 37009``, ``RTL EQUIVALENCE PASS in 3 s``

``make handoff`` then wrote the three sets of views, each from its
revision's final database, one corner a session: GDS, LEF, Liberty and
SPEF at ss and ff, netlist, standalone constraints for each mode and
corner, and a manifest. Stepping C's set (``build/handoff/kedge_pte_c``)
comes from ``stepping_c_eco`` with its own constraints at 11.0 ns. The
check of each set's standalone constraints against the project's passed
all twelve times (four a set): 278 functional and 302 shift port slacks
equal at both corners. Those of stepping C:

.. code-block:: none

   handoff check: kedge_pte_func_ss_100C_1v60.sdc matches 278 port slacks to 0.0000 ns without CRPR, largest CRPR credit 0.178 ns, worst setup 0.591 ns, hold 0.515 ns, 81 diodes in the parasitics only
   handoff check: kedge_pte_shift_ss_100C_1v60.sdc matches 302 port slacks to 0.0000 ns without CRPR, largest CRPR credit 0.178 ns, worst setup 7.259 ns, hold 0.515 ns, 81 diodes in the parasitics only
   handoff check: kedge_pte_func_ff_n40C_1v95.sdc matches 278 port slacks to 0.0000 ns without CRPR, largest CRPR credit 0.053 ns, worst setup 3.301 ns, hold 0.143 ns, 81 diodes in the parasitics only
   handoff check: kedge_pte_shift_ff_n40C_1v95.sdc matches 302 port slacks to 0.0000 ns without CRPR, largest CRPR credit 0.061 ns, worst setup 9.184 ns, hold 0.115 ns, 81 diodes in the parasitics only

CI (``.ci/run``) passed on commit ``cfac363`` in another clean checkout
with an empty ``HOME``: 20 steps passed, 0 failed, among them the
stepping-C configuration check, the proof of the patched RTL
(``stepping-c-rtl-proof``, 8 s) and its failure on a wrong sum bit
(``stepping-c-rtl-proof-fails-on-wrong-patch``, 11 s). It ran beside the
first part of the release run.
