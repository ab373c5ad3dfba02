Scan shift and reset checks
===========================

Two checks of the project complement sign-off. The scan shift simulation
shifts a pattern through every scan chain of the stitched netlist. The
four-state reset simulation runs the RTL from an unknown state through both
resets and checks that no control output is unknown afterwards. Both print a
line for each item and end with a line of the form ``N passed, N failed``.
They exit with 1 when anything fails, including a missing file, a missing
tool or a simulation that ends early.

Scan shift simulation
---------------------

The check takes a flat netlist of ``kedge_pte`` after scan stitching.
``tests/scan/write_netlist.tcl`` writes it from the layout database with the
layout tool. It takes the last of ``3_place``, ``4_cts``, ``5_route`` and
``6_final`` that exists, unless ``DATABASE`` names one. A stage older than
the stage before it is left over from an earlier run, so the search stops
there. The routed netlist is the one that counts for sign-off, and the
placed netlist serves until routing exists.

Chains
~~~~~~

The chains are found in the netlist itself. From each ``scan_in[k]`` the
check follows the net through buffers and inverters to the scan data pin
(``SCD``) of a scan flip-flop, and from that flip-flop's output to the next
one, until it reaches an output port. A chain passes the trace when it ends
at its own ``scan_out[k]``, without a fork or a loop, and all its flip-flops
are clocked from one clock port through buffers and clock gates. Inverters
on the path are allowed and counted, and the expected data is inverted for
an odd count. Functional loads on the same nets are ignored. A further
check requires every flip-flop of the netlist to lie on a chain.

Models
~~~~~~

The cells are modelled from the functions of the slow-corner Liberty
(``sky130_fd_sc_hd__ss_100C_1v60``). Each model is written into the build
folder on every run. Flip-flops update in the non-blocking region and all
other cells are continuous assignments, so a netlist with a clock tree and
clock gates simulates at zero delay without races. An unknown level on a
clear or preset makes the state unknown. The clock gate
(``sky130_fd_sc_hd__sdlclkp``) has no Liberty function and is modelled from
its gating type, with the enable latch open while the clock is low. The
SRAM macros use the model in ``tb/models``.

Stimulus
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Value
   * - ``test_mode``, ``scan_en``, ``rst_n``, ``hresetn``, ``hready``
     - 1
   * - ``clk``
     - 40 ns period, first rising edge at 20 ns
   * - ``hclk``
     - 40 ns period, 13 ns behind ``clk``
   * - ``scan_in[k]``
     - a random bit each cycle of the chain's clock, driven 10 ns after
       the rising edge
   * - other inputs
     - 0

``scan_out[k]`` is sampled 35 ns after the rising edge, 5 ns before the
next one. The pattern is drawn from ``--seed`` (1 by default) and is shifted
for the longest chain plus 300 cycles.

A chain passes when, from cycle ``L`` on, every sample of ``scan_out[k]`` is
0 or 1 and equals the bit driven ``L`` cycles earlier, where ``L`` is the
number of flip-flops on the chain. When the data is wrong, the check looks
for the delay at which the pattern does arrive and reports it. A chain
headed by falling-edge flip-flops arrives one cycle earlier, and the
expected delay is taken from the clock edges of its flip-flops.

Results
~~~~~~~

The table gives the run on the routed base of run p22, with the netlist
written from ``6_final.odb`` (814,146 instances with fill and tap cells,
12,518 flip-flops, none outside the chains). ``make own-checks`` runs the
same check on the stepping-B netlist.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Result
   * - 0 to 5
     - ``clk``
     - 1,774 each
     - pass
   * - 6
     - ``clk``
     - 1,773
     - pass
   * - 7
     - ``hclk``
     - 101
     - pass

The core domain has 12,417 flip-flops. Each chain's first and last register
are the ones nearest its pins, and the other 12,403 are cut into seven
strips of ``ceil(12403 / 7)`` = 1,772, which leaves 1,771 for the last. The
run shifts 2,074 cycles and took 9 s with the four-state simulator, 2 s of
it simulation.

Running
~~~~~~~

