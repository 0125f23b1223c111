Rattlesnake-TRAC interface
==========================

Rattlesnake-TRAC takes the sensor's pixel stream two pixels a cycle, predicts
where each of up to 16 tracked stars falls in the frame, cuts an 8x8 window
around each prediction, and sends one 64-bit centroid record per measured
window to the attitude processor. Firmware programs the star vectors, the body
rate and the camera geometry over AHB-Lite. This document gives everything
that is seen at the ports and registers, with the arithmetic that makes the
records bit-exact. The implementation is described in the Rattlesnake-TRAC
design plan.

The RTL is frozen at commit 8484728, and with it this interface, the pin
order below and the block's outline: a die of 2213.76 x 1478.40 um (3.273
mm2, 1.497:1), sized for 53% utilization (Rattlesnake-TRAC design plan,
section Floorplan). A later change to the RTL needs a reason from a report,
a review or a failing test, and is recorded with it.

Ports
-----

All ports sit on the south edge. The order, west to east, is the one the
sensor interface and the other neighbours of the block expect.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``pix_sof``
     - in
     - 1
     - ``clk``
     - first beat of a frame, qualified by ``pix_valid``
   * - ``pix_sol``
     - in
     - 1
     - ``clk``
     - first beat of a row, qualified by ``pix_valid``
   * - ``pix_valid``
     - in
     - 1
     - ``clk``
     - a beat of two pixels is on ``pix_data``
   * - ``pix_data``
     - in
     - 24
     - ``clk``
     - ``[11:0]`` the even column, ``[23:12]`` the odd column after it
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in[3:0]``
     - in
     - 4
     - ``clk``
     - scan chains 0 to 3
   * - ``scan_out[3:0]``
     - out
     - 4
     - ``clk``
     - scan chains 0 to 3
   * - ``clk``
     - in
     - 1
     -
     - core clock, 133 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronous
   * - ``rec_ready``
     - in
     - 1
     - ``clk``
     - the attitude processor takes the record
   * - ``rec_valid``
     - out
     - 1
     - ``clk``
     - a record is on ``rec_data``
   * - ``rec_data``
     - out
     - 64
     - ``clk``
     - centroid record
   * - ``scan_in[7:4]``
     - in
     - 4
     - ``clk``, ``hclk``
     - scan chains 4 to 6 on ``clk``, chain 7 on ``hclk``
   * - ``scan_out[7:4]``
     - out
     - 4
     - ``clk``, ``hclk``
     - scan chains 4 to 6 on ``clk``, chain 7 on ``hclk``
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, synchronous
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - the previous transfer on the bus has ended
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - transfer size, only 2 (word) is accepted
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - byte address
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - the slave ends the data phase
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 1 for ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data

Within a bus the pins run from bit 0 in the west to the top bit in the east.
The scan ports are present in the RTL with ``scan_out`` tied low, and the
chains are stitched by the flow.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``pix_*``
     - ``core_clk``
     - 0, 3.0 ns
     -
   * - ``rec_ready``
     - ``core_clk``
     - 0, 3.4 ns
     -
   * - ``rec_valid``, ``rec_data``
     - ``core_clk``
     -
     - 0, 3.4 ns
   * - ``ahb_*``
     - ``hclk``
     - 0, 8.0 ns
     - 0, 9.0 ns
   * - ``scan_in``, ``scan_out``, ``rst_n``, ``hresetn``
     - own clock
     - 0, 50% of the period
     - 0, 50% of the period
   * - ``scan_en``
     - both
     - not timed at speed
     -

Every register in the block is clocked on the rising edge, so every scan
port is timed from the rising edge of its clock, and each chain shifts
exactly as many stages as it holds registers. ``scan_en`` drives the scan
enable of every flop and the test enable of every clock gate. It must
change only at a rising edge of the shift clocks, have its new value for
one shift cycle (40 ns) before a capture edge, and keep it for one shift
cycle after it. Every input is assumed driven
by an ``sg13g2_buf_4`` and every output loaded with 10 fF. Port delays count
from the mean arrival of the clock at the block's registers (see Clock plan).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Port
     - Functional period
     - Shift period
     - Domain
   * - ``core_clk``
     - ``clk``
     - 7.52 ns
     - 40 ns
     - everything but the AHB slave
   * - ``hclk``
     - ``hclk``
     - 20 ns
     - 40 ns
     - the AHB slave

