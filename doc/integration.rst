Rattlesnake-TRAC integration
============================

Rattlesnake-TRAC is delivered as one hard block, ``trac``, for a chip on IHP
SG13G2. The top instantiates it from its abstract LEF and its Liberty models,
connects its two clocks, its two resets, the pixel stream, the centroid record
link, an AHB-Lite slave port and eight scan chains, and feeds its supply from
TopMetal2. This manual gives what the top needs to place, connect, time and
test the block. The behaviour at the ports and the register map are specified
in the Rattlesnake-TRAC interface document, and the implementation in the
Rattlesnake-TRAC design plan.

Figures marked r34 come from the layout of release 1.3, run r34 (variant
``base/eco/size/eco``, built by ``make signoff`` with its defaults), and from
``make views`` and ``make views-check`` on it.
Figures marked r18 come from release 1.0, run r18 (variant ``r18/eco`` at
commit 0787a27), and are kept where later releases did not change them (the
outline, pins and grid are the same). Figures marked r11 come from an earlier run and
say so.

Views
-----

``make views`` writes every view from the final database of one layout
variant (``VIEWS_VARIANT``, default ``base``) into ``build/views-VARIANT``,
and lists each file with its size and SHA-256 in ``manifest.txt``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``trac.gds``
     - the layout, a copy of the flow's final GDS
   * - ``trac.lef``
     - abstract, written by OpenROAD's ``write_abstract_lef
       -bloat_occupied_layers``
   * - ``trac_slow_1p08V_125C.lib``
     - late timing model at the slow corner (standard cells at 1.08 V and
       125 C, banks at the same)
   * - ``trac_slow_1p08V_125C_early.lib``
     - early timing model at the slow corner
   * - ``trac_fast_1p32V_m40C.lib``
     - late timing model at the fast corner (standard cells at 1.32 V and
       -40 C, banks at -55 C, their nearest view)
   * - ``trac_fast_1p32V_m40C_early.lib``
     - early timing model at the fast corner
   * - ``trac.v``
     - gate-level netlist without fill cells and without supply pins
   * - ``trac_slow_1p08V_125C.spef``, ``trac_fast_1p32V_m40C.spef``
     - parasitics at each corner
   * - ``trac_func.sdc``, ``trac_shift.sdc``
     - constraints of the functional and the shift mode

The timing models of a corner are written in an OpenROAD session of its
own, with only that corner's Liberty and parasitics loaded. With more than
one corner loaded, a model takes the slow corner's clock-to-output times.
The session reads a copy of the functional SDC without
``set_driving_cell``, since the model would otherwise count the driving
cell into every arc, and with every port delay at 0 from its clock's edge.

``write_timing_model`` gives the arcs' form (pins, related clocks, table
indices and transitions), but it sets the SDC's derates aside while it
works and keeps only the late clock-to-output of each output. The same
session therefore times every port once more, with the derates and without
them, and ``check_views.py derate-model`` writes the two models from that
timing:

- setup and hold of each input, rise and fall, are the derated margins. The
  values without derates must equal those of ``write_timing_model`` within
  2 ps, or no model is written.
- the clock-to-output tables of the late model pass through the derated
  late arrival, and those of the early model through the derated early
  arrival, at the pin's capacitance plus the SDC's load. The slope over the
  load is scaled by the same derate. The transition tables are the late
  ones in both models.

The models therefore carry the block's 5% derates. The top must read the
late model with ``read_liberty -max`` and the early one with
``read_liberty -min`` for the same corner, and set the derates on the
block's instance to 1.0 (``set_timing_derate -early`` and ``-late``, for
``-cell_delay`` and ``-cell_check``), so that its own derates are not
applied to the block's arcs a second time. A top that reads the late model
alone sees the outputs' hold too late, up to 524.9 ps on r11/eco at the
slow corner, which is optimistic.

Parasitics are extracted with OpenROAD's ``extract_parasitics`` and the
platform's rules, which hold one process corner. The slow corner scales all
capacitance by 1.12 and the fast corner by 0.88, as the flow's corner
parasitics and the sign-off do. When a sign-off run folder is given
(``VIEWS_SIGNOFF``), the sign-off's own parasitics are copied instead, after
its record shows the same database.

Instantiation
-------------

