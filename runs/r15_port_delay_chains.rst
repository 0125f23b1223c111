r15: port delay chains, routed
==============================

RTL of 586a43c, flow of 5f885fd, variant ``r15``: r14's placement, the tree
and global routing on 3 threads, detailed routing on 14 threads (63 min,
6.9 GB), then ``make eco eco-gds`` on 6 threads.

The port registers' clock delays are now placed as high in the tree as a
branch holds only early flops, as chains of ``sg13g2_dlygate4sd3_1`` that
end in a ``sg13g2_buf_2``::

    [INFO FLW-0990] round 1: 110 port registers, latest 1.798 ns ahead of the mean 3.067 ns, 18 delay points
    [INFO FLW-0990] round 3: 110 port registers, latest 0.249 ns ahead of the mean 3.062 ns, 0 delay points
    [INFO FLW-0991] added 78 buffers in the clock pins of port registers

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - port register delay cells
     - 233 (0.880 ns early after 10 rounds)
     - 78 (0.249 ns early after 3 rounds)
   * - hold buffers, tree and global routing
     - 254
     - 270
   * - setup after global routing, slow (ns)
     - +0.095
     - +0.049
   * - hold after global routing, slow / fast (ns)
     - +0.173 / +0.045
     - +0.179 / +0.050
   * - global-route overflow
     - 0
     - 0
   * - detailed-route violations
     - (stopped)
     - 0
   * - clock root, every load (mW)
     - 0.768
     - 0.685
   * - standard cells, full / half / idle (mW)
     - 3.799 / 2.695 / 1.213
     - 3.717 / 2.615 / 1.133
   * - half rate / full load
     - 70.9%
     - 70.3%
   * - idle / full load
     - 31.9%
     - 30.5%

Power is ``make power-estimate`` on ``4_cts.odb`` (typical corner, bench
activity, placement parasitics).

.. image:: r15_routed.png

The channels between the banks carry wiring only. Global and detailed
routing were clean.

What failed
-----------

At the sign-off's parasitics (``signoff run --only parasitics``, read by
the ECO stage) one endpoint missed setup by 0.726 ns, the scheduler's root
gate enable, which the flow's global-route estimate had at +0.05 ns::

     1    0.091    1.642    1.360    8.823 v u_sched.c11256/Y (sg13g2_nand4_1)
                   1.642    0.018    8.841 v u_sched.u_root_gate.u_cell/GATE (sg13g2_slgcp_1)
                                    -0.726   slack (VIOLATED)

The last gate of the enable drives 91 fF of wire. After global placement
the root gate stood 5.7 um from that gate (943.2, 514.1 um); the tree
builder moved it to (691.1, 400.7 um), towards its sinks. With the clock
gates set to FIRM while the tree is built, the gate stays where placement
put it (a trial on r15's placement). ``flow/pre_cts.tcl`` now fixes every
clock gate on the tree before ``clock_tree_synthesis``, and post_cts.tcl
frees them.

The ECO stage failed twice on r15. The first time its incremental global
route ended in GRT-0116 (overflow after 340 rerouted nets); the incremental
route now allows overflow, reports it and leaves it to the detailed router,
which then routed the 664 changed nets with no violation left. Repair at
the sign-off's parasitics took the root gate enable to -0.502 ns by sizing
without its buffering move, and to -0.541 ns with it (one buffer). After the
ECO the flow's own extraction reads -0.375 ns on
that endpoint.