The two clocks are asynchronous. Both must run while either reset is asserted,
because every register has a synchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - What it clears
   * - ``rst_n``
     - 11 cycles of ``clk``
     - every core register, star vectors and configuration included, and the
       core side of the AHB handshake
   * - ``hresetn``
     - 3 cycles of ``hclk``
     - the AHB slave and, through a synchronizer, the core side of the
       handshake; registers in the core, the rate and vector stages
       included, keep their values

While ``rst_n`` is asserted, every new AHB transfer to the block gets an
ERROR response, the pixel port ignores every beat, and ``rec_valid`` is 0. A
transfer within four ``hclk`` cycles after the release can still get ERROR,
and later ones are served. The four ``hclk`` cycles apply to AHB transfers
alone: the pixel port takes beats from the first ``clk`` cycle after
``rst_n`` is released. A transfer that the core had executed before
``rst_n`` was asserted gets OKAY, up to four ``hclk`` cycles after the
assertion; any other transfer waiting then gets ERROR. The minimum of 11
core cycles covers the two-stage synchronizer and one ``hclk`` period on the
other side with margin.

While ``hresetn`` is asserted ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0. A
request that the core had not yet executed is abandoned and never executed
later. A write that the core had executed stays executed. A reset of one
domain alone can neither repeat the last transfer nor create a new one.

The first access after either reset is served normally once the response of
the previous paragraph allows it. The first frame after ``rst_n`` starts at
the next ``pix_sof``.

Clock plan
~~~~~~~~~~

Each clock runs from its port through a short ungated trunk to a row of
trunk gates beside the port, and from each trunk gate to the second-level
gates in its unit. Every register and every bank clock sits behind exactly
two gates (Rattlesnake-TRAC design plan, section Clock gating). Arrivals
count from the clock port and are taken at the slow corner. Final figures
are taken on the routed layout by ``make layout-report``.

.. list-table::
   :header-rows: 1
   :widths: 14 20 30 18 18

   * - Branch
     - Sinks
     - Balance or offset
     - Target
     - Measured
   * - ``core_clk`` trunk
     - the 13 trunk gates of ``core_clk``
     - ungated, from ``clk`` to the row of gates 15 um inside the core
     - as short as the fanout limit allows
     - see the run record of the release
   * - ``core_clk`` register tree
     - every rising-edge register, behind a trunk gate and a second-level
       gate
     - one group, whose mean arrival is the reference for the port budgets
     - insertion at most 3.5 ns
     - see below
   * - Port registers
     - the registers on paths from and to the ``core_clk`` ports
     - part of the register group, with no delay of their own
     - within 0.5 ns of the mean arrival
     - see below
   * - Bank clocks
     - ``A_CLK`` of the eight banks
     - early on purpose, from the bank trunk gate through buffers and the
       bank clock gate, never through delay chains. The lead covers the
       macro's Liberty hold (up to 1.05 ns on ``A_DIN`` and 0.85 ns on
       ``A_ADDR``) and gives the read path the same time.
     - ``A_CLK`` ahead of the mean register arrival
     - see below
   * - ``hclk``
     - every register of the AHB slave, behind its two trunk gates
     - one group
     - port budgets count from its mean arrival
     - see below

The tree builder's latency balancing stays off (``-no_insertion_delay``)
unless a run record says otherwise, since it put 304 delay buffers into
r13's tree. The port delay chains of release 1.0 are gone from the flow.

Trunk gate enables
^^^^^^^^^^^^^^^^^^

A trunk gate is clocked early, so its enable has little time. Each enable
is an OR of registers. Two unit enables were too slow for the trunk and
were replaced there by wider ones made of registers, while the exact ones
moved to second-level gates beside their registers.

