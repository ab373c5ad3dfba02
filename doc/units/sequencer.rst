Sequencer, solver and CORDIC
============================

The sequencer ``pte_lm_seq`` runs the engine: it takes a window from the edge
stream into the distance transform, runs the Levenberg-Marquardt passes over
the model samples, and hands the pose packet to the pose output. Two units sit
inside it. ``pte_solve`` runs on ``clk_solve`` and holds the pose, the kept
normal equations and a sequential multiply-accumulate datapath that normalizes
and solves the equations and updates the pose. ``pte_cordic`` runs on ``clk``
and converts between angles and the rotation matrix. The reference model is
``model/lm.py`` (``load_pose``, ``run_window``, ``track_window``), which the
RTL matches bit for bit.

Engine states
-------------

.. list-table::
   :header-rows: 1

   * - ``engine_state``
     - State
     - Leaves when
   * - 0
     - IDLE
     - ``load_pose`` (to LOAD_POSE), or ENABLE, MODEL_VALID and
       ``pose_loaded`` all 1 (to WAIT_WINDOW)
   * - 1
     - WAIT_WINDOW
     - the head beat is valid and marked first: ``dt_start`` is asserted for
       that cycle (to TRANSFORM), whatever ENABLE and MODEL_VALID hold.
       Otherwise ENABLE or MODEL_VALID at 0 with ``edge_ready`` low (to
       IDLE)
   * - 2
     - TRANSFORM
     - ``dt_done`` (to ITERATE)
   * - 3
     - ITERATE
     - the window has ended and its angle conversion is finished (to OUTPUT)
   * - 4
     - OUTPUT
     - ``out_busy`` is low: ``out_load`` is asserted for that cycle, and the
       engine goes to WAIT_WINDOW, or to IDLE when ENABLE or MODEL_VALID is 0
   * - 5
     - LOAD_POSE
     - the CORDIC has written the matrix (to IDLE, with ``pose_loaded`` set)

``accept_window`` and ``sel_dt`` are high in WAIT_WINDOW and TRANSFORM, and
the edge input keeps its buffer while ``accept_window`` is high.
``take_beats``, which allows the edge input to take beats, is high in
TRANSFORM, and in WAIT_WINDOW while ENABLE and MODEL_VALID are both 1.
``edge_ready`` is registered from it and falls one cycle after it. The engine
leaves WAIT_WINDOW for IDLE only once ``edge_ready`` is low, so a first beat
taken in the last cycle of ``edge_ready`` reaches the head of the buffer and
starts its window. The edge input stops by itself after the window's 2048
beats, so the sequencer needs no beat count. ``win_shift`` is taken when
``dt_start`` is asserted, as the bit position of the leading one of the
integer part of the kept ``tz`` (0 when ``tz`` is below 1), and is held until
the next window starts.

A core reset clears ``pose_loaded``, the damping, the pass count, the
published registers and every control state. The pose and the kept equations
take no reset. They are written before any output reads them.

Clock gate enables
------------------

.. list-table::
   :header-rows: 1

   * - Enable
     - High while
   * - ``en_dt``
     - WAIT_WINDOW, TRANSFORM, or ``dt_busy``
   * - ``en_proj``, ``en_jac``
     - a pass runs: one lead cycle, the ``acc_clear`` cycle, sample issue,
       and the drain until ``acc_rows`` equals SAMPLES with ``acc_busy`` low
   * - ``en_solve``
     - LOAD_POSE, and every ITERATE cycle outside a pass

Each enable comes from registers and rises at the start of the cycle whose
closing edge is the unit's first active edge. The accumulators are read after
the drain, with ``en_jac`` low, because ``acc_rd_data`` is combinational.

Pass sequence
-------------

A window's first cycle in ITERATE copies the kept pose to the trial pose
(``pose_r``, ``pose_t``) and loads the damping from LAMBDA[15:0] (0 is taken
as 1). A pass then runs as follows.

1. ``acc_clear`` is asserted for one cycle.
2. Sample indices 0 to SAMPLES - 1 are issued on ``sample_valid``, one every
   ``I = ceil(28/COLUMNS)`` cycles.
3. The sequencer waits for ``acc_rows`` to equal SAMPLES with ``acc_busy``
   low, then reads the cost (accumulator 27) and takes ``acc_n_valid`` and
   ``acc_n_grad``.
4. The decision follows the specification's Levenberg-Marquardt sequence. The
   first pass of a window is accepted. A later pass is accepted when its cost
   is below the kept cost. An accepted pass copies the trial pose to the kept
   pose, keeps its cost and valid count, divides the damping by
   ``2**LAMBDA[23:20]`` unless it is the first pass, starts the angle
   conversion of the new kept matrix, and normalizes its equations. A
   rejected pass multiplies the damping by ``2**LAMBDA[19:16]`` and keeps the
   equations it had. The damping is held within raw 1 and 0xFFFF.
