Rattlesnake-TRAC design plan
============================

Rattlesnake-TRAC is the tracking-mode star predictor and windowed centroider of
a star-tracker SoC. It is built flat as one level, ``trac``, on IHP SG13G2 at
133 MHz (7.52 ns), with eight ``RM_IHPSG13_1P_256x48_c2_bm_bist`` row banks.
What is seen at its ports and registers is specified in the Rattlesnake-TRAC
interface document. This plan gives the units, the data flow, the clocking
and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Planned cells
     - Cells, r08
     - Cells, r09
   * - Host interface
     - ``trac_ahb``
     - AHB-Lite slave on ``hclk``, level request and acknowledge into the core
       domain
     - 1,200
     - 237
     - 237
   * - Register file
     - ``trac_regs``
     - configuration, star vectors, counters, per-frame copies, core side of
       the handshake
     - 2,500
     - 6,205
     - 6,170
   * - Star predictor
     - ``trac_predict``
     - rotation, reciprocal and projection through one shared multiplier
     - 5,000
     - 9,283
     - 8,686
   * - Line buffer
     - ``trac_linebuf``
     - pixel input, word packing, bank writes, slab reads, capture, slab bus
       register
     - 3,500
     - 3,712
     - 3,190
   * - Window scheduler
     - ``trac_sched``
     - 16 window entries, lane assignment, read issue and sharing, deadlines
     - 2,500
     - 12,304
     - 12,304
   * - Centroid lane (LANES copies)
     - ``trac_lane``
     - border sum, background, threshold, signal and first moments
     - 3,000 each
     - 6,921 each
     - 6,943 each
   * - Finalizer
     - ``trac_final``
     - a divider pair per lane, residual gate, record FIFO, record link
     - 3,000
     - 4,466
     - 4,466
   * - Wrappers
     - ``trac_sram``, ``trac_clock_gate``, ``trac_sync``
     - SRAM macro, clock gate cell, two-flop synchronizer
     -
     -
     -
   * - Block, LANES = 3
     -
     -
     -
     - 56,972
     - 55,884

Measured counts are from the flow's unit report. They leave out ABC's
buffers, tie cells and the banks, are taken before scan replacement, and
the block total includes two cells at the top level. Run r08 is the RTL at
freeze (8484728). Run r09 was synthesized from RTL in which the line buffer
drives the banks without bank-local registers, so its line buffer has 970
flops against 1,450. The predictor, register file and lanes have the same
RTL in both runs, and their counts still differ by up to 597 cells between
the two syntheses. At three lanes the block is 1.8 times the planned 31,000
cells. The register file holds 1,344 vector
bits in flops (16 stars x 3 x 28 bits), and each lane keeps its 36 interior
pixels in eight column slots (576 flops) to avoid a 4:1 select in front of
them.

The scheduler is the largest single unit. Its 12,304 cells in r08 are 1,867
flops, 38 clock gates and about 10,400 cells of logic. To see where the logic
goes, ``trac_sched`` at 8484728 was synthesized alone with the flow's
mapping (typical library, ABC area script), which gives 12,424 cells. Its
netlist was then split by source line into the structures below, and each
structure was mapped twice: as a module of its own, and as the cells that
the rest of the scheduler loses when the structure is cut out of it. ABC
cannot share logic across a cut, so both figures are estimates, and the pair
gives the range of each structure's share. Cut into these six parts the
scheduler maps to 15,008 cells, against 12,082 for the same netlist mapped
whole, and 478 cells (the clock gates and cells without a source line) stay
outside them.

.. list-table::
   :header-rows: 1

   * - Structure
     - Contents
     - Flops
     - Logic cells, own module / cut out
   * - Window table
     - 16 entries of 79 content bits and 18 state bits, fill, next word and
       landed flag updates, control registers
     - 1,578
     - 1,886 / 1,406
   * - Order matrix
     - the new window's row and last word against every entry
       (``settle_ahead``), the settle registers, the 120 order bits and
       their update
     - 144
     - 3,506 / 1,794
   * - Rank search
     - ``first_of`` over waiting windows, ``beats_holding`` over lane-holding
       candidates, the selected one-hot
     -
     - 932 / 457
   * - Compares
     - ``wr_seq`` (12 bits), the pick's row and word (20 bits), ``wr_words``
       and ``wr_half`` for both landing flags (36 bits), ``wr_event_word``
       (8 bits), ``hold_word`` (8 bits), for every entry
     -
     - 3,481 / 3,008
   * - Pick and read request
     - word and row of the selected window, sharing, drops and kills,
       ``pick_*`` and request registers
     - 82
     - 1,499 / 1,326
   * - Lane assignment
     - free lane, the 16:1 select of ``assign_win`` (63 bits), aborts and
       drop count, ``assign_win`` register
     - 63
     - 1,359 / 652

