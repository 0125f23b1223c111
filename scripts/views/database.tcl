read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set out [open $::env(VIEWS_DUMP) w]

set die [$block getDieArea]
puts $out "die [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  puts $out "port [$bterm getName] [$bterm getIoType] [$bterm getSigType] $net_name"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "shape [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# signal connections of every cell that has a signal pin
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend pins [$mterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  if {[llength $pins] == 0} {
    puts $out "physical [$inst getName] [[$inst getMaster] getName]"
    continue
  }
  puts $out "cell [$inst getName] [[$inst getMaster] getName] [join $pins { }]"
}
close $out
puts "VIEWS database done"
