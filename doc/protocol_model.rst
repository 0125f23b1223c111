Rattlesnake-TRAC protocol model
===============================

The line buffer, the window scheduler, the lanes and the finalizer pass a
window on by a fixed set of rules: a word lands in the bank at the edge that
ends the cycle of its write, the scheduler reads a slab once that word of the
window's bottom row has landed, the row after the bottom row ends the
window's chance to be read, and the lane hands one result to the record
FIFO. These rules are checked in two Murphi models in ``model/murphi``,
written from the Rattlesnake-TRAC design plan (sections Pixel input and
packing, Banks and slab reads, Window scheduling, Internal interfaces) and
the Rattlesnake-TRAC interface (sections Pixel input, Frame start, Drops and
errors), without reference to the RTL.

``make model`` calls ``make -C model/murphi``. Each run translates a model
with rumur, compiles the verifier with ``cc -O2 -mcx16 -lpthread``, and runs
it on four threads with a limit of 300 s. The target fails when a run that
must pass finds an error, when a run on a bad rule does not fail with the
expected check, when a run passes the limit, or when rumur or the compiler is
missing. Rule switches at the top of each model are rewritten by the Makefile
for the individual runs, and the generated sources and logs are kept in
``build/murphi``.

Models
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - File
     - Step
     - Contents
   * - ``messages.m``
     - one message
     - Writer (pixel port, packer, write stage), scheduler table and landing
       state, predictor offers, slab reads with sharing, the slab bus as an
       ordered queue, lanes, record FIFO and record link. A write reaches the
       bank and raises its write event in one step. A message that the
       receiving state does not expect is an error: a write event out of word
       or row order, a second half without its first, a frame marker ahead of
       the last row, an abort to a lane that is not reading, a slab for an
       idle lane or for another window.
   * - ``pipeline.m``
     - one ``core_clk`` cycle
     - Pixel input register, packer, write stage, the access on the bank
       inputs (taken by the banks at the end of the cycle), capture register,
       slab bus register, scheduler table with read issue in ``rd_slot``
       cycles, lane assignment, lanes with abort and drain, record FIFO and
       output register with ``rec_ready``. The only stalls and bypasses are
       those of the plan (writes take precedence, the lone first half, the
       frame marker behind the last write) and the bypass of finding 3, which
       the switch ``DROP_BYPASS`` turns off.

The model sizes stand in for the block as follows. Three banks keep the
property that the row after a window's bottom row is written to the bank of
its top row.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Block
     - Models
   * - Row banks, window height
     - 8
     - 3
   * - Words in a row
     - 256
     - 4
   * - Window shapes
     - any ``OX``
     - words 0 to 1; 0 to 2 ending in the first half of word 2; 0 to 2
       ending in its second half; 1 to 3 ending in the first half of word 3
   * - Rows of a frame
     - any number, windows within ``H``
     - 1 to 4, windows with bottom row 2 or 3
   * - Windows (entries)
     - 16
     - 2
   * - Lanes
     - 4
     - 2
   * - Record FIFO and output register
     - 4 + 1
     - 1 + 1
   * - Slabs in flight
     - 3 registers
     - 2 (messages), the registers (pipeline)
   * - Row sequence ``seq``
     - 12 bits
     - rows counted from the row being written

The checks are made against ghost bank contents, which hold for every bank,
word and half the row that last wrote it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Property
     - Check
   * - Ownership
     - An entry is filled only while free. No two entries hold the same lane.
       The lane named by an entry is reading that window, and every slab
       that a lane takes is for its own window.
   * - Data
     - At every slab read each window served must find, in each of its rows
       and in each half of the word that it needs, the data of that row.
       The word of a row that was cut short may hold the bank's older data,
       as the interface specifies. A window of an earlier frame must lie
       before the start of the next frame. Halves are tracked separately, so
       a sharer that takes a read made when only the first half had landed
       fails the check.
   * - Order
     - A lane takes the slabs of its window in increasing word order, and
       write events arrive in word and row order.
   * - One end
     - A dropped window's lane drains its issued slabs and gives no result.
       A result comes only from a lane that took every slab. The liveness
       property ``every window ends`` requires that from every reachable
       state a state with no window in the table, the lanes, the FIFO or the
       output register can be reached (``rec_ready`` high when needed), so a
       window can neither be lost nor held for ever.
   * - Deadlock
     - rumur's deadlock check (no enabled rule, or only rules that leave the
       state as it is) is on in every run.