5. On an accepted pass the fit test comes first, then the gradient-count
   test. The iteration limit is tested on every pass.
6. The kept equations are solved. A pivot fault or a step under STEP_LIMIT
   ends the window. Otherwise the trial pose is updated from the kept pose
   and the next pass starts.

A rejected pass is followed by one solve and update with the new damping and
then a pass at the new trial pose, so no pass is repeated at the kept pose.

Ending a window
---------------

.. list-table::
   :header-rows: 1

   * - Code
     - Ends the window when
   * - 1
     - an accepted pass has ``n_valid >= 6`` and ``cost <= FIT_LIMIT * SAMPLES``
   * - 2
     - every rotation step is below STEP_LIMIT[15:0] and every translation
       step below STEP_LIMIT[31:16] in magnitude (raw units of the step)
   * - 3
     - the pass count reaches MAX_ITER with neither test above met; no solve
       follows
   * - 4
     - an accepted pass that is not a fit has fewer than six samples with a
       nonzero gradient
   * - 5
     - an LDL pivot is zero or negative, or below PIVOT_FLOOR

Every window sends the kept pose, which is also where the next window starts.
The packet is roll, pitch and yaw of the kept matrix (Q4.28), the kept
translation (Q24.8) and the status word.

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - Code from the table above
   * - 15:8
     - Passes run in the window
   * - 25:16
     - ``n_valid`` of the last accepted pass
   * - others
     - 0

An aligned pose whose samples all lie on edges gives zero residuals and zero
gradients. Its first pass is accepted with cost 0, so it ends by fit and not
by loss. A pass that drops every sample costs ``SAMPLES * 510**2`` and is
rejected like any other pass with a higher cost, so the loss test never sees
it.

Published registers
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Value
   * - ``last_status``
     - Status word of the last packet, loaded with ``out_load``
   * - ``last_cost``
     - Kept cost of the last window, loaded with ``out_load``
   * - ``perf_transform``
     - Cycles from ``dt_start`` to ``dt_done`` of the last window
   * - ``perf_iteration``
     - Longest iteration of the last window: cycles from a pass's first
       sample issue to the next pass's first issue, or to ``out_load`` after
       the last pass, loaded with ``out_load``
   * - ``perf_sample_span``
     - Cycles from the first to the last sample issue of the last pass
       (``(SAMPLES - 1) * I``)
   * - ``windows_done``
     - Windows sent since reset

The angle conversion of the kept matrix starts at every acceptance and takes
120 cycles, beside the normalization and solve, so it is normally finished
when the window ends. ``perf_iteration`` of the last iteration still counts
to ``out_load``, including any time the pose output is busy.

Number formats and rounding
---------------------------

Every narrowing in the sequencer uses the same two operations. A rounding
shift by ``s > 0`` is ``((x >> (s - 1)) + 1) >> 1`` with arithmetic shifts,
which rounds half up. A shift by ``s <= 0`` is a left shift. Saturation
clamps to the two's complement range of the stated width. The solver keeps
32-bit words with 20 fraction bits (Q12.20) unless stated.

Scaling
~~~~~~~

For each diagonal entry ``H_kk`` the exponent is
``e_k = (bit_length(H_kk) - 1) >> 1`` when ``H_kk > 0``, else 0, so the scaled
diagonal lies in [1, 4). A zero column stays zero. The exponent of the
right-hand side is ``eb = max(0, max_k(m(g_k) - e_k))``, where ``m(x)`` is the
bit length of ``x`` for ``x >= 0`` and of ``~x`` otherwise, so every scaled
``b_k`` lies in [-1, 1).

.. list-table::
   :header-rows: 1

   * - Value
     - Definition
   * - ``A_ij`` (kept)
     - ``sat32(round(H_ij, e_i + e_j - 20))``
   * - ``b_i`` (kept)
     - ``sat32(round(g_i, e_i + eb - 20))``
   * - damping ``lam``
     - ``LAMBDA`` state (UQ8.8) times ``2**12``
   * - pivot floor
     - ``PIVOT_FLOOR[15:0]`` (UQ2.14) times ``2**6``

The kept equations are ``A``, ``b``, the six ``e_k`` and ``eb``. They change
only on an accepted pass.

Damped LDL solve
~~~~~~~~~~~~~~~~

Each entry is one multiply-accumulate group: the exact sum of its products,
then one rounding shift by 20 and saturation to 32 bits. Columns ``j = 0..5``
are taken in order.

