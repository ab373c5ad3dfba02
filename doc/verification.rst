Verification
============

The top-level testbench ``kedge_pte_tb`` (``tb/kedge_pte_tb.sv``) drives
Kedge-PTE only through its ports, as :doc:`interface` describes them, and
checks every pose packet and the registers against the reference model. It
was written from the specification and the interface chapter, without the
RTL. The design is instantiated once as ``dut``, with no parameter override,
and the bench neither reaches inside it nor writes files.

Testbench
---------

``clk`` runs at the period given by ``+period_ns`` (12.5 ns when absent) and
``hclk`` at the period given by ``+hclk_period_ns`` (20 ns when absent),
started 3.3 ns later so that no two edges coincide. A test may change the
period of ``hclk``, which then takes effect at a rising edge. Both resets
are asserted just after time zero and released one after the other, and the
bench then reads ID until it answers OKAY.

The bench has three active processes and two monitors.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Part
     - Function
   * - AHB master
     - Runs a list of transfers with each address phase overlapping the
       previous data phase, and puts random address and control on idle
       cycles and random write data outside write data phases. During an
       AHB reset it shows a write to INIT_POSE5 on the idle bus. It checks
       the two-cycle ERROR response, the zero-wait OKAY of IDLE and BUSY
       transfers, and that the slave stays quiet while another slave holds
       ``hready`` low. An access without an answer after 2,000 ``hclk``
       cycles fails.
   * - Edge source
     - Sends the beats of a case window, optionally with stray beats before
       it, a second ``edge_first`` inside it, or random stalls.
   * - Pose sink
     - Drives ``pose_ready`` high, at random, held low, or for a budget of
       beats, and compares every beat taken with the expected packet,
       ``pose_last`` included.
   * - Stream monitor
     - Checks that ``pose_data`` is stable while a beat waits, reads 0 while
       ``pose_valid`` is low, that no beat of window ``n`` is taken before
       packet ``n-2`` has left the output, and that no transfer happens
       during a core reset.
   * - Host monitor
     - Checks ``hreadyout`` high and ``hresp`` low during an AHB reset.

All bus accesses and all beats go through one process each, because
Verilator copies a task into every caller and the bench would otherwise
compile to tens of megabytes of C++.

Drives change 1 ns after a rising edge and outputs are sampled on the
falling edge before the next one. Random choices come from the bench's own
xorshift generator, seeded by ``+seed``, so every simulator draws the same
sequence.

After each packet the bench reads LAST_STATUS, LAST_COST_LO, LAST_COST_HI
and WINDOWS and compares them with the model, except where another check
holds the bus or the output. Every run has its own watchdog in simulated
time, and the last line is ``BENCH PASS`` or ``BENCH FAIL``. A missing or
malformed case file fails the run.

The bench also reads the PERF registers after each packet and holds them
to the requirements at the configured ``COLUMNS``, which it cannot read
from the design. The sample interval ``I`` is taken from PERF_SAMPLE_SPAN,
which must be a whole number of intervals over SAMPLES minus one, and the
first window of a run that has more than one sample sets it. The checks are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Check
   * - PERF_SAMPLE_SPAN
     - ``(SAMPLES - 1) * I`` with ``I`` from 2 to 7 and the same in every
       window of the run, 0 with a single sample
   * - PERF_TRANSFORM
     - At least 32,768 cycles, and at most 34,000 when the edge source
       does not stall
   * - PERF_ITERATION
     - At most ``SAMPLES * I + 552`` cycles (60 of fill and drain, 480 of
       solve and update, 12 spare)

Crossing delays
~~~~~~~~~~~~~~~

The interface bounds the ERROR window of a core reset and the extra wait of
the first access after an AHB reset only from above. Two checks hold them to
the cycle instead, as the present crossing makes them, because an early end
of either is otherwise invisible at the ports. They must be updated with the
crossing.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Check
   * - End of the ERROR window
     - ``rst_n`` is held low for three ``clk`` cycles and released 1 ns after
       a ``clk`` edge. The core clears its core-down flag at the fourth
       ``clk`` edge after the release, and the slave sees it through two
       ``hclk`` flip-flops. A read of ID whose address phase is taken at the
       second ``hclk`` edge after that ``clk`` edge must get ERROR, and one
       taken at the third edge must get OKAY with the ID value. The release
       is placed at each of eight phases of ``clk`` against ``hclk`` (bins of
       2.5 ns), and each phase is run twice, once for each read.
   * - First access after an AHB reset
     - The bus has been idle for eight ``hclk`` cycles when ``hresetn`` falls
       for at least three cycles. A read of ID is taken at the first ``hclk`` edge
       after the release. Its request leaves three edges later, once the
       core has been seen without a request, so the read must take exactly
       three ``hclk`` cycles more than a plain read whose address phase falls
       on the same phase of ``clk``. The release is placed at each of five
       phases of ``hclk`` against ``clk``.

At a ``clk`` period other than 12.5 ns some phases do not occur. The bench
then prints that they were skipped.

Reference model and cases
-------------------------

``model/kedge_model.py`` models the engine at its ports: the register map
with its refusals, the model memories, LOAD_POSE, the framing rules and one
packet per window. It drives the unit models (``distance_map``,
``load_pose`` and ``track_window``) with the register values. Timing is not
modelled, so the PERF registers have no expected value.

``tests/gen_cases.py`` makes the scenes and writes one hex file for each
case into ``tests/cases``. Every file is generated, says so in its first
line, and is committed with the generator. Scenes are made in floating
point: a square frame with a cross standing off towards the camera, seen by
a pinhole camera, mostly at the register defaults (focal length 128 pixels,
centre 63.5), with model samples spread along its edges and carrying their
normals. The initial pose is the true pose with a seeded offset. Where a
case must show a behaviour of the sequencer (a rejected first step, a bad
step at the window edge, an overshoot, a rejected last pass, a small step),
the generator runs the model pass by pass and takes the first seeded
candidate that shows it, or stops with an error when none does.

A case file is read with ``$readmemh`` into 8,192 words.

.. list-table::
   :header-rows: 1

   * - Word address
     - Contents
   * - 0x0000
     - Window count, model sample count, register write count, count of
       register writes made during a window
   * - 0x0010
     - INIT_POSE0 to INIT_POSE5
   * - 0x0020
     - Register writes as address and value pairs
   * - 0x0080
     - Register writes made during a window, as the number of the window
       that takes them up, address and value
   * - 0x0100, 0x0300
     - Model memory A and B words
   * - 0x0500 + 0x220 * w
     - Window ``w``: 512 words of four beats, first beat in the low byte
   * - 0x0700 + 0x220 * w
     - Window ``w``: the seven packet words, then cost bits 31:0 and 47:32

The bench writes every configuration register of a case before each case,
so cases do not depend on one another.

Runs
----

