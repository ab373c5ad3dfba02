p28: stepping C as an all-layer revision at 11.0 ns
===================================================

Stepping C is rebuilt from the frozen RTL with the patch of
``eco/stepping_c/pte_accum.patch`` (``make rtl-c``), synthesized, placed,
clocked and routed at 11.0 ns in its own results folder
(``build/flow/results/sky130hd/kedge_pte/stepping_c``), with the base's
floorplan, macro, pin and grid scripts. Every stage ran at eight threads.
The rounds of release 1.1 (p26) are not part of it.

The add
-------

The patch replaces ``high_read + high_addend + carry`` of each accumulator
column by a 24-bit Kogge-Stone prefix sum of all bits of both words, the
low half's carry entering the generate of bit 0. ``make equiv-rtl-c``
proves the patched copy equal to the frozen RTL register by register, and
``make equiv-rtl-c-test`` sees the proof fail on a patch with sum bit 13
inverted:

.. code-block:: none

   registers paired: 12522, outputs: 77, compare points: 37009
   RTL EQUIVALENCE PASS in 1 s
   points that differ: 28, first u_accum.accumulator[0].used.high[13]$_DFF_PP0_:data
   RTL EQUIVALENCE FAIL: the patched RTL differs from the frozen RTL, after 3 s

The synthesized netlist keeps the structure. On the base's netlist the path
from a column's ``carry`` register to a high word ran through five ``fa_2``
and one ``fa_1`` carry stage and a chain of ``a21o`` cells (26 cells). On
stepping C's it passes one ``fa_1`` at bit 0 and then and-or prefix gates
(``a21oi``, ``o21ai``, ``o2bb2ai``, ``a32oi``), 29 cells but no ripple.
With ideal clocks and no wires, at the slow corner with the 5% late derate,
the worst such path arrives at 10.139 ns on the base's netlist and at
7.718 ns on stepping C's.

On the routed layouts, both timed at 11.0 ns in the functional mode with
the kit's extraction (``flow/accumulator_paths.tcl``), the worst path into
a high word is:

.. list-table::
   :header-rows: 1

   * - Layout
     - Path
     - Arrival (ns)
     - Launch clock, late (ns)
     - Capture clock, early (ns)
     - Data from the launch clock (ns)
     - Slack (ns)
   * - Base (p23 layout)
     - ``lane[2].high_addend[0]`` to ``accumulator[6].used.high[21]``
     - 14.642
     - 4.488
     - 4.001
     - 10.154
     - -0.345
   * - Stepping C
     - ``lane[1].high_addend[0]`` to ``accumulator[1].used.high[22]``
     - 12.710
     - 3.700
     - 3.379
     - 9.010
     - +0.906

