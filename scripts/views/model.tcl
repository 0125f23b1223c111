read_db $::env(VIEWS_ODB)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEWS_SPEF)

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# set_load after read_spef is timed wrongly until the parasitics are read again
read_spef $::env(VIEWS_SPEF)

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# write_timing_model sets the SDC's derates aside and keeps only the late
# clock-to-output, so every arc is timed here once more, with and without
# the derates, and check_views.py derate-model writes the tables from that
proc port_timing {out label} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input" && [sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e12}]
    foreach rf {rise fall} {
      foreach {delay kind} [expr {$direction eq "input" ? {max setup min hold} : {max late min early}}] {
        if {$direction eq "input"} {
          set paths [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
        } else {
          set paths [find_timing_paths -${rf}_to $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
        }
        foreach path $paths {
          if {[$path is_unconstrained]} {
            continue
          }
          set arrival [sta::time_sta_ui [$path data_arrival_time]]
          if {$direction eq "input" && [$path is_check]} {
            set clock [get_full_name [lindex [get_property [get_property $path endpoint_clock] sources] 0]]
            set latency [sta::time_sta_ui [$path target_clk_delay]]
            set margin [sta::time_sta_ui [$path margin]]
            set value [expr {$delay eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
          } elseif {$direction ne "input" && [$path is_output_delay]} {
            set clock [get_full_name [lindex [get_property [get_property $path startpoint_clock] sources] 0]]
            set value $arrival
          } else {
            set clock -
            set value [$path check_role]
          }
          puts $out [join [list $label $name $direction $kind $clock $rf $value $load] \t]
        }
      }
    }
  }
}

set out [open $::env(VIEWS_TIMING) w]
port_timing $out derated
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name trac $::env(VIEWS_MODEL)
foreach type {cell_delay cell_check net_delay} {
  set_timing_derate -early -$type 1.0
  set_timing_derate -late -$type 1.0
}
port_timing $out plain
close $out
puts "VIEWS model done"
