r07: first route to GDS
=======================

RTL 78ac52b (the RTL of r05), flow 00a2e41, run folder variant ``full``.
The stages of the flow's Makefile (synth, floorplan, place, cts, route,
finish, eco) with ``PNR_VARIANT=full`` on 8 threads. It is the first run past placement: scan stitching, clock tree,
global and detailed routing, fill and GDS. No sign-off run has been made on
it yet.

Scan chains were stitched by location before repair, falling-edge bank
registers last::

   chain clock     flops falling length_um
   0     core_clk   1386      68     28396
   ...
   6     core_clk   1385      69     28041
   7     hclk         98       0      1920

Timing from the flow's own reports (both corners loaded in one session,
flow SDC, 5% OCV, 3% setup uncertainty):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold slow (ns)
     - Setup fast (ns)
     - Hold fast (ns)
   * - clock tree, before repair
     - -1.030
     - -0.698
     - +1.789
     - -0.438
   * - clock tree, after repair
     - -0.050
     - +0.068
     - +1.937
     - +0.039
   * - global route
     - -0.025
     - +0.156
     - +1.948
     - +0.040
   * - routed (6_final, read by the ECO stage)
     - -0.135 (TNS -0.94)
     - +0.152
     - +1.947
     - +0.009

Repair after the tree inserted 421 hold buffers. Global route ended with no
overflow (Metal2 52.9%, Metal3 54.7%, Metal4 18.0%, Metal5 22.2% used).
Detailed routing took 71 minutes and ended with 0 violations; antenna repair
left 0 pin and 0 net violations. The routed design is at 61% utilization
(1,946,496 um2 of cells and macros). No signal uses TopMetal1 or TopMetal2.

Stage times: synthesis 1:09, floorplan 0:41, global placement 4:45,
resize and scan 1:41, clock tree 3:32, global route 8:51, detailed route
70:44, report 4:11.

.. image:: r07_routed.png
   :width: 600

The ECO stage does not work yet on a routed database. With repairs to make
(13 cells upsized, 16 hold buffers), the detailed router stopped with
DRT-1010 (non-orthogonal wires on nets at bank and port pins); rerouting those
nets as well cleared that, but the next run rose to 549,000 violations in its
first iteration and was stopped, so there is no ``7_eco.odb``. The clock tree
builder left the nets below the inverter that feeds the falling-edge bank
gates unbuffered (fanout 48), and ``flow/clock_fanout.tcl`` now splits every
clock net of more than 8 sinks; those leaves are not balanced. The tree used
3,949 buffers (178,915 um2), mostly ``sg13g2_buf_16``, since no buffer list is
set.

Not run: the sign-off on this database (slack at extracted parasitics in
each mode and corner, DRC, LVS, IR drop, equivalence, gate-level
simulation). 
