# Rattlesnake-TRAC

Rattlesnake-TRAC is the tracking-mode star predictor and windowed centroider
of a star-tracker SoC. It predicts where up to 16 tracked stars fall in the
next camera frame, buffers the sensor's two-pixel-a-cycle stream in eight row
banks, cuts an 8x8 window around each prediction and sends one 64-bit
centroid record per window to the attitude processor. Firmware programs it
over AHB-Lite. The block is SystemVerilog, built flat as the level `trac` on
IHP SG13G2 at 133 MHz with eight `RM_IHPSG13_1P_256x48_c2_bm_bist` banks,
through OpenROAD-flow-scripts with Tcl hooks and Python.

![routed layout](runs/r18_routed.png)

The block is **signed off**. Release 1.0 is commit 0787a27 with run r18
(RTL 586a43c, variant `r18/eco` after the ECO stage), routed to GDS on the
frozen outline of 2213.76 x 1478.40 um. Its sign-off, `signoff run
signoff/trac.toml -D variant=r18/eco --record` inside `make signoff`, gives
**SIGNOFF PASS** with 29 checks passed (figures in `runs/signoff.csv`), and
`signoff run signoff/trac.toml -D variant=r18/eco --release` on the same
database gives **SIGNOFF PASS** with 30 passed. The make was started on
6a78219 in a clean clone, stopped in the ECO stage, and resumed at 0787a27
from the routed database; the two commits differ only in the ECO script
and `signoff/pending` (run record `runs/r18_release.rst`). Run r19, the
same make in one go from a clean clone of 0787a27, gave an equal layout
and SIGNOFF PASS with the same figures. Release 1.0 misses both power
ratios after three measures, so `make signoff` at 0787a27 ends with status
2, since its `power-final` step fails on them while every other check
passes.

Main now carries the work toward release 1.1, which is not signed off. Every
register sits behind two clock gates, the first row of them beside the
clock port, so the ungated tree is a short trunk (`doc/plan.rst`, Clock
gating). On the routed layout of run r27 (commit 97f5cd7, variant
`r27/eco`), `make power-final` meets both power targets: idle 10.0% and half
rate 61.6% of a 4.184 mW full load, with the clock root at 0.068 mW. Its
sign-off, `signoff run signoff/trac.toml -D variant=r27/eco --record`, gives
**SIGNOFF FAIL** on setup (-0.318 ns at slow) and on the port skew of the
reset register (1.529 ns at slow against 0.5); every other check, DRC and
LVS among them, passes. Both misses stand in `signoff/pending`, and
`runs/signoff.csv` holds r27/eco's figures.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed; with `--release`, 30 passed | r18/eco, 0787a27 |
| Clock | 7.52 ns at slow corner, hold at fast | setup +0.090 ns, hold +0.043 ns, worst of every mode and corner | r18/eco sign-off, 0787a27 |
| Cells | about 31,000 planned | 58,075 synthesized (without ABC buffers); 82,410 placed instances after the tree and repair (sign-off count) | r18, RTL 586a43c |
| LANES | 3 to 6 | 3 | r01, r02 |
| Window latency | at most 44 cycles | 36 cycles | r18/eco sign-off (bench) |
| Lane interval | at most 24 cycles | 22 cycles | r18/eco sign-off (bench) |
| Outline | 1.5:1 at 53% | 2213.76 x 1478.40 um; 58.04% utilization | r18/eco sign-off |
| Clock insertion, core_clk, slow | clock plan | flops 1.077 to 3.480 ns (mean 2.932, skew 2.404); banks 1.249 to 1.455 ns; hclk 0.319 to 1.368 ns | r18/eco, `make layout-report` |
| Clock tree | no delay chains in the ungated part | no tree-builder delay buffers; port delay chains of `sg13g2_dlygate4sd3_1` (143 cells after the tree, none in the ECO), the plan's one exception | r18 |
| Port skew | within the sign-off's window | core_clk 0.377 ns (at most 0.5), hclk 0.159 ns (at most 0.6), slow | r18/eco sign-off |
| Clock-pin slew | at most 150 ps at typical | 110.86 ps | r18/eco sign-off |
| Electrical | Liberty limits | met | r18/eco sign-off |
| Idle power | at most 15% of full load | 35.3% (routed netlist, typical corner) | r18/eco, `make power-final` |
| Half-rate power | at most 65% of full load | 71.7% (routed netlist) | r18/eco, `make power-final` |
| Gated flops | at least 90% | 99.3% (9,273 of 9,337 flops) | r18/eco, `make power-final` |
| Full-load power | (reported) | 4.962 mW standard cells, clock root 1.275 mW; banks 0.955 mW | r18/eco, `make power-final` |
| Routing | no violation, no overflow | 0 overflow, 0 router violations, 0 antenna violations | r18 |
| LVS | clean | clean | r18/eco sign-off |
| DRC | clean | clean (density not checked by the sign-off) | r18/eco sign-off |
| Static IR drop | 3% a rail | VDD 0.928 mV, VSS 0.983 mV (0.08% each) | r18/eco sign-off |
| Scan | eight chains, full scan | every chain shifts as deep as it holds flops (1,320 in chains 0 to 5, 1,319, 98) | r18/eco, `make scan-shift` |
| Four-state reset | no unknown control output | passed | r18/eco, `make four-state` |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 20 of 20 control | r18/eco sign-off |
| Coverage | sign-off's bars | passed | r18/eco sign-off |
| Views | GDS, LEF, Liberty at both corners, netlist, SPEF, SDC | written and checked: `make views-check` passes, worst model-to-flat difference 0.0 ps | r18/eco, `make views` at 0787a27 |