The runs are the entries of ``bench.plusargs`` in ``design.json``. Every
run that ends a window also makes the register and throughput checks above.
A run may name several tests, separated by commas, which run one after
another, each under its own watchdog. The sign-off command allows twelve
runs to a bench, so the two sweeps share the twelfth run.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Run
     - Checks
     - Covers
   * - ``test=workload``
     - Three windows of 512 samples at full stream rate, every packet and
       register against the model. Prints ``FIGURE transform_cycles``
       (PERF_TRANSFORM), ``FIGURE iteration_cycles`` (largest
       PERF_ITERATION) and ``FIGURE sample_cycles`` (PERF_SAMPLE_SPAN over
       511), and fails when the transform takes more than 34,000 cycles or
       the longest iteration more than ``512 * I + 552``. Gives the activity
       for power.
     - Throughput requirements
   * - ``test=registers``
     - Reset value of every register, read-back with unlisted bits reading
       0, ERROR for bad size, unaligned address, unmapped address, write to
       each read-only register, SAMPLES 0, 513 and 0x1000, MAX_ITER 0 and
       256, model access in WAIT_WINDOW and during the transform, LOAD_POSE
       while busy. IDLE and BUSY transfers, deselected transfers, an address
       phase held by another slave's wait state, back-to-back writes and
       reads, model memory read-back, STATUS in each state, ENABLE cleared
       in WAIT_WINDOW, one window. MAX_ITER and FIT_LIMIT written during a
       transform, which must apply from the next window only.
     - Host interface
   * - ``test=streams``
     - Five stray beats before a window and a second ``edge_first`` inside
       it (FRAMING_ERRORS), random source stalls, random ``pose_ready``,
       ``pose_ready`` held low from packet 1 until the engine has waited in
       OUTPUT for 3,000 cycles with window 3 refused, then every beat of
       packets 1 to 3.
     - DR-7, edge and pose streams
   * - ``test=core_reset``
     - Core reset during a transform, during the iterations and with three
       beats of a packet sent, each with an AHB access in flight, then an
       access in the first ``hclk`` cycle after ``rst_n`` rises. Accesses
       during the reset get ERROR, an interrupted read is ERROR or OKAY with
       the old value, registers are at reset values afterwards, MODEL_VALID
       is 0 and no window is taken with ENABLE alone. A sweep of eight
       phases of an access in flight and a one-period reset during a model
       write. Six one-period resets placed between two ``hclk`` edges with
       a register or model read in flight, each of which must be answered,
       with ERROR or the old value. A write whose address phase is taken as
       the slave learns of the reset, which must get ERROR and change
       nothing. The end of the ERROR window at eight phases of ``clk``
       against ``hclk`` (see Crossing delays). Two full windows at the end.
     - DR-5, DR-18, DR-19, requirement on resets
   * - ``test=host_reset``
     - Twelve AHB resets with a read and then a write in flight, while
       three windows run: eight 3 ns after 0 to 7 ``hclk`` edges of the
       access, and four 14 ns after 0 to 3 edges, where the core has seen
       the request but not yet taken its address. The first access after
       ``hresetn`` rises is OKAY with the right data, a write is not applied
       late, INIT_POSE5, shown on the bus during the reset, keeps its value,
       and every packet matches the model. Then five AHB resets on an idle
       bus, one at each phase of ``hclk`` against ``clk``, each followed by
       a read in the first cycle (see Crossing delays).
     - DR-5, DR-17, requirement on resets
   * - ``test=review_transform``
     - 256 samples on a grid covering the window, one pass each, on a window
       with no edge, one with an edge pixel at (0,0) and one with a single
       line in row 120 and an empty first row. The cost of the pass depends
       on the distance at every sample.
     - DR-1
   * - ``test=review_loss``
     - Empty window, every sample outside, one vertical edge (pivot floor
       raised to 0x0400), a square aligned on its own edge pixels, and a
       model of a single sample.
     - DR-4, DR-14
   * - ``test=review_steps``
     - A first step that raises the cost, a step at the window edge that a
       cost over valid samples alone would take, a step that drops every
       sample behind the near plane, a rejected last pass at the iteration
       limit, and two windows that end on a small step (STEP_LIMIT
       0x1000FFFF, FIT_LIMIT 0).
     - DR-2, DR-3, DR-15, DR-16, convergence by step
   * - ``test=review_depth``
     - Tracks at a depth of 96 and 32,000 units, and three windows with
       samples on the optical axis at a depth of -1, 0 and +1 LSB
       (2\ :sup:`-8` units), at, just over and just under the near plane,
       and at the near plane far off the axis, where ``u`` saturates.
     - DR-8, DR-9
   * - ``test=poses``
     - Tracks at large angles (yaw 2.5 and -2.9 rad, with roll and pitch up
       to 0.6 rad), which take LOAD_POSE and the output conversion far from
       the identity.
     - Pose conversion
   * - ``test=rounding``
     - One pass over 96 samples whose ``X/Z`` or ``Y/Z`` product lies
       within 32 LSB under the rounding point of the divide, at FOCAL
       0xFFFF, where one LSB of ``X/Z`` moves a sample by a quarter pixel.
       Two initial poses whose matrix rounds differently when the CORDIC
       rotation stops one step short, each on an empty window, so that the
       packet reports the loaded pose. A track at FOCAL 0x0BFF and CENTER
       0x42FF3BFF.
     - Bit-exact projection and pose conversion
   * - ``test=enable_sweep``
     - CTRL written to 2 (ENABLE cleared, MODEL_VALID kept) against the first
       beat of a ``loss_empty`` window, whose packet does not depend on the
       window before. A clear with no beat offered gives the ``clk`` edge at
       which ``edge_ready`` falls, and every later clear is placed at the
       same phase of ``clk`` against ``hclk``. At full edge rate in
       WAIT_WINDOW, the first beat meets ``edge_ready`` two and one edges
       before that edge, at it (the last edge at which a beat is taken)
       and one edge after it, and once with the clear's address phase after
       the beat. Then with the engine in OUTPUT behind a held packet and the
       next first beat waiting, the receiver takes the held packet so that
       ``edge_ready`` would rise from three edges before that edge to one
       edge after it. A first beat that was taken
       must leave the engine in TRANSFORM. One that was refused must leave
       ``edge_ready`` low and STATUS at 0x38, and the source then holds it
       until ENABLE is set again. Every window gives exactly one packet,
       FRAMING_ERRORS stays 0, and WINDOWS counts every window. A lost
       window fails the trial, and the engine is reset and loaded again
       before the next.
     - ENABLE cleared in WAIT_WINDOW and in OUTPUT
   * - ``test=reset_sweep``
     - 144 core resets, each across ten back-to-back accesses, at ``hclk``
       16, 20 and 32 ns and with ``rst_n`` low for 1 ns, one and three
       ``clk`` periods. ``rst_n`` falls twice in each ``hclk`` cycle from two
       cycles before the first address phase to five after it, at phases
       that step through the cycle by the golden ratio, and the sequence
       turns by one access each reset. Beforehand every writable register
       is set away from its reset value and from every other register, and
       LOAD_POSE is run. The sequence writes FIT_LIMIT,
       COMMAND (LOAD_POSE), INIT_POSE0 and CTRL (MODEL_VALID), and reads six
       other registers. A read answered OKAY must return its own register's
       value, before or after the reset. Once ID reads OKAY and the engine
       is idle, every register must hold its reset value, except for a
       write answered OKAY whose address phase came after the fall of
       ``rst_n``, and STATUS must show pose loaded 0 unless such a
       LOAD_POSE ran.
     - Requirement on resets, DR-18, DR-19

The generator checks these cases against the model before it writes them.
Rounding either half of the marked products early must change the cost, a
CORDIC one step short must change the packet, and clearing any of bits 0
to 3 of FOCAL or bits 3 to 7 of either half of CENTER must change the
packet of the track.

Stepping C1 bench runs
~~~~~~~~~~~~~~~~~~~~~~

Stepping C1 adds MIN_ITER at 0x1054 (:doc:`interface`, Minimum passes). Its
runs are the entries of ``bench.plusargs`` in ``eco/stepping_c1/design.json``
and run on the RTL copy ``build/stepping_c1/rtl``:

.. code-block:: none

   DESIGN=eco/stepping_c1/design.json PERIOD_NS=11.0 tests/run_bench.sh

Each of them carries ``+stepping_c1``. Of the twelve runs above, only
``test=registers`` and ``test=reset_sweep`` change with it: the first then
reads MIN_ITER at its reset value of 1, expects ERROR for writes of 0 and
256, and leaves 0x1054 out of the empty addresses, and the second sets
MIN_ITER to 5 before each reset and expects 1 after it. Without the plusarg
``test=registers`` fails on stepping C1, and with it the run fails on
stepping C. The sign-off command allows twelve runs to a bench, so
``test=poses`` and ``test=rounding`` share one run, and the four tests
below run one after another in a twelfth run, ``test=min_iter``, which
fails at once without the plusarg. Each test can also be run alone by its
own name.

A case that writes MIN_ITER is generated with the model of stepping C1
(``KedgeModel(stepping_c1=True)``), which holds the register and lets a small
step end a window only from the MIN_ITER-th pass on. The model of the other
revisions answers ERROR at 0x1054. At MIN_ITER 1 both give the same packets,
and every earlier case is generated byte for byte as before.