.. list-table::
   :header-rows: 1

   * - Trunk gate
     - Enable at the trunk
     - Exact enable, now at
   * - ``u_sched.u_root_gate``
     - fill, settle, pick, read, lane and drop registers, ``frame_start``,
       the line buffer's row step, and each entry that is valid and not
       settled, current, passed or holding a lane
     - ``root_enable`` at ``u_sched.u_control_gate``
   * - ``u_linebuf.u_write_gate``
     - reset, ``rst_n`` low (``reset_request``, since r30), ``pix_valid``,
       ``in_valid``, a held first half not yet landed, the write events
     - ``in_valid`` or ``hold_early`` (with ``early_need``) at
       ``u_linebuf.u_count_gate``

Every trunk enable meets setup at the slow corner on the clock-tree
database of r27 (placement parasitics, ``scan_en`` at 0). The enables start
at registers clocked at 0.6 to 2.9 ns, or at ``pix_valid`` for the write
path, and end at gates clocked at about 0.3 ns.

.. list-table::
   :header-rows: 1

   * - Trunk gate
     - Worst enable path starts at
     - Slack (ns)
   * - ``u_linebuf.u_write_gate``
     - ``pix_valid`` (input delay 3.0 ns)
     - +0.30
   * - ``u_sched.u_root_gate``
     - scheduler entry registers
     - +0.53
   * - ``u_final.u_unit_gate``
     - divider and FIFO state
     - +0.87
   * - ``u_regs.u_unit_gate``
     - register file state
     - +0.95
   * - ``u_linebuf.u_read_gate``
     - read pipeline
     - +1.01
   * - ``u_predict.u_unit_gate``
     - predictor state
     - +1.08
   * - ``g_lane[*].u_lane.u_unit_gate``
     - lane control registers
     - +1.47 to +2.21
   * - ``u_linebuf.u_bank_gate``
     - write event, read request
     - +2.03
   * - ``u_ahb.u_unit_gate``
     - slave state (``hclk``)
     - +17.06

Without the builder's latency balancing the arrivals are not equal, since a
second-level gate with few flops has no leaf tree and a trunk gate with a
short distribution reaches its second level early. Three placement rules
bring the port registers into the window. A ``sg13g2_buf_16`` beside each
gated trunk gate drives its unit's net, which lowers the mean arrival of
the deep branches. The pixel port registers' second-level gates sit in the
trunk row, so that their gated nets reach the flops as late as the deep
branches do. The second-level gates below an always-open trunk gate sit in
the row too, with the flops of the always-open ones (synchronizers, reset
register), and their nets carry no tree buffers. On the clock-tree database
of r27, at the slow corner with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Arrival (ns)
     - From the mean
   * - ``core_clk`` flops
     - 0.611 to 2.906, mean 2.341
     -
   * - ``in_valid``, ``in_data``, ``in_sof``
     - 2.109, 2.254 to 2.271, 2.258
     - -0.231, -0.087, -0.083
   * - ``rec_data``, ``rec_valid_held``
     - 2.127 to 2.160, 2.151
     - -0.214, -0.190
   * - banks
     - 1.765 to 1.795
     - about -0.56
   * - ``hclk`` flops
     - 0.954 to 1.626, mean 1.394
     -
   * - AHB address phase and response
     - 0.954 to 0.958
     - -0.440

On r27 the earliest ``core_clk`` flop was the reset register (0.611 ns on
the tree), alone on an always-open gate in the trunk row. It captures
``rst_n`` and masks ``rec_valid``, so the sign-off counts it as a port
register, and on r27/eco its port skew at slow was 1.529 ns, with two scan
chain heads (``u_regs.u_req_sync.q``, ``u_regs.moved[2]``) also outside the
window. Since r30 the reset register loads from the write path's event
gate, which opens while ``rst_n`` is low (``reset_request``), and the chain
ends are chosen on the tree (``flow/scan_ends.tcl``, 0.25 ns of the mean at
slow). No port register has a delay chain.

On base/eco/size/eco, the layout of release 1.3 (run r34, ``make
layout-report``, slow corner, extracted parasitics), ``core_clk`` reaches
its flops at 1.011 to 2.969 ns (mean 2.277 ns, skew 1.958 ns) and the banks
at 1.711 to 1.826 ns, and ``hclk`` reaches its 98 flops at 1.032 to 1.551
ns (mean 1.405 ns, skew 0.519 ns). The sign-off's port skew at
slow is 0.482 ns for ``core_clk``, at ``u_linebuf.in_valid`` (1.724 ns
against a mean of 2.206 ns), and 0.273 ns for ``hclk``, at
``u_ahb.host_reset`` (1.065 ns against a mean of 1.338 ns), against 0.5 and
0.6 ns; no port register is over at any corner.

