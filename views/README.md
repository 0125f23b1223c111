# Hand-off views of release 1.3

Generated files: `make views VIEWS_VARIANT=base/eco/size/eco
VIEWS_SIGNOFF=$PWD/build/signoff/trac` wrote them from the database of run
r34 after its three ECO rounds (`6_final.odb`, SHA-256 ac5336ff...), at
commit 0c3050d, with the parasitics of its recorded sign-off, in the clone
that `make signoff` built. The views of release 1.2 (run r33) are in the
tree at commit 9b6001e, those of release 1.1 (run r30) at commit 91d0610,
and those of release 1.0 (run r18) at commit 0787a27.
They are committed byte for byte as written. `manifest.txt` holds the
size and SHA-256 of every view, the large ones too, so that a rebuild can be
compared with them. The GDS and the SPEF files carry the time they were
written, so a rebuild's sums differ there: compare a GDS with KLayout's
`LayoutDiff` and a SPEF below its `*DATE` line.

| File | Generator |
|---|---|
| `trac.lef` | `write_abstract_lef -bloat_occupied_layers` in `scripts/views/abstract.tcl` |
| `trac_slow_1p08V_125C.lib` | `write_timing_model` in `scripts/views/model.tcl`, in a session with only the slow corner loaded; arcs set to the derated late timing by `scripts/views/check_views.py derate-model` |
| `trac_slow_1p08V_125C_early.lib` | as above, with the derated early timing |
| `trac_fast_1p32V_m40C.lib` | as for the slow corner, in a session with only the fast corner loaded |
| `trac_fast_1p32V_m40C_early.lib` | as above, with the derated early timing |
| `manifest.txt` | `scripts/views/check_views.py manifest` |

Not committed, for their size, and listed in `manifest.txt`: the GDS
(`trac.gds`, a copy of the flow's final GDS), the netlist (`trac.v`, by
`write_verilog` without fill cells and supply pins) and the parasitics at
both corners (`trac_*.spef`, the sign-off's own extraction). The SDC of
each mode is a copy of `constraints/trac_func.sdc` and
`constraints/trac_shift.sdc`, with the checksums of those files.

`make views-check` on these views passed (abstract against the die and the
GDS pins, 202 pins; the specification's pin order, 200 south pins; port
timing of a wrapper around the models against the flat layout at both
corners, worst difference 0.0 ps against a 25 ps tolerance; and the netlist,
83,889 instances and 83,540 nets, against the database and the sign-off's
LVS netlist). The `scan_en` pin has a capacitance and no timing arc
(Rattlesnake-TRAC integration, section Scan and test). The
integration notes (Rattlesnake-TRAC integration, section Views) describe
their use.
