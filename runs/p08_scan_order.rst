p08: scan chain order and routing congestion
=============================================

After p04 the placement was routed globally (met1 to met4, adjustment 0.2)
to judge congestion before handing over. Every try overflowed, with the
overflow in the 60 um gaps of the lower bank row, in the west strip and
over the lower macros, where there are almost no tracks:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflowing gcell edges
     - Die over capacity
     - Wire length (m)
   * - p04
     - Density 0.55, bank-port regions
     - 146,579
     - 22%
     - 13.3
   * - p05
     - Density 0.35
     - 112,080
     - 23%
     - 14.4
   * - p06
     - Exclusive regions for the transform, crossbar and gather units, rest of the channel closed
     - 142,696
     - 22%
     - 14.7
   * - p07
     - As p06, with the channel units kept as modules so that the regions take all their cells
     - 190,055
     - 29%
     - 16.5
   * - p08
     - Scan chains ordered by band, then by position within the band
     - 36
     - 0%
     - 8.0

The nets on the overflowing edges were two-pin nets from a scan output or a
repair buffer to a scan data pin, for example ``load_slew32098`` to
``u_accum.lane[6].partial_high[5]$_DFFE_PP_/SCD``, running from the channel
to the logic band. Tracing the chains in the placed DEF showed each core
chain crossing the lower bank row 358 to 557 times, with 620 to 910 mm of
wire a chain. The stitching script sorted each strip by x and only then by
its 40 um band, so every chain ran up and down the full height of the die.
With the sort keys in the intended order the chains snake through the bands
from south to north and cross the bank rows only where a strip does.

.. list-table:: Placed timing at ss_100C_1v60, flow constraints, 5% OCV (ns)
   :header-rows: 1

   * - Run
     - WNS at 12.5
     - TNS at 12.5
     - WNS at 12.0
     - TNS at 12.0
     - Hold WNS
   * - p04
     - 0.152
     - 0.000
     - -0.348
     - -18.895
     - -0.345
   * - p08
     - -0.257
     - -7.279
     - -0.757
     - -52.177
     - -0.318

p09 repeated p08 at a placement density of 0.55. Global routing overflowed
on 734 gcell edges (7.2 m of wire), and one Jacobian path, from
``u_jacobian.gy_sum[0]`` to ``u_jacobian.s2_minus[15]``, arrived at 16.27 ns,
so the worst slack at 12.5 ns fell to -4.419 ns (TNS -43.250). The flow
stays at 0.35, which reproduced the p08 figures exactly.

p08 keeps the channel layout of p07: the distance transform at the west end
of the channel, the crossbar at its middle, the gather unit east of the
crossbar, and the rest of the channel closed to global placement. The
worst placed paths at 12.0 ns are:

.. code-block:: text

   u_seq.u_solve.idx_i[2] -> u_seq.u_solve.idx_j[1]          arrival 11.68  slack -0.76  41 cells
   u_gather/offset_3[1] -> u_gather/out_gy[7]                arrival 11.20  slack -0.24  7 full adders in a row
   u_accum.phase[0] -> u_accum.lane[0].partial_middle[24]    arrival 11.33  slack -0.18
   u_project.word_b[13] -> u_project.point[0][28]            arrival 11.31  slack -0.16

These are logic depth within the units, not wire: the solver's index
compare and register-file read, the gather unit's ripple subtraction for the
gradient, an accumulator partial sum and the projection's product. The
hold misses are ``hresetn`` removal at ``u_ahb`` with ideal clocks, which
hold repair after the clock tree is expected to mend.

A first estimate of the static drop was made on the p08 placement at the
typical corner, with every input toggling once in ten cycles of a 12.0 ns
clock and no clock tree. The cells and the SRAMs' own Liberty gave 45.2 mW,
of which the ten SRAMs took 23.2 mW, and the drop from the met5 strap ends
was 6.6 mV on VDD and 6.7 mV on VSS (0.37% of each rail). With 5 mW for each
SRAM, as the sign-off limits assume, the power is about 72 mW and the drop,
which scales with it, about 0.6%. This is an estimate. The sign-off drop
comes from the workload after routing.

Not checked: detailed routing, DRC, sign-off IR drop and timing after the
clock tree, timing at the fast corner. The p05 to p07 placements were not
timed.
