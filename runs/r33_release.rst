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

First ECO chain, flow of e9414ec
--------------------------------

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

Sign-off of the first r33/eco
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Project checks of the first r33/eco
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

The databases of this first chain were replaced by the second chain below,
which writes the same variant names; its figures here come from its logs
and reports as they were read then.

Second ECO chain, with the leaf split (98dfe79)
-----------------------------------------------

``flow/eco.tcl`` gained ``split_clock_leaves`` (b25820a, with the net
naming of add9fe2): in a repair round, a clock buffer of the largest size
whose loads are still over ``ECO_CLOCK_SLEW`` (0.19 ns at slow) has its
loads split in two by position, and the group away from it goes to a new
buffer of the same cell at the group's centre, fed from the buffer's own
input net. The three rounds were run again from r33's routed database,
from the working checkout at 98dfe79, whose flow up to the routed database
is that of e9414ec::

    make eco eco-gds PNR_VARIANT=r33 PNR_CORES=12 SIGNOFF_CORES=12
    make eco-size    PNR_VARIANT=r33 PNR_CORES=12 SIGNOFF_CORES=12
    make eco-last    PNR_VARIANT=r33 PNR_CORES=12 SIGNOFF_CORES=12

A first try at b25820a named the new net as its buffer, and the round's own
extraction then read the net's nodes as pins of the buffer (STA-1652); it
was stopped in its antenna rounds and run again at add9fe2.

- First round, on the sign-off's extraction of ``r33`` (00:27 to 01:05):
  the same repairs as in the first chain (19 clock buffer size steps, 20
  buffers on 25 nets, 3 hold buffers, 21 bank input buffers, 6 resized
  cells), and the split of the two leaves of the early bank clocks, which
  were at the largest buffer and over the bound (``bank_clock_west_leaf``
  and ``bank_clock_east_leaf``, 2 of 4 gates each to the new buffer). The
  content-clock leaves of entries 5 and 11 were not over the bound here,
  and were in the last round; what raised them between the two rounds
  was not traced. 545 nets routed with no violation, 6 antenna
  nets repaired in the antenna round. Own extraction: setup +0.483 ns at
  slow, hold +0.025 ns at fast.
- Sizing round on the sign-off's extraction of ``r33/eco`` (setup +0.054
  ns): no setup slack below zero, no edit (FLW-0976).
- Last round on the sign-off's extraction of ``r33/eco/size`` (setup
  +0.060 ns at slow, hold +0.037 ns at fast, 0 violations): 1 clock buffer
  size step, 5 hold buffers, 1 pin swap, 1 bank input buffer, and 4 leaf
  splits::

    [INFO FLW-0981] clknet_4_7_0_u_sched.g_entry\[11\].content_clock: 3 of 7 loads moved to clkbuf_4_7_0_u_sched_g_entry_11_content_clock_split
    [INFO FLW-0981] clknet_4_14_0_u_sched.g_entry\[5\].content_clock: 4 of 8 loads moved to clkbuf_4_14_0_u_sched_g_entry_5_content_clock_split
    [INFO FLW-0981] bank_clock_west_3_net: 1 of 2 loads moved to bank_clock_west_3_split
    [INFO FLW-0981] bank_clock_east_3_net: 1 of 2 loads moved to bank_clock_east_3_split
    [INFO FLW-0978] 4 clock leaves split for slew

  The bank clock chain's stage 3 was over the bound because the first
  round's split buffer hangs on its net, away from the chain. 70 nets
  routed with no violation, 1 antenna net repaired. Own extraction: setup
  +0.483 ns at slow, hold +0.025 ns at fast (``r33/eco/size/eco``).

Each repair round also counted one chain of 24 rebuffer cells
(FLW-1103), as in the first chain; it stays in the layout.

Sign-off of r33/eco/size/eco
----------------------------

.. image:: r33_eco_size_eco_routed.png

``r33/eco/size/eco``, drawn by ``flow/image.tcl`` on its ``6_final.odb``.

``signoff run signoff/trac.toml -D variant=r33/eco/size/eco -j 10 --record
--out build/signoff-r33`` from main at 98dfe79 (02:07 to 03:41):

