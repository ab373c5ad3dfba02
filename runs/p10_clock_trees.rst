p10: clock trees, reset and scan-enable trees
==============================================

The first clock tree was built on the p08 placement flow with the
seven-column netlist. Before the tree, the reset and scan-enable nets were
found to be buffer chains left by placement repair:

.. list-table:: High-fanout nets on the p08 placement
   :header-rows: 1

   * - Net
     - Loads
     - Buffers and inverters
     - Levels
   * - core reset (after the scan bypass of ``u_core_reset``)
     - 3,315
     - 403
     - 33
   * - ``rst_n``
     - 6
     - 33
     - 33
   * - ``scan_en``
     - 12,088
     - 1,169
     - 21
   * - ``hresetn``
     - 45
     - 3
     - 2

The 33 levels on the core reset explain the 20.12 ns arrival at ``u_regs``
in test mode noted in p03. ``flow/signal_trees.tcl`` now removes those
buffers before the clock tree and builds each net as a tree by recursive
bisection of its loads (at most 24 loads a leaf buffer, 8 above). The core
reset came out with 160 buffers in three levels and ``scan_en`` with 575 in
three levels. After the tree and repair no recovery or removal path was
among the failing ends.

The tree builder reported::

    [INFO CTS-0901]  Latency 4476.3 - 4528.1 ps, skew 51.7 ps, largest slew at a register 163.1 ps, wire 245607 um
    [INFO CTS-0901]  Latency 632.7 - 636.6 ps, skew 3.8 ps, largest slew at a register 108.9 ps, wire 1296 um
    [WARNING CTS-0927] clk reaches a clock gate or divider 2163.8 ps before its last register.

The skew bound of 0.2 ns held. The placement estimate of the ``clk`` tree's
latency (4.5 ns at the slow corner) proved pessimistic: on the routed p15
layout the extracted latency was 2.38 ns.

.. list-table:: p10 after the tree and repair, flow constraints, slow corner (ns)
   :header-rows: 1

   * - Period
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - 12.5
     - 0.657
     - 0.000
     - 0.388
   * - 12.0
     - 0.157
     - 0.000
     - 0.388

.. list-table:: p10 clock report (``make cts-reports``)
   :header-rows: 1

   * - Corner
     - ``clk`` insertion (mean)
     - ``clk`` skew at registers
     - Port registers, farthest from mean
     - ``hclk`` insertion
   * - Slow
     - 4.487
     - 0.091
     - 0.016
     - 0.634
   * - Fast
     - 1.821
     - 0.101
     - 0.048
     - 0.259

The timer's own skew between launch and capture (2.68 ns at the slow
corner) is set by the clock gates, which sit early in the tree. It is not a
register-to-register skew.

Not checked on p10: global and detailed routing, and the fast-corner hold
with extracted wires. The seven-column netlist was then replaced by the
four-column one.
