r29 and r30: port registers at the mean, sizing ECO round, release 1.1
=====================================================================

r27/eco met both power ratios but missed two sign-off checks: setup at slow
(-0.318 ns, left by the ECO stage) and the port skew of ``core_clk`` (1.529
ns at slow, at the reset register, and two scan chain heads). These runs
take both out.

.. image:: r30_routed.png

r27/eco/size: the sizing round on r27
-------------------------------------

The ECO stage's first round times the nets that it creates or reroutes on
the global router's estimate. On r27/eco the sign-off's extraction gave
-0.318 ns, through a ``sg13g2_nor3_1`` on 75 fF and a ``sg13g2_nand4_1`` on
50 fF. An openroad session on r27/eco with the sign-off's SPEF at both
corners (an ad hoc script, not kept; ``make eco-size`` now does the same)
matched
the sign-off to the picosecond (-0.318 ns) and, with ``repair_timing
-sequence sizeup,swap``, read +0.147 ns after three resized cells and one pin
swap. That became the second ECO round (``make eco-size``, ``ECO_MODE=size``
in ``flow/eco.tcl``), and ``make eco-size PNR_VARIANT=r27 PNR_CORES=3`` wrote
``r27/eco/size``::

    [INFO FLW-0960] before: 12 setup and 0 hold endpoints below zero, 0 slew or capacitance violations
    [INFO FLW-0977] after sizing: 0 setup and 0 hold endpoints below zero, 0 slew or capacitance violations
    [INFO FLW-0962] 3 cells new, resized or moved, wires of 0 nets on them and of 17 nets over them removed
    [INFO FLW-0966] 0 routing violations left

``signoff run signoff/trac.toml -D variant=r27/eco/size --out
build/signoff-r27size -j 3`` (not recorded; run while the working tree
already held commit a218103's RTL, whose reset register is clocked
differently, and equivalence passed against it) gave setup +0.151 ns at
slow and hold +0.014 ns at fast, with DRC, LVS, equivalence, mutants and
every other check passing. The port skew of r27's reset register stayed
(1.529 ns), and ``slack`` failed only on the stale pending row.

r29: port delay chains (stopped)
--------------------------------

r29 took r27's placed database to the tree with ``flow/port_registers.tcl``
restored for ``core_clk`` (commit fe952b9). It added 23 cells at 5 points
(the reset register, the four synchronizer flops, three register-file
branches) and left every port register within 0.229 ns of the mean at
slow. Global routing met setup (+0.054 ns) with no overflow. The run was
stopped in detailed routing, since release 1.1 has every register at one
gate depth with no port delay chains (the plan, section Clock gating); the
script was taken out again (a218103).

r30: the reset register on the event gate, chain ends on the tree
-----------------------------------------------------------------

Commit 0a89160 (RTL of a218103, with the stitch fix): ``make signoff
PNR_VARIANT=r30 PNR_CORES=12 SIGNOFF_CORES=12
PNR_ARGS="ROUTE_SETUP_LIMIT=0.25"`` from synthesis.

- RTL: the core reset register loads from the write path's event gate,
  which, with the write trunk gate, opens while ``rst_n`` is low
  (``reset_request``). It can change only while it is set or while
  ``rst_n`` is low, so it loads in the same cycles as before. ``make test``
  passed before the run (bench 15 of 15, coverage 3 of 3).
- Flow: after the tree, ``flow/scan_ends.tcl`` moves each scan chain end
  that is more than 0.25 ns from its clock's mean at slow to the nearest
  register along its chain within that window. No cell is added.

The first attempt stopped in the stitch (``FLW-0939 chain 2 returns to the
flops behind u_linebuf.u_event_gate.u_cell``), since the reset register,
now in the event gate's group, is moved to the end of its chain; the
stitch's check now allows that one register (0a89160).

On the tree, ten ends moved; four of them (``scan_ends.txt``)::

    chain end  was                                     offset_ns  now                                     offset_ns steps
    2     head u_linebuf.frame_seq0[6]$_SDFF_PP0_         -0.819  u_predict.ent_bottom[6]$_SDFF_PP0_         -0.038    12
    3     head u_regs.u_req_sync.q$_SDFF_PP1_             -1.308  u_linebuf.issue_word[1]$_DFF_P_            -0.247    71
    4     head u_regs.core_running$_DFF_P_                -0.784  u_regs.frame_num[2]$_SDFF_PP0_             -0.107   196
    7     tail u_ahb.host_req$_SDFFE_PP0P_                -0.365  u_ahb.host_addr[0]$_DFF_P_                 -0.009    35

