r34: make signoff in one go, clock leaves judged at typical
==========================================================

``make signoff`` with its defaults (variant ``base``, 8 threads for the
flow and the sign-off) in a clean clone of f8dae12 failed the sign-off's
clock-pin slew at the typical corner, in both modes: 152.62 ps at
``u_sched.g_entry[15].last_word[0]``, 7 of 9,947 pins over 150 ps. The
ECO chose the clock leaves to mend by their slew at the slow corner
against 0.19 ns, which stands for 150 ps at typical only at one ratio of
the two corners' slews, and that ratio differs from leaf to leaf. From
f5e4057 the repair session loads the typical corner too, reads the
sign-off's typical extraction, and upsizes or splits each clock buffer
whose loads are over ``ECO_CLOCK_SLEW`` = 0.14 ns at typical
(``flow/eco.tcl``, ``flow/corner_rc.tcl``, ``flow/config.mk``).

.. image:: r34_eco_size_eco_routed.png

``base/eco/size/eco``, drawn by ``flow/image.tcl`` on its ``6_final.odb``.

Run
---

``make signoff`` with no variables, in a clone of main with an empty build
folder, started at f8dae12 (15:26). The clone was moved to f5e4057 at
15:58, during detailed routing; that commit changes only
``flow/eco.tcl``, ``flow/corner_rc.tcl`` and ``ECO_CLOCK_SLEW`` in
``flow/config.mk``. The tree and global routing, which source
``corner_rc.tcl``, ran before the move with the old file; the new one
scales the slow and fast corners as before and adds a typical corner only
where one is loaded, which those sessions don't (``sta::find_scene typ``
gives NULL with the corners slow and fast, read in openroad in a session
of its own). The stages after the move read none of the three files
until the first ECO round. The figures below are therefore those of
``make signoff`` at f5e4057, but for that reasoning about the two earlier
sessions, which were not run again.

.. list-table::
   :header-rows: 1

   * - Stage
     - r34 (base)
   * - synthesis (flow report, without ABC buffers and banks)
     - 59,138 cells, 9,956 flops before scan replacement
   * - after the tree, setup and hold at slow, hold at fast
     - +0.131, +0.167, +0.033 ns
   * - after global route, setup at slow, hold at fast
     - +0.037 ns, -0.003 ns (0 overflow)
   * - detailed route, violations by iteration
     - 83,438, 39,635, 37,981, 3,382, 188, 18, 10, 3, 1, 1, 1, 0;
       antenna rounds 873 to 0, 196 to 0, 29 to 0
   * - flow's final report
     - worst slack +0.43 ns, tns 0
   * - times
     - synthesis to placement 15:26 to 15:33, tree to 15:41, global route
       to 15:49, detailed route to 17:53 (with its antenna rounds),
       finish to 17:58

The figures up to global route equal r33's (12 threads); detailed routing
differs from its fourth iteration on (3,382 violations against 3,397).

ECO rounds
----------

