p18: second full sign-off, with the fixes from p17
==================================================

p18 rebuilt the layout from the floorplan with the fixes of p17 (scan-output
buffer names, repair margins of 50% on capacitance and 30% on slew) and ran
the full sign-off with ``--record``, with the crossing entries, the
register-file entry and the shift constraints that cut each domain's
``scan_en`` delay from the other domain.

.. list-table:: p17 against p18
   :header-rows: 1

   * - Figure
     - p17
     - p18
   * - Cell and macro area after routing
     - 3,921,592 um2
     - 3,908,523 um2
   * - Sign-off setup slack, 12.5 ns, worst of modes and corners
     - +0.907 ns
     - +1.142 ns
   * - Sign-off hold slack, worst of modes and corners
     - -2.401 ns (shift)
     - +0.122 ns
   * - Flow setup slack at 12.0 ns, slow corner
     - +1.210 ns
     - +1.330 ns
   * - clk skew at the slow corner, port registers from the mean
     - 0.725 ns, 0.165 ns
     - 0.503 ns, 0.210 ns
   * - Worst capacitance over the limit (SRAM ``dout0``)
     - 63.99 fF
     - 72.97 fF
   * - Worst slew over 0.75 ns
     - 1.231 ns
     - 1.412 ns
   * - Power (workload activity, typical SRAM data)
     - not run
     - 112.52 mW

Sign-off passed 25 checks, crossings, parasitics, power, IR drop, slack,
rtl, drc and lvs among them. The power and IR figures rest on the SRAM's
typical-only view and its stated 5 mW, so they are estimates. It failed::

    FAIL  electrical   capacitance/func/ss_100C_1v60: 51 pins over; worst u_bank2.u_macro/dout0[22] 72.97 fF (at most 27.56)
                       slew/func/ss_100C_1v60: 51 pins over; worst u_xbar/_0889_/A2 1.412 ns (at most 0.75)
    FAIL  constrained  crossings/shift: clk to hclk: no bound on the paths to u_ahb.addr_q[10]$_DFFE_PP_/SCE ... and 99 more

The repair margins did not reach the ``dout0`` nets: the routed load grew
rather than fell, so the buffers that repair places are not close enough to
the pins. The cause is not yet found and the item stays open.

Cutting the two ``scan_en`` delays from the other domain left the paths
through ``scan_en`` between the clocks without any bound. The shift
constraints now time ``scan_en`` against clk alone, which bounds them.
The early check on the placed design passes with that change; the full run
has not been repeated.