The block is one instance of the cell ``trac``. Its outline is 2213.76 x
1478.40 um (3.273 mm2), fixed at RTL freeze, with the origin at the lower-left
corner. It is placed unmirrored (R0) with its long side south, where all its
signal pins are. A rotated or mirrored placement changes the pin order that
the neighbours expect.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Port
     - Dir
     - Width
     - Connects to
   * - ``clk``
     - in
     - 1
     - core clock, 133 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``pix_sof``, ``pix_sol``, ``pix_valid``, ``pix_data``
     - in
     - 1, 1, 1, 24
     - sensor interface
   * - ``rec_valid``, ``rec_data``
     - out
     - 1, 64
     - attitude processor
   * - ``rec_ready``
     - in
     - 1
     - attitude processor
   * - ``hclk``
     - in
     - 1
     - fabric clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - fabric reset, active low
   * - ``ahb_*``
     - in, out
     -
     - AHB-Lite slave port of the fabric (``ahb_hsel`` from the fabric's
       decoder)
   * - ``scan_en``
     - in
     - 1
     - chip test controller
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - chip test controller
   * - ``VDD``, ``VSS``
     - supply
     -
     - chip grid on TopMetal2

The pins lie on the south edge in the order of the port table of the
interface document (section Ports), bus bits from bit 0 in the west. Every
signal pin is a 0.2 x 1.0 um rectangle on Metal2 at the die edge, with its
centre on a 0.48 um grid. The ports before ``clk`` in that order spread over
10% to 46% of the width from the west, ``clk`` sits at the middle
(x = 1107.12 um), and the ports after it spread over 54% to 95%.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Port
     - Functional period
     - Shift period
     - Domain
   * - ``core_clk``
     - ``clk``
     - 7.52 ns
     - 40 ns
     - everything but the AHB slave
   * - ``hclk``
     - ``hclk``
     - 20 ns
     - 40 ns
     - the AHB slave

The two clocks are asynchronous to each other. Every register has a
synchronous reset, so both clocks must run while either reset is asserted.
Power-up runs as follows:

1. Start ``clk`` and ``hclk``, with ``rst_n`` and ``hresetn`` asserted and
   ``scan_en`` at 0.
2. Hold ``rst_n`` asserted for at least 11 cycles of ``clk`` and ``hresetn``
   for at least 3 cycles of ``hclk``. They may be released in either order.
3. Wait at least four ``hclk`` cycles after ``rst_n`` is released before the
   first AHB transfer. Earlier transfers can get an ERROR response.
4. Program the camera geometry, rate, thresholds and star vectors, then set
   ``CTRL.ENABLE``. The first frame starts at the next ``pix_sof``.

A reset of one domain alone is allowed at any time. ``rst_n`` clears the
whole core, configuration and star vectors included. ``hresetn`` clears only
the AHB slave and, through a synchronizer, the core side of the handshake.
The interface document (section Clocks and resets) gives the responses
during and after each reset.

Clock insertion (r34, ``make layout-report`` on base/eco/size/eco), from the
clock port to the registers' clock pins:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Corner
     - Min (ns)
     - Mean (ns)
     - Max (ns)
   * - ``core_clk``
     - 9,849 flops
     - slow
     - 1.011
     - 2.277
     - 2.969
   * - ``core_clk``
     - 8 banks
     - slow
     - 1.711
     - 1.764
     - 1.826
   * - ``core_clk``
     - 9,849 flops
     - fast
     - 0.439
     - 1.003
     - 1.323
   * - ``core_clk``
     - 8 banks
     - fast
     - 0.779
     - 0.814
     - 0.844
   * - ``hclk``
     - 98 flops
     - slow
     - 1.032
     - 1.405
     - 1.551
   * - ``hclk``
     - 98 flops
     - fast
     - 0.453
     - 0.608
     - 0.668

Every register sits behind two clock gates. The earliest flops are those on
always-open gates in the trunk row (synchronizer stages) and small
register-file groups, none of them on a port path. The eight banks are
clocked early, about 0.51 ns ahead of the mean flop at slow, by the clock
plan of the interface document. The timing models carry the insertion
as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk`` and
``hclk``, and the top's clock tree must allow for them when it balances its
own registers against the block's port registers.

Clock domain crossing
---------------------

The only crossings are inside the block: the AHB request into the core, its
acknowledge back, and the two reset-state synchronizers. Each passes a
two-flop synchronizer. The request and acknowledge form a four-phase level
handshake, and the address, write data, read data and response are held
stable while the other side samples them. A transfer therefore costs
typically six to eight ``hclk`` cycles of wait states.