Most of these cases use one damped track of 64 samples, with LAMBDA
0x0010FFFF, STEP_LIMIT 0x08008000, FIT_LIMIT 0 and MAX_ITER 8. Its first
damping of 0xFFFF keeps the first step under the limit, so at MIN_ITER 1
each of its two windows ends by step after one pass, as in stepping C. At
MIN_ITER 3 every pass is accepted and each window ends by step after exactly
three passes.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Run
     - Checks
     - Cases
   * - ``test=min_iter_register``
     - Reset value 1 and read-back of 2, 0x80, 255 and 1. Writes of 0, 256,
       0x101, 0x10005, 0x80000001, 0xFFFFFFFF and 0xFFFFFF00 get ERROR and
       leave 0x80, and then 2, unchanged. A refused write between two reads
       in one back-to-back sequence. MIN_ITER written during windows 0 and
       1, which reads back at once and applies from the next window only
       (1, 3, 1 for windows 0 to 2).
     - ``min_iter_change``
   * - ``test=min_iter_ends``
     - Each end code with MIN_ITER above 1, after the damped track at
       MIN_ITER 1. Step after three passes at MIN_ITER 3, and after four
       passes at MIN_ITER 4, where three of the four passes of the second
       window are rejected and still count. Limit after three passes at
       MIN_ITER and MAX_ITER 3, because the limit is tested before the
       solve. Fit after one pass for ``aligned_square`` at MIN_ITER 3,
       with LAST_STATUS 0x00400101. Loss by gradient (``loss_empty``) at
       MIN_ITER 255 and loss by pivot (``loss_vertical``) at MIN_ITER 7,
       after one pass each.
     - ``damped_step``, ``damped_min_iter``, ``rejected_min_iter``,
       ``min_at_max``, ``aligned_min_iter``, ``empty_min_iter``,
       ``vertical_min_iter``
   * - ``test=min_iter_above_max``
     - MIN_ITER above MAX_ITER. The damped track at MIN_ITER 255 and
       MAX_ITER 4 ends by limit after four passes. A track that stepping C
       ends by step after one pass in its second window ends by fit after
       six passes in both windows at MIN_ITER 9 and MAX_ITER 8.
     - ``damped_above_max``, ``fit_above_max``
   * - ``test=min_iter_resets``
     - A core reset in the iterations of a window at MIN_ITER 3, with a read
       of MIN_ITER in flight (ERROR or 3) and a read in the first ``hclk``
       cycle after ``rst_n`` rises (ERROR or 1). MIN_ITER then reads 1, and
       the damped track, with every case register but MIN_ITER written, ends
       as at MIN_ITER 1. An AHB reset in the iterations of the first of two
       windows at MIN_ITER 3, with a read of MIN_ITER in flight, and a read
       in the first cycle after ``hresetn`` rises, which must return 3. Both
       packets are those of MIN_ITER 3.
     - ``damped_min_iter``, ``damped_step``

``tests/cases/stepping_c1_min_iter_late.patch`` is stepping C1's patch with
the step test allowed one pass late. Applied in place of the real patch, it
makes ``test=min_iter_register``, ``test=min_iter_ends`` and
``test=min_iter_resets`` fail, and so ``test=min_iter``. ``make
bench-c1-test`` applies it to a copy and fails unless ``test=min_iter``
fails.

The host unit benches take the same register map with
``RTL_DIR=build/stepping_c1/rtl STEPPING=c1 tests/unit/host/run.sh``. They
then leave 0x1054 out of the empty addresses, check its reset value,
read-back, refused writes and the engine's copy, and write MIN_ITER before
each reset of the reset matrix, so that a core reset must return it to 1
and an AHB reset must keep it.

With either register map, ``host_tb`` also steps a core reset of one ``clk``
cycle across five reads of FOCAL, CENTER, NEAR_Z, STEP_LIMIT and FIT_LIMIT,
whose values differ from one another and are the same before and after the
reset. The reset falls in steps of 1 ns from three ``hclk`` periods before
the end of the first read's address phase to one period after it, with the
reads queued back to back and then with one and with two IDLE transfers
between them. Every read answered OKAY must return its own register's value,
and every read answered ERROR must have acted before the reset or not at
all. Besides the runs at ``hclk`` 20 ns, ``tests/unit/host/run.sh`` runs the
bench at ``clk`` 12.222 ns with ``hclk`` 30.758 ns (seeds 11 and 12) and 16
ns (seeds 13 and 14), which ``+clk_ps`` and ``+hclk_ps`` set.

Stepping C2 bench runs
~~~~~~~~~~~~~~~~~~~~~~

Stepping C2 adds status bit HELD (:doc:`interface`, Held steps). Its twelve
runs are those of stepping C1, each with ``+stepping_c1 +stepping_c2``, in
``eco/stepping_c2/design.json``, and run on the RTL copy
``build/stepping_c2/rtl``:

.. code-block:: none

   make bench-c2

The model of stepping C2 (``KedgeModel(stepping_c2=True)``) holds MIN_ITER
and a HELD flag, which the first beat of a window and a core reset clear and
a pass whose small step is held back below MIN_ITER sets. Its
``host_reset`` changes nothing. The generator runs every case with this
model as well and writes HELD of each window into
``tests/cases/stepping_c2_held.hex``, one entry of 16 words for each case:
the name in ASCII, four characters a word, then the window count and HELD
of window ``w`` in bit ``w``. It stops unless the packets of stepping C2
differ from the others in HELD alone, HELD is 0 in every case that leaves
MIN_ITER at 1, and the cases below hold the values given. With the model of
the other revisions every case file is generated byte for byte as before.

With ``+stepping_c2`` the bench reads the table at the start and takes bit 4
of every expected status word from it, so HELD is compared in every packet
and every LAST_STATUS read of all twelve runs. A case without an entry, or
with a different window count, fails the run, and so does ``+stepping_c2``
without ``+stepping_c1``. A miss in HELD alone is reported as such. Every
window that sets HELD runs in ``test=min_iter``, and in the other eleven
runs HELD must be 0.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Case
     - HELD
     - Why
   * - ``damped_min_iter``, ``rejected_min_iter``, ``min_at_max``,
       ``damped_above_max``
     - 1, 1
     - Every pass below MIN_ITER meets the step test
   * - ``min_iter_change``
     - 0, 1, 0
     - MIN_ITER 1, 3, 1, so the window after a held step reports 0 again
   * - ``fit_above_max``
     - 0, 1
     - The second window meets the step test in its first two passes and
       ends by fit
   * - ``damped_step``, ``aligned_min_iter``, ``empty_min_iter``,
       ``vertical_min_iter``
     - 0
     - MIN_ITER 1, or an end by fit or loss at the first pass

``test=min_iter_resets`` changes its two resets with ``+stepping_c2``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Checks
   * - Core reset
     - ``damped_min_iter`` at MIN_ITER 3. The packet of window 0 (HELD 1) is
       held in the output with ``pose_ready`` low until window 1 is in its
       transform, which has cleared the flag. LAST_STATUS must then still
       hold the status word of window 0 with HELD, and the packet is
       released and compared. A core reset in the iterations of window 1,
       with a read of MIN_ITER in flight, is followed by a read of
       LAST_STATUS in the first ``hclk`` cycle after ``rst_n`` rises (ERROR
       or 0). LAST_STATUS then reads 0 and MIN_ITER 1, and the damped track
       at MIN_ITER 1 reports HELD 0 in both windows.
   * - AHB reset
     - ``damped_min_iter`` again. The bench times the iterations of
       window 0, from STATE_ITERATE to ``pose_valid``, and places the AHB
       reset that much after window 1 enters its iterations less half of
       PERF_ITERATION. The reset then falls in the third pass, after the
       last held step and before the packet is formed, and the bench
       checks that the engine is still in ITERATE with no new packet. A
       read of MIN_ITER is in flight, and a read of LAST_STATUS in the first
       cycle after ``hresetn`` rises must return the status word of window
       0 with HELD. The packet of window 1 must report HELD 1, and
       LAST_STATUS then holds it.

Two patches in ``tests/cases`` break HELD, each applied after the patch of
stepping C2. ``stepping_c2_held_host_reset.patch`` also clears the flag with
``hresetn``, so the packet of the window with the AHB reset reports 0.
``stepping_c2_held_window_start.patch`` no longer clears the flag when a
window starts, so ``min_iter_change`` reports HELD in its last window.
``make bench-c2-test`` (``flow/bench_c2.mk``) builds a copy with each of them
and fails unless ``test=min_iter`` fails with a HELD miss.

Results
-------

Every run passes on the current RTL at 12.5 ns. The figures are those of
the workload run at 4 columns.

