p33: stepping C1 re-laid with each spare flip-flop on its nearest register leaf
===============================================================================

Release 1.3's stepping C1 (p30) gave every spare flip-flop an ungated
``clk`` leaf through a chain of clock buffers, 313 in all. That set the
clock skew over all ``clk`` registers to 1.389 ns, the shift-mode spread of
the port registers to 1.128 ns against the bar of 1.2 ns, and cost about
6.5 mW. The plan now withdraws the rule of an ungated leaf, and this run
lays the spares of C1 out again before its tapeout. It is a new base-layer
version of C1 (DR-33): the change of MIN_ITER, its cones, its goals and its
tests stay, and ``make gds-c1`` rebuilds it from stepping C's final
database (``stepping_c_eco``) at eight threads. The base, B and C are not
touched.

Method
------

``flow/eco_c1.tcl`` walks stepping C's clock tree from ``clk`` through
buffers, inverters and the four clock gates, and takes every net that
clocks a register and feeds no clock gate as a register leaf (878). Each
spare flip-flop takes the leaf with a register nearest its cluster, with no
clock cell of its own, and the cluster moves toward that register. The
register groups of ``u_regs``, ``u_cdc``, ``u_seq`` and ``u_pose_out``
(bins of 240 um from the die's origin holding 16 or more of the unit's
flip-flops, 45 groups) each get a cluster within 100 um on the ungated
branch where the group holds an ungated register (DR-35). The physical
design document gives the rules and lists every spare flip-flop.