The block's SDC bounds every crossing path by ``set_max_delay 7.52
-ignore_clock_latency`` in both directions, with a hold false path, and
declares no clock groups. A top that times the block flat, from its netlist
and parasitics, must carry the same exceptions. A top that uses the timing
models needs none, because the models hold only port paths. The top must not
replace these bounds by clock groups, which would leave the crossing paths
unbounded.

Port timing
-----------

Port delays count from the mean arrival of the clock at the block's
registers, not from the clock pin. The SDC measures that arrival on the built
tree through the sign-off's port-budget helper (``source
/opt/signoff/sdc.tcl``, ``at_mean_arrival``), so a top that reads the
block's SDC needs the same helper and must set ``::clock_tree_built`` to 1
before reading it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
   * - ``pix_sof``, ``pix_sol``, ``pix_valid``, ``pix_data``
     - ``core_clk``
     - 0, 3.0
     -
   * - ``rec_ready``
     - ``core_clk``
     - 0, 3.4
     -
   * - ``rec_valid``, ``rec_data``
     - ``core_clk``
     -
     - 0, 3.4
   * - ``rst_n``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 0, 3.76 (shift: 0, 20.0)
     - 0, 3.76 (shift: 0, 20.0)
   * - ``ahb_hsel``, ``ahb_hready``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_haddr``, ``ahb_hwdata``
     - ``hclk``
     - 0, 8.0
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - ``hclk``
     -
     - 0, 9.0
   * - ``hresetn``, ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 0, 10.0 (shift: 0, 20.0)
     - 0, 10.0 (shift: 0, 20.0)
   * - ``scan_en``
     - both
     - not timed at speed (section Scan and test)
     -

An input delay is the time after the clock edge by which the neighbour must
have settled the input, and its minimum is the time for which the neighbour
must hold it. An output delay is the time that the neighbour needs before the
next edge. The block therefore assumes of its neighbours:

- every input is driven by an ``sg13g2_buf_4`` or a stronger cell, and settles
  within the input delay after the edge at the block's mean register arrival;
- every output sees at most 10 fF of load, and the receiver needs no more than
  the output delay before the next edge;
- the neighbours are clocked by the same ``clk`` or ``hclk``, balanced to the
  block's mean register arrival, and no input changes before the edge at the
  block's registers.

Every port has a buffer of its own inside the block, and the block's port
registers on ``core_clk`` are brought to within 0.25 ns of the mean arrival
at the slow corner.

Supply, halo and blockages
--------------------------

The supply pins ``VDD`` and ``VSS`` are TopMetal1 straps, 2.2 um wide, that
run north to south over the whole height of the block. VDD straps repeat every
75.6 um from x = 13.6 um, and a VSS strap lies midway between each pair. The
block contains no TopMetal2, which is left to the chip. The chip joins the
straps from its TopMetal2 stripes with a macro grid over the block that adds
only the connections between TopMetal2 and TopMetal1 (``add_pdn_connect``).

The abstract blocks Metal1 to TopMetal1 as a whole over the block, from x =
9.6 um to 2208.385 um and over the full height (r18). The top must route
nothing over the block below TopMetal2. The block's cells stay inside a core
that is inset 9.6 um at the west and east and 9.66 um at the south and north,
so the block needs no placement halo of its own. The top's halo, and the
channel that it keeps along the south edge for the 200 signal pins, are the
top's to choose.

The abstract has no antenna values. Nets that cross the block's edge can
therefore break the antenna rule in the chip's GDS while the top's
``check_antennas`` passes. The top puts an antenna diode
(``sg13g2_antennanp``) beside each driver and each receiver of a net that
reaches the block's pins.

Scan and test
-------------

Every flop of the block is a scan flop with the synchronous reset in its D
path. There are eight chains from ``scan_in[k]`` to ``scan_out[k]``, stitched
by the flow. Chains 0 to 6 run on ``clk`` and chain 7 on ``hclk``, and every
chain begins and ends on a rising-edge register. No chain ends on a
synchronizer's first stage. In the RTL, ``scan_out`` is tied low, so only the
netlist shifts.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops (r34)
   * - 0 to 6
     - ``core_clk``
     - 1,407 each
   * - 7
     - ``hclk``
     - 98

On base/eco/size/eco, ``make scan-shift`` shifted every chain as deep as it
holds flops. The chain ends are chosen after the clock tree, within 0.25 ns
of the mean arrival (``scan_ends.txt`` of the run).

