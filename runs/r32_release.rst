r31 and r32: the late window dropped, release 1.2
=================================================

Release 1.1 gave a stale record for a window that was predicted after a later
row had already written over it (design review V1). The RTL fix (47929f6)
drops such a window when it is predicted. It adds a gate on the scheduler's
fill and one term to its drop count, spread over the fill decode and the drop
adder that synthesis merges into the entries' logic. The release has to be
rebuilt from one commit in one make either way, which takes the flow from
synthesis, so the fix was carried into the layout by a new run from
synthesis rather than by a hand-made netlist change on r30's database.

.. image:: r32_routed.png

r31: stopped at the routing gate
--------------------------------

``make signoff PNR_VARIANT=r31 PNR_CORES=12 SIGNOFF_CORES=12`` in a clean
clone of 47929f6. Synthesis gave 70,367 cells (r30: 70,336 in the same
report). After global route the slow corner missed by 0.273 ns, past the
routing gate of 0.25 ns, and the make stopped::

    5_1_grt setup slow wns   -0.273 ns  tns     -0.348 ns
    [ERROR FLW-0953] setup wns at slow is -0.273 ns after global route, below -0.25 ns

The path ran from ``rst_n`` (input delay 3.76 ns) through the inverter of
``reset_request``, a ``sg13g2_nor4_2`` and a ``sg13g2_nand2_2`` to the GATE
pin of the write path's trunk gate, whose enable takes ``pix_valid`` and
``rst_n`` from the ports. The gate sits in the trunk row beside the clock
port, 26 um above the core's edge, and the ports are beside it, but the
nand2 and the nor4 were at 363 and 352 um: the trunk gates move to their
row after global placement, and their enable cells stay where the placer
put them for the gate's first place. The nand2 drove 80 fF to the gate and
took 0.51 ns. r30 had the same cells 310 um away and met the path (+0.337
ns at its sign-off), with a larger inverter and no antenna diode on the
net.

From ce84d9d ``flow/trunk_enables.tcl`` places the cells on paths from input
ports into a trunk gate's enable, through at most four combinational cells,
three rows above the gate after the gates have moved. On the write trunk
gate these are the two input buffers, the inverter, the nor4 and the nand2.
The first attempt of r32, at b634b26, stopped in global placement, because
the flow sources the hook inside a procedure and the script read a global
variable; ce84d9d keeps the depth inside the procedure.

r32
---

``make signoff PNR_VARIANT=r32 PNR_CORES=12 SIGNOFF_CORES=12`` in a clean
clone of ce84d9d with an empty build folder, in one go.

.. list-table::
   :header-rows: 1

   * - Stage
     - r31
     - r32
   * - after the tree, setup at slow
     - -0.139 ns (write trunk gate)
     - +0.115 ns (write trunk gate)
   * - after global route, setup at slow
     - -0.273 ns
     - -0.047 ns
   * - after global route, hold at fast
     - -0.024 ns
     - +0.012 ns
   * - detailed route, violations by iteration
     - not run
     - 83,825, 38,458, 36,531, 3,544, 194, 39, 9, 9, 0; antenna rounds
       1,332 to 0
   * - synthesized cells
     - 70,367
     - 70,367

