r12: the scheduler's new RTL to global routing
==============================================

RTL of 586a43c (the pick's sharers registered, the drop rule by column, and
the scheduler's and lanes' clock gates following work), flow of 05e44dd,
variant ``r12``, 6 threads, from synthesis to global routing. The run was to
show whether the scheduler's setup path closes with the new RTL, and to give
the work-following gates a clock tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - cells synthesized (without ABC buffers)
     - 55,884
     - 58,075
   * - setup after global placement, slow (ns)
     - +0.010
     - +0.048
   * - setup after the tree, slow (ns)
     - +0.143
     - -0.884 (TNS -2.782)
   * - hold after the tree, fast (ns)
     - +0.049
     - +0.049
   * - hold buffers after the tree
     - 882
     - 792
   * - global-route overflow
     - 0
     - 100 gcells

The scheduler's commit paths through the pick's compare, which limited r08
and r11, no longer show among the worst. The new misses are the enables of
the scheduler's entry state gates, which the tree clocks earlier than the
registers that feed them::

    u_sched.g_entry[13].u_state_gate.u_cell/GATE (sg13g2_slgcp_1)    9.46   10.34   -0.88 (VIOLATED)
    u_sched.g_entry[11].u_state_gate.u_cell/GATE (sg13g2_slgcp_1)    9.42   10.23   -0.81 (VIOLATED)
    u_sched.g_entry[6].u_state_gate.u_cell/GATE (sg13g2_slgcp_1)     9.50   10.15   -0.65 (VIOLATED)

At placement, with ideal clocks, the same enables had +2.27 ns. The enable
(``state_active``) is formed from the entry's readability, its lane offer
and the landing compare in the same cycle, so it is too deep for a gate that
closes about 1.2 ns before the registers' clock edge. This is the known risk
of work-following gates: the enable needs a registered source a cycle ahead,
or the gate a later clock.

Global routing overflowed in 100 gcells, again at the mouths of the east
wing's channels (x 1500 to 1700 um, y 1000 to 1100 um), with the
adjustments that routed r11 clean. The east wing's mouths are at their
limit with any placement, so they need room of their own (for example
blockages that keep other logic out of the mouths) rather than another
adjustment. The run stopped there, and no power estimate was made on its
tree.

Power on the tree
-----------------

``make power-estimate`` on r12's ``4_cts.odb`` (typical corner, bench
activity, placement parasitics), against r09's tree of the old RTL:

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - r09 tree
     - r12 tree
   * - scheduler, full / half / idle
     - 1.119 / 1.026 / 0.006
     - 0.224 / 0.116 / 0.006
   * - lanes, full load
     - 0.919
     - 0.111
   * - clock root, every load
     - 1.183
     - 1.181
   * - standard cells, full / half / idle
     - 6.034 / 4.938 / 1.688
     - 4.403 / 3.261 / 1.669
   * - half rate / full load
     - 81.8%
     - 74.1%
   * - idle / full load
     - 28.0%
     - 37.9%

The scheduler's root gate is open in 1.5% of the cycles at full load (92.2%
before). Full-load power fell by 1.6 mW, so the clock root, which is the
same at every load, now weighs more in both ratios: idle rose to 37.9%.
Without the root's 71 delay buffers (0.842 mW on r11) the same figures give
about 68% and 23%, so the root's remaining buffers and the 64 ungated port
registers must go too before either target can be met.
