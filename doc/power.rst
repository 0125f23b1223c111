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

Release 1.3, routed netlist
---------------------------

Release 1.3 was measured with ``make power-final`` on the routed database
of run r34 after its three ECO rounds (variant ``base/eco/size/eco``,
built by ``make signoff`` with its defaults at f5e4057; RTL of e9414ec),
whose sign-off gives SIGNOFF PASS (run record r34). Power in mW at the
typical corner:

.. list-table::
   :header-rows: 1

   * - Unit
     - Full load r34
     - Half rate r34
     - Idle r34
     - Full / half / idle r33
   * - ``u_linebuf``
     - 3.389
     - 1.920
     - 0.078
     - 3.391 / 1.921 / 0.078
   * - ``u_sched``
     - 0.312
     - 0.216
     - 0.006
     - 0.312 / 0.216 / 0.006
   * - ``u_predict``
     - 0.196
     - 0.100
     - 0.004
     - 0.196 / 0.100 / 0.004
   * - lanes 0 to 2
     - 0.106
     - 0.060
     - 0.012
     - 0.106 / 0.060 / 0.012
   * - ``u_regs``, ``u_ahb``, ``u_final``, top
     - 0.261
     - 0.231
     - 0.195
     - 0.261 / 0.231 / 0.195
   * - clock root
     - 0.069
     - 0.069
     - 0.069
     - 0.069 / 0.069 / 0.069
   * - ports
     - 0.048
     - 0.067
     - 0.058
     - 0.048 / 0.067 / 0.058
   * - standard cells
     - 4.380
     - 2.662
     - 0.422
     - 4.383 / 2.663 / 0.422
   * - banks
     - 0.955
     - 0.475
     - 0.001
     - 0.955 / 0.475 / 0.001

On base/eco/size/eco idle is 9.6% and half rate 60.8% of full load,
against at most 15% and 65%, and every flop is behind a clock gate (9,947
of 9,947). The bank clock distribution below the bank trunk gate draws
0.286 mW at full load; the ECO's leaf split takes the two leaves of the
early bank clocks and the chain stage feeding each apart, as on r33 (run
records r33 and r34).

Release 1.2, routed netlist
---------------------------

Release 1.2 was measured with ``make power-final`` on the routed database
of run r33 after its three ECO rounds (variant ``r33/eco/size/eco``, flow
of 98dfe79 from the routed database on; RTL of e9414ec), whose sign-off
gives SIGNOFF PASS (run record r33). Power in mW at the typical corner:

.. list-table::
   :header-rows: 1

   * - Unit
     - Full load r33
     - Half rate r33
     - Idle r33
     - Full / half / idle r30
   * - ``u_linebuf``
     - 3.391
     - 1.921
     - 0.078
     - 3.263 / 1.857 / 0.078
   * - ``u_sched``
     - 0.312
     - 0.216
     - 0.006
     - 0.303 / 0.212 / 0.006
   * - ``u_predict``
     - 0.196
     - 0.100
     - 0.004
     - 0.190 / 0.097 / 0.004
   * - lanes 0 to 2
     - 0.106
     - 0.060
     - 0.012
     - 0.105 / 0.059 / 0.012
   * - ``u_regs``, ``u_ahb``, ``u_final``, top
     - 0.261
     - 0.231
     - 0.195
     - 0.246 / 0.217 / 0.182
   * - clock root
     - 0.069
     - 0.069
     - 0.069
     - 0.068 / 0.068 / 0.068
   * - ports
     - 0.048
     - 0.067
     - 0.058
     - 0.048 / 0.076 / 0.062
   * - standard cells
     - 4.383
     - 2.663
     - 0.422
     - 4.222 / 2.585 / 0.410
   * - banks
     - 0.955
     - 0.475
     - 0.001
     - 0.955 / 0.475 / 0.001

On r33/eco/size/eco idle is 9.6% and half rate 60.8% of full load, against
at most 15% and 65%, and every flop is behind a clock gate (9,947 of
9,947). The bank clock distribution below the bank trunk gate draws 0.290
mW at full load, against 0.219 mW on the first ECO chain's r33/eco, before
the ECO's leaf split took two leaves of the early bank clocks and the stage
feeding each apart (run record r33). The windows' 28 added bits (RTL
e9414ec) add flops to the scheduler entries, the predictor and the lanes.

