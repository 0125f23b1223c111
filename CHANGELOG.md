# Changelog

## 1.3 (released at commit baa0831)

Rebuild fix: `make signoff` with its defaults (variant `base`, 8 threads)
failed on a clean checkout of release 1.2's tree, at the clock-pin slew
(152.62 ps at typical, 7 of 9,947 pins over 150 ps). The ECO now chooses
the clock leaves it mends by their slew at the typical corner, where the
sign-off judges them. Release 1.3 is run r34: `make signoff` in one go in
a clean clone, variant `base/eco/size/eco`, on release 1.2's RTL (e9414ec)
and outline (`runs/r34_rebuild.rst`).

### Verdict

- `make signoff` (its recorded sign-off, `signoff run signoff/trac.toml -D
  variant=base/eco/size/eco -j 8 --record`): SIGNOFF PASS, 28 checks
  passed (lock not applicable in a clone without the lock folder);
  figures in `runs/signoff.csv`.
- `signoff run signoff/trac.toml -D variant=base/eco/size/eco --release`:
  SIGNOFF PASS (29 passed, record 22 of 22; lock, frozen, rebuilt,
  levels and faults not applicable).
- `make power-final` (typical, standard cells): 4.380, 2.662 and 0.422 mW
  at full load, half rate and idle; idle 9.6% and half rate 60.8% of full
  load (at most 15% and 65%); 100% of 9,947 flops gated; clock root 0.069
  mW.
- `make scan-shift` (8 of 8 chains), `make four-state`, `make
  layout-report`, `make scan-en` and `make hold-cells` passed or ran on the
  same database.

### Figures of the released run

| Figure | Value | From |
|---|---|---|
| Setup, worst | +0.062 ns (func, slow) | sign-off |
| Hold, worst | +0.052 ns (fast) | sign-off |
| Port skew, slow | core_clk 0.482 ns, hclk 0.273 ns | sign-off |
| Clock-pin slew | 140.32 ps at typical | sign-off |
| Cells | 74,304 synthesized, 83,881 placed standard cells, 9,947 registers | sign-off |
| Clock insertion, slow | core_clk flops 1.011 to 2.969 ns (mean 2.277, skew 1.958); banks 1.711 to 1.826 ns; hclk 1.032 to 1.551 ns (mean 1.405) | `make layout-report` |
| Utilization | 59.40% | `make layout-report` |
| Hold cells | 722, 23 of whose chains end on scan data pins | `make hold-cells` |
| IR drop | VDD 0.452 mV, VSS 0.602 mV | sign-off |
| `scan_en` | settled 25.82 ns before a capture edge (one shift cycle), hold slack +0.191 ns | `make scan-en` |

### Changes

- Flow: the ECO's repair session loads the typical corner beside the slow
  and fast ones, reads the sign-off's typical extraction, and upsizes or
  splits every clock buffer whose loads see more than `ECO_CLOCK_SLEW`,
  now 0.14 ns at typical (it was 0.19 ns at slow). Each repair and sizing
  session logs the worst typical register clock-pin slew before and after
  (FLW-0985, FLW-0986). No RTL, constraint or check changed.
- Views: rebuilt from base/eco/size/eco.

### Known points

- Clock-pin slew: the ECO judges a leaf that it upsizes on its old wires,
  then routes the leaf again; on r34 one such leaf read 117.8 ps in the
  round and 157.4 ps after it, and only the last round's split mended it.
  A leaf that the last round upsizes is judged the same way, and only the
  sign-off reads it afterwards.
- Thin margins: core_clk port skew 0.482 of 0.5 ns at slow, at `u_linebuf.in_valid`; clock-pin slew 140.32 of 150 ps at typical.
- The leaf split takes apart the early bank clocks' wing leaves and the
  chain stage feeding each; the bank gate's distribution draws 0.286 mW
  at full load.
- `scan_en` is not timed at speed; the views give its pin no arc.
- Mutants 11, 13 and 31 survive. Counter saturation is reached only in
  `make monitor`. The bench's queue bound is stricter than the interface.

## 1.2 (released at commit 9b6001e)

Function fixes: release 1.1's three faults against the specification are
mended in the RTL, and the block is laid out again. Release 1.2 is run r33
(RTL of e9414ec; flow of e9414ec to the routed database and of 98dfe79 for
the three ECO rounds), variant `r33/eco/size/eco`, on the same frozen
outline and clock (`runs/r33_release.rst`).

### Verdict

- `signoff run signoff/trac.toml -D variant=r33/eco/size/eco --record`:
  SIGNOFF PASS, 29 checks passed; figures in `runs/signoff.csv`.
- `signoff run signoff/trac.toml -D variant=r33/eco/size/eco --release`:
  SIGNOFF PASS (30 passed; frozen, rebuilt, levels and faults not
  applicable).
