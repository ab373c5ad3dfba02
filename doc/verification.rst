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
``hclk`` at 20 ns, started 3.3 ns later so that no two edges coincide. Both
resets are asserted just after time zero and released one after the other,
and the bench then reads ID until it answers OKAY.

The bench has three active processes and two monitors.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Part
     - Function
   * - AHB master
     - Runs a list of transfers with each address phase overlapping the
       previous data phase, and puts random address and control on idle
       cycles and random write data outside write data phases. It checks
       the two-cycle ERROR response, the
       zero-wait OKAY of IDLE and BUSY transfers, and that the slave stays
       quiet while another slave holds ``hready`` low. An access without an
       answer after 2,000 ``hclk`` cycles fails.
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
a pinhole camera at the register defaults (focal length 128 pixels, centre
63.5), with model samples spread along its edges and carrying their
normals. The initial pose is the true pose with a seeded offset. Where a
case must show a behaviour of the sequencer (a rejected first step, a bad
step at the window edge, an overshoot, a rejected last pass), the generator
runs the model pass by pass and takes the first seeded candidate that shows
it, or stops with an error when none does.

A case file is read with ``$readmemh`` into 8,192 words.

.. list-table::
   :header-rows: 1

   * - Word address
     - Contents
   * - 0x0000
     - Window count, model sample count, register write count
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

The runs are the entries of ``bench.plusargs`` in ``design.json``.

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
       511), and fails above 34,000, 2,600 and 4.00. Gives the activity for
       power.
     - Throughput requirements
   * - ``test=registers``
     - Reset value of every register, read-back with unlisted bits reading
       0, ERROR for bad size, unaligned address, unmapped address, write to
       each read-only register, SAMPLES 0, 513 and 0x1000, MAX_ITER 0 and
       256, model access in WAIT_WINDOW and during the transform, LOAD_POSE
       while busy. IDLE and BUSY transfers, deselected transfers, an address
       phase held by another slave's wait state, back-to-back writes and
       reads, model memory read-back, STATUS in each state, one window.
       MAX_ITER and FIT_LIMIT written during a transform, which must apply
       from the next window only.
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
       phases of an access in flight, a one-period reset during a model
       write, and two full windows at the end.
     - DR-5, DR-18, DR-19, requirement on resets
   * - ``test=host_reset``
     - Eight phases of a read and of a write in flight at an AHB reset,
       while three windows run. The first access after ``hresetn`` rises is
       OKAY with the right data, a write is not applied late, and every
       packet matches the model.
     - DR-5, DR-17, requirement on resets
   * - ``test=review_transform``
     - 256 samples on a grid covering the window, one pass each, on a window
       with no edge, one with an edge pixel at (0,0) and one with a single
       line in row 120 and an empty first row. The cost of the pass depends
       on the distance at every sample.
     - DR-1
   * - ``test=review_loss``
     - Empty window, every sample outside, one vertical edge (pivot floor
       raised to 0x0400), and a square aligned on its own edge pixels.
     - DR-4, DR-14
   * - ``test=review_steps``
     - A first step that raises the cost, a step at the window edge that a
       cost over valid samples alone would take, a step that drops every
       sample behind the near plane, and a rejected last pass at the
       iteration limit.
     - DR-2, DR-3, DR-15, DR-16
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

Results
-------

Every run passes on the current RTL at 12.5 ns and at 12.0 ns
(``tests/run_bench.sh`` with ``PERIOD_NS=12.0``). The bench takes about
50 s to build in Verilator 5.046 and all runs together about 12 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Goal
   * - ``transform_cycles``
     - 32,781
     - 34,000
   * - ``iteration_cycles``
     - 2,451
     - 2,600
   * - ``sample_cycles``
     - 4.00
     - 4.0

The cases end as follows in the model, which the RTL matches.

.. list-table::
   :header-rows: 1

   * - Case
     - Status
   * - ``transform_edges``
     - loss by gradient (no edge), then limit twice
   * - ``loss_empty``, ``loss_outside``
     - loss by gradient after one pass
   * - ``loss_vertical``
     - loss by pivot after one pass
   * - ``aligned_square``
     - fit after one pass, cost 0
   * - ``rising_step``
     - fit after 7 passes, the second rejected
   * - ``edge_step``, ``overshoot``, ``iteration_limit``
     - limit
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
  to 7 ``hclk`` edges from the address phase. Which phase each delay hits is
  not observed.
* A write in flight at a core reset is not checked for its effect on a
  model memory word, because the interface allows it to be lost or to
  disturb the word.
* PERF_TRANSFORM, PERF_ITERATION and PERF_SAMPLE_SPAN are checked against
  the goals and for plausibility, not against a model.
* Scan, ``test_mode`` and the clock gates' test enable are held at 0 and are
  not exercised by this bench.

Running
-------

``tests/run_bench.sh`` builds the bench with the SRAM and clock-gate models
of ``tb/models`` into ``build/tb`` and runs every entry, or the tests named
on its command line. ``python3 tests/gen_cases.py`` regenerates the cases
from the model.
