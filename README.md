# Rattlesnake-TRAC

Rattlesnake-TRAC is the tracking-mode star predictor and windowed centroider
of a star-tracker SoC. It predicts where up to 16 tracked stars fall in the
next camera frame, buffers the sensor's two-pixel-a-cycle stream in eight row
banks, cuts an 8x8 window around each prediction and sends one 64-bit
centroid record per window to the attitude processor. Firmware programs it
over AHB-Lite. The block is SystemVerilog, built flat as the level `trac` on
IHP SG13G2 at 133 MHz with eight `RM_IHPSG13_1P_256x48_c2_bm_bist` banks,
through OpenROAD-flow-scripts with Tcl hooks and Python.

![routed layout](runs/r30_routed.png)

Release 1.1 (commit 91d0610, run r30, variant `r30/eco/size`) is the last
release: it is **signed off**, meets its power targets, and rebuilds from its
commit in one go with every figure, the DEF, the netlists and the GDS layout
equal (`runs/r30_rebuild.rst`). Its RTL has three known faults, which the RTL
on main mends:

- a window that the predictor hands over after a later row has begun gives
  a record from overwritten pixels (run `test=races`; mended in 47929f6,
  which drops and counts such a window when it is predicted);
- a window held over two or more frame starts, by `rec_ready` or by a run
  of one-beat frames, is measured with a later frame's THRESHOLD and
  GATE_LIMIT (runs `test=backpressure` and `test=races`; mended in e9414ec,
  where every window carries its own frame's copies);
- an AHB transfer presented in the first `hclk` cycle after a fabric reset
  while `rst_n` is still asserted can get OKAY and land in the core after
  its reset (run `test=resets`; mended in e9414ec).

Release 1.2, with these fixes, is not made yet. Its layout, run r33 (RTL
and flow of e9414ec), fails the sign-off's clock-pin slew after the first
ECO round (176.87 ps at typical against 150 on six flop clock pins of two
scheduler entries). Every other check of that sign-off that finished
passed, and its DRC had not finished (section Release 1.2 in progress).

Every register sits behind two clock gates, the first row of them beside the
clock port, so the ungated tree is a short trunk (`doc/plan.rst`, Clock
gating), and no register has a delay chain.

Release 1.0 (commit 0787a27, run r18) is signed off too, but misses both
power ratios (idle 35.3%, half rate 71.7%); it stays buildable from its
commit (section Release 1.0).

## Targets and results

| Target | Specification | Measured (release 1.1) | Run | Release 1.0 (r18/eco) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed; with `--release`, 30 passed; frozen, rebuilt, levels and faults not applicable | r30/eco/size | SIGNOFF PASS, 29 passed; 30 with `--release` |
| Clock | 7.52 ns at slow corner, hold at fast | setup +0.132 ns, hold +0.012 ns, worst of every mode and corner | r30/eco/size sign-off | +0.090 / +0.043 ns |
| Cells | about 31,000 planned | 70,328 synthesized (sign-off's count); 79,382 standard cells placed after the tree and repair, without fill | r30 | 58,075 without ABC buffers; 82,410 placed instances |
| LANES | 3 to 6 | 3 | r01, r02 | 3 |
| Window latency | at most 44 cycles | 36 cycles | r30/eco/size sign-off (bench) | 36 |
| Lane interval | at most 24 cycles | 22 cycles between records three apart, in `test=onerow` (16 distinct windows on one bottom row, no shared word, full rate); lanes that finish together wait longer (up to 42 cycles between records three apart, run spec-figures) | r30/eco/size sign-off (bench) | 22 |
| Outline | 1.5:1 at 53% | 2213.76 x 1478.40 um; 57.21% utilization | r30/eco/size, `make layout-report` | same outline; 58.04% |
| Clock insertion, slow | clock plan | core_clk flops 0.985 to 2.768 ns (mean 2.210, skew 1.784); banks 1.687 to 1.830 ns; hclk 0.929 to 1.628 ns (mean 1.403, skew 0.699) | r30/eco/size, `make layout-report` | core_clk 1.077 to 3.480 (mean 2.932, skew 2.404); hclk 0.319 to 1.368 |
| Clock tree | no delay chains in the ungated part | no tree-builder delay buffers and no port delay chains; every register behind two gates | r30 | 143 port delay-chain cells |
| Port skew | within the sign-off's window | core_clk 0.449 ns (at most 0.5), hclk 0.458 ns (at most 0.6), slow | r30/eco/size sign-off | 0.377 / 0.159 ns |
| Clock-pin slew | at most 150 ps at typical | 92.51 ps | r30/eco/size sign-off | 110.86 ps |
| Electrical | Liberty limits | met | r30/eco/size sign-off | met |
| Idle power | at most 15% of full load | 9.7% (routed netlist, typical corner) | r30/eco/size, `make power-final` | 35.3% |
| Half-rate power | at most 65% of full load | 61.2% (routed netlist) | r30/eco/size, `make power-final` | 71.7% |
| Gated flops | at least 90% | 100.0% (9,339 of 9,339 flops) | r30/eco/size, `make power-final` | 99.3% |
| Full-load power | (reported) | 4.222 mW standard cells (half rate 2.585, idle 0.410), clock root 0.068 mW; banks 0.955 mW | r30/eco/size, `make power-final` | 4.962 mW, clock root 1.275 mW |
| Hold cells | (reported) | 557, 33 of whose chains end on scan data pins | r30/eco/size, `make hold-cells` | 1,578 and 1,002 |
| Routing | no violation, no overflow | 0 overflow, 0 router violations, 0 antenna violations | r30 | same |
| LVS | clean | clean | r30/eco/size sign-off | clean |
| DRC | clean | clean (density not checked by the sign-off) | r30/eco/size sign-off | clean |
| Static IR drop | 3% a rail | VDD 0.478 mV (0.040%), VSS 0.569 mV (0.047%) | r30/eco/size sign-off | 0.928 / 0.983 mV |
| Scan | eight chains, full scan | every chain shifts as deep as it holds flops (1,321, 1,320 in chains 1 to 6, 98) | r30/eco/size, `make scan-shift` | passed |
| Four-state reset | no unknown control output | passed | r30/eco/size, `make four-state` | passed |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 20 of 20 control | r30/eco/size sign-off | 26 of 30, 20 of 20 |
| Coverage | sign-off's bars | passed (lines 99.6%, branches 98.0%) | r30/eco/size sign-off | passed |
| Views | GDS, LEF, Liberty at both corners, netlist, SPEF, SDC | written and checked: `make views-check` passes, worst model-to-flat difference 0.0 ps | r30/eco/size, `make views` | passed |

The table gives release 1.1, the last release. The figures of r33, the
layout of the RTL on main, are in `runs/r33_release.rst`.

## Status

Closed: the specification (`doc/interface.rst` with the clock plan,
`doc/plan.rst`) with the pin order and outline, the review table
(`doc/design_review.rst`), the Murphi models of the ordering rules
(`doc/protocol_model.rst`), the RTL of every unit at full size, the
reference model and the testbench (mutants 26 of 30), the constraints by
mode, the flow from synthesis to GDS with scan stitching, early bank
clocks, the Metal5 grid, routing, fill and an ECO stage at the sign-off's
parasitics inside `make signoff`, the sign-off (SIGNOFF PASS on r18/eco
for release 1.0 and on r30/eco/size for release 1.1, with and without the
release bars), and the hand-off views with their checks (`views/`,
`doc/integration.rst`). The project's own checks (scan shift, four-state
simulation, layout report, power at three loads, hold cells) ran on the
same routed database as each sign-off.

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
r18's routed netlist). Release 1.1 meets them and changes, each for a cause
seen in a run (records r20 to r30): trunk gates beside the clock ports with
enables built from registers; every register behind two gates, with no
port delay chains and no builder delay buffers; the write clock and the
pixel register on beats; a buffer beside each gated trunk gate; the pixel
port gates and the always-open gates in the trunk row, and no tree buffers
on short always-open nets; the core reset register on the write path's
event gate, opened while `rst_n` is low, since alone on an always-open
gate it ran 1.53 ns ahead of the mean (r27/eco); scan chains stitched by
clock gate, with their ends chosen on the tree within 0.25 ns of the mean
(`flow/scan_ends.tcl`); and a second ECO round that sizes cells on the
sign-off's extraction of the repaired layout (`make eco-size`), since the
first round's own extraction read r27/eco at +0.104 ns where the sign-off
read -0.318 ns. `signoff/pending` is empty.

Open and weak points:

- Release 1.1's three faults above, which only a new release removes.
- `scan_en` is not timed at speed, and the views give its pin no timing
  arc. It must be settled for one shift cycle before a capture edge and
  held for one after it; on r33/eco `make scan-en` reads 25.83 ns of
  settling need and +0.183 ns of hold slack for a change at the capture
  edge (`doc/integration.rst`, Scan and test). Release 1.1's layout was not
  measured, as its database is not on this machine.
- The bench's queue bound for the latency of queued windows (44 + 24
  cycles for every LANES windows ahead) is stricter than the interface,
  which allows 42 cycles between records three apart for lanes that finish
  together; the bench's own cases meet it, and 91 of the 2,626 layouts of
  `make figures` would not (run spec-figures, `doc/verification.rst`, Not
  covered).
