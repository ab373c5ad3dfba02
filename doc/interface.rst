Kedge-PTE interface
===================

Kedge-PTE takes 128 by 128 windows of edge flags on a stream from the edge
detector, tracks the pose of a stored edge model against each window and
sends the pose with a status word on a second stream to the guidance
processor. A host loads the model, the initial pose and the configuration,
and reads the status, through a 32-bit AHB-Lite slave on its own clock. This
chapter gives everything that can be seen at the ports and registers. The
inside of the host interface is described in :doc:`units/host`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - east
     - Core clock, 80 MHz (83.3 MHz at stepping B, 90.9 MHz at steppings
       C, C1 and C2)
   * - ``rst_n``
     - in
     - 1
     - async
     - east
     - Core reset, active low, asserted asynchronously, released inside
       through a synchronizer
   * - ``hclk``
     - in
     - 1
     -
     - south
     - AHB clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - south
     - AHB reset, active low, asserted asynchronously and released
       synchronously to ``hclk``
   * - ``edge_valid``
     - in
     - 1
     - ``clk``
     - west
     - Edge beat valid
   * - ``edge_ready``
     - out
     - 1
     - ``clk``
     - west
     - Edge beat accepted when high with ``edge_valid``
   * - ``edge_first``
     - in
     - 1
     - ``clk``
     - west
     - First beat of a window
   * - ``edge_flags``
     - in
     - 8
     - ``clk``
     - west
     - Eight edge flags, bit 0 the leftmost pixel
   * - ``pose_valid``
     - out
     - 1
     - ``clk``
     - east
     - Pose beat valid
   * - ``pose_ready``
     - in
     - 1
     - ``clk``
     - east
     - Pose beat taken when high with ``pose_valid``
   * - ``pose_last``
     - out
     - 1
     - ``clk``
     - east
     - Seventh beat of a packet, the status word
   * - ``pose_data``
     - out
     - 32
     - ``clk``
     - east
     - Pose beat
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - south
     - Slave select
   * - ``haddr``
     - in
     - 13
     - ``hclk``
     - south
     - Byte address within the 8 KB of the slave
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - south
     - Transfer type
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - south
     - Write when high
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - south
     - Transfer size, only 2 (32 bits) is legal
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - south
     - Write data
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - south
     - Previous transfer on the bus complete
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - south
     - Transfer of this slave complete
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - south
     - Read data
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - south
     - ERROR response when high
   * - ``scan_en``
     - in
     - 1
     - tester
     - south
     - Scan shift enable, also the test enable of the clock gates
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - Test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - tester
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - tester
     - south
     - Scan chain outputs

``scan_en`` and ``test_mode`` must be 0 in functional operation. The two
clocks are asynchronous to each other. The crossing between them is safe
after an AHB reset as long as two ``clk`` periods are shorter than four
``hclk`` periods, which holds with a wide margin at the nominal clocks.

Edge stream
-----------

A window is 2048 beats: 16 beats a row and 128 rows, row 0 first. Bit ``b``
of beat ``k`` is the flag of the pixel in row ``k div 16`` and column
``8 * (k mod 16) + b``. A flag of 1 marks an edge pixel. The first beat of a
window carries ``edge_first`` high and the other 2047 carry it low.

A beat is transferred in a cycle in which ``edge_valid`` and ``edge_ready``
are both high. The source must hold ``edge_flags`` and ``edge_first`` stable
while ``edge_valid`` is high and ``edge_ready`` is low. ``edge_ready`` is a
registered output. It is high only while the engine waits for a window
(engine state WAIT_WINDOW) with ENABLE and MODEL_VALID both 1, or while the
transform still needs beats of the current window, and the input buffer has
room. The forward pass of the transform takes one beat every eight ``clk``
cycles on average, so the stream runs at that rate once the buffer is full.
Between windows ``edge_ready`` stays low for the whole iteration phase and,
when the pose output still holds the previous packet, until that packet has
been taken.

Framing errors are resolved as follows, and each one is counted in
FRAMING_ERRORS:

* A beat without ``edge_first`` that arrives while the engine waits for a
  window is accepted and dropped.
* A beat with ``edge_first`` inside a window is taken as an ordinary beat of
  that window, so a short window is completed by the beats that follow it.
  The remainder of the following window is then dropped beat by beat until
  the next ``edge_first``.

Pose stream
-----------

Every window ends with one packet of seven beats.

