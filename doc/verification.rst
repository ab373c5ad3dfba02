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

The generator checks these cases against the model before it writes them.
Rounding either half of the marked products early must change the cost, a
CORDIC one step short must change the packet, and clearing any of bits 0
to 3 of FOCAL or bits 3 to 7 of either half of CENTER must change the
packet of the track.

Results
-------

Every run passes on the current RTL at 12.5 ns. The bench takes about
50 s to build in Verilator 5.046 and all runs together about 9 s. The
figures are those of the workload run at 4 columns.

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

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

The sign-off command's coverage and mutant checks were run on the RTL with
the eleven runs, four threads and the cases of this revision:

.. code-block:: none

   signoff run signoff/kedge_pte.toml -j 4 --only lock,design,bench,coverage,mutants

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
     - 25 of 30
     - 26
   * - Mutants, control logic
     - 15 of 20
     - 14

The bar over all modules is missed and the control bar is met. One mutant of the draw was proved equivalent
and replaced by the sign-off command. The seeded draws were not run for
this revision.

The synchronizers ``pte_sync`` and ``pte_reset_sync`` carry mutants. Their
mutants that do not stop every access move the moment at which a level is
seen by one cycle. The checks under Crossing delays catch the three that
the default draw takes. The other ten survivors of the draw change no
output under any input, as far as the reasoning below goes. The proof of
the sign-off command did not settle them within its time, and its proof
logs are empty.

A lockstep comparison was run against each of the ten survivors, outside
the repository, on the mutated designs that the sign-off command builds.
The original and the mutant took the same random inputs (configurations,
stream stalls and flipped flags, pose back-pressure, core and host resets
in mid-window) and every output port was compared in every cycle, valid or
not. Over 32 seeds, about 13 million ``clk`` cycles and 238 packets, no
survivor differed at any port, while mutant 13 of the draw, which the
testbench catches, was flagged on every seed. The same port traces were
recorded in all eleven testbench runs, with the same result. No check of
the outputs that the specification defines can therefore catch these
mutants, and the bar of 26 stays open until a proof settles them.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Mutant
     - State
     - Reason
   * - ``pte_reset_sync.v:11``, ``stage1`` of the core reset synchronizer
       stuck at 1
     - caught by ``test=core_reset``
     - The core reset ends one ``clk`` edge early, so the ERROR window ends
       one ``clk`` cycle early.
   * - ``pte_host_cdc.v:50``, ``core_up`` never reset
     - caught by ``test=core_reset``
     - The core-down flag clears on the echo alone, one ``clk`` cycle early.
   * - ``pte_sync.v:11``, ``stage1`` of the drained synchronizer never reset
     - caught by ``test=host_reset``
     - The slave sees the core drained one ``hclk`` cycle early after an AHB
       reset, so the first access is answered early.
   * - ``pte_dt.v:331``, ``a_valid`` stuck at 1 as the enable of ``b_first``
     - survives
     - ``a_first`` changes only at an issue, and ``a_valid`` is high in the
       next cycle, which copies it. The extra loads write the value that
       ``b_first`` already holds.
   * - ``pte_dt.v:262``, bit 7 of the flag register inverted
     - survives
     - The mutation inverts the bit on the load as well as on each hold, so
       after the load it toggles every cycle. The forward pass never stalls
       between the load of a beat and its pixel 7, because the neighbour
       words are fetched up to three words ahead. Pixel 7 is therefore read
       seven edges after the load, after eight inversions, and sees the true
       flag.
   * - ``pte_project.v:277``, bit 5 of ``scaled_sel * recip_low`` stuck
       at 1
     - survives
     - Bits 8 to 0 of the quotient sum come from this product alone, so
       setting a bit that is 0 adds no carry. The quotient keeps bits 36
       to 19.
   * - ``pte_recip.v:102``, enable of stage b stuck at 1
     - survives
     - Stage c reads stage b only in the cycle after the second step, and
       stage b reads its own result only in the cycle after the first. The
       extra steps come later and are overwritten by the next sample.
   * - ``pte_recip.v:77``, enable of ``divisor_a`` stuck at 1
     - survives
     - Without ``in_valid`` the register loads its own value.
   * - ``pte_sram_512x32.v:14``, chip select of model memory B stuck at 0
     - survives
     - The extra reads only change the memory's output. The write enable is
       active only for a host write to memory B, which selects it anyway. The
       projection registers the word in the cycle after
       its own read and a host read of memory A selects the other output,
       so no extra read is ever used.
   * - ``pte_jacobian.v:231``, enable of ``izs_low_dot`` stuck at 1, and
       ``pte_project.v:424``, enable of ``normal_x_total`` stuck at 1
     - survive
     - Pipeline registers that are read only in the cycle after their own
       load. The extra loads fall after that cycle.
   * - ``pte_lm_seq.v:350``, ``dt_done`` stuck at 1 as the condition of
       the damping load
     - survives
     - The damping is loaded from the held LAMBDA copy in every transform
       cycle, with the value that the last cycle loads anyway, and is used
       only while iterating.
   * - ``pte_lm_seq.v:182``, ``state == ENG_ITERATE`` stuck at 1 in the
       solver command
     - survives
     - Outside ITERATE the phase is P_RESTART, P_FINISH or a LOAD_POSE
       phase, and each of them gives the restart command with the state
       test or without it.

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
  locked goals of 4.0 cycles a sample and 2,600 cycles an iteration were
  set for 7 columns and are not checked by the bench.
* The wait states of an access are given by the interface only as measured
  figures, so the bench checks that every access is answered and what the
  answer is, not in which cycle. The end of the ERROR window and the first
  access after an AHB reset are the exceptions described under Crossing
  delays.
* Scan, ``test_mode`` and the clock gates' test enable are held at 0 and are
  not exercised by this bench.

Running
-------

``tests/run_bench.sh`` builds the bench with the SRAM and clock-gate models
of ``tb/models`` into ``build/tb`` (or the folder named by ``BUILD_DIR``)
and runs every entry, or the tests named on its command line. ``python3 tests/gen_cases.py`` regenerates the cases
from the model.
