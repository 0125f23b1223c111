Rattlesnake-TRAC runs
=====================

Each run is ``make synth floorplan place`` from a clean build folder on 8
threads, at the commit named. Slack is at the slow corner with ideal clocks,
placement parasitics, 5% OCV and 3% setup uncertainty. Hold is the worst
slack at the banks' ``A_DIN`` and ``A_ADDR`` pins at the fast and slow
corners. Overflow and DRC count come from global and detailed routing, which
r07 and r08 reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold at banks (ns)
     - Overflow
     - DRC
     - Die (um)
     - Cells
   * - r01
     - 787450d
     - global placement
     - +0.070
     - 0
     - +3.05
     - not run
     - not run
     - 2292.96 x 1531.32
     - 63,721
   * - r02
     - 78d224c
     - global placement
     - -1.002
     - -14.03
     - +3.05
     - not run
     - not run
     - 2203.20 x 1470.84
     - 55,788
   * - r03
     - 3ab7222
     - global placement
     - -0.673
     - -30.81
     - +3.05
     - not run
     - not run
     - 2205.12 x 1470.84
     - 56,069
   * - r04
     - a0795c7
     - global placement
     - -0.140
     - -0.97
     - +3.05
     - not run
     - not run
     - 2207.52 x 1474.62
     - 56,180
   * - r05
     - 78ac52b
     - global placement
     - -0.194
     - -1.75
     - +3.06
     - not run
     - not run
     - 2209.44 x 1474.62
     - 56,069

   * - r06
     - c241975
     - global placement
     - -0.825
     - -26.18
     - +3.05
     - not run
     - not run
     - 2209.44 x 1474.62
     - 56,065

   * - r07
     - 00a2e41 (RTL 78ac52b)
     - GDS
     - -0.135
     - -0.94
     - +0.009 (fast), +0.152 (slow)
     - 0
     - 0
     - 2209.44 x 1474.62
     - 56,069

   * - r08
     - c0d480a (RTL 8484728)
     - GDS, sign-off
     - -0.595 (sign-off)
     - -11.47 (sign-off)
     - -0.322 (sign-off, slow)
     - 0
     - 0
     - 2213.76 x 1478.40
     - 56,972

   * - r09
     - eaddc58 (grid of r08)
     - global route, 95 gcells overflow
     - +0.118 (tree)
     - 0
     - +1.28 (tree, slow)
     - 95
     - not run
     - 2213.76 x 1478.40
     - 55,884
   * - r10
     - eaddc58 with bank input buffers
     - global route, stopped at iteration 27
     - +0.149 (tree)
     - 0
     - not read
     - 659 at iteration 25
     - not run
     - 2213.76 x 1478.40
     - 55,884
   * - r11
     - 301e331 (RTL eaddc58)
     - GDS, ECO, sign-off
     - -0.258 (sign-off)
     - -3.09 (sign-off)
     - met (sign-off)
     - 0
     - 1 (sign-off)
     - 2213.76 x 1478.40
     - 55,884
   * - r12
     - 05e44dd (RTL 586a43c)
     - global route, 100 gcells overflow
     - -0.884 (tree)
     - -2.782 (tree)
     - not read
     - 100
     - not run
     - 2213.76 x 1478.40
     - 58,075
   * - r13
     - b229708 (RTL 586a43c)
     - global route
     - -0.357 (global route)
     - -0.357 (global route)
     - not read
     - 0
     - not run
     - 2213.76 x 1478.40
     - 58,075
   * - r14
     - b229708, tree without latency balancing
     - detailed route, stopped
     - +0.095 (global route)
     - 0
     - not read
     - 0
     - not run
     - 2213.76 x 1478.40
     - 58,075
   * - r15
     - 5f885fd (RTL 586a43c)
     - GDS and ECO
     - -0.726 (sign-off parasitics, before the ECO)
     - -0.726
     - not read
     - 0
     - see its record
     - 2213.76 x 1478.40
     - 58,075
   * - r17
     - dfb30c5 to 2dd0b63 (RTL 586a43c)
     - GDS, ECO, sign-off
     - +0.144 (sign-off)
     - 0 (sign-off)
     - met (sign-off)
     - 0
     - 0 (sign-off)
     - 2213.76 x 1478.40
     - 58,075
   * - r18
     - 6a78219 to GDS, 0787a27 from the ECO (RTL 586a43c); release 1.0
     - GDS, ECO, sign-off PASS, release PASS
     - +0.090 (sign-off)
     - 0 (sign-off)
     - met (sign-off)
     - 0
     - 0 (sign-off)
     - 2213.76 x 1478.40
     - 58,075
   * - r19
     - 0787a27 (RTL 586a43c), clean clone
     - GDS, ECO, sign-off PASS; layout equal to r18
     - +0.090 (sign-off)
     - 0 (sign-off)
     - met (sign-off)
     - 0
     - 0 (sign-off)
     - 2213.76 x 1478.40
     - 58,075
   * - r20
     - c8d073a, 5bec022
     - clock tree (estimate)
     - +0.139 (tree)
     - 0
     - -1.193 (tree, scan link)
     - not run
     - not run
     - 2213.76 x 1478.40
     - 57,946
   * - r21
     - 48c7fa1
     - global routing
     - -0.080 (global route)
     - -0.080
     - -0.401 (global route)
     - 0
     - not run
     - 2213.76 x 1478.40
     - 57,946
   * - r21i
     - 48c7fa1, builder balancing
     - clock tree (estimate)
     - -0.126 (tree)
     - -0.126
     - +0.144 (tree)
     - not run
     - not run
     - 2213.76 x 1478.40
     - 57,946
   * - r22
     - bcd2d2c
     - global routing
     - +0.079 (global route)
     - 0
     - +0.139 / +0.038 (global route)
     - 0
     - not run
     - 2213.76 x 1478.40
     - 57,946
   * - r23
     - 6d5b6a8
     - clock tree (estimate)
     - +0.143 (tree)
     - 0
     - -0.500 (tree)
     - not run
     - not run
     - 2213.76 x 1478.40
     - 57,946
   * - r25
     - d272d83, 004f86d
     - clock tree (estimate)
     - +0.137 (tree)
     - 0
     - +0.123 / +0.017 (tree)
     - not run
     - not run
     - 2213.76 x 1478.40
     - 57,946
   * - r26
     - e7f8718
     - global routing; stopped in detailed routing
     - -0.206 (global route)
     - -0.409
     - +0.189 / +0.016 (global route)
     - 0
     - not run
     - 2213.76 x 1478.40
     - 57,946
   * - r27
     - 97f5cd7
     - GDS, ECO, sign-off FAIL (slack, port skew), power targets met
     - -0.318 (sign-off)
     - see record
     - +0.014 (sign-off)
     - 0
     - 0 (sign-off)
     - 2213.76 x 1478.40
     - 56,910
   * - r29
     - fe952b9
     - detailed routing, stopped (port delay chains, not kept)
     - +0.054 (global route)
     - 0
     - +0.078 / +0.050 (global route)
     - 0
     - not run
     - 2213.76 x 1478.40
     - 56,910
   * - r30
     - 0a89160
     - GDS, two ECO rounds, SIGNOFF PASS, power targets met (release 1.1)
     - +0.132 (sign-off)
     - 0
     - +0.012 (sign-off)
     - 0
     - 0 (sign-off)
     - 2213.76 x 1478.40
     - 70,328
   * - r30 (rebuild)
     - 91d0610
     - release 1.1 in one go from a clean clone: SIGNOFF PASS, every figure,
       DEF, netlist and GDS layout equal to r30's
     - +0.132 (sign-off)
     - 0
     - +0.012 (sign-off)
     - 0
     - 0 (sign-off)
     - 2213.76 x 1478.40
     - 70,328
   * - r31
     - 47929f6
     - global route; stopped at the routing gate
     - -0.273
     - -0.348
     - -0.024
     - 0
     - not run
     - 2213.76 x 1478.40
     - 70,367
   * - r32
     - ce84d9d
     - GDS, three ECO rounds (the third by hand, then added to the flow at
       701e60c); sign-off of r32/eco/size/eco SIGNOFF PASS
     - +0.047 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0
     - 0 (sign-off)
     - 2213.76 x 1478.40
     - 70,359
   * - r33
     - e9414ec, ECO rounds at 98dfe79
     - GDS, three ECO rounds; the first chain's r33/eco failed the
       clock-pin slew (176.87 ps at typical); with the leaf split,
       sign-off of r33/eco/size/eco SIGNOFF PASS (release 1.2)
     - +0.063 (sign-off)
     - 0
     - +0.033 (sign-off)
     - 0
     - 0 (sign-off)
     - 2213.76 x 1478.40
     - 74,304
   * - r34
     - f5e4057 (``make signoff`` with its defaults, variant base)
     - GDS, three ECO rounds with clock leaves judged at typical;
       sign-off of base/eco/size/eco SIGNOFF PASS (release 1.3)
     - +0.062 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0 (sign-off)
     - 2213.76 x 1478.40
     - 74,304