.. list-table::
   :header-rows: 1

   * - Beat
     - ``pose_data``
     - Format
   * - 0
     - roll
     - Q4.28 rad
   * - 1
     - pitch
     - Q4.28 rad
   * - 2
     - yaw
     - Q4.28 rad
   * - 3
     - tx
     - Q24.8 model units
   * - 4
     - ty
     - Q24.8 model units
   * - 5
     - tz
     - Q24.8 model units
   * - 6
     - status word, with ``pose_last`` high
     -

The pose is the last accepted pose of the window, with
``R = Rz(yaw) Ry(pitch) Rx(roll)``. It is also the pose from which the next
window starts.

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 3:0
     - code
     - 1 converged by fit, 2 converged by step, 3 iteration limit,
       4 loss (fewer than six samples with a nonzero gradient),
       5 loss (pivot under PIVOT_FLOOR)
   * - 4
     - HELD
     - Stepping C2: 1 when a pass of the window met the step test below
       MIN_ITER and the window went on, else 0 (Held steps). 0 in the base
       and steppings B, C and C1
   * - 15:8
     - passes
     - Passes run in the window
   * - 25:16
     - valid
     - Valid samples of the last accepted pass
   * - 31:26, 7:5
     -
     - 0

A beat is taken in a cycle in which ``pose_valid`` and ``pose_ready`` are
both high. ``pose_valid`` rises in the cycle after the engine loads a packet
and falls after the seventh beat is taken. ``pose_data`` and ``pose_last``
are stable while ``pose_valid`` is high and ``pose_ready`` is low, and read 0
while ``pose_valid`` is low. The receiver may hold ``pose_ready`` low for
any time. The output holds one packet. The engine loads the next packet only
when the previous one has gone and waits in state OUTPUT until then, with
``edge_ready`` low, so no beat of a packet is ever mixed with another.

Host interface
--------------

The slave follows the AMBA 3 AHB-Lite Protocol Specification. It takes an
address phase in a cycle in which ``hsel``, ``hready`` and ``htrans[1]`` are
high. IDLE and BUSY transfers get a zero-wait OKAY response. Only 32-bit
accesses are legal, with ``hsize`` = 2 and ``haddr[1:0]`` = 0. ``hwdata``
must stay valid for the whole data phase, as the protocol requires.

Every legal access crosses to the core domain and back, so the data phase
holds ``hreadyout`` low for several cycles. The table gives the wait states
measured in the unit testbench over random phases of the two clocks, with
``clk`` at 12.0 or 12.5 ns and ``hclk`` at 20 ns. The table holds for
isolated accesses and for accesses back to back. The count grows by about
one ``hclk`` cycle for every 1.6 ``clk`` cycles that the core takes longer.

.. list-table:: Wait states of one access
   :header-rows: 1

   * - Access
     - Wait states
   * - Register read
     - 4 to 6
   * - Register write
     - 5 to 6
   * - Model memory read
     - 6 to 8
   * - Model memory write
     - 6 to 7

An ERROR response takes two cycles, as the protocol defines: ``hresp`` high
with ``hreadyout`` low, then ``hresp`` high with ``hreadyout`` high. A master
may drive the next address phase in the second cycle. An access refused by
the slave itself gets the two ERROR cycles at once, except the first access
after an AHB reset (Resets). An access refused by the registers first has
the wait states of the table. A refused access changes nothing. The ERROR
cases are:

.. list-table::
   :header-rows: 1

   * - Case
     - Refused by
   * - ``hsize`` other than 2, or ``haddr[1:0]`` other than 0
     - slave
   * - Any access while the core domain is in reset (see Resets)
     - slave
   * - Model memory access while CTRL.ENABLE is 1 or the engine is not idle
     - registers
   * - Address in 0x1000 to 0x1FFC that holds no register
     - registers
   * - Write to a read-only register
     - registers
   * - Write to SAMPLES of 0 or above 512, write to MAX_ITER of 0 or above
       255 (the whole 32-bit word is compared)
     - registers
   * - Write to MIN_ITER (steppings C1 and C2) of 0 or above 255, the whole
       32-bit word compared
     - registers
   * - Write to COMMAND with LOAD_POSE set while the engine is not idle
     - registers

``hrdata`` is valid in the last cycle of an OKAY read.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
   * - 0x0000 to 0x07FC
     - Model memory A, sample ``i`` at ``4 * i``: x in bits 15:0, y in
       31:16, 16-bit signed model units
   * - 0x0800 to 0x0FFC
     - Model memory B, sample ``i`` at ``0x800 + 4 * i``: z in 15:0,
       normal ``nx`` in 23:16 and ``ny`` in 31:24 (Q2.6)
   * - 0x1000 to 0x107C
     - Registers
   * - 0x1080 to 0x1FFC
     - None, ERROR

