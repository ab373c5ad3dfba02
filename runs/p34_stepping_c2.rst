p34: stepping C2, status bit HELD by a metal-only ECO on stepping C1's spares
=============================================================================

Stepping C2 is the re-laid stepping C1 of p33 with status bit HELD, made
in the metal layers alone by ``make gds-c2`` on C1's final routed database
into its own results folder at 11.0 ns. The RTL change is the third patch,
``eco/stepping_c2/held.patch``: the sequencer's sticky flag, bit 4 of the
status word (and so of LAST_STATUS), and the output stage's copy of the bit
in a register of its own with the core reset (DR-32).

Netlist difference
------------------

``make synth-c2`` synthesized the C2 RTL copy with stepping C's settings
(76,948 cells, as the sign-off counts them). ``flow/eco_patch.py``
compared it with C1's routed netlist over random patterns. Three things
stood out in the difference:

- The flag's next state is ``~dt_start & (held | E)``, where every term of
  E already has a net in C1: the state and phase decodes (``_004198_``,
  ``_004144_``), the solver's ``done``, ``pivot_fail`` and ``step_small``
  registers, and the MIN_ITER compare (``eco_c1_246_net``).
- C1 already holds ``u_seq.last_status_q[4]``: a core-reset register that
  loads 0 on ``out_load`` and is read into ``u_cdc.rdata_q[4]``. Only its
  data changes, so the read path of bit 4 keeps all its cells and wires.
- C1's ``pose_data[4]`` already reads the beat-6 word's bit 4 from
  ``u_pose_out.held[196]`` through one inverter. C2 reads the new register
  there instead, and ``held[196]`` is left with no reader.

Leg budgets, set before the run
-------------------------------

.. list-table::
   :header-rows: 1

   * - Leg
     - Slack in C1 (p33)
     - Budget and how the change meets it
   * - LAST_STATUS into ``u_cdc.rdata_q[4]``
     - bit 5's tree, the design's worst path (+0.759 ns in p33)
     - no new cell or wire: C1's own register and read leg
   * - HELD into ``pose_data[4]`` (6.0 ns east budget)
     - the port's path from ``held[196]``
     - a spare flip-flop within 100 um of the reader, whose clock arrival
       lies within the port-register spread of 0.5 ns; no gate added
   * - the flag's set and clear terms
     - paths that start at sequencer and solver registers and end at the
       flag, with a full cycle of 11.0 ns
     - spare gates of the nearest ungated cluster, wires of up to 900 um
       allowed (about 0.5 ns at ss each)
   * - the two load multiplexers
     - ``out_load`` and ``take`` from C1's own buffered nets
     - a spare multiplexer by each register

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - Spare
     - Cluster
     - Branch
     - Role
     - Longest new wire (um)
   * - ``spare_3_9_flop``
     - ``spare_3_9``
     - ungated
     - ``u_seq.held``, the sticky flag
     - 8.5
   * - ``spare_3_9_nand2``, ``spare_3_9_nor2``
     - ``spare_3_9``
     - -
     - state and phase decode without a pivot failure
     - 100.6, 253.9
   * - ``spare_12_5_nand2``, ``spare_12_5_nor2``
     - ``spare_12_5``
     - -
     - a small step of a done solve below MIN_ITER
     - 716.0, 213.9
   * - ``spare_3_9_ao21``, ``spare_3_9_mux2``
     - ``spare_3_9``
     - -
     - set or hold, clear on ``dt_start``
     - 75.7, 871.4
   * - ``spare_12_7_mux2``
     - ``spare_12_7``
     - -
     - ``u_seq.last_status_q[4]`` loads the flag on ``out_load``
     - 348.2
   * - ``spare_12_12_flop``, ``spare_12_12_mux2``
     - ``spare_12_12``
     - ungated
     - ``u_pose_out.held_status``, loaded with the holding registers
     - 10.9, 438.8

