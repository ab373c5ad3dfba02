Distance transform
==================

The distance transform turns the edge flags of a 128 by 128 window into a
3-4 chamfer distance map and leaves it in the eight distance banks, where
the gather unit reads it during the iterations. Four modules take part:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Function
   * - ``pte_edge_in``
     - Input buffer and window framing of the edge stream
   * - ``pte_dt``
     - Forward and backward sweep, bank requests and read-ahead, on the
       gated clock ``clk_dt``
   * - ``pte_bank_port``
     - One for each bank: request select, macro pin registers and read
       capture
   * - ``pte_bank_xbar``
     - Lane registers that bring three rows of read data to the requester

Sweep
-----

The forward pass visits the rows from the top and each row from the left.
The backward pass visits the rows from the bottom and each row from the
right. With ``D`` the forward value, ``B`` the final value and ``+`` a
saturating add, the passes compute::

    D(x,y) = 0 on an edge pixel, else
             min(D(x-1,y)+3, D(x-1,y-1)+4, D(x,y-1)+3, D(x+1,y-1)+4)
    B(x,y) = min(D(x,y), B(x+1,y)+3, B(x+1,y+1)+4, B(x,y+1)+3, B(x-1,y+1)+4)

Every sum saturates at 255, a neighbour outside the window reads 255, and
255 plus a step stays 255. A window without edges therefore reads 255
everywhere. The result equals the shortest path to an edge over the
eight-connected pixel grid with steps of 3 and 4, clamped at 255.

Both passes run through one datapath. For each pixel the unit forms an own
value (0 or 255 from the edge flag in the forward pass, ``D(x,y)`` in the
backward pass) and three neighbour-row values (the row above forward, the
row below backward). The pipeline has three stages:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - Issue
     - Selects the own value and the three neighbour-row bytes, and
       replaces bytes outside the window by 255
   * - A
     - ``N = min(own, left+4, centre+3, right+4)`` in 9 bits
   * - B
     - ``d = min(previous+3, N)``, where ``previous`` is 255 on the first
       pixel of a row, and the word write when the pixel closes a word

``N`` never exceeds the own value, which is at most 255, so the minimum
saturates without a clamp. The row recurrence in stage B is one 9-bit add
and one compare-select, from the distance register back to itself. In a
unit synthesis at the slow corner the deepest path of ``pte_dt`` is about
3.7 ns when built for speed, and the area build meets 12.0 ns with 1.56 ns
to spare (synthesis estimates, before placement).

Bank layout
-----------

The map is stored as the specification's section "Bank and model memory
timing" defines: row ``y`` in bank ``y mod 8``, 32 words a row, four pixels
a word with the leftmost in byte 0. A bank holds 16 rows of a window in
addresses 0 to 511. The forward pass writes each row's forward values in
place, and the backward pass overwrites them with the final values.

Read-ahead schedule
-------------------

A pass is a stream of 4,096 word requests in pass order, one for each word
of each row. Request ``q`` belongs to pass row ``q div 32`` and reads:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pass
     - Lane ``up`` or ``down``
     - Lane ``mid``
   * - Forward, row ``y``
     - Forward word of row ``y-1`` (``lane_row = y``, lane ``up``)
     - None
   * - Backward, row ``y``
     - Final word of row ``y+1`` (``lane_row = y``, lane ``down``)
     - Forward word of row ``y``

The first row of each pass has no neighbour row, so the forward pass skips
requests 0 to 31 and the backward pass reads only the own word for them.
Returned words enter two first-in first-out buffers of three words, one for
the neighbour row and one for the own row. The neighbour word is taken into
a holding register on the first pixel of a word, and the next buffer entry
supplies the diagonal neighbour on its last pixel.

Three rules keep the stream correct and the banks free of conflicts:

* A request is made only when its buffer has an entry that holds no word
  and awaits none.
* Request ``q`` waits until ``q < w + 32``, with ``w`` the number of writes
  presented in the pass. Its neighbour word is write ``q - 32`` of the same
  pass, because the neighbour row is written in the same order one row
  earlier.
* No request is made in a cycle that presents a write. A bank therefore
  never sees a read and a write in one cycle, and in the backward pass the
  own bank sees one read and one write every four pixels.

A word is used every four cycles. From the pixel that frees an entry to
the cycle its new word can be used takes seven cycles: one to make the
request, one to present it, four to the lanes and one to buffer it. Three
entries are the fewest that keep the sweep at one pixel a cycle. With two,
the unit testbench measured 46,653 cycles. Requests run ahead into the next
row, so a row turnaround costs no cycle.

The turn from the forward to the backward pass waits for the last forward
write, because the first backward request reads that word. At full rate the
transform takes 32,781 cycles from ``start`` to ``done``:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Cycles
     - Budget
   * - Pixels, 128 a row, 256 row passes
     - 32,768
     - 32,768
   * - Row turnarounds, either pass
     - 0
     -
   * - Start to first pixel (beat fetch)
     - 2
     -
   * - Forward to backward turn
     - 8
     -
   * - Last pixel to ``done``
     - 3
     -
   * - Total
     - 32,781
     - 34,000

The forward pass takes one beat every eight cycles, so the edge stream
sets the pace only when it delivers fewer beats than that.

Edge framing
------------

