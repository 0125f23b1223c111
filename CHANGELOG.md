# Changelog

## 1.2 candidate (not released)

Function fix: release 1.1 gives a record from overwritten pixels for a
window that is predicted after a later row has already written over it.
The candidate is run r32 (RTL of 47929f6, flow of ce84d9d, variant
`r32/eco/size/eco`) on the same frozen outline and clock. It is not a
release yet: its `make signoff` in one go from a clean clone of ce84d9d
failed on hold, the last ECO round that repairs it was added to the flow
afterwards (701e60c) and run by hand on that database, and the one-go
rebuild, the `--release` run and the views are still to be made.

### Verdict

- `make signoff PNR_VARIANT=r32 PNR_CORES=12 SIGNOFF_CORES=12`, clean clone
  of ce84d9d, one go: the sign-off of `r32/eco/size` failed `slack` (hold
  -0.010 ns at fast, `A_DIN[17]` of bank 3); its other checks passed up to
  LVS, and it was stopped in DRC once the last round had been run.
- `signoff run signoff/trac.toml -D variant=r32/eco/size/eco --record` at
  701e60c after `make eco eco-gds PNR_VARIANT=r32/eco/size`: SIGNOFF PASS,
  29 passed; setup +0.047 ns, hold +0.037 ns, port skew 0.429 / 0.438 ns,
  clock-pin slew 118.65 ps; figures in `runs/signoff.csv`. With
  `--release` on the same database: SIGNOFF PASS, 30 passed.
- `make power-final` on `r32/eco/size/eco` (typical, standard cells):
  4.182, 2.553 and 0.408 mW at full load, half rate and idle; idle 9.8% and
  half rate 61.0%; 100% of flops gated; clock root 0.067 mW.
- `make scan-shift four-state layout-report hold-cells` on the same
  database: 8 of 8 chains, XCHECK PASS, LAYOUT PASS (57.34%), 554 hold
  cells.

### Changes

- RTL (47929f6, listed in the plan, section RTL changes after freeze): a
  window predicted after the row below its bottom row has begun is dropped
  and counted when it is predicted, instead of being filled into its entry
  and read with a later row's pixels. Found by run `test=races`, which
  failed on release 1.1.
- Specification (`doc/interface.rst`): the rule above; the group and
  latency bounds hold for windows whose bottom row carries their last pixel
  and after which no run of one-beat rows begins within 16 beats; the
  counters' write and saturation rules stated for each counter; "free
  lanes" defined.
- Flow: enable cells on paths from input ports into a trunk gate are placed
  beside the gate (`flow/trunk_enables.tcl`), since r31 stopped at the
  routing gate with the write trunk gate's enable 340 um away; the routing
  gate is 0.25 ns in the flow itself.
- Verification: run `test=races` (late predictions, the request race for
  every star, one-beat rows, arrival frames), frames for the surviving
  mutants in `test=onerow`, DROP_COUNT and ERRORS write sweeps in
  `test=host`; `make monitor` with internal monitors and the saturation run,
  `make monitor-faults` (six planted faults), `make proofs` (invariants
  behind mutants 13 and 31). Mutants 27 of 30 (16 now caught; 11, 13 and
  31 survive, with proofs for 13 and 31).
- Release 1.1 was rebuilt from its commit in one go (`runs/r30_rebuild.rst`):
  every flow figure, the DEF, the netlists and the GDS layout are equal.

### Known points

- Release 1.2 needs `make signoff` in one go from 701e60c or later. The
  candidate's views pass `make views-check` (worst difference 0.0 ps) but
  are not in `views/`, which holds release 1.1's.
- Mutants 11, 13 and 31 survive (27 of 30 caught).
- Counter saturation is reached only in `make monitor`.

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