``make judge-c1`` stops the route stage after its first global route and
reads the clock arrivals at each corner with the global routes' parasitics.
Its setup figure at ss is not a judgement there, since the change's paths
are not yet repaired (-10.3 ns in every trial, as in p30's first route).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Judged at
     - Finding
   * - 1
     - nearest leaf on any branch, a cluster of its own for each group
       without an ungated grid cluster within 80 um
     - logic stage
     - 159 clusters, 1,431 spares (1.9% of the cells): too many
   * - 2
     - the nearest grid cluster serves a group, moved by up to 75 um
     - first global route
     - 134 clusters. Spare arrivals reach 4.564 ns at ss against the
       registers' 4.446 ns: five spares share ``clknet_leaf_151_clk``,
       each over 200 um from its registers
   * - 3
     - one leaf for each spare, the serving cluster beside the ungated
       register nearest the group's centre
     - first global route
     - 4.509 against 4.409 ns: a group with no ungated register near put
       its cluster on a leaf whose registers stood 1 mm away
   * - 4
     - a group's branch is the ungated one only where it holds an ungated
       register, else its own gated branch; a shared leaf weighs 10 um
     - first global route
     - 4.453 against 4.391 ns: three spares on ``clknet_leaf_261_clk``,
       the latest leaf
   * - 5
     - a shared leaf weighs 100 um, and a leaf in the latest 0.15 ns of
       arrivals 1 um for each ps
     - first global route, then routed
     - 4.384 against 4.329 ns at ss, 1.676 against 1.628 ns at ff. The spare
       check showed the output stage's groups served on gated leaves: the
       tree walk stopped at ``clkinvlp_4`` cells and missed 780 of the
       12,107 ``clk`` registers. Release 1.3's walk had the same fault.
   * - 6
     - the walk passes ``clkinvlp`` cells, and groups are binned by cell
       origin as the spare check bins them
     - routed
     - ``spare_2_11`` stood 255.3 um from its nearest cluster
   * - 7
     - a serving cluster goes beside the register of its branch nearest to
       itself among those within 80 um of the group's centre
     - routed, sign-off
     - spare check passed (138 clusters). The sign-off's ``clocks`` check
       failed: clock-pin slew 293 ps at ``spare_11_14_flop`` at tt, 74 of
       12,672 pins over 150 ps. Where registers are sparse (the die's edges
       and the east column) 40 spare flip-flops stood more than 100 um from
       the nearest register of their leaf, up to 949 um.
   * - 8
     - a cluster moves on until its clock wire is 60 um long
     - routed
     - ``spare_9_4`` stood 255.2 um from its nearest cluster
   * - 9
     - a grid cluster keeps a grid neighbour within 225 um of where it goes
     - first global route, routed, sign-off
     - spare arrivals 3.838 to 4.197 ns at ss against the registers' 3.838
       to 4.195 ns, and 1.426 to 1.557 ns at ff, equal to the registers';
       spare check passed; ``clocks`` passed (slew 134.69 ps)

Trial 9 is the layout. Its route stage ended at +0.579 ns of setup and
+0.144 ns of hold at ss with the flow's constraints, with no slew or
capacitance miss and no routing violation.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target (against stepping C, p31)
     - Release 1.3's C1 (p31)
     - Re-laid C1 (p33)
   * - Clock cells added for spares
     - 0
     - 313
     - 0
   * - Clock skew over all ``clk`` registers
     - within 0.05 ns of 0.379 ns
     - 1.389 ns
     - 0.396 ns
   * - Port-register spread, shift mode at ss
     - within 0.05 ns of 0.202 ns
     - 1.128 ns
     - 0.215 ns
   * - Power, workload at 11.0 ns
     - at most 1.5 mW above 119.91 mW
     - 126.44 mW
     - 120.47 mW (+0.56 mW)
   * - Setup slack at sign-off
     - within 0.1 ns of +0.773 ns
     - +0.759 ns
     - +0.759 ns (functional), +6.824 ns (shift)
   * - Hold slack at sign-off
     - within 0.1 ns of +0.140 ns
     - +0.077 ns
     - +0.140 ns (ff)
   * - Spare clusters, spare cells
     - at most 250 um apart, about 1%
     - 100, 900
     - 138, 1,242 (1.21%), at most 233.8 um apart
   * - Spare flip-flops by branch
     - -
     - 100 ungated
     - 43 ungated, 25 ``u_cg_solve``, 43 ``u_cg_jac``, 23 ``u_cg_proj``,
       4 ``u_cg_dt``
   * - Cells added, removed, moved
     - at most 2,000, 300, 0
     - 1,892, 145, 0
     - 1,797 (316 of the change, 1,242 spares, 239 of repair), 145, 0; 2,450 nets rerouted

Of the 45 register groups, 29 are served by a grid cluster and 16 have a
cluster of their own. The clock figures come from the sign-off's
``clocks`` check alone (``--only clocks``), run on the final layout before
the whole sign-off.

Sign-off
--------

``signoff run signoff/kedge_pte_c1.toml`` on trial 9 (62 minutes at six
to eight threads, beside stepping C2's run):

.. code-block:: none

   PASS  clocks       16 of 16 items passed, 1622 s
   PASS  drc          3 of 3 items passed, 3731 s
   PASS  goals        10 of 10 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 120.47, recorded as 126.44 (within 2.53)
   SIGNOFF FAIL kedge_pte_c1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every other check passed: bench (12 runs), coverage, mutants, gate
simulation, equivalence with the synthesized netlist and with the RTL,
frozen against stepping C's DEF, timing, clocks, power, IR (0.78%),
routing, DRC and LVS. The one miss is the record of release 1.3's C1,
whose power the re-lay lowers by 5.97 mW. A run with ``--record`` that
would write the new figures was started and stopped after 13 minutes, so
that stepping C2's sign-off could run alone: two sign-off runs side by side
had exhausted the memory and the system had killed C2's first run. The 16
figures of C1's rows in ``runs/signoff.csv`` were therefore copied from
this run's report (``build/signoff/kedge_pte_c1/report.json``, the
``figures:`` line above the record's verdict). The next full run, the
release-1.4 run, compares them. Until then stepping C1 is not signed off:
its last complete run ended ``SIGNOFF FAIL`` on the record alone.

Own checks on the layout: ``make check-floorplan-c1`` passed, ``make
check-scan`` shifted through all 9 chains (9 passed, 0 failed),
``flow/compare_layouts.py`` found 0 differences in the 10 macros and 391
met4 wires against the base, and ``make check-spares`` passed (1,242 spares
in 138 clusters, 45 register groups).

Open
----

- The judgement at the first global route reads clock arrivals and hold;
  its setup figure is not usable before the repair rounds.
- The spare check's group rule for a group that holds only gated
  registers (its cluster on the group's own branch) has no bad case in
  ``tests/cases``.
- Release 1.3's C1 is superseded. It still builds from commit c8bc68b.
