Jacobian and normal-equation accumulator
========================================

For every sample of a pass, the Jacobian unit forms the weighted residual
and the six-entry Jacobian row of that residual with respect to a small
camera-frame rotation and translation. The accumulator sums the 28 products
of each row into the normal matrix, the right-hand side and the cost, which
the sequencer reads after the pass. Both modules run on the gated clock
``clk_jac``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Function
   * - ``pte_jacobian``
     - Gradient saturation, residual weighting, Jacobian row and column
       exponents, a fixed pipeline of nine cycles
   * - ``pte_accum``
     - ``COLUMNS`` multiply-accumulate columns into 28 accumulators of 48
       bits, and the row, valid and gradient counters

Ports
-----

.. list-table:: ``pte_jacobian``
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Direction
     - Meaning
   * - ``focal``, ``win_shift``
     - in
     - Focal length (UQ12.4) and window shift ``S``, stable for the pass
   * - ``gat_valid``
     - in
     - One sample, at most every second cycle
   * - ``gat_inwin``, ``gat_d``, ``gat_gx``, ``gat_gy``
     - in
     - Gather result in the specification's formats
   * - ``gat_xn``, ``gat_yn``, ``gat_izs``, ``gat_nx``, ``gat_ny``
     - in
     - Projection fields passed along by the gather unit
   * - ``jac_valid``
     - out
     - One cycle for each sample, nine cycles after its ``gat_valid``
   * - ``jac_inwin``, ``jac_grad_nz``
     - out
     - Sample in the window, and in the window with a nonzero gradient
   * - ``jac_row``
     - out
     - Six signed 18-bit entries, entry ``k`` at bits ``18k+17:18k``, in
       the order ``wx wy wz tx ty tz``
   * - ``jac_res``
     - out
     - Weighted residual with one fraction bit, at most 510, so bits 17:9
       are always 0
   * - ``col_exp``
     - out
     - Six signed 8-bit column exponents, ``c_k`` at bits ``8k+7:8k``,
       combinational from ``focal`` and ``win_shift``

.. list-table:: ``pte_accum``
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Direction
     - Meaning
   * - ``clear``
     - in
     - One-cycle pulse before each pass
   * - ``jac_valid``, ``jac_inwin``, ``jac_grad_nz``, ``jac_row``,
       ``jac_res``
     - in
     - Rows from ``pte_jacobian``, at most one every ``I`` cycles
   * - ``rows``
     - out
     - Rows received since the last ``clear``
   * - ``busy``
     - out
     - A received row still has a product or an accumulator half pending
   * - ``n_valid``, ``n_grad``
     - out
     - Rows with ``jac_inwin``, and rows with ``jac_grad_nz``, since the
       last ``clear``
   * - ``rd_sel``, ``rd_data``
     - in, out
     - Accumulator ``rd_sel`` (0 to 27) as a 48-bit two's complement value,
       combinational; 28 to 31 read 0

Residual and Jacobian row
-------------------------

The residual of a sample is the chamfer distance ``d`` at its pixel. With
``F`` the focal length, ``xn = X/Z``, ``yn = Y/Z`` and ``iz = 1/Z``, the
image motion under ``p' = p + w x p + d`` is::

    du/dw = F [-xn yn, 1 + xn^2, -yn]      du/dd = F iz [1, 0, -xn]
    dv/dw = F [-(1 + yn^2), xn yn, xn]     dv/dd = F iz [0, 1, -yn]

``gx`` and ``gy`` are differences over two pixels, so the row is
``J = (gx/2) du + (gy/2) dv``. With ``s = gx xn + gy yn`` this becomes::

    J = F/2 [-(gy + yn s), gx + xn s, gy xn - gx yn, iz gx, iz gy, -iz s]

The unit evaluates this form, which needs no square of ``xn`` or ``yn``.

Gradient saturation
~~~~~~~~~~~~~~~~~~~

