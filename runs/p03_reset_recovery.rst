p03: recovery through the scan reset bypass
============================================

The layout flow's constraints leave ``scan_en`` and ``test_mode`` free, so
that placement and repair see the shift paths. With ``test_mode`` free,
``rst_n`` reaches every reset pin through the bypass multiplexer of
``pte_reset_sync``, and ``test_mode`` itself reaches them through the select
of that multiplexer. On the new outline the worst placed paths were these
recovery checks:

.. code-block:: text

   u_bank_port5       -0.892  u_bank_port5.web_q$_DFF_PP1_/SET_B
   u_bank_port4       -0.889  u_bank_port4.csb_q$_DFF_PP1_/SET_B
   u_dt               -0.869  u_dt.req_pos[6]$_DFFE_PP0P_/RESET_B

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_bank_port5.web_q$_DFF_PP1_
             (recovery check against rising-edge clock clk)
                               3.125    3.125 v input external delay
        1    0.011    0.101    0.435    6.048 ^ _074630_/X (sky130_fd_sc_hd__mux2_4)
                                        13.290   data arrival time
                                        -0.892   slack (VIOLATED)

The path gave ``test_mode`` a quarter of the period, as for the scan data
ports, and then crossed the whole reset tree. ``test_mode`` is set by the
tester before the clocks start, and neither sign-off mode times it (it is
held at 0 in ``func`` and at 1 in ``shift``). The flow's constraints now give
it no share of the period. The bound on ``rst_n`` in the flow was raised
from 10 to 20 ns, because with ``test_mode`` free it drives the whole tree
in the scan capture case, which the tester runs at 25 MHz. In ``func``
``rst_n`` reaches only the synchronizer and the core-down flag and keeps its
10 ns bound.

.. list-table:: Placed setup slack at ss_100C_1v60 (ns)
   :header-rows: 1

   * - Run
     - WNS at 12.5
     - TNS at 12.5
     - WNS at 12.0
     - TNS at 12.0
   * - p03 (``test_mode`` at 3.125 ns)
     - -0.892
     - -47.971
     - -1.267
     - -127.861
   * - p04 (``test_mode`` at 0, bank-port regions)
     - 0.152
     - 0.000
     - -0.348
     - -18.895

p04 also held the bank ports beside their banks (see p04), so the change is
not from the constraint alone.

Sign-off's constraint checks
----------------------------

An early sign-off run on the next placement, with the ``test_mode`` change
but before the bank-port regions, failed the ``sdc`` check. The
locked limits give no port budget in ``func`` to ``hresetn`` or to the scan
data ports, so no input or output delay may be set on them there:

.. code-block:: text

   fail input_delay/func: hresetn: no [[timing.port]] gives input_ns (the SDC has [0, 9] ns as written at ss_100C_1v60); scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
   fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns

In ``func``, ``hresetn`` is now bounded by a 10 ns maximum delay without a
clock, so its recovery is covered there but its removal is timed only by
the flow's constraints, which keep the input delay on ``hclk``. ``scan_in``
is held at 0, since the chains are off in ``func``; a bound on it alone left
the first flip-flop of each chain as an unconstrained endpoint.
``scan_out`` keeps a 10 ns bound. The early runs on p04 and p08 passed
``lock``, ``sdc``, ``constrained``, ``exceptions`` and the tap rule in both
modes.

Open: the reset tree from the bypass is a chain of repair buffers. In p08,
``rst_n`` reaches ``u_regs`` 20.12 ns after the pin, 0.22 ns over the flow's
bound. The functional reset from the synchronizer meets recovery at 12.5 ns,
but the tree should be built as a tree before clock tree synthesis.
