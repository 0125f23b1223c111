r17: clock gates fixed for the tree, sign-off run
=================================================

RTL of 586a43c, variant ``r17``, ``make signoff PNR_VARIANT=r17
PNR_CORES=12 SIGNOFF_CORES=12`` in a clean checkout, with the build folder
empty at the start. The run spans four commits of the flow, because each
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