A 3-4 chamfer map changes by at most 3 for each pixel step, so a valid map
gives ``|gx|`` and ``|gy|`` of at most 6. The column exponents below are
chosen for ``|gx|, |gy| <= 8``, and the unit saturates both gradient
components to -8 and 8 on entry. No entry can then overflow for any value
of the other inputs, and the datapath needs no further saturation. A
sample with ``gat_inwin`` low takes a zero gradient and ``d = 255``, so its
row is zero and its residual 510.

Weighting
~~~~~~~~~

A sample whose gradient lies within 45 degrees of the axis of the projected
model normal ``(nx, ny)``, either sign, has full weight. Any other sample
has half weight, so its row and residual are halved and its products count
a quarter. With ``a = g . n`` and ``b = g x n`` the test is exact in
integers::

    p = gx (nx + ny) - gy (nx - ny)      (= a + b)
    q = gx (nx - ny) + gy (nx + ny)      (= a - b)
    half weight when p q < 0, that is |a| < |b|

The test uses the saturated gradient. A zero normal or a zero gradient
gives ``p = q = 0`` and full weight, and so does the 45 degree boundary.
``jac_res`` is ``2d`` at full weight and ``d`` at half weight.

Number formats and rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Raw values are used below: ``X``, ``Y`` (Q2.14) are ``gat_xn``, ``gat_yn``,
``Z`` (UQ2.14) is ``gat_izs`` and ``f`` (UQ12.4) is ``focal``. ``round(v /
2**n)`` is ``floor((v + 2**(n-1)) / 2**n)``, which rounds halves up. The
focal length is split into an exponent and a left-aligned 16-bit mantissa::

    e = floor(log2 f), or 0 when f = 0
    m = f * 2**(15 - e)            (1 <= m / 2**15 < 2, or m = 0)

All products before the last step are exact except the three brackets that
hold ``X s``, ``Y s`` and ``Z s``, which are rounded once to 14 fraction
bits::

    s    = gx X + gy Y
    b_wx = round((-gy * 2**28 - Y s) / 2**14)
    b_wy = round(( gx * 2**28 + X s) / 2**14)
    b_wz = gy X - gx Y
    b_tx = gx Z
    b_ty = gy Z
    b_tz = round(-Z s / 2**14)

Each entry is then ``round(m * b_k / 2**(R_k + h))``, with ``h = 1`` at half
weight and 0 at full weight.

.. list-table::
   :header-rows: 1

   * - Column
     - ``wx``
     - ``wy``
     - ``wz``
     - ``tx``
     - ``ty``
     - ``tz``
   * - ``R_k``
     - 20
     - 20
     - 19
     - 19
     - 19
     - 21
   * - ``c_k`` (``col_exp``)
     - ``14 - e``
     - ``14 - e``
     - ``15 - e``
     - ``15 - e + S``
     - ``15 - e + S``
     - ``13 - e + S``
   * - Bracket bits (signed)
     - 22
     - 22
     - 21
     - 21
     - 21
     - 22
   * - Largest ``|entry|``
     - 73,728
     - 73,728
     - 65,536
     - 65,536
     - 65,536
     - 65,536

A raw entry is the weighted derivative times ``2**c_k``. The ``wz``, ``tx``
and ``ty`` entries are that value rounded exactly. The ``wx``, ``wy`` and
``tz`` entries carry one extra rounding of ``2**-14`` inside the bracket,
worth at most ``2**-5`` of an entry unit, so they may differ from the exact
rounding by one where the value lies that close to a half. The unit tests
hold the model to within 0.55 of the exact scaled derivative.

Column exponents
~~~~~~~~~~~~~~~~

``F = m * 2**(e - 19)`` and ``iz = Z * 2**(-14 - S)``, so ``e`` and ``S``
drop out of the datapath and appear only in ``c_k``. For the ``wy`` column,
for example, ``J = F/2 (gx + xn s) = m * b_wy * 2**(e - 34)``, and
``J * 2**(14 - e) = m * b_wy / 2**20``. The translation columns scale with
``iz``, so their exponents grow with ``S``. At a depth near ``2**S`` the
translation entries then sit in the same range as the rotation entries at
any depth.

