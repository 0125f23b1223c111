# early bank clocks. The bank clock gates, taken off the tree before it was
# built, are driven from the bank trunk gate beside the clock port through a
# short chain of buffers a wing, to amid the wing's four gates. The banks
# then see the clock about a nanosecond before the registers that launch
# their inputs, which covers the macros' input hold (up to 1.05 ns at the
# slow corner) without hold buffers and gives the read path the same time.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(BANK_CLOCK_BUFFER)]
set trunk_gates {}
foreach inst [$block getInsts] {
  if {[string match $::env(BANK_TRUNK_GATE) [$inst getName]]} {
    lappend trunk_gates $inst
  }
}
if {[llength $trunk_gates] != 1} {
  utl::error FLW 1011 "found [llength $trunk_gates] bank trunk gates matching $::env(BANK_TRUNK_GATE), expected 1"
}
set trunk_gate [lindex $trunk_gates 0]
set root_net [[$trunk_gate findITerm GCLK] getNet]
if {$root_net eq "NULL"} {
  utl::error FLW 1012 "bank trunk gate [$trunk_gate getName] drives no net"
}
lassign [$trunk_gate getLocation] port_x port_y

set gates {}
foreach inst [$block getInsts] {
  if {![string match *u_macro_gate* [$inst getName]]} continue
  if {[[$inst findITerm CLK] getNet] ne "NULL"} {
    utl::error FLW 1005 "bank clock gate [$inst getName] is already clocked"
  }
  lappend gates $inst
}
if {[llength $gates] != 8} {
  utl::error FLW 1006 "found [llength $gates] detached bank clock gates, expected 8"
}

set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach wing {west east} {
  set members {}
  set x 0
  set y 0
  foreach gate $gates {
    lassign [$gate getLocation] gate_x gate_y
    if {($wing eq "west") != ($gate_x < $middle)} continue
    lappend members $gate
    incr x $gate_x
    incr y $gate_y
  }
  if {[llength $members] == 0} {
    utl::error FLW 1007 "no bank clock gates in the $wing wing"
  }

  # buffers from the port to the middle of the wing, at most
  # BANK_CLOCK_SPACING apart, so that no net of the chain carries more wire
  set leaf_x [expr {$x / [llength $members]}]
  set leaf_y [expr {$y / [llength $members]}]
  set distance [expr {abs($leaf_x - $port_x) + abs($leaf_y - $port_y)}]
  set spacing [ord::microns_to_dbu $::env(BANK_CLOCK_SPACING)]
  set stages [expr {max(2, int(ceil(double($distance) / $spacing)) + 1)}]
  set driver_net $root_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / ($stages - 1)}]
    set name bank_clock_${wing}_[expr {$stage == $stages - 1 ? "leaf" : $stage}]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $buffer setLocation [expr {round($port_x + $fraction * ($leaf_x - $port_x))}] \
      [expr {round($port_y + $fraction * ($leaf_y - $port_y))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm X] connect $net
    set driver_net $net
  }
  set leaf_out $driver_net
  foreach gate $members {
    [$gate findITerm CLK] connect $leaf_out
  }
  utl::info FLW 1008 "$wing wing: [llength $members] bank clock gates behind $stages buffers"
}
