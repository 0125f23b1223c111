# trunk gates beside their clock port. Every gate whose clock pin hangs on a
# clock port's net opens one unit's distribution, so the ungated part of each
# clock is only the short trunk from the port to this cluster. The gates are
# set in a row TRUNK_GATE_OFFSET above the core's south edge, centred on the
# port, and detailed placement legalizes them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# A gate drives a long net to its unit, which its single drive strength
# took 0.62 ns and a 0.73 ns slew to start on r20, so each trunk gate gets
# a buffer beside it that drives the net instead.
set buffer_master [[ord::get_db] findMaster $::env(TRUNK_GATE_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 1024 "trunk gate buffer $::env(TRUNK_GATE_BUFFER) not found"
}
proc trunk_buffer {gate master x y} {
  set block [ord::get_db_block]
  set net [[$gate findITerm GCLK] getNet]
  set name [$gate getName]
  regsub {\.u_cell$} $name {} name
  set buffer [odb::dbInst_create $block $master ${name}_drive]
  set driven [odb::dbNet_create $block ${name}_drive_net]
  $driven setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $gate} continue
    $iterm disconnect
    $iterm connect $driven
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $driven
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
# a gate whose enable is a tie-high cell
proc tied_high {gate} {
  set net [[$gate findITerm GATE] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match *tiehi* [[[$driver getInst] getMaster] getName]]}]
}

# the cells that a gate clocks, through the buffer beside it
proc gate_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $gate || [$iterm getIoType] ne "INPUT"} continue
    if {[string match *_drive [$inst getName]]} {
      foreach next [[[$inst findITerm X] getNet] getITerms] {
        if {[$next getIoType] eq "INPUT"} {
          lappend loads [$next getInst]
        }
      }
    } else {
      lappend loads $inst
    }
  }
  return $loads
}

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
    # The bank trunk gate drives its own buffer chains (bank_clocks.tcl),
    # and an always-open gate drives only the row beside it.
    if {![string match $::env(BANK_TRUNK_GATE) [$gate getName]] && ![tied_high $gate]} {
      trunk_buffer $gate $buffer_master $x [expr {$y + $row_height}]
    }
    incr x $pitch
  }
  utl::info FLW 1023 "[llength $gates] trunk gates of $port_name placed beside the port"

  # Second-level gates of port registers, which have few flops and no leaf
  # tree, are placed in the row as well, so that their branches reach the
  # flops as late as the deep ones do. r26 clocked in_valid 0.86 ns and the
  # pixel data 0.59 ns ahead of the mean register arrival.
  set row_y [expr {$y + 2 * $row_height}]
  set row_x [expr {$port_x + ([llength $gates] + 1) * $pitch / 2}]
  foreach gate $gates {
    foreach inst [gate_loads $gate] {
      foreach pattern $::env(TRUNK_ROW_GATES) {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
          $inst setLocation $row_x $row_y
          $inst setPlacementStatus PLACED
          incr row_x $pitch
        }
      }
    }
  }

  # Below an always-open trunk gate the net stays live in idle cycles, so
  # its second-level gates join the row too, and an always-open second-level
  # gate brings its flops (synchronizers, reset). The regs synchronizers
  # 300 um away kept six clock buffers running in every cycle on r23.
  set y [expr {$y + 2 * $row_height}]
  set x [expr {$port_x - ([llength $gates] - 1) * $pitch / 2}]
  foreach gate $gates {
    if {![tied_high $gate]} continue
    foreach load [gate_loads $gate] {
      if {[[$load getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
      $load setLocation $x $y
      $load setPlacementStatus PLACED
      incr x $pitch
      if {![tied_high $load]} continue
      foreach flop [gate_loads $load] {
        $flop setLocation $x $y
        $flop setPlacementStatus PLACED
        incr x [ord::microns_to_dbu 6]
      }
    }
  }
}
