Interface figures: lane interval, frame start, predictor and row errors
=======================================================================

The Rattlesnake-TRAC interface document gives loose figures for the lane
interval and lane wait (section Latency), the frame start delay and the
predictor's time (section Frame start), and none for the delay of a row
error. These were measured in RTL simulation at commit da5dea7, whose RTL is
that of e9414ec, with ``trac_pkg::LANES`` at 3 and at 4 in copies of the RTL.
The measurement was ``make -f scripts/figures/figures.mk figures`` with its
output in a scratch folder (2 jobs, 9.8 minutes); it is now ``make
figures``, with its output in ``build/figures``. It takes the RTL, the
testbench and the case helpers from the commit with ``git archive``, builds
the testbench in Verilator with the probes of ``tb/probes`` bound into the
core, and plays cases written by ``scripts/figures/figure_cases.py`` with
the sign-off cases' own helpers. The files of the measurement
(``scripts/figures``, ``tb/probes``) were not committed when it ran, and a
second run gave the same figures.

Cycles are counted as the testbench counts them, from the cycle in which a
beat is on the pixel port. Every record is still checked bit for bit
against the reference model, every case ended in ``BENCH PASS``, and no
window of the lane cases dropped. The windows under measurement carry no
queue or latency bound, since the bench's queue bound uses the 24-cycle
figure that is measured here.

Definitions
-----------

A window is queued when its last pixel was on the port at least 5 cycles
before its lane's previous result was taken, so that its last word had
landed when the lane came free. A frame is lane-limited when every window
after the first LANES was queued.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured between
   * - lane interval
     - two ``lane_assign`` pulses of one lane, both windows queued
   * - record gap
     - the n-th and the (n + LANES)-th record of a row, in the order they
       appear with ``rec_ready`` at 1
   * - lane wait
     - the finalizer taking a lane's result (``res_valid`` and
       ``res_ready``) and the last slab of the lane's next window
   * - spread
     - the first and the last of the 16 records of a row
   * - frame start delay
     - the ``pix_sof`` beat and ``frame_start`` (FRAME holds the new value
       one cycle later)
   * - predictor time
     - ``frame_start`` and the first cycle with the predictor idle, no
       write-back and no STAR_STATUS update pending
   * - row error delay
     - the beat that ends a row (the next ``pix_sol`` or ``pix_sof`` beat of
       a short row, the 513th beat of a long one) and the first cycle with
       ERRORS.LINE at 1 in the register file

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (cycles)
     - Interface
     - LANES = 3
     - LANES = 4
   * - lane interval, steady, distinct windows behind a full group
     - 24
     - 22
     - 24
   * - lane interval, steady, identical windows
     - 24
     - 22
     - 27
   * - whole block, cycles per window, steady, distinct windows
     -
     - 7.3
     - 6.0
   * - lane interval, all queued windows
     - at most 24
     - 20 to 42
     - 20 to 45
   * - record gap, lane-limited frames, worst
     - at most 24
     - 42
     - 45
   * - record gap, distinct windows 12 columns apart, full rate
     -
     - 22
     - 24
   * - record gap, identical windows, any rate
     -
     - 27 to 28
     - 27 to 28
   * - record gap, overlapping windows, full and half rate
     -
     - 27
     - 27 to 32
   * - record gap, mixed layouts, full rate
     -
     - 32
     - 37
   * - lane wait, worst
     -
     - 32
     - 36
   * - result taken to the next ``lane_assign``
     -
     - 2 to 4
     - 2 to 5
   * - spread, lane-limited frames
     -
     - 100 to 118
     - 66 to 105
   * - frame start delay (FRAME steps)
     - a few cycles
     - 2 (3)
     - 2 (3)
   * - predictor, 16 stars measurable, no wait
     - about 750
     - 760
     - 760
   * - predictor, 16 stars not measurable
     -
     - 233 to 745
     - 233 to 745
   * - predictor, worst over 5,278 runs
     -
     - 760
     - 760
   * - row error delay, short and long rows (``line_error`` pulse)
     -
     - 4 (2)
     - 4 (2)

The records of 16 identical windows at column 401 come 36 37 38 58 64 65 80
86 92 102 108 114 124 130 136 146 cycles after their last pixel at LANES =
3, as reported before, and 36 37 38 39 58 64 65 66 80 86 92 93 102 108 114
120 at LANES = 4.

Lane interval
-------------

In steady state a lane at LANES = 3 takes a window every 22 cycles (20 for
aligned windows), and the block one every 7.3 cycles. At LANES = 4 the slab
bus sets the pace for distinct unaligned windows, one every 6 cycles, so
each lane gets one every 24 cycles. Identical windows at LANES = 4 take 20
to 28 cycles a lane and 5.6 cycles a window, because lanes that run in step
share reads.

The worst cases come after a group of LANES or more identical windows that
are read together. Their lanes finish in the same cycles, are assigned one a
cycle, and their next windows are read one after another. When the windows
that follow end in first halves with a one-cycle gap after each, every such
half is written alone and then again with its second half, so the write
path takes two cycles of every three and the reads get one. The worst
layout found at LANES = 3 (``found-l3``, mode ``lone1``) shows it::

    lanes3 worst record gap: frame 88, found-l3, lone1, records at [0, 1, 2,
    26, 35, 44, 50, 58, 66, 72, 80, 88, 94, 102, 110, 116] cycles after the first

