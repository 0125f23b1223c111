# Rattlesnake-TRAC

Rattlesnake-TRAC is the tracking-mode star predictor and windowed centroider
of a star-tracker SoC. It predicts where up to 16 tracked stars fall in the
next camera frame, buffers the sensor's two-pixel-a-cycle stream in eight row
banks, cuts an 8x8 window around each prediction and sends one 64-bit
centroid record per window to the attitude processor. Firmware programs it
over AHB-Lite. The block is SystemVerilog, built flat as the level `trac` on
IHP SG13G2 at 133 MHz with eight `RM_IHPSG13_1P_256x48_c2_bm_bist` banks,
through OpenROAD-flow-scripts with Tcl hooks and Python.

![routed layout](runs/r17_routed.png)

The block is **not signed off**. Its latest layout, run r17 (RTL 586a43c,
variant `r17/eco` after the ECO stage), is routed to GDS on the frozen
outline of 2213.76 x 1478.40 um with no overflow and no router violation.
Its sign-off (`signoff run signoff/trac.toml -D variant=r17/eco --record`,
figures in `runs/signoff.csv`) gives SIGNOFF FAIL with 28 checks passed,
DRC, LVS, slack at every mode and corner, electrical, port skew and IR drop
among them. The one failure is clock-pin slew at typical, 152.81 ps
against 150 ps on 6 of 9,337 pins.
The run spans three commits of the flow (see its record,
`runs/r17_fixed_gates.rst`), so it is not a release run. Both power ratios
are missed after three measures. Open items are in `signoff/pending` and
below.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 7.52 ns at slow corner, hold at fast | sign-off setup +0.144 ns, hold +0.034 ns, every mode and corner | r17/eco sign-off, 2dd0b63 |
| Cells | about 31,000 planned | 58,075 synthesized (without ABC buffers) | r17, RTL 586a43c |
| LANES | 3 to 6 | 3 | r01, r02 |
| Window latency | at most 44 cycles | 36 cycles | bench `test=latency`, run mutbench2-bench |
| Lane interval | at most 24 cycles | 22 cycles | bench `test=onerow`, run mutbench2-bench |
| Outline | 1.5:1 at 53% | 2213.76 x 1478.40 um; 58.01% cells and banks over core, 48.95% cells over free core | r17/eco, `make layout-report` |
| Clock insertion, core_clk, slow | clock plan | flops 1.080 to 3.484 ns (mean 2.937, skew 2.404); banks 1.251 to 1.503 ns | r17/eco, `make layout-report` |
| Clock tree | no delay chains in the ungated part | no tree-builder delay buffers; port delay chains of `sg13g2_dlygate4sd3_1` (108 after the tree, 25 in the ECO), the plan's one exception | r17 |
| Port skew | within the sign-off's window | met for both clocks | r17/eco sign-off |
| Clock-pin slew | at most 150 ps at typical | 152.81 ps on 6 of 9,337 pins behind one port delay buffer | r17/eco sign-off |
| Electrical | Liberty limits | met | r17/eco sign-off |
| Idle power | at most 15% of full load | 33.9% (routed netlist, typical corner) | r17/eco, `make power-final` |
| Half-rate power | at most 65% of full load | 71.1% (routed netlist) | r17/eco, `make power-final` |
| Gated flops | at least 90% | 99.3% | r17/eco, `make power-final` |
| Full-load power | (reported) | 4.854 mW standard cells, clock root 1.173 mW; banks 0.955 mW | r17/eco, `make power-final` |
| Routing | no violation, no overflow | 0 overflow, 0 router violations, 0 antenna violations | r17 |
| LVS | clean | clean | r17/eco sign-off |
| DRC | clean | clean (862 rules; density not checked by the sign-off) | r17/eco sign-off |
| Static IR drop | 3% a rail | VDD 0.985 mV, VSS 0.988 mV (0.08% each) | r17/eco sign-off |
| Scan | eight chains, full scan | every chain shifts as deep as it holds flops (1,320, 1,319, 98) | r17/eco, `make scan-shift` |
| Four-state reset | no unknown control output | passed | r17/eco, `make four-state` |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 20 of 20 control | r17/eco sign-off |
| Coverage | sign-off's bars | passed | r17/eco sign-off |

## Status

Closed: the specification (`doc/interface.rst` with the clock plan,
`doc/plan.rst`) with the pin order and outline, the review table
(`doc/design_review.rst`), the Murphi models of the ordering rules
(`doc/protocol_model.rst`), the RTL of every unit at full size, the
reference model and the testbench (mutants 26 of 30), the constraints by
mode, and the flow from synthesis to GDS with scan stitching, early bank
clocks, the Metal5 grid, routing, fill and an ECO stage at the sign-off's
parasitics inside `make signoff`. The project's own checks (scan shift,
four-state simulation, layout report, power at three loads) run on the
routed database, and `make views` writes the hand-off views
(`doc/integration.rst`), whose checks pass on r11/eco with early and late
Liberty models that carry the derates.

Changed in the flow since r11, each for a cause seen in a run: repair's
chains of rebuffer cells are removed after the tree (r12); soft blockages
keep the global placer out of the bank channels, which ended the
global-route overflow (r13); the tree is built without the builder's
latency balancing (r14: no delay buffers, a third of the hold buffers);
port registers get delay chains high in their branch, for both clocks
(r14, r15); clock gates stay where placement put them while the tree is
built (r15); the ECO stage buffers every bank input pin over its slew,
adds port delays last and repairs hold after them (r15), and upsizes clock
buffers until their slew is under its limit (r17); the power report reads
each VCD without its window markers, on which OpenSTA's `read_vcd` stopped
(r17).

Open, as listed in `signoff/pending`: the clock-pin slew of six registers
behind one port delay buffer (the ECO stage of 2477e4c upsizes it further,
not yet run through a sign-off), and both power ratios, which three
measures (early bank clocks r11, work-following gates 586a43c, a tree
without latency balancing r14 to r17) left at 33.9% idle and 71.1% half
rate on r17's routed netlist. The clock root (1.173 mW) is most of the idle
power, and the line buffer keeps 59% of its full-load power at half rate
(`doc/power.rst`). The port delay chains are delay chains in the ungated
part of the tree, which the clock plan rules out. Survivor 16 of the mutant
draw (a read request withdrawn when a later row writes its word) is not
reached by the bench, since requests never wait more than one cycle. No
release has been cut: r17 spans three commits of the flow, and a release
needs `make signoff` and `signoff run --release` from one commit. The
design is 1.9 times its planned size.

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