Most of the logic is comparators that exist once per entry. Every entry
compares its row, next word and last word with the landing state, the pick,
the held first half and each newly filled window in every cycle, 116 compared
bits an entry and 1,856 in all. These compares and the order update take
4,800 to 7,000 of the logic cells. Inside the compares, the pick's row and
word (1,107 / 1,162) and the two landing flags (1,622 / 657) are the largest,
and the new window's compare against every entry takes 2,786 / 1,482 of the
order matrix. The rank searches themselves are small, because the order is
stored and each search is 16 x 15 two-input terms. The 1,264 content flops
(79 bits an entry) take half of the planned 2,500 cells by themselves.

Shared types are in ``trac_pkg``. The top is ``trac``. LANES is the package constant
``trac_pkg::LANES``, 3 or 4: the slab bus gives at most one unaligned window
every 6 cycles, so a rate of one window a lane every 24 cycles holds only
while 6 x LANES <= 24. It is 3, because the first synthesis (r01) gave 63,721 cells at four
lanes, and three lanes, estimated there at about 56,800 and measured at
55,788 in r02, come nearer the planned 31,000.

Data flow
---------

Pixel input and packing
~~~~~~~~~~~~~~~~~~~~~~~

The pixel port is captured by a register whose clock gate takes
``pix_valid`` straight from the port, because a gate with a registered
enable would open a cycle too late and lose the first beat after a gap. A
row sequence counter ``seq`` (12 bits) steps at every row start and runs
across frames, and row ``seq`` goes to bank ``seq`` mod 8. The row written
after a window's bottom row therefore always overwrites the window's top row.

Word ``w`` of a row holds columns 4w to 4w+3, with column 4w in bits
``[11:0]``. The beat for columns 4w and 4w+1 is the word's first half, the
next beat its second half. The packer writes a bank once it holds a whole
word. A first half is written alone, with ``A_BM`` enabling only its 24 bits,
only when no beat follows it and a window whose last pixel lies in that half
is waiting for it. Writing every lone half at once would keep the write path
at full activity at half the pixel rate, so lone halves are otherwise held
until the second half arrives.

The line buffer reports, for the row being written (``wr_seq``), how many
whole words have landed and whether the first half of the next one has. A
word has landed in the cycle in which its write is on the bank's inputs, and
the bank takes it at the edge that ends that cycle. A read that is issued
later reaches the bank after it.

The start-of-frame beat travels through the packer behind the last beats of
the previous frame. The frame starts (``frame_start``) when that marker leaves
the write stage, so every row of the previous frame has landed by then.

Banks and slab reads
~~~~~~~~~~~~~~~~~~~~

A slab read sends one word address to all eight banks and returns 8 rows by 4
pixels. The banks have no registers of their own in front of them. Each bank
takes ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR``, ``A_BM`` and ``A_DIN``
from the line buffer's write registers (``write_valid``, ``write_seq``,
``write_word``, ``write_upper``, ``write_data``) and from the scheduler's
read request (``rd_valid``, ``rd_word``), through the bank decode and the
address multiplexer, in the cycle in which the access is decided. The bank
samples them at the next rising edge. The lower half of ``A_BM`` is always
enabled and the upper half follows ``write_upper``. Each bank's ``A_DOUT``
goes through a buffer into a capture register beside its pins. The slab bus
register, in the centre column, rotates the eight rows into window order
(row 0 at the top) and carries the word index and a lane mask.

