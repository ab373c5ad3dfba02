p31: release 1.3, the four revisions from a clean checkout
===========================================================

Commit ``e8770b2`` was cloned into a fresh folder, its ``build/`` made a
link to an empty folder, and ``make signoff THREADS=8`` run once, followed
by ``make handoff THREADS=8`` in the same checkout. ``make signoff``
rebuilt the base to GDS, stepping B's round on it, stepping C from the
patched RTL copy through its routed layout and in-place ECO, and stepping
C1 from its RTL copy with both patches through its synthesis and the
functional ECO on stepping C's routed database, then ran the four sign-off
configurations one after the other and ``make own-checks``. It took 219
minutes (03:27 to 07:07 UTC): 11 minutes for the layouts, 200 for the four
sign-off runs (base 50, stepping B 48, stepping C 52 and stepping C1 50
minutes, each ending with ``drc``, its longest check) and 9 for the own
checks. ``make handoff`` took a further three minutes (to 07:10).

.. code-block:: none

   SIGNOFF PASS kedge_pte: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kedge_pte_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS kedge_pte_c: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS kedge_pte_c1: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check has nothing to compare in a checkout that stands alone, so
it reports not applicable; in the working checkout it passes (p30, where
stepping C's run counted 31). The four ``record`` checks passed: every main
figure lies within the bounds of ``runs/signoff.csv``. Stepping C1's
``frozen`` check against stepping C's final DEF passed 8 of 8 items and its
``goals`` 10 of 10.

.. list-table:: Main figures of the release run against the README
   :header-rows: 1

   * - Figure
     - Base, 12.5 ns
     - Stepping B, 12.0 ns
     - Stepping C, 11.0 ns
     - Stepping C1, 11.0 ns
   * - Setup slack at ss
     - +1.238 ns
     - +0.738 ns
     - +0.773 ns
     - +0.759 ns
   * - Hold slack
     - +0.131 ns
     - +0.131 ns
     - +0.140 ns
     - +0.077 ns
   * - Power, workload at the period
     - 111.63 mW
     - 114.28 mW
     - 119.91 mW
     - 126.44 mW
   * - Cells after synthesis
     - 73,962
     - 73,962
     - 77,180
     - 79,427
   * - Timed endpoints
     - 67,065
     - 67,065
     - 67,065
     - 67,561
   * - Bench cycles: transform, iteration, sample
     - 32,781, 3,990, 7
     - same
     - same
     - same

Each equals the figure recorded for its revision in ``runs/signoff.csv``
(runs p23, p24, p28 and p30) to the printed digit, and so the README's
table, which gives all but the endpoints; the README's figures stand. Stepping C1's ECO stage
printed the same size as in p30 before repair:

.. code-block:: none

   eco logic: 1529 cells added, 145 removed, 0 moved, 1544 nets touched, 100 spare clusters

Byte-for-byte rebuild
---------------------

The five final DEFs of the release run have the same SHA-256 as those of
the working build from which p30 was signed off:

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 of ``6_final.def``, release run and working build
   * - Base
     - ``ab0cf6bd...``
   * - Stepping B
     - ``527ed1d7...``
   * - Stepping C before its in-place ECO (``stepping_c``)
     - ``cf36a196...``
   * - Stepping C (``stepping_c_eco``)
     - ``c6474e6e...``
   * - Stepping C1
     - ``1bcee146...``

The first four equal those of release 1.2 (p29). Stepping C1's final
database has the same SHA-256 in both builds (``6725a9e7...``, from the
hand-off manifests). The GDS files differ as files, since each GDS records
the time at which it was written; a short comparison outside the flow that
skips only the date records (BGNLIB and BGNSTR) found the base's and
stepping C1's GDS equal record for record. Stepping B's and stepping C's
GDS were not compared in this way.

The project's own checks
------------------------

.. list-table:: ``make own-checks`` in the release run
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets, base, stepping C and stepping C1 (routed)
     - ``floorplan check: PASS`` on each
   * - Scan shift, the four netlists
     - ``9 passed, 0 failed`` on each
   * - Scan-out paths, both modes, four revisions
     - written
   * - Macros and met4 straps of steppings B, C and C1 against the base
     - ``10 macros, 391 met4 wires and 41801 vias to met4 on VDD and VSS compared, 0 differences`` on each
   * - Half-period bank reads
     - every bank timed; at 11.0 ns stepping C keeps +3.079 ns and stepping
       C1 +2.959 ns (bank 1 read data), as in p29 and p30
   * - Spare cells of stepping C1
     - ``SPARES PASS: 900 spares in 100 clusters, 0.88 % of the cells, nearest cluster at most 235.7 um``
       (41 of the spare scan links pass through repair buffers)
   * - Routed stepping-B netlist against the RTL
     - ``EQUIVALENCE PASS in 20 s``
   * - Stepping C's patched RTL against the frozen RTL
     - ``registers paired: 12522, outputs: 77, compare points: 37009``, ``RTL EQUIVALENCE PASS in 1 s``

Hand-off views
--------------

``make handoff`` then wrote the four sets of views, each from its
revision's final database and one corner a session (GDS, LEF, Liberty and
SPEF at ss and ff, netlist, standalone constraints for each mode and
corner, and a manifest), checked each database's hash before and after,
and compared each set's standalone constraints with the project's: all
sixteen checks passed, 278 functional and 302 shift port slacks equal at
both corners. The views' constraints carry no driving cell on any input,
so the Liberty arcs hold no port driver. Stepping C1's set:

