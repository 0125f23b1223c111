r11: early bank clocks and the Metal5 grid, routed
==================================================

Netlist of r09 (RTL eaddc58), flow of 301e331, variant ``r11``, 6 threads to
global routing and 10 from detailed routing on. The run carries r09's early
bank clocks onto the specified grid (Metal1 rails, Metal5 straps east-west,
TopMetal1 north-south) and routes it, with the via spacing that removes
r08's LVS short.

Changes against r08
-------------------

- RTL: the banks take their inputs from rising-edge registers, and no
  falling-edge register is left (r09).
- Bank clocks: early, from the port through five ``sg13g2_buf_8`` a wing and
  the bank clock gates; no capture-clock delay buffers.
- Grid: Metal5 straps in the core between the rails, and TopMetal1 edge
  straps; pdngen reports neither PDN-0178 nor PDN-0179.
- Global route: adjustments of 0.5 on Metal2 and 0.4 on Metal3 (0.65 and 0.5
  before), after 59 overflowing gcells at the east wing's channel mouths in
  the first global route of this run.
- Detailed route: vias of different nets at least 0.23 um apart on Via1 to
  Via4 (``flow/via_spacing.tcl``, FLW-0956 in the route log).

Flow results
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r11
   * - cells synthesized (without ABC buffers)
     - 56,972
     - 55,884
   * - setup / hold after the tree, slow (ns)
     - +0.137 / +0.077
     - +0.143 / +0.077
   * - hold buffers after the tree
     - 777
     - 882
   * - port-register delay buffers
     - 66
     - 4
   * - buffers on the ungated clock root
     - 230
     - 96
   * - global-route overflow
     - 0
     - 0 (59 with the old adjustments)
   * - global-route setup slow / hold fast (ns)
     - +0.051 / -0.041
     - +0.007 / +0.037
   * - detailed routing (minutes, threads)
     - 75, 8
     - 55, 10
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - flow's final worst setup slack (ns)
     - -0.33
     - +0.06

The picture is ``r11_routed.png``.

ECO stage
---------

``make eco eco-gds PNR_VARIANT=r11`` (10 threads, 22:52 to 23:10, parasitics
extraction by the sign-off included) repaired the routed database with the
sign-off's own SPEF at each corner. Before the edits, with that SPEF::

    7_eco_before setup slow wns   -0.309 ns  tns     -8.160 ns
    7_eco_before hold  fast wns   -0.040 ns  tns     -0.072 ns
    [INFO FLW-0960] before: 101 setup and 3 hold endpoints below zero, 15 slew or capacitance violations
    [INFO FLW-0974] 4 clock buffers upsized for slew
    [INFO FLW-0962] 210 cells new, resized or moved, wires of 0 nets on them and of 534 nets over them removed

The repaired nets routed with no violation, one antenna round inserted
diodes on 12 cells, and the last two rounds found nothing. After the stage,
on the flow's own extraction (without the sign-off's scaling)::

    7_eco setup slow wns    0.107 ns  tns      0.000 ns
    7_eco hold  fast wns    0.030 ns  tns      0.000 ns
    [INFO FLW-0969] after: 0 setup and 0 hold endpoints below zero, 2 slew or capacitance violations

The same stage on a copy of r08's routed database (variant ``ecor08``) took
setup at slow from -0.595 to +0.137 ns and hold at fast from -0.156 to
-0.055 ns on the same terms.

Sign-off
--------

``signoff run signoff/trac.toml -D variant=r11/eco -j 10 --record``, run
from a checkout of 301e331 (23:10 to 23:53, DRC 39 minutes): SIGNOFF FAIL,
23 checks passed (design, size, bench, structure, placement, antenna,
crossings, grid, macros, coverage, equiv, parasitics, corners,
constrained, exceptions, sdc, power, routing, gatesim, ir, mutants, rtl,
goals). The lock check read N/A there, as that checkout had no lock to
compare with; CI compares it. The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - r08
     - r11/eco
   * - setup, func, slow
     - -0.595 ns, 106 endpoints
     - -0.258 ns, 44 of 19,481 endpoints
   * - hold, every mode and corner
     - -0.322 ns slow, -0.156 ns fast
     - met (worst +0.031 ns)
   * - electrical
     - capacitance 368.6 fF against 300
     - capacitance met; slew at two bank clock pins 1.238 ns against 0.595
   * - clocks (clock-pin slew at typical, port skew)
     - 164.3 ps against 150
     - met
   * - LVS
     - one short
     - clean
   * - DRC
     - clean
     - one M2.b marker at (1713.26, 406.07) um
   * - IR drop, static
     - passed
     - VDD 1.01 mV, VSS 0.94 mV (0.08% each)