Release 1.1, routed netlist
---------------------------

Release 1.1 was measured with ``make power-final`` on the routed database
of run r30 after both ECO rounds (variant ``r30/eco/size``, flow of
0a89160), whose sign-off gives SIGNOFF PASS (run record r30). Power in mW
at the typical corner, beside r27/eco (97f5cd7), whose layout met both
ratios but missed the sign-off on setup and on the reset register's port
skew:

.. list-table::
   :header-rows: 1

   * - Unit
     - Full load r30
     - Half rate r30
     - Idle r30
     - Full / half / idle r27
   * - ``u_linebuf``
     - 3.263
     - 1.857
     - 0.078
     - 3.216 / 1.834 / 0.078
   * - ``u_sched``
     - 0.303
     - 0.212
     - 0.006
     - 0.307 / 0.211 / 0.006
   * - ``u_predict``
     - 0.190
     - 0.097
     - 0.004
     - 0.190 / 0.096 / 0.004
   * - lanes 0 to 2
     - 0.105
     - 0.059
     - 0.012
     - 0.103 / 0.058 / 0.012
   * - ``u_regs``, ``u_ahb``, ``u_final``, top
     - 0.246
     - 0.217
     - 0.182
     - 0.256 / 0.227 / 0.196
   * - clock root
     - 0.068
     - 0.068
     - 0.068
     - 0.068 / 0.068 / 0.068
   * - ports
     - 0.048
     - 0.076
     - 0.062
     - 0.045 / 0.084 / 0.055
   * - standard cells
     - 4.222
     - 2.585
     - 0.410
     - 4.184 / 2.579 / 0.418
   * - banks
     - 0.955
     - 0.475
     - 0.001
     - 0.955 / 0.475 / 0.001

On r30/eco/size idle is 9.7% and half rate 61.2% of full load, against at
most 15% and 65%, and every flop is behind a clock gate (9,339 of 9,339).
Against release 1.0 the clock root fell from 1.275 to 0.068 mW, the three
buffers of each trunk and a clock-load cell, and idle power from 1.752 to
0.410 mW. Full load fell from 4.962 to 4.222 mW, less than the root, since
the write path's distribution now runs behind its trunk gate in every beat
and the line buffer draws 3.263 mW against 2.868 mW. The reset register
left its always-open gate for the write path's event gate in r30, which
took the top's 0.015 mW always-open gate off the idle path. What stays at
idle is the always-open part: the register file's synchronizers and
pending gate, the AHB address phase and response, the trunk and its gates'
clock pins, and the port buffers, which follow the bench's random data.
The r27 column was measured the same way on r27/eco.

At half rate the write trunk gate is open in every cycle, because
``pix_valid`` alternates and its enable takes the port, the beat after it
and a held half. Its own distribution (0.106 mW) and the branch of
``in_valid`` and the write events (0.113 mW at full load, 0.131 mW at half
rate) do not halve. The scheduler's trunk branch (0.083 and 0.088 mW) does
not halve either, since its trunk gate follows the entries at work, which
take the same share of a frame at both rates.

Release 1.0 by clock branch
---------------------------

Release 1.0 (run r18 after its ECO stage) misses both ratios. Its routed
netlist was measured again with ``make power-final``, with the released
RTL for the window stamps, and gave the release's totals exactly (4.962,
3.559 and 1.752 mW). The clock root, the ungated tree from the ports to the
first gates and ungated flops, breaks down as follows (mW, the same at
every load).

.. list-table::
   :header-rows: 1

   * - Root cells
     - Cells
     - Power
   * - Tree buffers (``sg13g2_buf_8``), both clocks
     - 32
     - 0.548
   * - Bank clock buffers of the two wings
     - 10
     - 0.394
   * - Port delay-chain cells on the roots (143 in the netlist)
     - 70
     - 0.334
   * - Clock root
     - 115
     - 1.275