## Status

Closed: the specification (`doc/interface.rst` with the clock plan,
`doc/plan.rst`) with the pin order and outline, the review table
(`doc/design_review.rst`), the Murphi models of the ordering rules
(`doc/protocol_model.rst`), the RTL of every unit at full size, the
reference model and the testbench (mutants 26 of 30), the constraints by
mode, the flow from synthesis to GDS with scan stitching, early bank
clocks, the Metal5 grid, routing, fill and an ECO stage at the sign-off's
parasitics inside `make signoff`, the sign-off (SIGNOFF PASS on r18/eco,
with and without the release bars), and the hand-off views of release 1.0
with their checks (`views/`, `doc/integration.rst`). The project's own
checks (scan shift, four-state simulation, layout report, power at three
loads) ran on the same routed database.

Changed in the flow since r11, each for a cause seen in a run: repair's
chains of rebuffer cells are removed after the tree (r12); soft blockages
keep the global placer out of the bank channels, which ended the
global-route overflow (r13); the tree is built without the builder's
latency balancing (r14: no delay buffers, a third of the hold buffers);
port registers get delay chains high in their branch, for both clocks
(r14, r15); clock gates stay where placement put them while the tree is
built (r15); the ECO stage buffers every bank input pin over its slew,
adds port delays last and repairs hold after them (r15), and upsizes clock
buffers until their slew is under its limit (r17); a port delay chain ends
in a buffer of its branch driver's size, since a chain's small last buffer
drove a 500 um leaf net at 278 ps (r17b); an ECO round with no net to
route skips the router (r18); the power report reads each VCD without its
window markers, on which OpenSTA's `read_vcd` stopped (r17).