- `make power-final` (typical, standard cells): 4.383, 2.663 and 0.422 mW
  at full load, half rate and idle; idle 9.6% and half rate 60.8% of full
  load (at most 15% and 65%); 100% of 9,947 flops gated; clock root 0.069
  mW.
- `make scan-shift` (8 of 8 chains), `make four-state`, `make
  layout-report`, `make scan-en` and `make hold-cells` passed or ran on the
  same database.

### Figures of the released run

| Figure | Value | From |
|---|---|---|
| Setup, worst | +0.063 ns (func, slow) | sign-off |
| Hold, worst | +0.033 ns (fast) | sign-off |
| Port skew, slow | core_clk 0.488 ns, hclk 0.273 ns | sign-off |
| Clock-pin slew | 146.68 ps at typical | sign-off |
| Cells | 74,304 synthesized, 83,875 placed standard cells, 9,947 registers | sign-off |
| Clock insertion, slow | core_clk flops 1.011 to 3.084 ns (mean 2.281, skew 2.073); banks 1.729 to 1.843 ns; hclk 1.032 to 1.551 ns (mean 1.405) | `make layout-report` |
| Utilization | 59.40% | sign-off, `make layout-report` |
| Hold cells | 718, 24 of whose chains end on scan data pins | `make hold-cells` |
| IR drop | VDD 0.450 mV, VSS 0.596 mV | sign-off |
| `scan_en` | settled 25.83 ns before a capture edge (one shift cycle), hold slack +0.184 ns | `make scan-en` |

### Changes

- RTL (listed in the plan, section RTL changes after freeze):
  - a window predicted after the row below its bottom row has begun is
    dropped and counted when it is predicted (47929f6), instead of being
    read with a later row's pixels;
  - every window carries its frame's THRESHOLD and GATE_LIMIT copies from
    prediction to record (e9414ec), so a window held over two or more
    frame starts no longer takes a later frame's values;
  - the AHB slave's synchronizers of the core's running and acknowledge
    signals have no reset (e9414ec), so a transfer presented just after a
    fabric reset while `rst_n` is asserted gets ERROR.
- Specification: the rules above; the responses and the pixel port around
  `rst_n`; the lane rate and the wait of lanes that finish together; the
  frame start, predictor and row error delays in cycles; the group bound's
  conditions; the counters' write and saturation rules; `scan_en` not timed
  at speed, with the shift cycles for which it must be settled and held.
- Flow: enable cells of port-fed trunk gates placed beside the gate
  (`flow/trunk_enables.tcl`); routing gate 0.25 ns; a third ECO round on
  the sign-off's extraction of the sized layout (`make eco-last`); repair
  rounds split a clock leaf that is over the slew bound at the largest
  buffer (`split_clock_leaves` in `flow/eco.tcl`).
- Checks: `make scan-en` (in `make signoff`) and `make scan-en-test`,
  `make figures`, `make monitor`, `make monitor-faults`, `make proofs`;
  bench runs for windows held over frame starts while THRESHOLD and
  GATE_LIMIT change, the AHB transfer after a fabric reset during a core
  reset, late predictions and one-beat rows. Mutants 27 of 30.