The longest new wire runs from the spare to the nearest other pin of each
net it takes (the connect step's ``eco_c2_spares.txt``).

Global route
------------

The route step removes the fill, routes the 26 touched nets incrementally
and stops (``STOP_AFTER_GLOBAL_ROUTE``). The incremental global route
reported no overflow on them, and it changed layers on 5 nets for
antennas, with no diode. The global-route parasitics time the untouched
nets by estimate, which put setup at -6.6 ns at ss, so the timing judgement
was taken from the routed and extracted layout below instead.

The first detailed route of the change ended with 18,955 violations,
nearly all shorts of the new wires with the supply rails: the session had
not read the layout's region and placement settings (``flow/regions.tcl``)
and the router took no account of the rails' shapes. With the settings of
the route stage of stepping C1, the detailed route took 9 seconds and
ended with 0 violations, 0 antenna violations, and the same 631,887 fill
cells back in their sites.

Worst paths through the change
------------------------------

``make route-reports-c2`` (``flow/eco_c2_paths.tcl``) with the sign-off
run's extracted wires, functional mode, one corner a session:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at ss (ns)
     - Hold at ff (ns)
   * - ``spare_3_9_flop/D`` (the flag)
     - +2.853, from ``u_seq.passes[1]`` through the MIN_ITER compare and
       ``spare_12_5_nor2`` (1.21 ns on its 214 um output wire)
     - +0.503
   * - ``spare_12_12_flop/D`` (the output stage's copy)
     - +3.856
     - +0.363
   * - ``u_seq.last_status_q[4]/D``
     - +5.179
     - +0.498
   * - ``u_cdc.rdata_q[4]/D`` (the read of LAST_STATUS)
     - +1.607
     - +0.564
   * - ``pose_data[4]`` (6.0 ns east budget)
     - +0.902, from ``u_pose_out.valid_q``, as in C1
     - -

No path through the change comes near the design's worst.

Size against the goals
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal, written from the plan before the first sign-off run
     - Connect and route steps
   * - Cells added, removed, resized, moved
     - 0 each
     - 0 each; the sign-off's ``frozen`` check (base layers: the same
       cells in the same places, fill too) passed
   * - Nets rerouted
     - at most 60 (about 30 planned and as many again for the router)
     - 26 touched (8 new nets, 14 old nets that gain or lose a pin,
       4 tie nets); 32 counted by the sign-off, and ``goals`` passed
   * - Spares used
     - -
     - 10 of 1,242 (2 flip-flops, 2 NAND2, 2 NOR2, 1 AND-OR, 3
       multiplexers)

Sign-off
--------

``signoff run signoff/kedge_pte_c2.toml --record``, run alone on the
machine after a first run beside stepping C1's had been killed for memory
at 17 minutes (every check it had finished passed):

.. code-block:: none

   PASS  equiv        6 of 6 items passed, 328 s
   PASS  frozen       7 of 7 items passed, 656 s
   FAIL  electrical   9 of 19 items passed, 1088 s
           fail slew/func/ss_100C_1v60: 24 pins over; worst spare_12_5_nor2/B 3.012 ns (at most 0.75), eco_c1_246/Y 3.012 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 4 pins over; worst spare_3_9_flop/Q 171.6 fF (at most 115.4), _077059_/X 139.4 fF (at most 100.7)
   PASS  slack        42 of 42 items passed, 1093 s
   FAIL  mutants      1 of 2 items passed, 1205 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  clocks       16 of 16 items passed, 1394 s
   PASS  rtl          7 of 7 items passed, 1816 s
   PASS  lvs          10 of 10 items passed, 1934 s
   PASS  drc          3 of 3 items passed, 3316 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kedge_pte_c2 (not signed off): 28 passed; failed: mutants, electrical; not applicable: rebuilt, levels, faults, record

The equivalence with the synthesized netlist and with the RTL copy holds,
``u_pose_out.held[196]`` included, and the frozen check finds the base
layers, pins, pin order, outline, clock tree, met5 and via4 of C1
unchanged. Bench (12 runs), coverage, gate simulation, crossings, timing,
clocks, power, IR and routing pass.

Two checks fail, so stepping C2 is not signed off:

- Electrical. Three of the change's wires are too long for their drivers.
  The MIN_ITER compare's output (``eco_c1_246``, an ``o21ai_0``) now also
  drives ``spare_12_5_nor2`` 214 um away (3.0 ns of slew at ss), the flag's
  Q (``sdfrtp_1``) drives the two load multiplexers 348 and 439 um away
  (171.6 fF), and ``dt_start``'s ``and4_1`` drives the clear multiplexer
  871 um away (139.4 fF). The connect step chose each gate's spare by its
  distance from the flag, not from its inputs' drivers, and used no spare
  buffer. The fix is in the connect step: gates placed by their inputs,
  the buffered copies of ``dt_start`` and of the compare that C1 already
  has, and a spare buffer on the flag's long legs. Timing itself passes
  with these slews (setup and hold above).
- Mutants. Mutant 0 (``u_dt.a_valid`` stuck at 1 in ``b_first``), which
  C1's run of p33 proved equivalent on the same unchanged ``pte_dt.v``,
  counted as a survivor here: its proof did not conclude in this run.
  With it the draw stands at 26 of 30 as in C1. It is to be run again,
  and is not a change of the bench's reach.

The run took 58 minutes. Its 16 figures are C2's rows in
``runs/signoff.csv``: setup +0.682 ns at ss (C1: +0.759 ns, stepping C:
+0.773 ns, so within the 0.1 ns of the plan), hold +0.140 ns, power 120.47
mW, IR drop 0.78%, clock skew 0.396 ns and shift-mode port spread 0.215 ns
as in C1.

Mask layers
-----------

``make check-masks-c2`` compared C1's and C2's GDS layer by layer (53
layers, 8.6 minutes):

.. code-block:: none

   changed mcon               67/44  XOR area 1.207 um2
   changed met1               68/20  XOR area 84.515 um2
   changed via                68/44  XOR area 3.015 um2
   changed met2               69/20  XOR area 139.631 um2
   changed via2               69/44  XOR area 3.240 um2
   changed met3               70/20  XOR area 410.753 um2
   changed via3               70/44  XOR area 2.280 um2
   changed met4               71/20  XOR area 457.242 um2
   compare_masks: 53 layers compared, 8 changed: mcon, met1, via, met2, via2, met3, via3, met4
   MASKS PASS: only the metal stack changed

The base layers (nwell, diff, tap, poly, licon1, li1 and the implants)
are unchanged, so C2 needs new masks for mcon, met1 to met4 and via to
via3 alone. met5 and via4 are held by the sign-off's ``[frozen]`` check.

Own checks
----------

On the final layout: ``make check-floorplan-c2`` passed; ``make
check-scan`` shifted through all 9 chains of C2's netlist (9 passed, 0
failed), the two used spare flip-flops still in their chains;
``flow/compare_layouts.py`` found 0 differences in the 10 macros and 391
met4 wires against the base; ``make check-spares-c2`` passed (10 used
spares checked as connected, the other 1,232 held to the spare rules);
``make check-eco-c2`` found every register's next state equal to the
synthesized netlist's over 65,536 random patterns, with
``u_pose_out.held[196]`` as the one extra register; and ``make
check-masks-c2`` passed as above. C2's twelve bench runs pass on its RTL
copy (``make bench-c2``, 23.8 s in all, the longest 6.4 s), and ``make
bench-c2-test`` rejects both broken copies. The half-period bank reads and
the scan-out report of C2 were not run, since they read the sign-off's
parasitics.

Open
----

- The judgement at global route rests on congestion and antennas; its
  timing could not be read there, for the reason given above.
- ``u_pose_out.held[196]`` stays in the layout, clocked and in its scan
  chain, with no functional reader.
- Release 1.4, the clean-checkout run of all five revisions, is not run
  yet.