Each round logs the worst typical clock-pin slew of the registers before
(FLW-0985, on the sign-off's extraction) and after (FLW-0986, on the
round's own extraction).

- First round (repair), on the sign-off's extraction of ``base`` (17:58 to
  18:26)::

    [INFO FLW-0960] before: 0 setup and 2 hold endpoints below zero, 2 slew or capacitance violations
    [INFO FLW-0985] before: clock-pin slew at typical 0.1567 ns at u_sched.g_entry[1].last_word[6]$_DFF_P_/CLK, 20 of 9955 register clock pins over 0.14 ns
    [INFO FLW-0974] 8 clock buffer size steps for slew
    [INFO FLW-0981] bank_clock_west_leaf_net: 2 of 4 loads moved to bank_clock_west_leaf_split
    [INFO FLW-0981] bank_clock_east_leaf_net: 2 of 4 loads moved to bank_clock_east_leaf_split
    [INFO FLW-0975] 21 buffers added at bank input pins
    [INFO FLW-0969] after: 0 setup and 0 hold endpoints below zero, 0 slew or capacitance violations
    [INFO FLW-0986] after: clock-pin slew at typical 0.1574 ns at u_sched.g_entry[1].last_word[6]$_DFF_P_/CLK, 12 of 9955 register clock pins over 0.14 ns

  Repair also inserted 20 buffers on 25 nets and 3 hold buffers and
  resized 6 cells; 462 nets routed with 0 violations, 7 antenna nets
  repaired in the first antenna round. Own extraction: setup +0.491 ns at
  slow, hold +0.027 ns at fast.

  The leaf of ``g_entry[1].last_word[6]`` (``clknet_4_6_0`` of the entry's
  ``content_clock``, seven flops up to 870 um apart) was one of the size
  steps, ``sg13g2_buf_8`` to ``sg13g2_buf_16``. In the session its pins
  then read 117.8 ps at typical on the sign-off's wires (the same reading
  in a session of its own on ``base``), so the leaf was not split; the
  round then routed the net again, since its driver had changed, and the
  new wires read 157.4 ps on the round's own extraction (1,825 ohm in all
  against 1,307 in the sign-off's extraction of the old wires). The last
  round split it.
- Sizing round on the sign-off's extraction of ``base/eco`` (setup +0.072
  ns at slow, hold +0.032 ns at fast, 158.8 ps at typical, 11 pins over
  0.14 ns): no setup slack below zero, no edit (FLW-0976).
- Last round (repair), on the sign-off's extraction of ``base/eco/size``
  (18:42 to 19:06)::

    [INFO FLW-0985] before: clock-pin slew at typical 0.1588 ns at u_sched.g_entry[1].last_word[6]$_DFF_P_/CLK, 11 of 9955 register clock pins over 0.14 ns
    [INFO FLW-0974] 2 clock buffer size steps for slew
    [INFO FLW-0981] clknet_4_6_0_u_sched.g_entry\[1\].content_clock: 6 of 7 loads moved to clkbuf_4_6_0_u_sched_g_entry_1_content_clock_split
    [INFO FLW-0981] clknet_4_7_0_u_sched.g_entry\[2\].content_clock: 5 of 7 loads moved to clkbuf_4_7_0_u_sched_g_entry_2_content_clock_split
    [INFO FLW-0981] bank_clock_west_3_net: 1 of 2 loads moved to bank_clock_west_3_split
    [INFO FLW-0981] bank_clock_east_3_net: 1 of 2 loads moved to bank_clock_east_3_split
    [INFO FLW-0975] 1 buffers added at bank input pins
    [INFO FLW-0969] after: 0 setup and 0 hold endpoints below zero, 0 slew or capacitance violations
    [INFO FLW-0986] after: clock-pin slew at typical 0.1417 ns at u_sched.g_entry[11].bottom[8]$_DFF_P_/CLK, 1 of 9955 register clock pins over 0.14 ns

  Repair also inserted 7 hold buffers and swapped the pins of one cell;
  88 nets routed with 0 violations, 1 antenna net repaired. Own
  extraction: setup +0.483 ns at slow, hold +0.027 ns at fast
  (``base/eco/size/eco``).

Each repair round counted one chain of 24 rebuffer cells (FLW-1103), which
stays in the layout.

Sign-off of base/eco/size/eco
-----------------------------

The recorded sign-off inside ``make signoff``: ``signoff run
signoff/trac.toml -D variant=base/eco/size/eco -j 8 --record`` (19:13 to
20:11): SIGNOFF PASS, 28 passed. Excerpt of its output::

    PASS  bench        16 of 16 items passed, 49 s
    PASS  coverage     3 of 3 items passed, 153 s
    PASS  electrical   19 of 19 items passed, 238 s
    PASS  slack        30 of 30 items passed, 247 s
    PASS  clocks       16 of 16 items passed, 399 s
    PASS  power        4 of 4 items passed, 516 s
    PASS  routing      6 of 6 items passed, 657 s
    PASS  lvs          10 of 10 items passed, 915 s
    PASS  ir           2 of 2 items passed, 1026 s
    PASS  mutants      2 of 2 items passed, 1273 s
    PASS  drc          3 of 3 items passed, 3424 s
    SIGNOFF PASS trac: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable because the clone has no lock folder beside it
