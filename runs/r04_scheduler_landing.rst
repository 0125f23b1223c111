r04: scheduler landing flag registered
======================================

RTL a0795c7, flow 2b093fa. 56,180 cells; die 2207.52 x 1474.62 um (1.497:1,
3.255 mm2), sized for 52.9% utilization; 54.7% after placement with the
placement buffers. The scheduler path of r03 is gone. What is left is the
synchronous reset's fan-out into the predictor's multiplier registers, which
the placer has not buffered yet::

   setup slow func wns   -0.140 ns  tns     -0.970 ns
   Startpoint: rst$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_predict.s1_sum[42]$_SDFF_PP0_
   hold slow A_DIN  worst    3.052 ns at u_linebuf.g_bank[5].u_sram.u_macro/A_DIN[47]
   hold fast A_DIN  worst    3.467 ns at u_linebuf.g_bank[5].u_sram.u_macro/A_DIN[47]
   hold slow A_ADDR worst    3.321 ns at u_linebuf.g_bank[7].u_sram.u_macro/A_ADDR[1]
   hold fast A_ADDR worst    3.559 ns at u_linebuf.g_bank[7].u_sram.u_macro/A_ADDR[1]

The slack is with scan flops, clock gates, 5% OCV and 3% setup uncertainty,
ideal clocks and placement parasitics, and is within 2% of the period. The
falling-edge bank registers leave over 3 ns of hold at the banks' inputs at
both corners, so they stay (review R10).

The CI checks passed on this database::

   check lanes: region 915 x 756 um holds cells at 47.2% density; 3 lanes, 364199 um2, 70% of it inside
   check_placed: all checks passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed

.. image:: r04_placed.png
   :width: 600

The picture shows every layer, since the batch picture has no display
controls. Not run: clock tree, routing.