``pte_edge_in`` holds up to two beats. It keeps the buffer and the window
while the sequencer holds ``accept_window`` high, and takes beats while the
sequencer holds ``take_beats`` high (Sequencer, solver and CORDIC, Engine
states). ``edge_ready`` is a register that rises while ``accept_window`` and
``take_beats`` are high and the buffer would have room for a beat even if
none left it, so the stream runs at one beat a cycle into the buffer without
a path from ``edge_valid`` to ``edge_ready``. The transform takes the next
beat in the cycle it issues the last pixel of the current one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Beat accepted while
     - Action
   * - Waiting for a window, ``edge_first`` low
     - Dropped, framing error counted
   * - Waiting for a window, ``edge_first`` high
     - Buffered with ``beat_first`` high, window opened
   * - Window open, ``edge_first`` low
     - Buffered
   * - Window open, ``edge_first`` high
     - Buffered as an ordinary beat (``beat_first`` low), framing error
       counted

After the 2,048th beat of a window ``edge_ready`` stays low until
``accept_window`` has been low and rises again. While ``accept_window`` is
low the buffer is emptied and the window is closed. Because ``edge_ready``
is registered, it falls one cycle after ``take_beats`` or ``accept_window``.
A beat taken in a cycle in which ``accept_window`` is low would be
discarded, so the sequencer lowers ``accept_window`` only when
``edge_ready`` is already low: after the transform has taken the window's
2,048 beats, or in WAIT_WINDOW once ``take_beats`` has been low for a cycle
and no first beat has been taken. The framing error count
(``framing_errors``) holds at 65,535 and is cleared only by reset. During
reset ``edge_ready`` is low.

Control
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Behaviour
   * - ``start``
     - Pulse from the sequencer while the head beat is a window's first.
       Ignored while ``busy`` is high.
   * - ``busy``
     - High from the cycle after ``start`` to the ``done`` cycle
   * - ``done``
     - One-cycle pulse in the cycle after the last backward write is
       presented
   * - ``beat_pop``
     - Takes the head beat in the same cycle. Raised only in the forward
       pass and never beyond the window's 2,048th beat.

``en_dt`` must be high in the cycle before ``start`` and must stay high
through the ``done`` cycle, since ``done`` and ``busy`` fall on that
cycle's clock edge. The bank requests of the transform are zero from the
cycle of ``done``. ``sel_dt`` may fall in the ``done`` cycle: the last
write has then been registered by its bank port, and a gather read
presented after it sees the write.

Bank port
---------

Each ``pte_bank_port`` stands beside its bank and registers the request of
the transform while ``sel_dt`` is high and of the gather unit otherwise.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Register
     - Reset
     - Drives
   * - ``csb_q``
     - 1
     - ``sram_csb``, low for a request
   * - ``web_q``
     - 1
     - ``sram_web``, low for a transform write. ``sram_wmask`` is 4'hf
       on a write and 0 otherwise.
   * - ``addr_q``, ``din_q``
     - none
     - ``sram_addr``, ``sram_din``, loaded every cycle
   * - ``capture``
     - 0
     - Read in the macro this cycle
   * - ``rdata_q``
     - none
     - ``rdata``, loaded from ``sram_dout`` only when ``capture`` is set

A request presented in cycle ``k`` reaches the pins in ``k+1``, the macro
takes it at the start of ``k+2`` and its data follows the falling edge of
``k+2``. ``rdata_q`` loads at the end of ``k+2`` and holds the word from
``k+3`` until the next read, so the macro-to-capture path has half a
period (6.0 ns at 83.3 MHz) and must be timed as such.

Crossbar
--------

``pte_bank_xbar`` delays ``lane_req`` three cycles and the low three bits
of ``lane_row`` two cycles, then decodes them into a one-hot register of
the centre bank. Rotated one place either way, that register selects the
row above and the row below. The three lane registers load together at the
end of ``k+3`` and hold the rows in ``k+4`` and after, until the next
request. The upper bits of ``lane_row`` are not used, because the row
fixes only the bank.

Verification
------------

The unit testbench connects ``pte_edge_in``, ``pte_dt`` behind its clock
gate, eight bank ports with the behavioural macro model and the crossbar,
and plays the sequencer. For each window it loads a pattern into the
banks, streams the beats, compares every bank word after ``done`` with the
reference model and then reads 256 random row triples back through the
gather side, checking each lane four cycles after its request. It also
checks the framing error count, the 2,048-beat limit, ``edge_ready``
against ``accept_window``, the ``done`` pulse and ``busy``. The reference
model is itself checked against a shortest-path search on four windows.

.. list-table:: Unit test cases, run in Verilator 5.046
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Stimulus
     - Cycles, start to done
   * - ``random_dense``, ``random_sparse``
     - Edge density 10% and 0.2%, full rate
     - 32,781
   * - ``no_edge``
     - No edge pixel
     - 32,781
   * - ``corner_top_left``, ``corner_bottom_right``
     - One edge pixel at (0,0) or (127,127)
     - 32,781
   * - ``empty_first_row``
     - Density 1%, row 0 empty
     - 32,781
   * - ``edge_rows_only``
     - Rows 0 and 127 all edges
     - 32,781
   * - ``stall_50``, ``stall_92``
     - Source idle at random 50% and 92% of cycles
     - 32,781 and 42,967
   * - ``framing``
     - Two windows, 5 and 2 beats before the first, one misplaced
       ``edge_first``, 20% stalls
     - 32,781 each
   * - ``reset``
     - Reset after 700 beats, a beat offered in the first cycle after
       reset, then a whole window
     - 32,781
   * - ``random_state``
     - Registers and memories start from random values
     - 32,781

All cases pass. No case reaches the hold of the framing error count at
65,535. The same testbench also passes in the team's four-state
simulator on the ``framing``, ``reset``, ``stall_92``, ``no_edge`` and
``random_dense`` cases, the last from two random register starts. Gate-level
simulation and the transform's timing in the placed design have not been
run at unit level. The run script is ``tests/unit/transform/run.py``.
