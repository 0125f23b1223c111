r33: windows keep their frame's limits, release 1.2
===================================================

Release 1.1 and the r32 candidate took a held window's THRESHOLD and
GATE_LIMIT from two copies chosen by bit 0 of its frame number, so a window
read after a second frame start used a later frame's values. They also let
the AHB slave take its synchronizers' reset value for the core's state, so a
transfer presented just after a fabric reset could get OKAY while ``rst_n``
was asserted. The RTL of e9414ec carries both copies in ``window_t`` from
prediction to record and takes the reset off the slave's two synchronizers
of core signals. It adds 28 bits to each of the 16 scheduler entries, to
the predictor's window register and to each lane's window, and the flow's
synthesis report gives 74,312 cells (9,956 flops before scan replacement)
against 70,336 for r30 in the same report. The bench runs that fail on the old RTL are in the commit message of
da5dea7. Since the database of r32 was not on this machine, the change was
carried into the layout by a new run from synthesis.

.. image:: r33_routed.png

Run
---

``make signoff PNR_VARIANT=r33 PNR_CORES=12 SIGNOFF_CORES=12`` in a clean
clone of e9414ec with an empty build folder. The outline stays frozen
(2213.76 x 1478.40 um, 53.7% planned utilization; the netlist alone would
have asked for 2210.88 x 1470.42 um).

.. list-table::
   :header-rows: 1

   * - Stage
     - r33
   * - synthesis, cells (flow report, with ABC buffers)
     - 74,312 (r30: 70,336 in the same report)
   * - after the tree, setup and hold at slow, hold at fast
     - +0.131, +0.167, +0.033 ns
   * - after global route, setup at slow, hold at fast
     - +0.037 ns, -0.003 ns
   * - detailed route, violations by iteration
     - 88,314, 39,635, 37,981, 3,397, 188, 18, 10, 3, 1, 1, 1, 0; antenna
       rounds 1,048 to 0, 240 to 0, 39 to 0
   * - flow's final report
     - worst slack +0.43 ns, tns 0