The first ECO round (repair, on the sign-off's extraction of ``r32``)
started from 40 setup endpoints below zero, made 4 clock buffer size steps,
inserted 19 hold buffers and 8 buffers at bank input pins, and ended on its
own extraction with setup +0.439 ns and hold -0.022 ns at fast (6
endpoints). The sizing round on the sign-off's extraction of ``r32/eco``
read setup -0.131 ns (20 endpoints) and hold -0.010 ns (2 endpoints), sized
20 cells and left those two hold endpoints, since it sizes cells for setup
and adds no buffer.

The recorded sign-off of ``r32/eco/size`` in the same make failed on hold
at the fast corner, by 10 ps at one bank data pin, in both modes::

    FAIL  slack        28 of 30 items passed, 244 s
        fail hold/func/fast_1p32V_m40C: -0.009981 ns (at least 0),
        u_linebuf.write_data[17]$_DFF_P_/Q to u_linebuf.g_bank[3].u_sram.u_macro/A_DIN[17];
        2 of 19538 endpoints miss, by 0.01054 ns in all

The path runs from ``write_data[17]`` through the hold buffer ``hold33684``
(``sg13g2_dlygate4sd3_1``, 0.250 ns) and the wire buffer ``wire33597``
(``sg13g2_buf_4``, driving three bank pins) to ``A_DIN[17]`` of bank 3,
against the macro's hold time of 0.380 ns at fast. Every other check of
that sign-off passed up to LVS; it was stopped in DRC once the last round
below had been run. The first round had
repaired it to +0.051 ns on the global router's estimate of the nets it
changed, and the extracted wires came out faster. Neither later round adds
a buffer on the sign-off's extraction.

The last round: ``r32/eco/size/eco``
------------------------------------

A repair round on the sign-off's extraction of ``r32/eco/size`` (``make eco
eco-gds PNR_VARIANT=r32/eco/size PNR_CORES=8`` in the same clone, the round
that ``make eco-last`` runs since 701e60c) read setup +0.110 ns at slow and
the two hold endpoints at -0.010 ns. Its repair inserted 2 buffers on long
nets, resized one cell and inserted 2 hold buffers, 25 cells in all with
the legalized neighbours, and routed 117 nets with no violation left::

    [INFO FLW-0960] before: 0 setup and 2 hold endpoints below zero, 0 slew or capacitance violations
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO FLW-0962] 25 cells new, resized or moved, wires of 0 nets on them and of 53 nets over them removed
    [INFO FLW-0969] after: 0 setup and 0 hold endpoints below zero, 0 slew or capacitance violations

On its own extraction the round ended at setup +0.376 ns and hold +0.026 ns
at fast. Since 701e60c ``make signoff`` runs this round after the sizing
round and signs off ``VARIANT/eco/size/eco``; a round with nothing to repair
makes no edit (FLW-0961). The sign-off and the project's checks of
``r32/eco/size/eco`` were run from main at 701e60c, with the build of the
r32 clone linked in, as ``make signoff`` runs them after the last round.

Sign-off and checks of r32/eco/size/eco
---------------------------------------

``signoff run signoff/trac.toml -D variant=r32/eco/size/eco -j 12 --record
--out build/signoff-r32`` at 701e60c gave SIGNOFF PASS with 29 passed
(frozen, rebuilt, levels, faults and record not applicable), and wrote
``runs/signoff.csv``. The project's checks then ran on the same database
(``make -k scan-shift four-state layout-report power-final hold-cells``
with the variant set), all passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - r30/eco/size (release 1.1)
     - r32/eco/size/eco
   * - setup, slow
     - +0.132 ns
     - +0.047 ns
   * - hold, fast
     - +0.012 ns
     - +0.037 ns
   * - port skew, slow (core_clk, hclk)
     - 0.449, 0.458 ns
     - 0.429, 0.438 ns
   * - clock-pin slew, typical
     - 92.51 ps
     - 118.65 ps
   * - IR drop, worst rail
     - 0.569 mV
     - 0.703 mV
   * - synthesized cells (sign-off)
     - 70,328
     - 70,359
   * - placed cells
     - 79,382
     - 79,762
   * - utilization
     - 57.21%
     - 57.34%
   * - core_clk flops at slow (min, mean, max)
     - 0.985, 2.210, 2.768 ns
     - 0.999, 2.235, 2.826 ns
   * - power at full load, half rate, idle
     - 4.222, 2.585, 0.410 mW
     - 4.182, 2.553, 0.408 mW
   * - idle and half rate of full load
     - 9.7%, 61.2%
     - 9.8%, 61.0%
   * - hold cells (scan data chain ends)
     - 557 (33)
     - 554 (32)
   * - mutants, coverage
     - 26 of 30; 99.6%, 98.0%
     - 27 of 30; 99.6%, 98.5%

The clock-pin slew rose to 118.65 ps at ``u_sched.g_entry[15].ox[1]`` and is
within its 150 ps limit. ``signoff run signoff/trac.toml -D
variant=r32/eco/size/eco --release`` at 0f12a1a gave SIGNOFF PASS with 30
passed (frozen, rebuilt, levels and faults not applicable), and ``make
views views-check VIEWS_VARIANT=r32/eco/size/eco`` on that run passed (VIEWS
PASS, worst model-to-flat difference 0.0 ps; the views stay in the build
folder). Not made: the one-go ``make signoff`` from 701e60c or later, which
would run the last round itself.