The model memories can be read and written only while CTRL.ENABLE is 0 and
the engine is idle. Their contents are not cleared by any reset.

Registers
---------

Bits not listed read as 0 and are ignored on write. Reset values are those
after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 18 6 14 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x1000
     - ID
     - RO
     - 0x4B505445
     - Block identifier ("KPTE")
   * - 0x1004
     - CTRL
     - RW
     - 0
     - 0 ENABLE, 1 MODEL_VALID
   * - 0x1008
     - STATUS
     - RO
     - 0x20
     - 2:0 engine state, 3 MODEL_VALID, 4 pose loaded, 5 engine idle
   * - 0x100C
     - COMMAND
     - WO
     - 0
     - 0 LOAD_POSE, reads 0
   * - 0x1010 to 0x1024
     - INIT_POSE0 to INIT_POSE5
     - RW
     - 0
     - Initial roll, pitch, yaw (Q4.28 rad) and tx, ty, tz (Q24.8 model
       units)
   * - 0x1030
     - SAMPLES
     - RW
     - 512
     - 9:0 number of model samples, 1 to 512
   * - 0x1034
     - MAX_ITER
     - RW
     - 10
     - 7:0 iteration limit in passes, 1 to 255
   * - 0x1038
     - FOCAL
     - RW
     - 0x0800
     - 15:0 focal length, UQ12.4 pixels (reset 128)
   * - 0x103C
     - CENTER
     - RW
     - 0x3F803F80
     - 15:0 ``cx``, 31:16 ``cy``, UQ8.8 window coordinates (reset 63.5)
   * - 0x1040
     - NEAR_Z
     - RW
     - 0x00001000
     - 31:0 near plane, Q24.8 model units (reset 16)
   * - 0x1044
     - STEP_LIMIT
     - RW
     - 0x00100100
     - 15:0 rotation limit (2\ :sup:`-24` rad), 31:16 translation limit
       (2\ :sup:`-8` model units)
   * - 0x1048
     - FIT_LIMIT
     - RW
     - 4
     - 31:0 fit limit, unsigned
   * - 0x104C
     - LAMBDA
     - RW
     - 0x00120020
     - 15:0 initial damping UQ8.8, 19:16 increase shift, 23:20 decrease
       shift
   * - 0x1050
     - PIVOT_FLOOR
     - RW
     - 0x0010
     - 15:0 pivot floor, UQ2.14
   * - 0x1054
     - MIN_ITER (steppings C1 and C2)
     - RW
     - 1
     - 7:0 first pass at which the step test may end a window, 1 to 255.
       Holds no register, and so answers ERROR, in the base and steppings
       B and C
   * - 0x1060
     - LAST_STATUS
     - RO
     - 0
     - Status word of the last packet, with HELD in bit 4 in stepping C2
       and 0 there in the base and steppings B, C and C1
   * - 0x1064
     - LAST_COST_LO
     - RO
     - 0
     - 31:0 cost of the last accepted pass of the last window
   * - 0x1068
     - LAST_COST_HI
     - RO
     - 0
     - 15:0 cost bits 47:32, as held at the last read of LAST_COST_LO
   * - 0x106C
     - PERF_TRANSFORM
     - RO
     - 0
     - Cycles of the last window transform
   * - 0x1070
     - PERF_ITERATION
     - RO
     - 0
     - Longest iteration of the last window, in cycles
   * - 0x1074
     - PERF_SAMPLE_SPAN
     - RO
     - 0
     - Cycles from the first to the last sample issue of the last pass that
       issued every sample
   * - 0x1078
     - WINDOWS
     - RO
     - 0
     - Windows completed since the core reset
   * - 0x107C
     - FRAMING_ERRORS
     - RO
     - 0
     - 15:0 framing errors on the edge stream since the core reset,
       saturating at 0xFFFF

CTRL and STATUS
~~~~~~~~~~~~~~~

The engine leaves IDLE for WAIT_WINDOW when ENABLE, MODEL_VALID and pose
loaded are all 1. Pose loaded is tested only then. ENABLE and MODEL_VALID
are also tested in WAIT_WINDOW and when a packet is loaded, and either at 0
returns the engine to IDLE. In WAIT_WINDOW a first beat that has already
been taken still starts its window (Requests that meet). The host sets
MODEL_VALID after it has loaded the model memories. The engine states
are:

