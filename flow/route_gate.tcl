# detailed routing starts only once global-route timing is nearly met
set summary $::env(REPORTS_DIR)/5_1_grt_timing.txt
if {![file exists $summary]} {
  utl::error FLW 951 "$summary not found"
}
set stream [open $summary]
set lines [split [string trim [read $stream]] "\n"]
close $stream

set limits [dict create setup $::env(ROUTE_SETUP_LIMIT) hold $::env(ROUTE_HOLD_LIMIT)]
set checked 0
foreach line $lines {
  if {![regexp {^(setup|hold) +(slow|fast) +wns +(-?[0-9.]+) ns} $line -> check corner wns]} {
    utl::error FLW 952 "unparsed line in $summary: $line"
  }
  if {$wns < -[dict get $limits $check]} {
    utl::error FLW 953 "$check wns at $corner is $wns ns after global route, below -[dict get $limits $check] ns"
  }
  incr checked
}
if {$checked != 4} {
  utl::error FLW 954 "$summary holds $checked of the 4 slack lines"
}
utl::info FLW 950 "global-route slack within the limits of detailed routing"

source [file join [file dirname [info script]] via_spacing.tcl]