Release 1.0 missed both power ratios (35.3% idle and 71.7% half rate on
r18's routed netlist). The release 1.1 work on main meets them on r27's
routed netlist and changes, each for a cause seen in a run (records r20 to
r27): trunk gates beside the clock ports with enables built from registers;
every register behind two gates, with no port delay chains and no builder
delay buffers; the write clock and the pixel register on beats; a buffer
beside each gated trunk gate; the pixel port gates and the always-open
gates in the trunk row, and no tree buffers on short always-open nets; scan
chains stitched by clock gate (185 links between different gates on r27,
against 6,617 on r18's placement), which with the tree left 545 hold cells,
28 of whose chains end on scan data pins (release 1.0: 1,578 and 1,002, `make hold-cells`). Open, as listed in
`signoff/pending`:

- Setup at slow, -0.318 ns on r27/eco in the scheduler's settle compare,
  left by the ECO stage, whose own extraction read +0.104 ns; a second ECO
  round on the repaired database stopped with RSZ-0074.
- Port skew on `core_clk`, 1.529 ns at slow on r27/eco: the reset register,
  which captures `rst_n` and masks `rec_valid`, is clocked 1.53 ns ahead of
  the mean. Equal gate depth does not give equal arrival without the
  builder's latency balancing, which on r21i put 345 delay buffers into the
  ungated trunk (`doc/design_review.rst`, T5).
- Half rate has 3.4 points of margin on r27/eco; the write trunk gate is
  open in every cycle at half rate, since its enable takes `pix_valid`.
- Survivor 16 of the mutant draw (a read request withdrawn when a later row
  writes its word) is not reached by the bench, since requests never wait
  more than one cycle.
- The design is 1.9 times its planned size.
- Run r19, the same `make signoff` from a clean clone of 0787a27 in one
  go, repeats r18 from one commit. Its layout after the ECO equals r18's
  (DEF and netlist equal, GDS identical by KLayout's `LayoutDiff`), and its
  recorded sign-off gave SIGNOFF PASS with 29 passed and all 105 figures
  equal to r18's but the RTL simulation's run time. Its project checks were
  stopped unfinished, as they would read the same layout.

## Release 1.0

- Commit: **0787a27**. Run: r18, variant `r18/eco` (RTL 586a43c), `make
  signoff PNR_VARIANT=r18 PNR_CORES=12 SIGNOFF_CORES=12` in a clean clone,
  resumed once as its record describes.
- Verdict: SIGNOFF PASS (recorded run, 29 passed) and SIGNOFF PASS with
  `--release` (30 passed; frozen, rebuilt, levels and faults not
  applicable).
- Database: `6_final.odb` SHA-256 71c5a1c7..., GDS 05ec02bc...
- Views: written by `make views VIEWS_VARIANT=r18/eco
  VIEWS_SIGNOFF=build/signoff-release` at 0787a27; the LEF and the four
  Liberty models are in `views/`, and `views/manifest.txt` lists every view
  with its size and SHA-256. `make views-check` passed.
- Open items at the release: the idle and half-rate power ratios (then in
  `signoff/pending` as the project's own rows), and the points listed in
  the release notes.
- Release notes: `CHANGELOG.md`.

## Use

    make test          # model unit tests; signoff lock, design, bench and coverage
    make mutants       # signoff mutant check
    make synth floorplan place check-placed early
    make cts route finish       # past placement, outside CI
    make eco eco-gds   # ECO on the routed database at the sign-off's parasitics
    make signoff       # finish, ECO, the sign-off with --record and the checks below
    make scan-shift four-state layout-report power-final hold-cells
    make power-estimate
    make views views-check      # hand-off views of the signed-off variant
    make model         # Murphi models (needs rumur), outside CI
    make ci            # what CI runs

`make test` is the test command; `.ci/run` installs what it needs and runs
`make ci`.

Release 1.0 is rebuilt, outside CI and in about three hours on 12 threads,
with:

    make signoff PNR_VARIANT=r18 PNR_CORES=12 SIGNOFF_CORES=12
    signoff run signoff/trac.toml -D variant=r18/eco --release --out build/signoff-release
    make views views-check VIEWS_VARIANT=r18/eco VIEWS_SIGNOFF=$PWD/build/signoff-release

and the views compared with `views/manifest.txt`.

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