.. list-table::
   :header-rows: 1

   * - Value
     - State
     - Meaning
   * - 0
     - IDLE
     - Waiting for ENABLE, or for a LOAD_POSE command
   * - 1
     - WAIT_WINDOW
     - Waiting for the first beat of a window
   * - 2
     - TRANSFORM
     - Distance transform of the window
   * - 3
     - ITERATE
     - Levenberg-Marquardt passes and solves
   * - 4
     - OUTPUT
     - Waiting for the pose output to be free
   * - 5
     - LOAD_POSE
     - Converting INIT_POSE0 to INIT_POSE5 into the internal pose

Pose loaded is 0 after a core reset and 1 once a LOAD_POSE command has
completed. Engine idle is 1 in state IDLE only.

COMMAND
~~~~~~~

Writing 1 to LOAD_POSE while the engine is idle starts the conversion of the
INIT_POSE registers into the pose that the next window starts from. The
engine passes through LOAD_POSE and returns to IDLE, and from there to
WAIT_WINDOW if ENABLE and MODEL_VALID are set. The conversion uses the
INIT_POSE values held when the command was written. A write with LOAD_POSE
clear does nothing.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

SAMPLES, MAX_ITER, FOCAL, CENTER, NEAR_Z, STEP_LIMIT, FIT_LIMIT, LAMBDA,
PIVOT_FLOOR and, in steppings C1 and C2, MIN_ITER are read back as written
at once, but the engine works from a copy of them. The copy is loaded from
the registers at every rising edge of ``clk`` at which the engine state is
IDLE or WAIT_WINDOW, and is held in every other state. A window therefore runs with the values that the
registers held in the last cycle of WAIT_WINDOW, before its first beat
started the transform, and keeps them to its end.

A window converges by step when every rotation step is below STEP_LIMIT
bits 15:0 and every translation step below bits 31:16, in absolute value.
It converges by fit when at least six samples are valid and the cost, in
raw residual units squared (the raw residual has one fraction bit), is at
most FIT_LIMIT times SAMPLES. The damping starts at LAMBDA bits 15:0, is
shifted left by bits 19:16 on a rejected pass and right by bits 23:20 on an
accepted pass other than the first of the window, and stays within raw 1 and
0xFFFF.

