r18: release run, SIGNOFF PASS
==============================

RTL of 586a43c, variant ``r18``, ``make signoff PNR_VARIANT=r18 PNR_CORES=12
SIGNOFF_CORES=12`` in a clean clone with an empty build folder, then
``signoff run signoff/trac.toml -D variant=r18/eco --release -j 6 --out
build/signoff-release`` on the same database beside the recorded sign-off.

The make was started on commit 6a78219 and stopped in the ECO stage: the
port registers needed no more delay there, the round had no net to route,
and the detailed router stopped with DRT-0626 on an empty guide set. Commit
0787a27 skips the router in such a round and removes the clock-pin slew row
from ``signoff/pending``. The checkout was pulled to 0787a27 and the same
make resumed from the routed database, so the final stages (fill, report
and GDS), the ECO, both sign-offs and the project's own checks ran on
0787a27. ``git diff 6a78219 0787a27`` changes only ``flow/eco.tcl``, which
the ECO stage alone reads, and ``signoff/pending``; every stage up to
detailed routing therefore had the inputs that 0787a27 gives it. Run r19,
``make signoff PNR_VARIANT=r19`` from a clean clone of 0787a27, repeats it
from one commit; see its section below.

.. image:: r18_routed.png

Flow
----

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r18
   * - cells, synthesis (without ABC buffers)
     - 58,075
     - 58,075
   * - port delay cells after the tree (both clocks)
     - 108 (core_clk only)
     - 143
   * - tree rounds to bring port registers within 0.25 ns
     - 3
     - 5
   * - hold buffers after the tree
     - 754
     - 743
   * - setup after the tree, slow (ns)
     - +0.138
     - +0.138
   * - setup after global routing, slow (ns)
     - -0.041
     - -0.054
   * - global-route overflow
     - 0
     - 0
   * - detailed routing
     - 78 min on 12 threads
     - 58 min on 12 threads, 0 violations
   * - ECO: setup / hold before, sign-off parasitics (ns)
     - -0.097 / -0.047
     - -0.234 / -0.061
   * - ECO: clock buffers upsized (r17: one step each), bank input buffers
     - 6, 23
     - 4 size steps, 29
   * - ECO: port delay cells added
     - 25
     - 0
   * - ECO: flow extraction after, setup slow / hold fast (ns)
     - see r17
     - +0.438 / +0.036

From 6a78219 each port delay chain ends in a buffer the size of the branch
driver whose loads it takes over. The chains then delay less per stage,
the tree took five rounds instead of three, and the ECO found every port
register within 0.145 ns of its clock's mean, so it added none.

Sign-off
--------

Both runs read the database ``r18/eco`` (``6_final.odb`` SHA-256
71c5a1c7..., GDS 05ec02bc...). The recorded run wrote
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - r17/eco
     - r18/eco
   * - verdict
     - SIGNOFF FAIL, 28 passed
     - SIGNOFF PASS, 29 passed (recorded run); SIGNOFF PASS with
       ``--release``, 30 passed
   * - setup, worst mode and corner (ns)
     - +0.144
     - +0.090 (func, slow)
   * - hold, worst mode and corner (ns)
     - +0.034
     - +0.043 (fast)
   * - clock-pin slew at typical (ps)
     - 152.81 on 6 pins
     - 110.86
   * - port skew, core_clk / hclk, slow (ns)
     - 0.375 / 0.211
     - 0.377 / 0.159
   * - static IR drop, VDD / VSS (mV)
     - 0.985 / 0.988
     - 0.928 / 0.983
   * - DRC, LVS
     - clean
     - clean, clean
   * - utilization (%)
     - 58.01
     - 58.04
   * - mutants, control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20

The recorded run's figures are in ``runs/signoff.csv``. The release run
applied the release bars, under which no open item may remain: the pending
list then held only the project's own power rows, which the sign-off does
not judge.

Project checks
--------------

``make signoff`` ran them after the recorded sign-off, on ``r18/eco``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - 8 passed: chains 0 to 5 hold 1,320 flops, chain 6 1,319, chain 7
       (hclk) 98; each shifts as deep as it holds flops
   * - ``make four-state``
     - XCHECK PASS
   * - ``make layout-report``
     - LAYOUT PASS; utilization 58.04% (cells and banks over the core),
       48.98% (cells over the free core); core_clk flops 1.077 to 3.480 ns
       at slow (mean 2.932), banks 1.249 to 1.455 ns; hclk 0.319 to 1.368
       ns
   * - ``make power-final``
     - standard cells 4.962 / 3.559 / 1.752 mW at full load, half rate and
       idle; idle 35.3% and half rate 71.7% of full load (FAIL against 15%
       and 65%), gated flops 99.3% (PASS); clock root 1.275 mW; banks 0.955
       mW at full load

The make ended with status 2, since ``power-final`` fails on the two
ratios; every other check passed.

Views
-----