The test sequence still compiles to one coroutine of about 110,000 lines of
C++, which took ten minutes to compile at -Os, so ``tests/run_bench.sh``
compiles that file alone at -O0. The stepping C1 bench then took 200 s on
four threads beside a sign-off run, 81 s of it in the runs, where it had
taken 620 s in CI with every file at -Os.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit at 4 columns
   * - ``transform_cycles``
     - 32,781
     - 34,000
   * - ``iteration_cycles``
     - 3,990
     - 4,136 (512 x 7 + 552)
   * - ``sample_cycles``
     - 7.00
     - a whole number from 2 to 7

The run ``test=enable_sweep,reset_sweep`` simulates about 7 ms: twelve
windows in the first test and 144 resets in the second.

The reset sweep reaches the stale acknowledge of a request abandoned at a
core reset at the sign-off period. With the host crossing as it was before
the mend (``tests/cases/host_armed_before_echo.patch``), 9 of the reads
after the 144 core resets at ``clk`` 12.5 ns returned a wrong value
with OKAY, and 15 at 12.222 ns. ``make bench-host-crossing-test`` builds
that copy and requires the sweep to fail, and runs in CI.

The cases end as follows in the model, which the RTL matches.

.. list-table::
   :header-rows: 1

   * - Case
     - Status
   * - ``transform_edges``
     - loss by gradient (no edge), then limit twice
   * - ``loss_empty``, ``loss_outside``, ``single_sample``
     - loss by gradient after one pass
   * - ``loss_vertical``
     - loss by pivot after one pass
   * - ``aligned_square``
     - fit after one pass, cost 0
   * - ``rising_step``
     - fit after 7 passes, the second rejected
   * - ``edge_step``, ``overshoot``, ``iteration_limit``
     - limit
   * - ``step_converged``
     - step after 6 passes, then step after 5 passes
   * - ``near_track``, ``far_track``
     - limit after 8 passes, fit after 6
   * - ``depth_minus``
     - loss by gradient after 3 passes
   * - ``depth_zero``, ``depth_plus``
     - limit after 4 passes
   * - ``config_change``
     - limit after 6 passes, then limit after 2 passes
   * - ``turned_track``, ``inverted_track``
     - fit after 2 passes
   * - ``divide_rounding``
     - limit after one pass
   * - ``cordic_pitch``, ``cordic_roll``
     - loss by gradient after one pass
   * - ``odd_camera``
     - limit after 4 passes
   * - ``damped_step`` (stepping C1, MIN_ITER 1)
     - step after one pass, twice
   * - ``damped_min_iter`` (stepping C1, MIN_ITER 3)
     - step after 3 passes, twice
   * - ``rejected_min_iter`` (stepping C1, MIN_ITER 4)
     - step after 4 passes, twice, the last three of the second rejected
   * - ``min_at_max`` (stepping C1, MIN_ITER 3, MAX_ITER 3)
     - limit after 3 passes, twice
   * - ``damped_above_max`` (stepping C1, MIN_ITER 255, MAX_ITER 4)
     - limit after 4 passes, twice
   * - ``fit_above_max`` (stepping C1, MIN_ITER 9, MAX_ITER 8)
     - fit after 6 passes, twice
   * - ``min_iter_change`` (stepping C1, MIN_ITER 1, 3, 1)
     - step after one pass, after 3 passes, then after one pass
   * - ``aligned_min_iter``, ``empty_min_iter``, ``vertical_min_iter``
       (stepping C1)
     - as ``aligned_square``, ``loss_empty`` and ``loss_vertical``

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

The sign-off command's coverage and mutant checks ran on the RTL with the
eleven runs and the cases of this revision, in the full sign-off of the base
(run p23):

.. code-block:: none

   signoff run signoff/kedge_pte.toml -j 6 --record --out build/signoff/kedge_pte

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - Line coverage
     - 98.5% (2,033 of 2,064)
     - 90%
   * - Branch coverage
     - 97.0% (1,052 of 1,085)
     - 90%
   * - Mutants, all modules
     - 26 of 30
     - 26
   * - Mutants, control logic
     - 15 of 20
     - 14

