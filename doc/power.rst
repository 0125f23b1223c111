Rattlesnake-TRAC power
======================

The power of ``trac`` is measured at three loads at the typical corner
(1.20 V, 25 C), with activity from a gate-level simulation of the
testbench's own runs. The measurement that counts is made on the routed
database of a flow variant, with its clock tree and with parasitics
extracted from its wiring (``make power-final``). An estimate on the placed
netlist with placement parasitics (``make power-estimate``) is kept for
work before routing. The sign-off measures only the full load. The idle
and half-rate loads and their ratios to the full load are measured only
here.

Loads and targets
-----------------

Full load is the sustained 16-star workload at two pixels a cycle. Each load
is taken over the window that its bench run marks with ``FIGURE`` stamps
(Rattlesnake-TRAC verification, section Runs).

.. list-table::
   :header-rows: 1

   * - Load
     - Bench run
     - Window (ns)
     - Cycles
   * - Full load
     - ``+test=workload``
     - 7,182 to 561,617
     - 73,728
   * - Half rate, 16 stars
     - ``+test=halfrate``
     - 7,162 to 746,408
     - 98,304
   * - Idle between frames, clocks running
     - ``+test=idle``
     - 295,864 to 340,984
     - 6,000

The specification's targets are given in the next table. The ratios are
taken on standard-cell power only. The SRAM macros are left out of them and
reported on their own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - idle / full load
     - at most 15%
   * - half rate / full load
     - at most 65%
   * - flops behind a clock gate
     - at least 90%

Final netlist
-------------

The figures of this section come from ``make power-final`` on the routed
database of run r08 (``6_final.odb`` of variant ``base``, RTL 8484728, flow
of commit c0d480a), with the testbench of commit b1d6f0f, before the ECO
stage. Its netlist holds 9,795 flops, 203 clock gates and 8 SRAM macros. The
clock tree is built from ``sg13g2_buf_4`` and ``sg13g2_buf_8`` with 334 delay
buffers. The r07 column is the same measurement on the first routed
database, whose tree used ``sg13g2_buf_16`` throughout.

Power per unit in mW. Cells that the flow added in data paths are counted
in the unit of the cell that drives them, and clock tree cells in the unit
of the gate above them. The clock root row holds the tree between the
clock ports and the first gate or ungated flop. The port row holds the
input and output buffers and the buffer tree of ``scan_en``, which is
constant in these runs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Full load
     - Half rate
     - Idle
   * - Host interface (``u_ahb``)
     - 0.081
     - 0.081
     - 0.082
   * - Register file (``u_regs``)
     - 0.089
     - 0.075
     - 0.061
   * - Star predictor (``u_predict``)
     - 0.215
     - 0.109
     - 0.004
   * - Line buffer (``u_linebuf``)
     - 3.736
     - 2.183
     - 0.235
   * - Window scheduler (``u_sched``)
     - 1.219
     - 1.129
     - 0.006
   * - Lane 0 (``g_lane[0].u_lane``)
     - 0.673
     - 0.624
     - 0.004
   * - Lane 1 (``g_lane[1].u_lane``)
     - 0.329
     - 0.202
     - 0.004
   * - Lane 2 (``g_lane[2].u_lane``)
     - 0.109
     - 0.209
     - 0.004
   * - Finalizer (``u_final``)
     - 0.076
     - 0.056
     - 0.039
   * - Top level
     - 0.006
     - 0.006
     - 0.006
   * - Clock root
     - 2.924
     - 2.924
     - 2.924
   * - Port buffers
     - 0.044
     - 0.099
     - 0.061
   * - Standard cells
     - 9.500
     - 7.698
     - 3.429
   * - of which clock group
     - 5.518 (58.1%)
     - 5.119 (66.5%)
     - 3.023 (88.2%)
   * - SRAM macros
     - 0.144
     - 0.067
     - 0.001

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r07
     - Target
     - Result (r08)
   * - idle / full load
     - 36.1%
     - 41.4%
     - at most 15%
     - FAIL
   * - half rate / full load
     - 81.0%
     - 84.5%
     - at most 65%
     - FAIL
   * - flops behind a clock gate
     - 99.3% (9,731 of 9,795)
     - 99.3%
     - at least 90%
     - PASS