The first ECO round (repair, on the sign-off's extraction of ``r33``) read
setup +0.054 ns at slow and hold -0.032 ns at fast (2 endpoints) with 2 slew
or capacitance violations. It made 19 clock buffer size steps, inserted 20
buffers on 25 nets, 3 hold buffers and 21 buffers at bank input pins,
resized 6 cells, routed 541 nets with no violation left, and repaired 5
antenna nets in its antenna rounds::

    [INFO FLW-0960] before: 0 setup and 2 hold endpoints below zero, 2 slew or capacitance violations
    [INFO FLW-0974] 19 clock buffer size steps for slew
    [INFO FLW-0969] after: 0 setup and 0 hold endpoints below zero, 0 slew or capacitance violations

On its own extraction it ended at setup +0.482 ns and hold +0.002 ns at
fast. The sizing round on the sign-off's extraction of ``r33/eco`` found no
setup slack below zero and made no edit (FLW-0976). The last round, on
the sign-off's extraction of ``r33/eco/size``, found nothing below zero,
made no clock buffer size step, since the slow leaves are driven by the
largest buffer already, and added 4 buffers at bank input pins
(``r33/eco/size/eco``, setup +0.482 ns and hold +0.025 ns at fast on its
own extraction). The make was stopped in the sign-off of
``r33/eco/size/eco``, which would have read the same leaves.

Sign-off of r33/eco
-------------------

``signoff run signoff/trac.toml -D variant=r33/eco --record --out
build/signoff-r33eco -j 10``, from main at 6cdca5f with the build of the
r33 clone linked in, while the clone went on with the later rounds. It
failed on one check, the clock-pin slew at the typical corner, in both
modes::

    FAIL  clocks       14 of 16 items passed, 485 s
        fail slew/func/typ_1p20V_25C: 176.87 ps (at most 150), u_sched.g_entry[5].last_word[0]$_DFF_P_/CLK; 6 of 9947 pins over

Every other check that finished passed: lock, design, size, bench (16 of
16), placement, structure, grid, antenna, macros, crossings, coverage,
equiv, parasitics, electrical, slack (30 of 30), corners, constrained,
exceptions, sdc, power, gatesim, routing, ir, mutants (27 of 30 and 20 of
20, survivors 11, 13 and 31), rtl and lvs. DRC was still running when the
session ended, with five of its decks finished and 0 errors in each, so the
run gave no verdict and wrote no record: ``runs/signoff.csv`` keeps the
figures of r32/eco/size/eco.

The six pins are content flops (``bottom`` and ``last_word``) of scheduler
entries 5 and 11, on the leaf nets ``clknet_4_14_0`` and ``clknet_4_7_0`` of
their ``content_clock``. Each leaf is driven by an ``sg13g2_buf_16``, the
largest buffer, with eight or nine sinks, so the slew comes from the leaf
wire and no size step can mend it (198 ps at slow, over the ECO's 190 ps
bound). The content gate of an entry now clocks 107 flops, against 79
before, and the 28 new bits feed the window select in front of the lanes,
so the placer spreads an entry's content flops further apart. r32 read
118.65 ps at ``g_entry[15].ox[1]`` on the same kind of net. The mend is a
split of each leaf whose driver is already the largest buffer, as an ECO
step on the routed database, or a tighter sink cluster for the tree in a
new run; neither was run here.

Project checks of r33/eco
-------------------------

``make -k scan-shift four-state layout-report scan-en power-final
hold-cells`` with the variant set to ``r33/eco``, from main at 6cdca5f.

.. list-table::
   :header-rows: 1

   * - Figure
     - r32/eco/size/eco
     - r33/eco
   * - scan shift
     - 8 of 8 chains
     - 8 of 8 chains (1,407 flops in chains 0 to 6, 98 in chain 7)
   * - four-state reset
     - XCHECK PASS
     - XCHECK PASS
   * - utilization (cells and banks over the core)
     - 57.34%
     - 59.39%
   * - core_clk flops at slow (min, mean, max)
     - 0.999, 2.235, 2.826 ns
     - 1.011, 2.280, 2.983 ns
   * - banks, hclk flops at slow
     - 1.684 to 1.879, 0.949 to 1.619 ns
     - 1.680 to 1.906, 1.032 to 1.551 ns
   * - clock-pin slew at typical (layout report, no limit in the SDC)
     - 118.65 ps (sign-off)
     - 178.5 ps
   * - power at full load, half rate, idle
     - 4.182, 2.553, 0.408 mW
     - 4.309, 2.627, 0.422 mW
   * - idle and half rate of full load
     - 9.8%, 61.0%
     - 9.8%, 61.0%
   * - flops behind a clock gate, clock root
     - 100%, 0.067 mW
     - 100% (9,947), 0.069 mW
   * - hold cells (scan data chain ends)
     - 554 (32)
     - 713 (23)

Every check passed: ``scan-shift: 8 passed, 0 failed``, ``XCHECK PASS``,
``LAYOUT PASS`` (its clock-pin slew item passes because neither mode's SDC
sets a limit on clock pins), ``SCAN_EN PASS``, and ``idle / full load 9.8%
target <= 15.0% PASS``, ``half rate / full load 61.0% target <= 65.0%
PASS``.

``make scan-en`` read 10,153 scan enable and test enable pins, reached
through up to 62 ``sg13g2_buf_1`` in a row::

    scan_en endpoints 10153, arrival 1.913 to 26.318 ns at slow and 0.824 to 11.749 ns at fast
    setup slack 14.170 ns at slow, hold slack 0.183 ns at fast, shift period 40 ns
    settled 25.830 ns before the capture edge: 1 shift cycle(s), stated 1
    held 0.000 ns after the capture edge: 0 shift cycle(s), stated 1
    SCAN_EN PASS

``make scan-en-test`` on the same layout, with the tree made 45 ns slower,
needed 2 settling cycles and failed, as it must.

Not done
--------

The sign-off of ``r33/eco/size/eco``, the ``--release`` run and the views. Release 1.2 is not made, and ``views/`` keeps release
1.1's views.