Trunk enables on the routed layout of r30/eco/size, the layout of release
1.1, worst setup slack at slow in the sign-off's timing (``signoff run
--only clocks,slack``, output ``build/signoff-r30-quick``). They were not
measured one by one on the layouts of releases 1.2 and 1.3, whose
sign-offs meet setup on every path:

.. list-table::
   :header-rows: 1

   * - Gate
     - Worst enable path starts at
     - Slack (ns)
   * - ``u_sched.u_root_gate``
     - ``u_sched.pick_valid``
     - +0.184
   * - ``u_linebuf.u_event_gate`` (second level)
     - scheduler entry registers (``early_need``)
     - +0.280
   * - ``u_linebuf.u_write_gate``
     - ``rst_n`` (input delay 3.76 ns)
     - +0.337
   * - ``g_lane[0].u_lane.u_unit_gate``
     - ``rst``
     - +0.697
   * - ``u_final.u_unit_gate``
     - ``rst``
     - +1.242
   * - ``u_regs.u_unit_gate``
     - ``rst``
     - +1.313
   * - ``u_linebuf.u_read_gate``
     - ``rst``
     - +1.464
   * - ``u_predict.u_unit_gate``
     - ``u_linebuf.frame_start``
     - +1.706
   * - ``u_linebuf.u_bank_gate``
     - ``u_sched.rd_valid``
     - +2.790
   * - ``u_ahb.u_unit_gate``
     - ``u_ahb.state`` (``hclk``)
     - +17.335

Pixel input
-----------

A beat is a cycle with ``pix_valid`` = 1. A row is 512 beats, which carry
1,024 pixels of 12 bits, two per beat in column order. ``pix_sof`` marks the
first beat of a frame and ``pix_sol`` the first beat of every row. The first
beat of a frame may have ``pix_sol`` at 1 or 0. ``pix_valid`` may drop between
any two beats, for any number of cycles, and frames may follow each other with
no gap. The port never stalls.

Rows are counted from 0 at ``pix_sof``. Beats before the first ``pix_sof``
after reset are ignored. A beat past the 512th of a row is ignored and sets
``ERRORS.LINE``. A row that is shorter than 512 beats also sets
``ERRORS.LINE``, and its missing pixels keep the values of the row written
eight rows earlier. ``ERRORS.LINE`` is 1 from the fourth cycle after the
beat that shows the error (the 513th beat of a long row, or the beat that
begins the next row or frame after a short one).

The frame height ``H`` comes from register ``HEIGHT``. A frame may have fewer
or more rows than ``H``. Windows are only placed within rows 0 to ``H`` - 1,
and a window whose bottom row does not arrive before the next ``pix_sof`` is
dropped. A row counts as arrived once it has started and the next row or frame
has begun, even if it was short.

Centroid records
----------------

One record leaves for every window that is measured. ``rec_data`` and
``rec_valid`` change only after a rising edge of ``clk`` at which
``rec_valid`` was 0 or ``rec_ready`` was 1, so a record is held until it is
taken or ``rst_n`` is asserted. ``rec_ready`` may be held low for any time. Records then wait in the
block, the lanes stop, and windows that can no longer be read in time are
dropped and counted.

.. list-table:: Record format
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - ``star``
     - star index 0 to 15
   * - 59:42
     - ``x``
     - column of the centroid, unsigned 10.8 pixels
   * - 41:24
     - ``y``
     - row of the centroid, unsigned 10.8 pixels
   * - 23:6
     - ``signal``
     - sum of the thresholded interior pixels, ``S``
   * - 5:3
     - ``frame``
     - frame number of the window, modulo 8
   * - 2
     -
     - 0
   * - 1
     - ``gate``
     - the centroid is more than ``GATE_LIMIT`` from the prediction on an axis
   * - 0
     - ``nosig``
     - ``S`` = 0; ``x``, ``y`` and ``gate`` are then 0

