# Enable logic of trunk gates that starts at input ports, placed beside its
# gate. The gates move to the trunk row after global placement and their
# enable cells stay where the placer left them: the write path's trunk gate
# takes pix_valid and rst_n (3.0 and 3.76 ns input delay), and on r31 its
# last two enable cells sat 340 um above the gate and the ports, which left
# the path from rst_n at -0.27 ns after global route.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
# the cells on paths from input ports into the given input pin, through at
# most four combinational cells
proc port_paths {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list [$iterm getInst]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $depth >= 4} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} {
    return {}
  }
  set cells {}
  foreach input [$inst getITerms] {
    if {[$input getIoType] ne "INPUT" || [$input getSigType] in {POWER GROUND}} continue
    set cells [concat $cells [port_paths $input [expr {$depth + 1}]]]
  }
  if {[llength $cells] > 0} {
    lappend cells $inst
  }
  return [lsort -unique $cells]
}

set moved 0
foreach port_name $::env(TRUNK_CLOCK_PORTS) {
  foreach iterm [[[$block findBTerm $port_name] getNet] getITerms] {
    set gate [$iterm getInst]
    set cells {}
    foreach cell [port_paths [$gate findITerm GATE] 0] {
      if {$cell ne $gate} {
        lappend cells $cell
      }
    }
    if {[llength $cells] == 0} continue

    # three rows above the gate, clear of the gates, their buffers and the
    # second-level gates; detailed placement legalizes them
    lassign [$gate getLocation] x y
    set y [expr {$y + 3 * $row_height}]
    foreach cell $cells {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr x [expr {[[$cell getMaster] getWidth] + [ord::microns_to_dbu 1]}]
      incr moved
    }
    utl::info FLW 1025 "[llength $cells] port-fed enable cells of [$gate getName] placed beside it"
  }
}
utl::info FLW 1026 "$moved port-fed enable cells placed beside their trunk gates"
