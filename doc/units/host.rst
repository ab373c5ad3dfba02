Host interface and pose output
==============================

The host interface is split by clock. ``pte_ahb_slave`` runs on ``hclk`` and
turns each legal AHB-Lite access into one request. ``pte_host_cdc`` carries
the request into the ``clk`` domain with a four-phase handshake and carries
the answer back. ``pte_regs`` runs on ``clk`` and holds the register map,
the host port of the model memories and the configuration seen by the
engine. ``pte_pose_out`` is the seven-beat pose output on ``clk``. The
behaviour at the ports is given in :doc:`../interface`.

Handshake
---------

The slave raises ``req`` with the address, the write flag and the write
data held in registers. The core side synchronizes ``req``, takes a copy of
the three values, gives ``pte_regs`` a one-cycle ``c_cmd`` and waits for its
one-cycle ``c_done``. It then holds the read data and the error flag in
registers and raises ``ack``. The slave synchronizes ``ack``, ends the data
phase with the held answer and drops ``req``. The core side drops ``ack``
once it sees ``req`` low.

.. list-table::
   :header-rows: 1

   * - Phase
     - ``req``
     - ``ack``
     - Held stable
   * - 1
     - 1
     - 0
     - address, write flag, write data (``hclk`` side)
   * - 2
     - 1
     - 1
     - the above, and read data and error flag (``clk`` side)
   * - 3
     - 0
     - 1
     - read data and error flag
   * - 4
     - 0
     - 0
     - nothing, until ``ack`` is seen low on the ``hclk`` side

The held values change only as their own side raises ``req`` or ``ack``,
and take no reset. The slave loads its three held registers in the cycle it
raises ``req``, not in the address phase, so that an address phase taken
while the core may still read them cannot disturb them. The address phase
is kept in a separate copy (``addr_s``, ``write_s``) until then. A read
raises ``req`` with its address phase. A write raises it one cycle later,
with ``hwdata``.

Synchronizers
-------------

All synchronizers are two-stage ``pte_sync`` instances. None is reset by the
other domain.

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock
     - Input
     - Reset
   * - ``u_cdc.u_req_sync``
     - ``clk``
     - ``u_ahb.req_q``
     - none
   * - ``u_cdc.u_ack_sync``
     - ``hclk``
     - ``u_cdc.ack_q``
     - ``hresetn``
   * - ``u_cdc.u_drained_sync``
     - ``hclk``
     - ``u_cdc.drained``
     - ``hresetn``
   * - ``u_cdc.u_down_sync``
     - ``hclk``
     - ``u_cdc.down_flag``
     - ``hresetn``
   * - ``u_cdc.u_echo_sync``
     - ``clk``
     - ``u_cdc.u_down_sync`` output
     - ``rst_n`` pin
   * - ``u_core_reset``
     - ``clk``
     - ``rst_n`` pin (reset synchronizer)
     - ``rst_n`` pin

The qualified data are the slave's ``write_q``, ``addr_q`` and ``wdata_q``,
loaded into the core side's copies when ``start`` follows from
``u_req_sync``, and the core side's ``rdata_q`` and ``error_q``, loaded into
the slave's ``rdata_q`` and state when ``u_ack_sync`` shows ``ack``.

Resets
------

``u_req_sync`` takes no reset, so its output is a real sample of ``req`` as
soon as the core reset ends. A request starts (``start``) only while
``armed`` is high. The core side clears ``armed`` at its reset and at each
start, and sets it again only in a cycle in which ``req`` is seen low and
``down_flag`` is clear. After a core reset it therefore starts no request
until the slave has seen that reset (``down_flag`` cleared by its echo,
below) and ``req`` has been seen low. A request raised before the slave saw
the reset is never started, and a request is acted on at most once. A
response is given only to a request not seen withdrawn (``armed`` still low
at ``c_done``).

An AHB reset clears ``req`` at once, but the core side sees it low only
after its synchronizer. In that time it can still take the abandoned
request, and after the AHB reset the slave cannot tell whether an ``ack``
that it sees belongs to the abandoned request or to a new one. The core side
therefore reports ``drained`` (``req`` seen low, registered with ``ack``
cleared in the same edge), and the crossing holds ``h_ack`` high after an AHB
reset (``blocked``) until ``drained`` is seen high with ``ack`` low. The
slave raises no request while ``h_ack`` is high, so it cannot read a stale
answer, and it changes its held registers no sooner than four ``hclk``
cycles after the AHB reset ends. The core side takes a request still in its
synchronizer within two ``clk`` cycles of the reset, which is why two
``clk`` periods must be shorter than four ``hclk`` periods.

A core reset sets ``down_flag`` asynchronously from the ``rst_n`` pin. The
flag reaches the slave through ``u_down_sync`` and comes back through
``u_echo_sync``. It is cleared only when the echo is high and the core side
is out of reset (``core_up``), so even a reset of one ``clk`` cycle is held
until the slave has seen it. While the slave sees ``core_down`` it refuses
new accesses and abandons a waiting one with ERROR, unless its ``ack`` has
already been seen. Note that the flag's set input is released before the
synchronized core reset ends, while the flag's data input still holds 1, so
the release cannot upset the flag.

