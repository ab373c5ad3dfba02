Projection and gather
=====================

The projection unit (``pte_project`` with its reciprocal ``pte_recip``) reads
one model sample from the two model memories, maps it into the camera frame
with the current pose, drops it when it lies in front of the near plane, and
divides by the depth to give the window coordinates ``u`` and ``v``, the
normalized coordinates ``xn`` and ``yn``, the scaled inverse depth ``izs`` and
the rotated edge normal. The gather unit (``pte_gather``) rounds ``u`` and
``v`` to a pixel, reads the pixel's neighbourhood from the distance banks and
returns the distance and its central-difference gradient, with the projection
fields alongside. Both are fixed-latency pipelines on ``clk_proj`` with one
valid pulse for each sample, in order and without back-pressure.

Samples must be at least two cycles apart, as the specification guarantees
for every column count. Every multiplier of the projection works on the x
side of a sample in one cycle and on the y side in the next, and every
reciprocal stage runs twice for a sample.

Ports
-----

The ports of ``pte_project`` and ``pte_gather`` are given in the top-level
wiring and are not repeated here. ``pte_recip`` is internal to
``pte_project``.

.. list-table:: ``pte_recip``
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - Clock and asynchronous reset of the phase control
   * - ``in_valid``
     - in
     - One-cycle pulse for a kept sample, at most every two cycles
   * - ``divisor[16:0]``
     - in
     - Depth mantissa ``M``, bit 16 set, held for two cycles from ``in_valid``
   * - ``recip[16:0]``
     - out
     - ``floor((2**33 - 1) / M)``, valid in the 6th and 7th cycle after
       ``in_valid``

Arithmetic
----------

All values are the raw integers of the formats in the specification's
section Number formats. Two rounding rules are used and are stated for every
step below: floor (an arithmetic right shift) and round half up, which is
``floor(x + 1/2)`` and also applies to negative values.

Camera point
~~~~~~~~~~~~

The model word A holds ``x`` and ``y`` and word B holds ``z``, each a 16-bit
integer. Each is split into a low byte ``lo`` (unsigned) and a high byte
``hi`` (signed), so that ``m = 256 hi + lo``. With ``R`` in Q2.16 and ``t``
in Q24.8, each coordinate of ``p = R m + t`` is formed as

``P_i = floor(sum_j R_ij lo_j / 256) + t_i + sum_j R_ij hi_j``

in Q25.8 (33 bits). This is the exact sum floored to 2**-8 model units. The
nine products ``R_ij lo_j`` are registered in the first cycle and the nine
``R_ij hi_j`` in the second. The low products are summed in the second
cycle, and the high products, the floored low sum and ``t`` in the third, in
one tree for each row. The sum cannot overflow, because
``|R m| < 3 * 2 * 2**15`` and ``|t| < 2**23``.

Near plane
~~~~~~~~~~

A sample is dropped when ``Z < NEAR_Z`` or ``Z <= 0``, both compared as
signed Q24.8 values. The second term only acts when ``NEAR_Z`` is zero or
negative, so a depth of zero or less never reaches the reciprocal. A dropped
sample still leaves the unit in order, with ``proj_drop`` set and every other
field zero, and no reciprocal is formed for it.

Depth normalization and reciprocal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a kept sample, ``e`` is the position of the leading one of the raw depth
(0 to 31) and the mantissa ``M`` is the 17 bits from that one down, the rest
truncated, so ``M / 2**16`` lies in ``[1, 2)``. The reciprocal is
``r = floor((2**33 - 1) / M)``, a 17-bit value in ``[2**16, 2**17)``, formed
by restoring division with one quotient bit per step. The top bit is always
one, so 16 steps remain. They are done in three stages of two cycles each,
with three, three and two steps a cycle, so the stage logic stays within the
9.0 ns of the timing plan. No multiplier is used.

Over all 65,536 mantissas the relative error of ``r`` against ``2**33 / M``
is below ``2**-16`` (largest 0.9958 * 2**-16).

In the same cycle as the exponent, ``X`` and ``Y`` are scaled to the depth:
``Xs = floor(X * 2**(16 - e))``, clamped to the 19-bit range
``[-2**18, 2**18 - 1]``. A clamped value makes the quotient reach its limit,
which is the intended result because ``|X / 2**e| >= 4`` implies
``|X / Z| >= 2``.

