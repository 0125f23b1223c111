read_db $::env(LAYOUT_ODB)
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_spef $::env(LAYOUT_SPEF)

# the SDC places its port delays on the built tree
set clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
if {$::env(LAYOUT_EXTRA_SDC) ne ""} {
  read_sdc $::env(LAYOUT_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# set_load after read_spef is timed wrongly until the parasitics are read again
read_spef $::env(LAYOUT_SPEF)

set out $::env(LAYOUT_OUT)
set table [open $out/inputs.tsv w]
foreach lib [get_libs *] {
  puts $table "liberty\t[get_property $lib filename]"
}
foreach sdc [list $::env(LAYOUT_SDC) $::env(LAYOUT_EXTRA_SDC)] {
  if {$sdc ne ""} {
    puts $table "sdc\t[file normalize $sdc]"
  }
}
puts $table "spef\t[file normalize $::env(LAYOUT_SPEF)]"
close $table

write_sdc $out/constraints.sdc
report_clock_skew -setup -digits 4 > $out/skew_setup.txt
report_clock_skew -hold -digits 4 > $out/skew_hold.txt

# clocks
set table [open $out/clocks.tsv w]
foreach clock [all_clocks] {
  set sources [lmap source [get_property $clock sources] {get_full_name $source}]
  puts $table [join [list [get_property $clock name] [get_property $clock period] [join $sources ,]] \t]
}
close $table

# capture edge of each clock pin, from the setup arcs of its Liberty cell
proc capture_edge {pin} {
  set cell [get_cells -of_objects $pin]
  set port [get_property $pin lib_pin_name]
  set edges {}
  foreach arcs [[get_lib_cells -of_objects $cell] timing_arc_sets] {
    if {[$arcs role] ne "setup" || [[$arcs from] name] ne $port} continue
    foreach arc [$arcs timing_arcs] {
      if {[$arc from_edge_name] ni $edges} {
        lappend edges [$arc from_edge_name]
      }
    }
  }
  return $edges
}

# one row for every register clock pin, times in ns
set table [open $out/pins.tsv w]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [[sta::sta_to_db_inst $cell] getMaster]
  set kind [expr {[$master isBlock] ? "macro" : "flop"}]
  set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
  set edge [capture_edge $pin]
  set slews [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  set row [list $kind [get_full_name $pin] [join $clocks ,] [join $edge ,]]
  if {[llength $clocks] != 1 || [llength $edge] != 1} {
    puts $table [join [concat $row - - - $slews] \t]
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex $edge max]
  if {$late eq "NULL"} {
    puts $table [join [concat $row - - - $slews] \t]
    continue
  }

  # the start of a clock path is the source edge, so the difference is the insertion delay
  set root [$late start_path]
  set root_edge [expr {[$root edge] eq "^" ? "rise" : "fall"}]
  lappend row [get_full_name [$root pin]] $root_edge
  lappend row [expr {([$late arrival] - [$root arrival]) * 1e9}]
  puts $table [join [concat $row $slews] \t]
}
close $table
puts "LAYOUT clocks done"