("there is no ../shared/lock, so nothing was compared" is the check's own
note); ``signoff lock`` in the working checkout gave LOCK PASS at f5e4057.

Its figures (``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - base/eco/size/eco (r34)
     - r33/eco/size/eco (release 1.2)
   * - setup, worst (func, slow)
     - +0.062 ns, ``u_sched.g_entry[12].bottom[8]`` to the GATE pin of
       ``u_sched.u_control_gate``
     - +0.063 ns, same path
   * - hold, worst (func and shift, fast)
     - +0.052 ns, ``ahb_hwdata[17]`` to ``u_ahb.host_wdata[17]``
     - +0.033 ns
   * - port skew at slow
     - core_clk 0.482 ns (at most 0.5) at ``u_linebuf.in_valid``, 1.724
       ns against a mean of 2.206; hclk 0.273 ns (at most 0.6) at
       ``u_ahb.host_reset``
     - 0.488 ns, 0.273 ns
   * - clock-pin slew at typical
     - 140.32 ps (at most 150) at ``u_sched.g_entry[5].last_word[0]``, 0
       of 9,947 pins over
     - 146.68 ps
   * - cells
     - 74,304 synthesized, 59,129 logic cells, 9,947 registers, 83,881
       placed
     - 74,304, 59,129, 9,947, 83,875
   * - utilization, wire length
     - 59.40%, 4,869,793 um, 0 router violations, 0 DRC violations
     - 59.40%, 4,870,185 um
   * - power (sign-off's own, full load with the banks)
     - 5.232 mW
     - 5.234 mW
   * - static IR drop
     - VDD 0.452 mV (0.038%), VSS 0.602 mV (0.050%)
     - 0.450 mV, 0.596 mV
   * - mutants, coverage
     - 27 of 30 and 20 of 20; lines 99.604%, branches 98.511%
     - same
   * - bench
     - 16 of 16, window latency 36 cycles, lane interval 22 cycles
     - same

``runs/signoff.csv`` holds this run's figures (commit 0c3050d).

``signoff run signoff/trac.toml -D variant=base/eco/size/eco -j 8
--release --out build/signoff-release`` in the clone at 0c3050d, after the
recorded run had written ``runs/signoff.csv`` (20:12 to 20:34, beside the
views and the end of ``make signoff``)::

    PASS  drc          3 of 3 items passed, 1102 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS trac: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Project checks of base/eco/size/eco
-----------------------------------

``make -k scan-shift four-state layout-report scan-en power-final`` and
``make hold-cells`` with the variant set to ``base/eco/size/eco``, in the
same clone beside the sign-off (19:13 to 19:37). ``make signoff`` then ran
the same checks again after its sign-off, as it does, and ended at 20:25
with every check passed and the same figures (power 4.380, 2.662 and 0.422
mW; clock-pin slew 141.4 ps in the layout report; ``scan_en`` 25.824 ns
and +0.191 ns). ``make signoff`` took 300 minutes in all (``time``: real
299m49s).

.. list-table::
   :header-rows: 1

   * - Figure
     - base/eco/size/eco (r34)
     - r33/eco/size/eco
   * - scan shift
     - 8 of 8 chains (1,407 flops in chains 0 to 6, 98 in chain 7)
     - same
   * - four-state reset
     - XCHECK PASS
     - XCHECK PASS
   * - utilization (cells and banks over the core)
     - 59.40%
     - 59.40%
   * - core_clk flops at slow (min, mean, max)
     - 1.011, 2.277, 2.969 ns
     - 1.011, 2.281, 3.084 ns
   * - banks, hclk flops at slow
     - 1.711 to 1.826, 1.032 to 1.551 ns
     - 1.729 to 1.843, 1.032 to 1.551 ns
   * - clock-pin slew of flops at typical (layout report)
     - 141.4 ps at ``u_sched.g_entry[5].last_word[0]`` (192.0 ps at slow,
       same pin)
     - 148.1 ps
   * - ``scan_en``: settling need, hold slack
     - 25.824 ns (one shift cycle), +0.191 ns
     - 25.830 ns, +0.184 ns
   * - power at full load, half rate, idle
     - 4.380, 2.662, 0.422 mW
     - 4.383, 2.663, 0.422 mW
   * - idle and half rate of full load
     - 9.6%, 60.8%
     - 9.6%, 60.8%
   * - flops behind a clock gate, clock root
     - 100% (9,947), 0.069 mW
     - 100% (9,947), 0.069 mW
   * - bank trunk gate's distribution at full load
     - 0.286 mW
     - 0.290 mW
   * - hold cells (scan data chain ends)
     - 722 (23)
     - 718 (24)

Every check passed: ``scan-shift: 8 passed, 0 failed``, ``XCHECK PASS``,
``LAYOUT PASS``, ``SCAN_EN PASS`` and the three power targets::

    scan_en endpoints 10153, arrival 1.913 to 26.318 ns at slow and 0.824 to 11.749 ns at fast
    setup slack 14.176 ns at slow, hold slack 0.191 ns at fast, shift period 40 ns
    settled 25.824 ns before the capture edge: 1 shift cycle(s), stated 1
    held 0.000 ns after the capture edge: 0 shift cycle(s), stated 1
    SCAN_EN PASS
    gated flops             100.0%  target >= 90.0%  PASS
    idle / full load          9.6%  target <= 15.0%  PASS
    half rate / full load    60.8%  target <= 65.0%  PASS
    LAYOUT hold cells 722, driving 981 pins at chain ends, 23 of them scan data pins

The three readings of the worst flop clock pin at typical after the last
round differ by their extraction: 141.7 ps at ``g_entry[11].bottom[8]`` on
the round's own (FLW-0986), 141.4 ps at ``g_entry[5].last_word[0]`` on the
layout report's, and 140.32 ps at ``g_entry[5].last_word[0]`` on the
sign-off's. Which leaf the last round's two size steps touched was not
read out.

Database and views
------------------

``6_final.odb`` SHA-256 ac5336ff4641f5ef..., ``6_final.gds``
8ab6b12c2249368e... (in the clone; a database holds its checkout's source
paths, so its hash is not a rebuild figure).

``make views views-check VIEWS_VARIANT=base/eco/size/eco
VIEWS_SIGNOFF=/var/cache/repro/build/signoff/trac`` in the clone at
0c3050d (20:12 to 20:20, beside the ``--release`` run): ``VIEWS PASS
base/eco/size/eco``, 21 items::

    PASS abstract: 202 LEF pins against 202 ports of the database by name and direction, 0 differ
    PASS order: west to east, the 200 south pins follow the table from pix_sof to ahb_hrdata[31]
    PASS timing: slow_1p08V_125C setup outputs: 106 port paths, worst difference 0.0 ps at rec_data[35] (core_clk: flat 4.351 ns, model 4.351 ns), tolerance 25 ps
    PASS timing: fast_1p32V_m40C hold inputs: 89 port paths, worst difference 0.0 ps at scan_in[2] (core_clk: flat -0.585 ns, model -0.585 ns), tolerance 25 ps
    PASS netlist: cells against the sign-off's netlist /var/cache/repro/build/signoff/trac/layout/final.v: the same 83889 instances and masters

Each timing model was written in a session with only its corner loaded.
The LEF, the four Liberty models and the manifest were copied into
``views/``. ``make views-check-broken`` was not run on these views.
