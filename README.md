# Rattlesnake-TRAC

Rattlesnake-TRAC is the tracking-mode star predictor and windowed centroider
of a star-tracker SoC. It predicts where up to 16 tracked stars fall in the
next camera frame, buffers the sensor's two-pixel-a-cycle stream in eight row
banks, cuts an 8x8 window around each prediction and sends one 64-bit
centroid record per window to the attitude processor. Firmware programs it
over AHB-Lite. The block is SystemVerilog, built flat as the level `trac` on
IHP SG13G2 at 133 MHz with eight `RM_IHPSG13_1P_256x48_c2_bm_bist` banks,
through OpenROAD-flow-scripts with Tcl hooks and Python.

![routed layout](runs/r15_routed.png)

The block is **not signed off**. Its latest routed layout with a sign-off
reading is run r15 (RTL 586a43c, flow 5f885fd), routed to GDS on the frozen
outline of 2213.76 x 1478.40 um with no global-route overflow and no
router violation. The sign-off's slack, electrical, clocks, LVS and DRC
checks were run on r15 after its ECO stage (`signoff run signoff/trac.toml
--only drc,lvs,electrical,clocks,slack -D variant=r15/eco`). LVS passes.
One setup path misses, slew is over at 19 bank data pins, and the port skew
of hclk is over; the flow was changed for each of these after r15 (see
`runs/r15_port_delay_chains.rst` and the status below). Run r17 is the same
RTL through those changes, and its sign-off is recorded in
`runs/signoff.csv` once it has run. Both power ratios are missed after
three measures. Open items are in `signoff/pending` and below.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 7.52 ns at slow corner, hold at fast | sign-off setup -0.772 ns (1 of 19,526 endpoints, the scheduler's root gate enable, which the tree builder had moved 250 um from its logic); hold met | r15/eco, 5f885fd |
| Cells | about 31,000 planned | 58,075 synthesized (without ABC buffers) | r12 to r17, RTL 586a43c |
| LANES | 3 to 6 | 3 | r01, r02 |
| Window latency | at most 44 cycles | 36 cycles | bench `test=latency`, run mutbench2-bench |
| Lane interval | at most 24 cycles | 22 cycles | bench `test=onerow`, run mutbench2-bench |
| Outline | 1.5:1 at 53% | 2213.76 x 1478.40 um | frozen at r08 |
| Clock tree | no delay chains in the ungated part | no tree-builder delay buffers; 78 port delay cells (chains of `sg13g2_dlygate4sd3_1`), the plan's one exception | r15 |
| Port skew | within the sign-off's window | core_clk met; hclk 0.715 ns against 0.6 ns (16 of 80 registers) | r15/eco sign-off |
| Electrical | Liberty limits | 19 bank `A_DIN`/`A_ADDR` pins over slew, up to 1.727 ns against 0.595 at slow | r15/eco sign-off |
| Idle power | at most 15% of full load | 30.5% on the tree (placement parasitics); 28.4% on r11's routed netlist | r15 `make power-estimate`; r11/eco `make power-final` |
| Half-rate power | at most 65% of full load | 70.3% on the tree; 80.9% on r11's routed netlist | r15; r11/eco |
| Gated flops | at least 90% | 99.3% | r15, r11/eco |
| Full-load power | (reported) | 3.717 mW standard cells on the tree, clock root 0.685 mW; banks 0.955 mW | r15 `make power-estimate` |
| Routing | no violation, no overflow | 0 overflow, 0 router violations, 0 antenna violations | r15 |
| LVS | clean | clean | r15/eco sign-off |
| DRC | clean | see the r17 record | |
| Static IR drop | 3% a rail | VDD 1.01 mV, VSS 0.94 mV (0.08% each) | r11/eco sign-off |
| Scan | eight chains, full scan | every chain shifts as deep as it holds flops | r11/eco, `make scan-shift` |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 20 of 20 control | run mutbench2-mutants, 5c40b6d; CI on 2670a6c |
| Coverage | sign-off's bars | passed | CI on 2670a6c |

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
built (r15); the ECO stage buffers every bank input pin over its slew and
adds port delays last (r15).

Open, as listed in `signoff/pending`: the sign-off of a layout with every
change above (r17), and both power ratios, which three measures (early
bank clocks r11, work-following gates 586a43c, a tree without latency
balancing r14 and r15) left at 30.5% idle and 70.3% half rate on the tree.
The clock root (0.685 mW) is most of the idle power, and the line buffer
keeps 61% of its full-load power at half rate (`doc/power.rst`). The
port delay chains are delay chains in the ungated part of the tree, which
the clock plan rules out. Survivor 16 of the mutant draw (a read request
withdrawn when a later row writes its word) is not reached by the bench,
since requests never wait more than one cycle. No release has been cut.
The design is 1.9 times its planned size.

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