.. list-table::
   :header-rows: 1

   * - Step
     - Group
   * - pivot
     - ``D_j = A_jj + lam - sum_{k<j} V_jk L_jk``
   * - reciprocal
     - ``RC_j = floor(2**40 / D_j)``, or ``2**31 - 1`` when ``D_j <= 512``
   * - column
     - ``V_ij = A_ij - sum_{k<j} V_ik L_jk`` and ``L_ij = V_ij RC_j`` for
       ``i > j``
   * - forward
     - ``z_i = b_i - sum_{k<i} L_ik z_k``
   * - diagonal
     - ``w_i = z_i RC_i``
   * - back
     - ``y_i = w_i - sum_{k>i} L_ki y_k``, for ``i = 4..0`` (``y_5 = w_5``)

``D_j`` is tested against the floor before its reciprocal is formed. With a
raw Jacobian entry equal to the true derivative times ``2**c_k`` and a
residual with one fraction bit, the step in raw output units is
``sat32(round(-y_k, -x_k))`` with ``x_k = c_k - e_k + eb + 3`` for the three
rotations (units of ``2**-24`` rad) and ``x_k = c_k - e_k + eb - 13`` for the
three translations (units of ``2**-8``).

Pose update
~~~~~~~~~~~

The update starts from the kept pose (R in Q2.16, t in Q24.8) and the step
(w in Q8.24, d in Q24.8). ``[w]x`` is the cross-product matrix of w.