Records leave in any order, and the ``frame`` field tells frames apart.

Latency
~~~~~~~

A window's latency is counted from the cycle in which the beat with its last
pixel (column ``ox`` + 7 of row ``oy`` + 7) is on the pixel port to the first
cycle in which its record is on ``rec_data`` with ``rec_valid`` = 1. With a
free lane, no other window on the slab bus and ``rec_ready`` at 1, the latency
is at most 44 cycles. The block has LANES centroid lanes (register
``CONFIG``), and windows queued on one bottom row keep every lane busy. In
steady state each lane takes a window every 22 cycles at LANES = 3. At
LANES = 4 the slab bus gives the block one unaligned window every 6 cycles,
so each lane takes one every 24 cycles. A lane is free only once the
finalizer has taken its result, and lanes that finish in the same cycles
are refilled one slab read after another, so the last of them waits behind
the others. Such a lane gets the last slab of its next window up to 32
cycles after its result was taken at LANES = 3 and up to 36 at LANES = 4,
and the records of the n-th and the (n + LANES)-th queued window of a row
can then be 42 cycles apart at LANES = 3 and 45 at LANES = 4.

Windows with the same bottom row share slab reads. Up to LANES windows that
need the same words of the same bottom row, with ``OX`` of 16 or more and
free lanes (no lane holds a window or a record when their bottom row begins),
whose bottom row carries their last pixel, and with no gap in ``pix_valid``
between their last pixels, are read together: their
records leave within LANES cycles of each other when ``rec_ready`` is 1, and
each still within 44 cycles of its last pixel. A window whose last pixel lies
in the first half of a word, with a gap in ``pix_valid`` after that beat, is
read without waiting for the second half, whichever star it belongs to.

The banks have one port each, and because the pixel stream never stalls,
every write takes its cycle from the slab reads (Rattlesnake-TRAC: block
implementation specification, section Function, line buffer). A row of one
beat writes the held first half of the row before it as it begins, so a run
of one-beat rows writes in every cycle and holds every read back until it
ends. The bounds above therefore hold for a window only when no run of
one-beat rows begins within 16 beats after its last pixel. Such rows are
line errors, and the windows still give their records late, or drop if
later rows write over them first.

Register map
------------

Registers are 32 bits wide at word-aligned byte addresses. Only word
transfers (``ahb_hsize`` = 2) to an address in the table are accepted. Any
other transfer (another size, an unaligned address, an address not in the
table, or a write to a read-only register) gets an ERROR response and changes
nothing. Unused bits read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 10 16 6 68

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54524143
   * - 0x004
     - ``CTRL``
     - RW
     - ``[0]`` ENABLE: frames are measured
   * - 0x008
     - ``FRAME``
     - RO
     - ``[15:0]`` frame number
   * - 0x00C
     - ``HEIGHT``
     - RW
     - ``[10:0]`` frame height ``H`` in rows, reset 1024
   * - 0x010
     - ``FOCAL``
     - RW
     - ``[15:0]`` focal length ``F``, unsigned 12.4 pixels
   * - 0x014
     - ``CENTER_X``
     - RW
     - ``[17:0]`` image centre column ``CX``, unsigned 10.8 pixels
   * - 0x018
     - ``CENTER_Y``
     - RW
     - ``[17:0]`` image centre row ``CY``, unsigned 10.8 pixels
   * - 0x01C
     - ``INTERVAL``
     - RW
     - ``[15:0]`` frame interval ``T``, unsigned, 2^-16 s
   * - 0x020
     - ``RATE_XY``
     - RW
     - ``[15:0]`` ``RX``, ``[31:16]`` ``RY``, signed, 2^-20 rad/s; staged
   * - 0x024
     - ``RATE_Z``
     - RW
     - ``[15:0]`` ``RZ``, signed, 2^-20 rad/s; applies the staged ``RATE_XY``
   * - 0x028
     - ``THRESHOLD``
     - RW
     - ``[11:0]`` threshold ``THR`` above background
   * - 0x02C
     - ``GATE_LIMIT``
     - RW
     - ``[15:0]`` residual limit ``GLIM``, unsigned 8.8 pixels
   * - 0x030
     - ``STAR_ENABLE``
     - RW
     - ``[15:0]`` one bit per star
   * - 0x034
     - ``STAR_STATUS``
     - RO
     - ``[15:0]`` enabled stars that the predictor found not measurable in
       the current frame (none while ENABLE is 0)
   * - 0x038
     - ``DROP_COUNT``
     - RW
     - ``[15:0]`` windows dropped, saturating; any write clears it
   * - 0x03C
     - ``REJECT_COUNT``
     - RW
     - ``[15:0]`` vector writes rejected, saturating; any write clears it
   * - 0x040
     - ``ERRORS``
     - W1C
     - ``[0]`` LINE: a row was longer or shorter than 1,024 pixels
   * - 0x044
     - ``CONFIG``
     - RO
     - ``[3:0]`` LANES
   * - 0x100 + 8k
     - ``VEC_XY[k]``
     - RW
     - ``[15:0]`` ``x``, ``[31:16]`` ``y`` of star k, signed Q1.15; staged
   * - 0x104 + 8k
     - ``VEC_Z[k]``
     - RW
     - ``[15:0]`` ``z`` of star k, signed Q1.15; ``[31:16]`` frame tag on
       write, 0 on read