The banks are clocked ahead of the registers that launch their inputs (see
Clock tree), which covers the macro's input hold without hold buffers and
gives the read path the same time. The data and mask pins of every bank
follow the shared write register at each write, so the banks took 0.955 mW
at full load in r09 against 0.144 mW with the bank-local registers of r08.
The block as a whole fell from 7.73 to 6.99 mW at full load between the two
runs (standard cells and banks, clock-tree database, typical corner, bench
activity).

A write and a read can't share a cycle, as the banks are single-ported. The
pixel stream never stalls, so writes take precedence, and reads use the
cycles that no write claims: at least every second cycle.

Window scheduling
~~~~~~~~~~~~~~~~~

Entry k of the scheduler holds the window of star k: origin, predicted
position, frame number and the ``seq`` of its bottom row. The predictor fills
an entry only once it is free. A window needs words ``OX >> 2`` to ``(OX + 7)
>> 2``, two or three slabs.

1. A free lane takes the waiting window with the earliest bottom row, then
   the lowest last word, once that bottom row is being written. A window
   gets its lane before or in the cycle of its first read. Assigning lanes
   earlier would let windows far down the frame hold every lane while a
   window on the current row misses its deadline.
2. A window's next slab is readable once that word of its bottom row has
   landed. A word whose first half alone has landed is readable only for a
   window whose last pixel lies in that half. Sharers that also need the
   second half wait for a later read of the word.
3. In each free read cycle the readable slab of the lane-holding window with
   the earliest bottom row, then the lowest last word, is read. Every other
   lane-holding window with the same bottom row whose next slab is that word,
   and for which the word is readable, shares the read through the lane
   mask.
4. A window is dropped when the line buffer writes any part of a word of any
   row after its bottom row while the window still needs that word or an
   earlier one. Any later row counts, not only the next, because a short row
   after the bottom row lets the row after it overwrite another of the
   window's banks. The write is seen in the cycle it enters the write stage,
   and a read request waiting for that cycle's slot is withdrawn, so no read
   reaches a bank after the write that overwrote it. A window is also dropped
   at frame start if its bottom row has not landed. A dropped window frees its
   entry and its lane.

A lone first half written early and its second half can take two cycles in a
row, so one read slot is lost for each window that ends in a first half
followed by a gap. At three lanes the read bus needs 18 of the 24 cycles of a
lane interval, which covers that loss.

Windows are read one at a time in this order, so a lane receives its two or
three slabs within six cycles, and in steady state each lane takes a window
every 22 cycles at three lanes and every 24 at four. A lane is free only
once the finalizer has taken its result. Lanes that finish together are
refilled one slab read after another, so the last of them waits up to 32
cycles (36 at four lanes) from handing over its result to the last slab of
its next window (run spec-figures).

Centroid lanes and finalizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane adds the border pixels as its slabs pass and captures the 36 interior
pixels. After the last slab it forms the background, then works through one
interior column a cycle, adding the signal and both moments. A lane stays
busy until the finalizer has taken its result. The slab bus feeds every lane,
so each lane masks it with its registered select to keep its adders still.

The finalizer has a restoring divider pair per lane, producing 11 quotient
bits each, then the residual gate, a four-entry record FIFO and the record
output register.

Latency
~~~~~~~

Counted from the cycle in which the window's last pixel is on the port:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Pixel input register, word packing
     - 3
   * - Bank decode and SRAM write
     - 2
   * - Landing flag in the scheduler
     - 1
   * - Read issue to SRAM address
     - 1
   * - SRAM read and capture register
     - 1
   * - Slab bus register
     - 1
   * - Border adder tree and background multiply
     - 4
   * - Six interior columns and moment tree
     - 8
   * - Divider pair (11 quotient bits)
     - 12
   * - Residual gate, FIFO and output register
     - 3
   * - Total, against 44
     - 36

The testbench measures 36 cycles for the worst uncontended window (run
``test=latency``), as the table gives.

Unit budgets: port to slab bus at most 11 cycles, slab bus to lane result at
most 13, lane result to ``rec_valid`` at most 16.

Internal interfaces
-------------------

All core-domain units share ``clk``, the synchronous active-high reset
``rst`` (registered from ``rst_n`` at the top) and ``scan_en``.

