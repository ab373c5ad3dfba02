p04: bank ports beside their banks
===================================

Each bank's read data arrives after the falling edge of ``clk``, so the
capture register in ``pte_bank_port`` has half a period, and the macro's
``dout0`` pins drive at most 27.6 fF. The floorplan therefore places the
capture registers within 50 um of the ``dout0`` pins. In p03 the placer had
no reason to do so: the 32 one-pin nets of each port pulled less than the
crossbar and gather logic at the middle of the channel.

.. list-table:: Distance from the ``dout0`` pin span to the bank port's registers (um)
   :header-rows: 1

   * - Bank
     - p03 median
     - p03 worst
     - p04 worst capture register
   * - 0
     - 117
     - 507
     - 45
   * - 1
     - 34
     - 88
     - 45
   * - 2
     - 386
     - 478
     - 45
   * - 3
     - 1071
     - 1198
     - 45
   * - 4
     - 139
     - 610
     - 40
   * - 5
     - 14
     - 127
     - 40
   * - 6
     - 332
     - 443
     - 40
   * - 7
     - 1102
     - 1222
     - 40

The floorplan now gives each bank port a region 45 um deep along the span of
its bank's ``dout0`` pins, from 130 um to 540 um from the bank's west edge.
A first try with 60 um regions from 60 um to 560 um left registers up to
138 um away (summed over both axes), since the region reached well past the
pins on the west.

With the regions and the ``test_mode`` change of p03, placed setup slack at
the slow corner was +0.152 ns at 12.5 ns and -0.348 ns at 12.0 ns, with the
worst paths in the solver (``u_seq.u_solve``), the projection, the
accumulator and the Jacobian unit.

Global routing of p04 (met1 to met4, 0.2 adjustment) failed with 146,579
overflowing gcell edges, 22% of the die over capacity, along the gaps of
the lower bank row and over its macros. p05 to p08 traced that to the scan
chains (see p08).
