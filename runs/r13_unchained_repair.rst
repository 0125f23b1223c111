r13: soft channel blockages and unchained repair
================================================

RTL of 586a43c (as r12), flow of b229708, variant ``r13``, 14 threads to
placement and 6 from the clock tree on, from synthesis to global routing.
The run was to show whether r12's two stops, the gate-enable setup misses
after the tree and the overflow at the east wing's channel mouths, have
gone.

Causes and fixes
----------------

r12's worst gate enable (entry 13's state gate, -0.62 ns on its tree) ran
through 31 ``rebuffer*`` cells of ``sg13g2_buf_1`` in series, 3.1 ns of
buffering that ``repair_timing`` had strung on the path and then failed on.
Removing the chains from r12's ``4_cts.odb`` gave -0.131 ns at once, and
-0.097 ns after a repair without the buffering move. ``flow/unchain.tcl``
now removes chains of four or more such cells after the tree's repair, which
is then repeated without buffering, and the repairs after global routing and
in the ECO stage run without that move.

Global placement filled the channels between stacked banks with logic, and
global routing overflowed where those channels open onto the core.
``flow/macros.tcl`` now puts a soft placement blockage over each of the six
channels, which keeps the global placer out and still lets the bank output
buffers and clock gates be placed there.

The bank clock gates are moved beside their banks' ``A_CLK`` pins before the
tree is built, since r11's placer put those of banks 0 and 4 in the next
bank's channel.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - setup after global placement, slow (ns)
     - +0.048
     - -0.192
   * - setup after the tree, slow (ns)
     - -0.884
     - -0.565
   * - rebuffer cells removed after the tree's repair
     - (none)
     - 79 in 2 chains
   * - tree delay buffers
     - 299
     - 304
   * - hold buffers, tree and global routing
     - 792
     - 737
   * - global-route overflow
     - 100 gcells
     - 0
   * - setup after global routing, slow (ns)
     - (not reached)
     - -0.357

No chain of four or more rebuffer cells was left after global routing. The
remaining miss is the scheduler's root gate enable, which the tree clocks at
about 1.2 ns while the registers that launch it sit at about 3.4 ns::

    u_sched.u_root_gate.u_cell/GATE (sg13g2_slgcp_1)    8.54    8.90   -0.36 (VIOLATED)

The placement miss is the lane-assignment window (``u_sched.assign_win``),
which the tree's repair closed.

Power on the tree
-----------------

``make power-estimate`` on ``4_cts.odb`` (typical corner, bench activity,
placement parasitics): clock root 1.234 mW, standard cells 4.420, 3.290 and
1.722 mW at full load, half rate and idle, so half rate 74.4% and idle
39.0% of full load. The tree builder's 304 delay buffers balance the clock
gates against the ungated registers, and they are most of the clock root.

r13 was not routed. r14 repeats it with the tree built without that
balancing.
