Rattlesnake-TRAC verification
=============================

The block is verified at its ports by one self-checking testbench, ``trac_tb``
(``tb/trac_tb.sv``), against a bit-exact reference model written from the
Rattlesnake-TRAC interface document, ``model/trac_model.py``. The model covers
the register file, the staged writes and frame tags, the predictor with its
28-bit stored vectors, the window origin, and the centroid arithmetic down to
the record. ``model/make_cases.py`` runs the model over each test and writes
the bench's stimulus and expected results to ``tests/cases/NAME.hex``. The
model's arithmetic is checked by ``tests/test_model.py`` against cases worked
by hand, among them the rotation of +0.001 rad about ``y`` that moves (0, 0, 1)
to (-0.001, 0, 1).

Testbench
---------

The design stands once as ``dut`` with its default parameters. ``clk`` runs at
``+period_ns`` and ``hclk`` at 20 ns, with a non-integer phase between them
that each case sets. Both resets are held for twice their minimum length at
the start.

Every input changes 1 ns after the rising edge of its clock. The pixel inputs,
``rec_ready`` and ``rst_n`` follow ``clk``, and the AHB inputs and ``hresetn``
follow ``hclk``. Outputs are sampled at the falling edge of their clock, which
in a simulation without delays gives the values that the next rising edge
sees. No input then changes in the time step of a clock edge, so the RTL and a
netlist take each input at the same edge. Cycle n of ``clk`` begins at its
n-th rising edge. A beat driven in cycle n is taken at the edge that ends it,
and a record that a register loads at that edge is on ``rec_data`` in cycle
n + 1, a latency of one cycle.

Each case file holds two programs, one for the pixel side on ``clk`` and one
for the host side on ``hclk``, which wait for each other through marks where
the order of events matters to the model. The pixel program sends frames row
by row. The host program drives a pipelined AHB-Lite master that also issues
IDLE and BUSY transfers, transfers to another slave with wait states (so that
``ahb_hready`` is low while an address phase to the block is waiting), and
SEQ transfers. Address, data and flag inputs carry random values whenever they
are not qualified.

Pixels are made in the bench, so the case files stay small. A pixel of frame
seed ``s`` at row ``r`` and column ``c`` is

.. code-block:: text

   x = s * 0x9E3779B1 + r * 0x85EBCA77 + c * 0xC2B2AE3D      (mod 2^32)
   x = x ^ (x >> 15);  x = x * 0x2C1B3C6D;  x = x ^ (x >> 12)
   x = x * 0x297A2D39;  x = x ^ (x >> 15)
   p = background + (x & noise_mask) + sum over spots of (a * P[dx] * P[dy]) >> 16

clipped to 4,095, where ``dx`` and ``dy`` are the distances from the spot
centre in quarter pixels and ``P`` = 256, 248, 226, 193, 155, 117, 83, 55, 35,
20, 11, 6 (zero beyond). A spot of the other kind sets one pixel to a given
value. Spots are placed at the predicted positions with random offsets of up
to 1.5 pixels, so that the gate flag takes both values. Frames with a
background of 0 and a noise mask of 0xFFF have pixels spread over the whole
range with no spot, so that a pixel taken from another column, or from the
old row still in a bank, changes the record. Rows that hold no
window may be sent as one beat, which keeps frames of up to 1,024 rows short.
Such rows set ``ERRORS.LINE``. Runs of full rows closer than nine rows are
joined, so that a bank holding a window row is overwritten only by a one-beat
row (word 0) before the window has been read. A window may also cover a row
of whole words that is cut short. Its missing pixels are then those of the row
eight rows earlier, also when that row is the window's bottom row and is ended
by the next ``pix_sof``. The predictor must finish before
row 7 of a frame is written, so every window has at least seven full rows
before its bottom row.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Check
   * - Records
     - every record equals the model's record for its star and frame number,
       in every bit; no record is repeated or unexpected; every record that
       a run does not allow to drop arrives
   * - Record order
     - a record of a later frame closes every open window of earlier frames
       (a closed window must not give a record later)
   * - Record link
     - ``rec_data`` and ``rec_valid`` hold while ``rec_valid`` is 1 and
       ``rec_ready`` is 0; no unknown value after reset
   * - Drops
     - ``DROP_COUNT`` equals the windows of the checked frames that gave no
       record, plus the windows whose bottom row never came
   * - Counters
     - ``DROP_COUNT`` and ``REJECT_COUNT`` read exactly up to 65,535 and
       0xFFFF past it; a write around a step or a row error reads back a
       value that the interface allows for some landing cycle
   * - AHB responses
     - each transfer's response and read data against the model; an ERROR
       takes exactly two cycles; outside a data phase ``ahb_hreadyout`` is 1
       and ``ahb_hresp`` is 0; a data phase ends within 300 cycles
   * - Resets
     - see the table of reset windows below; ``REJECT_COUNT`` shows whether a
       tracked write ran at most once and whether its response said so
   * - Latency
     - counted from the cycle in which the beat with the window's last pixel
       is on the port to the first cycle in which its record is on
       ``rec_data``; in frames sent with ``rec_ready`` held at 1, at most 44
       for every window whose last pixel is at least 128 beats from that of
       any other window of its frame outside its group, and for every window
       of a group (below), and at most 44 + 24 x ceil(q / LANES)
       for every window, where q counts the windows of the frame whose last
       pixel came no later and whose record was still outstanding
   * - Groups
     - the records of a group whose windows need the same words leave within
       LANES cycles of each other, with ``rec_ready`` held at 1
   * - Lane interval
     - in the one-row run (16 distinct windows with no shared word on one
       bottom row, full rate), at most 24 cycles between the records of the
       n-th and the (n + LANES)-th window of a frame
   * - Watchdog
     - a limit in simulated time for each case, and a limit on every wait

