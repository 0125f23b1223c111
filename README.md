# Rattlesnake-TRAC

Rattlesnake-TRAC is the tracking-mode star predictor and windowed centroider
of a star-tracker SoC. It predicts where up to 16 tracked stars fall in the
next camera frame, buffers the sensor's two-pixel-a-cycle stream in eight row
banks, cuts an 8x8 window around each prediction and sends one 64-bit
centroid record per window to the attitude processor. Firmware programs it
over AHB-Lite. The block is SystemVerilog, built flat as the level `trac` on
IHP SG13G2 at 133 MHz with eight `RM_IHPSG13_1P_256x48_c2_bm_bist` banks,
through OpenROAD-flow-scripts with Tcl hooks and Python.

![routed layout of release 1.3, base/eco/size/eco](runs/r34_eco_size_eco_routed.png)

Release 1.3 (commit baa0831, run r34, variant `base/eco/size/eco`) is the
last release: it is **signed off** (SIGNOFF PASS, recorded and with
`--release`) and meets its power targets. It is what `make signoff` builds
with its defaults, in one go from a clean checkout. It has release 1.2's
RTL (e9414ec) and flow, but for one change in the ECO: the clock leaves
that the ECO rounds upsize or split are chosen by their slew at the
typical corner, on the sign-off's typical extraction, where the sign-off
judges the clock-pin slew (`flow/eco.tcl`, f5e4057). Release 1.2's tree
does not rebuild a signed-off layout with `make signoff`'s defaults.

Release 1.2 (commit 9b6001e, run r33) mended three faults of release 1.1:

- a window that the predictor hands over after a later row has begun gave
  a record from overwritten pixels; such a window is now dropped and
  counted when it is predicted (RTL 47929f6, run `test=races`);
- a window held over two or more frame starts, by `rec_ready` or by a run
  of one-beat frames, was measured with a later frame's THRESHOLD and
  GATE_LIMIT; every window now carries its own frame's copies (RTL
  e9414ec, runs `test=backpressure` and `test=races`);
- an AHB transfer presented in the first `hclk` cycle after a fabric reset
  while `rst_n` was still asserted could get OKAY and land in the core
  after its reset; it now gets ERROR (RTL e9414ec, run `test=resets`).

Each of these bench runs fails on release 1.1's RTL. Release 1.2 also
states that `scan_en` is not timed at speed and gives the shift cycles for
which it must be settled and held, checked on the layout by `make scan-en`
(section Open and weak points).

Every register sits behind two clock gates, the first row of them beside the
clock port, so the ungated tree is a short trunk (`doc/plan.rst`, Clock
gating), and no register has a delay chain.

Releases 1.2 (commit 9b6001e, run r33), 1.1 (commit 91d0610, run r30) and
1.0 (commit 0787a27, run r18) were signed off too (sections Release 1.2,
Release 1.1 and Release 1.0); 1.2's tree does not rebuild its layout with
`make signoff`'s defaults, 1.1 has the three faults above, and 1.0 misses
both power ratios (idle 35.3%, half rate 71.7%).

## Targets and results