Both ratios are missed. The bench passed on the netlist in all three runs,
and every load annotated all but two pins.

Where the power goes
--------------------

The clock tree is the largest item at every load. In r08 its cells draw
5.27 mW at full load and the root alone 2.92 mW at every load, against 0.40
mW for the whole clock group of the placed estimate of r06. The branch
analysis below was made on r07, whose root drew 4.83 mW; the split of its
tree is given first (mW).

.. list-table::
   :header-rows: 1

   * - Tree cells
     - Cells
     - Full load
     - Half rate
     - Idle
   * - Root, tree buffers
     - 68
     - 2.175
     - 2.175
     - 2.175
   * - Root, delay buffers
     - 114
     - 2.646
     - 2.646
     - 2.646
   * - Below gates, tree buffers
     - 3,569
     - 2.498
     - 2.014
     - 0.006
   * - Below gates, delay buffers
     - 242
     - 1.369
     - 1.274
     - 0.000

The root runs in every cycle, so its 4.83 mW is 44% of the half-rate power
and 90% of the idle power. The 9,705 flops and macros on ``core_clk`` sit
17 to 29 cells from the port, up to 23 of them delay buffers. The ungated
port registers are behind 9 delay buffers, and the bank macro gates behind
22 or 23.

Below the root, a clock branch is a gate with the tree cells, flops and
macros below it down to the next gate. The branches that draw the most at
half rate are listed below. The pulse columns give the share of cycles in
which the gate passed a clock edge, and the useful columns the share of
cycles in which that edge changed a flop anywhere below the gate (``make
power-pulses``).

.. list-table::
   :header-rows: 1

   * - Branch
     - Full (mW)
     - Half (mW)
     - Pulses full
     - Pulses half
     - Useful full
     - Useful half
   * - ``u_sched.u_root_gate``
     - 1.505
     - 1.499
     - 92.2%
     - 91.9%
     - 1.6%
     - 1.0%
   * - ``u_linebuf.u_write_gate``
     - 0.806
     - 0.599
     - 100.0%
     - 75.0%
     - 100.0%
     - 75.0%
   * - ``u_linebuf.u_stage_gate``
     - 0.750
     - 0.378
     - 50.0%
     - 25.0%
     - 50.0%
     - 25.0%
   * - ``g_lane[0].u_lane.u_unit_gate``
     - 0.293
     - 0.329
     - 18.4%
     - 20.8%
     - 1.7%
     - 0.8%
   * - ``g_lane[0].u_lane.g_slot[3].u_slot_gate``
     - 0.199
     - 0.184
     - 14.8%
     - 13.7%
     - 0.2%
     - 0.1%
   * - ``g_lane[0].u_lane.g_slot[2].u_slot_gate``
     - 0.164
     - 0.127
     - 12.3%
     - 9.6%
     - 0.1%
     - 0.0%
   * - ``g_lane[0].u_lane.u_partial_gate``
     - 0.107
     - 0.126
     - 17.2%
     - 20.2%
     - 0.5%
     - 0.2%

Three parts of the design keep their power at half rate:

- The scheduler's root gate is open while any entry is valid, and the
  predictor fills the entries at frame start. Its clock runs in 92% of
  cycles at either rate, but only in 22.5% (full) and 23.9% (half) of
  cycles does it open a gate below or change one of its own flops. The entries that hold a lane open their own gates
  in every cycle until their last slab is read, which takes twice as long
  at half rate.
- Each lane's unit, partial-sum and slot clocks run in every cycle while
  the lane holds or collects a window. A window is held twice as long at
  half rate, so the lanes draw 1.508 mW at full load and 1.415 mW at half
  rate.
- The line buffer's write clock runs in 75% of cycles at half rate, where
  beats come in 50%, because the write-event flag (``write_valid``) is
  cleared on that clock in the cycle after each write.