What the models leave out
-------------------------

- Pixel values, the centroid arithmetic, the predictor's arithmetic, the
  register file and the AHB side. Drops end a window but are not counted.
- Rows longer than 512 beats, whose extra beats are not written.
- In ``messages.m`` the scheduler takes each write event in the step in which
  the write lands, so a read is never issued on an outdated landing state or
  drop state. That timing is what ``pipeline.m`` checks cycle by cycle.
- ``messages.m`` with two windows runs with full rows only. With short rows
  and two windows it had not finished after 300 s, so short rows are
  checked with one window, and a short row ends only after three beats (in
  the first half of word 1) or after four. The predictor offers a window
  only before row 2 of its frame, standing for row 7.
- ``messages.m`` has no liveness run. A liveness run with two windows, full
  rows and five window shapes explored about 61 million states and then
  proved the property for only a few hundred states a second, and was
  stopped at the limit.
- ``pipeline.m`` runs with full rows only, and the predictor chooses its
  windows when the frame starts. The liveness run of ``make`` uses one
  window. A liveness run with two windows passed once (3,730,292 states,
  264 s) and is not part of ``make`` because it is too close to the limit.
- ``pipeline.m`` takes the decision to write a lone first half one cycle
  after the half, when the input register holds no beat. Another latency
  split would move the cycles of finding 4 but not the number of bank
  cycles that the writes take.

Decisions taken in the models
-----------------------------

The documents leave the following open. The models take one choice each,
and the RTL should take the same or report the difference.

1. An entry is freed when the last slab read of its window is issued. The
   lane keeps the window from then on, so the predictor can fill the entry
   while the lane is still working.
2. The landing state (``wr_seq``, ``wr_words``, ``wr_half``) changes in the
   cycle in which a write is on the bank inputs, and the bank holds the write
   at the edge that ends that cycle. ``wr_seq`` moves on with the first
   write of the next row, and a window's word counts as landed once a later
   row has landed a write, which covers a bottom row that was cut short.
3. A first half that is still held when its row ends (a short row with an
   odd number of beats) is written alone before the first write of the next
   row. The interface keeps only the missing pixels at their old values, so
   the half that arrived must be written.
4. The frame-start drop compares a window's bottom ``seq`` with
   ``frame_seq0`` and drops it when it is at or after that row.
5. An aborted lane becomes free once no slab for it is left in the read
   pipeline.
6. A sharer applies rule 2 of the plan to itself, so a sharer whose last
   pixel is not in a half-landed word does not share that read.
7. In ``pipeline.m`` one lane is assigned per cycle, the lowest free one.

Findings
--------

Each finding below has a counterexample from a run on the documented rule,
kept in ``make`` as a run that must fail. The rule changes are
recommendations, and the models check them as switches.

Finding 1: a short row after the bottom row
  Rule 4 of the plan's Window scheduling drops a window only on writes of
  the row after its bottom row. Trace (``messages_row_rule``, one window on
  words 1 to 3, ending in the first half of word 3): the bottom row is cut
  after two words, the window takes a lane and reads word 1, and the next
  row is cut after word 0 and the first half of word 1. The following row
  (the first row of a new frame) writes words 0 to 2 in full, and word 2
  lands in the bank of window row 1 (row 1 of 8 in the block). The window is
  still waiting for word 2 and is not dropped, so its next read returns that
  row's data. With ``rec_ready`` held low such a window can wait for any
  number of rows, which also takes it past the range of the 12-bit ``seq``
  compare.
  Recommended rule: a window is also dropped by the first write of any later
  row (``DROP_ANY_LATER_ROW``). A window then lives at most until the second
  row after its bottom row.