The add saves 1.14 ns on the routed path, against the 0.3 ns that the
stage budget needs and the 1.0 ns it plans. The launch registers of a
column (``lane[*]``) and the slot registers both hang below the clock gate
``u_cg_jac``, on different leaves of its branch. Their clocks differ by 0.321 ns with the
derates (late launch, early capture), against 0.487 ns on the base. Less the
reconvergence credit of their shared branch (0.262 ns on stepping C's
path, 0.300 ns on the base's), the net skew is 0.059 ns, against 0.187 ns
on the base. The gated branch and the registers that launch into it
are therefore balanced well within the tree's 0.2 ns bound, and no skew is
used on purpose.

The tree and the reset tree
---------------------------

The first run after the tree (flow constraints at 11.0 ns) ended with
setup at -0.376 ns (TNS -2.216 ns) and -0.143 ns in the functional mode,
all on recovery checks of the core reset, the worst at
``u_bank_port0/capture``. The path ran 45 cells from the scan bypass
multiplexer behind ``u_core_reset.stage2`` to the bank port, about 10 ns.
The timing repair after the tree had removed upper levels of the tree that
``flow/signal_trees.tcl`` builds and rebuilt the net around leaf buffers,
so that ``core_reset_tree_0_44_buffer`` came to drive
``core_reset_tree_0_98_buffer`` and others through repeaters. The base's
routed recovery paths keep +1.77 ns at 12.5 ns (p23 layout), so a tree of
that length would not show there; its structure was not traced.

``flow/cts_repair_c.tcl`` now holds the core reset tree, with the repeaters
that ``repair_design`` puts on its long wires, while setup and hold are
repaired (345 cells and 346 nets over 3,356 register pins), and releases it
afterwards. A first version of the hold also held the ``rst_n``,
``hresetn`` and ``scan_en`` trees and found the core reset tree's roots by
name; it missed the tree's upper levels, and hold repair could not pad the
``hresetn`` removal paths (-0.237 ns at ``u_ahb.req_q``). The timer then
judged the whole setup repair worse than its start and took it back, which
left ``u_jacobian.gx_sum[13]`` at -1.019 ns. The version that landed holds
only the core reset tree, found from ``u_core_reset.stage2`` through the
bypass multiplexer.

.. list-table:: After the tree, slow corner, 11.0 ns
   :header-rows: 1

   * - Run
     - Setup, flow constraints (ns)
     - Setup, functional (ns)
     - Hold (ns)
     - Worst endpoint
   * - Tree free during repair
     - -0.376 (TNS -2.216)
     - -0.143
     - +0.478
     - ``u_bank_port0/capture`` recovery
   * - All four signal trees held
     - -1.019 (TNS -5.927)
     - -1.019
     - -0.237 (flow), +0.481 (functional)
     - ``u_jacobian.gx_sum[13]``
   * - Core reset tree held, base pins (landed)
     - +0.375
     - +0.375
     - +0.394 (flow), +0.528 (functional)
     - ``u_accum.lane[1].partial_high[22]``

The landed row is from the final layout below; the first three rows were
taken with the flow's own pin placement, before the pins were taken from
the base.

The clock tree at the slow corner after routing: 12,417 registers at 3.431
to 3.735 ns (mean 3.594 ns, skew 0.304 ns), the macros 0.066 ns ahead of the
register mean, and the port registers within 0.124 ns of it. The 228 pose
output registers arrive at 3.622 to 3.656 ns, the latest +0.062 ns after
the mean, where the base's arrive up to +0.130 ns after its mean, so the
tree adds no latency to the pose branch. At the fast corner the skew is
0.106 ns and the latest pose register -0.007 ns from the mean. After the
tree, with estimated wires, the skew was 0.052 ns.

Pins and scan ends
------------------

The first complete layout failed the sign-off's frozen check: the flow's
pin placement, which the base also runs after a first global placement,
fits each netlist, and it moved 35 host pins and changed the order of 21
against the base. ``flow/pins_export.tcl`` now writes the base's pin shapes
from its placement, and ``flow/pins_c.tcl`` replays them ahead of stepping
C's global placement (155 pins, 0 differences in the routed DEF). With the
base's pins, the registers nearest the scan pins lay 151 to 169 um from
them, and the floorplan check, which allows a chain's ends 150 um, failed
on eight ends. The same hook now holds the crossing registers of the host
port (``u_cdc.addr_q``, ``u_cdc.rdata_q``, 43 registers), which stitching
takes for chain ends, in a region of 106 by 50 um above the scan pins.
Every chain end then lies 17 to 63 um from its pin (scan report) and the
check passes. The sign-off of the first layout was stopped once its frozen
check had failed, and that of the second as soon as the floorplan check
failed. Routed with the flow's own pins, stepping C kept +0.902 ns of
setup and +0.401 ns of hold in the flow's view, and with the base's pins
before the region +0.413 ns and +0.364 ns.

Placement and routing
---------------------

.. list-table:: Stepping C by stage, slow corner, 11.0 ns
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Note
   * - Synthesis (ideal clocks, fan-out wires)
     - -3.382
     - -4,550.6
     - -
     - 77,190 cells, 12,518 registers
   * - Placement (ideal clocks, flow constraints)
     - -2.013
     - -8.165
     - -0.369
     - ``u_jacobian.gx_sum[13]``, before the tree and its repair
   * - Tree and repair (functional)
     - +0.375
     - 0
     - +0.528
     - register skew 0.052 ns (estimated wires)
   * - Global route (functional)
     - +0.752
     - 0
     - +0.522
     - 71 gcell edges over the adjusted capacity by 72 tracks, all with free tracks
   * - Detailed route, extracted (functional)
     - +0.591
     - 0
     - +0.515
     - 0 router violations, 0 antenna violations

The placement check passes (43.3% of the core less the keep-out, chains of
1,774 x 6, 1,773 and 101 flip-flops), and the routed design area is
3,918,524 um2 against the base's 3,922,429 um2. Global routing left 72
tracks over the adjusted capacity on 71 gcell edges, with free tracks on
every one (the base: 19), the tightest at (2277, 1822) um in the bank
channel. The adjusted capacity holds back a quarter of met1 and a fifth of
met2 for pin access, so the route went ahead, as in p15, and the router
ended with no violation. Timing repair after the tree removed 4,777
buffers and inserted 2,924, and hold repair inserted 144.

The scan report (``flow/scan_report.tcl``) first gave chains of 1, 917, 1
and so on, because its walk from ``scan_in`` followed buffers but not the
pairs of inverters that repair at 11.0 ns put on scan data. It now follows
inverters, and fails where a chain stops short of its ``scan_out`` port;
the old walk run against stepping C stops with ``scan report: chain 0
stops at u_cdc.addr_q[12] short of scan_out[0]``. With the fix every chain
reaches its port (1,774 x 6, 1,773 and 101), with scan-out slack of
+4.937 ns or more in the functional mode, and ``make check-scan`` shifts
through all eight (``9 passed, 0 failed``). The macros and met4 straps
equal the base's (``compare_layouts: 10 macros, 391 met4 wires and 41801
vias to met4 on VDD and VSS compared, 0 differences``).