The remaining setup paths are the scheduler's commit through the pick's
compare, which commit 4e40e42 takes out of the rank search::

    fail setup/func/slow_1p08V_125C: -0.2576 ns (at least 0),
      u_sched.g_entry[13].next_word[1]$_DFFE_PP_/Q to u_sched.g_entry[15].next_word[3]$_DFFE_PP_/D;
      44 of 19481 endpoints miss, by 3.094 ns in all

The slew misses are the clock pins of banks 0 and 4, the top bank of each
wing, whose clock gates global placement put in the channel below the next
bank (gate at y 1115 um, pin at y 1315 um), so the gate's net runs round a
bank. The ECO stage now adds a buffer beside such a pin (FLW-0975).

The sign-off's remaining failures are its stale pending rows (hold,
capacitance, clock slew, LVS short and record), all of which pass on this
layout and are removed from ``signoff/pending``.

Own checks on r11/eco
---------------------

From the same checkout: ``make scan-shift`` passes (chains of 1317, 1317,
1317, 1317, 1317, 1316, 1316 and 98 flops, each shifting as deep as it
holds flops), ``make four-state`` passes, and ``make layout-report`` passes
(utilization 57.93% of the core with banks, 48.86% of the free core; core_clk
insertion at slow 2.706 to 3.858 ns on the rising-edge registers, skew 1.153
ns; banks 1.319 to 2.008 ns; no TopMetal2). ``make power-final`` fails on
both ratios: idle 28.4%, half rate 80.9%, gated flops 99.3%, clock root
1.680 mW (doc/power.rst). ``make views views-check VIEWS_VARIANT=r11/eco``
writes every view; the abstract, pin order and netlist checks pass and the
timing comparison of the Liberty models fails (up to 524.9 ps at
``rec_valid``, hold at slow), as on r08.

ECO variants after the sign-off
-------------------------------

Two more ECO runs on copies of r11's routed database (``6_final.odb``
before its ECO) tried the buffer beside a slow bank clock pin
(``buffer_bank_clocks`` in ``flow/eco.tcl``), each checked by
``signoff run signoff/trac.toml --only slack,electrical,clocks``.

r11g placed the two buffers first and took the repair's estimate for new
nets from placement, since the global router's estimate stops on a net made
inside the incremental route (EST-0005, and EST-0104 when the estimate came
first). Repair then inserted 21 buffers for the 28 slew misses where r11's
ECO had inserted 45, and 94 hold buffers against 1. Sign-off on r11g/eco:

.. list-table::
   :header-rows: 1

   * - Check
     - r11/eco
     - r11g/eco
   * - setup, slow (ns)
     - -0.258, 44 endpoints
     - +0.008
   * - hold (ns)
     - +0.031
     - +0.031
   * - clocks
     - pass
     - pass
   * - slew, slow
     - 2 pins (bank clock pins of banks 0 and 4, 1.238 ns)
     - 8 pins (``A_DIN[40]`` of banks 0 and 1 worst, 1.014 ns)

The bank clock pins are mended, and setup closes. But the estimate from
placement underrates the long nets that reach the same input of several
banks, so repair left a net that r11's ECO had buffered (``A_DIN[40]`` of
banks 0 to 2 behind one ``sg13g2_buf_4``). ``flow/eco.tcl`` therefore keeps
the global router's estimate and adds the bank clock buffers after repair.

r11h does that: the global router's estimate for the repair, the slow clock
buffers upsized before it (a master swapped after the estimate stopped
repair with EST-0104), and the bank clock buffers added after repair, with
every slew read before the first new net exists. Repair inserted 45 buffers
for the slew misses and 1 hold buffer, as in r11's ECO, and the flow's own
extraction after the stage showed no slew, capacitance, setup or hold miss.
Sign-off on r11h/eco (slack, electrical and clocks only, 01:25 to 01:28):

.. list-table::
   :header-rows: 1

   * - Check
     - r11/eco
     - r11h/eco
   * - setup, slow (ns)
     - -0.258, 44 endpoints
     - -0.215, 44 endpoints
   * - hold (ns)
     - +0.031
     - +0.031
   * - clocks
     - pass
     - pass
   * - electrical (slew, capacitance, fanout)
     - 2 slew pins over
     - pass

The remaining setup misses are the same scheduler paths, which the RTL of
4e40e42 takes out of the rank search. DRC, LVS and the rest of the sign-off
were not run on r11g or r11h.