A group is a set of at most LANES windows on one bottom row with ``OX`` of 16
or more, and no other window ends in the 128 beats before it, so that its
lanes are free. The windows of a group are identical (stars with the same
vector), lie a pixel apart within the same words, or lie a word apart and
share only some of their words. The first two kinds need the same words and
are checked for both the spread of their records and the latency. The third
kind is held to the latency alone. The groups are sized for one LANES value,
3 unless the sharing case is made with ``make_cases.py --lanes 4``, and the
sharing run fails when ``CONFIG`` reports another. The groups of the last two
sharing frames take the stars in index order, from star 0 and then from star
1, so that every star shares a group with the stars next to it. Their bottom
rows lie past row 511.

The backpressure run ends with 16 frames of 11 full rows that make windows of
two bottom rows wait for lanes at the same time. ``rec_ready`` is held low from
the first beat of each, and eleven windows on rows 7 and 8 fill the output
register, the four-entry record FIFO, the dividers and the lanes when LANES is
3. One window on row 9 and four on row 10 are left waiting. Row 10 stops after
beat 100 for 400 cycles, and ``rec_ready`` rises 100 cycles into that gap, when
every word of the row-10 windows has landed. The row-9 window starts at word
100 or later, which row 10 reaches only 100 cycles after the gap, so all five
windows can still be read in time and their records are required. The row-9
window takes the first free lane and the row-10 windows with the lowest last
words take the next ones, so the lanes hold windows of both bottom rows while
their slabs are readable. The eleven windows in front may drop, because how
many of them wait depends on the FIFO depth. In the n-th of these frames (n
from 0 to 15) the row-9 window belongs to star n and the row-10 windows to
stars n + 11, n + 13, n + 5 and n + 7, modulo 16.

Four more frames of 12 and 13 rows hold back windows on bottom rows 10 and 11,
which differ only in the lowest bit of the row number. One row-11 window lies
at the same columns as a row-10 window and another one word to the right of a
second row-10 window, and a third row-10 window ends before them. The eleven
windows on rows 7 and 8 hold the lanes as before. Row 11 stops after beat 100
for 400 cycles, and ``rec_ready`` rises 100 cycles into that gap. The row-10
windows start at column 212 or later, so they are still readable in the gap,
while the row-11 windows must wait until row 11 goes on. A slab read shared
across the two rows would give a row-11 window the pixels of rows 3 to 10. All
five records are required. The alternating frame length puts rows 10 and 11
on both parities of the row count since reset.

Four frames of the same shape (``half_frame`` in ``model/make_cases.py``)
check the drop rule for half words. Row 11 stops for 400 cycles after the
first half of word w (w from 60 to 84), and a row-11 window whose last pixel
lies in that half has the half written alone. ``rec_ready`` rises 100 cycles
into the gap. A row-10 window at column 4w + 2 needs only the second half of
the word, which still holds row 3, and its record is required. A second row-10
window at column 4w or 4w + 1 has been overwritten by the half and may drop,
but a record from it must carry row 3's pixels. Row 3 holds 4,000 and row 11
holds 100 in all four columns of the word, so a pixel taken from the wrong row
changes the record.

A further 54 frames of the same shape (``race_frame``) move the rise of
``rec_ready`` to between 13 cycles before and 1 cycle after row 11's beat 2w,
so that the row-10 windows get their lanes and their read of word w is chosen
or on its way to the banks in the cycles around the write of that word. The
delay steps by one cycle, so both phases of the alternating write and read
cycles are met.

- In 24 frames row 11 stops after the first half of word w, as above, and the
  row-10 window at column 4w + 2 must give its record. In 8 of them it reads
  alone. In the other 16 a window at column 4w + 1 or 4w (8 frames each)
  also needs word w, so that one read can serve both, and it may drop. In
  the backpressure run against the RTL at 7.52 ns the sharer gave its record
  up to a delay of 10 cycles before the beat at column 4w + 1, and up to 4
  cycles before at column 4w. Each sweep of eight delays spans that change.
- In 10 frames row 11 stops after the whole of word w, and a row-10 window
  that starts in word w and still waits for its read may drop. The delays run
  from 8 cycles before to 1 cycle after the beat, and in the same run the
  window gave its record up to 4 cycles before it.
- In 10 frames row 11 stops for 400 cycles before word w instead, and the
  same delays count from beat 2w after the gap. Reads have every cycle in the
  gap, so the write of word w after it meets a read that was chosen without
  a write in view. The window again gave its record up to 4 cycles before the
  beat.
- In 5 frames row 11 stops after the first half of word w as in the first
  group, with no second row-10 window in word w, and the delays run from 4
  cycles before to the beat itself. At 2 cycles before, the window at column
  4w + 2 takes its lane in the cycle in which its first read is chosen, and
  the lone first half of word w is written in the next cycle, while that read
  is chosen but not yet requested. Its record is required.
- In 5 frames of the same kind a row-10 window at column 4w - 12 is added,
  and the delays run from 11 to 7 cycles before the beat. At 9 cycles before,
  the first read of that window is requested in the cycle in which row 11
  writes the whole of its first word, and the request is not taken in that
  cycle. The window may drop.