Each ``c_k`` is the largest value for which the extremes of the formats
cannot overflow 18 bits. With ``|g| <= 8``, ``|xn|, |yn| <= 2``, ``izs < 4``
and ``m < 2**16``::

    |b_wx|, |b_wy| <= (8 + 2 * 32) * 2**14 = 72 * 2**14   ->  |J| < 2 * 72 * 2**9  = 73,728
    |b_wz|         <= 32 * 2**14                           ->  |J| < 2 * 32 * 2**10 = 65,536
    |b_tx|, |b_ty| <  32 * 2**14                           ->  |J| < 65,536
    |b_tz|         <  128 * 2**14                          ->  |J| < 2 * 128 * 2**8 = 65,536

One more in any exponent would reach ``2**17`` at these extremes. A
typical tracking sample (``F`` = 128 px, ``|g|`` about 3, ``|xn|`` about
0.3, ``izs`` near 1) gives entries of about 1,000 to 3,000 in every column.

Jacobian pipeline
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - 0
     - Capture on ``gat_valid``: gradient saturation and out-of-window
       zeroing, ``nx + ny`` and ``nx - ny``
   * - 1
     - Gradient products: ``gx X``, ``gy Y``, ``gy X``, ``gx Y``, ``gx Z``,
       ``gy Z`` and the four weighting products
   * - 2
     - ``s``, ``b_wz``, ``p`` and ``q``
   * - 3
     - Byte partial products of ``X s`` and ``Y s`` in the first cycle and
       of ``Z s`` in the second, on the same multiplier, and the weight
   * - 4
     - ``b_wx``, ``b_wy`` and ``b_tz``
   * - 5, 6
     - Three multipliers form the byte partial products of ``m * b``:
       ``wx``, ``wz``, ``tx`` in the first cycle, ``wy``, ``tz``, ``ty`` in
       the second
   * - 7
     - Sum of the partial products, rounding and the weight shift
   * - 8
     - Output registers, reset to zero

A sample presented with ``gat_valid`` in cycle ``k`` appears with
``jac_valid`` in cycle ``k + 9``. Stages 3, 5 and 6 reuse their multipliers
on the cycle after a sample, so ``gat_valid`` must not be high in two
consecutive cycles. The sample interval ``I`` is at least 2, so the
iteration pipeline keeps this rule. No multiplier in a stage has more than
eight partial-product rows, and each sum of partial products has a stage of
its own.

``col_exp`` follows ``focal`` and ``win_shift`` without delay, and the focal
mantissa is registered on every clock. Both inputs must be stable from the
cycle before the first ``gat_valid`` of a pass until its last ``jac_valid``.

Accumulator
-----------

Accumulator ``i`` holds the sum over the pass of the product of the operand
pair in this table, where ``J0`` to ``J5`` are the row entries and ``r`` is
``jac_res``:

.. list-table::
   :header-rows: 1

   * - Index
     - Product
   * - 0 to 20
     - ``Ji Jj`` for ``i <= j``, row by row: ``J0J0``, ``J0J1`` ...
       ``J0J5``, ``J1J1`` ... ``J5J5``
   * - 21 to 26
     - ``J0 r`` to ``J5 r``
   * - 27
     - ``r r``, the cost in raw residual units squared

The sums are exact. A product of two 18-bit values has at most 36 bits and
the sum of 512 of them fits in 45, so the 48-bit accumulators never wrap
within a pass, and the order of the products does not change the result.

Schedule
~~~~~~~~

A row is held in the row register for ``I = ceil(28 / COLUMNS)`` cycles,
called phases 0 to ``I - 1``. In phase ``j``, column ``c`` computes product
``j * COLUMNS + c`` when that index is below 28, and is idle otherwise. Each
column therefore owns the accumulators ``c``, ``c + COLUMNS`` and so on,
and needs one 48-bit adder. At the default of seven columns:

