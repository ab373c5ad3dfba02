Kedge-PTE specification
=======================

Kedge-PTE tracks the pose of a docking target against a stored edge model.
For each 128 by 128 tracking window the distance-transform unit turns the
incoming edge flags into a 3-4 chamfer distance map held in eight SRAM banks.
The engine then runs Levenberg-Marquardt iterations. Each iteration projects
up to 512 model edge samples with the current pose, gathers the distance and
gradient around every projected sample, accumulates the 6x6 normal equations,
solves the damped system and updates the pose. When the fit or the step
meets its limit, the iteration limit is reached or the track is lost, the
pose and a status word are sent to the guidance processor, and the engine
waits for the next window, starting from the pose it has just sent.

The block is one flat level, ``kedge_pte``, in sky130hd. Ports, registers and
the behaviour seen at them are given in :doc:`interface`. The units are
described in the unit chapters listed at the end of this document. The
review of the plan is kept in :doc:`design_review`.

Frame sequence and throughput
-----------------------------

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Budget (cycles of ``clk``)
   * - Forward pass
     - One pixel a cycle, top row first, consuming the edge stream
     - 16,384
   * - Backward pass
     - One pixel a cycle, bottom row first
     - 16,384
   * - Transform overhead
     - Row turnarounds and pipeline fill, both passes
     - at most 1,232
   * - Iteration, sample phase
     - 512 samples, one every ``ceil(28/COLUMNS)`` cycles
     - 2,048 at seven columns
   * - Iteration, fill and drain
     - Model read to last accumulation
     - about 60
   * - Iteration, solve and update
     - Normalization, damped solve, pose update, tests
     - at most 480

A window transform must finish within 34,000 cycles, counted from the
acceptance of the window's first beat to the last bank write of the backward
pass. An iteration must finish within 2,600 cycles at seven columns, counted
from one pass's first sample issue to the next pass's first sample issue, or
to the load of the pose output after the last pass. At the four columns that
this design uses (below), the sample phase takes 512 x 7 = 3,584 cycles and
the fill, drain and solve budget of the seven-column iteration (2,600 - 2,048
= 552 cycles) is kept, so an iteration must finish within 4,136 cycles and a
sample must be issued at most every 7 cycles. At any ``COLUMNS`` an
iteration of 512 samples must finish within 512 x ceil(28/COLUMNS) + 552
cycles (1,576 at fourteen). The transform of one window and the iterations
of the previous one never overlap, because the banks hold one map. The
pose packet of a window is sent while the next window's transform runs,
since the output holds its own copy.

``COLUMNS`` is the number of multiply-accumulate columns in the accumulator,
4 to 14 allowed (7 in the plan, 4 in this design). A sample gives 28 products (21 of the
symmetric normal matrix, 6 of the right-hand side and the squared residual),
so the sample interval is ``I = ceil(28/COLUMNS)`` cycles. ``I`` is at least 2
at every allowed setting, which the gather schedule relies on.

The requirements estimate the block at about 38,000 cells and set
``COLUMNS`` after the first synthesis to come nearest that size. The first
synthesis gave 72,309 logic cells at 4 columns, 75,994 at 7 and 85,963 at 14
(run p02), so ``COLUMNS`` is 4 and the planned size is corrected to 76,000
cells, the figure that the sign-off limits hold.

Number formats
--------------

``Qm.n`` is a two's complement number with ``m`` integer bits, sign
included, and ``n`` fraction bits; ``UQm.n`` is unsigned. A raw value ``x``
stands for ``x / 2**n``. Every conversion to a narrower format is stated in
the unit chapters, with its rounding and saturation, and the reference model
follows them bit for bit.

