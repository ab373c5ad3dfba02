p25: release 1.0, both revisions from an empty build folder
===========================================================

Release 1.0 was built from a clean clone of commit 2fb4d18 with an empty
build folder, at eight threads:

.. code-block:: none

   make signoff

which synthesized the RTL, built the base to GDS, ran the stepping-B round
on it, ran both sign-off configurations one after the other and then the
project's own checks (``make own-checks``), and ended with exit status 0
after about 95 minutes. ``make handoff`` then wrote the views of both
revisions.

.. code-block:: none

   SIGNOFF PASS kedge_pte: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kedge_pte_b: 30 passed; not applicable: lock, rebuilt, levels, faults

The ``lock`` check has nothing to compare in a checkout that stands alone,
so it reports not applicable. It passed in p23 and p24 in the working
checkout. Both ``record`` checks passed: every main figure lies
within 2% of ``runs/signoff.csv``, which p23 and p24 wrote. The rebuilt
base and stepping-B DEFs are byte for byte those of p22 and p24.

.. list-table:: The project's own checks in the release run
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets on the placed DEF
     - PASS
   * - Scan shift, base and stepping B
     - 9 passed, 0 failed on each (eight chains, 2,074 cycles)
   * - Scan-out paths, both modes, both revisions
     - written, the same as p22's table
   * - Macros and met4 straps of stepping B against the base
     - ``10 macros, 391 met4 wires and 41801 vias to met4 on VDD and VSS compared, 0 differences``
   * - Half-period bank reads at 12.5 and 12.0 ns
     - every bank timed, the same as p24's table
   * - Routed ECO netlist against the RTL
     - ``EQUIVALENCE PASS``

.. list-table:: Hand-off views
   :header-rows: 1

   * - Set
     - Configuration
     - Standalone constraints against the project's
   * - ``build/handoff/kedge_pte``
     - ``signoff/kedge_pte.toml``
     - 278 functional and 302 shift port slacks equal at both corners
   * - ``build/handoff/kedge_pte_b``
     - ``signoff/kedge_pte_b.toml``
     - 278 functional and 302 shift port slacks equal at both corners

The first attempt, from a clean clone of commit a53998c, ended both
sign-off runs with SIGNOFF PASS and stopped in the own checks, because the
floorplan check read ``build/flow/placed.def`` without naming it as a
prerequisite, and the routed flow does not write it. Commit 2fb4d18 adds the
prerequisite and changes nothing else; the whole run was then repeated.

CI, run on the release candidate in a clean clone with an empty ``HOME``,
failed one step: ``equivalence-fails-on-wrong-netlist``. Its generator of a
wrong netlist had turned an ``o21ai_0`` of the rebuilt netlist into an
``a21oi_0``, which the library does not have, so the checker refused the
netlist rather than finding it different. Commit 0211ed9 lets the generator
choose only a dual that the netlist already uses, and is the release 1.0
commit. It changes nothing that ``make signoff`` reads, so the run above
stands for it.