Minimum passes (steppings C1 and C2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stepping C1 adds MIN_ITER at 0x1054. A pass whose solved step meets the step
test ends the window as converged by step only when the pass count of the
window, this pass included, is at least MIN_ITER. On an earlier pass the step
is treated as one above the limit: the pose is updated and the next pass
runs. The fit test, the loss tests and the iteration limit end a window at
any pass, whatever MIN_ITER holds, so an exact fit on the first pass still
ends by fit. The limit is tested before the solve, so a MIN_ITER at or above
MAX_ITER leaves only fit, loss and the limit to end a window.

MIN_ITER is reset to 1 by a core reset and not by an AHB reset. At 1 every
pass may end by step, and stepping C1 behaves exactly as stepping C. The
engine takes MIN_ITER through its configuration copy like the other
configuration registers, so a write during a window applies from the next
window on. Writes of 0 and of any value above 255 are refused with ERROR and
leave the register unchanged. In the base and steppings B and C the offset
holds no register and answers ERROR, which is how software tells stepping C1
from stepping C.

Held steps (stepping C2)
~~~~~~~~~~~~~~~~~~~~~~~~

Stepping C2 reports in bit 4 of the status word, HELD, whether MIN_ITER
held back a step. HELD is 1 when at least one pass of the window met the
step test with a pass count below MIN_ITER, this pass included, and the
window therefore went on. Such a pass has a step under STEP_LIMIT and no
pivot under PIVOT_FLOOR. HELD is 0 when no pass was held back, whatever
the end code. At the reset value of MIN_ITER no pass is held back, so HELD
is 0 in every window and stepping C2 behaves exactly as stepping C1.

The flag is cleared when the transform of a window starts and set by each
pass that is held back. The packet and LAST_STATUS take it when the packet
is formed, so a packet that waits in the output, and LAST_STATUS, keep the
HELD of their own window while the next window runs.

A core reset clears the flag and LAST_STATUS. The clear of the flag does
not show at the ports, because every window clears it before its packet is
formed, and LAST_STATUS reading 0 is the only sign of the reset. An AHB
reset clears neither. A window in progress during an AHB reset reports
HELD in its packet as it would have without the reset, and LAST_STATUS
keeps its value. No other register, address or field changes.

Status registers
~~~~~~~~~~~~~~~~

LAST_STATUS, LAST_COST_LO, LAST_COST_HI, the PERF registers and WINDOWS
describe the last window that ended. PERF_TRANSFORM counts the cycles from
the start of the transform (``dt_start``) to its end (``dt_done``).
PERF_ITERATION counts, for each
pass, from its first sample issue to the next pass's first sample issue,
or to the load of the pose output after the last pass, and holds the
largest count. A read of LAST_COST_LO also copies cost bits 47:32 into
LAST_COST_HI, so the pair read in that order is one value even when a window
ends between the two reads.

Requests that meet
------------------

The host, the edge stream and the engine share the registers, the model
memories and the pose output. Where requests can meet, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Configuration write during a window
     - Read back at once. The engine takes it at the next IDLE or
       WAIT_WINDOW. A write that reaches the registers in the same cycle as
       a window's first beat starts the transform applies from the window
       after. A host that must know which window uses a value clears
       ENABLE, waits for engine idle, writes, and sets ENABLE again.
   * - INIT_POSE write after LOAD_POSE
     - No effect on the conversion in progress. It is used by the next
       LOAD_POSE.
   * - LOAD_POSE while the engine is not idle
     - ERROR, no effect.
   * - ENABLE cleared in WAIT_WINDOW
     - ``edge_ready`` falls in the next cycle. The engine returns to IDLE
       once ``edge_ready`` is low and no first beat has been taken. A first
       beat that has been taken starts the transform whatever ENABLE and
       MODEL_VALID hold, and that window runs to its end and sends its
       packet.
   * - ENABLE cleared during a window
     - The window runs to its end and sends its packet, then the engine
       returns to IDLE.
   * - ENABLE cleared while the packet waits in OUTPUT
     - The engine waits until the packet is loaded, then returns to IDLE.
   * - MODEL_VALID cleared while the engine runs
     - As ENABLE cleared.
   * - Model memory access while the engine runs
     - ERROR. Host commands reach the registers one at a time, and ENABLE
       changes only by a host write, so a model memory access can never
       meet a pass.
   * - Packet pending while the next window's iterations end
     - The engine waits in OUTPUT with ``edge_ready`` low and loads the new
       packet in a cycle after the old one's last beat is taken.
   * - Status read while a window ends
     - The order is free. Each word returns either the old or the new
       value. LAST_COST_LO then LAST_COST_HI returns one consistent value.
   * - Edge beats while the engine iterates
     - Not accepted (``edge_ready`` low). The source holds them.

Resets
------

Each clock domain has its own reset, and either can be asserted alone.

A core reset (``rst_n`` low) acts at once and lasts until two ``clk`` edges
after ``rst_n`` rises.

* The engine returns to IDLE with pose loaded 0, and every register takes
  its reset value, MODEL_VALID and ENABLE included. The host must load the
  pose, and set MODEL_VALID again, before the engine runs.
* A packet in the pose output is dropped. ``pose_valid`` falls at once, so
  the receiver can see a packet cut short without its ``pose_last`` beat.
  No beat is offered during the reset.
* ``edge_ready`` is low during the reset. Beats in the input buffer and a
  window in progress are lost.
* The model memories keep their contents, but a host write that was in
  progress can be lost or can disturb the addressed word. The host reloads
  the model after a core reset during traffic.
* The slave answers every access with ERROR from at most three ``hclk``
  cycles after ``rst_n`` falls until it has seen the core domain out of
  reset. That is at most three ``hclk`` cycles plus three ``clk`` cycles
  after the core reset ends, or six ``hclk`` cycles plus five ``clk`` cycles
  after ``rst_n`` fell, whichever is later. A reset of a single ``clk``
  cycle is seen in the same way.
* An access in flight when the core reset starts is answered with ERROR, or
  with its normal answer if that had already crossed. An access answered
  ERROR either took effect before the reset or takes no effect at all,
  because after a core reset the crossing starts no request until the slave
  has seen that reset and the request line has been seen low.

An AHB reset (``hresetn`` low) acts at once on the slave only.

* ``hreadyout`` returns high and ``hresp`` low. An access in flight is
  abandoned and gets no answer. The core domain either completes it, once,
  or drops it. It is never acted on twice, and no later access receives its
  answer.
* The first address phase after ``hresetn`` rises is taken. Its data phase
  waits until the core has been seen without the abandoned request, which
  adds about four ``hclk`` cycles. If the core domain is in reset, that
  access is answered ERROR after up to two wait states.
* The engine, the registers, the pose output and the edge stream are not
  affected.

When both resets are applied, as at power-up, the slave answers ERROR until
it has seen the core domain out of reset, at most about six ``hclk`` cycles
plus three ``clk`` cycles after the later of the two releases. The host
reads ID until it returns OKAY before it uses the block.