With its 44 ungated flops the ``core_clk`` root branch draws 1.552, 1.494
and 1.443 mW at full load, half rate and idle, and the ``hclk`` root 0.125
mW at each. The idle budget at 4.962 mW full load is 0.744 mW, so the
ungated tree alone is over it. Below the root, the line buffer's write gate
was open in 100% of the cycles at full load and 75% at half rate, where
beats come in 50%, because the write-event flags were cleared on its
clock. The pixel register drew 0.248, 0.183 and 0.138 mW at the three loads
although it loaded only on beats, since its clock ran in every cycle.

Measures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Each measure was given its expected effect on the standard-cell power of
r18/eco before it was run.

.. list-table::
   :header-rows: 1

   * - Measure
     - Removes (full / half / idle, mW)
     - Reason
   * - Gated trunk: first gate level beside the ports
     - 0.8 / 1.0 / 1.2
     - the root's 1.275 mW goes, the distribution to each unit runs at its
       unit's open share (the write path and banks about 0.4 mW at full
       load)
   * - One gate depth, no port delay chains
     - 0.3 / 0.3 / 0.25
     - the 64 ungated flops (0.402, 0.344 and 0.295 mW) sit behind gates
       that close when their unit is idle; the chains are part of the root
       above
   * - Write gate on beats, pixel register on ``pix_valid``
     - 0.0 / 0.15 / 0.14
     - the write branch falls from 75% to 50% open at half rate; the pixel
       register's clock follows its beats
   * - Scan chains by clock gate
     - small
     - fewer hold delay cells on scan links, whose inputs follow their
       driving flop

Clock-tree estimates of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The measures were judged on each run's clock-tree database with ``make
power-estimate`` (placement parasitics), before routing. The runs and their
changes are in the run records r20 to r27. Power in mW:

.. list-table::
   :header-rows: 1

   * - Run
     - Full load
     - Half rate
     - Idle
     - Half / full
     - Idle / full
     - Clock root
   * - r20
     - 3.570
     - 2.308
     - 0.585
     - 64.7%
     - 16.4%
     - 0.063
   * - r21
     - 3.373
     - 2.184
     - 0.396
     - 64.7%
     - 11.7%
     - 0.063
   * - r21i (builder balancing)
     - 4.347
     - 3.135
     - 1.051
     - 72.1%
     - 24.2%
     - 0.568
   * - r22
     - 3.344
     - 2.372
     - 0.376
     - 70.9%
     - 11.2%
     - 0.063
   * - r23
     - 3.344
     - 2.144
     - 0.383
     - 64.1%
     - 11.5%
     - 0.063
   * - r25
     - 3.430
     - 2.269
     - 0.458
     - 66.1%
     - 13.4%
     - 0.063
   * - r26
     - 3.308
     - 2.168
     - 0.299
     - 65.5%
     - 9.0%
     - 0.060
   * - r27
     - 3.283
     - 2.087
     - 0.405
     - 63.6%
     - 12.3%
     - 0.060

The gated trunk took the clock root from 1.275 mW to 0.063 mW, the three
buffers that drive the 13 ``core_clk`` and 2 ``hclk`` trunk gates. Estimates
on the clock-tree database read lower than the routed netlist (r15: 3.717
mW at the tree against 4.854 mW routed in r17), so their ratios, not their
absolute figures, are compared with the targets.