``trac_pkg``::

   localparam int LANES = 4;
   typedef struct packed {
     logic [3:0]  star;
     logic [2:0]  frame;     // frame number modulo 8
     logic [9:0]  ox;
     logic [9:0]  oy;
     logic [17:0] px;        // prediction, 10.8
     logic [17:0] py;
     logic [11:0] thr;       // frame's THRESHOLD copy
     logic [15:0] glim;      // frame's GATE_LIMIT copy
   } window_t;
   typedef struct packed {
     window_t     win;
     logic [17:0] s;
     logic [19:0] mx;
     logic [19:0] my;
   } result_t;

Predictor to scheduler: ``ent_valid``, ``ent_ready``, ``ent_win`` (window_t),
``ent_bottom[11:0]`` (``seq`` of row OY + 7). The entry is ``ent_win.star``;
``ent_ready`` is 1 while that entry is free.

Line buffer to scheduler, predictor and register file: ``frame_start``
(pulse), ``frame_seq0[11:0]`` (``seq`` of the new frame's row 0), landing
state ``wr_seq[11:0]``, ``wr_words[8:0]``, ``wr_half``, the write event
``wr_event``, ``wr_event_seq[11:0]``, ``wr_event_word[7:0]`` (every write, in
the cycle in which it is on the bank's inputs), ``line_error`` (pulse).
Scheduler to line buffer: ``rd_valid``, ``rd_word[7:0]``, ``rd_rot[2:0]``
(bank of window row 0), ``rd_lanes[LANES-1:0]``, accepted only in a cycle
that the line buffer flags with ``rd_slot``; ``early_need`` for the first
half held in the packer (``hold_seq``, ``hold_word``).

Slab bus, line buffer to lanes: ``slab_valid``, ``slab_lanes[LANES-1:0]``,
``slab_word[7:0]``, ``slab_data[383:0]``, with the pixel of window row r and
word column c in ``slab_data[(r*4+c)*12 +: 12]``.

Scheduler to lanes: ``lane_assign[LANES-1:0]`` (one-cycle pulse),
``assign_win`` (window_t), ``lane_abort[LANES-1:0]``; lanes to scheduler:
``lane_busy[LANES-1:0]``. A lane that is aborted stays busy until every slab
issued before the abort has passed.

Lanes to finalizer: ``res_valid``, ``res_ready``, ``res`` (result_t), one set
per lane.

Register file to the other units: the per-frame copies (``cfg_*``,
``thr_copy[11:0]``, ``glim_copy[15:0]``) and ``frame_num[15:0]``. The
predictor writes the threshold and gate limit copies into each window as it
predicts it, because a window can be held over any number of frame starts,
and the lanes and the finalizer use only the window's own values.
Counter inputs: ``drop_inc[4:0]`` (windows dropped this cycle), ``line_error``,
predictor status.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func)
     - Period (shift)
   * - ``core_clk``
     - ``clk``
     - 7.52 ns
     - 40 ns
   * - ``hclk``
     - ``hclk``
     - 20 ns
     - 40 ns

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. The only
crossings are the AHB request (``req`` with held address and data, so
qualified), its acknowledge (``ack`` with held read data and response), and
the two reset-state synchronizers. Each is a two-flop ``trac_sync``. Crossing
paths are bounded by ``set_max_delay -ignore_clock_latency`` with a hold false
path, never by clock groups.

The handshake is four-phase. A toggle handshake cannot tell a reset side
whether the other side still has a request open, so a reset of one domain
alone could replay or invent a transfer. With levels, the core executes a
request when it sees ``req`` rise while ``ack`` is low, raises ``ack``, and
lowers it once ``req`` has fallen. Either reset clears ``req`` or ``ack`` on
its own side, and the other side sees the reset state through its
synchronizer: the slave answers an open request with ERROR on core reset, and
the core drops ``ack`` and waits for ``req`` to be low on fabric reset. A
side leaving reset accepts no request until it has seen ``req`` low.

The slave decodes the address phase itself, so a transfer that the map does
not support gets its ERROR without crossing. The held request (address, write
data) and the held read data have no reset, because the other domain may still
be sampling them while this side is in reset. The address-phase capture and
the response flops are reset by ``hresetn`` directly, so that a transfer
presented in the first cycle after the reset is not lost.

All flops are scan flops with synchronous reset in the D path. The modes are
``func`` and ``shift``. There are eight chains, ``scan_in[7:0]`` to
``scan_out[7:0]``: chains 0 to 6 on ``core_clk`` and chain 7 on ``hclk``. No
chain ends on a synchronizer's first stage. Every flop is clocked on the
rising edge, so each chain shifts as many stages as it holds flops.

Clock tree
~~~~~~~~~~

The tree is built by the flow from ``sg13g2_buf_4`` and ``sg13g2_buf_8``
with clusters of at most eight sinks, since Liberty's fanout limit of 8 binds
clock nets too. The builder gives some H-tree roots 16 branches, so every
clock net of more than eight sinks is then split into groups behind
``sg13g2_buf_8`` buffers (``flow/clock_fanout.tcl``). The branches and their
targets are those of the Rattlesnake-TRAC interface, section Clock plan.

The banks are clocked early on purpose. Their clock gates are taken off the
clock net before the tree is built (``flow/bank_clock_detach.tcl``, the
pre-CTS hook), because the builder would delay them to the registers'
latency. After the tree, the four bank clock gates of each wing are driven
from the bank trunk gate beside ``clk`` through a chain of ``sg13g2_buf_8``
placed at most 500 um apart, five a wing (``flow/bank_clocks.tcl``). The
lead over the registers covers the macro's input hold (up to 1.05 ns on
``A_DIN`` and 0.85 ns on ``A_ADDR``) and gives the read path, 5.66 ns from
``A_CLK`` to ``A_DOUT`` at the slow corner, the same time, so the capture
registers are clocked with the rest of the tree. The measured lead of each
run is in the interface document, section Clock plan.

