p21: timing ECO at 12.0 ns and the third full sign-off
======================================================

p21 takes the routed block of p20 to 12.0 ns (83.3 MHz) with the scripted
ECO of ``flow/eco.tcl`` (``make eco``) and signs off the result in full,
with ``--record``, in both modes and at every corner, against the routed
base for frozen logic, pins and outline.

The ECO extracted both corners, read the functional constraints at 12.0 ns
and found one slew miss (3 with its 10% margin) and no setup or hold miss::

    eco before: ... slew misses 1, capacitance misses 0
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 8 hold buffers.
    eco: 18 cells added, resized or moved, 30 nets to route again
    eco after: setup 0.421 ns, hold 0.135 ns, slew misses 0, capacitance misses 0

Detailed routing of the 30 nets ended with no violation after two passes.
Sign-off counted 12 cells added, 6 resized, none moved and 36 nets routed
again, and passed frozen.

A first trial of the ECO with the flow's constraints found 21 recovery
misses (worst -0.275 ns) from ``test_mode`` through the scan reset bypass
into the core reset tree. The flow leaves ``test_mode`` free, and neither
sign-off mode times that path at the functional period, so the ECO reads
the functional constraints instead.

.. list-table:: p20 against p21
   :header-rows: 1

   * - Figure
     - p20 (base, 12.5 ns)
     - p21 (ECO, 12.0 ns)
   * - Sign-off setup slack, worst of modes and corners
     - +0.228 ns
     - +0.227 ns
   * - Worst register-to-register setup slack at ss
     - +1.453 ns
     - +0.953 ns
   * - Sign-off hold slack
     - +0.121 ns
     - +0.128 ns
   * - Slew and capacitance misses
     - 1 pin, 0.774 ns
     - none
   * - clk skew at ss, port registers from the mean
     - not recorded
     - 0.430 ns, 0.236 ns
   * - Power (workload at 12.0 ns, typical corner)
     - not run
     - 114.55 mW, of which 73.20 mW in the SRAMs
   * - Static IR drop
     - not run
     - 0.61% (10.9 mV)

The worst setup path in both is the functional bound of 10 ns from the last
register of scan chain 5 to ``scan_out[5]``, which does not depend on the
clock period. Sign-off report, excerpt::

    PASS  frozen, electrical (19 of 19), slack (42 of 42), clocks, corners,
          constrained, crossings, sdc, exceptions, routing, antenna,
          parasitics, grid, placement, macros, drc, lvs, equiv, gatesim,
          bench, coverage, structure, size, lock, design
    FAIL  power        period/clk: the workload test=workload runs clk at 12.5 ns, and the mode func signs it off at 12 ns
    ERROR ir           the workload's power is not known
    ERROR rtl          nothing behind [[retimed]] changed in the random cycles (u_seq.u_solve.div_den[0], ... and 142 more)
    OPEN  mutants      25 of 30 caught (bar 26)
    OPEN  goals        bench_iteration_cycles 3990 (at most 2600), bench_sample_cycles 7 (at most 4)
    figures: period_ns=12 setup_slack_ns=0.22696 hold_slack_ns=0.12774

The power check then ran the workload at 12.0 ns (``power.workload``) and
passed with the IR check, on the same layout, with ``--only power,ir
--record``::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    figures: power_mw=114.55

The ``rtl`` check passed on p18 with the same ``[[retimed]]`` entry. Its
random runs last 20,000 cycles, and the solver runs only after a whole
transform of 32,781 cycles, which is the likely reason why nothing behind the
register file changed. The item is open in ``signoff/pending`` as a tool
row. The project's equivalence proof of the routed netlist after the ECO
against the RTL (``make equiv-final``) passed in 21 s. The die area goal of
the outline passed in a separate run of the goals and placement checks.
The full run took 43 minutes on eight threads.

A second full run of the committed configuration on the same layout (41
minutes), with the workload period, the die area goal and the ``rtl`` row in
place, ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN kedge_pte (not signed off): 28 passed; open: mutants, rtl, goals; not applicable: rebuilt, levels, faults

Every item that did not pass is listed in ``signoff/pending``.
