Design review
=============

The plan was reviewed from the requirements and the plan alone, with
concrete cases worked through it: ordinary operation, limits and errors,
mode changes, and the timing, area and power budgets. A second reading of
the plan added DR-14 to DR-19, and the floorplan's changes at closure
DR-20 and DR-21. After release 1.1 the plan for stepping C as an all-layer
revision was read in the same way, and that reading added DR-22 to DR-27.
After release 1.2 the plan for stepping C1, the functional ECO that adds
MIN_ITER and the spare cells, added DR-28 to DR-31.
Each finding below was confirmed against the plan before the fix was taken
into the specification. The last column names
the test or run that covers it; where that has not run yet, the column says
so.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A pixel 86 or more pixels from every edge sums to 258, which an 8-bit
       add wraps to 2, and both passes spread the false minimum.
     - High
     - Chamfer sums saturate at 255, neighbours outside the window read 255
       and 255 plus a step stays 255.
     - Transform unit tests (no edge, corner edge, empty first row) and the
       bench's review run.
   * - DR-2
     - The cost of a new pose is known only after the next pass, when the
       pose and accumulators already hold new values, so a rejected step has
       nothing to return to.
     - High
     - The sequencer keeps the last accepted pose, cost and normalized
       equations and re-solves them with more damping.
     - Sequencer unit tests and the bench's review run (a first step that
       raises the cost).
   * - DR-3
     - A step that pushes high-residual samples out of the window lowers a
       cost that counts only valid samples, so the fit drifts out.
     - High
     - Every dropped or out-of-window sample counts the full residual of 255
       in the cost.
     - Jacobian unit tests and the bench's review run (samples at the
       window's edge).
   * - DR-4
     - An empty window, or all samples outside, gives a zero matrix and a
       zero step that the step test calls converged. One vertical edge gives
       a zero translation-y column.
     - High
     - Damping is added to the scaled matrix, pivots have a floor, and fewer
       than six samples with a nonzero gradient or a pivot under the floor
       ends the window with a loss status and the last accepted pose.
     - Sequencer unit tests and the bench's review run (empty window, all
       outside, one vertical edge).
   * - DR-5
     - A reset of one domain during the handshake clears its request,
       acknowledge or held data while the other side still sees the old
       level, so a read can return zero with OKAY or a cleared write can act.
     - High
     - Crossing registers take no reset, the core ignores a request until it
       has seen it low after its reset, and the slave's core-in-reset flag
       is captured asynchronously and synchronized to ``hclk``.
     - Host unit tests (each reset at each handshake phase) and the bench's
       reset run.
   * - DR-6
     - Stages drawn to 10.3 ns of logic miss 12.0 ns once the slow corner's
       clock-to-output, setup, OCV and uncertainty are counted.
     - High
     - Stage logic is held to 9.0 ns, about seven full-adder levels, and
       synthesized and placed timing is also reported at 12.0 ns.
     - Trial synthesis and placement records in runs/.
   * - DR-7
     - With ``pose_ready`` low the next window's pose would overwrite the
       held packet and mix beats of two windows.
     - Medium
     - A packet is loaded only into an empty output, and the sequencer waits
       with ``edge_ready`` low until then.
     - The bench's stream run (``pose_ready`` held low across a window).
   * - DR-8
     - At large depth the translation columns of the Jacobian are about
       2**30 below the rotation columns, so one format rounds them to zero.
     - Medium
     - Each column has its own power-of-two exponent, set per window from
       the depth of the pose, and the solve scales by the diagonal.
     - Jacobian and sequencer unit tests, and the bench's near and far
       tracks.
   * - DR-9
     - A sample at depth 0 has no reciprocal, and one at a few LSB gives
       coordinates that overflow and can wrap into the window.
     - Medium
     - Samples under the near plane are dropped before the reciprocal, and
       ``u`` and ``v`` saturate before the window test.
     - Projection unit tests (depth -1, 0 and +1 LSB, near plane) and the
       bench's review run.
   * - DR-10
     - With ``scan_en`` held in the flow the shift paths are never timed, so
       shift hold at the fast corner gets no repair and the scan-enable tree
       is never timed.
     - Medium
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free, and
       the ``shift`` mode times ``scan_en`` as a tester input.
     - Sign-off timing of both modes (p23 and p24: hold +0.131 ns in shift
       mode at every corner) and the scan shift simulation of every chain in
       CI and on both routed layouts.
   * - DR-11
     - A bank row flush with the north edge does not fit west of the
       keep-out, and flush macros put pins on the die edge.
     - Medium
     - The bank rows sit 340 um below the north edge with 60 um gaps and a
       40 um west strip, and every pinned macro edge faces a channel. On
       the frozen outline the rows fit west of the keep-out and stand
       against the north edge (DR-21).
     - The floorplan check in CI, and sign-off's routing and LVS checks on
       the routed block (p23 and p24: no open, no router violation).
   * - DR-12
     - A base repaired to zero slack at 12.5 ns leaves too many endpoints
       failing at 12.0 ns for the ECO's limits.
     - Medium
     - The base flow repairs setup with a margin of about 0.3 ns.
     - Each layout's timing at 12.0 ns in runs/, and the stepping-B round of
       p24: the base met 12.0 ns with +0.648 ns before it, and the round
       added and resized 30 cells of 99,333 and moved none.
   * - DR-13
     - A grid sized to exactly 3% at the base power exceeds it at 83.3 MHz,
       and the keep-out cuts the east feeds near the north edge.
     - Medium
     - The grid is sized for 2.7% at the 83.3 MHz workload and fed from both
       the west and east edges.
     - Sign-off static IR of both revisions: 0.74% at 111.63 mW with the
       workload at 12.5 ns (p23), 0.75% at 114.28 mW at 12.0 ns (p24).
   * - DR-14
     - A pose that puts every sample on an edge pixel has zero central
       differences everywhere, so the gradient-count rule reports a loss for
       the best possible fit.
     - High
     - An accepted pass whose cost is at most the fit limit times the
       sample count, with at least six valid samples, ends as converged by
       fit before the loss tests are applied.
     - Sequencer unit tests and the bench's review run (aligned square).
   * - DR-15
     - At the iteration limit the pose produced by the last solve was never
       evaluated, yet it would be sent and used for the next window.
     - High
     - At the limit the last accepted pose is sent and no further solve is
       made.
     - Sequencer unit tests and the bench's review run (limit reached).
   * - DR-16
     - An overshooting step that drops every sample has no nonzero
       gradient, so the loss rule would stop a track that damping can
       recover.
     - High
     - The cost is tested first, and the gradient-count loss test applies
       only to accepted passes. A rejected pass always leads to a solve with
       more damping.
     - Sequencer unit tests and the bench's review run (overshoot).
   * - DR-17
     - A synchronizer on ``hresetn`` holds the slave in reset after the bus
       has already completed its first address phase, so that write is
       lost.
     - Medium
     - ``hresetn`` is released synchronously to ``hclk``, as AHB requires,
       and is used directly. In the functional mode its recovery and
       removal at the flip-flops it resets are timed from the port against
       ``hclk``, with input delays of 0 and 9 ns as for the other AHB-Lite
       inputs, in the sign-off of every revision.
     - The bench's reset run (an access in the first cycle after
       ``hresetn`` rises) and the recovery and removal checks of every
       revision's sign-off configuration (run p37).
   * - DR-18
     - A core reset close to a clock edge changes SRAM pins inside their
       setup window and can disturb the model memories, which the host
       would not know to reload.
     - Medium
     - A core reset clears MODEL_VALID. No window is accepted until the host
       has reloaded the model and set it again.
     - The bench's reset run (MODEL_VALID after a core reset).
   * - DR-19
     - The slave's core-in-reset flag changes asynchronously to ``hclk``, so
       registers sampling it can disagree and report a lost write as OKAY.
     - Medium
     - The flag only captures the event. It reaches the slave through a
       synchronizer on ``hclk`` and is held until the slave has seen it.
     - Host unit tests (a one-cycle core reset) and the crossing check of
       sign-off.
   * - DR-20
     - Each scan chain ended in the north of its strip while the scan pins
       sat in the south-west corner, so the functional bound of 10 ns on
       ``scan_out[5]`` held 9.77 ns of wire and buffers (p21).
     - Medium
     - The scan pins stand on the south edge just east of the model
       memories, and each chain begins and ends at the register nearest its
       own pins.
     - The floorplan check in CI (each chain's ends within 150 um of its
       pins) and ``make scan-report`` on the routed layouts (p22: chain ends
       16 to 147 um from their pins, scan-out arrival at most 6.91 ns).
   * - DR-21
     - On the frozen outline the upper bank row ends 249 um west of the
       keep-out, so the 340 um strip above it, an eighth of the core, held
       only the port-1 tie-offs while the logic band's south-east had the
       densest routing.
     - Medium
     - Both bank rows move north, leaving a 33.9 um strip for the tie-offs.
     - The global-route trial of p22 (overflow 27 to 4 gcell edges, clock
       skew 0.155 to 0.053 ns) and the floorplan check in CI.
   * - DR-22
     - The upper 12 bits of ``high_addend`` are registers of their own,
       each loaded with a copy of the product's sign. An add that takes bit
       23 for the whole upper half gives 24'hFFF800 for ``high_read`` = 0,
       ``carry`` = 0 and ``high_addend`` = 24'h000800, where the frozen RTL
       gives 24'h000800. The state cannot be reached, but a proof that
       pairs the registers one by one fails on it.
     - High
     - The prefix adder of stepping C reads every bit of ``high_read`` and
       ``high_addend``, so it equals the frozen sum in every register state.
     - ``make equiv-rtl-c``, and its rejection of a patch with one wrong
       sum bit (``make equiv-rtl-c-test``).
   * - DR-23
     - The pose outputs keep about 0.05 ns at 11.0 ns on the release 1.0
       layout, and the plan's only remedy was to place ``u_pose_out`` by
       the east pins, where it already stands. A rebuilt tree that puts one
       more buffer level on the pose registers' branch fails the 6.0 ns
       output budget.
     - High
     - The flow repairs the pose outputs at 11.0 ns by sizing and buffering
       the beat multiplexer and the output drivers. The tree adds no
       latency to the pose registers' branch. An earlier branch for them
       is allowed only as a listed skew, with its setup cost on the paths
       into them and its hold cost on the paths out.
     - Port timing in the sign-off of stepping C and the clock report of
       the pose registers after the tree, in p28 (worst pose output
       +1.064 ns, pose registers at most 0.062 ns after the mean).
   * - DR-24
     - The stage budget subtracted the clock-to-output and divided by the
       derate, although the 10.07 ns arrival of the p26 worst path already
       contains both. It asked for a saving of 1.5 ns where 0.3 ns closes
       the path, and it left out the derate on clock branches that launch
       and capture do not share.
     - Medium
     - The budget is an arrival limit of 9.98 ns less the net skew of the
       pair. The add must save at least 0.3 ns and is planned to save
       1.0 ns.
     - Timing of stepping C by stage in p28, with the accumulator's worst
       routed path broken down (9.010 ns from the launch clock, 0.06 ns net
       skew, +0.906 ns). Its arrival after placement was not reported.
   * - DR-25
     - A restructuring ECO round of about 120 cells on the stepping-B
       database would also stay within 3% of the instances, because the
       requirements freeze the RTL and not the structure of the netlist.
     - Medium
     - Not taken. The stepping configuration freezes the logic, which keeps
       a round to sizing and buffering. Such a round also needs a netlist
       patch of synthesized adder logic built by hand on a routed database,
       and it keeps the 0.49 ns early capture of the frozen tree.
     - Nothing beyond the sign-off of stepping C.
   * - DR-26
     - At 11.0 ns the cells switch 1.09 times as often as at 12.0 ns, so a
       drop of 2.7% at stepping B would reach 2.95% on the same grid.
     - Low
     - No change. With the workload at 11.0 ns the drop was 0.77% at
       120.02 mW (p26), far below the grid's design figure of 2.7%.
     - Static IR in the sign-off of stepping C, p28 (0.78% at
       119.91 mW).
   * - DR-27
     - The plan had the project prove the routed netlist of stepping C
       against its RTL, which repeats the equivalence checks that the
       sign-off of that configuration already makes.
     - Low
     - Dropped. The sign-off checks compare stepping C's netlists with the
       patched RTL copy, and the project proves only the patched RTL
       against the frozen RTL, which no sign-off check covers.
     - The ``rtl`` and ``equiv`` checks in the sign-off of stepping C, p28
       (both pass, the ``rtl`` check partly by random simulation).
   * - DR-28
     - MIN_ITER gated the fit test as well as the step test. With bench case
       ``aligned_square`` and MIN_ITER 2, stepping C ends by fit at pass 1
       (cost 0, 64 valid samples, threshold 256, status 0x0040_0101). With
       the fit suppressed, either the loss test fires, since no sample has a
       gradient, and the exact pose ends as a loss, or the zero matrix gives
       a zero step that is reported as converged by step at pass 2.
     - High
     - MIN_ITER gates the step test only. Fit, loss and the iteration limit
       end a window at any pass as before.
     - Stepping C1 bench runs ``min_iter_ends`` (case ``aligned_min_iter``,
       ``aligned_square`` at MIN_ITER 3, ends by fit after one pass with
       0x0040_0101) and each end code at MIN_ITER above 1, and
       ``min_iter_above_max``, all passing in the sign-off of stepping C1
       (p30).
   * - DR-29
     - The plan said 0x1054 reads 0 in base, B and C. The register page
       refuses any offset that holds no register, so it answers ERROR there,
       and the ``registers`` bench run and the host unit tests list 0x1054
       among the empty addresses. On C1 those checks fail, and their write of
       0xFFFF_FFFF would leave MIN_ITER at 255 for later windows.
     - Medium
     - 0x1054 answers ERROR in base, B and C, which is how software tells C1
       from C. Only C1's runs (``+stepping_c1``) drop it from the lists of
       empty addresses. MIN_ITER refuses 0 and values above 255 with ERROR,
       the whole word compared, as MAX_ITER does.
     - The ``registers`` run in both forms (the base's eleven runs and C1's
       runs in p30), ``min_iter_register``, and the host unit tests with and
       without ``STEPPING=c1`` (14 passed each).
   * - DR-30
     - Spare scan flip-flops with every input tied sit in no chain, so the
       scan-shift check and the floorplan check's chain test fail, and a
       spare flip-flop used later would be a register without scan.
     - Medium
     - Each spare flip-flop is stitched into its nearest core chain and takes
       scan enable, core reset and an ungated ``clk`` leaf, with only D tied.
       The spare flip-flops stand under the ``clock_tree`` except. Where the
       gated units leave no ungated register leaf within reach, clock
       buffers bring one from that leaf buffer's input (:doc:`physical`,
       Spare cells).
     - ``make check-scan`` and ``make check-spares`` on C1, and the frozen
       check of its sign-off (p30). The floorplan check on a routed layout
       leaves the chains to ``make check-scan``.
   * - DR-31
     - A ``nets_rerouted`` goal equal to the nets that the ECO changes fails
       on its first run, because the router moves neighbours too (stepping
       B: 59 nets rerouted, 76 counted by sign-off).
     - Low
     - The goal is the planned nets plus a written margin, and
       ``cells_moved`` stays at 0.
     - The goals of ``signoff/kedge_pte_c1.toml`` in p30.
   * - DR-32
     - HELD reaches the output stage as ``held[196]``, whose holding
       registers take no reset, while every spare flip-flop is an
       ``sdfrtp_1`` on the core reset, so a register-by-register proof of
       a spare standing for it fails.
     - High
     - The C2 patch holds the output stage's copy of HELD in a register of
       its own with the core reset (``u_pose_out.held_status``), which a
       spare flip-flop takes. ``held[196]`` stays in the layout and is
       read by nothing.
     - Stepping C2's sign-off ``equiv`` and ``rtl`` checks (p34, and the
       release run p36), and ``make check-eco-c2`` (p34, p35).
   * - DR-33
     - Re-laying C1's spare flip-flops removes its 313 clock buffers and
       moves its spares, so the C1 built after the change is not the C1 of
       release 1.3.
     - High
     - The re-lay is a new base-layer version of C1 made before its
       tapeout. Release 1.4 hands off the re-laid C1 and C2 on it. Release
       1.3's C1 is superseded and builds from its own commit (c8bc68b).
     - The re-laid C1's sign-off (p33) and C2's ``[frozen]`` check against
       it (p34), both again in the release-1.4 run p36 from an empty build
       folder.
   * - DR-34
     - A spare on a gated branch stands for a register only where that
       register's load implies the gate's enable in logic, since the
       equivalence check starts from any register state.
     - Medium
     - C2's two new registers use spares on the ungated branch. The
       physical design document lists every spare flip-flop's branch.
     - The connect step's query (ungated only), ``make check-spares-c2``
       and C2's ``equiv`` check (p34, p35, p36).
   * - DR-35
     - LAST_STATUS bit 4 needs a leg into ``u_cdc.rdata_q[4]``, whose read
       tree is built like bit 5's, the design's worst path, and a spare
       250 um away costs about 0.95 ns.
     - Medium
     - The C1 re-lay places a cluster within 100 um of each register group
       of the register page, the host crossing, the sequencer and the
       output stage. C2 needs no new read leg, because C1's
       ``u_seq.last_status_q[4]`` already reaches ``rdata_q[4]``, and the
       output stage's copy reaches ``pose_data[4]`` through an 11 um wire.
     - ``make check-spares`` (45 register groups) and C2's worst paths
       and sign-off timing (p34; after the re-connection of p35,
       ``rdata_q[4]`` +1.608 ns and ``pose_data[4]`` +0.902 ns at ss).
   * - DR-36
     - The spare check walked a spare flip-flop's clock through buffers
       and inverters alone and required spare gates to drive nothing.
     - Medium
     - The check accepts the tree's own clock gates, fails on any other
       cell and on a leaf that clocks no core register, and on C2 takes the
       ECO's list of used spares.
     - ``make check-spares`` on the re-laid C1, ``make check-spares-c2``,
       and ``make check-spares-test`` with a bad case for each new rule. The
       group rule's gated-branch form has no bad case yet.
   * - DR-37
     - The flag's clear by a core reset cannot be seen at any port, since
       every window clears it at ``dt_start`` before its packet is formed.
     - Low
     - The core reset is shown through LAST_STATUS, which it clears, and
       the flag keeps its reset for the equivalence with a spare
       flip-flop.
     - The ``min_iter`` run of C2's bench (a core reset alone in
       mid-window) and C2's mutant record (p34, p36).