The three lanes hand over their results 22 cycles after the group's last
pixel, take new windows 2, 3 and 4 cycles later, and get their last slabs
14, 23 and 32 cycles after the handover. The third lane's record then comes
42 cycles after the group's. At LANES = 4 the same pattern gives a lane
wait of 36 and a record gap of 45. The 24-cycle figure of the interface
therefore holds neither for records LANES apart nor for the windows of one
lane.

The raw record gap also depends on how fast windows arrive. For windows 16
to 32 columns apart, or with 30-cycle gaps after their first halves, the
lanes wait for pixels and the gap reaches 160 cycles at LANES = 3 and 188
at LANES = 4. Those gaps are set by the pixel stream and are listed per
layout in the ``record_gap`` lines of the output.

The bench's queue check (44 cycles plus 24 for every LANES windows ahead,
ahead meaning an earlier or equal last pixel) would fail 91 of the 2,626
frames at LANES = 3 and 62 at LANES = 4, by up to 54 cycles. Most of that is
the count of windows ahead and not the interval. The scheduler orders the
windows of a row by last word and then by star index. A window that ends
in the first half of a word therefore waits behind every window of a lower
star index that ends in the second half, one beat later, and the bench
does not count those. Counted in the scheduler's order, the bound with 24
cycles fails 6 and 4 frames by up to 4 cycles, and with the worst gaps
above (42 and 45) it holds in every frame, with at least 5 cycles to
spare::

    FIGURE lanes3_queue_bound_24_arrival_least_slack_cycles -54
    FIGURE lanes3_queue_bound_24_arrival_frames_over 91
    FIGURE lanes3_queue_bound_24_order_least_slack_cycles -4
    FIGURE lanes3_queue_bound_worst_order_least_slack_cycles 5

Frame start, predictor and row errors
-------------------------------------

``frame_start`` is asserted exactly 2 cycles after the cycle of the
``pix_sof`` beat in all 5,532 frames of both builds, and FRAME holds the new
value from the third cycle. It did not move at full or half rate, with
random gaps, with 0 to 40 idle cycles before the beat or 1 to 7 after it,
with ``pix_sol`` at 0 or 1 on the beat, after a previous frame ending in a
full row, a short row (1, 2, 3, 100, 511 beats), a long row (513, 520
beats) or a lone first half (201 beats, with and without a window that has
it written early), or in runs of back-to-back frames of one to three
beats. The marker follows the last
beats through the same registers, so a held first half lands in the cycle of
the frame start.

With 16 stars enabled and measurable and no entry wait, the predictor is
done 760 cycles after the frame start in every run, whether a rate was
written or not and at either pixel rate. Stars below z = 0.5 take 233
cycles for 16, stars outside the frame 745 (they go through the
projection), and mixed frames 496 to 753.

A row error is found 2 cycles after the beat that ends the row
(``line_error``), and ERRORS.LINE is 1 from the fourth cycle, for short rows
ended by ``pix_sol`` or ``pix_sof`` and for long rows alike (246 short and
48 long rows in both builds, at full, half and random rate).

Layouts tried
-------------

Every layout puts 16 windows on bottom row 8 of a frame of 9 or 10 full
rows, on full-scale noise. The fixed set has 52 layouts:

- distinct windows 12 columns apart in every alignment and order, and at
  the start and the end of the row
- distinct windows 16 to 32 columns apart
- identical windows at four alignments and at both ends of the row
- overlapping windows one to three columns and one to eight words apart
- groups of 2 to 5 identical windows ahead of or behind 11 to 14 distinct
  ones, pairs, and groups of LANES
- the four worst layouts found by the search below

Each runs in seven modes (full rate, half rate, a gap of 1 or 30 cycles
after each first half that holds a window's last pixel, the same at half
rate, a one-cycle gap after every first half, random gaps). The found
layouts run in five, and two more layouts run with no row after the bottom
row.

On top of that come 2,040 random layouts from seeds 5000 to 7039, each in a
mode drawn from 17 (gaps of 1 to 30 cycles, or an idle cycle drawn before
each beat with a probability of 25% to 63%), and 240 seeded neighbours of
the found layouts. The found layouts came from a
search outside the committed flow, which mutated the worst random layouts
of earlier runs (one to three windows moved, copied or swapped) in 22 rounds
of 240 variants for each value of LANES, 10,560 variants in all. It found
nothing worse after the sixth round at LANES = 3 and the seventh at LANES =
4. In all, 2,626 frames were run at each value of LANES.

Not measured
------------

The worst record gap and lane wait are the worst found, not a proven bound.
The lane figures were not measured with windows on several bottom rows,
with ``rec_ready`` held low, with a frame start while windows are read, or
with one-beat rows after the bottom row. The frame start delay was not measured around a core
reset. ERRORS.LINE was measured in the register file, not through an AHB
read, which adds the handshake. The predictor was measured without entry
waits and without firmware vector writes during its run. The search script
is not part of the committed flow, so only its results (``FOUND_LAYOUTS``)
are repeated by ``make figures``.
