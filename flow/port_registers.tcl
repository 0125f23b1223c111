# port registers on core_clk sit on the ungated part of the tree, about
# 0.8 ns ahead of the mean arrival at the slow corner (r07), while their port
# delays count from that mean. Each early register gets buffers in its clock
# pin until it is within PORT_SKEW_TARGET of the mean.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(PORT_DELAY_BUFFER)]
set target [expr {$::env(PORT_SKEW_TARGET) * 1e-9}]

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

# registers reached from the port without passing another register
proc port_registers {port} {
  set direction [$port getIoType]
  set found {}
  set todo [list [$port getNet]]
  set seen {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set from_port [expr {$direction eq "INPUT" ? "INPUT" : "OUTPUT"}]
      if {[$iterm getIoType] ne $from_port} continue
      if {[sequential $inst]} {
        dict set found [$inst getId] $inst
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isSpecial]} continue
        if {[$other getIoType] eq $from_port} continue
        set next [$other getNet]
        if {$next ne "NULL" && [$next getSigType] eq "SIGNAL"} {
          lappend todo $next
        }
      }
    }
  }
  return [dict values $found]
}

set registers {}
foreach port [$block getBTerms] {
  if {![regexp {^(pix_|rec_|scan_in|scan_out|rst_n)} [$port getName]]} continue
  foreach inst [port_registers $port] {
    if {[[$inst getMaster] isBlock]} continue
    dict set registers [$inst getId] $inst
  }
}
set registers [dict values $registers]

# latency of a register's clock pin at the slow corner, empty for the
# registers of chain 7 on hclk
proc slow_latency {inst} {
  set pin [get_pins [string map {\\ {}} [$inst getName]]/CLK]
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  set latencies [::clock_arrival::at_vertex $vertex $edge]
  if {![dict exists $latencies core_clk slow]} {
    return ""
  }
  return [dict get $latencies core_clk slow]
}

set added 0
for {set round 1} {$round <= $::env(PORT_DELAY_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure core_clk] name pins means
  set mean [dict get $means slow]

  # early registers, grouped by the clock net that feeds them
  set groups {}
  set worst 0.0
  foreach inst $registers {
    set latency [slow_latency $inst]
    if {$latency eq ""} continue
    set early [expr {$mean - $latency}]
    set worst [expr {max($worst, $early)}]
    if {$early > $target} {
      set pin [$inst findITerm CLK]
      dict lappend groups [[$pin getNet] getId] $pin
    }
  }
  utl::info FLW 990 [format "round %d: %d port registers, latest %.3f ns ahead of the mean %.3f ns" \
    $round [llength $registers] [expr {$worst * 1e9}] [expr {$mean * 1e9}]]
  if {[dict size $groups] == 0} break

  # one buffer for every eight pins of a group, placed at their centre
  dict for {net_id pins} $groups {
    set net [odb::dbNet_getNet $block $net_id]
    for {set start 0} {$start < [llength $pins]} {incr start 8} {
      set members [lrange $pins $start [expr {$start + 7}]]
      set name port_delay_[incr added]
      set buffer [odb::dbInst_create $block $master $name]
      set delayed [odb::dbNet_create $block ${name}_net]
      $delayed setSigType CLOCK
      set x 0
      set y 0
      foreach pin $members {
        lassign [[$pin getInst] getLocation] member_x member_y
        incr x $member_x
        incr y $member_y
        $pin disconnect
        $pin connect $delayed
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $delayed
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
    }
  }
  global_connect
}
detailed_placement
utl::info FLW 991 "added $added buffers in the clock pins of port registers"
