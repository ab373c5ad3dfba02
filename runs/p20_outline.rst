p20: outline derived at RTL freeze
==================================

The outline had been fixed from the seven-column trial synthesis. At RTL
freeze it was derived again from the routed area of p19 (3,920,227 um2): at
45% of the core less the keep-out, and 1.4 to 1, the core is 7633 sites by
922 rows (3511.18 by 2507.84 um) and the die 3531.42 by 2529.60 um. The
derivation is in the physical design document, under Outline. The macros,
regions, pins and grid follow the core by their scripts, and the power
sources of the sign-off configuration were generated again from the placed
DEF.

.. list-table:: p19 against p20
   :header-rows: 1

   * - Figure
     - p19
     - p20
   * - Die
     - 3457.82 by 2469.76 um
     - 3531.42 by 2529.60 um
   * - Cell and macro area after routing
     - 3,920,227 um2
     - 3,900,923 um2
   * - Utilization of the core less the keep-out
     - 47.1% routed
     - 43.3% placed, 44.8% routed
   * - Flow setup slack at the slow corner, 12.0 ns
     - +1.184 ns
     - +0.943 ns
   * - Sign-off setup slack, 12.5 ns
     - +1.063 ns
     - +0.228 ns
   * - Sign-off hold slack
     - +0.081 ns
     - +0.121 ns
   * - Slew misses at the slow corner
     - 1 pin, 0.760 ns
     - 1 pin, 0.774 ns

The sign-off setup figure fell because its worst path changed. It is now the
functional bound of 10 ns from the last register of chain 5
(``u_bank_port3/rdata_q[21]``) to ``scan_out[5]`` on the south edge, which
takes 9.772 ns across the die::

    u_bank_port3/rdata_q[21]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
    scan_out[5] (output port)
      9.7723   data arrival time
     10.0000   data required time
      0.2277   slack (MET)

That bound does not depend on the clock period. The register-to-register
paths kept more than 1.4 ns. Router violations and antenna violations were
0 after detailed routing, and global routing ended without overflow.