The line buffer as a whole falls to 59% of its full-load power. Registers
that draw as much at half rate as at full load include ``u_sched.seq_seen``,
``u_sched.lane_assign``, ``u_sched.lane_abort``, ``u_sched.drop_inc``,
``u_sched.g_entry[*].next_word`` and the lanes' partial sums, slot flags and
expected-word counters.

Measures not yet taken
~~~~~~~~~~~~~~~~~~~~~~

The following changes follow from the branch analysis. None is in the RTL
at freeze, and their savings are estimates scaled from r07's branch power
and gate activity, not measurements.

- Scheduler root gate: open it from each entry's own activity (valid and
  holding a lane, unsettled, on the current row or passed) and from a row
  step or frame start, instead of from any valid entry. The root clock would
  run in about 23% of cycles instead of 92%. About 1.1 mW at full load and
  at half rate on r07's tree.
- Scheduler entries that hold a lane: clock them only on a commit, release,
  drop, write event or row step. Up to 0.4 mW more.
- Lanes: gate the partial-sum and slot clocks with the lane's slab select
  rather than with the whole collection, up to 1.3 mW over three lanes. The
  select is not registered a cycle ahead, so its enable timing must be
  checked first.
- Line buffer: take the write-event flags off the write clock, so that it
  runs only on beats. About 0.2 mW at half rate.
- Clock root: the tree builder's delay buffers on the ungated root (334 in
  r08) balance the gated branches and draw power in every cycle. A tree
  without them (r08, ``-no_insertion_delay``) missed timing. Even with every
  change above, the ratios need a root below about 0.9 mW for the half-rate
  target and about 0.3 mW for the idle target.

Placed estimate
---------------

The estimate of run r06 (commit c241975, three lanes, 9,795 flops, 203
clock gates and 8 SRAM macros, bench of commit b1d6f0f) gave the figures below in mW. No clock tree had been
built, so the clock group holds only the gates and the cells on clock nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Full load
     - Half rate
     - Idle
   * - Standard cells
     - 3.950
     - 2.720
     - 0.498
   * - of which clock group
     - 0.399
     - 0.348
     - 0.088
   * - SRAM macros
     - 0.144
     - 0.067
     - 0.001
   * - Ratio to full load
     -
     - 68.9% (FAIL)
     - 12.6% (PASS)

Earlier estimates, each on its own placed run, are kept in the run records
(r04: idle 17.3%, half rate 83.8%; r05: 13.3% and 69.1%). Between r04 and
r05 the pixel register stopped loading an idle port and the scheduler's
waiting entries stopped being clocked in every cycle. Between r05 and r06
the AHB address-phase register stopped following transfers to other
slaves.

The estimate on the placed database of variant ``full`` (the RTL of r05)
gives 26.3% at idle and 69.1% at half rate. There the pixel register
(``u_linebuf.in_data``) draws 0.365 mW at idle, against 0.138 mW on the
routed database of the same variant. Its flops sit on the unbuffered
``clk`` net of the placed database, with a clock slew of 0.26 ns, against
0.04 ns behind the clock tree. The estimate of r06 gave 0.230 mW at idle
for the whole line buffer, and the reason for the difference between the
placed databases of r05 and r06 has not been found.

Method
------

Netlist
  The database is copied to the run folder first, because the flow may
  rewrite it. OpenROAD writes a Verilog netlist from the copy, without the
  fill cells, which have no pins. Antenna diodes stay in.

Activity
  The bench ``trac_tb`` is compiled with Verilator around the netlist. The
  standard-cell models are generated by Yosys from the kit's typical Liberty
  at run time. The clock gate ``sg13g2_slgcp_1``, which has no kit model, is
  modelled as a latch that is open while ``CLK`` is low, with
  ``GCLK = CLK & latch``. The SRAM uses the kit's behavioural model. A
  wrapper module dumps a VCD of ``dut`` over each window. The window stamps
  are taken from the bench's run of the same case against the RTL, and the
  gate-level run must print the same stamps. ``scan_en`` is tied to 0 by
  the bench, so the scan multiplexers and gate test enables are inactive.