- Port skew is met with little margin: 0.449 ns of 0.5 for `core_clk` at
  slow, at the record output register, and 0.458 of 0.6 for `hclk`, on
  r30/eco/size. The tree is built without latency balancing, and the
  arrivals follow the placement of each gate group.
- Half rate has 3.8 points of margin on r30/eco/size; the write trunk gate
  is open in every cycle at half rate, since its enable takes `pix_valid`.
- The write trunk gate's enable takes `rst_n` from the port (+0.337 ns at
  slow on r30/eco/size with the 3.76 ns input delay), beside `pix_valid`;
  the architecture's rule that enables never come straight from a port is
  broken for these two, as recorded in `doc/plan.rst`.
- The sizing ECO round found no work on r30/eco (+0.132 ns at the
  sign-off's extraction); it was proven on r27/eco only (+0.151 ns at the
  sign-off after three resized cells and one pin swap, unrecorded run).
- The stitch's report `scan_chains.txt` lists the chain ends as stitched;
  the ends after the tree are in `scan_ends.txt` and the order file.
- Mutants 11, 13 and 31 of the draw survive (27 of 30 caught). 13 and 31
  cannot change an output, by invariant proofs on their modules (`make
  proofs`) and a written step from the invariant to the outputs; 11 only
  delays a record or drops a window where lanes are busy, which the
  interface allows (`doc/verification.rst`, Surviving mutants).
