r14: clock tree without latency balancing
=========================================

RTL of 586a43c, flow of b229708 with ``CTS_INSERTION_DELAY=0``, variant
``r14``: r13's placement, with the tree built by ``clock_tree_synthesis
-no_insertion_delay``, 6 threads to global routing. Detailed routing was
started on 12 threads and stopped in its third iteration once r15 had met
timing at global routing, since r14's port registers could not pass the
sign-off's port skew.

Cause and fix
-------------

In r13 the tree builder put 304 delay buffers into the tree to balance the
clock gates, which it treats as macro sinks, against the registers, and
repair then needed 728 hold buffers. Without that balancing the gates and
the 44 ungated registers are clocked early, and the gated registers keep
their latency of about 3 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r14
   * - tree delay buffers
     - 304
     - 0
   * - hold buffers, tree and global routing
     - 737
     - 254
   * - setup after the tree, slow (ns)
     - -0.565
     - -0.243
   * - setup after global routing, slow (ns)
     - -0.357
     - +0.095
   * - hold after global routing, slow / fast (ns)
     - +0.147 / +0.042
     - +0.173 / +0.045
   * - global-route overflow
     - 0
     - 0
   * - clock root, every load (mW)
     - 1.234
     - 0.768
   * - standard cells, full / half / idle (mW)
     - 4.420 / 3.290 / 1.722
     - 3.799 / 2.695 / 1.213
   * - half rate / full load
     - 74.4%
     - 70.9%
   * - idle / full load
     - 39.0%
     - 31.9%

Power is ``make power-estimate`` on each run's ``4_cts.odb`` (typical corner,
bench activity, placement parasitics).

What failed
-----------

The port registers sit on the early part of the tree. ``flow/
port_registers.tcl`` put one ``sg13g2_buf_2`` in front of every eight early
clock pins per round, and after its ten rounds 233 buffers left the latest
port register 0.880 ns ahead of the mean of 3.060 ns, against the sign-off's
window of 0.5 ns with macros::

    [INFO FLW-0990] round 1: 110 port registers, latest 1.798 ns ahead of the mean 3.067 ns
    [INFO FLW-0990] round 10: 110 port registers, latest 0.880 ns ahead of the mean 3.060 ns
    [INFO FLW-0991] added 233 buffers in the clock pins of port registers

The script now places each delay as high in the tree as a branch holds only
early flops, as a chain of ``sg13g2_dlygate4sd3_1`` cells ending in a buffer
sized to the least early register under it. On r14's tree, with its 233
buffers taken out again, that took 87 cells and three rounds to 0.226 ns.
r15 is built with it.