SIGNOFF PASS, 29 passed. Excerpt of its output::

    PASS  bench        16 of 16 items passed, 43 s
    PASS  coverage     3 of 3 items passed, 181 s
    PASS  electrical   19 of 19 items passed, 314 s
    PASS  slack        30 of 30 items passed, 327 s
    PASS  clocks       16 of 16 items passed, 496 s
    PASS  power        4 of 4 items passed, 705 s
    PASS  routing      6 of 6 items passed, 1030 s
    PASS  ir           2 of 2 items passed, 1219 s
    PASS  lvs          10 of 10 items passed, 1342 s
    PASS  mutants      2 of 2 items passed, 1348 s
    PASS  rtl          7 of 7 items passed, 1513 s
    PASS  drc          3 of 3 items passed, 5621 s
    SIGNOFF PASS trac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures (``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r33/eco/size/eco
   * - setup, worst (func, slow)
     - +0.063 ns, ``u_sched.g_entry[12].bottom[8]`` to the GATE pin of
       ``u_sched.u_control_gate``
   * - hold, worst (shift and func, fast)
     - +0.033 ns, ``u_predict.wb_z[8]`` to ``u_regs.g_star[8].z[8]``
   * - port skew at slow
     - core_clk 0.488 ns (at most 0.5) at ``u_linebuf.in_valid``, 1.722
       ns against a mean of 2.210; hclk 0.273 ns (at most 0.6)
   * - clock-pin slew at typical
     - 146.68 ps (at most 150) at ``u_sched.g_entry[1].last_word[6]``, 0
       of 9,947 pins over
   * - cells
     - 74,304 synthesized, 59,129 logic cells, 9,947 registers, 83,875
       placed
   * - utilization, wire length
     - 59.40%, 4,870,185 um, 0 router violations, 0 DRC violations
   * - power (sign-off's own, full load with the banks)
     - 5.234 mW
   * - static IR drop
     - VDD 0.450 mV (0.038%), VSS 0.596 mV (0.050%)
   * - mutants, coverage
     - 27 of 30 and 20 of 20; lines 99.604%, branches 98.511%
   * - bench
     - 16 of 16, window latency 36 cycles, lane interval 22 cycles

The run took 94 minutes. Every check but DRC had finished by 1,513 s;
DRC finished at 5,621 s, most of it in one deck that ran from 02:18 to
03:40.

``runs/signoff.csv`` now holds this run's figures.

``signoff run signoff/trac.toml -D variant=r33/eco/size/eco -j 10
--release --out build/signoff-release`` at fb8a899, after the recorded run
had written ``runs/signoff.csv`` (03:42 to 04:04, beside the views)::

    PASS  drc          3 of 3 items passed, 1328 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS trac: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC took 1,328 s against the recorded run's 5,621 s, which ran beside
the project's checks (four gate-level power simulations, scan shift,
layout report).

Project checks of r33/eco/size/eco
----------------------------------

``make -k scan-shift four-state layout-report scan-en power-final
hold-cells`` with the variant set to ``r33/eco/size/eco``, from main at
98dfe79, beside the sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - first r33/eco
     - r33/eco/size/eco
   * - scan shift
     - 8 of 8 chains
     - 8 of 8 chains (1,407 flops in chains 0 to 6, 98 in chain 7)
   * - four-state reset
     - XCHECK PASS
     - XCHECK PASS
   * - utilization (cells and banks over the core)
     - 59.39%
     - 59.40%
   * - core_clk flops at slow (min, mean, max)
     - 1.011, 2.280, 2.983 ns
     - 1.011, 2.281, 3.084 ns
   * - banks, hclk flops at slow
     - 1.680 to 1.906, 1.032 to 1.551 ns
     - 1.729 to 1.843, 1.032 to 1.551 ns
   * - clock-pin slew of flops at typical (layout report)
     - 178.5 ps
     - 148.1 ps, at ``u_sched.g_entry[1].last_word[6]`` (176.2 ps at slow,
       at ``g_entry[5].last_word[3]``)
   * - power at full load, half rate, idle
     - 4.309, 2.627, 0.422 mW
     - 4.383, 2.663, 0.422 mW
   * - idle and half rate of full load
     - 9.8%, 61.0%
     - 9.6%, 60.8%
   * - flops behind a clock gate, clock root
     - 100% (9,947), 0.069 mW
     - 100% (9,947), 0.069 mW
   * - hold cells (scan data chain ends)
     - 713 (23)
     - 718 (24)

Every check passed: ``scan-shift: 8 passed, 0 failed``, ``XCHECK PASS``,
``LAYOUT PASS``, ``SCAN_EN PASS`` and the three power targets::

    scan_en endpoints 10153, arrival 1.913 to 26.319 ns at slow and 0.824 to 11.749 ns at fast
    setup slack 14.170 ns at slow, hold slack 0.184 ns at fast, shift period 40 ns
    settled 25.830 ns before the capture edge: 1 shift cycle(s), stated 1
    held 0.000 ns after the capture edge: 0 shift cycle(s), stated 1
    SCAN_EN PASS
    gated flops             100.0%  target >= 90.0%  PASS
    idle / full load          9.6%  target <= 15.0%  PASS
    half rate / full load    60.8%  target <= 65.0%  PASS

The worst flop clock pin is 1.9 ps inside the limit at typical. The ECO's
bound of 0.19 ns at slow equals 150 ps at typical only at a slow to typical
ratio of 1.27, and the first chain's worst pin read 198 ps at slow and
176.87 ps at typical (1.12), so a leaf of up to about 170 ps at typical can
be left unsplit. No flop pin is over 150 ps at typical on this layout. The
bound was not changed, as that would change the released layout.

Views
-----

``make views views-check VIEWS_VARIANT=r33/eco/size/eco
VIEWS_SIGNOFF=$PWD/build/signoff-r33`` from main at 98dfe79 (03:42 to
03:48): ``VIEWS PASS r33/eco/size/eco``::

    PASS abstract: 202 LEF pins against 202 ports of the database by name and direction, 0 differ
    PASS order: west to east, the 200 south pins follow the table from pix_sof to ahb_hrdata[31]
    PASS timing: slow_1p08V_125C setup outputs: 106 port paths, worst difference 0.0 ps at rec_data[23] (core_clk: flat 4.203 ns, model 4.203 ns), tolerance 25 ps
    PASS timing: fast_1p32V_m40C hold inputs: 89 port paths, worst difference 0.0 ps at scan_in[5] (core_clk: flat -0.634 ns, model -0.634 ns), tolerance 25 ps
    PASS netlist: cells against the sign-off's netlist /work/main/build/signoff-r33/layout/final.v: the same 83883 instances and masters

The LEF, the four Liberty models and the manifest were copied into
``views/``. ``make views-check-broken`` was not run on these views.