With three lanes, a lane freed by a drop goes to a window of row 10 or 11
whose record is required, so a read that still reached the lane after the drop
would change a required record. The frames rotate the stars and the alignment
of the windows in the word.

Each window must keep the ``THRESHOLD`` and ``GATE_LIMIT`` of its own frame
however many frame starts pass before it is read (Rattlesnake-TRAC interface,
Frame start). Two sets of rounds hold 16 windows side by side on bottom row 7,
from column 880 on, past later frame starts. The windows are measured with
``THRESHOLD`` 50 and ``GATE_LIMIT`` 300 over spots near their predictions, so
a record computed with a later frame's values differs in ``signal``,
``x`` and ``y`` or in ``gate``. The later frames have ``STAR_ENABLE`` at 0 and
predict nothing. Every record is required.

- The backpressure run ends with three rounds in which ``rec_ready`` is low
  from the first beat of the frame. Rows 8 to 11 and every row of the later
  frames are 100 beats long and never reach the windows' columns. Two frames
  of ten rows follow with ``GATE_LIMIT`` at 0, then two with ``THRESHOLD`` at
  250, and in the third round six, with one or both registers written before
  five of them. ``rec_ready`` rises after the last of these frames.
- The races run ends with three rounds in which ``rec_ready`` stays at 1 and
  row 7, the frame's last row, is followed at once by a run of 20, 200 or 60
  frames of one beat, each beat a ``pix_sof``. These beats write the banks in
  every cycle, so most windows are read only after the run. The run's frames
  have ``GATE_LIMIT`` at 0, ``THRESHOLD`` at 250, and both changed (10 and
  0). ``FRAME`` is read after each run, and the records are not held to the
  latency bounds.

Windows are matched to records by star and frame number modulo 8 among the
windows whose frame has started. The frame number of a window is the value of
``FRAME`` during its frame, so the first frame after reset is 1.

The reset behaviour that the bench accepts is given in the next table. A
transfer "sampled" is one whose address phase the slave takes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Accepted
   * - transfer sampled while ``rst_n`` is low
     - ERROR only
   * - transfer sampled up to 4 ``hclk`` + 3 ``clk`` cycles after ``rst_n``
       is released
     - ERROR, or OKAY with the correct data and effect
   * - transfer open when ``rst_n`` is asserted
     - ERROR, or an OKAY that arrives no later than one ``clk`` cycle after
       the release; no effect after the reset
   * - transfer in its data phase when ``hresetn`` is asserted
     - abandoned, executed once or never, never later
   * - address phase presented while ``hresetn`` is low
     - never executed
   * - first transfer after ``hresetn``
     - served normally
   * - ``rec_valid``
     - 0 after the second ``clk`` edge that samples ``rst_n`` low
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - 1 and 0 after the first ``hclk`` edge that samples ``hresetn`` low

The resets run ends with a ``FOCAL`` read or write presented in the first
``hclk`` cycle after ``hresetn`` has been low for three cycles. With
``hresetn`` alone it must get OKAY and take effect (twice for each
direction). In 80 more transfers ``rst_n`` falls before ``hresetn`` and is
released from 18 ns before to 60 ns after the ``hclk`` edge that samples the
address phase, in steps of 2 ns, each step once for a read and once for a
write. Since ``rst_n`` moves only with ``clk``, the bench waits for a ``clk``
phase that puts the release within 0.5 ns of the step. Once the ERROR window
after the release has passed, ``FOCAL`` is read back. It must hold the
written value only after an OKAY that the table allows, and otherwise its
value before the transfer, which after a core reset is 0.

A frame made of a single beat needs time for the predictor before the status
and vectors are read. The predictor needs 760 cycles for 16 stars, so
the bench waits 1,200 cycles after the frame's first beat (600 with six stars
enabled).

Runs
----