All registers reset to 0 except ``HEIGHT``. A ``HEIGHT`` below 16 acts as 16
and one above 1,024 acts as 1,024; the register reads back as written.

Staged writes
~~~~~~~~~~~~~

A star vector and the rate each take two words, and are applied in one cycle
when the second word is written.

- A write to ``RATE_XY`` fills the rate stage. A write to ``RATE_Z`` applies
  ``RZ`` with the staged ``RX`` and ``RY`` if the stage is full, and ``RZ``
  alone otherwise, and empties the stage. A read of ``RATE_XY`` returns the
  applied values.
- A write to ``VEC_XY[k]`` fills the vector stage with k, ``x`` and ``y``.
  A write to ``VEC_Z[k]`` is accepted when the stage holds star k and its
  frame tag equals ``FRAME``. It then replaces the whole vector of star k.
  Otherwise it is rejected: the vector is unchanged and ``REJECT_COUNT``
  counts it. The stage empties in both cases. Both words get OKAY either way.
- Reads of ``VEC_XY[k]`` and ``VEC_Z[k]`` return the top 16 bits of the stored
  components, which the predictor keeps with 12 more fraction bits. An
  accepted write clears those fraction bits.

The frame tag says for which frame the vector was measured or computed.
``FRAME`` counts the frames that have started, so a tag that is no longer
current means that the predictor has already moved the stored vector on to a
new frame, and the firmware's value would be one rotation behind.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- A firmware write to ``DROP_COUNT`` in the cycle in which it steps leaves
  it at 0, however many windows drop in that cycle.
- ``REJECT_COUNT`` steps only in the cycle in which a rejected ``VEC_Z``
  write is executed. The core executes one transfer at a time, so no write
  to ``REJECT_COUNT`` can land in that cycle.
- ``FRAME`` is read-only, and a write to it gets ERROR and changes nothing,
  also in the cycle of a frame start.
- An ``ERRORS`` write of 1 in the cycle in which a row error is found leaves
  the bit at 1.
- An accepted vector write in the cycle in which the predictor writes back the
  same star leaves the firmware's vector. The predictor also keeps the
  firmware's vector when the write lands between its read of the star and its
  write-back.
- Writes to configuration registers take effect at the next frame start,
  because every frame works on a copy taken then (see Frame start).
- Records finishing in the same cycle on different lanes leave in any order.

The rules for ``REJECT_COUNT`` and ``FRAME`` follow from the requirement that
the outcome is given wherever requests can meet on one register
(Rattlesnake-TRAC: block implementation specification, section
Deliverable).

AHB transfers
~~~~~~~~~~~~~

The slave samples the address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are 1. IDLE and BUSY transfers get a zero-wait OKAY. A
NONSEQ or SEQ transfer is passed to the core domain and inserts wait states
until the core has answered (typically six to eight ``hclk`` cycles). An
ERROR takes the usual two cycles: ``ahb_hresp`` = 1 with ``ahb_hreadyout`` =
0, then with ``ahb_hreadyout`` = 1. An unsupported transfer gets the two
ERROR cycles at once, without wait states. Transfers are executed in order,
each exactly once.

