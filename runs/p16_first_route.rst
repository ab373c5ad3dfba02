p16: first routed block from synthesis
======================================

p16 is the whole flow from synthesis to GDS on the four-column RTL as
committed at ``ac3effe``, with the flow of p15: reset and scan-enable trees
before the clock tree, a tree skew bound of 0.2 ns, layer reserves of 0.25,
0.2, 0.05 and 0.05, antenna repair with a 30% margin, and the crossbar region
ending 100 um east of the west edge of banks 2 and 6. It took 11 minutes on
eight threads, of which synthesis took 2.5 and detailed routing 39 s.

The first build wrote a buffer of the core reset tree and the net it drives
under the same name, ``core_reset_tree_0_0``, which the odb database allows
and Verilog does not. Sign-off stopped reading the final netlist::

    ERROR: Cannot add cell `\core_reset_tree_0_0' because a signal with the same name was already created

The tree buffers now carry the suffix ``_buffer``, and the layout was
rebuilt from the clock tree on. Placement and routing were unchanged.

.. list-table:: p16
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells (no fill or taps)
     - 96,563, of which 11,723 registers
   * - Cell and macro area
     - 3,774,895 um2
   * - Utilization of the core less the keep-out
     - 45.4%
   * - Overflow after global routing and its repair
     - 26 gcell edges, 26 tracks, all with free tracks
   * - Router violations after detailed routing
     - 0 (114 markers inside cells not counted by the router)
   * - Antenna violations after detailed routing
     - 0

.. list-table:: p16 timing, extracted with the kit's maximum rules, flow constraints, slow corner (ns)
   :header-rows: 1

   * - Period
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - 12.5
     - 1.500
     - 0.000
     - 0.081
   * - 12.0
     - 1.000
     - 0.000
     - 0.081

The worst endpoints at 12.0 ns are the SRAM control and address pins
(``u_bank1.u_macro/web0`` and the like, at about 10 ns of slack) and the
port-path registers, all with over 1.7 ns to spare, so the half-period read
paths met with 1.86 ns (``u_bank_port2/rdata_q[18]``).

.. list-table:: p16 clock report after routing (ns)
   :header-rows: 1

   * - Corner
     - ``clk`` insertion
     - ``clk`` skew at registers
     - Port registers, farthest from mean
     - ``hclk`` insertion
   * - Slow
     - 2.135 to 2.896
     - 0.761
     - 0.344 (``u_pose_out.held[114]``)
     - 0.461 to 0.473
   * - Fast
     - 0.830 to 1.088
     - 0.258
     - 0.111
     - 0.188 to 0.196

The tree builder's estimate of the ``clk`` tree, 4.07 to 4.10 ns with 33 ps
of skew, did not hold after routing. The skew grew to 0.761 ns at the slow
corner, with the sequencer, the pose output and the registers late (2.7 to
2.9 ns) and the SRAMs and the distance transform early (2.1 to 2.4 ns). One
pose-output register lies 0.344 ns from the mean, over the 0.3 ns of 2% of
the period.