Both bars are met. The sign-off command's own proof settled two mutants of
the draw over all modules as equivalent (mutant 0 below and mutant 2,
``state[1]`` stuck at 0 in the sequencer's pose load) and one of the control
draw, and replaced them. In the earlier run p21, on the RTL before the
solver's address fix, the same proof left mutant 0 undecided and the draw
over all modules ended at 25 of 30. The seeded draws were not run for this
revision.

The synchronizers ``pte_sync`` and ``pte_reset_sync`` carry mutants. Their
mutants that do not stop every access move the moment at which a level is
seen by one cycle. The checks under Crossing delays catch the three that
the default draw takes.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Mutant
     - Caught by
     - Effect
   * - 20, ``pte_reset_sync.v:11``, ``stage1`` of the core reset
       synchronizer stuck at 1
     - ``test=core_reset``
     - The core reset ends one ``clk`` edge early, so the ERROR window ends
       one ``clk`` cycle early.
   * - 92 (control draw), ``pte_host_cdc.v:50``, ``core_up`` never reset
     - ``test=core_reset``
     - The core-down flag clears on the echo alone, one ``clk`` cycle early.
   * - 16, ``pte_sync.v:11``, ``stage1`` of the drained synchronizer never
       reset
     - ``test=host_reset``
     - The slave sees the core drained one ``hclk`` cycle early after an AHB
       reset, so the first access is answered early.

Survivors over all modules
^^^^^^^^^^^^^^^^^^^^^^^^^^

The five survivors of the draw over all modules in run p21 were each planted by hand
in a copy of the RTL, exactly as the sign-off command's mutated netlist
places them, and followed from the changed signal to every register that
reads it. None of them can change an output in any cycle under any input
sequence, so no test can catch them. In run p21 the sign-off command's
own proof gave up on each of them at its limit of 20 s of CPU time. In run
p23 it proved mutant 0 equivalent, and the other four still survive.

Two further kinds of evidence back the arguments below.

* A unit proof compares the unit that holds the mutant with the same unit
  of ``rtl/``, starting from a reset, with every input of the unit free in
  every cycle after it, further resets included. That covers every
  sequence that the rest of the engine can apply and more. The unit proofs
  are run by ``make unit-proofs``, described below.
* A bench probe is a copy of the RTL with checks of the step of an argument
  that depends on timing. The probes of mutants 18 and 22 were run in all
  eleven runs of the bench on copies outside the repository. They are not
  in the repository, so they cannot be run again from it.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Mutant
     - Verdict
     - Evidence
   * - 0, ``pte_dt.v:331``, ``a_valid`` stuck at 1 as the enable of
       ``b_first``
     - equivalent
     - Argument below, unit proof of ``pte_dt`` passes
   * - 11, ``pte_project.v:277``, bit 5 of ``scaled_sel * recip_low``
       stuck at 1
     - equivalent
     - Argument below, unit proof of ``pte_project`` passes
   * - 15, ``pte_recip.v:102``, ``first_b || second_b`` stuck at 1 as the
       enable of ``quotient_b``
     - equivalent
     - Argument below, unit proof of ``pte_recip`` passes
   * - 18, ``pte_sram_512x32.v:14``, ``csb0`` of model memory B
       (``u_model_b.u_macro``) stuck at 0
     - equivalent
     - Argument below and bench probe. A unit proof does not apply, because
       the change lies at the pins of a macro.
   * - 22, ``pte_dt.v:262``, bit 7 of the flag register inverted after the
       load multiplexer
     - equivalent
     - Argument below and bench probe. The unit proof of ``pte_dt`` gives
       no answer within its budget.

``make unit-proofs`` applies each mutant, kept as a patch in
``tests/cases`` (``mutant_0_b_first.patch`` and the like), to a copy of
``rtl/`` in ``build/unit_proofs`` and gives the unit and its mutated copy to
the equivalence checker. The mutated unit is read with nothing optimized,
so that the mutation stays whole, and the original unit as generic gates.
Registers are not paired by name, and a register without a reset may start
at any value. Each proof has a budget of 600 s on four threads (1,800 s for
mutant 108, whose search took 550 to 660 s on a loaded machine), and a proof
that gives no answer fails the target. ``make unit-proofs-test`` runs the
same proof on copies with a visible change and fails unless each of them is
reported as different: bit 9 of the product in place of bit 5, the enable
of stage b of the reciprocal reduced to ``first_b``, bit 6 of the flag
register inverted in place of bit 7, and mutants 110 and 111 of the control
draw (Survivors of the control draw). The units that hold these mutants are
the same in the frozen RTL and in stepping C.

The run of both targets on this commit gave the following results. The
time is the equivalence checker's alone.

.. list-table::
   :header-rows: 1
   :widths: 36 18 32 14

   * - Proof
     - Unit
     - Result
     - Time
   * - Mutant 0
     - ``pte_dt``
     - equivalent
     - 1 s
   * - Mutant 11
     - ``pte_project``
     - equivalent
     - 3 s
   * - Mutant 15
     - ``pte_recip``
     - equivalent
     - under 1 s
   * - Mutant 108
     - ``pte_recip``
     - equivalent
     - 280 s
   * - Mutant 111, samples at least three cycles apart
     - ``pte_recip`` behind ``tests/cases/recip_spaced.v``
     - equivalent
     - 2 s
   * - Mutant 22
     - ``pte_dt``
     - no answer, the search stopped after 428 s
     - not in the target
   * - Bit 9 of the product in place of bit 5
     - ``pte_project``
     - different, first at ``proj_yn``
     - 17 s
   * - Stage b enabled by ``first_b`` alone
     - ``pte_recip``
     - different, first at ``recip``
     - under 1 s
   * - Bit 6 of the flag register inverted
     - ``pte_dt``
     - different, first at ``bank_wdata``
     - 1 s
   * - Mutant 111, input free
     - ``pte_recip``
     - different, first at ``recip``
     - under 1 s
   * - Mutant 110
     - ``pte_solve``
     - different, first at ``done``
     - 46 s

The proof of mutant 22 has given no answer with budgets of 600 s and
1,500 s, and gave none at 600 s in this run either. It is therefore left
out of ``make unit-proofs``. ``make unit-proofs-undecided`` runs it, and fails
while it gives no answer.

Mutant 0
""""""""

The mutation makes ``b_first`` take ``a_first`` at every ``clk_dt`` edge.
``b_leave`` and ``b_near`` keep their enable ``a_valid`` (lines 331 to 335).
Cycles are counted in edges of ``clk_dt``.

#. ``b_first`` has one reader, ``take_near`` (line 163), which feeds
   ``dist_next`` (line 164). ``dist_next`` is taken by ``last_dist`` and
   ``recent`` only when ``b_valid`` is high (line 336), and by ``wdata_q``
   through ``wr_data`` only when ``write_go`` is high (lines 167 and 360),
   which needs ``b_valid``.
#. ``b_valid`` is cleared by the reset and otherwise takes ``a_valid`` at
   each edge (lines 312 to 319). A cycle with ``b_valid`` high therefore
   follows a cycle with ``a_valid`` high, with no reset between them.
#. In that cycle both designs load ``b_first`` from ``a_first``, so
   ``b_first`` is equal in both in every cycle in which it is read. The
   mutation touches no other register, so no output can differ.

Mutant 11
"""""""""

The mutation ORs 32 into the product, so ``quotient_low`` differs from the
original in bit 5 alone, in the cycles in which that bit of the product is
0.

#. ``quotient_low`` has one reader, ``quotient_sum`` (line 286), and only
   bits 36 to 19 of the sum are used (line 287).
#. The other two terms of the sum, ``quotient_high <<< 9`` and 2\
   :sup:`18`, have bits 8 to 0 at zero. Bits 8 to 0 of the sum are
   therefore ``quotient_low[8:0]``, and no carry passes from bit 8 into
   bit 9 whatever these bits hold.
#. Bits 36 to 9 of the sum depend only on ``quotient_low[27:9]``,
   ``quotient_high`` and the constant, which the mutation does not touch.
   ``quotient``, ``xn``, ``yn`` and all that follows are unchanged.

Mutant 15
"""""""""

The mutation makes ``quotient_b`` load ``{b_quotient_in, b_bits}`` at every
``clk_proj`` edge. ``remainder_b`` and ``divisor_b`` keep the enable
``first_b || second_b`` (lines 101 to 107). Cycles are counted in edges
of ``clk_proj``.

#. ``quotient_b`` is read by ``b_quotient_in`` (line 95), which is used only
   by ``quotient_b`` itself, and by ``c_quotient_in`` (line 119), which
   selects it only when ``first_c`` is high. ``quotient_c`` loads only when
   ``first_c`` is high, and ``recip`` takes ``quotient_c`` when ``first_c``
   is low (lines 124 to 138). The value of ``quotient_b`` reaches an output
   only in a cycle with ``first_c`` high.
#. The phase bits are cleared by the reset and shift one stage at each edge
   (lines 45 to 59). A cycle ``t`` with ``first_c`` high therefore has
   ``second_b`` high in cycle ``t-1`` and ``first_b`` high in cycle
   ``t-2``, with no reset in between.
#. At the end of cycle ``t-2`` both designs load ``quotient_b`` with
   ``first_b`` high, which selects ``quotient_a``, ``remainder_a`` and
   ``divisor_a`` (lines 93 to 95). None of these depends on ``quotient_b``,
   so both load the same value.
#. At the end of cycle ``t-1`` both designs load again. With ``first_b``
   low the inputs are ``quotient_b[8:0]``, equal after step 3, and
   ``remainder_b`` and ``divisor_b``, whose enable is unchanged. With
   ``first_b`` high (samples one cycle apart) step 3 applies again. Both
   load the same value.
#. ``quotient_b`` is thus equal in both designs in every cycle with
   ``first_c`` high. The extra loads in other cycles are never read. This
   holds for any spacing of ``in_valid`` and after any core reset.

Mutant 18
"""""""""

The mutation selects port 0 of model memory B at every ``clk`` edge. The
write enable ``~(host_b & model_we)`` is unchanged (``kedge_pte.v`` line
610).

#. Writes. ``web0`` is low only when ``host_b`` and ``model_we`` are high.
   ``host_b`` needs ``model_req``, and the original then drives ``csb0``
   with ``~host_b``, which is low. Both designs write the same words at the
   same edges, so memory B holds the same contents at all times.
#. Reads. At each edge where the original leaves memory B deselected, the
   mutant reads it. That changes only ``model_b_dout`` in the following
   cycle, which holds a word in the mutant and the fixed pattern of the
   bench's memory model in the original.
#. ``model_b_dout`` has two readers. ``word_b`` in ``pte_project`` takes it
   at a ``clk_proj`` edge of a cycle with ``stage[2]`` high (lines 68 to
   73). ``model_host_rdata`` (``kedge_pte.v`` line 598) is taken into
   ``model_word`` only in a cycle with ``read_capture`` high
   (``pte_regs.v`` line 340). No output port sees it without a register in
   between.
#. Projection. The clock of ``pte_project`` runs without a break from
   P_PASS_EN to the end of P_DRAIN, samples are issued only in P_ISSUE, and
   P_DRAIN ends only when every sample has reached the accumulator
   (``pte_lm_seq.v`` lines 148 to 162 and 380 to 383). A sample therefore
   moves one stage at every ``clk`` edge. Let ``c`` be a cycle in which
   ``word_b`` takes memory B, with ``stage[2]`` high. Then ``stage[1]`` and
   ``read_csb`` were set at the start of cycle ``c-1`` from
   ``sample_valid`` in cycle ``c-2`` (``pte_project.v`` lines 49 to 58).
   ``read_csb`` is therefore low in ``c-1``, and the engine was in
   ENG_ITERATE in ``c-2``. ``model_req`` in
   ``c-1`` would need ``model_go`` in ``c-2``, which needs ENG_IDLE
   (``pte_regs.v`` lines 95 and 96). So ``model_req`` is low in ``c-1``,
   memory B is selected by ``read_csb`` in both designs, both read it at
   the end of ``c-1``, and ``word_b`` takes the same word.
#. Host reads. ``read_capture`` is high in cycle ``c`` only after
   ``model_req`` with ``model_we`` low in ``c-1`` (``pte_regs.v`` line
   328). The crossing starts the next command only after ``done``
   (``pte_host_cdc.v`` lines 48 and 68 to 71), which for a model read is
   ``read_done`` in ``c+1``. ``model_sel_b`` is therefore the same in
   ``c-1`` and ``c``. When it selects memory B, the original drives
   ``csb0`` low in ``c-1``, both designs read the same address, and
   ``model_word`` takes the same word. When it selects memory A, memory B
   is not used.
#. Neither reader ever takes a word that depends on the extra reads, so no
   output differs.

The argument relies on the memory's read timing only in that a word taken
at an edge comes from a read at the edge before it. The bench's model and
the macro agree on that. The bench probe checks steps 4 and 5 at every
take. Over the eleven runs the projection took memory B 20,638 times and
the host 32 times, each time after a read.

Mutant 22
"""""""""

The mutation makes bit 7 of ``flags`` take the complement of the load
multiplexer at every ``clk_dt`` edge. A load thus stores the complement of
the beat's bit 7, and every following edge inverts it again. Bits 6 to 0
are unchanged (lines 260 to 263). Cycles are counted in edges of
``clk_dt``, which runs in every ``clk`` cycle of a transform.

#. ``flags`` has one reader, ``self_in`` in the forward pass (line 151),
   which is taken into ``a_self`` only at an issue (line 329). It reads bit
   ``col[2:0]``, so bit 7 is read only at the issue of a pixel with
   ``col[2:0]`` equal to 7.
#. A beat is loaded (``beat_pop``, line 249) only while ``beat_full`` is low
   or at the issue of a pixel with ``col[2:0]`` equal to 7
   (``beat_used``), and ``col`` is 0 at the start of a window. Each beat
   therefore serves the eight pixels of one row with ``col[2:0]`` from 0
   to 7, and the pixel that reads bit 7 belongs to the beat last loaded.
#. Once a beat is loaded in the forward pass, ``active`` and ``beat_full``
   stay high and ``issue_done`` stays low until its pixel 7 has issued. Of
   the terms of ``issue`` (line 102) only ``neighbour_ready`` can then hold
   a pixel back, and it is needed only in rows 1 to 127, at the first pixel
   of a word and at the last pixel of a word that is not the last of its
   row.
#. ``neighbour_ready`` is always high when needed. Number the neighbour
   words as the forward pass reads them, ``q = 32 * row + word`` for rows 1
   to 127. Word ``q`` is popped at the issue of the first pixel of its own
   word (line 104), in cycle ``e(q)``, with ``e(q+1)`` at least
   ``e(q) + 4``. It is needed first at the last pixel of word ``q-1``, no
   earlier than ``e(q-3) + 11``, or at its own first pixel if word
   ``q-1`` ends a row. Its read (line 188) waits for three conditions:
   ``q-3`` has been popped, which gives room from cycle ``e(q-3) + 1``
   (line 187, three entries, for ``q`` from 35 on), word ``q-32`` of the
   row above has been written, which holds from cycle ``i(q) + 3`` where
   ``i(q)`` is the issue of that word's last pixel (lines 167 and 186), and
   no write goes in the same cycle. A write goes two cycles after the
   issue of a last pixel, so never in two cycles running. Let ``T(q)`` be
   the later of ``e(q-3) + 1`` and ``i(q) + 3``. ``T(q+1)`` is at least
   ``T(q) + 4``, so by induction the read of ``q-1`` has gone before
   ``T(q)`` and the read of ``q`` goes by ``T(q) + 1``. The word is counted
   in the FIFO six cycles after its read (five flight stages, line 266,
   then the count). It is therefore there by ``e(q-3) + 8`` or
   ``i(q) + 10``, whichever is later. It is needed no earlier than
   ``e(q-3) + 11``, and no earlier than ``i(q) + 124`` because the pixel
   that needs it comes 124 pixels after the last pixel of word ``q-32``.
#. The eight pixels of a beat therefore issue in the eight cycles that
   follow its load, whatever the edge source does after the load.
   ``beat_valid`` enters ``issue`` only through ``beat_full``. If the load
   is at the end of cycle ``c``, pixel ``k`` issues in cycle ``c + 1 + k``,
   when the complement stored by the load has been inverted ``k`` times.
   Pixel 7 reads it after seven inversions and sees the beat's own flag. A
   load of the next beat in the same cycle takes effect only after the
   edge.
#. The backward pass and the time between windows do not read ``flags``. A
   core reset clears ``beat_full``, ``row`` and ``col`` (lines 196, 197 and
   253), so every read again follows a load. No output can differ.

The bench probe checks the result of step 4 in every cycle of the forward
pass. It found no pixel held back inside a beat in the 88,662 beats of the
eleven runs, random source stalls included. With bit 6 inverted in place
of bit 7, the unit proof reports a difference, because pixel 6 reads its
bit after an even number of inversions since the load.

Survivors of the control draw
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The control draw passes its bar, and its five survivors were reasoned as
below. Only mutant 108 was settled by a unit proof. The unit proofs of
mutants 94 and 101 gave no answer within 300 s and 600 s, and mutants 103
and 109 were not tried. The draw of stepping C left two more, 110 and 111
(Stepping C), which are reasoned about after the table.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Mutant
     - Reason
   * - 108, ``pte_recip.v:77``, ``second_a`` stuck at 1 in the enable of
       stage a
     - Stage a loads at every edge. Stage b reads it only when ``first_b``
       is high, one cycle after ``second_a``, when both designs load it.
       The unit proof of ``pte_recip`` passes.
   * - 94, ``pte_jacobian.v:231``, enable of ``izs_low_dot`` stuck at 1,
       and 101, ``pte_project.v:424``, enable of ``normal_x_total`` stuck
       at 1
     - Pipeline registers that are read only in the cycle after their own
       load. The extra loads fall after that cycle.
   * - 103, ``pte_lm_seq.v:350``, ``dt_done`` stuck at 1 as the condition of
       the damping load
     - The damping is loaded from the held LAMBDA copy in every transform
       cycle, with the value that the last cycle loads anyway, and is used
       only while iterating.
   * - 109, ``pte_lm_seq.v:182``, ``state == ENG_ITERATE`` stuck at 1 in
       the solver command
     - Outside ITERATE the phase is P_RESTART, P_FINISH or a LOAD_POSE
       phase, and each of them gives the restart command with the state
       test or without it.
   * - 110, ``pte_solve.v:572``, ``op_kind == OP_DIV`` inverted in the
       divider term of the stall
     - Not equivalent. The solve gives the same results later, and the
       iteration stays within every limit of the specification. The
       sequencer unit testbench catches it, as the longest solve grows
       from 225 to 286 cycles against 225 allowed. The unit proof of
       ``pte_solve`` reports a difference at ``done``, and the workload's
       longest iteration grows from 3,990 to 4,051 cycles (limit 4,136).
   * - 111, ``pte_recip.v:118``, ``first_c`` stuck at 1 as the select of
       ``c_divisor_in``
     - Equivalent at the four columns of this design, and at any setting
       from 4 to 13. It changes the reciprocal only for samples one or two
       cycles apart. With its input free the unit proof reports a
       difference, and with samples at least three cycles apart it passes.

Mutant 110
""""""""""

The mutation makes every op other than a divide wait while the divider
runs, and lets a divide issue while the divider is busy (lines 570 to 573).
A divide reads ``D`` (line 293), which is not a reciprocal, so nothing else
holds it back.

#. A divide never meets a busy divider in either design. For each column
   ``j`` the solve issues the ``D`` ops, one divide, the ``V`` ops and then
   the ``L`` ops of rows ``j+1`` to 5 (lines 748 to 769). Every ``L`` op
   reads the reciprocal of column ``j`` (line 313), so it waits for the
   divider in both designs, and the next divide follows it. The first divide
   of a solve follows PH_IDLE, which the solver enters only from a reset or
   with the divider idle (lines 663 and 724 to 726). Normalize and update
   issue no divide.
#. The only change is therefore that the ``V`` ops after each divide, and
   the ``FWD`` ops after the last one, issue when the divider has finished
   rather than beside it. Ops issue in program order and the scoreboard
   holds every read of a word still in flight, so each op reads the same
   operands and writes the same result, later. The solve ends with the
   same pose, pivot fault and step test, and ``done`` rises later.
#. The sequencer waits for ``done``, so each pass with a solve takes longer.
   That shows at the ports only as a larger PERF_ITERATION and later
   packets.

The eleven runs were made once on a copy of stepping C's RTL with the
mutant, outside the repository. All of them pass with the same packets,
statuses and costs. The longest iteration of ``test=review_steps`` grows
from 1,302 to 1,363 cycles (limit 128 x 7 + 552 = 1,448), and that of the
workload from 3,990 to 4,051 (limit 4,136). The specification bounds the
iteration only from above (Kedge-PTE specification, Frame sequence and
throughput), so a test written from it cannot catch the mutant.

The unit document gives the longest time from start to done of each solver
command (Sequencer, solver and CORDIC, Solver datapath). The sequencer unit
testbench measures these times at the ports of ``pte_solve`` and fails when
a command takes longer than the table allows, or when a command never runs.
The bound on the solve also checks that the column ops issue beside the
divider. On a copy of ``rtl/`` with the mutant, the testbench fails on the
solve alone. Seeds 1 to 5 of the vectors give the same figures.

.. list-table::
   :header-rows: 1

   * - Command
     - Allowed
     - ``rtl/``
     - Mutant 110
   * - normalize
     - 43
     - 43
     - 43
   * - solve
     - 225
     - 225
     - 286
   * - update
     - 88
     - 88
     - 88
   * - keep, restart
     - 1
     - 1
     - 1

The turnaround from the last sample issue of a pass to the first issue of
the next grows from 373 to 434 cycles. ``make unit-sequencer-mutant-110``
applies the mutant to a copy of ``rtl/`` in ``build/unit_mutants`` and passes
only if the testbench fails with a solve above 225 cycles
(``BENCH FAIL longest solve 286 cycles, above the 225 allowed``).
The sign-off command's draw still counts 110 as a survivor, because it
judges each mutant by the top-level bench alone. That bench sees only the
packets, registers and published figures, and they stay within their limits.

Mutant 111
""""""""""

The mutation makes the second step of stage c divide by ``divisor_b`` in
place of ``divisor_c`` (lines 118 to 122). Cycles are counted in edges of
``clk_proj``.

#. Stage c loads only in a cycle with ``first_c`` high (lines 124 to 130),
   when both designs select ``divisor_b``. The result ``recip`` loads in a
   cycle with ``second_c`` high (lines 133 to 138), from the second step,
   which reads ``c_divisor_in``. Only in such a cycle can the designs
   differ.
#. The phase bits shift one stage at each edge and are cleared by the reset
   (lines 45 to 59). In a cycle ``t+1`` with ``second_c`` high, ``first_c``
   was high in ``t``, and ``divisor_c`` took ``divisor_b`` at the end of
   ``t``. ``divisor_b`` changes at that edge only when ``first_b`` or
   ``second_b`` is high in ``t`` (lines 101 to 107), that is for a sample
   that entered in ``t-2`` or ``t-3``, while the sample in stage c entered
   in ``t-4``. The designs therefore differ only for samples one or two
   cycles apart.
#. The unit allows samples two cycles apart (line 9), but the projection
   does not apply them. ``in_valid`` is stage 7 of the projection's
   pipeline, which a core reset clears (``pte_project.v`` lines 36 to 41
   and 259). The sequencer issues a sample only when its interval counter
   is 0 and reloads it with ``I - 1`` at each issue (``pte_lm_seq.v`` lines
   157 and 366 to 378). The clock of ``pte_project`` runs without a break
   through the issue phase (Mutant 18, step 4), and the drain between two
   passes is longer than the pipeline. Samples reach the reciprocal at
   least ``I`` edges apart, 7 at four columns, so no output can differ.
   At 14 columns ``I`` is 2, and the mutant gives a wrong reciprocal.

``tests/cases/recip_spaced.v`` holds the input of ``pte_recip`` low for two
cycles after each sample it takes, and the unit proof behind it passes.
The projection unit bench, which spaces samples two cycles apart in half
its gaps, fails on 11 samples when run once on a copy of the RTL with the
mutant. A bench probe on a copy of stepping C's RTL, run once outside the
repository in the eleven runs, found 19,852 samples at the reciprocal and
none closer than 7 edges to the one before.

Random comparison
^^^^^^^^^^^^^^^^^

A random comparison was run against each of the ten survivors, outside the
repository, on the mutated designs that the sign-off command builds. The
original and the mutant took the same random inputs (configurations, stream
stalls and flipped flags, pose back-pressure, core and host resets in
mid-window), and every output port was compared in every cycle, valid or
not. Over 32 seeds, about 13 million ``clk`` cycles and 238 packets, no
survivor differed at any port, while mutant 13 of the draw, which the
testbench catches, was flagged on every seed. The same port traces were
recorded in all eleven testbench runs, with the same result. A random
comparison samples the inputs and proves nothing for the sequences it did
not draw. It only backs the arguments above.

Uncovered code
^^^^^^^^^^^^^^

Coverage needs no exclusion. The lines and branches left uncovered are
these:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Code
     - Why it is not reached
   * - Gradient saturation at 8 (``pte_jacobian.v`` 81 and 82)
     - In a 3-4 chamfer map the distances of two pixels side by side differ
       by at most 3, so a central difference never exceeds 6.
   * - Angle wrap beyond pi in the CORDIC, saturation of the matrix
       entries
     - No case loads an angle beyond pi or a pose near a saturated entry.
   * - Damping held at 0xFFFF, ``tz`` of 2\ :sup:`23` units or negative
     - Not run. Reachable with an increase shift of 15 or a target behind
       the camera.
   * - Saturation and clamp arms of the projection and the solver, default
       arms of case statements
     - Not reached by the tracked scenes, or unreachable state codes.
   * - ``test_mode`` arm of the reset synchronizer
     - Scan is not exercised by this bench.

Limits of the bench
-------------------

* The bench sees the engine only through packets and registers, so a
  rejected step or a distance value is checked through the pose, the status
  word and the cost, never directly.
* At the default damping and floor the model ends the vertical edge by the
  iteration limit, because the damped pivot of the translation-y column
  (0.125) lies far above the floor. The run raises PIVOT_FLOOR to 0x0400 and
  lowers the damping to show the loss by pivot, and the default setting is
  not run on the RTL.
* The phases of the clock crossing are reached by delaying the reset by 0
  to 7 ``hclk`` edges from the address phase, early or late in the cycle.
  Which phase each delay hits is not observed.
* A write in flight at a core reset is not checked for its effect on a
  model memory word, because the interface allows it to be lost or to
  disturb the word.
* PERF_TRANSFORM, PERF_ITERATION and PERF_SAMPLE_SPAN are checked against
  the requirements at the measured interval, not against a model. The
  sign-off goals of 7 cycles a sample and 4,136 cycles an iteration at four
  columns are judged on the figures that the workload run prints.
* The wait states of an access are given by the interface only as measured
  figures, so the bench checks that every access is answered and what the
  answer is, not in which cycle. The end of the ERROR window and the first
  access after an AHB reset are the exceptions described under Crossing
  delays.
* Scan, ``test_mode`` and the clock gates' test enable are held at 0 and are
  not exercised by this bench.

Stepping C
----------

The RTL of stepping C is the frozen RTL with one patch,
``eco/stepping_c/pte_accum.patch``, which ``make rtl-c`` applies to a copy
in ``build/stepping_c/rtl``. The frozen ``rtl/`` is not changed. The patch
rewrites the high-half add of each accumulator column as a parallel-prefix
adder, and every register keeps its name, width and cycle behaviour
(:doc:`specification`, Accumulator adds). ``eco/stepping_c/design.json``
names the copy and lists the same bench runs as ``design.json``.

Proof against the frozen RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make equiv-rtl-c`` proves the patched copy equal to the frozen RTL. Both
designs are read and flattened by synthesis and written as generic gates
before any optimization, so no register is dropped, merged or renamed on
either side. The equivalence checker compares the two in strict mode: every
register must pair with the register of the same name on the other side,
and the next state of every register and every output must be the same
function of the paired registers and the inputs. The SRAM macros are
compared at their pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Registers paired by name
     - 12,522
   * - Outputs compared
     - 77
   * - Compare points
     - 37,009
   * - Time of the proof
     - about 1 s

``make equiv-rtl-c-test`` checks the proof on a bad input. It applies
``tests/cases/stepping_c_wrong_sum_bit.patch``, the same patch with bit 13
of the high-half sum inverted, and fails unless the proof rejects it. The
proof finds 28 differing points, the first at
``u_accum.accumulator[0].used.high[13]``. CI runs both targets, and
``make own-checks`` runs the proof again on every full build.

The proof has two known gaps. Both designs pass through the same front end,
which reads and flattens them, so a fault of that front end common to both
would not be seen. An unknown value from a read past the end of an array
(:doc:`equivalence`, Unknown values in the RTL) is resolved in the same way
on both sides, so the proof says nothing about it. Those reads lie in
``pte_solve``, which the patch does not touch.

What the proof carries over
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With every register paired and every next state and output equal, the
patched RTL passes through the same states as the frozen RTL in every cycle
from any start, and gives the same outputs. The testbench is not changed
for stepping C, and its results in this chapter, the specification, the
interface chapter and the throughput figures (32,781 transform cycles,
3,990 iteration cycles and 7 cycles a sample at four columns) stand for
stepping C as they are.

The sign-off configuration of stepping C (``signoff/kedge_pte_c.toml``)
reads ``eco/stepping_c/design.json``, so its function checks run on the
patched copy: the eleven bench runs, coverage and mutants on the RTL, and
the bench on the synthesized and final netlists. Its ``rtl`` check
compares the final netlist with the patched copy, and its ``equiv`` check
compares the final netlist with the synthesized one. The project therefore
does not prove the routed netlist of stepping C again (DR-27).

.. list-table:: Function and equivalence checks of stepping C
   :header-rows: 1

   * - Check
     - Result
   * - ``bench``, eleven runs on the patched copy
     - ``BENCH PASS`` on all eleven, with the throughput figures above
   * - ``coverage``, lines and branches
     - 98.5% of lines (2,033 of 2,064) and 97.0% of branches (1,052 of
       1,085), bar 90%
   * - ``mutants``, all modules and control logic
     - 26 of 30 (bar 26) and 15 of 20 (bar 14)
   * - ``gatesim``, synthesized and final netlists
     - All eleven runs pass on both netlists from each of four start states
   * - ``rtl``, final netlist against the patched copy
     - Pass. Outputs, clocks, resets and macro inputs are proved, and
       10,895 of 12,518 next states. The other 1,623 rest on 64 random
       runs of 20,000 cycles, which found no difference
   * - ``equiv``, final netlist against the synthesized netlist
     - Pass. All 69 outputs, 12,518 next states, clocks and resets and
       590 macro inputs proved

The table gives the full sign-off of the final layout in run p28. Both
proofs hold ``scan_en`` and ``test_mode`` at 0 and leave the ``scan_out``
ports out. The ``rtl`` check is not a full proof for stepping C, as it is
not for the base. The survivors of the draw over all modules are the four
of the base (Survivors over all modules). The control draw proved mutant 101
equivalent, set mutant 103 aside by the sign-off command's rule, and drew
110 and 111 in their place. Its survivors are 94, 108 and 109, which the
base's draw also left, 110 (``pte_solve.v:572``, ``op_kind == OP_DIV``
inverted in the divider term of the stall) and 111 (``pte_recip.v:118``,
``first_c`` stuck at 1 as the select of ``c_divisor_in``). A run of the
mutant check alone on this commit gave the same figures and survivors:

