p02: first synthesis of the full RTL
=====================================

The first synthesis of the complete RTL, at ``COLUMNS`` = 7 and the slow
corner, gave 77,182 cells, of which 12,384 are registers and 1,100 are
buffers and tie cells, so 76,082 logic cells. This is twice the first
estimate of 38,000 cells. It matches the 76,000 planned in the sign-off
limits, and stays below the 1.5 times that the size check allows.

``COLUMNS`` changes only the accumulator. Two further syntheses were run to
see how far it moves the count:

.. list-table::
   :header-rows: 1

   * - ``COLUMNS``
     - Cells
     - Registers
     - Logic cells
     - Sample interval (cycles)
   * - 4
     - 73,409
     - 11,723
     - 72,309
     - 7
   * - 7
     - 77,071
     - 12,128
     - 75,994
     - 4
   * - 14
     - 87,162
     - 13,073
     - 85,963
     - 2

Four columns come nearest 38,000, so ``COLUMNS`` is set to 4. The
requirements accept 4 to 14 columns after trial synthesis, at one sample in 7
to 2 cycles. At 4 columns a sample takes seven cycles and the sample phase of
a 512-sample iteration 3,584 cycles. The limits' goals of 4.0 cycles a sample
and 2,600 cycles an iteration were written for seven columns, so they stand
as open items in signoff/pending. The placements p03 to p09 below were made
at 7 columns, before this setting; the outline comes from the 7-column count
and holds 4,800 fewer cells at 4 columns.

Outline
-------

The outline was fixed from this synthesis. The standard cells take 0.73 mm2
before scan. The scan twins add 6.3 um2 a register (0.08 mm2), and repair
was allowed 8%, which gives 0.87 mm2 of cells. With the ten macros
(2.85 mm2) that is 3.72 mm2, and at 45% of the core less the keep-out the
core is 8.37 mm2. At 1.4 to 1 this gives a core of 3437.6 by 2448.0 um (7473
sites by 900 rows) and a die of 3457.82 by 2469.76 um with a margin of
10.12 um (x) and 10.88 um (y). The first placement on this outline measured
45.9% (p03); the last one 45.4% (p08).

The four bank columns need 40 + 4 x 683.1 + 3 x 60 = 2952.4 um, which leaves
485 um east of the rows for the clock entry, the sequencer and the pose
output. From the north edge, 340 um, two rows of 416.54 um and a 200 um
channel take 1373 um, which leaves 1075 um for the logic band and the model
memories.

Placement on the old outline
----------------------------

The same netlist was placed once on a first estimate of 3250.1
by 2321.5 um. The worst path was a recovery path of 13.2 ns from ``rst_n``
through the scan reset bypass, against a 10 ns bound (see p03), and the
worst clock path missed by 0.18 ns. Nothing else was measured on that
outline.
