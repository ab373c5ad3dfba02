p11 to p15: global route and the bank channel
==============================================

Global routing of the p10 clock-tree database with the reserves that speed
up detailed routing on dense blocks (0.6, 0.45, 0.2 and 0.15 on met1 to met4)
overflowed on 5,652 gcell edges. All of it lay in the bank channel, with
the worst at the middle of the channel east of the central gap::

    met1            644796        230411           35.73%             8 /  0 / 7283
    met3            843801        275412           32.64%             2 /  0 / 2189
    Total          2913329        897008           30.79%            10 /  5 / 10442
    [INFO GRT-9011] Tightest area (1642.2, 1683.6) (1669.8, 1711.2) um: 118% of what detailed routing can fill; 0.2% of the die is above 100%.

The SRAMs close met1 to met4 over their whole area, so the channel between
the bank rows has only met1 and met3 for every bus along it. The nets in the
worst gcells were the crossbar's own nets and the repair buffers on the bank
buses. The channel's cells fill at most a quarter of its area (16% in the
crossbar region, 25% in the gather region, 18% in the bank-port regions), so
its cells need little of the met1 reserve for pin access.

The hot spot is at 120 to 150 um east of the west edge of banks 2 and 6.
Their port-0 pins are on met4 at a pitch of about 5 um from 75 to 300 um
east of the west edge, and the buses between the two halves of the channel
pass over them there.

.. list-table:: Global-route trials (overflow after the repair that follows global routing)
   :header-rows: 1

   * - Run
     - Netlist
     - Change
     - Overflowing edges
     - Overflow (tracks)
     - WNS at 12.5 (ns)
   * - p11
     - 7 columns
     - Reserves 0.6, 0.45, 0.2, 0.15
     - 5,652
     - 10,442
     - 0.857
   * - p12
     - 7 columns
     - Reserves 0.45, 0.35, 0.1, 0.1
     - 1,402
     - 2,174
     - 0.263
   * - p13
     - 7, then 4 columns
     - Lower met1 and met2 reserves in the channel, region cuts elsewhere
     - 68 to 2,916
     - 85 to 6,649
     - 0.471 to 0.832
   * - p14
     - 4 columns
     - Reserves 0.25, 0.2, 0.05, 0.05; crossbar cells padded three sites
     - 148 before repair
     - 942 after repair
     - 0.279
   * - p15
     - 4 columns
     - As p14 without padding; crossbar region moved 100 um west
     - 336
     - 416
     - 0.085

p13 set met1 and met2 low on the whole die and cut them again outside the
channel with region adjustments. The router adds a region's cut to the
layer's (a cut of 0.2 over the die took met2 from 20.6% to 40.3% of its
capacity), but on the four-column netlist a row of gcells at the boundary of
two boxes lost over half its vertical capacity (``capacity:7 usage:14`` on
edges at y = 1075 um east of bank 7), which the same reserves without
regions did not show. Region cuts were dropped.

p14 padded the crossbar's cells by three sites in global placement. They
spread from 1376 to 1658 um (10th to 90th percentile) to 1317 to 1723 um,
but the longer nets took 1,230 more repair buffers, most of them in the
same spot, and the overflow grew.

The same reserves on the original floorplan gave 533 overflowing edges and
a setup miss of 1.543 ns on ``u_bank_port2/rdata_q[15]``, the half-period
read path of bank 2, whose ``dout0`` wire had been led round the hot spot.
Detailed routing of that database was stopped. With the crossbar region
ending 100 um east of the west edge of banks 2 and 6 instead of 300 um (p15)
the read paths met again.

None of the trials reached zero overflow at the adjusted capacity. In every
one the router reported that all overflowing edges still had free tracks.
p15 was therefore routed in detail, which finished in 41 s with no
violation, and the same settings are used for p16::

    [INFO DRT-0199]   Number of violations = 0.
    [WARNING DRT-9916] 114 violation(s) among cells, or of supplies at pads, fill and blockages, are not counted (first: Metal Spacing on met1); check_drc lists them.

.. list-table:: p15 routed, extracted with the kit's rules, flow constraints, slow corner (ns)
   :header-rows: 1

   * - Period
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - 12.5
     - 1.426
     - 0.000
     - 0.180
   * - 12.0
     - 0.926
     - 0.000
     - 0.180

On p15 the ``clk`` tree's extracted insertion delay was 2.38 ns at the slow
corner and 0.94 ns at the fast corner, with a skew at the registers of
0.396 ns and 0.165 ns. The registers on port paths were at most 0.200 ns
from the mean at the slow corner, within the 0.3 ns bound.

Not checked on p11 to p15: sign-off, DRC and LVS. The 114 uncounted router
markers were not listed.