Every register sits behind the same two levels of clock gates, so no
register is clocked from the ungated trunk and the port registers need no
delay of their own.

The banks' data and control pins have buffers of their own, which are kept
out of later repair. A buffer next to each ``A_DOUT`` pin keeps the pin's
load within the kit's 64 fF. Each input that is not tied to a constant is
driven by an ``sg13g2_buf_4`` at the inner mouth of the bank's channel, 20 um
inside the bank's edge on the side of the centre column
(``flow/bank_inputs.tcl``). The four banks of a wing share their input nets,
which meet at the mouths. Without these buffers the nets to pins at the outer
end of the east wing climbed the 30 um strip between the wing and the core
edge, and global routing overflowed in 95 gcells, all of them in the east
wing (r09).

Clock gating
~~~~~~~~~~~~

Every register sits behind exactly two ``trac_clock_gate`` instances
(``sg13g2_slgcp_1``, test enable on ``scan_en``), and so does every bank
clock. The first level is a row of trunk gates beside the clock port, one
for each unit or part of a unit, so that the ungated part of each clock is a
short trunk from its port to that row (``flow/trunk_gates.tcl``). The second
level sits in the unit, beside its registers.

.. list-table::
   :header-rows: 1

   * - Trunk gate
     - Opens for
     - Second-level gates below it
   * - ``u_linebuf.u_write_gate``
     - ``pix_valid`` from the port, a registered beat, a held first half, a
       write event, reset, ``rst_n`` low (``reset_request``)
     - pixel data and flags (``pix_valid``), ``in_valid``, the write events
       and the core reset register (``reset_request`` too), counters (exact
       enable with ``early_need``), hold, stage, frame start
   * - ``u_linebuf.u_bank_gate``
     - a write event or an offered read
     - the eight bank clock gates
   * - ``u_linebuf.u_read_gate``
     - an offered read and the read pipeline
     - read pipeline, issue, capture, slab bus
   * - ``u_sched.u_root_gate``
     - fill, settle, pick, read, lane and drop registers, frame start, a row
       step, and any entry that is settling, current, passed or holding a
       lane
     - control (exact ``root_enable``), per-entry content and state, order,
       pick, match, request, assignment
   * - ``u_predict.u_unit_gate``, ``u_regs.u_unit_gate``,
       ``g_lane[*].u_lane.u_unit_gate``, ``u_ahb.u_unit_gate``
     - the unit's own work, as before
     - the unit's gates, and a control gate for the registers that sat on the
       unit clock
   * - ``u_final.u_unit_gate``
     - the divider work, a queued record, or a held record
     - control (exact divider-work enable), dividers, record FIFO, link
       handshake, output register
   * - ``u_free_gate`` (``u_regs``, ``u_ahb``)
     - always
     - synchronizers, register file pending pulses, AHB address phase and
       response