What stays at half rate on r23 and r25 is the always-open part (the
synchronizers, the reset register, the AHB address phase and response, and
the trunk with its gates' clock pins, about 0.3 mW), the port buffers, which
follow the bench's random data between beats (0.027 mW at full load, 0.077
mW at half rate), the isolation gates on the pixel data, and the scheduler's
trunk branch. The bank write data and the write path's tree already halve
with the pixel rate. Their power is the largest part of the full load (the
line buffer's buffers 0.787 mW and its tree 0.577 mW on r23) and is not
reduced by this release.

Final netlist
-------------

The released measurement is ``make power-final`` on the routed database of
run r18 after its ECO stage (variant ``r18/eco``, release 1.0 at commit
0787a27, RTL of 586a43c), run by ``make signoff`` on the same database that
passed sign-off. The report step extracted the database itself and read a
copy of each VCD without the window markers. Power in mW at the typical
corner:

.. list-table::
   :header-rows: 1

   * - Unit
     - Full load
     - Half rate
     - Idle
   * - ``u_linebuf``
     - 2.868
     - 1.680
     - 0.176
   * - ``u_sched``
     - 0.227
     - 0.117
     - 0.006
   * - ``u_predict``
     - 0.187
     - 0.095
     - 0.004
   * - lanes 0 to 2
     - 0.107
     - 0.061
     - 0.012
   * - ``u_regs``, ``u_ahb``, ``u_final``, top
     - 0.237
     - 0.210
     - 0.188
   * - clock root
     - 1.275
     - 1.275
     - 1.275
   * - ports
     - 0.061
     - 0.122
     - 0.092
   * - standard cells
     - 4.962
     - 3.559
     - 1.752
   * - banks
     - 0.955
     - 0.475
     - 0.001

Idle is 35.3% and half rate 71.7% of full load, against at most 15% and
65%, and 99.3% of the flops (9,273 of 9,337) are behind a clock gate. By
cell group, the clock tree draws 1.889, 1.642 and 1.278 mW at the three
loads, and the clock root is 73% of the idle power. The line buffer keeps
59% of its full-load power at half rate and is 58% of the full-load
standard-cell power.

Against r17/eco (4.854, 3.453 and 1.646 mW, idle 33.9%, half rate 71.1%),
the clock root rose from 1.173 to 1.275 mW. In r18 each port delay chain
ends in a buffer the size of the branch driver (most often
``sg13g2_buf_8``) where r17 used ``sg13g2_buf_2``, since a small last
buffer left 278 ps of clock-pin slew on r17b; the tree also took 143 chain
cells against r17's 108 and 25. The units below the root are within 0.002
mW of r17.

r17/eco, the last measure before the release, gave:

.. list-table::
   :header-rows: 1

   * - Unit
     - Full load
     - Half rate
     - Idle
   * - ``u_linebuf``
     - 2.866
     - 1.679
     - 0.176
   * - ``u_sched``
     - 0.226
     - 0.117
     - 0.006
   * - ``u_predict``
     - 0.187
     - 0.095
     - 0.004
   * - lanes 0 to 2
     - 0.106
     - 0.061
     - 0.012
   * - ``u_regs``, ``u_ahb``, ``u_final``, top
     - 0.235
     - 0.209
     - 0.186
   * - clock root
     - 1.173
     - 1.173
     - 1.173
   * - ports
     - 0.061
     - 0.121
     - 0.091
   * - standard cells
     - 4.854
     - 3.453
     - 1.646
   * - banks
     - 0.955
     - 0.475
     - 0.001

The rest of this section describes r11, the last layout before the
work-following gates.

The figures of this section come from ``make power-final`` on the routed
database of run r11 after its ECO stage (variant ``r11/eco``, RTL and flow
of commit 301e331), with the testbench of commit b1d6f0f. The RTL is that
of eaddc58. The banks take their inputs from rising-edge registers in the
line buffer and the scheduler and have no registers of their own. Their
clocks are taken early from the port through five buffers a wing and the
bank clock gates. The scheduler and the lanes are as in r08. The netlist
holds 9,315 flops, 187 clock gates and 8 SRAM macros.

The r08 column is the same measurement on the routed database of r08
(``6_final.odb`` of variant ``base``, RTL 8484728, flow of commit c0d480a),
taken before its ECO stage. That netlist held 9,795 flops and 203 clock
gates. The RTL of the two runs differs only in the line buffer, where the
banks' own registers were removed, and r11 has 480 flops fewer.

Power per unit in mW. Cells that the flow added in data paths are counted
in the unit of the cell that drives them, and clock tree cells in the unit
of the gate above them. The clock root row holds the tree between the
clock ports and the first gate or ungated flop, and includes the bank clock
buffers. The port row holds the input and output buffers and the buffer
tree of ``scan_en``, which is constant in these runs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Full load
     - Half rate
     - Idle
     - Full load, r08
   * - Host interface (``u_ahb``)
     - 0.081
     - 0.080
     - 0.082
     - 0.081
   * - Register file (``u_regs``)
     - 0.092
     - 0.077
     - 0.062
     - 0.089
   * - Star predictor (``u_predict``)
     - 0.217
     - 0.110
     - 0.004
     - 0.215
   * - Line buffer (``u_linebuf``)
     - 2.991
     - 1.773
     - 0.176
     - 3.736
   * - Window scheduler (``u_sched``)
     - 1.339
     - 1.249
     - 0.006
     - 1.219
   * - Lane 0 (``g_lane[0].u_lane``)
     - 0.661
     - 0.608
     - 0.004
     - 0.673
   * - Lane 1 (``g_lane[1].u_lane``)
     - 0.333
     - 0.202
     - 0.004
     - 0.329
   * - Lane 2 (``g_lane[2].u_lane``)
     - 0.105
     - 0.204
     - 0.004
     - 0.109
   * - Finalizer (``u_final``)
     - 0.077
     - 0.057
     - 0.040
     - 0.076
   * - Top level
     - 0.006
     - 0.006
     - 0.006
     - 0.006
   * - Clock root
     - 1.680
     - 1.680
     - 1.680
     - 2.924
   * - Port buffers
     - 0.069
     - 0.141
     - 0.106
     - 0.044
   * - Standard cells
     - 7.650
     - 6.188
     - 2.172
     - 9.500
   * - of which clock group
     - 4.189 (54.8%)
     - 3.845 (62.1%)
     - 1.720 (79.2%)
     - 5.518 (58.1%)
   * - SRAM macros
     - 0.955
     - 0.475
     - 0.001
     - 0.144

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r08
     - Target
     - Result (r11)
   * - idle / full load
     - 28.4%
     - 36.1%
     - at most 15%
     - FAIL
   * - half rate / full load
     - 80.9%
     - 81.0%
     - at most 65%
     - FAIL
   * - flops behind a clock gate
     - 99.3% (9,251 of 9,315)
     - 99.3% (9,731 of 9,795)
     - at least 90%
     - PASS

Both ratios are missed, and ``make power-final`` ended with an error on
them. The bench passed on the netlist at all three loads, and every load
annotated all but two pins.

Between r08 and r11 the clock root fell from 2.924 to 1.680 mW at every
load, and the ungated part of the ``core_clk`` tree from 230 to 96 buffers
and inverters. The line buffer fell from 3.736 to 2.991 mW at full load
with the banks' own registers gone. The banks themselves rose from 0.144 to
0.955 mW at full load, because their data and mask pins now follow the
shared write register at every write, where each bank had its own register
before. Standard cells and banks together draw 8.605 mW at full load
against 9.644 mW on r08. The idle ratio fell with the root. The half-rate
ratio stayed where it was, because the scheduler and the lanes did not
change.

Where the power goes
--------------------

The clock root is the largest item at idle. On r11 it draws 1.680 mW at
every load, which is 77% of the idle and 27% of the half-rate standard-cell
power. Its cells were traced from ``clk`` and ``hclk`` to the first gates
and ungated flops of the r11 netlist, and their power was summed from the
run's per-instance reports (mW, the same at every load).

.. list-table::
   :header-rows: 1

   * - Root cells
     - Cells
     - Power
   * - Tree buffers and inverters
     - 35
     - 0.499
   * - Delay buffers inserted by the tree builder
     - 71
     - 0.842
   * - Bank clock buffers
     - 10
     - 0.339
   * - Clock root
     - 116
     - 1.680

The delay buffers sit in front of the ungated registers and the first
clock gates. The 44 ungated flops on ``core_clk`` are behind 27 of them and
the other gates fed from the root behind 3 to 23. Only the eight bank
clock gates and the line buffer's read gate are fed without one.

At idle the root and the 64 ungated registers together draw 1.974 of the
2.172 mW. The registers account for 0.294 mW, of which the pixel register
(``u_linebuf.in_data``) draws 0.137 mW.

Below the root, a clock branch is a gate with the tree cells, flops and
macros below it down to the next gate. The branches that draw the most at
half rate on r11 are listed below. The open columns give the share of
cycles in which the gate passed a clock edge. The branch of a bank clock
gate includes its macro.

.. list-table::
   :header-rows: 1

   * - Branch
     - Full (mW)
     - Half (mW)
     - Open full
     - Open half
   * - ``u_sched.u_root_gate``
     - 1.004
     - 1.000
     - 92.2%
     - 91.9%
   * - ``u_linebuf.u_write_gate``
     - 0.544
     - 0.400
     - 100.0%
     - 75.0%
   * - ``u_linebuf.u_stage_gate``
     - 0.531
     - 0.268
     - 50.0%
     - 25.0%
   * - ``g_lane[0].u_lane.u_unit_gate``
     - 0.190
     - 0.213
     - 18.4%
     - 20.8%
   * - ``g_lane[0].u_lane.g_slot[3].u_slot_gate``
     - 0.146
     - 0.136
     - 14.8%
     - 13.7%
   * - ``g_lane[0].u_lane.g_slot[2].u_slot_gate``
     - 0.121
     - 0.094
     - 12.3%
     - 9.6%
   * - ``g_lane[0].u_lane.u_partial_gate``
     - 0.078
     - 0.093
     - 17.2%
     - 20.2%
   * - ``g_lane[1].u_lane.u_unit_gate``
     - 0.103
     - 0.088
     - 9.3%
     - 8.0%
   * - ``u_linebuf.u_hold_gate``
     - 0.158
     - 0.081
     - 50.0%
     - 25.0%
   * - ``u_linebuf.g_bank[*].u_macro_gate``, each
     - 0.122 to 0.124
     - 0.062 to 0.063
     - 6.6%
     - 3.3%

Three parts of the design keep their power at half rate:

- The scheduler's root gate is open while any entry is valid, and the
  predictor fills the entries at frame start. It is open in 92.2% of the
  cycles at full load and 91.9% at half rate, on r11 as on the clock-tree
  database of r09. The pulse count of r07 (``make power-pulses``) found
  that only in 22.5% (full) and 23.9% (half) of the cycles does it open a
  gate below or change one of its own flops. The entries that hold a lane
  open their own gates in every cycle until their last slab is read, which
  takes twice as long at half rate. This keeps the half-rate ratio near
  81%.
- Each lane's unit, partial-sum and slot clocks run in every cycle while
  the lane holds or collects a window. A window is held twice as long at
  half rate, so the lanes draw 1.099 mW at full load and 1.014 mW at half
  rate.
- The line buffer's write clock runs in 75% of cycles at half rate, where
  beats come in 50%, because the write-event flag (``write_valid``) is
  cleared on that clock in the cycle after each write.

The line buffer as a whole falls to 59% of its full-load power. Registers
that draw as much at half rate as at full load include ``u_sched.seq_seen``,
``u_sched.lane_assign``, ``u_sched.lane_abort``, ``u_sched.drop_inc``,
``u_sched.g_entry[*].next_word`` and the lanes' partial sums, slot flags and
expected-word counters.

Clock gates that follow work
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 586a43c, made after r11, changes the enables of the scheduler's and
the lanes' clock gates. The scheduler's root gate opens only in cycles that
can move a register below it, and each entry's state gate only on a
settle, release, frame start, write on a passed window, readable slab,
lane offer, landing or row change. ``seq_seen`` and ``row_step`` are
removed. A lane's unit gate follows the slabs selected for it and its
result stages, and its partial-sum and slot gates load only selected slabs.
Every enable comes from a register.

The change is in no clock-tree or routed layout yet. It was measured with
``make power-estimate`` on two placed databases without a clock tree:
variant ``pw0`` with the RTL of 4e40e42, before the change, and ``pw1`` with
the RTL of 586a43c (mW).

.. list-table::
   :header-rows: 1

   * - Figure
     - pw0
     - pw1
   * - Scheduler, full load
     - 0.505
     - 0.189
   * - Lanes, full load
     - 0.481
     - 0.083
   * - Standard cells, full load
     - 3.180
     - 2.480
   * - Standard cells, half rate
     - 2.274
     - 1.592
   * - Standard cells, idle
     - 0.931
     - 0.422
   * - Scheduler root gate open, full load / half rate
     - 92.2% / 91.9%
     - 1.5% / 1.0%
   * - half rate / full load
     - 71.5%
     - 64.2%
   * - idle / full load
     - 29.3%
     - 17.0%
   * - flops behind a clock gate
     - 99.3%
     - 99.3%

The report of pw1 marks the half-rate ratio as a pass, but the targets are
not shown met. Neither database has a clock tree, and the tree will raise
both ratios again. The root alone drew 1.680 mW at every load on r11, more
than the whole half-rate standard-cell power of pw1. Added to pw1's
figures, an ungated root of more than about 0.06 mW takes the half-rate
ratio past 65%, before the tree below the gates is counted. The idle ratio
misses its target on pw1 even without a tree. Idle power is set by the
clock root and the ungated port registers, which 586a43c does not change.

The idle figure of pw0 holds an excess that is not understood. Its pixel
register (``u_linebuf.in_data``) draws 0.365 mW at idle and the AHB write
data register (``u_ahb.host_wdata``) 0.139 mW, against 0.140 and 0.033 mW
on pw1 and on the clock-tree database of r09. These two registers make up
0.331 of the 0.509 mW by which idle power falls from pw0 to pw1, so most of
that fall lies in the excess rather than in the changed gates.

The clock-tree database of run r12 (RTL of 586a43c, ``make power-estimate``
on ``4_cts.odb``) confirms this. Its standard cells draw 4.403, 3.261 and
1.669 mW at full load, half rate and idle, with the scheduler at 0.224 mW
and the three lanes at 0.111 mW at full load, but the clock root stays at
1.181 mW at every load. Half rate comes to 74.1% and idle to 37.9% of full
load, both failing. The gates of r12 also miss setup on their enables after
the tree (run record r12).

Clock tree without latency balancing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From r14 the tree is built without the tree builder's latency balancing,
and from r15 the port registers' delay goes in as chains high in their
branch (run records r13 to r15). ``make power-estimate`` on each run's
``4_cts.odb`` (RTL of 586a43c) gives, in mW:

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r14
     - r15
   * - tree delay buffers / port delay cells
     - 304 / 0
     - 0 / 233
     - 0 / 78
   * - clock root, every load
     - 1.234
     - 0.768
     - 0.685
   * - line buffer, full / half / idle
     - 2.328 / 1.422 / 0.180
     - 2.237 / 1.361 / 0.180
     - 2.236 / 1.361 / 0.180
   * - standard cells, full / half / idle
     - 4.420 / 3.290 / 1.722
     - 3.799 / 2.695 / 1.213
     - 3.717 / 2.615 / 1.133
   * - half rate / full load
     - 74.4%
     - 70.9%
     - 70.3%
   * - idle / full load
     - 39.0%
     - 31.9%
     - 30.5%
   * - flops behind a clock gate
     - 99.3%
     - 99.3%
     - 99.3%

This is the third measure aimed at the two ratios, after the early bank
clocks of r11 and the work-following gates of 586a43c, and neither target
is met. On r15 the clock root is 60% of the idle power, and the idle target
of 15% would need the whole idle power below 0.56 mW, which the root alone
exceeds. The line buffer keeps 61% of its full-load power at half rate and
is 60% of the full-load standard-cell power. With the clock root it draws
2.046 mW at half rate, 55% of full load, which leaves 0.37 mW for every
other unit against the 0.569 mW they draw at half rate on r15.

Measures taken up by release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three measures were left open after release 1.0: the write-event flags on
the write clock, a clock gate for the whole core tree, and the always
clocked port registers. All three are part of the release 1.1 work above
(section Measures of release 1.1).

Placed estimate
---------------

The estimates of ``pw0`` and ``pw1`` are given under Where the power goes.
The estimate of run r06 (commit c241975, three lanes, 9,795 flops, 203
clock gates and 8 SRAM macros, bench of commit b1d6f0f) gave the figures
below in mW. No clock tree had been built, so the clock group holds only
the gates and the cells on clock nets.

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
placed databases of r05 and r06 has not been found. The placed database of
``pw0`` shows the same 0.365 mW, and that of ``pw1`` does not (see Clock
gates that follow work).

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
   make power-final POWER_VARIANT=r11/eco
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
