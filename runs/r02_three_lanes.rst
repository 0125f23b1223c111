r02: three lanes
================

RTL 78d224c (LANES = 3), flow 2b093fa. Synthesis gave 55,788 cells, with
three lanes at 20,787 and the finalizer at 4,466; the other units are as in
r01. The floorplan script sized the die at 2203.20 x 1470.84 um (1.498:1) for
52.9% utilization.

Global placement missed by 1.00 ns at the slow corner on a few endpoints::

   setup slow func wns   -1.002 ns  tns    -14.025 ns
   Startpoint: u_predict.position_y[9]$_SDFF_PP0_
   Endpoint: u_predict.vec_star[2]$_SDFF_PP0_
     3    0.10    1.26    1.22    2.36 ^ u_predict.c326/Y (sg13g2_nor2_1)
     3    0.09    1.31    1.55    3.91 v u_predict.c327/Y (sg13g2_nand3_1)
                                 -1.00   slack (VIOLATED)

The path runs from the projected row through the frame test (row against
``HEIGHT`` - 5) into the predictor's state and star counter in one cycle. The
test is now registered in its own state before the offer decision (3ab7222),
which costs one cycle per star.
