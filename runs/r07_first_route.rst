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

Sign-off timing
---------------

``signoff run --only timing`` on this database, through a copy of the
sign-off configuration whose files point at the ``full`` run folder (it
predates the functional budget for the scan ports, so ``sdc`` failed on
those ports alone; the configuration has it now)::

   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   FAIL  slack        29 of 30 items passed
         fail setup/func/slow_1p08V_125C: -0.52994 ns (at least 0), u_sched.g_entry[2].passed$_DFF_P_/Q
              to u_sched.pick_word[3]$_DFF_P_/D; 181 of 20457 endpoints miss, by 25.36 ns in all
   FAIL  clocks       12 of 16 items passed
         fail port_skew/func/slow_1p08V_125C/core_clk: 1.5117 ns (at most 0.5),
              u_linebuf.g_bank[4].local_din[0]$_DFF_P_/CLK at 4.588, mean 3.076; 39 of 109 port registers over
   FAIL  electrical   11 of 19 items passed
         fail slew/func/slow_1p08V_125C: 5 pins over; worst u_linebuf.g_bank[0].local_din[22]$_DFF_P_/D 2.781 ns
         fail capacitance/func/typ_1p20V_25C: 26 pins over; worst place29836/X 390.7 fF (at most 300),
              u_linebuf.g_bank[3].u_sram.u_macro/A_DOUT[14] 106.5 fF (at most 64)
   PASS  constrained, exceptions
   figures: setup_slack_ns=-0.52994 hold_slack_ns=0.004043

The sign-off's setup slack is 0.4 ns worse than the flow's own figure on the
same path, the scheduler's read selection, which is therefore the next RTL
change. The port-skew misses come from the chain ends: ``scan_out[6:0]`` are
taken from the falling-edge bank registers, whose clock arrives 1.5 ns after
the mean of the other port registers at the slow corner. The bank outputs
``A_DOUT`` carry more than the 64 fF that the kit's Liberty allows, because
the flow read copies with that limit in other units; the capture registers
must sit closer to the pins.

Not run: the rest of the sign-off on this database (slack at extracted parasitics in
each mode and corner, DRC, LVS, IR drop, equivalence, gate-level
simulation). 

Whole sign-off
--------------

``signoff run signoff/trac.toml -D variant=full -j 6`` on the same database,
with the RTL and constraints of commit 1c0cf85, took 43 minutes and ended in
SIGNOFF FAIL. Every check ran::

   PASS  lock, design, size, bench, placement, antenna, grid, coverage, equiv,
         parasitics, corners, macros, constrained, sdc, power, routing, lvs,
         ir, gatesim, mutants, drc, goals
   FAIL  structure    constant_output rec_data[2]; unread_input ahb_htrans[0]
   FAIL  crossings    79 crossings with no [[crossing]] entry (AHB handshake)
   FAIL  electrical   slew on local_din D (2.78 ns at slow); capacitance on
                      placement buffers (435.6 fF at slow) and A_DOUT (106.5 fF)
   FAIL  slack        setup -0.530 ns (slow, func), 181 endpoints
   FAIL  clocks       port skew 1.51 ns at slow (39 of 109 port registers)
   FAIL  exceptions   two false paths read without their own comment
   FAIL  rtl          11 registers of u_ahb differ: the layout predates the
                      AHB change of c241975
   ERROR record       runs/signoff.csv has no row yet
   figures: power_mw=12.916 setup_slack_ns=-0.52994 hold_slack_ns=0.004043
            die_area_um2=3.2581e+06 cell_area_um2=1.3797e+06

DRC (43 minutes, most of the run), LVS and static IR drop passed on the first
routed database. Structure, crossings and exceptions were mended in the
sign-off configuration and the SDC (commit 1c0cf85 and 9b03886). Slack, port
skew and the electrical misses went into the RTL and flow changes of r08.
