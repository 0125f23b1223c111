read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out [open $::env(LAYOUT_OUT) w]

foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $out [join [list box $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $micron] \t]
}

# instances by LEF class and master, areas in square database units
set areas {}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set key [list [$master getType] [$master getName]]
  dict incr counts $key
  dict incr areas $key [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts $out [join [list macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getPlacementStatus]] \t]
  }
}
dict for {key count} $counts {
  puts $out [join [list master {*}$key $count [dict get $areas $key]] \t]
}
close $out
puts "LAYOUT area done"
