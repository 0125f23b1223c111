# Changelog

## 1.0 (not yet released)

The first delivery of the `trac` block as a hard block for a chip on IHP
SG13G2, written by `make views` from the final layout of the released run.

### Views

| View | File | Written by |
|---|---|---|
| Layout | `trac.gds` | copy of the flow's final GDS |
| Abstract | `trac.lef` | `write_abstract_lef -bloat_occupied_layers` |
| Timing, slow corner | `trac_slow_1p08V_125C.lib` | `write_timing_model`, one session for the corner |
| Timing, fast corner | `trac_fast_1p32V_m40C.lib` | `write_timing_model`, one session for the corner |
| Netlist | `trac.v` | `write_verilog`, without fill cells and supply pins |
| Parasitics | `trac_slow_1p08V_125C.spef`, `trac_fast_1p32V_m40C.spef` | `extract_parasitics`, or the sign-off's own |
| Constraints | `trac_func.sdc`, `trac_shift.sdc` | copies of the mode SDCs |

Sizes and SHA-256 sums are in `manifest.txt` beside the views. The
integration manual (Rattlesnake-TRAC integration) describes their use.

### Figures still to be measured on the released run

Each entry is to be filled from the released run, with the run's name:

- released run, layout variant and commit
- die size (fixed at RTL freeze: 2213.76 x 1478.40 um)
- cell count, utilization and area
- setup and hold slack at sign-off, each mode and corner
- clock insertion and skew of `core_clk` and `hclk` at each corner, banks included
- scan chain lengths of chains 0 to 7
- power at full load, half rate and idle, and the share of gated flops
- static IR drop on VDD and VSS
- DRC, LVS and antenna results
- `make views-check` results, with the worst model-to-flat difference at each corner
- size and SHA-256 of every view, from `manifest.txt`

### Known limits

- The timing models are optimistic against the flat timing (r08: up to 654.5
  ps at the slow corner). They leave out the SDC's derates and hold only the
  late clock-to-output. Until this is resolved the block is timed flat at the top.
- The block is not signed off (r08 sign-off: SIGNOFF FAIL).