The block has two modes and no test-mode pin:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clock periods
     - Settings
   * - ``func``
     - 0
     - 7.52 ns and 20 ns
     - normal operation
   * - ``shift``
     - 1
     - 40 ns on both clocks
     - every clock gate passes its clock (test enable on ``scan_en``)

During shift, ``rst_n`` and ``hresetn`` are held released (1), as in the
project's scan shift simulation (``make scan-shift``). Capture runs in
``func`` with ``scan_en`` at 0.

``scan_en`` is not timed at speed, and the Liberty models give its pin a
capacitance and no timing arc, so the chip cannot time it from the views.
It reaches 10,153 scan enable and test enable pins through buffers that
the flow inserts for slew and fanout alone, up to 62 ``sg13g2_buf_1`` cells
in a row. ``make scan-en`` times it on the routed layout in ``shift`` with
its case analysis taken off, changing at the edge of each register's own
clock. On base/eco/size/eco it arrives 1.91 to 26.32 ns after the edge at
slow (0.82 to 11.75 ns at fast), it must have changed 25.82 ns before a
capture edge, and the hold slack of a change at the capture edge itself is
+0.191 ns at fast. The test
controller must therefore change ``scan_en`` only at a rising edge of the
shift clocks, at least one shift cycle (40 ns) before the capture edge, and
keep it for one shift cycle after. ``make scan-en`` fails if the layout
needs more than that. The sign-off's equivalence check compared the
netlist with the RTL only with ``scan_en`` at 0.

Register map
------------

The block's registers are 32-bit words at byte offsets 0x000 to 0x044 and, for
the 16 star vectors, at 0x100 to 0x17C, within the slave's 4 KB window
(``ahb_haddr`` is 12 bits). Only word transfers are accepted. Firmware can
identify the block by ``ID`` at 0x000, which reads 0x54524143, and read the
number of centroid lanes from ``CONFIG`` at 0x044. Every register, the staged
writes of the star vectors and the rate, and the order in which concurrent
requests take effect are given in the interface document (section Register
map).

Checks on the views
-------------------

``make views-check`` runs four checks on the views and prints a PASS or FAIL
line for each item. It fails on any FAIL and on any input that it cannot
read. ``make views-check-broken`` feeds each check a planted fault (a LEF
that is 0.48 um too wide with ``clk`` moved by 0.96 um, a LEF with
``pix_sof`` and ``rst_n`` swapped, a model with every arc of ``rec_ready``
0.2 ns late, a netlist with one cell removed and two inputs swapped) and
fails unless each of them fails its check. On r18/eco's views each planted
input failed its own check.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Check
     - What it compares
     - base/eco/size/eco
   * - abstract
     - the LEF's SIZE against the database's die, and every LEF pin against
       the GDS pin shapes (labels and shapes on the pin datatypes) by name,
       layer and position
     - PASS (202 pins)
   * - order
     - the signal pins on the south edge, west to east, against the port
       table of the interface document
     - PASS (200 pins)
   * - timing
     - port slack at each port, setup and hold, at both corners, of a
       wrapper that reads the late and early models as the chip will,
       against the flat netlist with the sign-off's parasitics and the SDC's
       derates, with every port delay at 0 from its clock's edge; tolerance
       25 ps
     - PASS, worst difference 0.0 ps at both corners (780 port timings a
       corner)
   * - netlist
     - cells, ports and nets of ``trac.v`` against the database, and against
       the sign-off's netlist when a sign-off run is given
     - PASS (83,889 instances, 200 ports, 83,540 nets, against the recorded
       sign-off's netlist)

The tolerance of 25 ps is half the flow's hold margin of 50 ps, so that a
top that keeps that margin still holds with the models' error.

Before the early and late models, the check failed on r11/eco by up to
524.9 ps, because ``write_timing_model`` sets the SDC's derates aside and
keeps only the late clock-to-output of each output. The difference of 0.0
ps now shows that the models, the ``-min`` and ``-max`` reading and the
instance derates of 1.0 give the flat timing back at the operating point
of the check (zero port delays, 0.01 pF, ideal input slew). Both sides come
from the same timer, so other slews and loads are not covered.

What was not checked
--------------------

- The shift mode in the timing models. They are written from the functional
  SDC alone, and the shift SDC is delivered for flat timing.
- Pin access at a top. The abstract's obstructions cover the pins' layer up
  to the die edge, and no top has yet routed to the block.
- The chip's TopMetal2 grid over the block, IR drop through it, and antenna
  diodes at a top.