.. list-table:: Values that cross between units
   :header-rows: 1

   * - Signal
     - Format
     - Meaning
   * - ``pose_r``
     - 9 x Q2.16, entry ``3*i+j`` at bits ``18k+17:18k``
     - Rotation matrix, camera frame from model frame
   * - ``pose_t``
     - 3 x Q24.8, x at bits 31:0
     - Translation in model units
   * - model word A
     - x in 15:0, y in 31:16, 16-bit integers
     - Sample position in model units
   * - model word B
     - z in 15:0; normal ``nx`` in 23:16 and ``ny`` in 31:24, Q2.6
     - Depth and the edge's normal in the model's x-y plane
   * - ``focal``
     - UQ12.4
     - Focal length in pixels
   * - ``center_x``, ``center_y``
     - UQ8.8
     - Principal point in window coordinates
   * - ``near_z``
     - Q24.8
     - Near plane in model units
   * - ``win_shift``
     - 5-bit integer ``S``
     - ``floor(log2(tz))`` of the integer part of the pose's ``tz`` at the
       window's start, 0 when that is below 1, at most 23
   * - ``proj_u``, ``proj_v``
     - Q10.6, saturated
     - Window column and row of the projected sample
   * - ``proj_xn``, ``proj_yn``
     - Q2.14, saturated
     - ``X/Z`` and ``Y/Z``
   * - ``proj_izs``
     - UQ2.14, saturated
     - ``2**S / Z``
   * - ``proj_nx``, ``proj_ny``
     - Q3.7, saturated
     - The model normal rotated into the image plane:
       ``R00*nx + R01*ny`` and ``R10*nx + R11*ny``
   * - ``gat_d``
     - 8-bit unsigned
     - Distance at the sample's pixel, in chamfer units (3 a pixel step)
   * - ``gat_gx``, ``gat_gy``
     - 9-bit signed
     - ``D(x+1,y) - D(x-1,y)`` and ``D(x,y+1) - D(x,y-1)``
   * - ``jac_row``
     - 6 x Q18 integers
     - Weighted Jacobian row, columns ``wx wy wz tx ty tz``
   * - ``jac_res``
     - 18-bit, one fraction bit
     - Weighted residual, 510 for a dropped sample
   * - ``col_exp``
     - 6 x signed 8-bit
     - Column exponents ``c_k``: a raw Jacobian entry is the true
       derivative times ``2**c_k``
   * - accumulators
     - 28 x 48-bit two's complement
     - Index 0 to 20: ``H_ij`` for ``i <= j``, row by row; 21 to 26:
       ``g_i``; 27: the cost

The camera frame has x to the right, y down and z along the line of sight.
A point ``m`` of the model maps to ``p = R m + t`` and to the window
coordinates ``u = F X/Z + cx`` and ``v = F Y/Z + cy``. A pixel's centre lies
at integer coordinates, so the sample's pixel is ``(floor(u + 1/2),
floor(v + 1/2))``.

The pose is held as a rotation matrix and a translation, so the Jacobian is
taken with respect to a small rotation ``w`` and translation ``d`` in the
camera frame: ``p' = p + w x p + d``. The host loads, and the pose output
reports, roll, pitch and yaw in radians (Q4.28) and the translation (Q24.8),
with ``R = Rz(yaw) Ry(pitch) Rx(roll)``.

Iteration pipeline
------------------

The sequencer issues a sample index every ``I`` cycles (``sample_valid`` for
one cycle) and holds the pose and ``win_shift`` stable for the whole pass.
Every unit after it is a pipeline of fixed latency with a valid pulse for
each sample, in order and with no back-pressure. A sample leaves each unit
at most once every ``I`` cycles because it enters no faster.

1. The projection reads both model memories at the index, forms the
   camera-frame point, and drops the sample when ``Z < near_z``. Only then
   does it form the depth reciprocal and the window coordinates, saturated
   before the window test.
2. The gather unit rounds ``u`` and ``v`` to a pixel and marks the sample out
   of the window unless the pixel lies in rows and columns 1 to 126. It reads
   rows ``v-1``, ``v`` and ``v+1`` in two slots: slot 0 reads the word that
   holds column ``u-1`` and slot 1 the word that holds column ``u+1``. The
   three rows lie in three banks, so no bank sees more than two reads a
   sample and no arbitration is needed.
3. The Jacobian unit forms the weighted residual and Jacobian row. A dropped
   or out-of-window sample gives a zero row and the full residual of 255
   (raw 510), so the cost counts it.
4. The accumulator adds the 28 products of each row with ``COLUMNS``
   multiply-accumulate columns and counts the valid samples and those with a
   nonzero gradient.

Accumulator adds
----------------

Each multiply-accumulate column adds its product into a 48-bit accumulator
in two 24-bit halves, one stage apart (:doc:`units/jacobian`, Accumulator).
The low half registers its carry out in ``carry``. The high half adds
``high_read``, the high word of the slot read in the stage before,
``high_addend``, the upper 12 bits of the product sign-extended to 24, and
``carry``. The upper 12 bits of ``high_addend`` are registers of their own
that each hold a copy of the product's sign. The frozen RTL writes the high
half as a plain sum, which synthesis maps to a partial ripple of full
adders followed by and-or chains.

