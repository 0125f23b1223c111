r08: RTL freeze, clock tree rework, first layout meant for sign-off
===================================================================

RTL 8484728 (the RTL at freeze), flow and constraints of c0d480a, variant
``base``, 8 threads. The run answers r07's sign-off misses: the scheduler's
selection path (setup -0.530 ns), port skew at the chain ends (1.51 ns), the
bank outputs' capacitance (106.5 fF against 64) and the slew and capacitance
of routed nets.

Changes
-------

- RTL: the window that takes a lane in a cycle is compared with the first
  lane-holding candidate only, instead of joining a second rank search in
  series with the lane assignment. Bench results are unchanged (latency 36
  cycles, lane interval 22).
- Scan: the falling-edge bank registers follow the first flop of each chain,
  and no chain ends on a synchronizer's first stage or a bank capture
  register, so both ends of every chain are rising-edge port registers.
- Port registers on ``core_clk`` get buffers in their clock pins until they
  are within 0.25 ns of the mean arrival at the slow corner (66 buffers; the
  latest was 0.81 ns early before, 0.243 ns after).
- A buffer 12 um outside each of the 384 ``A_DOUT`` pins.
- Repair sees the sign-off's wire capacitance (times 1.12 at slow, 0.88 at
  fast) from the tree on, with 25% capacitance and 20% slew margins and a
  0.15 ns setup margin.
- The clock tree is built from ``sg13g2_buf_4`` and ``sg13g2_buf_8`` (r07 used
  ``sg13g2_buf_16`` throughout).
- The outline is fixed at the size that 53% gives for this netlist.

Synthesis and placement
-----------------------

56,972 cells without ABC's buffers (sched 12,304, regs 6,205, predict 9,283,
linebuf 3,712, lanes 3 x 6,921, final 4,466, ahb 237). Die 2213.76 x 1478.40
um, 52.9% utilization. After global placement, with ideal clocks: setup
-0.291 ns at slow (TNS -3.65 ns, the scheduler's commit of ``next_word``),
hold at the bank inputs +3.049 ns (A_DIN, slow) and +3.333 ns (A_ADDR, slow).

Clock tree
----------

Four trees were built on the same placement before one went on to routing.

.. list-table::
   :header-rows: 1

   * - Tree
     - Before repair, setup / hold slow (ns)
     - After repair, setup slow / hold fast (ns)
     - Global route, setup slow / hold fast (ns)
     - Outcome
   * - delay buffers kept, flow RC
     - -0.678 / -0.354
     - +0.074 / +0.050
     - not run
     - the sign-off's RC read 0.21 ns worse; RC scaled from then on
   * - delay buffers kept, scaled RC
     - -1.035 / -0.400
     - +0.066 / +0.050
     - -0.566 / -0.011
     - read path from ``A_DOUT`` missed; detailed routing refused
   * - no delay buffers (``-no_insertion_delay``)
     - -1.140 / -1.231
     - -0.148 / +0.050, 1,218 hold buffers
     - not run
     - clock gates ran ahead of their enables; dropped
   * - delay buffers kept, capture gates 1.05 ns late
     - -0.955 / -0.804
     - +0.137 / +0.049, 777 hold buffers
     - +0.051 / -0.041
     - routed

The read path is 5.6 ns from ``A_CLK`` to ``A_DOUT`` at the slow corner. The
tree builder delays the bank clock to the registers' latency with 22 delay
buffers (2.2 ns), so the capture registers met it only by a clock that came
0.8 ns ahead of the bank's. Moving the bank gates ahead of the delay buffers
(tried on the placement parasitics only) gained the read path but broke
``A_DIN`` setup by 0.90 ns, since the falling-edge bank registers are clocked
late. The capture gates were therefore delayed instead, by 11 buffers each.

Routing and layout
------------------

Global route ended without overflow (Metal2 53.4%, Metal3 56.4%, Metal4
18.3%, Metal5 23.0% used) at setup +0.051 ns (slow) and hold -0.041 ns (fast,
two endpoints), with the sign-off's scaled capacitance. Detailed routing
took 56 minutes and ended with 0 violations; two antenna rounds (12, then 3
nets) left 0 pin and 0 net violations. Stage times: synthesis 0:49,
floorplan 0:38, global placement 4:54, resize and scan 1:30, clock tree
6:59, global route 7:40, detailed route with antennas 75:20, report 4:34.

From the layout report (``make layout-report``): 81,891 cells without filler
(222 antenna diodes), (cells + macros) / core 58.9%, cells / (core - macros)
50.1%. ``core_clk`` insertion at the slow corner 2.32 to 4.49 ns on rising-edge
flops (mean 3.24), 3.09 to 5.14 ns on the falling-edge bank registers, 3.72 to
4.07 ns at the banks; ``hclk`` 1.38 to 1.64 ns. No TopMetal2 shape.

.. image:: r08_routed.png
   :width: 600

Sign-off
--------

``signoff run signoff/trac.toml --out build/signoff-r08 -j 8`` on the routed
database, 68 minutes (DRC 40 of them)::

   PASS  lock, design, size, bench, structure, placement, antenna, grid,
         crossings, coverage, equiv, parasitics, macros, corners,
         exceptions, constrained, sdc, power, routing, gatesim, ir, rtl,
         drc, goals
   FAIL  electrical   capacitance: u_linebuf.g_bank[5].u_data_gate GCLK
                      368.6 fF (300), two slab multiplexers 355.9 fF
   FAIL  slack        setup -0.595 ns (slow, func), 106 of 20,457 endpoints;
                      hold -0.322 ns (slow), 2 endpoints
   FAIL  clocks       clock-pin slew 164.3 ps at typ (150) on 8 port registers
   FAIL  lvs          1 short between two nets of g_lane[2]
   FAIL  mutants      25 of 30 (26 needed)
   ERROR record       runs/signoff.csv has no row yet
   figures: setup_slack_ns=-0.59451 hold_slack_ns=-0.32205 power_mw=9.4808
            cell_area_um2=1.3147e+06 wire_length_um=4.6108e+06

Port skew now passes at every corner, and so do structure, crossings and
exceptions. Of the 106 setup misses, 105 are functional and all in the
scheduler: the commit of ``next_word``, ``remaining`` and ``landed`` and the
pick registers, from ``pick_bottom`` through the bottom-row compare of
``matches_pick`` (worst -0.336 ns). The other is the scan link from the last
falling-edge bank register of chain 3 back to a register-file flop, a
half-period path with a long wire (-0.595 ns). Both hold misses are scan links
between falling-edge bank registers of banks 6 and 5, whose clocks come from
split buffers rather than a built tree. The capacitance and clock-slew misses
are clock cells that repair does not touch: a bank's data clock gate driving
six ``sg13g2_buf_8`` split buffers, and ``sg13g2_buf_2`` port-delay buffers in
front of eight flops. The LVS short was not reported by the router. The new
mutant survivor sits in the scheduler line changed for timing (the bottom row
of the window taking a lane), so the bench needs a case for it.

The project's own checks on the same database: scan shift PASS (all eight
chains at depths 1385, 1384 and 98), four-state simulation PASS, layout report
PASS, power FAIL (idle 36.1%, half rate 81.0%, gated flops 99.3%).

Not done in this run: the ECO stage on the routed database, which is where
the hold, capacitance, slew and scheduler misses are to be repaired. It was
finished on a copy of r07's database while r08 was signed off. The clock
cells over their limits need explicit swaps in that stage, since repair
leaves clock nets alone.
