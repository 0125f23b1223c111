r06: AHB address phase loaded only for this slave
=================================================

RTL c241975, flow 2b093fa. A power estimate with the final testbench on
r05's netlist put idle at 26.3% of full load, with the AHB slave at 0.356 mW
at idle against 0.114 mW at full load. Its address-phase register followed
every address on the bus, including transfers to other slaves, while the
block was idle. It now loads only with a transfer to this slave. The same run
also showed the line buffer at 0.458 mW at idle, against 0.230 mW on both
r05's netlist with the earlier testbench and r06's netlist below. That
difference was not explained.

Synthesis gave 56,065 cells; die 2209.44 x 1474.62 um. Placement::

   setup slow func wns   -0.825 ns  tns    -26.176 ns
   Startpoint: u_sched.g_entry[9].passed$_DFF_P_
   Endpoint: u_sched.pick_bottom[10]$_DFF_P_
     1    0.05    1.34    1.08    3.45 ^ u_sched.c2365/Y (sg13g2_nor4_1)
     1    0.04    0.80    0.77    7.00 ^ u_sched.c3262/Y (sg13g2_a221oi_1)
   hold slow A_DIN  worst    3.054 ns
   hold fast A_DIN  worst    3.468 ns

The RTL of the scheduler is the same as in r05, where this path was not
among the worst. Global placement resizes no gate, and the path runs through
minimum-size cells with slews of 0.8 to 1.3 ns, so its slack moves by several
tenths of a nanosecond from run to run. In the full flow on r05's RTL (r07),
repair after the clock tree brought it to -0.05 ns, and the sign-off's timing
check on the routed database reads -0.53 ns on the same selection path. It is
the next RTL change.

Power estimate on this netlist (make power-estimate):

   ===========================  ========  ========  ======
   figure                       r04       r05       r06
   ===========================  ========  ========  ======
   idle / full load             17.3%     13.3%     12.6%
   half rate / full load        83.8%     69.1%     68.9%
   flops behind a clock gate    99.3%     99.3%     99.3%
   ===========================  ========  ========  ======

.. image:: r06_placed.png
   :width: 600
