p17: first full sign-off of the routed block
============================================

p17 is the whole flow from synthesis to GDS on the RTL of ``042998c``,
rebuilt with the flow of p16 (3 min 43 s on eight threads), followed by the
full sign-off run ``make signoff`` on eight threads (41 minutes, most of it
in the DRC decks). Both modes and all three corners were run.

.. list-table:: p17 layout
   :header-rows: 1

   * - Figure
     - Value
   * - Cell and macro area after routing
     - 3,921,592 um2, 47.2% of the core less the keep-out
   * - Router violations, antenna violations
     - 0, 0
   * - Flow timing, slow corner, 12.5 ns (setup WNS, hold WNS)
     - +1.710 ns, +0.021 ns
   * - Flow timing, slow corner, 12.0 ns (setup WNS, hold WNS)
     - +1.210 ns, +0.021 ns
   * - clk tree at the slow corner
     - 12,417 registers, insertion 2.249 to 2.974 ns, port registers within 0.165 ns of the mean

Sign-off passed lock, design, size, bench, structure, coverage, equiv,
antenna, grid, placement, gatesim, macros, corners, constrained, clocks,
sdc, exceptions, routing, lvs and drc. Setup met in both modes at every
corner (worst +0.907 ns at 12.5 ns). It failed or could not run these::

    FAIL  crossings    fail unlisted/func: 45 crossings with no [[crossing]] entry: hresetn (asynchronous) to u_cdc.u_drained_sync.stage2 (hclk)
                       fail reset/rst_n: rst_n to u_cdc.down_flag: stage 1 of 2 (u_cdc.down_flag) must feed one flip-flop of its own clock and nothing else
    ERROR power, ir    the parasitics do not fit the layout (instance scan_out_buffer\[4\]:A not found)
    FAIL  parasitics   16 of 107767 loaded nets have no or partial parasitics (unrouted or open?): _000211_, _000228_, _000472_, net28576, net28578 and 11 more
    FAIL  electrical   capacitance/func/ss_100C_1v60: 63 pins over; worst u_bank0.u_macro/dout0[9] 63.99 fF (at most 27.56)
                       slew/func/ss_100C_1v60: 34 pins over; worst load_slew42274/A 1.231 ns (at most 0.75)
    FAIL  slack        hold/shift/ss_100C_1v60: -2.4009 ns (at least 0), scan_en to u_regs.step_limit_w[8]$_DFFE_PP1P_/SCE; 11939 of 38012 endpoints miss
    FAIL  rtl          32 of 12518 registers' next states differ from the RTL: u_seq.u_solve.rf[0][0] ...
    OPEN  mutants      23 of 30 caught (bar 26)
    OPEN  goals        bench_iteration_cycles 3990 (at most 2600), bench_sample_cycles 7 (at most 4)
    ERROR record       runs/signoff.csv has no row for kedge_pte

Diagnosis and fixes
-------------------

The scan stitching named its output buffers ``scan_out_buffer[N]``. The
escaped names did not match between the netlist and the extracted
parasitics, which left the 16 nets of the eight buffers without parasitics
and stopped the power and IR analysis. The buffers are now named
``scan_out_buffer_N``.

The shift-mode hold misses all start at the hclk delay of ``scan_en`` and end
at clk registers, whose tree is about 2 ns deeper than hclk's. The flow's
constraints already cut each domain's delay from the other domain's
registers; the shift-mode constraints now do the same, with the reason
written beside them.

The AHB reset is used directly in the slave (DR-17) and had no crossing
entry. The core reset also sets the core-in-reset flag asynchronously
(DR-19), which the reset scheme reads as a bad synchronizer stage. The
crossing list now gives the core reset's synchronizers to the reset scheme
and the flag and the AHB reset their own entries with reasons.

The SRAM ``dout0`` nets and a few long buffered nets were repaired against
placement estimates and came out over their limits once routed. The flow now
repairs with a capacitance margin of 50% and a slew margin of 30%.

Synthesis restructures word 0 of the solver's register file so that the
register-by-register comparison fails, while sign-off's equivalence check
proves the netlist equal. The registers are listed under ``[[retimed]]``.

The mutant survivors and the throughput goals stand in ``signoff/pending``.
The next run (p18) carries all of these fixes.