Parasitics
  For the final netlist, OpenRCX extracts the routed database with the
  platform's rules (``IHP_rcx_patterns.rules``, which holds one corner, the
  typical one), and the result is written as SPEF and read back. Clocks are
  propagated. The placed netlist uses the platform's wire RC and placement
  estimates. As a check on the extraction, the idle load of the routed
  database of ``full`` gives 5.38 mW with extracted parasitics and 4.48 mW
  with placement estimates.

Power
  OpenROAD reads the typical standard-cell Liberty and the SRAM's typical
  view and the functional constraints, reads the VCD with ``read_vcd`` and
  reports the power of every instance and the activity of every clock
  gate output. The run fails if any load annotates less than 90% of pins.

Gated flops
  Each flop's clock pin is traced back through buffers and inverters. It is
  counted as gated when the trace ends at a ``sg13g2_slgcp_1`` output.

Units and branches
  The clock networks are traced forward from ``clk`` and ``hclk`` through
  buffers, inverters and gates. A cell without a unit name is given the
  unit of the gate above it when it is on a clock network, and otherwise
  the unit of its driver. The per-group, per-branch and per-register tables
  are written to ``detail.txt`` in the run folder.

Clock pulses
  ``make power-pulses`` reads the VCDs of the full and half-rate loads of a
  final run. For every gate on ``core_clk`` it counts the cycles with a
  pulse at the gate output and those in which a flop below the gate
  changed at that edge. A pulse that changed nothing could have been left
  out without a change of function, so the useful share is a lower bound
  on the clock that each branch needs.

Checks of the report step
~~~~~~~~~~~~~~~~~~~~~~~~~

The report step was run on the final run of ``full`` with limits moved
through make variables. With the idle limit at 50% and the half-rate limit
at 90% every target passed and ``make`` exited with 0. With the half-rate
limit at 80% it printed::

   half rate / full load    84.5%  target <= 80.0%  FAIL
   make: *** [scripts/power/power.mk:113: power-report] Error 1

With the gated-flop floor at 99.5% the gated-flop line failed in the same
way. ``make power-final POWER_VARIANT=nosuch`` stopped at the copy of the
missing database. A copy of the run with the ``Clock`` line removed from
one power log gave ``POWER ERROR: ... no Clock line in the power report``
and exit code 2. ``make power-pulses`` with a scope that is not in the VCD
gave ``PULSES ERROR: ... no signal 'clk'`` and stopped ``make``.

What the measurement leaves out
-------------------------------

- Glitches. The simulation has zero delay.
- The slow and fast corners.
- Scan shift and the AHB bus at any pattern other than the bench's.
- Idle with quiet inputs.
- Pads.

Running
-------

::

   make power-final                      # POWER_VARIANT=base
   make power-final POWER_VARIANT=full
   make power-pulses POWER_VARIANT=full  # after power-final
   make power-estimate

``POWER_VARIANT`` selects the flow variant (``base`` by default). The final
run reads ``6_final.odb`` of that variant (``POWER_FINAL`` overrides it) and
works in ``build/power/final_<variant>`` (``POWER_FINAL_RUN``). The estimate
reads ``3_3_place_gp.odb`` (``POWER_PLACED``) and works in
``build/power/run`` (``POWER_RUN``). ``POWER_IDLE_LIMIT``,
``POWER_HALFRATE_LIMIT`` and ``POWER_GATED_FLOOR`` hold the targets as
fractions. Both runs use at most four threads (``POWER_THREADS``). The final
run of ``full`` took 5.5 minutes, of which 3.3 minutes is the Verilator
build of the netlist and 40 seconds the extraction, and the estimate took
5 minutes.

Each run prints the per-unit table, the cell groups, the ratios and PASS or
FAIL for each target. The report step exits with 1 when a target is missed
or a load annotates less than 90% of pins, and with 2 when a log or report
cannot be read. Either stops ``make`` with an error.
