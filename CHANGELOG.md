# Changelog

## 1.0 (not yet released)

The first delivery of the `trac` block as a hard block for a chip on IHP
SG13G2, written by `make views` from the final layout of the released run.

### Views

| View | File | Written by |
|---|---|---|
| Layout | `trac.gds` | copy of the flow's final GDS |
| Abstract | `trac.lef` | `write_abstract_lef -bloat_occupied_layers` |
| Timing, slow corner, late | `trac_slow_1p08V_125C.lib` | `write_timing_model` in a session for the corner, arcs set to the derated late timing by `check_views.py derate-model` |
| Timing, slow corner, early | `trac_slow_1p08V_125C_early.lib` | as above, with the derated early timing |
| Timing, fast corner, late | `trac_fast_1p32V_m40C.lib` | as for the slow corner |
| Timing, fast corner, early | `trac_fast_1p32V_m40C_early.lib` | as for the slow corner |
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

- The timing models carry the block's 5% derates. The chip reads the late
  model with `read_liberty -max` and the early one with `-min`, and sets
  the derates of the block's instance to 1.0 (Rattlesnake-TRAC integration,
  section Views). On r11/eco the wrapper check matched the flat timing at
  every port at both corners, at one operating point (zero port delays,
  0.01 pF, ideal input slew); other slews and loads are not checked. The
  shift mode has no model.
- No release has been cut. The layout that is to be released must pass
  `make signoff` and `signoff run signoff/trac.toml --release` from one
  commit; the open items are listed in the README.
