source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] timing_summary.tcl]
set_propagated_clock [all_clocks]

proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/7_eco.spef
  read_spef $::env(RESULTS_DIR)/7_eco.spef
}

extract_routed
write_timing_summary 7_eco_before

set failing 0
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    if {[sta::worst_slack_scene $scene $side] < 0} {
      set failing 1
    }
  }
}

if {$failing} {
  # cells as they stand, to find what the repair moves, resizes or adds
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  repair_timing_helper
  detailed_placement
  check_placement -verbose

  # wires of every net on a changed cell are rerouted
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[info exists before($name)] && $before($name) eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
      }
    }
  }

  # the router reads back the jogs of its own pin access at the banks and
  # the ports as non-orthogonal wires (DRT-1010), so those nets are routed
  # afresh too
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set edge [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set edge 1 }
    }
    if {$edge} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  utl::info FLW 961 "rerouting $touched nets"
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_routed
} else {
  utl::info FLW 960 "no slack below zero, no edits"
}

write_timing_summary 7_eco
orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_eco.sdc