.. list-table::
   :header-rows: 1

   * - Value
     - Group, rounding shift, saturation
   * - ``R'`` = ``(I + [w]x) R``
     - ``R_ij * 2**24`` plus two products, shift 24, 18 bits
   * - ``t'`` = ``(I + [w]x) t + d``
     - ``(t_i + d_i) * 2**24`` plus two products, shift 24, 32 bits
   * - ``E`` = ``r0 . r1`` (rows of ``R'``)
     - shift 4, Q4.28
   * - ``r0' = r0 - E r1 / 2``, ``r1' = r1 - E r0 / 2``
     - ``r * 2**29`` minus one product, shift 17, Q4.28
   * - ``N = |r'|**2``
     - shift 28, Q4.28
   * - ``K = 3/2 - N/2``
     - ``(3 * 2**27) * 2**28 - N * 2**27``, shift 28, Q4.28
   * - ``r'' = K r'``
     - shift 40, 18 bits (Q2.16)
   * - ``r2 = r0'' x r1''``
     - two products, shift 16, 18 bits

The new trial pose is ``r0''``, ``r1''``, ``r2`` and ``t'``.

Solver datapath
---------------

``pte_solve`` has a register file of 64 words, the kept and trial pose, one
multiplier and a radix-4 divider. A multiply-accumulate op is issued each
cycle in program order and passes through four stages: operand registers,
four 32 by 8 partial products, their 64-bit sum, and the 68-bit
accumulation. The rounding and saturation of a group's last op happen on the
way into the register file, so a dependent op can issue five cycles after the
op it reads. A scoreboard stalls an op that reads a word still in flight, or
a reciprocal while the divider runs. The divider takes 16 cycles and runs
beside the column ops. The scaling and the step conversion use an 80-bit
rounding shifter of two stages.

The op of the current phase and counters is decoded a cycle ahead, from the
counters that follow the issue, into an op register, so the operand read,
the scoreboard and the issue start from registers. The pivot test reads
``D`` straight from the register file, since only the divide tests a pivot
and it always reads ``D``. In the normalization the accumulator word is
registered before its exponent is found, so ``e_k`` and ``eb`` are written
a cycle after each read. The last of them is written before the scaling
first reads it, and no command takes longer.

.. list-table:: Commands (cycles from start to done, longest seen)
   :header-rows: 1

   * - Command
     - Work
     - Cycles
   * - keep, restart
     - copy the trial pose to the kept pose, or back
     - 1
   * - normalize
     - read the 6 diagonal entries and the 6 ``g_k``, scale all 27
     - 43
   * - solve
     - LDL, substitution, step conversion, step test
     - 225
   * - update
     - pose update and re-orthonormalization
     - 88

From the last sample issue of a pass to the first issue of the next, the
unit testbench measures 373 cycles with a 6-cycle accumulator stand-in, so
normalization, solve, update and tests take about 367 cycles, against the
480 allowed. At seven columns and 512 samples an iteration is
``511 * 4 + 373 = 2417`` cycles there, and about 2,470 with the real
pipeline's fill and drain of about 60 cycles.

.. list-table:: ``pte_solve`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``start``, ``cmd[2:0]``
     - in
     - Command: 0 normalize, 1 solve, 2 update, 3 keep, 4 restart
   * - ``done``
     - out
     - One-cycle pulse at the end of a command
   * - ``pivot_fail``, ``step_small``
     - out
     - Result of the last solve, valid with its ``done``
   * - ``damping``, ``pivot_floor``, ``step_limit``, ``col_exp``
     - in
     - Damping state, PIVOT_FLOOR[15:0], STEP_LIMIT, column exponents
   * - ``acc_rd_sel``, ``acc_rd_data``
     - out, in
     - Accumulator read during normalization
   * - ``load_valid``, ``load_index[3:0]``, ``load_data``
     - in
     - Write of a kept pose entry (0 to 8 the matrix, 9 to 11 the translation)
   * - ``kept_r``, ``kept_t``, ``pose_r``, ``pose_t``
     - out
     - Kept and trial pose, packed as the specification's ``pose_r`` and
       ``pose_t``

CORDIC
------

``pte_cordic`` is one shift-and-add unit with x, y and z registers (Q4.28,
wrapping) that runs 28 steps a conversion. In step ``i`` the circular modes
add ``atan(2**-i)`` (a table of rounded Q4.28 constants) and the linear mode
adds ``2**-i``. Rotation and linear modes turn towards ``z = 0``, vectoring
mode towards ``y = 0``. Each run takes 30 cycles with its set-up.

LOAD_POSE converts roll, pitch and yaw into ``R = Rz(yaw) Ry(pitch)
Rx(roll)``. An angle beyond pi is first brought back by 2 pi, and one beyond
pi/2 is rotated by pi with a negated start vector. Three rotation runs from
``(1/K, 0)``, with ``1/K = 163008219`` in Q4.28, give the cosines and sines.
The products come from linear runs (``y + x z``), two for each entry that is
a sum, and ``R20 = -sin(pitch)``. Each entry is rounded by 12 bits and
saturated to Q2.16. The load writes the translation first, then runs the
CORDIC for 511 cycles (17 runs), and LOAD_POSE lasts 516 cycles in all.

The packet angles come from the kept matrix shifted to Q4.28:
``yaw = atan2(R10, R00)`` by vectoring, which also gives
``K sqrt(R00**2 + R10**2)``; ``-R20`` rotated by a zero angle so that it
carries the same gain; ``pitch`` by vectoring those two; and
``roll = atan2(R21, R22)``. A vector with negative x is first negated and its
angle started at pi or -pi. The four runs take 120 cycles.

For a kept matrix with rows of unit length, pitch is within 64 LSB of the
exact angle, and roll and yaw within 64 + 32/L LSB, L being the length of
the vector that each is taken from. For a kept matrix whose rows are not of
unit length the angles are free.

.. list-table:: ``pte_cordic`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``start_matrix``, ``start_angles``
     - in
     - Start a load from ``angles_in``, or an angle conversion of
       ``matrix_in``
   * - ``busy``
     - out
     - High from the cycle after a start until the last result
   * - ``wr_valid``, ``wr_index``, ``wr_data[17:0]``
     - out
     - One matrix entry of a load, written to the kept pose
   * - ``angles_out``
     - out
     - Roll, pitch and yaw of the last angle conversion (Q4.28)

Verification
------------

``tests/unit/sequencer/run.sh`` builds the unit testbench in Verilator and
runs it. The testbench drives ``pte_lm_seq`` with a stand-in for the
transform handshake, the accumulator (rows arrive 6 cycles after issue) and
the pose output (busy for 300 cycles after a load). ``gen_vectors.py`` runs
the model against a synthetic target and writes each pass's equations and
the pose the model expects for it. The testbench checks the trial pose at
the first sample of every pass, the sample interval, the clock-gate enables
at each clear, issue and start, every packet word, ``last_cost``,
``last_status`` and ``windows_done``.

.. list-table:: Unit testbench cases
   :header-rows: 1

   * - Case
     - Ends with
   * - Tracking over two windows, the second from the pose sent
     - fit, fit
   * - First step raises the cost (DR-2)
     - limit, after a rejection and re-solve
   * - Step that drops 72 samples at the window edge (DR-3)
     - limit, the dropping pass rejected
   * - Empty window (DR-4)
     - loss 4
   * - One vertical edge with the floor above the damping, then the reset
       floor (DR-4)
     - loss 5, then step
   * - Far depth, translation columns at ``2**20`` (DR-8)
     - limit
   * - Aligned pose, zero residuals and gradients
     - fit
   * - Iteration limit 3 with the last pass rejected
     - limit, kept pose sent
   * - Overshoot that drops every sample
     - limit, the pass rejected and re-solved
   * - Six random poses, sample counts, damping and limits
     - loss 4 and limit

With seeds 1, 2 and 3 at seven columns, and seed 1 at four and fourteen
columns, every check passed in Verilator (225 checks at seed 1). The seed 1
vectors also pass in the team simulator's four-state mode. The units have
not been synthesized, so the stage timing above rests on construction only.