Stepping C replaces that sum, in each column (``pte_accum``,
``lane[column]``), by a Kogge-Stone parallel-prefix adder of the same
three terms:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Function, for bits ``i`` = 0 to 23
   * - Bit terms
     - ``g[i] = high_read[i] & high_addend[i]`` and
       ``p[i] = high_read[i] ^ high_addend[i]``. Bit 0 takes the carry
       into its generate, ``g[0] | (p[0] & carry)``, and its group
       propagate is 0.
   * - Prefix levels 1 to 5
     - At level ``k`` each bit ``i`` of at least ``2**(k-1)`` merges with
       bit ``j = i - 2**(k-1)``, giving ``G[i] | (P[i] & G[j])`` and
       ``P[i] & P[j]``. The other bits pass unchanged.
   * - Sum
     - The carry into bit ``i`` is the group generate of bits ``i-1`` to 0
       after level 5, and ``carry`` for bit 0. ``sum[i] = p[i] ^ c[i]``.

Five levels cover 24 bits, so the depth grows with the logarithm of the
width. The adder reads every bit of both words, so its sum equals the
frozen RTL's for every register state, reachable or not, and not only for
a ``high_addend`` whose upper bits agree (DR-22). Registers, their names,
widths and cycle behaviour are unchanged and no stage is added, so the
schedule, latency and throughput of the accumulator are those of the base.

Bank and model memory timing
----------------------------

Every bank is read and written through its ``pte_bank_port``, which
registers the request beside the bank. The table gives the cycle in which
each step happens for a request presented in cycle ``k``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Bank read
   * - ``k``
     - The requester drives ``req``, ``addr`` (and ``we``, ``wdata``), and the
       crossbar's ``lane_req`` and ``lane_row``
   * - ``k+1``
     - The bank port's registers drive the macro's pins
   * - ``k+2``
     - The macro samples its pins at the rising edge; read data appears
       after the falling edge
   * - ``k+3``
     - The bank port's capture register holds the word
   * - ``k+4``
     - The crossbar's lane registers hold the three rows

The capture register loads only after a read and holds otherwise. A write
presented in cycle ``k`` is seen by a read presented in cycle ``k+1`` or
later. ``lane_row`` names the centre row: ``lane_up`` carries bank
``(row-1) mod 8``, ``lane_mid`` bank ``row mod 8`` and ``lane_down`` bank
``(row+1) mod 8``. The distance transform owns the banks while ``sel_dt`` is
high and the gather unit otherwise.

Bank ``k`` holds rows ``k``, ``k+8``, and so on. The word of row ``y`` and
column ``x`` is at address ``(y div 8) * 32 + (x div 4)``, and byte ``b`` of
it holds column ``4 * (x div 4) + b``.

The model memories are driven straight from the projection's registers, or
from the register block's while the engine is idle. A read presented in
cycle ``k`` is sampled at the start of cycle ``k+1`` and must be registered
at the start of cycle ``k+2``.

Levenberg-Marquardt sequence
----------------------------

A window starts from the current pose ``P``. The first pass evaluates it and
is always accepted. After each pass:

1. A pass other than the first is accepted when its cost is below the cost
   of the last accepted pass. On the acceptance of such a pass the damping
   is divided by its step factor. The pose, cost and normalized normal
   equations of an accepted pass, the first included, are kept. On
   rejection the damping is multiplied by its step factor and the kept
   equations are solved again, with no further pass.
2. For an accepted pass: when at least six samples are valid and the cost is
   at most the fit limit times the number of samples, the window ends as
   converged by fit. Otherwise, when fewer than six samples have a nonzero
   gradient, the window ends with a loss status.
3. When the pass count reaches the iteration limit, the window ends with the
   limit status, and no further solve is made.
4. The kept equations are solved with the current damping. A pivot under the
   floor ends the window with a loss status. A step whose rotation entries
   are all under the rotation limit and whose translation entries are all
   under the translation limit (register STEP_LIMIT) ends the window as
   converged by step. In stepping C1 it does so only from the MIN_ITER-th
   pass of the window on, counting every pass so far and this one. In
   stepping C2 a pass whose step is held back in this way sets the flag
   HELD. Otherwise the pose is updated from the last accepted pose and the
   next pass runs.

Every window ends by sending the last accepted pose, which is also the pose
that the next window starts from. The cost counts every sample that is
dropped or out of the window at the full residual, so a step cannot lower
the cost by pushing samples out of the window.

The pose is followed by a status word, which gives the end code (1 fit,
2 step, 3 limit, 4 loss by gradient, 5 loss by pivot), the pass count and
the valid samples of the last accepted pass (:doc:`interface`, Pose stream).
In stepping C2 bit 4 of the status word is HELD. It is 1 when at least one
pass of the window met the step test of step 4 with a pass count below
MIN_ITER, so that the window went on, and 0 otherwise. The flag is cleared
when the transform of a window starts, and LAST_STATUS copies the status
word, HELD included, when the packet is formed. A packet that waits in the
output therefore keeps the HELD of its own window while the next window
runs. At MIN_ITER 1 no step is held back and HELD is 0 in every window, so
stepping C1's runs and figures stand for stepping C2. In the base and
steppings B, C and C1 the bit is 0.