A trunk gate is clocked about 0.3 ns after its port at the slow corner, far
earlier than any register, so its enable is built from registers with little
logic. Where a unit's exact enable is too slow for that, the trunk gate
takes a wider one made of registers alone, and the exact enable moves to the
second-level gate of the registers that it served. Every enable below a
trunk gate implies the trunk gate's enable, so no clock edge is lost. The
scheduler's ``root_enable``, with its row and word compares, and the write
path's ``early_need``, which comes from the scheduler, are the two enables
moved this way. Their paths and slacks are in the interface document,
section Clock plan.

The port capture registers must see the first beat after a gap, which a
registered enable would lose. The pixel registers' gates and the write
path's trunk gate above them take ``pix_valid`` from the port itself (input
delay 3.0 ns), and the record output register loads on the FIFO's pop,
which contains ``rec_ready``, under the link gate that is open while a
record is queued or held. The AHB address and direction load only on a
transfer, through a gate whose enable comes from the bus (input delay 8.0
ns of 20). Only the synchronizers and the AHB address phase and response
registers are clocked in every cycle. The core reset register can change
only while it is set or while ``rst_n`` is low, and its gate, the write
path's event gate, opens in both; the enable takes ``rst_n`` from the port
(input delay 3.76 ns), as the pixel gates take ``pix_valid``. On an
always-open gate of its own in the trunk row it was clocked 1.53 ns ahead
of the mean (r27/eco), outside the port skew window.

The ends of the scan chains are port registers in the functional mode too,
since ``scan_in`` and ``scan_out`` carry budgets there. They are chosen on
the tree (``flow/scan_ends.tcl``): an end more than 0.25 ns from its
clock's mean at slow moves to the nearest register along its chain within
that window.

RTL changes after freeze
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen with the outline. The changes below were made after
freeze. Those up to a218103 are for release 1.1, each for the power report of
release 1.0 (the Rattlesnake-TRAC power document, section Release 1.0 by
clock branch), which showed the ungated clock root and the always-clocked
registers above the idle and half-rate budgets; none of them changes a port,
a register's function or a pipeline stage. 47929f6 and e9414ec are for
release 1.2 and change the function where the failing runs that they name
showed a fault.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - c8d073a
     - Every register behind two gate levels, the unit gates at the trunk;
       write-event flags off the write clock; a bank trunk gate; the pixel
       register gated by ``pix_valid``, the record register by the pop.
   * - 48c7fa1
     - Scheduler trunk gate on entries at work and row steps (a row-step
       output of the line buffer); pixel and AHB write data masked; write
       events and register file pending pulses on gates of their own.
   * - bcd2d2c
     - ``in_valid`` on the pixel data gate; write events gated by their own
       inputs; AHB address and direction loaded only on a transfer.
   * - 6d5b6a8
     - ``in_valid`` back on a gate of its own.
   * - 4e953f5
     - Record output register on the link gate, with a load enable on the
       pop.
   * - 0e05518
     - Scheduler trunk gate opens for a current entry only after a
       write-path step (a word-step output of the line buffer) or with a
       lane free.
   * - e7f8718
     - Pixel port registers under the write trunk gate, ``in_valid`` with
       the write events; pixel and AHB write data masked.
   * - 97f5cd7
     - Pixel and AHB write data no longer masked.
   * - a218103
     - Core reset register on the write path's event gate, which, with the
       write trunk gate, opens while ``rst_n`` is low (``reset_request``).
       The power report moved every register behind two gates, and the
       reset register went onto an always-open gate of its own; alone in
       the trunk row it was clocked 1.53 ns ahead of the mean at slow
       (r27/eco), outside the port skew window, since it captures ``rst_n``.
       It loads in exactly the cycles in which it can change.
   * - 47929f6
     - A window predicted after the row below its bottom row has begun is
       dropped and counted instead of filled into its entry. Run
       ``+test=races`` failed on release 1.1: a window whose entry was
       still held by its star's window of the previous frame was filled two
       rows late and read with row 8's pixels in its top row, since the
       scheduler notices a write over a window only as it happens. Found
       for release 1.2, not for power; it adds a gate on the fill and one
       term to the drop count.
   * - e9414ec
     - ``window_t`` carries the frame's THRESHOLD and GATE_LIMIT copies,
       written by the predictor, and the register file keeps one copy of
       each. Runs ``+test=backpressure`` and ``+test=races`` failed with
       the two copies chosen by bit 0 of the frame number, for windows
       held over two or more frame starts. The AHB slave's synchronizers of
       ``core_running`` and ``core_ack`` lose their reset, since run
       ``+test=resets`` got OKAY for a transfer after a fabric reset while
       ``rst_n`` was asserted. Each scheduler entry gains 28 content flops.

