r10: buffers at the bank channel mouths
=======================================

Netlist of r09 (RTL eaddc58), flow of eaddc58 with the Metal5 core straps
and ``flow/bank_inputs.tcl``, variant ``r10``, 12 threads, from the
floorplan to global routing. The run tried to cure r09's global-route
overflow in the east wing (95 gcells).

Cause and fix tried
-------------------

Since the bank-local registers are gone, one net reaches the same pin of
the four banks of a wing. In r09 the nets to pins at the outer end of the
east wing climbed the 30 um strip between the wing and the core edge, and
the router then crossed banks it cannot cross. r10 put an ``sg13g2_buf_4``
in front of every non-constant bank input at the inner mouth of the bank's
channel, 20 um inside the bank's edge (664 buffers), so that the shared nets
meet on the side of the centre column.

The pdn step ran clean with the new Metal5 straps (no PDN-0178 or
PDN-0179).

Result
------

Placement and the tree were as good as r09's, but global routing did not
converge: the mouths, where every input now enters and every captured word
leaves, carried the overflow instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - setup after global placement, slow (ns)
     - -0.182
     - +0.010
   * - setup / hold after the tree, slow (ns)
     - +0.118 / +0.101
     - +0.149 / +0.092
   * - hold buffers from repair after the tree
     - 850
     - 891
   * - port-register delay buffers
     - 0
     - 2
   * - overflowing gcells at congestion iterations 5, 10, 15, 20, 25
     - 964, 175, 115, 121, 144
     - 1114, 351, 275, 191, 659
   * - overflowing gcells at the end
     - 95 (x 1900 to 2200 um, y 900 to 1300 um)
     - run stopped at iteration 27

Report lines (``congestion-25.rpt`` of r10), most gcells at x 1600 to
1800 um, y 900 to 1300 um, just inside the east wing's mouths::

    srcs: net:net29711 ... net:u_linebuf_g_bank_5_u_sram_u_macro_A_DIN_30_pin
    comment: capacity:20 usage:21 overflow:1

The stage was taken out again. r11 repeats r10 without it, to see whether
the Metal5 straps alone route.