Timing plan
-----------

Every stage is built for 12.0 ns, the stepping-B period, because the RTL is
frozen before the raise. At the slow corner a scan flip-flop has about
0.72 ns of clock-to-output and 0.48 ns of setup, so a stage leaves
(12.0 - 0.36 - 0.48) / 1.05 - 0.72 = 9.9 ns after the setup uncertainty and
5% OCV. Clock skew and wire take their share of that, so the logic of a
stage is held to 9.0 ns, about seven full-adder levels at 1.2 ns each.
Multipliers wider than 8 by 8 take two stages, and the 48-bit accumulator
adds are split at 24 bits with a registered carry.

A bank read has half a period: the macro gives its data after the falling
edge, 6.25 ns at 80 MHz, 6.0 ns at 83.3 MHz and 5.5 ns at 90.9 MHz, for its
clock-to-output, a short wire and the capture register's setup. The capture
register is placed beside the macro's ``dout0`` pins for that reason, and
the word then takes a full cycle to the crossbar.

The base layout is repaired with a setup margin of 0.3 ns at 12.5 ns, so
the stepping-B round starts from paths within reach of sizing, and it is
also reported at 12.0 ns in runs/. The raise to 12.0 ns is made by a
timing ECO on the routed database (:doc:`physical`, Timing ECO). Stepping C
is repaired and reported at its own period of 11.0 ns, and the same ECO,
run once on its routed database, mends its last slew miss.

Revisions
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk`` period
     - Layout
     - Status
   * - Base
     - 12.5 ns (80 MHz)
     - Layout flow from the frozen RTL
     - Signed off on the mended RTL (p37)
   * - Stepping B
     - 12.0 ns (83.3 MHz)
     - One timing ECO round on the routed base
     - Signed off on the mended RTL (p38)
   * - Stepping C
     - 11.0 ns (90.9 MHz)
     - All-layer revision, layout flow at 11.0 ns from the frozen RTL with
       the stepping-C patch
     - Signed off on the mended RTL (p37)
   * - Stepping C1
     - 11.0 ns (90.9 MHz)
     - Functional ECO on stepping C's routed database: register MIN_ITER
       and spare cells
     - Built on the mended RTL, not signed off: the mutant draw misses by
       one equivalent mutant that the sign-off's proof leaves undecided
       (p38)
   * - Stepping C2
     - 11.0 ns (90.9 MHz)
     - Metal-only ECO on stepping C1's spare cells: status bit HELD
     - Signed off on the mended RTL (p38)

Stepping C runs ``clk`` at 11.0 ns, and every other target is the base's:
port budgets in nanoseconds, uncertainty, corners and OCV, hold, IR drop,
outline, keep-out, layers, scan and throughput in cycles. It is synthesized,
placed, clocked and routed anew from the patched RTL (Accumulator adds), and
is pin-compatible with the base (:doc:`physical`, Stepping C). Release 1.1
had tried 11.0 ns by timing ECO rounds on stepping B and missed by
0.147 ns, with 22 of the 23 late endpoints in the accumulator's high words
(``runs/p26_stepping_c.rst``).

Stepping C1 adds one register to stepping C and keeps every target. In base,
B and C a window ends by step on the first pass whose solved step is below
STEP_LIMIT, so a heavily damped first pass can end a window with a poor
pose. MIN_ITER sets the first pass at which the step test may end a window
(Levenberg-Marquardt sequence, step 4). The fit test, the loss tests and the
limit are not gated, since a gated fit would turn an exact fit into a loss
or into a zero step reported as converged. At its reset value of 1 stepping
C1 behaves exactly as stepping C, so stepping C's runs, figures and
throughput stand for it. Its RTL is the frozen RTL with stepping C's patch
and then ``eco/stepping_c1/min_iter.patch`` (register file, pass decision
and the top-level connection), and its layout is a functional ECO on
stepping C's routed database (:doc:`physical`, Stepping C1). The change adds
16 registers, a compare of the pass count with MIN_ITER and one entry of the
read multiplexer, and its new paths must close at 11.0 ns in place within
0.1 ns of stepping C's setup and hold slack.

Stepping C stage budget
~~~~~~~~~~~~~~~~~~~~~~~

