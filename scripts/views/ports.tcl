# a block's early models serve the min paths only, its late ones the max paths
set early [expr {[info exists ::env(VIEWS_EARLY_LIBS)] ? $::env(VIEWS_EARLY_LIBS) : ""}]
foreach lib $::env(VIEWS_LIBS) {
  if {$early eq ""} {
    read_liberty $lib
  } else {
    read_liberty -max $lib
  }
}
foreach lib $early {
  read_liberty -min $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
}
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
}

# worst setup and hold slack of each port against each clock, in ns
set out [open $::env(VIEWS_PORTS) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set side -from
  } else {
    set side -to
  }
  foreach {check delay} {setup max hold min} {
    set found 0
    foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set clock [get_property $path endpoint_clock]
      set clock_name [expr {$clock eq "" ? "-" : [get_name $clock]}]
      puts $out [join [list $name $direction $check $clock_name [get_property $path slack]] \t]
      incr found
    }
    if {$found == 0} {
      puts $out [join [list $name $direction $check - unconstrained] \t]
    }
  }
}
close $out
puts "VIEWS ports done"
