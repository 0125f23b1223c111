source [file join [file dirname [info script]] timing_summary.tcl]

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL) && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

source [file join [file dirname [info script]] free_branches.tcl]
source [file join [file dirname [info script]] bank_clocks.tcl]
source [file join [file dirname [info script]] clock_fanout.tcl]
global_connect

# port budgets count from the mean clock arrival, which the SDC measures only
# once the tree exists, so it is read again here before any repair
set ::clock_tree_built 1
read_sdc $::env(TRAC_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] corner_rc.tcl]
source [file join [file dirname [info script]] scan_ends.tcl]

estimate_parasitics -placement
write_timing_summary 4_cts_before_repair

repair_timing_helper

# chains of rebuffer cells go, and setup is repaired again without
# buffering, which is what strings them (flow/unchain.tcl)
source [file join [file dirname [info script]] unchain.tcl]
if {[trac_remove_rebuffer_chains $::env(REBUFFER_CHAIN_LIMIT)] > 0} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -sequence $::env(SETUP_MOVE_SEQUENCE_NO_BUFFER) -match_cell_footprint -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
write_timing_summary 4_cts
report_checks -path_delay max -scenes slow -group_path_count 3 -format end > $::env(REPORTS_DIR)/4_cts_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format end >> $::env(REPORTS_DIR)/4_cts_paths.rpt
report_checks -path_delay min -scenes slow -to [get_pins */A_DIN*] -group_path_count 1 >> $::env(REPORTS_DIR)/4_cts_paths.rpt
report_checks -path_delay max -scenes slow -from [get_pins */A_CLK] -group_path_count 1 >> $::env(REPORTS_DIR)/4_cts_paths.rpt
