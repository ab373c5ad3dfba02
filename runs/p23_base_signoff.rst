p23: full sign-off of the base at 12.5 ns
=========================================

The base layout of p22 (commit 28c240a's RTL, the floorplan and scan order
of p22, eight threads) was judged by its own configuration,
``signoff/kedge_pte.toml``: the base routed database and GDS, the functional
constraints at 12.5 ns, no ``[frozen]`` table, and the workload at 12.5 ns.

.. code-block:: none

   signoff run signoff/kedge_pte.toml -j 6 --record --out build/signoff/kedge_pte

.. code-block:: none

   PASS  rtl          7 of 7 items passed, 1551 s
           note: not a full proof: 1630 of 38213 compare points rest on 20000 random cycles (u_accum.lane[0].partial_high[10], ...)
   PASS  mutants      2 of 2 items passed, 1603 s
   PASS  drc          3 of 3 items passed, 2589 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS kedge_pte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ``rtl`` check passes without the ``[[retimed]]`` entry that p17 to p21
carried. Its run without the entry, on the p21 layout, proved the next state
of all 32 bits of word 0 of the solver's register file different from the
RTL (``differs registers u_seq.u_solve.rf[0][0]`` and 31 more in
``points.txt``). The divider wrote word 57 plus its column code as a
seven-bit sum, which reaches 64 for the codes 6 and 7: synthesis drops such
a write and the command's reading of the RTL wraps it to word 0. The sum is
six bits wide since commit 28c240a. The 1,630 points that rest on random
cycles are accumulator partial sums that synthesis restructures.

The mutant check met both bars: 26 of 30 over all modules and 15 of 20 in
the control draw. Its proof settled two mutants of the first draw and one of
the second as equivalent and replaced them, among them the ``b_first``
enable of the transform, which it left undecided in p21. The four survivors
over all modules are the equivalent mutants argued in the test plan
(Mutants and coverage). The pending row of the mutant bar was removed, since
nothing fails under it.

.. list-table:: p21 (ECO result at 12.0 ns, old floorplan) and p23 (base at 12.5 ns)
   :header-rows: 1

   * - Figure
     - p21
     - p23
   * - Verdict
     - SIGNOFF OPEN (rtl, mutants, goals)
     - SIGNOFF PASS
   * - Synthesized cells
     - 76,744
     - 73,962
   * - Placed cells, taps and fill aside
     - 100,503
     - 99,333
   * - Cell area, utilization of the core less the keep-out
     - 958,469 um2, 44.3%
     - 980,067 um2, 44.5%
   * - Setup slack, slow corner (functional, shift)
     - +0.227 ns at 12.0 ns, +7.499 ns
     - +1.238 ns at 12.5 ns, +7.400 ns
   * - Hold slack, fast corner
     - +0.128 ns
     - +0.131 ns
   * - ``clk`` skew at the registers, port-register spread
     - 0.430 ns, 0.236 ns
     - 0.378 ns, 0.213 ns
   * - Power with the workload, static IR drop
     - 114.55 mW at 12.0 ns, 0.61%
     - 111.63 mW at 12.5 ns, 0.74% (13.3 mV)
   * - Wire length, router violations, DRC
     - 6.108 m, 0, 0
     - 6.250 m, 0, 0
   * - Mutants, all modules and control
     - 25 of 30, 15 of 20
     - 26 of 30, 15 of 20
   * - Coverage, lines and branches
     - 98.5%, 97.0%
     - 98.5%, 97.0%

The worst functional setup path is no longer the scan-out bound (DR-20).
Power and IR drop rest on the SRAM's typical-only view and 5 mW a macro, so
they are estimates. The IR drop rose from 0.61% to 0.74% although the power
fell. The layouts differ in the place of the bank rows and the logic band,
and the cause was not analysed further, since the drop stays far inside the
2.7% that the grid was sized for. The figures are recorded in
``runs/signoff.csv`` under ``kedge_pte``.