``make views views-check VIEWS_VARIANT=r18/eco
VIEWS_SIGNOFF=build/signoff-release`` at 0787a27 wrote the views and
passed every check: the abstract's size equals the die (2213.76 x 1478.4
um), its 202 pins match the GDS by name, layer and place, the 200 signal
pins follow the specification's table along the south edge, the wrapper
around the early and late models gives the flat port timing back at both
corners with a worst difference of 0.0 ps (780 port timings a corner),
and the netlist equals the release sign-off's LVS netlist (82,418
instances, 82,247 nets). ``make views-check-broken`` made each planted
input fail its own check. The LEF, the four Liberty models and the
manifest are committed in ``views/``.

Hold cells
----------

The netlist of r18/eco holds 1,578 ``sg13g2_dlygate4sd3_1`` named by hold
repair, while its messages count 743 inserted after the tree, 83 after
global routing and 1 in the ECO. The last cell of each chain drives 1,606
pins, 1,002 of them scan data pins (``SCD``). The chains are stitched by
place after global placement, and they cross clock-gated groups whose
arrivals at slow differ by up to 2.4 ns (the sign-off's skew figure is
2.382 ns), so a scan link from an early group into a late one needs about
a nanosecond of hold delay. Why r17 and r18 need more than r15 (270 by
repair's messages) was not traced: r15's netlist was not counted this way.
Ordering each chain by clock gate would remove most of them; it is not
done.

ECO variants on r17's routed database
-------------------------------------

Two ECO variants were made from copies of r17's routed database
(``make eco eco-gds PNR_VARIANT=r17b`` and ``r17c`` in a clean checkout),
each on the ECO stage of a later commit. Their figures are the sign-off's
own, from ``signoff run --only slack,clocks,electrical``.

.. list-table::
   :header-rows: 1

   * - Variant
     - ECO of
     - Clock-pin slew, typical
     - Hold, fast
     - Setup, slow
   * - r17/eco
     - 2dd0b63
     - 152.81 ps on 6 of 9,337 pins
     - +0.034 ns
     - +0.144 ns
   * - r17b/eco
     - 2477e4c
     - 278.21 ps on 6 pins
     - -0.006 ns (``rec_ready`` to ``u_final.rec_valid_held``)
     - +0.144 ns
   * - r17c/eco
     - 6a78219
     - met
     - +0.035 ns
     - +0.144 ns

In r17b the ECO upsized ``port_delay_22`` to ``sg13g2_buf_8`` (seven size
steps in all), and its port step then put a new chain in front of the same
leaf net, ending in an ``sg13g2_buf_2`` (``port_delay_133``) that drove the
seven registers over 500 um at 0.163 ns at fast and 278 ps at typical. The
same late clock made the hold miss at ``rec_valid_held``.

Upsizing the clock buffers a second time, after the port step, stopped the
ECO with EST-0104 (inconsistent parasitics state). Four forms were tried on
r17b/eco in sessions of their own: ``swapMaster``, ``replace_cell``, a new
instance in place of the old one, and the incremental route ended and
started again between the swap and the repair. Each stopped the hold repair
the same way, while the same session without the swap repaired hold. A
master swapped after any estimate of the session therefore stops every
later repair. From 6a78219 a port delay chain ends in a buffer of the size
of the branch driver whose loads it takes over (``PORT_DELAY_LAST_SIZES``),
at the tree and in the ECO alike. r17c's ECO added 25 chain cells and one
hold buffer, and the flow's own extraction after it showed no endpoint
below zero (hold +0.033 ns at fast). A full sign-off of r17c/eco, ``signoff
run signoff/trac.toml -D variant=r17c/eco -j 3 --record`` in its own
checkout at c2dcfe1, gave SIGNOFF PASS with 29 checks passed (setup +0.144
ns, hold +0.035 ns, clock-pin slew 101.7 ps). Its figures were not
committed: ``runs/signoff.csv`` holds r18's.

r19: the release repeated from one commit
-----------------------------------------

``make signoff PNR_VARIANT=r19 PNR_CORES=12 SIGNOFF_CORES=12`` in a clean
clone of 0787a27 with an empty build folder, in one go, started while
r18's sign-off ran. Every figure that the flow logs equals r18's at each
stage: the tree's port delay rounds (143 cells), global-route slack
(-0.054 ns at slow), the detailed router's violation count at every
iteration and antenna round, and the ECO's edits (4 size steps, 29 bank
input buffers, 205 cells, 791 nets) and timing after it (setup +0.438 ns
at slow, hold +0.036 ns at fast on the flow's extraction). The final DEF of
``r19/eco`` equals r18's line for line apart from its header, the netlists
are equal, and KLayout's ``LayoutDiff`` finds the two GDS files identical
(their bytes differ only in the GDS time stamps). Synthesis netlists differ
only in the source paths of their attributes.

Its recorded sign-off (``--record``, in the r19 clone) gave SIGNOFF PASS
with 29 checks passed, and its 105 figures equal r18's except the RTL
simulation's wall time (22.3 s against 23.8 s). The make's project checks
that follow the sign-off were stopped unfinished when the work was handed
over; they would read a layout equal to r18's. r19's figures were not
committed to ``runs/signoff.csv``, which holds r18's identical ones.
