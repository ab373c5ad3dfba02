p24: stepping B, the timing ECO round at 12.0 ns and its sign-off
=================================================================

The round (``flow/eco.tcl``, ``make eco``) ran on the routed base of p22,
which make rebuilt from the committed scripts, at eight threads. It changes
no RTL and no test, so it has no patch under ``eco/``. Its netlist was
proved equal to the RTL (``make equiv-final``: ``EQUIVALENCE PASS in 21 s``)
and judged by ``signoff/kedge_pte_b.toml``.

.. code-block:: none

   eco before: setup 0.648 ns, hold 0.133 ns, slew misses 0, capacitance misses 0
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-0132] Resized 18 instances.
   [INFO RSZ-0032] Inserted 13 hold buffers.
   eco: 30 cells added, resized or moved, 59 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   eco after: setup 0.648 ns, hold 0.133 ns, slew misses 0, capacitance misses 0

The base already met 12.0 ns with +0.648 ns, so the stock repair found no
setup miss. It padded the hold endpoints that met hold by less than its
margin of 0.05 ns at the fast corner, and resized the drivers on their
paths. The layout tool reports 18 resizes and the sign-off command counts
17 cells whose master differs from the base; the difference of one was not
traced.

.. list-table:: Round figures against the round's targets
   :header-rows: 1

   * - Figure
     - Target
     - p24
   * - Cells added plus resized
     - at most 3% of the base's 99,333 instances (2,979)
     - 13 + 17 = 30 (0.030%)
   * - Cells moved
     - at most 400
     - 0
   * - Cells removed
     - none needed
     - 0
   * - New registers
     - none
     - none (clock tree frozen and unchanged)
   * - Nets routed again
     - -
     - 59 by the round; 76 whose wires differ from the base in the sign-off
       command's comparison, which also counts neighbours that the router
       moved
   * - Router violations after the round
     - 0
     - 0

The base's instances are its placed standard cells other than taps and fill,
the SRAMs aside, as the goal in the configuration counts them.

.. list-table:: Worst slack at 12.0 ns, functional constraints, before and after
   :header-rows: 1

   * - Corner
     - Before (base)
     - After (stepping B)
     - Sign-off of stepping B
   * - Slow, setup
     - +0.648 ns
     - +0.648 ns
     - +0.738 ns
   * - Slow, hold
     - +0.485 ns
     - +0.485 ns
     - +0.489 ns
   * - Typical, setup and hold
     - not run
     - not run
     - +3.185 ns, +0.251 ns
   * - Fast, setup
     - +3.952 ns
     - +3.952 ns
     - +4.049 ns
   * - Fast, hold
     - +0.132 ns
     - +0.132 ns
     - +0.131 ns

The before and after columns come from ``flow/report_timing.tcl`` on the two
routed databases, one corner a session, with the layout tool's extraction
(``build/reports/eco_round_*.txt``). The sign-off column is the command's
own extraction and timer. The round's padding sits on endpoints away from
the worst ones, so the worst figures do not move.

The sign-off run:

.. code-block:: none

   signoff run signoff/kedge_pte_b.toml -j 8 --record --out build/signoff/kedge_pte_b

   PASS  frozen       6 of 6 items passed
   PASS  slack        42 of 42 items passed, 782 s
   PASS  rtl          7 of 7 items passed, 1461 s
   PASS  drc          3 of 3 items passed, 2537 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS kedge_pte_b: 30 passed; not applicable: rebuilt, levels, faults, record

A first attempt ran beside the base's sign-off and was stopped by the
kernel's out-of-memory killer (its main process held 14.9 GB) after its
timing checks had passed; the run above was made alone. ``make signoff``
runs the two configurations one after the other.

Stepping B keeps the base's ten macros and met4 straps exactly
(``make check-layouts``: ``10 macros, 391 met4 wires and 41801 vias to met4
on VDD and VSS compared, 0 differences``). Its power with the workload at
12.0 ns is 114.28 mW and the static drop 0.75% (13.5 mV), estimates that
rest on the SRAM's typical-only view.

The half-period bank reads, from the SRAM's ``dout0`` after the falling edge
to the bank port's capture register, are the paths that the raise shortens
by a quarter nanosecond. Their worst setup slack at the slow corner, timed
with the wires of each revision's sign-off run (``make bank-reads``):

.. list-table:: Worst slack of the bank reads (ns)
   :header-rows: 1

   * - Bank
     - Base at 12.5
     - Base at 12.0
     - Stepping B at 12.0
     - Stepping B at 12.5
   * - 0
     - 3.810
     - 3.560
     - 3.560
     - 3.810
   * - 1
     - 3.861
     - 3.611
     - 3.611
     - 3.861
   * - 2
     - 3.803
     - 3.553
     - 3.552
     - 3.802
   * - 3
     - 3.540
     - 3.290
     - 3.290
     - 3.540
   * - 4
     - 2.813
     - 2.563
     - 2.563
     - 2.813
   * - 5
     - 2.828
     - 2.578
     - 2.578
     - 2.828
   * - 6
     - 2.744
     - 2.494
     - 2.494
     - 2.744
   * - 7
     - 3.800
     - 3.550
     - 3.550
     - 3.800

Banks 4 to 6 of the lower row read with about 1 ns less than the others,
as at global route in p22. The SRAM's timing is typical only, so
these slacks are estimates.
