r01: first synthesis and placement at four lanes
================================================

RTL 787450d with LANES = 4, flow and constraints as committed in 2b093fa.
``make synth floorplan place`` on 8 threads: synthesis 1 min, floorplan 2
min, global placement 6 min.

The first full synthesis gave 63,721 cells (ABC buffers, ties and banks left
out), twice the planned 31,000. Every unit except the line buffer and the AHB
slave came out above its planned size.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells
     - Flops
     - Planned cells
   * - ``trac_ahb``
     - 1
     - 237
     - 98
     - 1,200
   * - ``trac_regs``
     - 1
     - 6,196
     - 1,996
     - 2,500
   * - ``trac_predict``
     - 1
     - 8,858
     - 770
     - 5,000
   * - ``trac_linebuf``
     - 1
     - 3,887
     - 1,453
     - 3,500
   * - ``trac_sched``
     - 1
     - 11,290
     - 1,858
     - 2,500
   * - ``trac_lane``
     - 4
     - 27,709
     - 3,804
     - 12,000
   * - ``trac_final``
     - 1
     - 5,542
     - 916
     - 3,000

At three lanes the count drops by one lane (6,927) and part of the
finalizer, to about 56,800, which is nearer 31,000 than 63,721. LANES was set
to 3 for the next run (78d224c).

Placement at this size::

   die 2292.96 x 1531.32 um (1.497:1), core 2273.76 x 1512.00 um, utilization 52.9%
   setup slow func wns   +0.070 ns  tns      0.000 ns
   hold slow A_DIN  worst    3.046 ns at u_linebuf.g_bank[1].u_sram.u_macro/A_DIN[46]
   hold fast A_DIN  worst    3.465 ns at u_linebuf.g_bank[1].u_sram.u_macro/A_DIN[46]

.. image:: r01_placed.png
   :width: 600

Not checked in this run: clock tree, routing, scan stitching.
