p32: stepping C1's finished change judged at global route
=========================================================

Stepping C1's trials (p30) were judged on the routed database, since a
detailed route of the touched nets took under a minute; the only global-
route view recorded there was that of the first incremental route, before
any repair (-10.349 ns). This run judges the finished change at global
route after the fact, as the change would have been judged before its last
detailed route, and sets it against stepping C's final layout treated the
same way. It changes no layout.

``make route-reports-c1`` now also runs ``flow/eco_c1_grt_final.tcl``
twice at eight threads, on the working build, whose layouts equal those of
release 1.3 (p31):

- on ``3_grt_repair.odb``, stepping C1's database after the global route of
  its last repair round and before that round's detailed route;
- on stepping C's final database (``stepping_c_eco/6_final.odb``).

Each time the script takes the fill and every signal wire off (105,536
nets in C1, 104,595 in C), routes the whole netlist globally with the
layout's own layer settings (``flow/route_layers.tcl``), and times it at
ss with the functional constraints at 11.0 ns on the global routes'
parasitics. It then reads the router's congestion report, four lines a
gcell edge, and stops on a line of any other form. The new cells are those
that stepping C's list (``eco_c1_cells.txt``) does not hold: 1,898 with
1,839 nets.

.. list-table:: The whole netlist routed globally anew, ss, 11.0 ns
   :header-rows: 1

   * - Figure
     - Stepping C
     - Stepping C1
   * - Overflow after the router's passes
     - 183 tracks on 180 gcell edges, every edge with free tracks
     - 130 tracks on 130 gcell edges, every edge with free tracks
   * - Tightest area
     - (1518.0, 1794.0) to (1545.6, 1821.6) um, 112%; 0.8% of the die above 100%
     - (1518.0, 1697.4) to (1545.6, 1725.0) um, 112%; 0.8% of the die above 100%
   * - Edges in the congestion report
     - 154
     - 117
   * - Of these, with a net of a new cell
     - -
     - 5
   * - Within 20 um of a new cell
     - -
     - 20
   * - Worst setup slack
     - +0.650 ns
     - +0.365 ns
   * - Total negative slack
     - 0
     - 0
   * - Worst hold slack at ss
     - +0.511 ns
     - +0.252 ns
   * - Slew misses on the estimates
     - 13
     - 44

The congestion lies where stepping C has it: 27 of C1's reported edges and
29 of C's are in a column at x = 1538.7 to 1545.6 um, y = 1697 to 1980 um,
over the left part of bank 5 and the channel above it; the two layouts'
totals differ by the router's run-to-run spread on a netlist routed from
nothing. Of the 20 edges within 20 um of a new cell, three lie at
x = 2132 um, y = 462 to 476 um, one track over each, where the new read
path of ``u_cdc.rdata_q`` meets the host crossing, and carry the change's
nets (``eco_c1_37_net`` and ``eco_c1_67_net`` among them). The other 17
lie in the crowded column beside spare cluster ``spare_8_6``, its clock
buffer ``eco_c1_clock_spare_8_6_3`` and two repair buffers of the ECO
(``hold43733``, ``load_slew43524``); two of them, one track over each,
carry a new net (``spare_8_6_q``, the spare flip-flop's scan link, and
``net40039``). The new cells were listed from the final DEF and the edges'
nets from the congestion report by a short script outside the flow.

The worst setup path at global route starts, as the routed worst path of
the new logic does, at ``u_cdc.addr_q[4]``: it reads offset 0x1054 through
the host read multiplexer into ``u_cdc.rdata_q[2]`` at +0.365 ns, followed
by ``rdata_q[0]`` (+0.616), ``rdata_q[7]`` (+0.765) and ``u_seq.code[1]``
(+0.836, the step test). The sign-off (p30) times the worst routed path of
the new logic, to ``rdata_q[5]``, at +0.758 ns, and stepping C's worst path
moves from +0.650 ns at global route to +0.773 ns signed off. Judged at
global route, the finished change met timing with 0.365 ns to spare, and
its nets crossed five overflowing edges, one track over each: it would have
gone to detailed routing as it did.

What this does not show: the trials themselves (p30, trials 1 to 9) were
not judged this way, and the global route here is of the whole netlist
from nothing, not the incremental route the change used, so its
congestion is that of the netlist and placement rather than of the routes
the change kept. Hold is read at ss only; the fast corner is left to the
sign-off. The report's parser stops on a line it does not know, but it was
not run on a malformed report.

.. code-block:: none

   # 3_grt_repair.odb, routed globally anew with the layout's layer settings, ss, global-route parasitics, clk at 11.0 ns
   nets routed globally anew: 105536; new cells: 1898, their nets: 1839
   overflowing gcell edges: 117, with a net of a new cell: 5, within 20.0 um of a new cell: 20
   worst setup slack 0.365 ns, total negative slack 0.000 ns, worst hold slack at ss 0.252 ns, slew misses 44, capacitance misses 0
   # 6_final.odb, routed globally anew with the layout's layer settings, ss, global-route parasitics, clk at 11.0 ns
   nets routed globally anew: 104595; new cells: 0, their nets: 0
   overflowing gcell edges: 154, with a net of a new cell: 0, within 20.0 um of a new cell: 0
   worst setup slack 0.650 ns, total negative slack 0.000 ns, worst hold slack at ss 0.511 ns, slew misses 13, capacitance misses 0