| Target | Specification | Measured (release 1.3) | Run | Release 1.2 (r33/eco/size/eco) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed; with `--release`, 29 passed; lock (no lock folder beside the clone), frozen, rebuilt, levels and faults not applicable | r34 (base/eco/size/eco) | SIGNOFF PASS, 29 passed; 30 with `--release` |
| Clock | 7.52 ns at slow corner, hold at fast | setup +0.062 ns, hold +0.052 ns, worst of every mode and corner | r34 sign-off | +0.063 / +0.033 ns |
| Cells | about 31,000 planned | 74,304 synthesized (sign-off's count); 83,881 standard cells after the tree and repair, without fill | r34 | 74,304; 83,875 |
| LANES | 3 to 6 | 3 | r01, r02 | 3 |
| Window latency | at most 44 cycles | 36 cycles | r34 sign-off (bench) | 36 |
| Lane interval | at most 24 cycles | 22 cycles between records three apart, in `test=onerow` (16 distinct windows on one bottom row, no shared word, full rate); lanes that finish together wait longer (up to 42 cycles between records three apart, run spec-figures) | r34 sign-off (bench) | 22 |
| Outline | 1.5:1 at 53% | 2213.76 x 1478.40 um; 59.40% utilization | r34, `make layout-report` | same outline; 59.40% |
| Clock insertion, slow | clock plan | core_clk flops 1.011 to 2.969 ns (mean 2.277, skew 1.958); banks 1.711 to 1.826 ns; hclk 1.032 to 1.551 ns (mean 1.405, skew 0.519) | r34, `make layout-report` | core_clk 1.011 to 3.084 (mean 2.281); banks 1.729 to 1.843; hclk 1.032 to 1.551 |
| Clock tree | no delay chains in the ungated part | no tree-builder delay buffers and no port delay chains; every register behind two gates | r34 | same |
| Port skew | within the sign-off's window | core_clk 0.482 ns (at most 0.5), hclk 0.273 ns (at most 0.6), slow | r34 sign-off | 0.488 / 0.273 ns |
| Clock-pin slew | at most 150 ps at typical | 140.32 ps, at `u_sched.g_entry[5].last_word[0]` | r34 sign-off | 146.68 ps |
| Electrical | Liberty limits | met | r34 sign-off | met |
| Idle power | at most 15% of full load | 9.6% (routed netlist, typical corner) | r34, `make power-final` | 9.6% |
| Half-rate power | at most 65% of full load | 60.8% (routed netlist) | r34, `make power-final` | 60.8% |
| Gated flops | at least 90% | 100.0% (9,947 of 9,947 flops) | r34, `make power-final` | 100.0% (9,947) |
| Full-load power | (reported) | 4.380 mW standard cells (half rate 2.662, idle 0.422), clock root 0.069 mW; banks 0.955 mW | r34, `make power-final` | 4.383 mW, clock root 0.069 mW |
| Hold cells | (reported) | 722, 23 of whose chains end on scan data pins | r34, `make hold-cells` | 718 and 24 |
| Routing | no violation, no overflow | 0 overflow, 0 router violations, 0 antenna violations | r34 and its ECO rounds | same |
| LVS | clean | clean | r34 sign-off | clean |
| DRC | clean | clean (density not checked by the sign-off) | r34 sign-off | clean |
| Static IR drop | 3% a rail | VDD 0.452 mV (0.038%), VSS 0.602 mV (0.050%) | r34 sign-off | 0.450 / 0.596 mV |
| Scan | eight chains, full scan | every chain shifts as deep as it holds flops (1,407 in chains 0 to 6, 98 in chain 7) | r34, `make scan-shift` | passed |
| `scan_en` | (the integration notes' shift cycles) | settled 25.82 ns before a capture edge, within one shift cycle; hold slack +0.191 ns for a change at it | r34, `make scan-en` | 25.83 ns, +0.184 ns |
| Four-state reset | no unknown control output | passed | r34, `make four-state` | passed |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 control | r34 sign-off | 27 of 30, 20 of 20 |
| Coverage | sign-off's bars | passed (lines 99.6%, branches 98.5%) | r34 sign-off | passed (99.6%, 98.5%) |
| Views | GDS, LEF, Liberty at both corners, netlist, SPEF, SDC | written and checked: `make views-check` passes, worst model-to-flat difference 0.0 ps, netlist of 83,889 instances equal to the sign-off's | r34, `make views` | passed |

The table gives release 1.3 beside release 1.2. Every release 1.3 figure
comes from run r34 (run record `runs/r34_rebuild.rst`).

## Status

Closed: the specification (`doc/interface.rst` with the clock plan,
`doc/plan.rst`) with the pin order and outline, the review table
(`doc/design_review.rst`), the Murphi models of the ordering rules
(`doc/protocol_model.rst`), the RTL of every unit at full size, the
reference model and the testbench (mutants 27 of 30), the constraints by
mode, the flow from synthesis to GDS with scan stitching, early bank
clocks, the Metal5 grid, routing, fill and three ECO rounds at the
sign-off's parasitics inside `make signoff`, the sign-off (SIGNOFF PASS on
r18/eco for release 1.0, on r30/eco/size for release 1.1, on
r33/eco/size/eco for release 1.2 and on base/eco/size/eco, built by
`make signoff` with its defaults, for release 1.3, each with and without
the release bars),
and the hand-off views with their checks (`views/`,
`doc/integration.rst`). The project's own checks (scan shift, four-state
simulation, layout report, `scan_en` timing, power at three loads, hold
cells) ran on the same routed database as each sign-off, `scan_en` from
release 1.2 on.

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
read -0.318 ns.

Release 1.2 mends release 1.1's three faults in the RTL (47929f6,
e9414ec) and changes the flow, each for a cause seen in a run: the enable
cells of port-fed trunk gates are placed beside the gate
(`flow/trunk_enables.tcl`), since on r31 `rst_n` reached the write trunk
gate at -0.27 ns after global route; a third ECO round repairs on the
sign-off's extraction of the sized layout (`make eco-last`), since two bank
data pins of r32/eco/size came out 10 ps short of hold; and the repair
rounds split a clock leaf that is over the slew bound at the largest
buffer (`flow/eco.tcl`, `split_clock_leaves`), since six flop clock pins
of the first r33/eco read up to 176.87 ps at typical. `make scan-en` times
`scan_en` on the layout.