Normalized coordinates and inverse depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Output
     - Format
     - Computation
   * - ``proj_xn``, ``proj_yn``
     - Q2.14
     - ``(Xs * r + 2**18) >> 19``, round half up, saturated to
       ``[-32768, 32767]``
   * - ``proj_izs``
     - UQ2.14
     - ``k = e - S - 5``. For ``k <= 0`` the result saturates to 0xFFFF, for
       ``k >= 18`` it is 0, otherwise ``(r + 2**(k-1)) >> k``, round half up,
       saturated to 0xFFFF
   * - ``proj_u``, ``proj_v``
     - Q10.6
     - ``(F * xn + cx * 2**10 + 2**11) >> 12``, round half up, saturated to
       ``[-32768, 32767]``. When ``xn`` is at either limit of Q2.14, ``u``
       is set to the same limit of Q10.6 (likewise ``v`` from ``yn``)
   * - ``proj_nx``, ``proj_ny``
     - 10 bits, 7 fraction bits
     - ``(R00 nx + R01 ny + 2**14) >> 15`` and
       ``(R10 nx + R11 ny + 2**14) >> 15``, round half up, saturated to
       ``[-512, 511]``

``S`` is ``win_shift``, ``F`` is ``focal`` (UQ12.4) and ``cx``, ``cy`` are
the principal point (UQ8.8). The normal fields of word B (bits 23:16 and
31:24) are 8-bit two's complement values with 6 fraction bits (Q2.6), so a
unit component (raw 64) can be held.

Over 50,000 random depths and points with ``|X / Z| < 2``, the largest error
of ``xn`` against exact division was 1.04 LSB and that of ``izs`` 1.25 LSB.
The error of ``u`` is that of ``xn`` times ``F`` plus the final rounding.

Sizing NEAR_Z
~~~~~~~~~~~~~

``xn`` and ``yn`` fit Q2.14 when ``|X| < 2 Z`` and ``|Y| < 2 Z``. For a
rotation each row of ``R`` has unit length, so over the whole 16-bit model
range ``|X| <= sqrt(3) * 32768 + |tx| = 56,756 + |tx|`` model units, and
every kept sample fits when

``NEAR_Z > (56,756 + max(|tx|, |ty|)) / 2``.

For a model whose points lie within a radius ``A`` of its origin, ``A``
replaces 56,756. A smaller ``NEAR_Z`` is safe: a sample whose ``xn`` or
``yn`` reaches its limit is given a coordinate at the limit of Q10.6, which
is outside the window, so it can never fold back into it. The only cost is
that such a sample counts as outside even where a short focal length would
place it inside. This cannot happen when ``2 F`` exceeds the distance from
the principal point to the farthest pixel centre of rows and columns 1 to
126 (for the reset principal point of 63.5, when ``F >= 31.5`` pixels).

``izs`` saturates for depths below ``2**(S-2)`` model units. Because
``2**S <= tz``, a ``NEAR_Z`` of at least a quarter of the smallest ``tz`` of
the tracking range keeps ``izs`` in range for every kept sample.

Projection pipeline
-------------------

Cycle 0 is the cycle in which ``sample_valid`` is high. Registers written at
the end of a cycle hold their value for the next two cycles, which is what
the minimum sample interval allows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - ``sample_index`` registered
   * - 1
     - ``model_csb`` low and ``model_addr`` driven from registers
   * - 2
     - Both macros sample their pins and drive data after the falling edge
   * - 3
     - Words registered at the start of the cycle. Products of ``R`` and the
       low bytes registered
   * - 4
     - Products of ``R`` and the high bytes registered. Low sum
   * - 5
     - High sum, plus the low sum and ``t``: ``X``, ``Y``, ``Z``
   * - 6
     - Near-plane test, exponent, mantissa, ``Xs``, ``Ys`` and the shift of ``izs``
   * - 7 to 12
     - Reciprocal, three stages of two cycles
   * - 13
     - ``Xs * r`` as two partial products
   * - 14
     - ``xn``, ``Ys * r``, ``izs``, products ``R00 nx`` and ``R10 nx``
   * - 15
     - ``yn``, ``F * xn`` as two partial products, products ``R01 ny`` and
       ``R11 ny``, first sums of the normal
   * - 16
     - ``u``, ``F * yn``, sums of the normal. ``u``, ``xn``, ``izs`` and
       ``proj_drop`` registered
   * - 17
     - ``v``, rotated normal clamped. ``v``, ``yn``, ``nx`` and ``ny``
       registered
   * - 18
     - ``proj_valid``

The fields are valid in the cycle of ``proj_valid``. ``u``, ``xn``, ``izs``
and ``proj_drop`` are already valid in the cycle before it, ``v``, ``yn``
and the normal also in the cycle after it.