.. code-block:: none

   signoff run signoff/kedge_pte_c.toml --only mutants -j 4 --out build/signoff/mut_c

Survivors of the control draw reasons about all five. Mutant 111 cannot
change an output at the four columns of this design. Mutant 110 changes
only the solver's cycle count, within the specification's limits. The
sequencer unit testbench catches it by the length of the solve (225 cycles
on ``rtl/``, 286 with the mutant), but the sign-off command's draw keeps it
as a survivor, because its bench is the top-level bench, which sees only
results and figures within their limits.

The timing ECO rounds by which release 1.1 built stepping C, and the proof
of their routed netlist against the RTL, are recorded in
``runs/p26_stepping_c.rst`` and are no longer built.

Stepping C1
-----------

Stepping C1's RTL is the frozen RTL with stepping C's patch and then
``eco/stepping_c1/min_iter.patch``, which ``make rtl-c1`` applies to a copy
in ``build/stepping_c1/rtl``. It changes the register file, the pass
decision and the top-level connection, so it is not equal to stepping C's
RTL and no RTL proof against it applies. The bench runs of stepping C1
(above) and the host unit tests in their C1 form judge the change, and the
eleven runs of stepping C, repeated with ``+stepping_c1`` at MIN_ITER's
reset value, show that it leaves the rest as it was.