``make check-scan`` writes the netlist with ``tests/scan/write_netlist.tcl``
in the layout tool, with ``RESULTS`` and ``NETLIST`` in the environment, and
then runs the check:

.. code-block:: sh

   python3 tests/scan/scan_shift.py --netlist build/checks/kedge_pte_scan.v --work build/checks/scan

``--simulator four-state`` (the default) runs the four-state simulator
through ``tools/simulate.sh``, and ``--simulator verilator`` builds the same
testbench with Verilator, which has two states and shows an unknown value as
wrong data. Verilator refuses an instance named like a net, which the layout
tool writes for some of its buffers, so such instances are renamed in a copy
of the netlist for Verilator alone.

The check is tested on ``tests/cases/scan_broken.v``, written by
``tests/cases/make_scan_broken.py``. It has eight chains with four faults:

.. list-table::
   :header-rows: 1

   * - Chain
     - Fault
     - Reported
   * - 1
     - ``SCD`` of the fourth flip-flop tied low
     - the chain ends after the third flip-flop, four flip-flops on no chain
   * - 3
     - ``SCE`` of the third flip-flop tied low
     - unknown output from cycle 9
   * - 5
     - ``RESET_B`` of the second flip-flop tied low
     - wrong data, the pattern never arrives
   * - 6
     - test enable of its clock gate tied low
     - unknown output from cycle 12

Chains 0, 2, 4 and 7 pass, chain 4 through an inverter, and the run ends
with ``4 passed, 5 failed``. ``make check-scan-test`` requires that line.
With Verilator the unknown outputs of chains 3 and 6 are reported as wrong
data instead.

Not covered
~~~~~~~~~~~

* Capture. ``scan_en`` is held at 1, so the functional paths into ``D`` are
  not exercised.
* Timing. The simulation has no delays, and shift hold is left to the
  sign-off timing of the ``shift`` mode.
* Hierarchical netlists and cells whose Liberty function the model writer
  cannot translate (flip-flops with both clear and preset, latches with a
  clear) are refused rather than approximated. Neither occurs in the
  present netlist.
* The two clocks run at a fixed offset, so only one phase between them is
  simulated.

Four-state reset simulation
---------------------------

The check simulates the RTL of ``design.json`` with the SRAM and clock-gate
models of ``tb/models`` and the testbench ``tests/four_state/reset_tb.sv``
in four states. Every register and memory starts unknown. The log shows
``pose_valid``, ``pose_last``, ``hreadyout`` and ``hresp`` unknown before the
reset, and a read of an unwritten model memory word returns an unknown word.

Sequence
~~~~~~~~

``clk`` runs at 12.5 ns and ``hclk`` at 20 ns, started 3.3 ns later.
``scan_en``, ``test_mode``, ``edge_valid`` and the edge flags are held at 0
and ``pose_ready`` at 1.

.. list-table::
   :header-rows: 1

   * - Time
     - Action
   * - 0 to the fifth rising edge of ``clk``
     - both resets high, state unknown
   * - 3.1 ns later
     - ``rst_n`` and ``hresetn`` asserted together
   * - 8 ``hclk`` cycles later
     - ``hresetn`` released 1 ns after a rising edge of ``hclk``, then a read
       of ID, which gets ERROR because the core is still in reset
   * - 7.7 ns after that read
     - ``rst_n`` released off the clock grid
   * - 10 ``clk`` cycles later
     - 11 accesses: reads of ID and STATUS, a write and a read of FOCAL, a
       write and two reads of model memory A, a read with ``hsize`` = 1, a
       read of an unused address, a write of CTRL and a read of STATUS
   * - after the last access
     - 390 ``clk`` cycles idle

Checks
~~~~~~

From the first rising edge of its own clock after the resets are asserted,
each control output is sampled 1 ns after every rising and falling edge of
that clock and must be 0 or 1.

.. list-table::
   :header-rows: 1

   * - Output
     - Clock
     - Samples
     - Result
   * - ``edge_ready``
     - ``clk``
     - 1,144
     - pass
   * - ``pose_valid``
     - ``clk``
     - 1,144
     - pass
   * - ``pose_last``
     - ``clk``
     - 1,144
     - pass
   * - ``hreadyout``
     - ``hclk``
     - 715
     - pass
   * - ``hresp``
     - ``hclk``
     - 715
     - pass