Release 1.3 changes only the ECO's choice of clock leaves: they are read
at the typical corner on the sign-off's typical extraction against
`ECO_CLOCK_SLEW` = 0.14 ns, since `make signoff` with its defaults on
release 1.2's tree left 152.62 ps at typical where the ECO's slow-corner
bound had passed the leaf. `signoff/pending` is empty.

Open and weak points:

- `scan_en` is not timed at speed, and the views give its pin no timing
  arc. It must be settled for one shift cycle before a capture edge and
  held for one after it; on base/eco/size/eco `make scan-en` reads 25.82 ns
  of settling need and +0.191 ns of hold slack for a change at the capture
  edge (`doc/integration.rst`, Scan and test). Release 1.1's layout was not
  measured, as its database is not on this machine.
- Clock-pin slew has 9.7 ps of margin: 140.32 ps at typical at
  `u_sched.g_entry[5].last_word[0]` in the sign-off (141.4 ps by the layout
  report's own extraction). The ECO judges an upsized leaf on its old
  wires and then routes it again: on r34 the first round read 117.8 ps
  for a leaf it had upsized and the new wires gave 157.4 ps, which only
  the last round's split mended. A leaf that the last round upsizes or
  splits is read on the global router's estimate, and only the sign-off
  reads it afterwards; the bound's 10 ps below 150 are all the margin for
  that (`runs/r34_rebuild.rst`).
- The ECO's leaf split also takes apart the two leaves of the early bank
  clocks in its first round and the chain stage feeding each in its last,
  which puts the bank clock distribution at 0.286 mW at full load (0.219
  mW on the first r33/eco, before the split existed) and full load at
  4.380 mW. The banks see the clock at 1.711 to 1.826 ns at slow, 0.51 ns
  ahead of the mean flop.
- Each repair round counts one chain of 24 rebuffer cells (FLW-1103) that
  stays in the layout.
- The bench's queue bound for the latency of queued windows (44 + 24
  cycles for every LANES windows ahead) is stricter than the interface,
  which allows 42 cycles between records three apart for lanes that finish
  together; the bench's own cases meet it, and 91 of the 2,626 layouts of
  `make figures` would not (run spec-figures, `doc/verification.rst`, Not
  covered).
- Port skew is met with little margin (0.482 ns of 0.5 for `core_clk` at slow, 18 ps inside, at `u_linebuf.in_valid` (1.724 ns against a mean of 2.206 ns), and 0.273 of 0.6 for `hclk`, on base/eco/size/eco). The tree is built
  without latency balancing, and the arrivals follow the placement of each
  gate group.
- Half rate has 4.2 points of margin on base/eco/size/eco; the write trunk
  gate is open in every cycle at half rate, since its enable takes
  `pix_valid`.
- The write trunk gate's enable takes `rst_n` from the port (+0.337 ns at
  slow on r30/eco/size with the 3.76 ns input delay; not measured on its
  own on r33 or r34), beside `pix_valid`; the architecture's rule that enables
  never come straight from a port is broken for these two, as recorded in
  `doc/plan.rst`.