The sign-off of stepping C1 (``signoff/kedge_pte_c1.toml``) reads
``eco/stepping_c1/design.json`` and runs the mutant and coverage checks on
its RTL copy with its twelve runs, at the same bars. In p38, on the layout
of p37:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``bench``
     - Pass, 12 runs, every figure as stepping C's (transform 32,781,
       iteration 3,990, 7 cycles a sample)
   * - ``coverage``
     - Pass, 98.5% of lines and 97.0% of branches
   * - ``mutants``
     - **Fail**, 25 of 30 over all modules (83.3% against 85%) and 16 of
       20 in the control draw (pass). The survivors over all modules are
       0, 11, 15, 18 and 22, and those of the control draw 94, 101, 109
       and 110, with 103 set aside by the command's rule. Mutant 0
       (``pte_dt.v:331``, ``a_valid`` stuck at 1 in ``b_first``) was
       proved equivalent by the command on the base and stepping C in p37
       and on stepping C2 in p38, and by ``make unit-proofs`` (``mutant_0``) on ``pte_dt``, which
       C1's patch does not touch, but the command's proof stopped at its
       limit of 20 s of CPU time on C1's design, and again in p39, where
       the draw was run alone with the same survivors. No test can catch
       an equivalent mutant, so the miss stands in ``signoff/pending``. The
       others are reasoned about under Survivors over all modules and
       Survivors of the control draw
   * - ``gatesim``
     - Pass, every run on the synthesized and the final netlist
   * - ``equiv``, final netlist against the synthesized netlist of C1
     - Pass: the functional ECO's patch, built from simulation, is proved
   * - ``rtl``, final netlist against C1's RTL copy
     - Pass, 1,665 of 38,261 compare points on 20,000 random cycles as for
       stepping C

