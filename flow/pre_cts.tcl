source [file join [file dirname [info script]] bank_clock_detach.tcl]

# clock gates on the tree are fixed where placement left them. The tree
# builder otherwise moves a gate towards its sinks: it took the scheduler's
# root gate 250 um away from the logic of its enable, which then missed
# setup by 0.726 ns at the sign-off's parasitics (r15). post_cts.tcl frees
# them again.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
  if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus FIRM
  incr fixed
}
utl::info FLW 1010 "$fixed clock gates fixed in place for the tree"