Each run is named by its plusargs. Cycle counts are those of the run against
the RTL at 7.52 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 58 12 14

   * - Plusargs
     - Covers
     - Review
     - Cycles
   * - ``+test=workload``
     - six frames of 24 rows back to back at two pixels a cycle, 16 stars,
       rate, threshold and gate limit changed every frame, vectors rewritten
       with the current tag, every record checked (activity for power)
     -
     - 75,000
   * - ``+test=halfrate``
     - four frames as above with ``pix_valid`` every other cycle
     -
     - 100,000
   * - ``+test=idle``
     - frames with 6,000 idle cycles between them, ``pix_sof`` after 100
       idle cycles with a window on row 0, random and one-cycle
       ``pix_valid`` gaps, AHB writes after an idle bus cycle, IDLE and
       BUSY transfers, records taken by one-cycle ``rec_ready`` pulses
     - R1
     - 46,000
   * - ``+test=onerow``
     - 16 windows with no shared word on one bottom row, first unaligned with
       star 0 leftmost, then in every alignment with star 15 leftmost on a
       full-scale noise image, prints ``FIGURE lane_interval_cycles`` over
       both frames; then the six frames aimed at the surviving mutants
       (below)
     - R8
     - 49,000
   * - ``+test=latency``
     - one window at a time in four frames, at full and half rate and each
       twice with the alignments moved by two columns, so that every star
       has its last pixel once at each rate in the first half of a word with
       ``pix_valid`` low for 20 to 200 cycles after it, and once in the
       second half with ``pix_valid`` low for 30 cycles after the first half
       over old pixels (4,000) that differ from the new ones (150); prints
       ``FIGURE window_latency_cycles``, fails above 44
     - R5
     - 129,000
   * - ``+test=resets``
     - ``hresetn`` alone and ``rst_n`` alone in mid-frame with bus traffic,
       a ``pix_sof`` during core reset, both resets together at their
       minimum lengths, each reset alone at its minimum length asserted in
       every ``hclk`` cycle from the address phase of a read and of a write
       through the end of its data phase, both parities, an access in the
       first cycle after each reset, an access in the first cycle after
       ``hresetn`` with ``rst_n`` released from 18 ns before to 60 ns after
       its address phase (above), then a frame against the model
     - R3
     - 81,000
   * - ``+test=host``
     - register map, masks and reset values, every ERROR case, staged rate
       and vector writes, frame tags, ``HEIGHT`` limits, ``ENABLE`` off,
       slow rotation (1.2e-5 rad a frame for 12 frames), rounding of the
       rotation products, rotation saturating at both ends of the 28-bit
       range, a frame start that restarts the predictor after 300 cycles
       (the stars it had reached are rotated twice, and they must be the
       first ones in index order), the vector write swept across a frame
       start one cycle a step from 40 cycles before to 300 after, with both
       frame tags around the frame start and the current tag through the
       predictor's read and write-back of the star, then ``DROP_COUNT`` and
       ``ERRORS`` writes swept across 102 frame starts that each drop four
       windows and find a short row (below)
     - R2
     - 344,000
   * - ``+test=frames``
     - back-to-back frames of 1,001, 1,024 and 1,020 rows with windows on
       the last rows and in the bottom-right corner, a star at row
       ``H`` - 7, a record from a window ending on the last pixel before the
       next ``pix_sof``, a frame that ends early (its windows counted as
       dropped) with its last row cut short under a window, a row of 520
       beats, a row of 300 beats under two windows, ``ERRORS``
       write-one-to-clear
     - R4
     - 57,000
   * - ``+test=geometry``
     - boresight star and a star in each quadrant with the image centre at
       100.0, 100.5 and 100.75 on each axis, stars off the frame, with z
       below 0.5 and at exactly 0.5, origins at columns -1, 0, 1,016 and
       1,017 and row -1 (``STAR_STATUS``), +0.001 rad about ``y`` checked
       against the worked result (-1.2 pixels), a window with ``S`` = 0, an
       interior pixel at exactly background + THR and one above it, a
       residual of exactly ``GATE_LIMIT``, windows of one or two bright
       pixels whose quotients are exact
     - R6, R7
     - 99,000
   * - ``+test=backpressure``
     - ``rec_ready`` low for two frames across a frame change, then random;
       records plus ``DROP_COUNT`` equal windows; deadline drops with 16
       windows on one row; 16 frames in which windows of two bottom rows
       wait behind held records and are released in a ``pix_valid`` gap;
       four frames with windows at the same columns on bottom rows 10 and
       11 held back together; four frames with a lone first half of a word
       written under row-10 windows; 54 frames in which the first read of a
       word by row-10 windows meets the write of that word by row 11; three
       rounds of 16 windows held by ``rec_ready`` over two or six frame starts
       that change ``THRESHOLD`` and ``GATE_LIMIT`` (above)
     - R4
     - 651,000
   * - ``+test=sharing``
     - overlapping windows on one bottom row sharing slab reads, identical
       windows of two stars, a 60-cycle ``pix_valid`` gap after the first
       half of a shared word, whose old pixels (4,000) differ from the new
       ones (100); then 13 frames on full-scale noise with the stars shuffled
       into groups: eight frames of four groups of LANES and two pairs (each
       identical, a pixel apart or a word apart) at every alignment, two
       frames with windows queued behind groups that hold every lane, and
       three frames of identical windows in twos and threes with
       ``rec_ready`` random (50% and 22% high) and pulsed every fifth cycle;
       then two frames of ``H`` = 1,024 with groups on bottom rows 607 and
       611, whose stars are taken in index order
     -
     - 162,000
   * - ``+test=races``
     - windows whose entry is still held by the previous frame's window of
       their star when a later row writes over them: in four pairs of
       frames, ``rec_ready`` is held low through a frame of 16 rows in
       which fifteen windows on rows 7 and 8 hold the lanes and the window
       of one star at column 1,000 waits, and the next frame, with only that
       star enabled and rows of 450 beats, has its window on rows 0 to 7
       under a bright top row; ``rec_ready`` rises in a gap after beat 2 of
       row 9, when row 8 has written over that top row (two pairs), or of
       row 8, before it has (two pairs); the window is predicted late and
       must drop in all four; the "early" race frame of the backpressure run
       at a delay of 9 cycles once for every star; a frame of 40 one-beat
       rows, which pass faster than the predictor, so that all 16 windows
       are predicted late and must drop; ten arrival frames on rows 611 to
       960 since reset, in which stars 5 to 7 get their lanes as a run of
       one-beat rows ends; the two frames with rows of one beat described
       under Faults found; three runs of one-beat frames after 16 windows
       on a frame's last row, with ``THRESHOLD`` and ``GATE_LIMIT`` changed
       for the run (above)
     -
     - 285,000
   * - ``+test=saturation``
     - ``make monitor`` only: 4,100 one-beat frames of up to 16 windows
       that all drop, and 65,540 rejected vector writes, so that
       ``DROP_COUNT`` and ``REJECT_COUNT`` reach 65,535 exactly, step past it
       once and by 16 (``DROP_COUNT``) or 3 (``REJECT_COUNT``) more, read
       0xFFFF, and are then cleared by a write and count again
     -
     - 3,282,000