A sixth item requires the simulation to run to its end. A watchdog at
200 us stops a run in which an access never completes. The run takes under
a second.

Running
~~~~~~~

.. code-block:: sh

   python3 tests/four_state/four_state.py --work build/checks/four_state

``make check-four-state`` runs it. ``--replace RTL=FILE`` simulates another
file in place of one design file. ``tests/four_state/break_reset.py`` writes
a copy of an RTL file without the reset of one register into a build
folder. With ``rtl/pte_pose_out.v`` and ``valid_q``, ``pose_valid`` is
unknown from 69.8 ns, the first sample, to the end of the run, and the check
ends with ``5 passed, 1 failed``. ``make check-four-state-test`` requires
that failure.

Not covered
~~~~~~~~~~~

* Data outputs. ``pose_data`` and ``hrdata`` are not checked, and a read of
  an unwritten model memory word returns unknown data by design.
* A reset of one domain alone, a reset in mid-traffic and the edge stream
  in use. The top-level testbench covers these in two states.
* The gate-level netlist, which sign-off simulates from random starts.
* Verilator builds and runs the testbench, but with two states it cannot
  show an unknown value, so the check uses the four-state simulator alone.

Spare-cell check
----------------

``flow/check_spares.py`` reads stepping C1's routed DEF and judges every
instance whose name begins ``spare_``. Each cluster must hold the mix of
:doc:`physical` (Spare cells) and be placed inside the die. Every input of a
spare gate and the D input of each spare flip-flop must lie on a net that a
tie cell's output drives and that reaches nothing but tie outputs and spare
inputs. A spare gate's output must be open or on a net with no other pin.
A spare flip-flop's Q must reach exactly one scan data pin of another
flip-flop, directly or through repair buffers that each drive one pin,
antenna diodes aside. Its SCD, SCE, RESET_B and CLK must be connected, and
its clock must come from ``clk`` through buffers alone, with no clock gate.
Each cluster must have another within 250 um (Manhattan, between the mean
origins of the clusters' cells), and the spares must make 0.5% to 2% of the
placed cells other than taps, fill and decap. The check prints a line for
each miss and ends with ``SPARES PASS`` or ``SPARES FAIL``. A missing file,
a section it cannot read or a count that does not match its header fails it
with exit code 2.

On C1's layout of p30 it passes with 900 spares in 100 clusters, 0.88% of
the cells and the nearest cluster at most 235.7 um away. 41 of the 100
spare flip-flops reach their next link through 57 repair buffers, and 6
antenna diodes sit on the nets it follows. ``make check-spares-test`` runs
it on ``tests/cases/spares_bad.def``, where it must report exactly nine
misses (an unplaced spare, a missing multiplexer, an input driven by logic,
a tie net that reaches logic, an output that drives a pin, a flip-flop
whose Q reaches two pins, a flip-flop behind a clock gate, a distant
cluster, and the share), and on ``tests/cases/spares_good.def``, where it
must pass.

Frozen except list of stepping C1
---------------------------------

Stepping C1's sign-off holds every cell of stepping C in place, except the
cells that its ECO removed, which its configuration must list.
``flow/frozen_except.py`` writes the except list of
``signoff/kedge_pte_c1.toml`` from the ``removed:`` lines of the ECO's logic
report (``eco_c1_logic.txt``), after the fixed entries (the new registers
and ``spare_*``), and with ``--check`` only compares. ``make
check-frozen-c1`` runs the comparison on the build. It prints whether the
configuration lists the removed cells and exits with 1 when it does not,
and with 2 on a report that lists no removed cell or a file it cannot read.

On the C1 of run p37 it passes with 184 removed cells. ``make
check-frozen-test`` runs it on ``tests/cases/frozen_logic.txt``, a report of
three removed cells: it must pass against ``tests/cases/frozen_good.toml``
and fail against ``tests/cases/frozen_bad.toml``, which leaves one cell
out, and against an empty report.
