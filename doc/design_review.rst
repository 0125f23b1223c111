Rattlesnake-TRAC design review
==============================

The plan was reviewed against the requirements by reading alone, working
concrete cases through it. Each row gives the failing case, its severity, the
fix that the design carries (or the reason for none) and the test or run that
covers it. Bench runs are named by their plusargs (``test=NAME``); flow runs
are recorded in ``runs/``. The state column says what has been run so far: "passes" means that the
named bench runs pass on the RTL of the commit that carries this table.

Findings R1 to R11
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Every register group gated with enables a cycle ahead: the
       ``pix_sof`` beat after an idle gap arrives at a closed gate and is lost;
       at half rate every beat is lost. Likewise an AHB address phase after an
       idle cycle and a one-cycle ``rec_ready`` pulse.
     - high
     - Port capture registers (pixel input and flags, AHB address phase,
       record link) run ungated; gating starts at the second stage.
     - ``test=idle`` (``pix_sof`` after 100 idle cycles with a window on
       row 0, one-cycle gaps, AHB write after an idle cycle, one-cycle
       ``rec_ready`` pulse), ``test=halfrate``
     - passes
   * - R2
     - A two-word vector write with the predictor reading or writing back
       star k between the words leaves a torn vector.
     - high
     - Multi-word writes are staged and applied in one cycle; a per-star bit
       says the vector is already moved to this frame, and the predictor's
       write-back is applied only while it is clear; per-frame copies of the
       rate and geometry.
     - ``test=host`` (write of star k swept across a frame start, one cycle a
       step; afterwards the vector is the new one or the old one rotated)
     - passes
   * - R3
     - A reset of one domain alone replays the last AHB request or invents
       one (toggle handshake, cleared on one side only).
     - high
     - Four-phase handshake; either reset clears its own side and the other
       side sees it through a synchronizer; no request is accepted until
       ``req`` has been seen low; every request answered exactly once, ERROR
       when not executed; ``rst_n`` at least 11 core cycles.
     - ``test=resets`` (each reset alone at its minimum length in every
       ``hclk`` cycle of a read and a write, then an access in the first
       cycle after release)
     - passes
   * - R4
     - Bank mapping from the row within the frame, and a shared window table,
       mix frames when frames follow back to back or end early.
     - high
     - Row sequence counter across frames picks the bank; each window carries
       origin, prediction, star and frame; entries are refilled only when
       free; unlanded windows are dropped at frame start.
     - ``test=frames`` (back-to-back frames, bottom-right window, windows on
       the last row, early end), ``test=backpressure`` (``rec_ready`` low
       across a frame change)
     - passes
   * - R5
     - A ``pix_valid`` gap after the first half of the word holding a
       window's last pixel delays the write and breaks the 44-cycle latency.
     - medium
     - A lone first half that a waiting window needs is written at once
       through ``A_BM`` and marked landed.
     - ``test=latency`` (all four alignments, gaps of 10 to 200 cycles,
       ``FIGURE window_latency_cycles``)
     - passes; 36 cycles
   * - R6
     - The projection had no image centre, so stars left of or above the
       boresight were rejected.
     - high
     - Projection adds the image centre (``CENTER_X``, ``CENTER_Y``).
     - ``test=geometry`` (boresight and one star in each quadrant)
     - passes
   * - R7
     - Origin round(p) - 3 puts the star up to one pixel off the window's
       centre.
     - medium
     - Origin floor(p - 3) on each axis.
     - ``test=geometry`` (spots at 100.0, 100.5 and 100.75 on each axis), the
       model's unit tests
     - passes
   * - R8
     - Five or six lanes cannot hold the 24-cycle lane interval, since the
       slab bus delivers one unaligned window every 6 cycles.
     - high
     - LANES is 3 or 4, chosen by cell count.
     - ``test=onerow`` (``FIGURE lane_interval_cycles``)
     - LANES = 3; 22 cycles
   * - R9
     - Four lanes do not fit below the slab register at the wings'
       mid-height.
     - high
     - Lanes fill the centre column above and below the slab register and
       may reach into the south band; each region's area is derived.
     - CI placement check (lane-region density)
     - r05: lane region 48.0% dense, 71% of lane cells inside; r08: 48.6%,
       72% inside
   * - R10
     - SRAM input hold binds at the slow corner (1.05 ns on ``A_DIN``); a
       delay cell sized at the fast corner leaves about -0.19 ns.
     - high
     - The banks are clocked early, from the port through a buffer chain
       and their clock gates, and take their inputs from rising-edge
       registers about 1.7 ns later (until r08: bank-local registers on the
       falling edge).
     - placed hold report on ``*/A_DIN*`` and ``*/A_ADDR*`` at both corners;
       sign-off hold check at the first full pass
     - r05: hold +3.06 ns slow, +3.47 ns fast at placement; r08 sign-off on
       the routed database: worst hold at any bank input +1.94 ns slow,
       +2.96 ns fast; r09 after the tree, early bank clocks: +1.28 ns into
       ``A_DIN`` at slow
   * - R11
     - With no root gate on the register file and read side, idle power is
       about 37% of full load.
     - medium
     - Root gate for every unit; write path gated per bank and by the
       registered ``pix_valid``; per-unit budget.
     - power estimate on the placed netlist at three loads; final power at
       the first full pass
     - see Power below

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - Windows A and B share a slab read of a word whose first half alone has
       landed; B needs the second half and takes the previous row's pixels.
     - high
     - Landing is tracked per half word; a window joins a read only if every
       pixel it needs from the word has landed, else the word is read again
       for it.
     - ``test=sharing``, Murphi message model
     - passes; Murphi models pass
   * - S2
     - Rotated vectors written back in Q1.15 lose a slow rotation (0.39 LSB
       a frame rounds to zero), so the star drifts out of its window.
     - high
     - Vectors are kept with 12 more fraction bits, cleared by a firmware
       write; the angle has 2^-32 rad resolution.
     - ``test=host`` (1.2e-5 rad a frame accumulates), model unit tests
     - passes
   * - S3
     - A vector write that crosses a frame start keeps a vector one rotation
       behind, and firmware cannot tell.
     - high
     - The vector's second word carries the frame it belongs to; a stale tag
       is rejected and counted, and ``FRAME`` is readable.
     - ``test=host`` (stale tag), R2's sweep
     - passes
   * - S4
     - The direction of the rotation was not defined, and the literal reading
       moves stars the wrong way.
     - high
     - v' = v - theta x v with axes and signs in the interface document.
     - ``test=geometry`` (hand-calculated physical case), model unit test
     - passes
   * - S5
     - Writing every lone first half at once keeps the write path at full
       activity at half rate, and takes read slots.
     - medium
     - A lone first half is written early only when a waiting window needs
       it.
     - ``test=halfrate`` and the half-rate power estimate
     - passes; see Power below
   * - S6
     - Back-to-back frames: a window ending on the frame's last pixel is
       dropped because the new frame's start is seen before its word lands.
     - high
     - The start-of-frame marker travels behind the last beats; the frame
       starts when it leaves the write stage.
     - ``test=frames`` (window on the last pixel, next ``pix_sof`` in the
       following cycle)
     - passes