The eleven runs of release 1.1 take about 32 s together in the sign-off's
bench check with two jobs (run mutbench2-bench), and two to three times as
long on the netlist. The races run adds about 2.5 s, and takes the last of
the twelve runs allowed. The held-window rounds and the reset release sweep
add 51,000 cycles to the backpressure, races and resets runs, about 2.5% of
the simulated cycles of all twelve.

The saturation run is too long for the sign-off's bench, so it runs in
``make monitor`` alone (49.3 s in ``build/monitor/design``). Its pixel and
host programs each repeat one block of steps, one frame or one rejected
write, as many times as the case file gives. The host run's sweep
adds 36,864 cycles to that run. In two sign-off bench checks of this version
(four jobs, output ``build/signoff-bench``) the eleven runs took 30.2 s and
28.9 s of simulation together, and 29.8 s in one of commit 95a7a60, so the
change is within the spread between checks on a shared machine.

The writes of the host run's sweep go out at 16 cycles to 0 cycles before
the first beat of a one-beat frame, in steps of one cycle, each offset once
for ``DROP_COUNT`` (writing 0) and once for ``ERRORS`` (writing 1), three
times over. The frame before has four windows, whose bottom rows never come,
so the frame start drops four windows, and its one-beat row is found short
when the frame begins. A ``DROP_COUNT`` write then reads back 4 or 0 and an
``ERRORS`` write 1 or 0, the values that the interface allows for a write
landing before, in or after the cycle of the step or the row error. A step
that won over the write would leave 8 or 12, which the bench rejects. Which
cycle the write lands in depends on the clock crossing and is seen only by
the register monitor (below).
The six frames for the surviving mutants 13 and 31 add about 0.4 s to the
one-row run (below).

The workload and half-rate runs print ``FIGURE load_start_ns`` and
``FIGURE load_end_ns`` around their steady frames, and the idle run prints
``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns`` around its last idle
stretch of 6,000 cycles, so that power can be taken over those windows.

Internal monitors
-----------------

``make monitor`` builds the testbench with the monitors of ``tb/monitors``
bound into the core, repeats every run above, the saturation run included,
and fails on a monitor failure or a bench failure. ``make monitor-faults``
plants each fault of ``scripts/monitor/faults.py`` in a copy of the RTL and
requires that the monitor or the bench named with it fails on it. The counts
below are those of ``make monitor`` at this version (``build/monitor/design``).

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Monitor
     - Check
     - Reached
   * - ``trac_overwrite_monitor``
     - every slab read against the rows that last wrote each half of its
       word in each bank
     - 3,460 reads in the backpressure run, 20 windows predicted late in
       the races run, no stale read in any run
   * - ``trac_regs_monitor``
     - a ``DROP_COUNT`` write in the cycle in which the counter steps leaves
       0
     - 3 times in the host run
   * - ``trac_regs_monitor``
     - an ``ERRORS`` write of 1 in the cycle in which a row error is found
       leaves the bit at 1
     - 3 times in the host run
   * - ``trac_regs_monitor``
     - no ``REJECT_COUNT`` write in the cycle of a rejected vector write,
       which the interface rules out
     - 0 times, as required

The register monitor also counts writes that land one or two cycles off the
step (13 of each kind in the host run), which shows that the sweep spans the
step on both sides. The faults are listed in the next table, and every one
was caught in ``make monitor-faults`` at this version.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - Fault
     - Change
     - Run
     - Caught by
   * - ``overwrite``
     - a later row's write no longer drops a window that still needs the word
     - backpressure
     - monitor
   * - ``late``
     - a window predicted after a later row has begun is filled as passed,
       as in release 1.1
     - races
     - monitor
   * - ``drop-wraps``
     - ``DROP_COUNT`` wraps past 65,535
     - saturation
     - bench
   * - ``reject-wraps``
     - ``REJECT_COUNT`` wraps past 65,535
     - saturation
     - bench
   * - ``drop-step-wins``
     - the drops of a cycle win over a ``DROP_COUNT`` write in that cycle
     - host
     - monitor
   * - ``error-clear-wins``
     - an ``ERRORS`` write of 1 wins over the row error found in that cycle
     - host
     - monitor

