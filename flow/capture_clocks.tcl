# the banks' capture registers clocked later than the tree gives them. Their
# data comes 5.6 ns after A_CLK at the slow corner, and the tree delays the
# bank clock to the registers' latency, so the read path missed by 0.57 ns
# at global route (r08) while the captured words have about 2 ns to spare on
# the way to the slab bus. Buffers go in front of each bank's capture gate
# until its clock pin arrives CAPTURE_CLOCK_DELAY later at the slow corner.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(CAPTURE_DELAY_BUFFER)]
set delay [expr {$::env(CAPTURE_CLOCK_DELAY) * 1e-9}]

# measured at the first capture register behind the gate, since the timer
# keeps no clock arrival on a gate's own clock pin
proc slow_arrival {gate} {
  regsub {u_capture_gate\.u_cell$} [string map {\\ {}} [$gate getName]] {capture_data[0]$_DFF_P_/CLK} name
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  set latencies [::clock_arrival::at_vertex $vertex rise]
  return [dict get $latencies core_clk slow]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match {u_linebuf.g_bank*u_capture_gate.u_cell} [string map {\\ {}} [$inst getName]]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 8} {
  utl::error FLW 996 "found [llength $gates] bank capture gates, expected 8"
}

estimate_parasitics -placement
set start {}
foreach gate $gates {
  dict set start [$gate getName] [slow_arrival $gate]
}

set added 0
for {set round 1} {$round <= 20} {incr round} {
  set late {}
  foreach gate $gates {
    if {[slow_arrival $gate] - [dict get $start [$gate getName]] < $delay} {
      lappend late $gate
    }
  }
  if {[llength $late] == 0} break
  foreach gate $late {
    set pin [$gate findITerm CLK]
    set net [$pin getNet]
    set name capture_delay_[incr added]
    set buffer [odb::dbInst_create $block $master $name]
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    $pin disconnect
    $pin connect $delayed
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $delayed
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
  }
  global_connect
  estimate_parasitics -placement
}

foreach gate $gates {
  set shift [expr {([slow_arrival $gate] - [dict get $start [$gate getName]]) * 1e9}]
  utl::info FLW 997 [format "%s clock %.3f ns later" [string map {\\ {}} [$gate getName]] $shift]
}
detailed_placement
utl::info FLW 998 "added $added buffers ahead of the bank capture gates"
