source [file join [file dirname [info script]] trunk_gates.tcl]
source [file join [file dirname [info script]] trunk_enables.tcl]

# cells added by port buffering, timing-driven repair and the trunk buffers
# join the supplies
global_connect

# slow-corner setup after global placement, with the flow's SDC (scan_en
# free) and with scan_en held at 0 as in the functional mode; hold into the
# banks' data and address pins at both corners
set report $::env(REPORTS_DIR)/3_place_timing.rpt
set stream [open $::env(REPORTS_DIR)/3_place_timing.txt w]
file delete $report
set slow [sta::find_scene slow]

foreach {label scan_case} {flow free func 0} {
  if {$scan_case ne "free"} {
    set_case_analysis $scan_case [get_ports scan_en]
  }
  set wns [expr {[sta::worst_slack_scene $slow max] * 1e9}]
  set tns [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}]
  puts $stream [format "setup slow %-4s wns %8.3f ns  tns %10.3f ns" $label $wns $tns]
  puts [format "setup slow %-4s wns %8.3f ns  tns %10.3f ns" $label $wns $tns]
  if {$scan_case ne "free"} {
    report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $report
    report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} >> $report
    unset_case_analysis [get_ports scan_en]
  }
}

set data_pins [get_pins -quiet */A_DIN*]
set address_pins [get_pins -quiet */A_ADDR*]
if {[llength $data_pins] == 0 || [llength $address_pins] == 0} {
  utl::error FLW 931 "no bank A_DIN or A_ADDR pins found"
}
foreach {label pins} [list A_DIN $data_pins A_ADDR $address_pins] {
  foreach scene {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -scenes $scene -to $pins -group_path_count 1] 0]
    set line [format "hold %-4s %-6s worst %8.3f ns at %s" $scene $label \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    puts $stream $line
    puts $line
    report_checks -path_delay min -scenes $scene -to $pins -group_path_count 1 >> $report
  }
}
close $stream
