r27: gated trunk, routed, ECO and sign-off
==========================================

RTL and flow of 97f5cd7, variant ``r27``: ``make signoff PNR_VARIANT=r27
PNR_CORES=12 SIGNOFF_CORES=12 PNR_ARGS="ROUTE_SETUP_LIMIT=0.25"`` from the
clock-tree database of run record r25 to r27, in a separate checkout of
97f5cd7 sharing the build folder. Global routing took 5.4 minutes and
detailed routing 57 minutes on 12 threads.

.. image:: r27_routed.png

The looser route gate was not needed: global routing came out with setup
and hold met and no overflow::

    [INFO FLW-1103] 2 chains of 4 or more rebuffer cells, longest 20
    5_1_grt setup slow wns    0.071 ns  tns      0.000 ns
    5_1_grt hold  slow wns    0.077 ns  tns      0.000 ns
    5_1_grt hold  fast wns    0.007 ns  tns      0.000 ns
    Total          2106377        640701           30.42%             0 /  0 /  0

Detailed routing ended with 0 violations. The ECO stage read the
sign-off's parasitics and found 31 setup endpoints and one hold endpoint
below zero (worst -0.103 ns at slow), repaired them and routed 384 nets::

    [INFO FLW-0960] before: 31 setup and 1 hold endpoints below zero, 0 slew or capacitance violations
    [INFO FLW-0974] 8 clock buffer size steps for slew
    [INFO FLW-0975] 18 buffers added at bank input pins
    [INFO FLW-0969] after: 0 setup and 0 hold endpoints below zero, 0 slew or capacitance violations

Sign-off
--------

``signoff run signoff/trac.toml -D variant=r27/eco --record`` gave SIGNOFF
FAIL, on two checks. Every other check passed, DRC, LVS, equivalence,
mutants (26 of 30, 20 of 20 control), gate-level simulation, IR drop and
electrical among them::

    FAIL  slack        29 of 30 items passed
    FAIL  clocks       12 of 16 items passed

- Setup at slow in ``func``: -0.318 ns, from ``u_sched.g_entry[3].bottom``
  to ``u_sched.order[53]``, through a ``sg13g2_nor3_1`` on 75 fF (1.19 ns)
  and a ``sg13g2_nand4_1`` on 50 fF (1.38 ns). The ECO stage measured its
  result on its own extraction (+0.104 ns) and the sign-off's is about 12%
  heavier. A second ECO round on the repaired database (``make eco
  PNR_VARIANT=r27/eco``) stopped in repair::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_sched.c419/Y' and net '_54698_' at grid (1098000, 536400): found route to 1 pins, expected 2

- Port skew on ``core_clk``: 1.529 ns at slow (at most 0.5), the reset
  register ``rst`` at 0.586 ns against a mean of 2.116 ns; 3 of 109 port
  registers are over at slow, 2 at typical and 1 at fast, and the shift
  mode's 1.2 ns window is missed at slow. The reset register captures
  ``rst_n`` and masks ``rec_valid``. It sits with its two always-open gates
  in the trunk row, with no tree below, and is the earliest register of the
  block. ``hclk`` passes (0.412 ns at slow, at most 0.6).

Both misses are listed in ``signoff/pending``.

Project checks
--------------

``make signoff`` went on to the project's checks on the same layout: scan
shift passed on all eight chains (1,321 and 1,320 flops on ``clk``, 98 on
``hclk``), the four-state simulation passed, the layout report passed
(57.36% utilization) and ``make power-final`` met every target:

.. list-table::
   :header-rows: 1

   * - Figure
     - r18/eco (release 1.0)
     - r27/eco
   * - standard cells, full / half / idle (mW)
     - 4.962 / 3.559 / 1.752
     - 4.184 / 2.579 / 0.418
   * - half rate / full load
     - 71.7%
     - 61.6%
   * - idle / full load
     - 35.3%
     - 10.0%
   * - flops behind a clock gate
     - 99.3%
     - 100%
   * - clock root, every load (mW)
     - 1.275
     - 0.068
   * - core_clk flops at slow, min / mean / max (ns)
     - 1.077 / 2.932 / 3.480
     - 0.617 / 2.186 / 2.735
   * - core_clk skew at slow (ns)
     - 2.404
     - 2.118
   * - hclk flops at slow, min / mean / max (ns)
     - 0.319 / 0.870 / 1.368
     - 0.945 / 1.375 / 1.564
   * - banks at slow (ns)
     - 1.249 to 1.455
     - 1.704 to 1.895
   * - hold delay cells (``make hold-cells``)
     - 1,578
     - 545
   * - pins at hold chain ends that are scan data pins
     - 1,002 of 1,609
     - 28 of 593
   * - port delay-chain cells
     - 143
     - 0
   * - builder delay buffers
     - 0
     - 0
   * - setup / hold, sign-off (ns)
     - +0.090 / +0.043
     - -0.318 / +0.014
   * - port skew core_clk / hclk, slow (ns)
     - 0.377 / 0.159
     - 1.529 / 0.412
   * - clock-pin slew, typical (ps)
     - 110.86
     - 120.84
   * - IR drop VDD / VSS (mV)
     - 0.928 / 0.983
     - 0.564 / 0.721
   * - sign-off
     - PASS
     - FAIL (slack, clocks)

The mean of r18's ``hclk`` row is the layout report's figure of that run.
Power at the trunk gates on r27/eco (mW, typical)::

    trunk gate, cells below (mW)                   workload   halfrate       idle half/full  open half  flops
    u_linebuf.u_write_gate.u_cell                     1.498      0.939      0.072      0.63     100.0%    153
    u_sched.u_root_gate.u_cell                        0.126      0.121      0.004      0.96      23.9%   1889
    u_linebuf.u_bank_gate.u_cell                      0.238      0.121      0.002      0.51      25.2%      0
    u_regs.u_free_gate.u_cell                         0.077      0.077      0.077      1.00     100.0%     10
    all trunk gates                                   2.332      1.519      0.279      0.65          -   9339

What was not done: the views were not written for r27, and the sign-off
was not run with ``--release``.

A side run, r28, repeated r27's placement and tree with the reset register
left where the global placer put it instead of in the trunk row (a flow
change in a separate checkout, not kept). The placer had put it beside the
trunk row anyway, and the tree clocked it at 0.695 ns at slow against a
mean of 2.339 ns (placement parasitics), so the reset register needs a
change of structure, not of placement.