The new logic is not proved against the RTL by the project itself: the
``equiv`` check ties the routed netlist to the synthesis of C1's RTL, and
the ``rtl`` check ties it to the RTL with the same random remainder as for
stepping C.

Stepping C2
-----------

Stepping C2's RTL is stepping C1's with ``eco/stepping_c2/held.patch``,
which ``make rtl-c2`` applies to a copy in ``build/stepping_c2/rtl``. The
sign-off of stepping C2 (``signoff/kedge_pte_c2.toml``) reads
``eco/stepping_c2/design.json`` and runs the mutant and coverage checks on
that copy with its twelve runs (Stepping C2 bench runs), at the same bars.
In p38, on the layout of p37:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``bench``
     - Pass, 12 runs, every figure as stepping C1's (transform 32,781,
       iteration 3,990, 7 cycles a sample)
   * - ``coverage``
     - Pass, 98.5% of lines (2,052 of 2,083) and 97.0% of branches
       (1,061 of 1,094)
   * - ``mutants``
     - Pass, 26 of 30 over all modules (survivors 11, 15, 18 and 22) and
       16 of 20 in the control draw (survivors 94, 109, 110 and 111, with
       103 set aside by the command's rule). The command proved mutants 0
       (``pte_dt.v:331``) and 2 (``pte_lm_seq.v:332``) over all modules
       and 101 in the control draw equivalent and replaced them. In p34
       and p36 its proof had left mutant 0 undecided on C2's design
   * - ``gatesim``
     - Pass, every run on the synthesized and the final netlist
   * - ``equiv``, final netlist against the synthesized netlist of C2
     - Pass: the metal-only change, ``u_pose_out.held[196]`` included
   * - ``rtl``, final netlist against C2's RTL copy
     - Pass, 1,672 of 38,264 compare points on 20,000 random cycles as for
       stepping C1

``make check-eco-c2`` compares every register's next state of the
connected netlist with the synthesized C2 netlist over 65,536 random
patterns before the route (p35), and the ``min_iter`` run with
``+stepping_c2`` compares HELD with the model in every packet and
LAST_STATUS read.

Running
-------

``tests/run_bench.sh`` builds the bench with the SRAM and clock-gate models
of ``tb/models`` into ``build/tb`` (or the folder named by ``BUILD_DIR``)
and runs every entry, or the tests named on its command line. ``python3 tests/gen_cases.py`` regenerates the cases
from the model.
