p22: bank rows against the north edge, and scan chains that end at their pins
=============================================================================

Two faults of the p20 floorplan were worked at global route before the final
base was routed.

The worst path of the p21 sign-off was the 10 ns functional bound from the
last register of chain 5 (``u_bank_port3/rdata_q[21]``, in the bank channel)
to ``scan_out[5]`` on the south edge: 9.77 ns of wire and buffers across the
die. The chains were cut into seven strips from west to east and run from
south to north, so every chain ended in the north of its strip, and the scan
pins sat in the south-west corner, where no logic is placed. The scan pins
now stand on the south edge just east of the model memories, where the logic
band reaches the edge, and each chain begins and ends at the free register
nearest its own pins, running up the west half of its strip and back down
the east half in between (``flow/scan_stitch.tcl``). The host chain keeps
to the ``hclk`` registers.

The 340 um strip above the upper bank row held only the port-1 tie-offs.
It let the upper row pass under the keep-out band, which the first outline
estimate needed, but on the frozen outline the upper row ends 249 um west of
the keep-out. Both rows were moved north, leaving a strip of 33.9 um for the
ties and their taps, so the logic band grows by 302 um.

The two changes were judged at global route on the netlist of p20, scan
alone (trial A) and scan with the rows moved (trial B), at six threads:

.. list-table:: Global route, slow corner, flow constraints at 12.0 ns
   :header-rows: 1

   * - Figure
     - p20
     - Trial A, scan only
     - Trial B, scan and rows
   * - Overflowing gcell edges (met1 / met2 / met3 / met4)
     - 87 (7 / 61 / 4 / 15)
     - 27 (0 / 21 / 4 / 2)
     - 4 (1 / 2 / 1 / 0)
   * - Tightest area
     - 115% at (2277, 1463)
     - 112% at (2139, 442)
     - 110% at (2650, 662)
   * - Wire length
     - 8.110 m
     - 8.070 m
     - 8.060 m
   * - Worst setup slack
     - -0.838 ns
     - +0.477 ns
     - +0.589 ns
   * - Worst slack, projection (``u_project``)
     - -0.838 ns
     - +0.660 ns
     - +0.633 ns
   * - Worst slack, accumulator (``u_accum``)
     - +0.124 ns
     - +0.856 ns
     - +0.886 ns
   * - Worst slack of the read data, banks 0 to 3
     - -
     - +3.419 ns (bank 3)
     - +3.336 ns (bank 1)
   * - Worst slack of the read data, banks 4 to 7
     - -
     - +2.666 ns (bank 4)
     - +1.281 ns (bank 6)
   * - ``clk`` skew at the registers after the tree
     - 0.131 ns
     - 0.155 ns
     - 0.053 ns

The p20 column is the global-route database of p20 timed with the same
script. Its worst paths are reset recovery paths that the later repair
fixed, so it is shown for overflow and skew only. The read data rows time
the paths through each bank's outputs with the functional constraints
(a script run on the two trial databases, not kept). Trial B routes with a
seventh of the overflow of trial A, keeps the projection and accumulator
paths within 30 ps and cuts the skew to a third. The read data of the lower
row lost up to 2.4 ns of its half period and kept at least 1.28 ns, which
is ample against sizing. The move was adopted.

The final base was built from the same scripts with the solver fix of
commit 28c240a, at eight threads. Global route ended with 19 overflowing
edges and detailed routing with none. The flow's own reports on the routed
base (``make route-reports``, extracted wires) give:

.. list-table:: Routed base, slow corner, flow constraints
   :header-rows: 1

   * - Figure
     - p20
     - p22
   * - Setup slack at 12.5 ns
     - +2.015 ns
     - +1.148 ns
   * - Setup slack at 12.0 ns
     - +0.943 ns
     - +0.648 ns
   * - Hold slack
     - -0.021 ns
     - +0.485 ns
   * - ``clk`` skew at the registers
     - 0.430 ns
     - 0.368 ns

The p20 figures were taken before the routed reports read back their
extracted wires, so they are optimistic; p22's are not.

``make scan-report`` on the routed base, slow corner (the functional bound is
10 ns from the clock port, the shift budget 10 ns of 40):

.. list-table:: Scan chains of the routed base
   :header-rows: 1

   * - Chain
     - Flip-flops
     - First register from ``scan_in``
     - Last register from ``scan_out``
     - Scan-out arrival
     - Slack, functional
     - Slack, shift
   * - 0
     - 1,774
     - 101 um
     - 114 um
     - 6.259 ns
     - 3.741 ns
     - 27.772 ns
   * - 1
     - 1,774
     - 108 um
     - 119 um
     - 6.274 ns
     - 3.726 ns
     - 27.757 ns
   * - 2
     - 1,774
     - 119 um
     - 121 um
     - 6.236 ns
     - 3.764 ns
     - 27.794 ns
   * - 3
     - 1,774
     - 127 um
     - 130 um
     - 6.103 ns
     - 3.897 ns
     - 27.927 ns
   * - 4
     - 1,774
     - 132 um
     - 133 um
     - 6.144 ns
     - 3.856 ns
     - 27.886 ns
   * - 5
     - 1,774
     - 135 um
     - 147 um
     - 6.908 ns
     - 3.092 ns
     - 27.123 ns
   * - 6
     - 1,773
     - 117 um
     - 146 um
     - 6.204 ns
     - 3.796 ns
     - 27.827 ns
   * - 7 (``hclk``)
     - 101
     - 16 um
     - 31 um
     - 1.839 ns
     - 8.161 ns
     - 28.387 ns

About 4.3 ns of each core arrival is the clock tree's insertion delay. Chain
5's scan-out path went from 9.77 ns to 6.91 ns of arrival. The stepping-B
layout gives the same table (``build/flow/reports/scan_b_*.txt``).