- Counter saturation at 65,535 is reached only in `make monitor`
  (`test=saturation`, about 50 s), not in the sign-off's bench, and the
  landing cycle of a firmware write on a counter step is seen only by the
  register monitor on the RTL.
- Rows of one beat (line errors) can hold slab reads back: the interface's
  latency and group bounds exclude a run of them after a window's last
  pixel.
- The design is 1.9 times its planned size.
- Run r19, the same `make signoff` from a clean clone of 0787a27 in one
  go, repeats r18 from one commit. Its layout after the ECO equals r18's
  (DEF and netlist equal, GDS identical by KLayout's `LayoutDiff`), and its
  recorded sign-off gave SIGNOFF PASS with 29 passed and all 105 figures
  equal to r18's but the RTL simulation's run time. Its project checks were
  stopped unfinished, as they would read the same layout.

## Release 1.2 in progress

- RTL and flow of e9414ec. Run r33: `make signoff PNR_VARIANT=r33
  PNR_CORES=12 SIGNOFF_CORES=12` in a clean clone of e9414ec, stopped in the
  sign-off of `r33/eco/size/eco`; the sign-off and the project's checks of
  `r33/eco` ran
  from main at 6cdca5f (run record `runs/r33_release.rst`).
- Sign-off of `r33/eco` (`--record`): `clocks` failed, every other check
  that finished passed, and DRC was still running (five decks finished, 0
  errors), so no verdict or record was written. Six clock pins of the content flops of scheduler entries 5 and 11 read up
  to 176.87 ps at typical (limit 150). Their leaf nets are driven by the
  largest buffer already, so the mend is a split of those leaves (an ECO
  step) or a tighter sink cluster in a new run.
- Project checks of `r33/eco`: scan shift 8 of 8 chains, four-state PASS,
  LAYOUT PASS (59.39% utilization), `make scan-en` PASS, power idle 9.8% and
  half rate 61.0% of 4.309 mW with 100% of flops gated, 713 hold cells.
- The candidate before it, r32 (RTL of 47929f6), has the held-window and
  AHB faults and is superseded (`runs/r32_release.rst`).

## Release 1.1

- Commit: **91d0610**, which adds the release 1.1 views to `views/`. Run: r30, variant `r30/eco/size` (flow and RTL of
  0a89160), `make signoff PNR_VARIANT=r30 PNR_CORES=12 SIGNOFF_CORES=12
  PNR_ARGS="ROUTE_SETUP_LIMIT=0.25"` in the working checkout from
  synthesis; the make was stopped after both ECO rounds, once a sign-off
  of `clocks` and `slack` showed the two rows of `signoff/pending` stale,
  and the recorded sign-off and the project's checks were then run by
  hand on `r30/eco/size` at 3f0c295 (run record `runs/r30_release.rst`).
  The commits after 0a89160 change only `signoff/pending`, documents,
  records and views. The `--release` run was made at 8db599b, after the
  recorded run had written `runs/signoff.csv` (release 1.1's figures are
  that file at 91d0610; it now holds those of r32/eco/size/eco, the
  superseded candidate). The
  release was rebuilt from a clean clone of 91d0610 in one go with the
  commands under Use, with every figure, the DEF, the netlists and the GDS
  layout equal (`runs/r30_rebuild.rst`).
- Verdict: SIGNOFF PASS (recorded run, 29 passed) and SIGNOFF PASS with
  `--release` (30 passed; frozen, rebuilt, levels and faults not applicable).
- Power: idle 9.7%, half rate 61.2% of 4.222 mW, 100% of flops gated,
  clock root 0.068 mW (`make power-final`).
- Database: `6_final.odb` SHA-256 a66dd7e7... in its working checkout (a
  database holds its checkout's source paths, so this hash is not a
  rebuild figure), GDS 4296470e...
- Views: written by `make views VIEWS_VARIANT=r30/eco/size
  VIEWS_SIGNOFF=build/signoff-release-r30`; the LEF and the four Liberty
  models are in `views/`, and `views/manifest.txt` lists every view with
  its size and SHA-256. `make views-check` passed (abstract, pin order, model timing within 0.0 ps of the flat layout, netlist against the sign-off's).
- Open items: none in `signoff/pending`; the weak points above.
- Release notes: `CHANGELOG.md`.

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
    make monitor       # every bench run with internal monitors bound in, plus the saturation run
    make monitor-faults   # planted faults that a monitor or the bench must catch
    make proofs        # invariant proofs behind the surviving mutants 13 and 31
    make figures       # lane, frame start, predictor and row error figures at LANES 3 and 4 (10 min, outside CI)
    make synth floorplan place check-placed early
    make cts route finish       # past placement, outside CI
    make eco eco-gds   # ECO on the routed database at the sign-off's parasitics
    make eco-size      # sizing round on VARIANT/eco at its sign-off parasitics
    make signoff       # finish, the three ECO rounds, the sign-off with --record and the checks below
    make eco-last      # repair round on VARIANT/eco/size at its sign-off parasitics
    make scan-shift four-state layout-report scan-en power-final hold-cells
    make scan-en-test  # a scan_en tree 45 ns slower must fail make scan-en
    make power-estimate
    make views views-check      # hand-off views of the signed-off variant
    make model         # Murphi models (needs rumur), outside CI
    make ci            # what CI runs

`make test` is the test command; `.ci/run` installs what it needs and runs
`make ci`.

The layout of the RTL on main is built, outside CI and in about four and
a half hours on 12 threads, with:

    make signoff PNR_VARIANT=r33 PNR_CORES=12 SIGNOFF_CORES=12

which gave r33 up to the sign-off of its last ECO round (section Release
1.2 in progress).

Release 1.1 is rebuilt, outside CI and in about four hours on 12 threads,
from its commit with the commands below, which ran in one go on a clean
clone (`runs/r30_rebuild.rst`). The routing gate's override only lifts the
stop after global route, which r30 passed at -0.043 ns, inside that
commit's 0.1 ns; the flow's own gate is 0.25 ns since ce84d9d.

    make signoff PNR_VARIANT=r30 PNR_CORES=12 SIGNOFF_CORES=12 PNR_ARGS="ROUTE_SETUP_LIMIT=0.25"
    signoff run signoff/trac.toml -D variant=r30/eco/size --release --out build/signoff-release
    make views views-check VIEWS_VARIANT=r30/eco/size VIEWS_SIGNOFF=$PWD/build/signoff-release

Release 1.0 is rebuilt, from commit 0787a27, outside CI and in about three
hours on 12 threads, with:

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