- Views: rebuilt from r33/eco/size/eco; the LEF, the four Liberty models
  and `views/manifest.txt` are in `views/`. `make views-check` passed (abstract, pin order, model timing within 0.0 ps of the flat layout at both corners, netlist against the database and the sign-off's).

### Known points

- Thin margins: core_clk port skew 0.488 of 0.5 ns at slow; clock-pin slew
  146.68 of 150 ps at typical. The ECO's slew bound of 0.19 ns at slow is
  looser than 150 ps at typical at the corners' ratio seen on r33 (1.12).
- The leaf split also took apart the early bank clocks' wing leaves and the
  chain stage feeding each; their distribution draws 0.290 mW at full load.
- `scan_en` is not timed at speed; the views give its pin no arc.
- Mutants 11, 13 and 31 survive. Counter saturation is reached only in
  `make monitor`. The bench's queue bound is stricter than the interface.
- Not rebuilt from its commit in one go (the routed database came from a
  clean clone of e9414ec, the ECO rounds from the working checkout at
  98dfe79).
- The candidate r32/eco/size/eco (RTL of 47929f6) passed the sign-off but
  has the held-window and AHB faults, and was superseded
  (`runs/r32_release.rst`).

## 1.1 (released at commit 91d0610)

Power recovery: release 1.0's layout met timing but drew 35.3% of its
full-load power at idle and 71.7% at half rate. Release 1.1 is run r30
(flow and RTL of 0a89160, variant `r30/eco/size`) on the same frozen
outline and clock.

### Verdict

- `signoff run signoff/trac.toml -D variant=r30/eco/size --record`: SIGNOFF
  PASS, 29 checks passed; figures in `runs/signoff.csv`.
- `signoff run signoff/trac.toml -D variant=r30/eco/size --release`:
  SIGNOFF PASS (30 passed; frozen, rebuilt, levels and faults not applicable).
- `make power-final` (typical, standard cells): 4.222, 2.585 and 0.410 mW
  at full load, half rate and idle; idle 9.7% and half rate 61.2% of full
  load (at most 15% and 65%); 100% of flops gated; clock root 0.068 mW
  (1.275 mW in 1.0).

### Figures of the released run

| Figure | Value | From |
|---|---|---|
| Setup, worst | +0.132 ns (func, slow) | sign-off |
| Hold, worst | +0.012 ns (fast) | sign-off |
| Port skew, slow | core_clk 0.449 ns, hclk 0.458 ns | sign-off |
| Clock-pin slew | 92.51 ps at typical | sign-off |
| Clock insertion, slow | core_clk flops 0.985 to 2.768 ns (mean 2.210, skew 1.784); banks 1.687 to 1.830 ns; hclk 0.929 to 1.628 ns (mean 1.403, skew 0.699) | `make layout-report` |
| Utilization | 57.21% | `make layout-report` |
| Hold cells | 557, 33 of whose chains end on scan data pins (1.0: 1,578 and 1,002) | `make hold-cells` |
| IR drop | VDD 0.478 mV, VSS 0.569 mV | sign-off |

### Changes

- RTL (listed in the plan, section RTL changes after freeze): every
  register behind two clock gates, unit gates as trunk gates beside the
  clock ports; write path, banks and pixel port registers gated on beats;
  record register on the link gate; the core reset register on the write
  path's event gate, opened while `rst_n` is low. No port, register
  function or pipeline stage changed.
- Flow: trunk gates placed beside their port with a driving buffer; pixel
  port and always-open gates in the trunk row; no tree buffers on short
  always-open nets; port delay chains removed; scan chains stitched by
  clock gate, their ends chosen on the tree (`flow/scan_ends.tcl`); a
  second ECO round sizing cells on the sign-off's extraction of the
  repaired layout (`make eco-size`, part of `make signoff`, which now
  signs off `VARIANT/eco/size`); `make hold-cells`.
- Power report: clock root by cell group, trunk-gate table, registers that
  do not halve.

### Known points

- Port skew is met with little margin (0.449 of 0.5 ns for core_clk).
- The write trunk gate's enable takes `pix_valid` and `rst_n` from the
  ports.
- Views: `make views views-check` on r30/eco/size passed; the LEF, the four Liberty models and `views/manifest.txt` are in `views/`.

## 1.0 (released at commit 0787a27)

The first delivery of the `trac` block as a hard block for a chip on IHP
SG13G2, written by `make views` from the final layout of run r18 (variant
`r18/eco`, RTL 586a43c).

### Verdict

- `signoff run signoff/trac.toml -D variant=r18/eco --record` (inside
  `make signoff`): SIGNOFF PASS, 29 checks passed; figures in
  `runs/signoff.csv`.
- `signoff run signoff/trac.toml -D variant=r18/eco --release`: SIGNOFF
  PASS, 30 checks passed; frozen, rebuilt, levels and faults not
  applicable.
- The make was started on 6a78219 in a clean clone and stopped in the ECO
  stage (DRT-0626 in a round with no net to route). It was resumed at
  0787a27 from the routed database; the two commits differ only in
  `flow/eco.tcl` and `signoff/pending` (run record `runs/r18_release.rst`).
- Run r19, `make signoff` in one go from a clean clone of 0787a27, gave a
  layout equal to r18's (DEF and netlist equal, GDS identical by KLayout's
  `LayoutDiff`) and SIGNOFF PASS with 29 passed and the same figures.

### Figures of the released run

| Figure | Value | From |
|---|---|---|
| Die | 2213.76 x 1478.40 um (3,272,823 um2) | sign-off |
| Cells | 58,075 synthesized (without ABC buffers), 82,410 placed instances, 9,337 registers | flow, sign-off |
| Utilization | 58.04% | sign-off |
| Setup, worst | +0.090 ns (func, slow) | sign-off |
| Hold, worst | +0.043 ns (fast) | sign-off |
| Clock-pin slew | 110.86 ps at typical (at most 150) | sign-off |
| Port skew, slow | core_clk 0.377 ns, hclk 0.159 ns | sign-off |
| Clock insertion | core_clk flops 1.077 to 3.480 ns at slow (mean 2.932), 0.474 to 1.500 ns at fast; banks 1.249 to 1.455 ns at slow; hclk 0.319 to 1.368 ns at slow, 0.137 to 0.587 ns at fast | `make layout-report` |
| Scan chains | eight chains: 1,320 flops in chains 0 to 5, 1,319 in chain 6, 98 in chain 7 (hclk); each shifts as deep as it holds flops | `make scan-shift` |
| Power, typical | standard cells 4.962 mW at full load, 3.559 mW at half rate, 1.752 mW idle (35.3% and 71.7% of full load); clock root 1.275 mW; banks 0.955, 0.475 and 0.001 mW; 99.3% of flops gated | `make power-final` |
| Static IR drop | VDD 0.928 mV, VSS 0.983 mV (0.08%) | sign-off |
| DRC, LVS, antennas | clean, clean, 0 violations | sign-off, flow |
| Views check | PASS; worst model-to-flat port slack difference 0.0 ps at both corners (tolerance 25 ps) | `make views-check` |