and the reset register stood at -0.420 ns, ``in_valid`` at -0.429 ns
(placement parasitics, before repair). ``check_scan`` traced all eight
chains against the rewritten order file. The stitch's own report
(``scan_chains.txt``) keeps the ends as stitched.

Stages, slow corner unless named::

    4_cts       setup +0.081   hold +0.123, fast +0.017
    5_1_grt     setup -0.043   hold -0.004, fast -0.014; overflow 0 (29.44% usage)
    5_2_route   4432 s on 12 threads, 0 violations; antenna repair in three rounds
    7_eco       before (sign-off SPEF): setup -0.545, fast hold -0.017; 24 setup and 2 hold endpoints
                4 clock buffer size steps, 13 bank input buffers, 78 cells changed, 389 nets routed
    eco/7_eco   before (sign-off SPEF of r30/eco): setup +0.132, fast hold +0.012: no edits

The sizing round found nothing to do on r30/eco, so ``r30/eco/size`` is
r30/eco written again.

Sign-off
--------

``signoff run signoff/trac.toml -D variant=r30/eco/size --record`` (8
threads): **SIGNOFF PASS**, 29 checks passed; frozen, rebuilt, levels and
faults not applicable. ``runs/signoff.csv`` holds its figures.

- setup +0.132 ns at slow (``u_sched.g_entry[0].lane[2]`` to
  ``u_sched.g_entry[10].next_word[7]``), hold +0.012 ns at fast.
- Port skew at slow: ``core_clk`` 0.449 ns (at most 0.5), at
  ``u_final.rec_data[18]``, 1.688 ns against a mean of 2.137 ns; ``hclk``
  0.458 ns (at most 0.6). Typical 0.289 and 0.286 ns, fast 0.202 and 0.188
  ns. 0 of 109 and 0 of 81 port registers over at every corner.
- Clock-pin slew 92.51 ps at typical (at most 150).
- Mutants: survivors 11, 13, 16 and 31 of the draw; the check passes.
- The earlier unrecorded run in ``build/signoff-r30-quick`` (``--only
  clocks,slack``) found both checks passing and failing only on the two
  stale rows of ``signoff/pending``, which were then removed (3f0c295).

The release run, ``signoff run signoff/trac.toml -D variant=r30/eco/size
--release --out build/signoff-release-r30``, first ran beside the recorded
one and failed only its ``record`` check, against r27/eco's recorded
setup (-0.318 ns); it was run again once ``runs/signoff.csv`` held r30's
figures: at 8db599b, ``signoff run signoff/trac.toml -D
variant=r30/eco/size --release --out build/signoff-release-r30 -j 12``
gave **SIGNOFF PASS**, 30 passed (frozen, rebuilt, levels and faults not
applicable). ``make views views-check VIEWS_VARIANT=r30/eco/size
VIEWS_SIGNOFF=$PWD/build/signoff-release-r30`` then passed (worst
model-to-flat difference 0.0 ps), and the views went into ``views/`` at
91d0610, the release 1.1 commit. CI (``.ci/run`` on a clean clone of
8db599b with an empty HOME) passed in 12.6 minutes.

Project checks
--------------

Inside the same ``make`` line's checks (run by hand on ``r30/eco/size``
after the recorded sign-off was started, since the make was stopped to
clear the pending rows):

- ``make power-final``, typical corner, standard cells: full load 4.222
  mW, half rate 2.585 mW, idle 0.410 mW; idle 9.7% and half rate 61.2% of
  full load, 100.0% of flops gated; clock root 0.068 mW (tree buffers of
  ``core_clk`` 0.053, of ``hclk`` 0.014).
- ``make layout-report``, slow corner: ``core_clk`` flops 0.985 to 2.768 ns,
  mean 2.210, skew 1.784; banks 1.687 to 1.830 ns; ``hclk`` flops 0.929 to
  1.628 ns, mean 1.403, skew 0.699. Utilization 57.21% (cells and macros
  over the core); LAYOUT PASS.
- ``make hold-cells``: 557 hold cells, driving 639 pins at chain ends, 33
  of them scan data pins.
- ``make scan-shift``: 8 of 8 chains shift as deep as they hold flops;
  ``make four-state``: XCHECK PASS.