.. code-block:: none

   handoff check: kedge_pte_func_ss_100C_1v60.sdc matches 278 port slacks to 0.0000 ns without CRPR, largest CRPR credit 0.138 ns, worst setup 0.562 ns, hold 0.466 ns, 87 diodes in the parasitics only
   handoff check: kedge_pte_shift_ss_100C_1v60.sdc matches 302 port slacks to 0.0000 ns without CRPR, largest CRPR credit 0.298 ns, worst setup 6.963 ns, hold 0.466 ns, 87 diodes in the parasitics only
   handoff check: kedge_pte_func_ff_n40C_1v95.sdc matches 278 port slacks to 0.0001 ns without CRPR, largest CRPR credit 0.072 ns, worst setup 3.271 ns, hold 0.066 ns, 87 diodes in the parasitics only
   handoff check: kedge_pte_shift_ff_n40C_1v95.sdc matches 302 port slacks to 0.0001 ns without CRPR, largest CRPR credit 0.072 ns, worst setup 9.086 ns, hold 0.066 ns, 87 diodes in the parasitics only

Stepping C's four lines equal those of p29. Stepping C1's LEF, Liberty,
SPEF, netlist and constraints are byte for byte those that ``make
handoff-c1`` wrote in the working build in p30.

CI
--

CI (``.ci/run``) passed on commit ``e8770b2`` in another clean checkout
with an empty ``HOME``, beside the first part of the release run: 29 steps
passed, 0 failed, among them stepping C1's configuration, patches, bench
runs and their failure on a step test one pass late, the spare check's
failure on its bad input, the sequencer unit test that kills mutant 110,
and the unit proofs.

What release 1.3 does not settle
--------------------------------

These stand as written in p30 and the documents, unchanged by this run:

- Stepping C1's spare flip-flops take their ungated ``clk`` leaf through
  chains of clock buffers (313 buffers); they set the port spread to
  1.128 ns against the bar of 1.2 ns in shift mode, the clock skew to
  1.389 ns, and cost about 6.5 mW.
- Stepping C1's change was judged on the routed database at each trial,
  not at global route.
- The removed cells are listed by name under ``except`` in
  ``signoff/kedge_pte_c1.toml``, and must be renewed if the patch changes.
- The netlist patch chooses reused nets by simulation; the sign-off's
  ``equiv`` check proves the result.
- The floorplan check of a routed layout leaves the chains to the scan
  shift check and does not see the keep-out's metal obstructions, which
  the final DEF drops.
- The spare check accepts repair buffers on a spare's scan link.
- Mutant 110 is killed by the sequencer unit test but still survives in
  the sign-off's control draw (15 of 20, above the bar of 14); the unit
  proof of mutant 22 gives no answer within its budget.
