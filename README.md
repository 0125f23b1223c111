# Rattlesnake-TRAC

Rattlesnake-TRAC is the tracking-mode star predictor and windowed centroider
of a star-tracker SoC. It predicts where up to 16 tracked stars fall in the
next camera frame, buffers the sensor's two-pixel-a-cycle stream in eight row
banks, cuts an 8x8 window around each prediction and sends one 64-bit
centroid record per window to the attitude processor. Firmware programs it
over AHB-Lite. The block is SystemVerilog, built flat as the level `trac` on
IHP SG13G2 at 133 MHz with eight `RM_IHPSG13_1P_256x48_c2_bm_bist` banks,
through OpenROAD-flow-scripts with Tcl hooks and Python.

![routed layout](runs/r08_routed.png)

The block is **not signed off**. The RTL is frozen at commit 8484728 with a die
of 2213.76 x 1478.40 um (3.273 mm2, 1.497:1, sized for 53% utilization). Its
layout (run r08) is routed to GDS, and the whole sign-off on it ended in
SIGNOFF FAIL with 24 checks passed, DRC, LVS apart from one short, IR drop,
equivalence and port skew among them. The misses are listed in
`signoff/pending` and below.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 7.52 ns at slow corner, hold at fast | sign-off setup -0.595 ns (106 endpoints, scheduler and one scan link), hold -0.322 ns (2 scan links) | r08, c0d480a |
| Cells | about 31,000 planned | 56,972 synthesized (without ABC buffers), 81,891 placed and routed | r08 |
| LANES | 3 to 6 | 3 | r01, r02 |
| Window latency | at most 44 cycles | 36 cycles | bench `test=latency`, 8484728 |
| Lane interval | at most 24 cycles | 22 cycles | bench `test=onerow`, 8484728 |
| Outline | 1.5:1 at 53% | 2213.76 x 1478.40 um, 52.9% sized; routed 58.9% (cells and banks over core) | r08 |
| Port skew | within the sign-off's window | met at every corner | r08 sign-off |
| Idle power | at most 15% of full load | 36.1% (routed netlist, typical corner) | r08, `make power-final` |
| Half-rate power | at most 65% of full load | 81.0% (routed netlist) | r08, `make power-final` |
| Gated flops | at least 90% | 99.3% | r08, `make power-final` |
| Full-load power | (reported) | 9.50 mW standard cells, 0.14 mW banks | r08, `make power-final` |
| Routing | no violation, no overflow | 0 router violations, 0 antenna violations, no overflow | r08 |
| DRC, LVS | clean | DRC clean; LVS one short between two lane nets | r08 sign-off |
| Static IR drop | 3% a rail | passed | r08 sign-off |
| TopMetal2 | not used | no shape | r08, `make layout-report` |
| Scan | eight chains, full scan | all chains shift at their expected depth | r08, `make scan-shift` |
| Four-state reset | no unknown control output | passed | r08, `make four-state` |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 20 of 20 control (r08 sign-off: 25 of 30 before two bench cases were added) | f423ff4 |
| Coverage | sign-off's bars | passed | r08 sign-off, in CI |

## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`) with the
pin order and outline at RTL freeze, the review table
(`doc/design_review.rst`), the Murphi models of the ordering rules
(`doc/protocol_model.rst`), the RTL of every unit at full size, the reference
model and the testbench, the constraints by mode, and the flow from synthesis
to GDS with scan stitching, clock tree, routing and fill. The project's own
checks (scan shift, four-state simulation, layout report, power at three
loads) run on the routed database.

Open, as listed in `signoff/pending`: setup in the scheduler and hold on two
scan links, capacitance and clock-pin slew on clock cells, one LVS short,
and both power ratios. The ECO stage on the routed
database (`make eco eco-gds`), meant for the timing and electrical misses,
works on a copy of r07's database (the flow's setup slack from -0.135 to
+0.078 ns, no routing violation) but has not yet been run on r08. The design is 1.8 times its planned size, and the supply grid has
Metal5 straps only over the banks.

## Use

    make test          # model unit tests; signoff lock, design, bench and coverage
    make mutants       # signoff mutant check
    make synth floorplan place check-placed early
    make cts route finish eco   # past placement, outside CI
    make signoff       # GDS from a clean checkout, the sign-off and the checks below
    make scan-shift four-state layout-report power-final
    make power-estimate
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
| `scripts/` | placed-design check, power at three loads, scan shift, four-state simulation, layout report |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | interface, plan, review table, verification plan, protocol model, power |
| `runs/` | run table and records |