Floorplan
---------

The outline is a 1.5:1 rectangle with the long side south. It was sized for
53% utilization of the netlist of run r08 and fixed at RTL freeze: a die of
2213.76 x 1478.40 um (3.273 mm2, 1.497:1) and a core of 2194.56 x 1459.08 um.

- The banks form two wings in the north of the core, four banks stacked in
  each: banks 0 to 3 at the west edge (R0), banks 4 to 7 at the east edge
  (MY). Every bank's pins face south onto a channel of about 60 um that holds
  its capture registers and the buffers on its pins.
- The SRAMs block Metal1 to Metal4 and Metal5 runs east-west, so captured
  data leave each channel sideways toward the centre column.
- The centre column holds the slab bus register at the wings' mid-height and
  the lanes above and below it. The lanes may reach into the top of the south
  band, with the scheduler and finalizer below them.
- The south band holds the pixel input and packer (south-west, beside the
  ``pix_`` pins), the scheduler and finalizer (centre, beside the ``rec_``
  pins) and the predictor, register file and AHB slave (south-east, beside
  the ``ahb_`` pins). ``clk`` is mid-south.
- Signals route on Metal1 to Metal5. The core grid has Metal1 rails, Metal5
  straps east-west (2.2 um wide at a pitch of 75.6 um) and TopMetal1 straps
  north-south that carry the block's supply pins. Each Metal5 pair of VDD and
  VSS lies in the gaps between Metal1 rails, because a strap over a rail takes
  the Metal5 landing of that rail's via stack to TopMetal1, and pdngen then
  reported PDN-0179. Extra full-height TopMetal1 straps sit at the west and
  east edges of the core, where the row strips beside the banks fall between
  the regular straps. The banks keep their own Metal5 grid over their Metal4
  supply pins. TopMetal2 is not used.

Sizes
~~~~~

The floorplan script (``flow/size_floorplan.py``) sizes the core from the
synthesized netlist. In run r08 (the RTL at freeze) the standard cells,
without ABC's buffers, take 1,126,760 um2 and the eight banks 566,799 um2
(596.48 x 118.78 um each). At 53% utilization the core needs 3.20 mm2, which
at 1.5:1 gives a core of 2194.56 x 1459.08 um and, with 9.6 um margins, a die
of 2213.76 x 1478.40 um (3.273 mm2). From RTL freeze on this core is fixed in
the flow's configuration (``FROZEN_CORE_SIZE``), and the script only reports
what a later netlist alone would need. The region figures below are those of
run r05, whose die was 2209.44 x 1474.62 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Contents
     - Density after placement (r05)
   * - Bank wings
     - 596.48 um wide, 4 x (118.78 + 62.66) um tall, at each side
     - banks and their 62.66 um channels (60 um rounded up to whole rows)
     - channels only
   * - Centre column
     - 937.3 um wide, between the wings
     - slab bus register, lanes
     -
   * - Lane region
     - 917 x 756 um (0.69 mm2)
     - three lanes, 364,428 um2 of cells, 71% of it inside the region
     - 48.0%
   * - South band
     - full width, 710.2 um tall
     - pixel input, scheduler, finalizer, predictor, register file, AHB slave
     -

The lanes were planned to need 0.51 mm2 at 53% for four lanes. At three lanes
of 6,921 cells they need about 0.69 mm2 at 53%, which the lane region holds,
so they spill into the south band only by the 29% that the placer puts next
to the scheduler and finalizer.
