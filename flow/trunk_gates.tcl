# trunk gates beside their clock port. Every gate whose clock pin hangs on a
# clock port's net opens one unit's distribution, so the ungated part of each
# clock is only the short trunk from the port to this cluster. The gates are
# set in a row TRUNK_GATE_OFFSET above the core's south edge, centred on the
# port, and detailed placement legalizes them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $::env(TRUNK_GATE_PITCH)]
set offset [ord::microns_to_dbu $::env(TRUNK_GATE_OFFSET)]

foreach port_name $::env(TRUNK_CLOCK_PORTS) {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    utl::error FLW 1020 "clock port $port_name not found"
  }
  set net [$port getNet]
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL) || [[$iterm getMTerm] getName] ne "CLK"} {
      utl::error FLW 1021 "$port_name drives [$inst getName]/[[$iterm getMTerm] getName], not a clock gate"
    }
    lappend gates $inst
  }
  if {[llength $gates] == 0} {
    utl::error FLW 1022 "no trunk gates on $port_name"
  }

  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$core yMin] + $offset}]
  set x [expr {$port_x - ([llength $gates] - 1) * $pitch / 2}]
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr x $pitch
  }
  utl::info FLW 1023 "[llength $gates] trunk gates of $port_name placed beside the port"
}