- Not measured again on releases 1.2 and 1.3: the interface's table of
  trunk enable slacks (r30/eco/size), and `make views-check-broken`, the
  planted faults of the view checks (last run on r18/eco's views).
- The sizing ECO round found no work on r30/eco, r33/eco or base/eco (r34); it was proven
  on r27/eco only (+0.151 ns at the sign-off after three resized cells and
  one pin swap, unrecorded run).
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
- The design is 2.4 times its planned size (74,304 synthesized cells in the sign-off's count, against about 31,000).
- Release 1.2 was not rebuilt from its commit in one go: r33's flow up to
  the routed database ran in a clean clone of e9414ec, and its three ECO
  rounds from the working checkout at 98dfe79 (section Release 1.2). Its
  tree does not rebuild a signed-off layout with `make signoff`'s defaults
  (152.62 ps of clock-pin slew at typical), which release 1.3 mends.
- Release 1.3's `make signoff` ran in one clean clone, which was moved
  from f8dae12 to f5e4057 during detailed routing; that commit changes
  only the ECO's files, which the flow had not yet read but for
  `flow/corner_rc.tcl` in the tree and global-route sessions, where its
  change does not act, as no typical corner is loaded there
  (`runs/r34_rebuild.rst`). The `--release` run and the views followed in
  the same clone.

## Release 1.3

- Commit: **baa0831**, which adds the release 1.3 views to `views/`. Run:
  r34, variant `base/eco/size/eco` (RTL of e9414ec, flow of f5e4057):
  `make signoff` with its defaults (8 threads) in a clean clone, in one go
  (run record `runs/r34_rebuild.rst`). The `--release` run was made at
  0c3050d, after the recorded run had written `runs/signoff.csv`; the
  commits after f5e4057 change only documents, records and views.
- Verdict: SIGNOFF PASS (recorded run, 28 passed; lock not applicable in a
  clone without the lock folder) and SIGNOFF PASS with
  `--release` (29 passed, record 22 of 22; lock, frozen, rebuilt, levels
  and faults not applicable).
- Power: idle 9.6%, half rate 60.8% of 4.380 mW, 100% of flops gated,
  clock root 0.069 mW (`make power-final`).
- Database: `6_final.odb` SHA-256 ac5336ff... in its clone (a database
  holds its checkout's source paths, so this hash is not a rebuild
  figure), GDS 8ab6b12c...
- Views: written by `make views VIEWS_VARIANT=base/eco/size/eco
  VIEWS_SIGNOFF=$PWD/build/signoff/trac`; the LEF and the four Liberty
  models are in `views/`, and `views/manifest.txt` lists every view with
  its size and SHA-256. `make views-check` passed (abstract, pin order, model timing within 0.0 ps of the flat layout at both corners, netlist against the database and the sign-off's).
- Open items: none in `signoff/pending`; the weak points above.
- Release notes: `CHANGELOG.md`.

## Release 1.2

- Commit: **9b6001e**, which adds the release 1.2 views to `views/`.
  Run: r33, variant `r33/eco/size/eco` (RTL of e9414ec). `make signoff
  PNR_VARIANT=r33 PNR_CORES=12 SIGNOFF_CORES=12` in a clean clone of
  e9414ec built the routed database and was stopped in its sign-off; the
  three ECO rounds were then run again from that database with the leaf
  split, at 98dfe79 in the working checkout (`make eco eco-gds`, `make
  eco-size`, `make eco-last`, with the same variables). From e9414ec to
  98dfe79 the flow changed only in `flow/eco.tcl`. The recorded sign-off
  and the project's checks ran at 98dfe79, the `--release` run at
  fb8a899, after the recorded run had written `runs/signoff.csv`; the
  commits after 98dfe79 change only documents, records, views and a
  comment in `flow/config.mk` (run record `runs/r33_release.rst`).
- Verdict: SIGNOFF PASS (recorded run, 29 passed) and SIGNOFF PASS with
  `--release` (30 passed; frozen, rebuilt, levels and faults not
  applicable).
- Power: idle 9.6%, half rate 60.8% of 4.383 mW, 100% of flops gated,
  clock root 0.069 mW (`make power-final`).
- Database: `6_final.odb` SHA-256 51e2d247... in its working checkout (a
  database holds its checkout's source paths, so this hash is not a
  rebuild figure), GDS 49cad887...
- Views: written by `make views VIEWS_VARIANT=r33/eco/size/eco
  VIEWS_SIGNOFF=$PWD/build/signoff-r33`; the LEF and the four Liberty
  models are in `views/`, and `views/manifest.txt` lists every view with
  its size and SHA-256. `make views-check` passed (abstract, pin order, model timing within 0.0 ps of the flat layout at both corners, netlist against the database and the sign-off's).
- Open items: none in `signoff/pending`; the weak points above.
- Release notes: `CHANGELOG.md`.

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
  that file at 91d0610; it now holds those of r33/eco/size/eco, release
  1.2). The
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

Release 1.3 is built from its commit, outside CI, with the commands
below, which ran in one go in a clean clone (`runs/r34_rebuild.rst`):
`make signoff` took 5 hours on 8 threads (2.5 hours to the routed
database, 1.25 for the three ECO rounds, 58 minutes for the sign-off, most
of it DRC, and 14 for the project's checks after it); the `--release` run
took 22 minutes and the views 8.

    make signoff
    signoff run signoff/trac.toml -D variant=base/eco/size/eco --release --out build/signoff-release
    make views views-check VIEWS_VARIANT=base/eco/size/eco VIEWS_SIGNOFF=$PWD/build/signoff/trac

Release 1.2 was built, outside CI and in about six to seven hours on 12
threads, with the commands below; they did not run in one go from its
commit (section Release 1.2), and with its ECO they leave the clock-pin
slew over its bound when run with `make signoff`'s defaults.

    make signoff PNR_VARIANT=r33 PNR_CORES=12 SIGNOFF_CORES=12
    signoff run signoff/trac.toml -D variant=r33/eco/size/eco --release --out build/signoff-release
    make views views-check VIEWS_VARIANT=r33/eco/size/eco VIEWS_SIGNOFF=$PWD/build/signoff-release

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