Timing of an access
-------------------

A register read, with ``H`` counting ``hclk`` edges from the address phase
and ``C`` counting ``clk`` edges after ``H0``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - ``H0``
     - Address phase taken, ``req`` and the held registers loaded,
       ``hreadyout`` low
   * - ``C1``, ``C2``
     - ``u_req_sync`` stages, ``start`` in the cycle after ``C2``
   * - ``C3``
     - Command copied, ``c_cmd`` high for one cycle; the register answers in
       that cycle (``c_done``)
   * - ``C4``
     - ``ack`` high, read data and error flag held
   * - next two ``H``
     - ``u_ack_sync`` stages
   * - next ``H``
     - ``req`` low, ``hrdata`` loaded, ``hreadyout`` high (OKAY), or
       ``hresp`` high (first ERROR cycle)

A write adds one ``hclk`` cycle before ``req`` rises. A model memory write
answers one ``clk`` cycle after ``c_cmd``, and a model memory read three,
as the table below shows. At ``clk`` = 12.0 ns and ``hclk`` = 20 ns a
register read has 4 to 6 wait states and a register write 5 to 6.

.. list-table:: Model memory access in ``pte_regs``, ``c_cmd`` in cycle ``k``
   :header-rows: 1

   * - Cycle
     - Read
     - Write
   * - ``k``
     - Address, write flag and data registered
     - same
   * - ``k+1``
     - ``model_req`` high, the memory samples at the end of the cycle
     - ``model_req`` high, ``c_done``
   * - ``k+2``
     - Read data after the falling edge, registered at the end of the cycle
     -
   * - ``k+3``
     - ``c_done`` with the registered word
     -

Registers
---------

``pte_regs`` decodes ``c_addr[12:2]``. A register access is answered in the
cycle of ``c_cmd``, with ``c_rdata`` from a read multiplexer and ``c_error``
from the access checks, so the core side holds both at ``c_done``. A
refused access changes nothing.

The configuration outputs (``num_samples`` to ``pivot_floor``) come from
working copies that load from the host registers at every edge at which
``engine_state`` is 0 or 1 and hold otherwise. ``init_pose`` is a copy of
INIT_POSE0 (bits 31:0) to INIT_POSE5 (bits 191:160) taken by the LOAD_POSE
command, and ``load_pose`` is high for the cycle after it. The sequencer is
expected to leave IDLE in the cycle after ``load_pose``. A read of
LAST_COST_LO copies ``last_cost[47:32]`` into the register that
LAST_COST_HI returns.

Pose output
-----------

``pte_pose_out`` copies ``words`` into its holding registers on ``load``
when no packet is held, and ignores ``load`` otherwise. ``busy`` and
``pose_valid`` are one register. A three-bit beat count selects the word and
marks beat 6 with ``pose_last``. ``pose_data`` is gated with ``pose_valid``
because the holding registers take no reset.

Verification
------------

``tests/unit/host/run.sh`` builds two testbenches in Verilator and runs
them. ``host_tb`` connects the slave, the crossing and the registers to a
pipelined AHB master, a second slave that inserts wait states, the model
memories with their behavioural model and a stand-in for the sequencer. It
checks every command that reaches the registers against the request that
the slave raised (never garbled, never acted on twice), every answer
against a model of the register map, the two-cycle ERROR response, and the
working configuration cycle by cycle. It covers the reset values and
access of every register, every ERROR case, LOAD_POSE, configuration writes
during a window, model memory access, mixed traffic with IDLE and BUSY
transfers, the wait states, each domain's reset at each handshake phase
followed by an access in the first cycle after the reset ends, and a core
reset of one ``clk`` cycle. ``pose_out_tb`` drives packets with random
back-pressure, loads while busy and a core reset in mid-packet.

.. list-table:: Runs
   :header-rows: 1

   * - Bench
     - Runs
     - Result
   * - ``host_tb``
     - seeds 1 to 6 at ``clk`` 12.0 ns, 7 and 8 at 12.5 ns, 9 at 25 ns,
       10 at 36 ns, all with ``hclk`` at 20 ns, then 11 and 12 at ``clk``
       12.222 ns with ``hclk`` at 30.758 ns, and 13 and 14 at ``clk``
       12.222 ns with ``hclk`` at 16 ns
     - pass
   * - ``pose_out_tb``
     - seeds 1 to 4
     - pass

Both benches also pass in the team's four-state simulator (``host_tb``
seeds 3, 5 and 8, ``pose_out_tb`` seeds 1 to 3). A sweep of ``host_tb``
over seeds 20 to 99 at ``clk`` 12.0, 12.25 and 12.5 ns passed. The unit has
not yet been synthesized or simulated at gate level on its own.