Frame start
-----------

A frame starts once every beat of the previous frame has been written to the
line buffer, which is 2 cycles after the cycle in which the ``pix_sof``
beat is on the pixel port. ``FRAME`` reads the new number from the third
cycle. At that moment:

1. Windows of earlier frames whose bottom row has not been written are dropped
   and counted in ``DROP_COUNT``. Windows whose bottom row has been written go
   on, and their records follow.
2. ``FRAME`` steps by 1 (modulo 2^16), so the first frame after reset is
   frame 1.
3. ``CTRL``, ``HEIGHT``, ``FOCAL``, ``CENTER_X``, ``CENTER_Y``, ``INTERVAL``,
   the rate, ``THRESHOLD``, ``GATE_LIMIT`` and ``STAR_ENABLE`` are copied, and
   the frame uses only the copies.
4. If ENABLE is set, the predictor works through the enabled stars in index
   order. With rows of 512 beats it finishes before row 7 of the frame is
   written, as no window can end earlier. A window that it predicts only
   after the row below the window's bottom row has begun is dropped (see
   Drops and errors).

A frame start while the predictor is still at work restarts it. The stars
it had not reached miss that frame's rotation, and neither they nor the star
in progress get a window in that frame or a count in ``DROP_COUNT``. With
16 stars enabled and measurable, the predictor has offered every window and
written back every vector 760 cycles after the frame start, and
``STAR_STATUS`` and the vectors are then final. Any wait for an entry whose
window of the previous frame is still being read comes on top, so frames
of at least four rows are safe.

``STAR_STATUS`` is cleared at frame start and shows the enabled stars that
the predictor found not measurable in this frame.

Prediction
----------

Coordinates
~~~~~~~~~~~

The camera frame is right handed: ``x`` points along increasing columns, ``y``
along increasing rows and ``z`` along the boresight, out of the sensor. A
star's unit vector points from the camera to the star. The body rate (``RX``,
``RY``, ``RZ``) is the block's angular rate expressed in camera axes,
positive by the right-hand rule. Pixel centres lie on whole coordinates, so
column 0 spans -0.5 to 0.5.

A fixed star seen from a turning camera moves the other way. To first order,
over one frame with rotation angle theta = rate x interval,

    v' = v - theta x v

For example, a rotation of +0.001 rad about ``y`` moves a star on the
boresight, v = (0, 0, 1), to v' = (-0.001, 0, 1).

Arithmetic
~~~~~~~~~~

All quantities are integers. ``>>>`` is an arithmetic shift right (floor),
``sat28`` clamps to -2^27 .. 2^27 - 1, and products are exact.

Vectors are stored as signed 28-bit integers ``X``, ``Y``, ``Z`` (value times
2^27). A firmware write of the 16-bit value ``v`` stores ``v * 2^12``.

Once a frame, from the copies:

- ``TX = (RX * T) >>> 4``, likewise ``TY`` and ``TZ`` (signed 28-bit,
  radians times 2^32).

For each enabled star k, in index order:

