# Rattlesnake-TRAC

Rattlesnake-TRAC is the tracking-mode star predictor and windowed centroider
of a star-tracker SoC. It predicts where up to 16 tracked stars fall in the
next camera frame, buffers the sensor's two-pixel-a-cycle stream in eight row
banks, cuts an 8x8 window around each prediction and sends one 64-bit
centroid record per window to the attitude processor. Firmware programs it
over AHB-Lite. The block is SystemVerilog, built flat as the level `trac` on
IHP SG13G2 at 133 MHz with eight `RM_IHPSG13_1P_256x48_c2_bm_bist` banks,
through OpenROAD-flow-scripts with Tcl hooks and Python.

![routed layout](runs/r11_routed.png)

The block is **not signed off**. Its latest layout (run r11, RTL eaddc58 and
flow 301e331, variant `r11/eco` after the ECO stage) is routed to GDS on the
frozen outline of 2213.76 x 1478.40 um, and its sign-off (`signoff run
signoff/trac.toml -D variant=r11/eco --record`) passes LVS, IR drop,
equivalence, gate-level simulation, crossings, grid, routing and antennas,
with one DRC marker left (Metal2 spacing): SIGNOFF FAIL with 23 checks
passed. It misses setup in the scheduler by 0.258 ns and the slew limit at
two bank clock pins, and both power ratios are missed. The RTL has moved on
since r11 (commits 4e40e42 and 586a43c, for the scheduler's setup path, the
drop rule and the scheduler's and lanes' clock gating), and has been taken
only to global routing (run r12). Open items are in `signoff/pending` and
below.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 7.52 ns at slow corner, hold at fast | sign-off setup -0.258 ns (44 of 19,481 endpoints, the scheduler's commit through the pick compare), hold met at every corner | r11/eco, 301e331 |
| Cells | about 31,000 planned | 55,884 synthesized (without ABC buffers) | r11 (netlist of r09) |
| LANES | 3 to 6 | 3 | r01, r02 |
| Window latency | at most 44 cycles | 36 cycles | bench `test=latency`, 586a43c |
| Lane interval | at most 24 cycles | 22 cycles | bench `test=onerow`, 586a43c |
| Outline | 1.5:1 at 53% | 2213.76 x 1478.40 um; routed 57.9% (cells and banks over core), 48.9% cells over free core | r11/eco, `make layout-report` |
| Clock insertion, core_clk, slow | clock plan: at most 3.5 ns, banks 1.0 to 2.5 ns early | registers 2.706 to 3.858 ns (mean 3.367, skew 1.153); banks mean 1.528 ns | r11/eco, `make layout-report` |
| Port skew | within the sign-off's window | met at every corner | r11/eco sign-off |
| Electrical | Liberty limits | 2 bank clock pins over slew (1.238 ns against 0.595 at slow); capacitance met | r11/eco sign-off |
| Idle power | at most 15% of full load | 28.4% (routed netlist, typical corner) | r11/eco, `make power-final` |
| Half-rate power | at most 65% of full load | 80.9% (routed netlist); with 586a43c's gates 64.2% placed without a tree, 74.1% on r12's tree | r11/eco; pw1; r12 |
| Gated flops | at least 90% | 99.3% | r11/eco, `make power-final` |
| Full-load power | (reported) | 7.650 mW standard cells, clock root 1.680 mW, 0.955 mW banks | r11/eco, `make power-final` |
| Routing | no violation, no overflow | 0 router violations, 0 antenna violations, no overflow | r11 |
| DRC, LVS | clean | DRC one M2.b spacing marker at (1713.26, 406.07) um; LVS clean | r11/eco sign-off |
| Static IR drop | 3% a rail | VDD 1.01 mV, VSS 0.94 mV (0.08% each) | r11/eco sign-off |
| TopMetal2 | not used | no shape | r11/eco, `make layout-report` |
| Scan | eight chains, full scan | every chain shifts as deep as it holds flops (1317, 1316, 98) | r11/eco, `make scan-shift` |
| Four-state reset | no unknown control output | passed | r11/eco, `make four-state` |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30 on the RTL of r11; 25 of 30 on 586a43c's draw (pending) | r11/eco sign-off; 586a43c |
| Coverage | sign-off's bars | passed | r11/eco sign-off, in CI |

## Status

Closed: the specification (`doc/interface.rst` with the clock plan,
`doc/plan.rst`) with the pin order and outline, the review table
(`doc/design_review.rst`), the Murphi models of the ordering rules
(`doc/protocol_model.rst`), the RTL of every unit at full size, the
reference model and the testbench, the constraints by mode, and the flow
from synthesis to GDS with scan stitching, early bank clocks, the Metal5
grid, routing, fill and an ECO stage at the sign-off's parasitics inside
`make signoff`. The project's own checks (scan shift, four-state
simulation, layout report, power at three loads) run on the routed
database, and `make views` writes the hand-off views (`doc/integration.rst`).

Open, as listed in `signoff/pending`: the scheduler's setup path on r11
(its RTL fix, 4e40e42, is in r12's tree without those paths among the worst),
slew at the two upper banks' clock pins (the ECO stage now adds a buffer
beside such a pin, and slack, electrical and clocks pass on that ECO's
result r11h/eco, with setup -0.215 ns), one Metal2 spacing marker, both power ratios
(the clock root keeps 71 delay buffers, 0.842 mW; the work-following gates
of 586a43c give 64.2% half rate on a placed estimate without clock tree),
and the mutant floor on the latest draw (25 of 30). Run r12, the RTL of
586a43c to global routing, found two more: the scheduler's entry state-gate
enables miss setup by 0.884 ns once the tree clocks the gates early, and
global routing overflows at the east wing's channel mouths (100 gcells),
which r11 escaped only with eased adjustments. The Liberty views leave out
the derates and the early clock-to-output, so `make views-check` fails its
timing comparison (up to 524.9 ps on r11/eco). The design is 1.8 times its
planned size.

## Use

    make test          # model unit tests; signoff lock, design, bench and coverage
    make mutants       # signoff mutant check
    make synth floorplan place check-placed early
    make cts route finish       # past placement, outside CI
    make eco eco-gds   # ECO on the routed database at the sign-off's parasitics
    make signoff       # finish, ECO, the sign-off with --record and the checks below
    make scan-shift four-state layout-report power-final
    make power-estimate
    make views views-check      # hand-off views of the signed-off variant
    make model         # Murphi models (needs rumur), outside CI
    make ci            # what CI runs

`make test` is the test command; `.ci/run` installs what it needs and runs
`make ci`.

## Tools

The project needs, on PATH: `signoff` (the project's sign-off), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Verilator 5,
Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 PDK in
`PDK_ROOT`. `make
model` also needs rumur and a C compiler. Only SIGNOFF PASS from
`signoff run signoff/trac.toml` counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file; top `trac` |
| `tb/`, `tests/` | testbench, case files made by `model/make_cases.py`, model unit tests |
| `model/` | reference model, case generator, Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | ORFS configuration and hooks: synthesis, floorplan, macros, pins, grid, checks |
| `scripts/` | placed-design check, power at three loads, scan shift, four-state simulation, layout report, hand-off views |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | interface, plan, review table, verification plan, protocol model, power, integration notes |
| `runs/` | run table and records |
