r17: clock gates fixed for the tree, sign-off run
=================================================

RTL of 586a43c, variant ``r17``, ``make signoff PNR_VARIANT=r17
PNR_CORES=12 SIGNOFF_CORES=12`` in a clean checkout, with the build folder
empty at the start. The run spans three commits of the flow, because each
stage that failed was fixed and the make resumed from the last database:

.. list-table::
   :header-rows: 1

   * - Stages
     - Commit
     - What changed for the next
   * - synthesis to global routing
     - dfb30c5
     - global routing left -0.114 ns on the scheduler's drop count without
       its buffering move, and the route gate stopped the run
   * - global routing to GDS
     - 624313e
     - r15's ECO showed the hclk port skew, the bank data pin slew and two
       faults of the ECO stage
   * - ECO and after
     - 2dd0b63
     -

The clock tree of r17 therefore has no hclk port delays. The ECO stage adds
them.

Synthesis gave 58,075 cells (without ABC buffers), as r12. The placement
and its timing equal r13's (setup -0.192 ns with ideal clocks).

Tree and routing
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r17
   * - clock gates fixed while the tree is built
     - 0
     - 180
   * - port register delay cells (core_clk)
     - 78
     - 108
   * - hold buffers, tree and global routing
     - 270
     - 837
   * - setup after the tree, slow (ns)
     - -0.243
     - +0.138
   * - setup after global routing, slow (ns)
     - +0.049
     - -0.041
   * - global-route overflow
     - 0
     - 0
   * - detailed routing
     - 63 min on 14 threads
     - 78 min on 12 threads, beside other runs

With the gates fixed, the scheduler's root gate stays beside its enable
logic. Repair added 754 hold buffers after the tree, against 115 in r15;
the cause of the difference was not traced.

ECO stage
---------

The ECO stage read the sign-off's parasitics of the routed database
(``signoff run --only parasitics``) and made three rounds of edits, each
routed on its own, then one antenna round:

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Nets routed
   * - repair
     - 6 clock buffers upsized, repair at the sign-off's parasitics, 23
       buffers at bank input pins
     - 532
   * - port delays
     - 25 cells on the hclk port registers' branches, which brought the
       latest port register to 0.250 ns ahead of its clock's mean
     - 95
   * - hold
     - 1 cell
     - 7
   * - antenna
     - 10 diodes on 5 nets
     - 9

Each round ended with no routing violation. The flow's own extraction
before and after the stage read (ns):

.. list-table::
   :header-rows: 1

   * - Check
     - before
     - after
   * - setup, slow
     - -0.097 (1 endpoint)
     - +0.496
   * - hold, slow
     - +0.091
     - +0.165
   * - hold, fast
     - -0.047 (10 endpoints)
     - +0.033
   * - slew and capacitance violations
     - 11
     - 0

.. image:: r17_routed.png

Sign-off
--------

``signoff run signoff/trac.toml -D variant=r17/eco -j 12 --record``
(commit 2dd0b63 in the checkout, 06:39 to 07:22): SIGNOFF FAIL, 28 checks
passed, among them DRC (862 rules, 41 min), LVS, slack at every mode and
corner (setup +0.144 ns, hold +0.034 ns), electrical, port skew of both
clocks (core_clk 0.375 ns against 0.5, hclk 0.211 ns against 0.6), IR
drop (VDD 0.985 mV, VSS 0.988 mV), equivalence, gate-level simulation,
crossings, mutants (26 of 30) and coverage. The clocks check failed on
clock-pin slew at the typical corner::

    fail slew/func/typ_1p20V_25C: 152.81 ps (at most 150), u_linebuf.in_data[23]$_DFFE_PP_/CLK; 6 of 9337 pins over

The six pins hang on one leaf net of the tree, which also feeds five
registers of ``u_final`` 500 um away. The port delay chain put in front of
that net ends in a buffer that the ECO stage upsized once, to
``sg13g2_buf_4``, which left 0.254 ns at slow. The ECO stage now upsizes
clock buffers step by step until they are under ``ECO_CLOCK_SLEW``
(2477e4c); that ECO has not been run through a sign-off.

Project checks on the same layout
---------------------------------

Run in the same checkout beside the sign-off:

- ``make scan-shift``: 8 chains pass, 1,320 flops in chains 0 to 5, 1,319
  in chain 6 and 98 in chain 7.
- ``make four-state``: XCHECK PASS.
- ``make layout-report``: LAYOUT PASS. Utilization 58.01% (cells and
  banks over core), 48.95% (cells over the free core). ``core_clk`` at
  slow reaches the rising-edge flops at 1.080 to 3.484 ns (mean 2.937 ns,
  skew 2.404 ns) and the banks at 1.251 to 1.503 ns; ``hclk`` 0.327 to
  1.385 ns. The earliest flops are ungated registers that sit on no port
  path (reset and synchronizer stages, drop counters), which the port delays
  leave alone.
- ``make power-final``: the gate-level bench passed at all three loads.
  OpenSTA's ``read_vcd`` stopped (stoll) on the window markers of the VCD,
  real variables whose identifiers begin with '#', so the report step now
  reads a copy without them. The parasitics were the sign-off's typical
  extraction of the same database, given as ``POWER_SPEF`` in place of the
  report step's own. Standard cells draw 4.854, 3.453 and 1.646 mW at full load,
  half rate and idle, the clock root 1.173 mW at every load and the banks
  0.955 mW at full load: idle 33.9% and half rate 71.1% of full load (both
  missed), 99.3% of flops behind a gate.