Closure findings
----------------

The sign-off of r08, the first layout meant for sign-off, gave the findings
below. Each row names the run or test that shows its state.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - C1
     - The ungated clock root draws 2.92 mW at every load, through delay
       buffers that bring the bank clocks to the registers' latency and
       delay the capture and port registers.
     - high
     - Banks clocked early from the port, taken off the tree builder; no
       capture-clock delay; the tree built without the builder's latency
       balancing (``-no_insertion_delay``); port registers delayed by chains
       high in their branch; the clock plan in the interface document.
     - clock-tree power estimate, root buffer count, ``make power-final``
     - r11 routed: clock root 1.680 mW with 71 delay buffers; r17/eco
       routed: no builder delay buffers, 133 port delay cells, clock root
       1.173 mW (``make power-final``), flops at 1.080 to 3.484 ns at slow;
       r18/eco (release 1.0): 143 port delay cells, clock root 1.275 mW,
       flops at 1.077 to 3.480 ns at slow. Open: the port delay chains are
       delay chains in the ungated part, which the plan rules out
   * - C2
     - Half-rate power 81.0% of full load: the scheduler's root gate is open
       in 92% of the cycles at every load.
     - high
     - Scheduler and lane clock gates that follow work, not occupancy
       (586a43c), and the clock root of C1.
     - ``make power-estimate`` at three loads
     - open after three attempts: r11 routed 80.9%, r12 tree 74.1%, r17/eco
       routed 71.1% (idle 33.9%), r18/eco routed 71.7% (idle 35.3%); the
       line buffer keeps 59% of its full-load power at half rate and the
       clock root is 73% of idle
   * - C3
     - Setup -0.336 ns in the scheduler through the pick's row and word
       compare.
     - high
     - The rank search takes the pick's sharers registered a cycle earlier
       (4e40e42). Repair's chains of rebuffer cells removed after the tree
       (r12: 31 in series on one entry gate enable), and the clock gates
       fixed in place while the tree is built (r15: the builder moved the
       scheduler's root gate 250 um from its enable logic).
     - the scheduler synthesized alone at the slow corner; bench
       ``test=latency`` and ``test=onerow``; sign-off slack
     - r15 sign-off setup -0.772 ns on the root gate enable alone; r17/eco
       sign-off: slack passes at every mode and corner; r18/eco sign-off
       (release 1.0): setup +0.090 ns, hold +0.043 ns
   * - C4
     - Func-mode scan link and hold misses between falling-edge bank
       registers on hand-split clocks; the first falling-edge register of
       chains 0 to 6 cannot be loaded with a value of its own.
     - high
     - No falling-edge register is left (eaddc58).
     - ``make scan-shift``, sign-off slack
     - r11/eco: every chain shifts as deep as it holds flops; sign-off
       hold met at every corner
   * - C5
     - Capacitance 368.6 fF on a bank data gate and two slab multiplexers;
       clock-pin slew 164.3 ps at typical on port-delay buffers.
     - medium
     - The gate and split buffers are gone with C4; the ECO stage repairs at
       the sign-off's parasitics, upsizes slow clock buffers and puts a
       buffer beside every bank input pin over 0.45 ns at slow.
     - sign-off electrical and clocks
     - r15/eco: 19 ``A_DIN`` pins over (up to 1.727 ns) and hclk port skew
       0.715 ns against 0.6; r17/eco sign-off: electrical and port skew
       pass, clock-pin slew 152.81 ps at typical on 6 pins behind one port
       delay buffer. Port delay chains end in a buffer of their branch
       driver's size (6a78219). r18/eco sign-off: electrical passes, port
       skew 0.377 ns (core_clk) and 0.159 ns (hclk), clock-pin slew 110.86
       ps; closed
   * - C6
     - One LVS short between two lane nets that the router did not report:
       two Via1 cuts of different nets exactly 0.22 um apart, which the
       kit's Magic input merges.
     - high
     - Different-net cut spacing of 0.23 um on Via1 to Via4 in the router.
     - sign-off LVS
     - r11/eco sign-off: LVS clean
   * - C7
     - No Metal5 straps in the core (PDN-0179), while the specification's
       grid uses Metal5 and TopMetal1: straps over the rails took the rails'
       via stacks.
     - medium
     - Straps between the rails, and TopMetal1 straps at the core's east and
       west edges.
     - pdngen log, sign-off grid and IR
     - r11: no PDN-0178 or PDN-0179; r11/eco sign-off: IR drop VDD 1.01 mV,
       VSS 0.94 mV (0.08% each), grid passes
   * - C8
     - The ECO stage repaired on the flow's parasitics, outside
       ``make signoff``.
     - medium
     - ``make eco`` reads the sign-off's per-corner SPEF and runs inside
       ``make signoff``.
     - the ECO's logs
     - r08 copy: setup -0.595 to +0.137 ns, hold fast -0.156 to -0.055 ns
       (flow extraction after the ECO)
   * - C9
     - A window needing only the second half of a word was dropped after a
       lone first half of the word was written.
     - high
     - Drops by the columns actually written (4e40e42).
     - ``half_frame`` and race frames of the backpressure run
     - passes
   * - C10
     - The plan's unit table gave planned sizes only.
     - low
     - Measured sizes beside planned ones, and what makes up the scheduler.
     - plan, Units
     - done (r08, r09)

Gated trunk findings
--------------------

The gated trunk of release 1.1 (every register behind two gate levels, the
first beside the clock ports) changes the architecture, so its plan was
worked through the same way before it was run. The rows give the failing
case, the fix, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - T1
     - Unit enables moved to a gate beside the port arrive too late. On
       r18 the scheduler's ``root_enable`` reaches its gate at 8.10 ns at
       slow after its row and word compares, and ``early_need`` reaches the
       write gate at 7.92 ns; a gate beside the port is clocked at about
       0.3 ns, so both would miss by more than 0.5 ns.
     - high
     - Trunk gates take enables made of registers alone, wider than the
       unit's exact enable; the exact enables move to the second-level
       gates of the registers that they served.
     - clock-tree database of each run (setup at the trunk gates)
     - r20 after the tree: the scheduler's trunk gate is the worst
       endpoint at +0.14 ns at slow
   * - T2
     - A wider trunk enable clocks registers that sat on the unit clock in
       cycles that the old gate left closed. In the finalizer, the unit
       gate now also opens for a queued or held record, and its lane turn
       pointer would rotate in those cycles and change the grant order.
     - high
     - Registers that sat on a unit clock get a control gate with the
       unit's old exact enable wherever the trunk enable was widened
       (finalizer, scheduler); elsewhere the control gate is always open
       and the trunk enable is unchanged.
     - every bench run against the model; no run targets an extra clock
       of the turn pointer, so this rests on the exact enable
     - passes
   * - T3
     - The write-event flags cleared on the write clock keep the write
       gate open in 75% of the cycles at half rate, where beats come in
       50%.
     - medium
     - The flags move to a gate of their own under the always-open trunk
       gate; the write trunk gate opens on beats and held halves only.
     - ``make power-estimate``, open share of the write branch
     - r20 tree: counters' gate open in 100% and 50% of the cycles
   * - T4
     - Gating the pixel register with a registered enable loses the first
       beat after a gap (R1).
     - high
     - The pixel register's gate takes ``pix_valid`` from the port, and the
       record register's gate the pop, which contains ``rec_ready``.
     - ``test=idle``, ``test=halfrate``, ``test=backpressure``
     - passes
   * - T5
     - Equal gate depth is not equal arrival. A second-level gate with few
       flops has no leaf tree, and a trunk gate with a short distribution
       reaches its second level early: on r20 ``in_valid`` is clocked at
       1.72 ns and the reset register at 0.57 ns at slow, against a mean of
       2.81 ns, and the port skew window is 0.5 ns.
     - high
     - The builder's latency balancing (r21i) put 345 delay buffers into
       the ungated trunk (0.568 mW) and is not used. Instead a buffer beside
       each gated trunk gate lowers the deep branches' arrival, and the port
       registers' second-level gates sit in the trunk row, so that their
       gated nets reach the flops late; ``in_valid`` stays off the data
       gate (r22).
     - clock-tree database, port skew; the sign-off's port skew
     - r27/eco: 1.529 ns at slow, from the reset register (0.586 ns
       against a mean of 2.116 ns) alone beside its always-open gates.
       Since r30 the reset register loads from the write path's event gate
       (opened while ``rst_n`` is low) and chain ends are chosen on the
       tree (T10): r30/eco/size passes at 0.449 ns at slow, at a record
       output register, r33/eco/size/eco at 0.488 ns and
       base/eco/size/eco (r34) at 0.482 ns, at ``u_linebuf.in_valid``
   * - T6
     - The banks behind two gate levels lead the registers by less: 1.77
       ns against a mean of 2.81 ns on r20, under the 1.05 ns hold of
       ``A_DIN`` at slow with the data path included.
     - medium
     - Hold repair on the bank data pins at both corners.
     - hold into ``A_DIN`` after the tree
     - r20: worst ``A_DIN`` hold +0.03 ns at slow after repair
   * - T7
     - A scheduler trunk enable on any valid entry is open in 92% of the
       cycles at both rates (0.185 mW at half rate on r20's tree).
     - medium
     - The trunk gate opens for entries that are settling, current, passed
       or holding a lane, and for a row step from the line buffer, the only
       event that makes a waiting entry current.
     - ``make power-estimate``
     - r21 tree: open in 23.9% of cycles at half rate; r25 and later: a
       current entry opens it only after a write-path step or with a lane
       free
   * - T8
     - The builder gives every clock net a root and two leaf buffers, also
       an always-open net whose sinks sit beside its gate, and those run in
       every cycle (0.095 mW of tree on the register file's always-open
       branch of r25).
     - medium
     - Always-open second-level gates and their flops sit in the trunk row,
       and their nets are driven directly after the tree
       (``flow/free_branches.tcl``).
     - ``make power-estimate``, idle
     - r26 tree: idle 9.0%
   * - T9
     - Masking the pixel and AHB write data with their valid signals moves
       the bench's random toggles from the closed registers' inputs to the
       masking gates, which draw more (r26: the line buffer's logic 0.114
       mW at half rate).
     - low
     - No masking; the closed gate holds the register.
     - ``make power-estimate``, half rate
     - r27 tree: half rate 63.6%
   * - T10
     - A scan chain's end registers take ``scan_in`` or drive ``scan_out``,
       whose budgets hold in the functional mode too, so the sign-off
       counts them as port registers. The stitch picks them before the tree
       exists, and on r27/eco two chains started in small groups near the
       trunk row: ``u_regs.u_req_sync.q`` and ``u_regs.moved[2]``, 1.0 and
       0.52 ns ahead of the mean at slow.
     - high
     - After the tree, each chain end more than 0.25 ns from its clock's
       mean moves to the nearest register along the chain within it, by
       scan data pins only (``flow/scan_ends.tcl``).
     - ``scan_ends.txt`` of each run, ``check_scan`` on the tree database,
       ``make scan-shift``, the sign-off's port skew
     - r30: 10 ends moved on the tree; no port register over the window
       at the sign-off of r30/eco/size
   * - T11
     - The ECO stage times the nets that it creates or reroutes on the
       global router's estimate and reports its result on its own
       extraction, which reads optimistic: r27/eco came out at +0.104 ns
       there and -0.318 ns at the sign-off, on a ``sg13g2_nor3_1`` and a
       ``sg13g2_nand4_1`` driving 75 and 50 fF.
     - high
     - A second ECO round on the sign-off's extraction of the repaired
       layout sizes cells and swaps pins only, so that every net keeps its
       extracted parasitics (``make eco-size``, inside ``make signoff``).
     - the sign-off's setup slack after the round
     - r27/eco/size: +0.151 ns at slow at the sign-off (three cells
       resized, one pin swap)

Release 1.2 findings
--------------------

Release 1.1 was reviewed again at the corners that its verification plan
left open: a window whose first word is overwritten before it settles, the
surviving mutants of the sign-off's draw, and the counter corners. Each
corner was first given a rule in the interface document and then a run that
reaches it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - V1
     - A window whose entry is still held by its star's window of the
       previous frame (records held back, rows short of that window) is
       filled two rows after its bottom row, in a ``pix_valid`` gap. The
       scheduler compares only later write events with a window, so it is
       read with row 8's pixels in its top row and gives a record.
     - high
     - A window predicted after the row below its bottom row has begun is
       dropped and counted at once (RTL 47929f6, interface Drops and
       errors).
     - ``test=races`` (late frames, one-beat rows faster than the
       predictor), the overwrite monitor and its fault ``late``
     - fails on release 1.1, passes since 47929f6
   * - V2
     - The request race of the backpressure run (a read requested as the
       next row writes its word) met only the entries of stars 6 to 10, so
       a lost kill term on entry 14 (mutant 16) gave no failing run.
     - medium
     - None in the design; the race frame runs once for every star.
     - ``test=races``
     - passes, mutant 16 caught
   * - V3
     - Rows of one beat are legal line errors. A one-beat bottom row has
       passed before a group's lanes are all taken, and a run of one-beat
       rows writes in every cycle, which holds every read back (latency 183
       cycles), since the banks are single-ported and writes never wait.
     - low
     - The interface's Latency section holds the group and latency bounds
       to windows whose bottom row carries their last pixel and after
       which no run of one-beat rows begins within 16 beats.
     - ``test=races`` (``short_row_frames``), records checked
     - passes
   * - V4
     - Counter saturation at 65,535 and a firmware write in the cycle of a
       counter step or a row error were met only by chance.
     - medium
     - None in the design. ``REJECT_COUNT`` cannot meet its own write,
       since both happen in the execute cycle of a transfer (interface
       rule).
     - ``test=saturation`` in ``make monitor``, the write sweeps of
       ``test=host``, the register monitor and four planted faults
     - passes
   * - V5
     - Release 1.1 was rebuilt with the routing gate raised from the flow's
       0.1 ns to 0.25 ns on the command line, so its rebuild command was
       not the flow's own.
     - low
     - The flow's gate is 0.25 ns, with its reason in ``flow/config.mk``
       (two ECO rounds took r27 from -0.206 ns at global route to +0.151 ns
       at the sign-off).
     - the rebuild of release 1.1 and run r31
     - see runs/index.rst
   * - V6
     - The trunk gates move to the trunk row after global placement, and
       their enable cells stay where the placer left them. The write trunk
       gate's enable takes ``pix_valid`` and ``rst_n`` from the ports, and
       on r31 its last two cells sat 340 um above the gate and the ports:
       ``rst_n`` reached the gate at -0.27 ns after global route, which
       stopped the run at the routing gate.
     - high
     - Enable cells on paths from input ports into a trunk gate are placed
       beside the gate (``flow/trunk_enables.tcl``, after the trunk gates).
     - the global-route slack of r32
     - see runs/index.rst
   * - V7
     - Mutants 11, 13 and 31 of the sign-off's draw survive every run. 13
       opens an unused slot of lane 0 and 31 widens ``readable`` of entry 2
       where it is never used; 11 loses a sharer of a read only where lanes
       are busy, where read order and drops are free.
     - low
     - None in the design or the draw. Invariant proofs for 13 and 31
       (``make proofs``), three tests each from the ports.
     - ``make proofs``, ``test=onerow`` (mutant frames), ``test=races``
       (arrival frames)
     - proofs pass; the three mutants survive, 27 of 30 caught
   * - V8
     - The first ECO round repairs hold on the global router's estimate of
       the nets that it changes, and the sizing round on the sign-off's
       extraction adds no buffer. On r32/eco/size two bank data pins
       (``A_DIN[17]`` of bank 3) came out 10 ps short of hold at fast, and
       the one-go ``make signoff`` of r32 failed.
     - high
     - A last repair round on the sign-off's extraction of the sized
       layout (``make eco-last``, in ``make signoff`` since 701e60c), which
       makes no edit when nothing fails.
     - the sign-off of r32/eco/size/eco
     - SIGNOFF PASS on r32/eco/size/eco (hold +0.037 ns)
   * - V9
     - A window held over two or more frame starts (``rec_ready`` low, or
       a run of one-beat frames) is measured with the THRESHOLD and
       GATE_LIMIT of a later frame, since two copies were chosen by bit 0
       of the window's frame number.
     - high
     - Every window carries its frame's copies from prediction to record
       (RTL e9414ec).
     - ``test=backpressure`` and ``test=races`` (held-window rounds)
     - fails on release 1.1 and r32, passes since e9414ec
   * - V10
     - A transfer presented in the first ``hclk`` cycle after a fabric
       reset while ``rst_n`` is asserted gets OKAY, because the slave's
       synchronizer of ``core_running`` reset to 1.
     - high
     - The slave's synchronizers of core signals have no reset (RTL
       e9414ec).
     - ``test=resets`` (release sweep around the address phase)
     - fails on release 1.1 and r32, passes since e9414ec
   * - V11
     - ``scan_en`` is held by case analysis in both modes and is a setup
       false path in the flow, so its change between shift and capture is
       timed nowhere, and the views give its pin no arc.
     - medium
     - Not timed at speed. The interface and integration notes state one
       shift cycle of settling before a capture edge and one of holding
       after it, and ``make scan-en`` checks them on the routed layout.
     - ``make scan-en``, ``make scan-en-test``
     - listed as a miss; SCAN_EN PASS on r33/eco and on
       base/eco/size/eco (r34)
   * - V12
     - On r33/eco six clock pins of two scheduler entries' content flops
       read up to 176.87 ps at typical (limit 150). Each entry's content
       gate clocks 107 flops since e9414ec, and the leaf drivers are the
       largest buffer already.
     - high
     - The ECO's repair rounds split a clock leaf that is still over the
       slew bound at the largest buffer: the loads away from the driver go
       to a new buffer of the same cell at their centre, fed from the
       leaf's input net (``flow/eco.tcl``, ``split_clock_leaves``).
     - the sign-off's ``clocks`` check
     - r33/eco/size/eco: both leaves split in the last round, ``clocks``
       16 of 16 passed, worst flop clock pin 146.68 ps at typical
   * - V13
     - ``make signoff`` with its defaults (variant ``base``, 8 threads) on
       release 1.2's tree failed the clock-pin slew: 152.62 ps at typical
       at ``u_sched.g_entry[15].last_word[0]``, 7 of 9,947 pins over 150.
       The ECO chose the leaves to mend by their slew at the slow corner
       against 0.19 ns, and the ratio of the two corners' slews differs
       from leaf to leaf (1.12 to 1.51 on the leaves read).
     - high
     - The ECO's repair session loads the typical corner and reads the
       sign-off's typical extraction, and upsizes or splits every clock
       buffer whose loads are over 0.14 ns at typical (``flow/eco.tcl``,
       f5e4057).
     - ``make signoff`` in one go with its defaults; the sign-off's
       ``clocks`` check
     - r34 (base/eco/size/eco): ``clocks`` 16 of 16 passed, worst flop clock
       pin 140.32 ps at typical

Power
-----

R11 and S5 rest on the power estimate (Rattlesnake-TRAC power estimate),
which runs the bench's full-load, half-rate and idle cases on the placed
netlist. Two estimates have been made:

.. list-table::
   :header-rows: 1

   * - Placed run
     - Idle / full load
     - Half rate / full load
     - Flops behind a gate
   * - r04
     - 17.3%
     - 83.8%
     - 99.3%
   * - r05
     - 13.3%
     - 69.1%
     - 99.3%
   * - r06
     - 12.6%
     - 68.9%
     - 99.3%
   * - target
     - at most 15%
     - at most 65%
     - at least 90%

Between r04 and r05 the pixel register stopped loading an idle port and the
scheduler's waiting entries stopped being clocked in every cycle; in r06 the
AHB address-phase register stopped following other slaves' transfers (run
records r05 and r06). Half rate still misses its target by 3.9 points. The line buffer falls
to 59% of its full-load power at half rate and the scheduler to 82%, so the
next gating step is in the scheduler's lane-holding entries and its root
clock, which still run in every cycle while any window is open.