The overwrite monitor keeps, for each half of each word of each bank, the row
that wrote it last. At every slab read it checks each window of the read
against the halves that the window needs, and fails if a row after the
window's bottom row has written one of them. It also counts the windows
predicted after their bottom row. A window can only be overwritten unseen if
it reaches the scheduler after a later row has begun, because from its fill
on every write event is compared with its next word. Windows reach the
scheduler only from the predictor's pass after a frame start, in star order.
A firmware vector write in mid-frame changes the stored vector for the next
pass and fills nothing (the workload run rewrites vectors in every frame, and
the host run sweeps a write over the predictor's pass). The predictor is late
only when it waits for an entry still held by its star's window of the
previous frame, or when rows much shorter than 512 beats pass faster than it
works. The races run makes both. In the RTL of release 1.1 the first
gave stale reads (below). Since release 1.2 such windows are dropped when they
are predicted, and over all twelve runs the monitor counts no stale read.

Scan shift
----------

``make scan-shift SCAN_VARIANT=<variant>`` flushes all eight chains of the
routed netlist in Icarus Verilog, with cell models built from the Liberty
files. With ``scan_en`` high, ``clk`` and ``hclk`` both run at the 40 ns shift
period and every ``scan_in`` receives its own PRBS-31 stream. The depth of
each chain is counted from the flow's chain order. The edge of each register
is found by tracing its clock pin back to the port over buffers, inverters and
clock gates. No register is clocked on the falling edge, so the depth of each
chain is its number of flops. Each ``scan_out`` must return its stream at that
depth and must carry no unknown value once the chain has been flushed. Capture,
shift timing and every path with delay are not covered, because the
simulation has none. ``make scan-shift-broken`` swaps two links in chain 2 and
leaves one scan input of chain 5 open, and passes only when those two chains
fail.

Four-state simulation
---------------------

The routed netlist is simulated in Icarus Verilog with the kit's cell and SRAM
models, so every register starts unknown (``make four-state``, layout chosen by
``XCHECK_VARIANT``). Both resets are held for twice their minimum. From the end
of the minimum assertion on, ``rec_valid``, ``ahb_hreadyout`` and ``ahb_hresp``
are sampled at both edges of their clock and must be 0 or 1. The run reads
``ID``, ``CONFIG``, ``HEIGHT`` and ``FRAME``, takes one ERROR response, programs
one star on the boresight and sends eight rows of four beats, and one record
leaves the block. ``rec_data`` must be known while ``rec_valid`` is 1, as must
``ahb_hrdata`` at the end of every read with OKAY, and both must equal the
values worked out by hand. Flops and latches in the cell models get a 100 ps
output delay, because with zero-delay clock buffers a flop reached late by the
edge could take the new value of one reached early. The same run with
``XCHECK_RESET=no`` never asserts a reset and fails.

Surviving mutants
-----------------

Three mutants of the sign-off's mutant check (default draw) survive every
run: 11, 13 and 31. By the arguments below 13 and 31 cannot change an output,
and each argument rests on a proof on its own module. Mutant 11 changes the
ports only where the interface leaves read order and drops free. Each was
tried with three tests from the ports. Mutant 16, which survived release 1.1,
is caught since release 1.2 (below). With the bench of commit 396c796 the
mutant check caught 27 of 30 drawn mutants and 20 of 20 in control logic,
and coverage reached 99.6% of lines and 98.5% of branches (run
signoff-func12, ``signoff run signoff/trac.toml --only
lock,design,bench,coverage,mutants``).

Mutant 13 inverts bit 1 of ``{1'b0, slab, column} + 5'd3`` in
``window_column`` for slot 7 of lane 0 (``g_lane[0].u_lane``), where it feeds
``slot_open_next``. That bit is always 1 for slot 7, so the mutant subtracts 2.
The only change is that slot 7 also opens on slab 1 of a window with ``OX``
mod 4 = 0. Such a window weighs slots ``align`` + 1 to ``align`` + 6 and never
slot 7. A window with ``OX`` mod 4 of 1 to 3 reads slot 7, and it opens and
loads the slot on its own slab 1, which it takes before its last slab and
therefore before its first column is weighed. A window that never takes its
last slab weighs no column. A lane abort or a core reset empties the
pipeline, and the next window starts again at slab 0.

Mutant 31 holds ``entry_current[2]`` at 1 in ``readable``. ``readable`` is
used only together with ``reading``, which needs a lane, or with
``assign_one``, which is drawn from ``waiting`` and so needs ``current`` or
``passed``. The lane register is cleared at every fill, drop, release and
reset, and is loaded only for a waiting entry. ``current``, ``passed`` and the
lane share one clock gate (``u_state_gate``), and ``passed`` is set at the
edge at which ``current`` falls. An entry with a lane is therefore always
current or passed. With ``passed`` set both forms of ``readable`` are 1, and
with ``current`` set both equal ``entry_landed``.

Mutant 11 holds bit 9 of the bottom row at 0 where entry 5 is chosen for
its first read in the cycle in which it takes its lane (``arriving_bottom``).
That row decides only which other windows share the read, so the mutant can
only cost a sharer its place, and a sharer can join such a read only if it
takes its lane in a later cycle while the read still waits behind another
request. In a group with free lanes every member holds its lane before its
first word is readable, so the group's first read is always chosen for a
window that already holds one, and the group rule of the interface is never
at stake. Outside that rule the interface leaves read order, timing and drops
free, and the bench must accept a later record or a drop of a window that is
not required. No proof was run for it.

The proofs are in ``formal/`` and run with ``make proofs``. Each runs abc pdr
with ``multiclock on`` over the project's model of ``sg13g2_slgcp_1`` (a
latch and an AND, the model that the power simulation uses), from a start of
zeros with every input free. The lane proof holds ``scan_en`` at 0, as the
mutant check does. The scheduler proof leaves it free. Each proof is also run
on a variant on which it must fail.

.. list-table::
   :header-rows: 1
   :widths: 16 44 24 16

   * - Proof
     - Property
     - Variant that must fail
     - Result
   * - ``lane_slot7``
     - in ``trac_lane``, with a flag that is set when only one of the
       original and the mutated slot 7 gate opens and cleared when both do,
       no cycle has ``column_run`` with ``column_slot`` = 7 while the flag is
       set
     - the same inversion on slot 3 (slab parity 0)
     - proved in 3 s; the variant fails in 1 s (a window with ``OX`` mod 4
       = 2 weighs slot 3, which only the original loaded)
   * - ``sched_readable``
     - in ``trac_sched``, every entry with a lane is current or passed, and
       where an entry is reading or waiting ``readable`` equals ``passed`` or
       ``entry_landed``
     - ``entry_landed[2]`` held at 1 in ``readable``
     - proved in 9 s; the variant fails in 10 s

The whole target took 23 s (times of the last ``make proofs`` run in
``build/formal``). The step from each property to the outputs is
the argument above and is not proved. A miter of each module against its
mutant, with the outputs compared in every cycle, was stopped undecided after
21 minutes of abc pdr with the same clock model. It proved ``lane_busy`` and
``res_valid`` of the lane but not ``res``, and none of the scheduler's
outputs.

The tests are frames appended to the one-row run, except the lane abort,
whose sweep would add about 10 s of run time and was run outside the bench.
Each was run against the RTL and against copies of the RTL with each mutant,
and every one passes on all three. A temporary monitor, bound into the lanes
and the scheduler in a copy of the testbench, showed that the frames reach the
states listed. It also showed that the backpressure, frames, latency and
one-row runs already reach the extra slot 7 load on lane 0, followed by reads
of slot 7, and entry 2 landed while neither current nor passed.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Mutant
     - Test
     - State reached
   * - 13
     - six windows one bottom row apart on a full-scale noise image, all read
       by lane 0, in the alignments 0, 1, 0, 2, 0, 3; the right border column
       of each aligned window is 4,000 in rows 1 to 6
     - the extra slot 7 load on lane 0, then slot 7 weighed by each
       unaligned window
   * - 13
     - an aligned window on row 7, then a window at ``OX`` = 402 whose bottom
       row stops after word 100 and is ended by the next ``pix_sof`` about
       1,700 cycles later
     - lane 0 holds the second window after its first slab (slab index 1)
       for over 1,000 cycles; the other slabs come from row 0
   * - 13
     - 132 frames built like the contest frames: a row-10 window at column
       4w + 1 behind held records, with ``rec_ready`` rising 14 cycles before
       to 7 cycles after row 11's beat 2w, with 10 to 13 filler windows and
       with one or two windows in a frame before
     - 10 drops of that window while it held a lane, all at its first slab
       and all on lane 2; no abort between slabs
   * - 11
     - five "held" frames at the end of the races run (``arrival_frame``), on
       rows 611 to 960 of the run: stars 5 to 7 wait behind held records
       while star 12 holds the last lane with two reads stopped by a run of
       40 one-beat rows, and ``rec_ready`` rises 5,669 to 5,673 cycles after
       the first beat
     - star 6 misses star 5's first read once in the sweep (at 5,671), and
       its record comes 5 cycles later
   * - 11
     - five "close" frames of the same kind with a run of 8 one-beat rows and
       the group in word 3, ``rec_ready`` rising 5,637 to 5,641 cycles after
       the first beat, so that the full row after the run writes the group's
       words a few cycles after their reads
     - star 6 misses star 5's first read once (at 5,639), and is dropped,
       which the interface allows while lanes are busy
   * - 11
     - a group of LANES identical windows of stars 5 to 7 with free lanes and
       ``rec_ready`` at 1, star 5 first, with its spread checked
     - no arriving read with a sharer: every member holds its lane first
   * - 31
     - star 2's window waits 200 cycles in a ``pix_valid`` gap before its
       first word, with every lane free
     - entry 2 current with a lane and its next word not landed
   * - 31
     - star 2's window at word 2 past the frame's last row
     - entry 2 landed, neither current nor passed, when the next ``pix_sof``
       drops it
   * - 31
     - star 2's window on the frame's last row, which stops before its first
       word and is ended by the next ``pix_sof``, then star 2 on row 7 of the
       next frame
     - entry 2 current with a lane and its next word not landed when the
       ``pix_sof`` arrives, then passed, then filled again with a row of the
       new frame

The six frames added about 0.4 s to the one-row run (0.23 s before and 0.64 s
after, best of five on the bench of run signoff-bench).

Mutant 16 drops the kill term of entry 14 for a write to the very word that
its waiting read request holds (``request_kill``). A request waits only
through the write cycle in which it was made (a temporary monitor saw no
longer wait in the backpressure, sharing, idle and one-row runs and in 562
probe frames). The one-cycle case is reached by the "early" race frame with
``rec_ready`` released 9 cycles before the beat, which in release 1.1 ran for
stars 6 to 10 only. The races run repeats that frame once for every star,
since each entry has its own kill term, and the mutant then gives a record
with row 11's pixels in frame 22 of that run.

Faults found
------------

``+test=races`` failed on the RTL of release 1.1. The late window's entry was
filled in the gap after beat 2 of row 9, two rows after its bottom row. The
scheduler took a window filled after its bottom row as passed, and dropped it
only at the next write at or beyond its first word, so in the gap the window
got a lane and was read with row 8's pixels in its top row::

   BENCH FAIL: record 30ae08033a226110 of star 3 (case frame 1), whose window
   was overwritten before it could be read

The monitor check (``make monitor``) reported the same reads as stale. Since
release 1.2 a window predicted after the row below its bottom row has begun
is dropped when it is predicted (Rattlesnake-TRAC interface, Drops and
errors), and the run passes. The fault ``late`` of ``make monitor-faults``
puts the old fill back and must be caught in that run.

The last two frames of ``+test=races`` (``short_row_frames``), with rows of
one beat, failed on the RTL in which the late window was fixed. Identical
windows of stars 5 to 7 at column 201 with free lanes and a bottom row of one
beat were not read together, because that row has passed one cycle after it
begins, so the first window's read was chosen before the third window held a
lane::

   BENCH FAIL: records of group 1 (case frame 35, 3 windows read together)
   spread over 6 cycles

Run alone, the frame after it failed too. Every row of one beat writes the
held first half of the row before it in the next cycle, so a run of them
takes every cycle from the reads. A lone window at column 1,016 ends in word
255, which lands only with the last beat of its bottom row, and its last read
waited through the 150 rows of one beat that follow::

   BENCH FAIL: latency 183 of star 3 (case frame 0) over 44 with no contention

Both are limits of single-ported banks under a stream that never stalls, not
faults of the scheduler, and the interface did not say how its bounds meet
such rows. Its Latency section now holds the group rule to windows whose
bottom row carries their last pixel, and both bounds to windows after whose
last pixel no run of one-beat rows begins within 16 beats. The case
generator applies the same conditions (``last_pixel_sent`` and
``reads_free`` in ``model/make_cases.py``), which change the checks of no
other run, and both frames now check the records' values alone.

Building and running
--------------------

For runs outside the sign-off, the kit's behavioural SRAM model and a local
model of the clock gate cell are compiled with the RTL::

   RTL="rtl/trac_pkg.sv $(ls rtl/*.sv | grep -v trac_pkg.sv)"
   verilator --binary --timing -Wno-fatal --top-module trac_tb \
     +define+FUNCTIONAL --timescale 1ns/1ps -Mdir build/tb/obj $RTL \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
     build/sim_models/sg13g2_slgcp_1.sv tb/trac_tb.sv -o trac_sim
   build/tb/obj/trac_sim +test=workload +period_ns=7.52

The power estimate build also runs the bench on the placed netlist, with
cells made from the kit's Liberty and no delays. ``make power-build`` with
``POWER_RUN`` set to a folder of one's own and ``POWER_PLACED`` to a copy of
the placed database makes ``POWER_RUN/gate/sim``, which takes the same
plusargs. Its ``+keep_going`` switch lets a power run go on past a failure and
must not be used to judge a run. The checks start once both resets have been
released, so a run from a random or all-ones state judges no output before the
resets have acted.

``+trace`` prints every AHB transfer, record (with its latency), mark and frame
start. The cases are
rebuilt with ``python3 model/make_cases.py`` and the model is tested with
``python3 -m pytest -p no:cacheprovider tests/test_model.py``. ``make proofs``
runs the proofs of the surviving mutants in ``build/formal`` and fails if one
fails or is undecided, or if a variant that must fail passes.

Not covered
-----------

- The queue bound of the latency check (44 + 24 x ceil(q / LANES)) is
  stricter than the interface, which allows 42 cycles (45 at LANES = 4)
  between records LANES apart, and it counts the windows ahead by last pixel
  where the scheduler orders them by last word and star index. The bench's
  cases meet it. Of the 2,626 layouts of ``make figures`` at each LANES
  value it fails 91 at LANES = 3 and 62 at LANES = 4, by up to 54 cycles, and
  counted in the scheduler's order with 42 and 45 it holds in every one
  (run spec-figures). The figures of the interface's sections Latency and
  Frame start and the row error delay come from that run, and its worst
  record gap and lane wait are the worst found by a search, not a proof.
- Which windows drop when records are held back. The specification leaves
  this to the FIFO depth and lane count, so the runs check only that records
  and ``DROP_COUNT`` add up to the windows, and that windows which can still
  be read in a ``pix_valid`` gap give their records. A window dropped while
  it holds a lane is provoked only in the frames whose read of word w meets
  its write, and the ports do not show whether the window had its lane
  there.
- The counter rules in the sign-off. The saturation run is not one of its
  runs, so its mutant and netlist checks never take a counter to 65,535,
  and the landing cycle of a write is seen only by the register monitor on
  the RTL. The bench alone cannot tell which value of an ``ERRORS``
  read-back in the sweep is right.
- A ``DROP_COUNT`` write in the cycle of a step that would carry the counter
  past 65,535, and ``FRAME`` wrapping from 65,535 to 0, which takes 65,536
  frames.
- A short row that ends in the first half of a word under a window, and a
  short row in the middle of a frame as the bottom row of a window. The
  specification leaves both open.
- The order in which the scheduler serves windows, beyond the latency bounds,
  the spread of a group and the lane interval of the one-row run. Records
  leave in any order, so a changed read order shows only where it costs a
  record or breaks a bound. In the frames released in a gap every order
  meets the deadlines.
- Star pairs in the read-order frames of the backpressure run. Those frames
  cover 64 of the 240 ordered pairs of a row-9 and a row-10 star, chosen to
  include the two pairs on which a changed read order was seen to lose a
  record. The other pairs are not run.
- Whether windows that need only some of the same words share a read. A
  separate read of the shared word costs a few cycles and can still meet the
  44-cycle bound, which is all the specification states for them.
- Clock gating as such, and power. The bench checks function only, and
  Verilator simulates two states, so the unknown-value checks act only in
  gate-level simulation (four-state simulation above).
- Capture in test mode and the test value of any register: the scan shift
  simulation only flushes the chains.
- Every LANES value other than the one that ``CONFIG`` reports.
- A transfer sampled in the last 1 ns before ``rst_n`` rises. The bench
  counts the core as released from the ``clk`` edge after which it drives
  the release, so such a transfer may get either response.
- A lane abort between two slabs of one window. The sweep of 132 frames
  described under surviving mutants dropped the window only at its first
  slab.