Sign-off
--------

The first full sign-off of this layout (``signoff run
signoff/kedge_pte_c.toml``, eight cores, 42 minutes) passed 28 checks and
failed two:

.. code-block:: none

   FAIL  electrical   17 of 19 items passed, 728 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer7918/A 0.7559 ns (at most 0.75)
   FAIL  slack        42 of 43 items passed, 732 s
           fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row kedge_pte_c:slack:setup/func/ss_100C_1v60: remove the row
   SIGNOFF FAIL kedge_pte_c (not signed off): 28 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults, record

Setup passed at every corner and mode (+0.773 ns at ss, functional), so
the pending row of release 1.1 was dropped. The one slew miss, 6 ps over
the limit on a repair buffer's input with the sign-off's extraction, is
mended by the in-place timing ECO of stepping B, ``flow/eco.tcl``
unchanged, run on stepping C's routed database at 11.0 ns as a stage of
``make gds-c`` (results in ``stepping_c_eco``). It repairs slew and
capacitance with a 10% margin and setup and hold with 0.05 ns, moves no
routed cell and routes the touched nets again:

.. code-block:: none

   eco before: setup 0.591 ns, hold 0.135 ns, slew misses 0, capacitance misses 0
   eco: 13 cells added, resized or moved, 21 nets to route again
   eco after: setup 0.591 ns, hold 0.147 ns, slew misses 0, capacitance misses 0

``signoff run --only slack,electrical`` on the result then passed both
(setup +0.773 ns, hold +0.140 ns). The clock report, the accumulator paths,
the scan report, the scan shift and the layout comparison above were taken
again on the ECO result and did not change.

The full sign-off of the ECO result, with ``--record`` (eight cores, 48
minutes), passed:

.. code-block:: none

   figures: bench_transform_cycles=32781 bench_iteration_cycles=3990 bench_sample_cycles=7 synth_cells=77180 ...
            power_mw=119.91 period_ns=11 setup_slack_ns=0.77314 hold_slack_ns=0.13972 ...
   SIGNOFF PASS kedge_pte_c: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Stepping C at sign-off against the base (p23) and stepping C of release 1.1 (p26)
   :header-rows: 1

   * - Figure
     - Base, 12.5 ns
     - Stepping C, p26 rounds, 11.0 ns
     - Stepping C, p28, 11.0 ns
   * - Setup at ss, functional
     - +1.238 ns
     - -0.147 ns (23 endpoints)
     - +0.773 ns
   * - Setup at ss, shift
     - -
     - -
     - +7.247 ns
   * - Hold, worst corner
     - +0.131 ns
     - +0.131 ns
     - +0.140 ns
   * - Port-register spread
     - 0.213 ns
     - 0.214 ns
     - 0.202 ns
   * - Clock skew, all ``clk`` registers at ss
     - 0.378 ns
     - 0.380 ns
     - 0.379 ns
   * - Power, workload at the period
     - 111.63 mW
     - 120.02 mW
     - 119.91 mW
   * - Static IR drop
     - 0.74%
     - 0.77%
     - 0.78%
   * - Cells after synthesis
     - 73,962
     - 73,962
     - 77,180
   * - Cell area
     - -
     - 990,922 um2
     - 976,179 um2
   * - Utilization
     - 44.5%
     - -
     - 44.5%
   * - Mutants, all and control
     - 26 of 30, 14 of 20
     - both bars met
     - 26 of 30, 15 of 20
   * - Coverage, lines and branches
     - 98.5%, 97.0%
     - same RTL
     - 98.5%, 97.0%

The bench, coverage and mutant checks ran on the patched RTL copy; the
``rtl`` and ``equiv`` checks compared the final netlist with that copy and
with stepping C's synthesized netlist. ``frozen`` held pins, pin order,
outline, met5 and via4 against the base's routed layout. The half-period
bank reads with the sign-off's parasitics keep +3.079 ns at 11.0 ns (bank 1
read data; ``flow/bank_reads.tcl``), the input paths of the banks +8.049 ns
(bank 4). ``runs/signoff.csv`` holds the recorded figures. Power and IR
drop rest on the SRAM's typical-only view, as for the other revisions.