1. If the stored vector has not been moved to this frame yet, rotate it::

      rnd(a, b) = (a * b + 2^31) >>> 32
      X' = sat28(X - (rnd(TY, Z) - rnd(TZ, Y)))
      Y' = sat28(Y - (rnd(TZ, X) - rnd(TX, Z)))
      Z' = sat28(Z - (rnd(TX, Y) - rnd(TY, X)))

   and write (X', Y', Z') back. A vector counts as moved to this frame once
   it has been rotated here, or once an accepted write with the current frame
   tag has stored it. A vector already moved is used as it is.

2. If ``Z' < 2^26`` (z below 0.5) the star is not measured.

3. Project::

      ZR = Z' >>> 8                      (2^18 <= ZR < 2^19)
      R  = floor(2^40 / ZR)              (unsigned, 2^21 < R <= 2^22)
      UX = ((X' * R) >>> 27) * F >>> 17
      UY = ((Y' * R) >>> 27) * F >>> 17
      PX = CX + UX                       (signed, pixels times 2^8)
      PY = CY + UY

   Each ``>>>`` applies to the product before it.

4. The window origin is ``OX = (PX - 768) >>> 8`` and ``OY = (PY - 768) >>>
   8``, which is floor(p - 3) and centres the window on p. The window covers
   columns ``OX`` to ``OX`` + 7 and rows ``OY`` to ``OY`` + 7. It is measured
   only if 0 <= ``OX`` <= 1016 and 0 <= ``OY`` <= ``H`` - 8.

A star that is not measured sets its bit in ``STAR_STATUS`` and gives no
record. Its vector is still rotated.

Centroid
--------

The 28 border pixels of the window (rows 0 and 7, columns 0 and 7) give the
background; the 36 interior pixels give the centroid. With pixel value ``p``
at window column ``i`` and row ``j``::

   B   = sum of the 28 border pixels
   BG  = (B * 2341) >> 16
   w   = p - BG   if p > BG + THR, else 0      (interior pixels, 1 <= i, j <= 6)
   S   = sum of w
   MX  = sum of w * i
   MY  = sum of w * j

If ``S`` = 0 the record has ``nosig`` set and ``x``, ``y``, ``gate`` at 0.
Otherwise::

   QX = floor(MX * 256 / S)         (256 <= QX <= 1536)
   QY = floor(MY * 256 / S)
   x  = OX * 256 + QX
   y  = OY * 256 + QY
   gate = |x - PX| > GLIM  or  |y - PY| > GLIM

``S`` is at most 36 x 4,095 = 147,420 and fits its 18-bit field.

Drops and errors
----------------

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - a window is not read in time (records held back by ``rec_ready``, or
       no free lane), see below
     - window dropped, ``DROP_COUNT`` + 1
   * - a window's bottom row has not arrived when the next frame starts
     - window dropped, ``DROP_COUNT`` + 1
   * - a window is predicted only after the row below its bottom row has
       begun, see below
     - window dropped, ``DROP_COUNT`` + 1
   * - star not measurable (z below 0.5, window outside the frame)
     - no window, bit in ``STAR_STATUS``
   * - vector write with a stale frame tag or without its first word
     - vector unchanged, ``REJECT_COUNT`` + 1, OKAY
   * - row longer or shorter than 1,024 pixels
     - ``ERRORS.LINE`` set
   * - unsupported AHB transfer, or any transfer during core reset
     - ERROR response, nothing changes

``DROP_COUNT`` and ``REJECT_COUNT`` stop at 65,535 and hold that value until a
write clears them. Windows dropped in the same cycle count one each, so a
frame start that would carry ``DROP_COUNT`` past 65,535 also leaves it at
65,535.

A window is dropped when a later row writes over one of its pixels before the
block has read that pixel for it. No other write drops it. The line buffer
holds eight rows, so the rows after the bottom row are written over the
window's rows in turn, beginning with the top row, and a window that a short
row has left in place can still be dropped by the rows that follow. Only the
columns actually written count. The first half of word ``w`` (columns 4w
and 4w + 1) can be written alone for a window whose last pixel lies in it
(see Latency), and columns 4w + 2 and 4w + 3 then still hold the older row.
A waiting window that needs only those two columns of word ``w`` is
therefore kept until the second half is written, and gives its record if it
is read before then.

The predictor hands each window to the scheduler, which can only watch for
writes over a window from then on. A window whose prediction comes after the
row below its bottom row has begun (the next frame's row 0 counts for the
last row of a frame) is therefore dropped and counted when it is predicted,
whether or not that row has reached its columns. This happens when the
star's window of the previous frame is still waiting for its reads, held
back by ``rec_ready`` or by busy lanes, or when rows much shorter than 512
beats go by faster than the predictor (see Frame start). The requirement
that every window is read before its bank is overwritten (Rattlesnake-TRAC:
block implementation specification, section Function, window scheduler)
cannot be met for such a window, since rows may already have written over it
unseen.

A dropped window gives no record. A window once started is never cut short
by the next frame's prediction, as every window carries its own origin,
prediction, star index, frame number, threshold and gate limit, whatever
number of frame starts pass before it is read.