### Views

| View | File | Bytes | SHA-256 | Written by |
|---|---|---|---|---|
| Layout | `trac.gds` | 101,956,082 | 05ec02bc6821194178222bb8ec65ba02f2719efab67c3e48ea465c3e1dbcfcea | copy of the flow's final GDS |
| Abstract | `trac.lef` | 37,839 | b63e6e802d9aa9a4a2023bfb1fb30ecd5e7a5707d4ef5d4c2ad59623aaef2ed4 | `write_abstract_lef -bloat_occupied_layers` |
| Netlist | `trac.v` | 10,892,903 | 85f4b01b28dc67c222393094e911fe1594a3a0ff33d510f72f51309af94b333f | `write_verilog`, without fill cells and supply pins |
| Timing | `trac_slow_1p08V_125C.lib` | 163,172 | 3031406681f8293a4e85829982c014b15fcaf51791ba8a4f50405e549b43dc09 | `write_timing_model`, slow corner alone, derated late arcs |
| Timing | `trac_slow_1p08V_125C_early.lib` | 163,179 | ccffe33e88288dee24f056718794acd46982ae341ffc18e5dc1de1dbbb6b0b20 | as above, derated early arcs |
| Parasitics | `trac_slow_1p08V_125C.spef` | 88,021,258 | ff6e3b1304129c3506d8f0fe988eb38caf3e14b31faacc036ae82c5dfa7e5437 | the sign-off's extraction, slow corner |
| Timing | `trac_fast_1p32V_m40C.lib` | 163,202 | 4b310717e3941625b951e276ab5c6ce255ebf16e54b0b52cf8e7c677217b0ffb | `write_timing_model`, fast corner alone, derated late arcs |
| Timing | `trac_fast_1p32V_m40C_early.lib` | 163,209 | ff10b1ea39ead002dbdcbd30d912cceb05472f48d7d76bd5cf858841f4ca4662 | as above, derated early arcs |
| Parasitics | `trac_fast_1p32V_m40C.spef` | 88,021,258 | 4e698120dfad283d266e31b2eb24e42675c00932b4d47e74dc72557db7e4c056 | the sign-off's extraction, fast corner |
| Constraints | `trac_func.sdc` | 3,701 | 6cd3456af6cfe071aaf7d84c6141c38852075c7ba35380291fe3d47fd6422f89 | copy of `constraints/trac_func.sdc` |
| Constraints | `trac_shift.sdc` | 3,653 | 1f5414802ed477eac3d91fe8cf647e77c30fe304d714a37c1b533b6867b0be89 | copy of `constraints/trac_shift.sdc` |

`views/` holds the LEF, the four Liberty models and `manifest.txt`, byte
for byte as written. The GDS, netlist and parasitics are rebuilt by `make
signoff PNR_VARIANT=r18` and `make views VIEWS_VARIANT=r18/eco`, and can
be compared with the sums above, except the GDS and the SPEF files, which
carry the time they were written: compare a rebuilt GDS with KLayout's
`LayoutDiff` and a SPEF below its `*DATE` line. The integration manual (Rattlesnake-TRAC
integration) describes their use.

### Open items

- Idle power 35.3% and half-rate power 71.7% of full load, against
  at most 15% and 65%, after three measures (`signoff/pending`, project
  rows; `doc/power.rst`).
- Port delay chains in the ungated part of the tree (143 cells), an
  exception to the clock plan.
- 1,578 hold delay cells, most on scan links between clock-gated groups
  (1,002 of the 1,606 pins they drive are scan data pins).
- Mutant survivor 16 is not reached by the bench.

### Known limits

- The timing models carry the block's 5% derates. The chip reads the late
  model with `read_liberty -max` and the early one with `-min`, and sets
  the derates of the block's instance to 1.0 (Rattlesnake-TRAC integration,
  section Views). On r18/eco the wrapper check matched the flat timing at
  every port at both corners, at one operating point (zero port delays,
  0.01 pF, ideal input slew); other slews and loads are not checked. The
  shift mode has no model.
