Equivalence
===========

The last netlist of the layout flow in CI is proved equal to the RTL by a
sequential equivalence check. That netlist is written from the placed
database, so it holds the scan flip-flops swapped in after the floorplan, the
chains stitched after global placement, and the buffers and resized cells of
the repair. The same script takes the synthesized netlist and the databases
of later stages, those of the stepping-B rounds included. The script and the
command lines of the checker are kept in ``tools/`` (``tools/equiv.sh``).

What is compared
----------------

The reference is the RTL as ``design.json`` lists it, with top ``kedge_pte``
and ``COLUMNS`` read from the default in ``rtl/kedge_pte.v``. It is read
flat, with the SRAM macros left as cells of their Liberty view. The netlist
is the placed netlist without its tap, fill and decap cells, which carry no
logic.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Treatment
   * - ``clk``, ``hclk``
     - Both clocks tick, with no fixed relation between them
   * - ``rst_n``, ``hresetn``
     - Asserted together for four cycles at the start of the check
   * - ``scan_en``, ``test_mode``
     - Held at 0, so scan flip-flops take their functional input and the
       core reset goes through ``pte_reset_sync``
   * - ``scan_out[7:0]``
     - Removed from both sides, because the RTL ties it low and the layout
       drives it from the chains
   * - SRAM macros (ten)
     - Compared at their pins
   * - Clock gates
     - Compared as library cells
   * - Registers
     - Matched by name and function, not required to be one to one

The claim is that every state in which the netlist can power up behaves,
once the resets have acted, as some state of the RTL at every output and at
every macro pin. The intermediate netlists that synthesis writes (its stages
folder) guide the search and are not trusted.

Unknown values in the RTL
-------------------------

Several array reads in ``pte_solve`` can pass the end of their array
(``kept_rot``, ``kept_tr``, ``trial_rot``, ``trial_tr``, ``col_exp`` and
``exps``), which gives an unknown value in the reference and an arbitrary
one in the netlist. The check lets the netlist take any value wherever the
reference is unknown, and the script turns this on only when the reference
holds such values. It prints them at the start of its log. With unknown
values required to match as well, the check of the synthesized netlist
found 45 differing points at ``u_seq.u_solve.eb`` and gave no answer
within 400 s. All of them pass once any value is allowed there.

Results
-------

The script ends with ``EQUIVALENCE PASS`` and exit 0 only when the checker
proves the claim and its report records a pass. Every other outcome prints
``EQUIVALENCE FAIL`` and exits 1.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Outcome
     - Cause
   * - Pass
     - Proof of the claim above
   * - Fail, differs
     - A point differs under every matching of the registers
   * - Fail, no answer
     - Neither a proof nor a difference was found, or the budget ran out.
       A changed netlist mostly ends here, with the differing points and
       the suspect cells listed.
   * - Fail, refused
     - The netlist, the reference, a library or the job was not accepted
   * - Fail, stopped
     - The run overstayed its budget by 300 s
   * - Fail, missing input
     - A netlist, stages folder, library or ``design.json`` is missing,
       or a step before the check failed

Run time
--------

The budget is 900 s by default (``BUDGET_S``), with 4 threads
(``THREADS``). The runs below used 4 threads, with the netlists of the
layout flow at ``COLUMNS`` = 4 and the RTL from which they were
synthesized. The times are for the whole script, the reference and the
netlist written from the database included.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Netlist
     - Wall time
     - Result
   * - Synthesized
     - 41 s
     - Pass
   * - Placed
     - 44 s
     - Pass
   * - Placed, with the gate before ``u_pose_out.beat[0]`` changed
     - 152 s
     - Fail, no answer, with that gate named as the suspect cell
   * - Synthesized, against RTL edited after synthesis
     - 43 s
     - Fail, no answer, 124 differing points
   * - Synthesized, against the RTL at ``COLUMNS`` = 7
     - 75 s
     - Fail, no answer, 913 differing points

Two settings decide the run time. Unknown values of the RTL must be left
open to any value in the netlist, as described above. The search for a matching of registers is limited to
registers that synthesis or layout moved, and none are moved in this flow,
because synthesis keeps every register under its source name. With an
unlimited search the netlist with one changed gate ran for 871 s, until its
budget was spent, before it failed. The netlist must also come from the RTL
that is checked, since a netlist synthesized before an edit of the RTL
rightly fails.

Usage
-----

::

    SRAM_LIB=build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
        tools/equiv.sh build/flow/results/sky130hd/kedge_pte/base/3_place.odb \
        build/flow/synth/stages build/flow/equiv

The first argument is a netlist or a placed or routed database, the second
the stages folder of the synthesis that made it, and the third a work
folder, whose inputs, logs and report are replaced. ``RTL_ROOT`` names another tree to compare
against, such as the patched copy of an ECO round, and ``COLUMNS``
overrides the default of the RTL.

``tests/cases/make_wrong_netlist.py`` writes a copy of a netlist with one
gate replaced by its dual (a NAND by a NOR, an AND-OR by an OR-AND). The
gate is the driver of the D input of the first flip-flop of
``u_pose_out`` that has one, so the check must fail on that copy.

Not covered
-----------

The check does not cover the scan shift path, the reset bypass of
``test_mode``, glitches on clocks and resets, the clock-domain crossings,
timing, the behaviour before the first reset or the contents of the SRAM
macros. The scan shift simulation covers the scan path, and sign-off covers
the crossings and timing. Registers that synthesis removed because nothing
reads them (112 bits at ``COLUMNS`` = 4) have no partner in the netlist, and
the proof holds without them. On the routed database after the timing ECO
(``make equiv-final``, run p21) the proof passed in 21 s, with the cells that
only load a net (antenna diodes among them) let off.
