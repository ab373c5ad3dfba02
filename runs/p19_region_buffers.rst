p19: repair buffers in the unit regions, SRAM output buffers
============================================================

p18 left 51 SRAM ``dout0`` pins over their 27.56 fF limit (worst 72.97 fF)
and 51 pins over the 0.75 ns slew limit. The routed database showed the
cause. The buffer that repair had placed for ``u_bank2.u_macro/dout0[22]``
stood at x = 1660 um, while the pin is at x = 1954 um::

    NET _001112_
      u_bank2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 OUTPUT 1536.4 1695.66
      wire37884 sky130_fd_sc_hd__buf_12 INPUT 1658.76 1686.4

The bank ports sit in exclusive regions (1666 to 2076 um for bank 2), and
cells that repair or the tree builder add join no group. Legalization
therefore pushed every new cell that landed in a region out past its edge,
and the SRAM pin drove a 300 um wire to it. At the resized placement, 503
such cells lay inside the regions.

Three changes went in, each judged with the slack and electrical checks of
the sign-off command on the routed block:

1. Before each legalization, a cell that the repair marks as its own
   (source type TIMING) joins the group of the region that it lies in
   (``flow/regions.tcl``).
2. The region test reaches 10 um past the region, because repair puts a
   driver's new buffer on the driver's pin, which for an SRAM output lies on
   the macro edge just outside the region. Each used SRAM output also gets a
   ``buf_4`` just past the halo before repair, and the stub to it is left
   alone (``flow/macro_buffers.tcl``, 320 outputs).
3. Hold repair at the tree and at global route adds ``clkbuf_1`` cells, some
   of which drove long nets to the SRAM ``din0`` pins (up to 1.661 ns of
   slew after step 2). Repair of slew and capacitance now runs again after
   each hold repair.

.. list-table:: Electrical misses at the slow corner
   :header-rows: 1

   * - Layout
     - Capacitance
     - Slew
     - Setup, 12.5 ns
   * - p18
     - 51 pins, 72.97 fF
     - 51 pins, 1.412 ns
     - +1.142 ns
   * - Step 1
     - 13 pins, 49.76 fF
     - 4 pins, 1.606 ns
     - +1.130 ns
   * - Step 1 and the 10 um reach
     - 2 pins, 40.33 fF
     - 40 pins, 1.661 ns (``din0``)
     - +1.295 ns
   * - p19, all three
     - none
     - 1 pin, 0.760 ns
     - +1.063 ns

p19 held hold at +0.081 ns in sign-off. The flow's own report gave +1.184 ns
of setup slack at 12.0 ns. The last slew miss (10 ps over) was left to the
timing ECO. The full sign-off was not run on p19, since the outline changed
next (p20).