.. list-table:: Multipliers
   :header-rows: 1

   * - Use
     - Arrays
     - Size
   * - Camera point
     - 9
     - 18 x 9
   * - ``Xs * r``, split at bit 9 of ``r``
     - 2
     - 19 x 10 and 19 x 9
   * - ``F * xn``, split at bit 8 of ``F``
     - 2
     - 16 x 9 and 16 x 9
   * - Rotated normal
     - 2
     - 18 x 8

Every product wider than 8 by 8 spans two stages. The camera point and
rotated normal products are registered before their sums, and the quotient
and coordinate products are registered as partial products and summed in
the next cycle.

Gather
------

Cycle 0 is the cycle of ``proj_valid``. The pixel is
``column = (u + 32) >> 6`` and ``row = (v + 32) >> 6``, taken on 17 bits so
that a saturated coordinate stays outside the window. The sample is in the
window when ``proj_drop`` is 0 and both lie in 1 to 126. Only then are banks
read, and ``d``, ``gx`` and ``gy`` are zero outside the window.

Row ``y`` lies in bank ``y mod 8`` at word address
``(y div 8) * 32 + (x div 4)``. Rows ``row - 1``, ``row`` and ``row + 1`` are
in three different banks, and each bank is read twice for a sample: slot 0
reads the words that hold column ``u - 1`` and slot 1 those that hold column
``u + 1``, which is the same word or the next. Slot 1 is read even when the
word is the same, so the schedule does not depend on the column.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - Pixel, window test, bank set, row groups and both column words
   * - 1
     - Slot 0: ``bank_req``, ``bank_addr``, ``lane_req``, ``lane_row`` (centre row)
   * - 2
     - Slot 1: the same banks at the word of column ``u + 1``
   * - 5
     - Lanes hold the slot 0 words. ``D(u-1, v)`` and, unless column ``u - 1``
       is byte 3 of its word, ``D(u, v-1)``, ``D(u, v)`` and ``D(u, v+1)``
       are captured
   * - 6
     - Lanes hold the slot 1 words. ``D(u+1, v)``, and the centre column
       from byte 0 when column ``u - 1`` was byte 3, are captured
   * - 7
     - ``gx`` and ``gy`` formed and registered
   * - 8
     - ``gat_valid``

``gat_gx = D(u+1, v) - D(u-1, v)`` and ``gat_gy = D(u, v+1) - D(u, v-1)``
are 9-bit two's complement. The corner distances arrive with the words but
are not used. A sample that arrives two cycles after another starts its slot
0 in the other's cycle 3, so the requests of successive samples never
overlap.

Latency and clock enable
------------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - ``sample_valid``
     - ``proj_valid``
     - 18
   * - ``proj_valid``
     - ``gat_valid``
     - 8
   * - ``sample_valid``
     - ``model_csb`` low
     - 1

``en_proj`` must rise at least one cycle before the first ``sample_valid`` of
a pass and stay high until ``gat_valid`` of the last sample has fallen, which
is 26 rising edges after the edge that samples the last ``sample_valid``. A
clock stopped earlier leaves ``proj_valid`` or ``gat_valid`` high, and the
next unit would take the sample again.

Reset
-----

The valid pipelines, the model memory select and address, the bank request
registers and every output register are reset by ``rst_n``. The data
registers inside the pipelines take no reset, and no output depends on them
before a sample has passed.

Verification
------------

The unit benches run the projection with two model memories and the gather
with eight bank memories behind a behavioural bank port and crossbar that
follows the specification's section Bank and model memory timing. Both
compare every sample with the reference model bit for bit, check the latency
of every sample and, for the gather, the banks requested in each cycle. The
script in the unit test folder generates the vectors, runs the benches in
Verilator and, when a four-state simulator command is given, also there.

.. list-table::
   :header-rows: 1

   * - Bench
     - Cases
   * - Projection
     - Depth of -1, 0, +1 and +2 LSB, and one LSB either side of ``NEAR_Z``,
       with ``NEAR_Z`` of 1, 0, -5, 16 units and its maximum. Coordinates
       that would overflow Q10.6 at focal lengths up to the largest.
       ``izs`` from saturated to zero at ``win_shift`` of 0, 9, 23 and 31.
       Rotated normals out of range. Random poses and points at sample
       intervals of 2 to 7 cycles, half of them at 2
   * - Gather
     - Rows and columns 0, 1, 126, 127 and 128, every byte offset in the
       word, rounding ties at half a pixel, saturated coordinates, dropped
       samples, and random coordinates, at sample intervals of 2 to 7 cycles
   * - Accuracy
     - Reciprocal over every mantissa, ``xn`` and ``izs`` against exact
       division