Finding 2: a predictor offer that crosses a frame start
  The plan lets the predictor fill an entry once it is free and says that it
  finishes before row 7, but a frame may have fewer rows, and an offer can
  wait on ``ent_ready``. Trace (``messages_fill_rule``): the previous
  frame's window of star 0 waits on a lane, the next frame has a single row
  that is cut short, and during that row the predictor offers star 0's
  window with bottom row 2, which waits because the entry is busy. The frame ends, the first write of
  the new frame drops the old window and frees the entry, and the waiting
  offer is accepted. Its bottom row is row 1 of the new frame, so the window
  is read from the new frame's rows and would leave a record with the old
  frame number.
  Recommended rule: at frame start the predictor abandons its pass and
  withdraws ``ent_valid``, and the scheduler treats an entry offered for an
  earlier frame like a window of an earlier frame at frame start, dropped
  and counted when its bottom row is at or after ``frame_seq0``
  (``FILL_FRAME_CHECK``, the part that the model checks).

Finding 3: a drop seen one cycle after the overwrite
  The plan times landing by the write on the bank inputs, which the bank
  takes at the edge that ends that cycle, because a read issued later
  reaches the banks after the write. A drop taken from ``wr_event`` at that
  point acts one cycle too late. Trace
  (``pipeline_drop_timing``, cycles counted from the ``pix_sof`` beat on the
  port): a window of words 0 to 2 on the last row of a three-row frame
  waits for a lane, as both lanes are busy and one of them holds a result
  for the record link. ``rec_ready`` is high in cycle 1, the lane is free in
  cycle 2 and takes the window in cycle 3. In cycle 4 the write of word 0
  of the new frame's row 0 is on the bank inputs and the write stage is
  empty, so the scheduler, not yet seeing the drop, issues the read of
  word 0. The read reaches the banks in cycle 5, after the write, and
  returns the new row in place of the window's top row. The abort follows
  in the same cycle.
  Recommended rule: a read presented in a cycle must not serve a window that
  the write event of the same cycle drops, a bypass from ``wr_event`` into
  read selection (``DROP_BYPASS``, checked). Raising the write event from
  the write stage one cycle earlier for drops, while the landing state stays
  with the write on the bank inputs, would serve as well.

Finding 4: reads are not offered every second cycle
  The plan (Banks and slab reads) leaves reads at least every second cycle.
  A lone first half is written in the cycle after the half when no beat
  follows, and if the second half arrives in the next cycle it is written in
  the cycle after that. Trace (``pipeline_slot_rate``): a window ending in
  the first half of word 2, ``pix_valid`` low for one cycle after that
  half, and two bank writes in consecutive cycles. The pipeline model does
  hold that no three cycles in a row are writes, so one read slot is lost for each
  lone first-half write. At four lanes the 24-cycle lane interval of the
  plan (section Units) has no slot to spare.
  Recommended rule: the specification states that a free read cycle comes
  at least once in three cycles, with one slot lost per lone first-half
  write, and the sustained-load test includes such a gap. Whether the lane
  interval is then still met is for the specification owner to decide.

The data check was also shown to fail on a rule that is known to be wrong.
With sharers allowed to join a read made when only the first half had
landed (``pipeline_half_share``), a window that needs the second half takes
the read and the check fails. The liveness property was shown to fail with
aborted lanes kept busy for ever (``pipeline_lane_abort``).

Runs
----