.. list-table::
   :header-rows: 1

   * - Phase
     - Column 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - 0
     - J0J0
     - J0J1
     - J0J2
     - J0J3
     - J0J4
     - J0J5
     - J1J1
   * - 1
     - J1J2
     - J1J3
     - J1J4
     - J1J5
     - J2J2
     - J2J3
     - J2J4
   * - 2
     - J2J5
     - J3J3
     - J3J4
     - J3J5
     - J4J4
     - J4J5
     - J5J5
   * - 3
     - J0r
     - J1r
     - J2r
     - J3r
     - J4r
     - J5r
     - rr

Each column is a pipeline of five stages:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - Operand
     - Operand select from the row register
   * - Partial
     - Three 18 by 6 partial products
   * - Product
     - Sum of the partial products, 36 bits. The low half of the
       accumulator is read
   * - Low
     - Low 24 bits of the accumulator plus the product, carry out
       registered. The high half is read
   * - High
     - High 24 bits plus the sign-extended upper product and the carry

The 48-bit add is split at 24 bits with a registered carry. Each half is
read into a register in the stage before its add, so that the phase select
and the adder are in different stages. The same accumulator is written
again only ``I`` cycles later, which is at least two, so the early read
never takes a value that is still being updated. An accumulator is valid
once its high half has been written.

In stepping C the high stage adds its three terms in a Kogge-Stone
parallel-prefix adder of five levels, in place of the plain sum that the
base leaves to synthesis. It reads every bit of ``high_read`` and
``high_addend`` and takes ``carry`` into the generate of bit 0, so it gives
the same sum for every register state, and the stages, registers and
latencies of this section are unchanged. The patch is
``eco/stepping_c/pte_accum.patch``, and the specification gives the adder
under Accumulator adds and its timing under the stepping C stage budget.

Handshake and latency
~~~~~~~~~~~~~~~~~~~~~

For a row with ``jac_valid`` in cycle ``k``, the counters change at the end
of cycle ``k``, phase ``j`` runs in cycle ``k + 1 + j``, its low half is
written at the end of cycle ``k + 4 + j`` and its high half at the end of
cycle ``k + 5 + j``. ``busy`` is high from cycle ``k + 1`` and, after the
last row of a pass, low from cycle ``k + I + 5`` (cycle ``k + 12`` at four
columns). ``rows`` and ``busy`` change in the same cycle, so a pass is
complete when ``rows`` equals the number of samples issued and ``busy`` is
low, and ``rd_data`` is then valid for every ``rd_sel``. From the last
``gat_valid`` of a pass to ``busy`` low takes ``I + 14`` cycles.

``clear`` zeroes every accumulator and counter at the end of its cycle and
discards the products still in flight, so ``busy`` is low in the next
cycle. A row presented in the same cycle as ``clear`` is kept and counted as
the first of the new pass. Reset has the same effect as ``clear``.

Verification
------------

The reference model is ``jacobian_row`` and ``column_exponents`` in
``model/jacobian.py`` and ``accumulate`` in ``model/accum.py``.
``tests/unit/jacobian/run_tests.py`` generates vectors from the model with
a fixed seed, runs ``pte_jacobian`` followed by ``pte_accum`` in Verilator
at 4, 7 and 14 columns, and compares every row, every accumulator, the
three counters, ``col_exp`` and both latencies. Its passes cover realistic
samples at the shortest interval and with random gaps, zero gradients,
zero normals, the 45 degree boundary, out-of-window and dropped samples,
saturated ``xn``, ``yn`` and ``izs`` against the gradient extremes, the
largest and smallest focal lengths and focal 0, a far track at ``S`` = 23
and a near track at ``S`` = 4 (both required to use at least 13 bits in
the ``tx`` and ``ty`` columns), random values over the full input formats,
an empty pass, a pass with every sample outside, a pass at the largest
sums, and a ``clear`` while products are in flight.
