# Rattlesnake-TRAC

Rattlesnake-TRAC is the tracking-mode star predictor and windowed centroider
of a star-tracker SoC. It predicts where up to 16 tracked stars fall in the
next camera frame, buffers the sensor's two-pixel-a-cycle stream in eight row
banks, cuts an 8x8 window around each prediction and sends one 64-bit
centroid record per window to the attitude processor. Firmware programs it
over AHB-Lite. The block is SystemVerilog, built flat as the level `trac` on
IHP SG13G2 at 133 MHz with eight `RM_IHPSG13_1P_256x48_c2_bm_bist` banks,
through OpenROAD-flow-scripts with Tcl hooks and Python.

![routed layout](runs/r07_routed.png)

The block is **not signed off**. It has been carried to GDS once (run r07:
scan stitched, clock tree, routed with no violation), but no sign-off run has
been made on that database yet.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 7.52 ns at slow corner | global placement WNS -0.194 ns, TNS -1.75 ns (ideal clocks, placement parasitics, OCV and uncertainty); -0.825 ns in r06 on the same scheduler RTL | r05, 78ac52b; r06, c241975 |
| Cells | about 31,000 planned | 56,069 at LANES = 3 | r05, 78ac52b |
| LANES | 3 or 4 | 3 | r01, r02 |
| Window latency | at most 44 cycles | 36 cycles | bench `test=latency`, e5aae32 |
| Lane interval | at most 24 cycles | 22 cycles | bench `test=onerow`, e5aae32 |
| Utilization | 53% at start | 52.9% sized; die 2209.44 x 1474.62 um, 1.498:1 | r05, 78ac52b |
| SRAM input hold (R10) | met at both corners | +3.06 ns slow, +3.47 ns fast at placement | r05, 78ac52b |
| Idle power | at most 15% of full load | 12.6% (estimate, placed netlist) | power estimate on r06, c241975 |
| Half-rate power | at most 65% of full load | 68.9% (estimate, missed) | power estimate on r06, c241975 |
| Gated flops | at least 90% | 99.3% | power estimate on r06, c241975 |
| Routing | no violation, no overflow | 0 router violations, 0 antenna violations, no overflow | r07, 00a2e41 |
| Routed timing | met at slow and fast | sign-off timing check: setup -0.530 ns (slow, func), hold +0.004 ns; port skew and capacitance missed | r07, 00a2e41 |
| Static IR drop | 3% a rail | not run | |
| DRC, LVS | clean | not run | |

## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), the Murphi models of the ordering rules
(`doc/protocol_model.rst`), the RTL of every unit at full size, the reference
model and the testbench (11 runs, all passing), the constraints by mode, and
the flow through global placement with its checks.

Open: the design is 1.8 times its planned size (see runs/r01); no whole
sign-off run yet, so DRC, LVS, IR drop, equivalence, extracted timing and the
project's own scan and four-state simulations are not run; the supply grid has no Metal5 straps over the core area; power is an
estimate on the placed netlist. Items that the sign-off does not meet yet are
listed in `signoff/pending`.

## Use

    make test          # model unit tests; signoff lock, design and bench
    make mutants       # signoff mutant check
    make synth floorplan place check-placed early
    make cts route finish eco   # past placement, outside CI
    make power-estimate
    make model         # Murphi models (needs rumur), outside CI
    make ci            # what CI runs

`make test` is the test command; `.ci/run` installs what it needs and runs
`make ci`.

## Tools

The project needs, on PATH: `signoff` (the project's sign-off), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Verilator 5,
KLayout, Python 3 with pytest, and the IHP SG13G2 PDK in `PDK_ROOT`. `make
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
| `scripts/` | placed-design check, power estimate |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | interface, plan, review table, verification plan, protocol model, power |
| `runs/` | run table and records |