At 11.0 ns a register-to-register stage is held to an arrival limit. The
data must arrive, counted from the launch clock edge with the 5% late derate
applied, by 11.0 - 0.36 - 0.66 = 9.98 ns less the net skew of the pair. Here
0.36 ns is the setup uncertainty and 0.66 ns the setup of ``sdfrtp`` for a
falling D at the slow corner, as measured in p26. The net skew is the time
by which the capture clock arrives before the launch clock, less the
reconvergence credit of their common branch. The arrival already contains
the launch register's clock-to-output and the derate, so neither is taken
off the limit again (DR-24).

The worst path of the release 1.1 layout, from ``u_accum.lane[2].carry`` to
``u_accum.accumulator[10].used.high[23]``, arrived at 10.07 ns with 0.19 ns
of net skew, against a limit of 9.79 ns. The high-half add must therefore
save at least 0.3 ns. It is planned to save 1.0 ns, so that the derate on the
clock branches that launch and capture do not share (about 0.1 ns for each
nanosecond of such branch) and the wires of the new layout fit as well.

The table compares the two forms on synthesized netlists, with ideal
clocks, no wires, the slow corner and the 5% late derate. The path runs from
the carry register to any high-word register of its column, in the worst
column.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Arrival
     - Cells on the path
     - Carry structure
   * - Frozen RTL, synthesized for the base
     - 10.139 ns
     - 26
     - Five ``fa_2`` and one ``fa_1`` carry stages, then ``a21o`` chains
   * - Patched RTL, synthesized at 11.0 ns
     - 7.718 ns
     - 29
     - One ``fa_1`` at bit 0, then and-or prefix gates

The synthesized add saves 2.42 ns on this path. The two netlists were
synthesized for different periods.

On the routed layouts, timed at 11.0 ns with extracted wires, the worst
high-word path of stepping C runs from ``u_accum.lane[1].high_addend[0]``
to ``u_accum.accumulator[1].used.high[22]``. Its data arrive 9.010 ns
after the launch clock, with a net skew of 0.06 ns, against a limit of
9.92 ns, and the path keeps +0.906 ns of slack (p28). The base's worst
path, timed the same way, arrives 10.154 ns after its launch clock with
0.19 ns of net skew and misses by 0.345 ns, so the add saves 1.14 ns on
the routed path against the 0.3 ns that the budget needs. The arrival after
placement was not reported.

The pose outputs have 11.0 - 6.0 - 0.36 = 4.64 ns from the clock edge at the
beat registers. The flow repairs them at 11.0 ns by sizing and buffering
the beat multiplexer and the output drivers, and the clock tree must add no
latency to the pose registers' branch (DR-23). In p28 the pose registers
arrive at most 0.062 ns after the mean of the tree, and the worst pose
output keeps +1.064 ns at sign-off.

Floorplan and clocking
----------------------

The die is a rectangle 1.4 times as wide as tall, at 45% utilization of
the core less the PLL keep-out. The eight banks stand in two rows of four
across the north half with their port-0 pins facing a shared channel, which
holds the bank ports and the crossbar. The model memories stand at the south
edge under the projection unit. The core clock enters on the east edge just
below the keep-out, and its tree reaches every register and SRAM clock pin.
The ``hclk`` tree stays in the south-east, where the host interface is
placed. Stepping C keeps this floorplan and builds its own clock tree.
Sizes, margins and their derivation are given in :doc:`physical`.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``clk``
     - 80 MHz, 83.3 MHz at stepping B, 90.9 MHz at stepping C
     - Everything but the AHB slave
   * - ``hclk``
     - 50 MHz, asynchronous to ``clk``
     - AHB slave and the host side of the crossing

``rst_n`` is asserted asynchronously and released through ``pte_reset_sync``
on ``clk``, which ``test_mode`` bypasses. ``hresetn`` must be released
synchronously to ``hclk``, as AHB requires, and is used directly by the
``hclk`` domain so that the slave takes the first address phase after it.
The reset behaviour seen at the ports is given in :doc:`interface`.

A core reset clears HELD and LAST_STATUS. The clear of the flag cannot be
seen at the ports, because every window clears it when its transform
starts, before its packet is formed, so LAST_STATUS reading 0 is the only
sign of it. An AHB reset acts on the slave alone and clears neither. A
window in progress during an AHB reset still reports HELD in its packet, and
LAST_STATUS keeps the status word of the last packet.

Four clock gates (``sky130_fd_sc_hd__sdlclkp`` behind ``pte_clock_gate``)
stop the distance transform, the projection and gather, the Jacobian and
accumulator, and the solver while they are idle. Their test enable is
``scan_en``.

Units
-----

.. toctree::

   interface
   physical
   verification
   test_checks
   equivalence
   design_review
   units/host
   units/transform
   units/projection
   units/jacobian
   units/sequencer