r07's slack and hold are the flow's own figures on the routed database
(flow SDC, all registers). The sign-off's timing check on the same database
gave setup -0.530 ns and hold +0.004 ns (see its record). The figures of
r08 and r11 are the sign-off's own, on extracted parasitics in every mode
and corner; r09 and r10 give the flow's figures after the clock tree, and
r12 to r14 the flow's figures at the stage named.

Records: r01_first_synthesis.rst (cell count, LANES), r02_three_lanes.rst
(predictor frame test), r03_predictor_frame_test.rst (scheduler landing
compare), r04_scheduler_landing.rst, r05_power_gating.rst, r06_ahb_phase_load.rst, r07_first_route.rst, r08_freeze_route.rst,
r09_early_bank_clocks.rst, r10_bank_input_buffers.rst, r11_metal5_grid_route.rst,
r12_work_gates_tree.rst, r13_unchained_repair.rst, r14_unbalanced_tree.rst,
r15_port_delay_chains.rst, r17_fixed_gates.rst, r18_release.rst (with
r17b, r17c and r19), r20_gated_trunk.rst (r20 to r23), r25_trunk_row.rst
(r25 to r27 at the tree), r27_routed.rst, r30_release.rst (r27/eco/size,
r29 and r30), r30_rebuild.rst, r32_release.rst (r31 and r32), r33_release.rst,
r34_rebuild.rst, spec_figures.rst (the
interface's lane, frame start, predictor and row error figures, measured in
RTL simulation by ``make figures``).

The cell counts of r20 to r26 are the synthesis report's of r20 (without
ABC's buffers); r27's is the sign-off's logic-cell count, and r30's the
sign-off's synthesis count (``synth_cells``; 71,352 for r27 in the same
figure). r29 is r27's placement. r31's count is the synthesis report's
(70,336 for r30 in the same report), r32's, r33's and r34's the sign-off's.