Results of one ``make -C model/murphi`` on four threads, under ten minutes in
all. The runs that must pass used at most 2.5 GB. State counts of the
failing runs, and the traces that they print, vary from run to run, because
the search stops at the first error that a thread finds. The traces in
Findings are from one such run each.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Time
     - Result
   * - ``messages``
     - two windows, full rows
     - 26,114,379
     - 111 s
     - no error
   * - ``messages_short``
     - one window, short rows
     - 35,194,158
     - 148 s
     - no error
   * - ``pipeline``
     - two windows
     - 3,730,292
     - 43 s
     - no error
   * - ``pipeline_live``
     - one window, liveness
     - 62,669
     - 2 s
     - no error
   * - ``messages_row_rule``
     - rule 4 as documented
     - 286,031
     - 1 s
     - data check fails (finding 1)
   * - ``messages_fill_rule``
     - offers accepted across frame start
     - 1,193,461
     - 3 s
     - data check fails (finding 2)
   * - ``pipeline_drop_timing``
     - drop from ``wr_event`` without bypass
     - 652,746
     - 4 s
     - data check fails (finding 3)
   * - ``pipeline_slot_rate``
     - a read slot every second cycle
     - 13,314
     - 0.1 s
     - slot check fails (finding 4)
   * - ``pipeline_half_share``
     - sharers join half-landed reads
     - 42,919
     - 0.2 s
     - data check fails
   * - ``pipeline_lane_abort``
     - aborted lanes never freed
     - 457,553
     - 192 s
     - liveness fails

Testbench cases
---------------

Each counterexample and the open decisions give a case for the top-level
testbench. Every record is compared with the reference model, and a window
that gives no record must be counted in ``DROP_COUNT``.

.. list-table::
   :header-rows: 1
   :widths: 14 48 38

   * - Case
     - Stimulus
     - Expected outcome
   * - Short row after the bottom row (finding 1)
     - A window at ``OX`` = 16 (words 4 to 6). Nine earlier windows fill
       the lanes, the FIFO and the output register with ``rec_ready`` low
       from before its bottom row ends. Row ``OY`` + 8 is cut after four
       beats, row ``OY`` + 9 is complete, and ``rec_ready`` rises after
       row ``OY`` + 9 has written word 6.
     - The window is dropped and counted and ``ERRORS.LINE`` is set. No
       record for that star and frame.
   * - Short frame during prediction (finding 2)
     - ENABLE with 16 stars whose windows lie in rows 0 to 40, and a frame
       of three rows followed at once by a full frame. Repeat with
       ``rec_ready`` low across the frame change, so that entries are busy
       when the short frame starts.
     - No record carries the short frame's number. Its windows are counted
       in ``DROP_COUNT``, and the records of the next frame match the
       model.
   * - Lane freed at the overwrite (finding 3)
     - Five windows at ``OX`` = 0, 16, 32, 48 and 64 on one bottom row with
       ``rec_ready`` low, so that the fifth waits for a lane. ``rec_ready``
       rises in cycle k, swept so that the lane frees from six cycles
       before to six cycles after the write of word 0 of the next row
       reaches the banks.
     - For every k the fifth window gives a record equal to the model or is
       dropped and counted. No record contains pixels of the next row.
   * - Lone half and read slots (finding 4)
     - Sixteen unaligned, non-overlapping windows on one bottom row, the
       first at ``OX`` = 4k + 1, with ``pix_valid`` low for one cycle after
       the beat that holds its last pixel.
     - Records equal to the model. ``lane_interval_cycles`` as decided for
       finding 4.
   * - Sharer behind a lone half
     - Window A at ``OX`` = 4k + 1 and window B at ``OX`` = 4k + 8 with the
       same bottom row, and ``pix_valid`` low for 20 cycles after the beat
       with columns 4k + 8 and 4k + 9 of that row.
     - A's record within 44 cycles of that beat. B's record uses the
       second half written after the gap and equals the model.
   * - Short row ending in a first half (decision 3)
     - A window at ``OX`` = 4k + 1 whose bottom row is cut after the beat
       with columns 4k + 8 and 4k + 9.
     - The record equals the model with those two pixels from the short
       row and ``ERRORS.LINE`` set.
