# Port budgets count from the mean clock arrival over all registers of a
# clock, and the sign-off holds every register on a port path to its window
# around that mean (0.5 ns for core_clk at 7.52 ns with macros). A few port
# registers sit on always-open branches in the trunk row and run far ahead
# of it: on r27/eco at slow the reset register, which captures rst_n and
# ends a scan chain, at 0.586 ns against a mean of 2.116 ns, and two scan
# chain heads in the register unit. Each register of a clock in
# PORT_SKEW_CLOCKS that is more than PORT_SKEW_TARGET ahead of the mean gets
# a delay chain in front of its clock pin, shared with the early registers
# beside it. Registers on port paths are those that a port reaches through
# logic alone: the pixel, record, reset and AHB ports and the scan ports,
# whose chain ends are timed in the functional mode too.
if {![info exists ::port_estimate]} {
  set ::port_estimate {estimate_parasitics -placement}
}
if {![info exists ::port_legalize]} {
  set ::port_legalize 1
}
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
  if {![regexp {^(pix_|rec_|scan_in|scan_out|rst_n|ahb_|hresetn)} [$port getName]]} continue
  foreach inst [port_registers $port] {
    if {[[$inst getMaster] isBlock]} continue
    dict set registers [$inst getId] $inst
  }
}
set registers [dict values $registers]

# clock and latency of a register's clock pin at the slow corner
proc slow_latency {inst} {
  set pin [get_pins [string map {\\ {}} [$inst getName]]/CLK]
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  set latencies [::clock_arrival::at_vertex $vertex $edge]
  foreach clock $::env(PORT_SKEW_CLOCKS) {
    if {[dict exists $latencies $clock slow]} {
      return [list $clock [dict get $latencies $clock slow]]
    }
  }
  return ""
}

# registers and clock gates below a clock net, through the tree's buffers
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match *_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[clock_sinks $output]
        continue
      }
    }
    lappend sinks $inst
  }
  return $sinks
}

# how far a flop's clock runs ahead of the mean, empty for clock gates,
# macros and registers of clocks outside PORT_SKEW_CLOCKS
proc register_early {inst} {
  set name [$inst getName]
  if {![info exists ::register_early($name)]} {
    set value ""
    set master [$inst getMaster]
    if {[$master isSequential] && [$inst findITerm GCLK] eq "NULL"
        && [$inst findITerm CLK] ne "NULL"} {
      set latency [slow_latency $inst]
      if {$latency ne ""} {
        lassign $latency clock seconds
        set value [expr {$::port_mean($clock) - $seconds}]
      }
    }
    set ::register_early($name) $value
  }
  return $::register_early($name)
}

# the highest net above a register's clock pin under which every sink is a
# flop more than PORT_SKEW_TARGET ahead of the mean, and the least that any
# of them is ahead. Where the register's own clock net also feeds other
# sinks, only its pin is returned.
proc delay_point {inst} {
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  set least [register_early $inst]
  foreach sink [clock_sinks $net] {
    set early [register_early $sink]
    if {$early eq "" || $early <= $::port_target} {
      return [list $net $least $pin]
    }
    set least [expr {min($least, $early)}]
  }
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![string match *_buf_* [[$buffer getMaster] getName]]} break
    set parent [[$buffer findITerm A] getNet]
    if {$parent eq "NULL" || [llength [$parent getBTerms]] > 0} break
    set lowest $least
    set all_early 1
    foreach sink [clock_sinks $parent] {
      set early [register_early $sink]
      if {$early eq "" || $early <= $::port_target} {
        set all_early 0
        break
      }
      set lowest [expr {min($lowest, $early)}]
    }
    if {!$all_early} break
    set net $parent
    set least $lowest
  }
  return [list $net $least all]
}

# Delays go in as high in the tree as a branch holds only early flops, so
# that the registers on the ungated branch share one chain. Buffers in front
# of each group of eight pins took 233 sg13g2_buf_2 and left the registers
# 0.88 ns early after ten rounds (r14). A chain starts with delay cells and
# ends in buffers, the last of which drives the clock pins.
set ::port_target $target
set ::port_delay_index 1
set delay_master [[ord::get_db] findMaster $::env(PORT_DELAY_CELL)]
set added 0
for {set round 1} {$round <= $::env(PORT_DELAY_ROUNDS)} {incr round} {
  uplevel #0 $::port_estimate
  foreach clock $::env(PORT_SKEW_CLOCKS) {
    lassign [::clock_arrival::measure $clock] name pins means
    set ::port_mean($clock) [dict get $means slow]
  }
  array unset ::register_early

  set points {}
  set worst 0.0
  foreach inst $registers {
    set early [register_early $inst]
    if {$early eq ""} continue
    set worst [expr {max($worst, $early)}]
    if {$early <= $target} continue
    lassign [delay_point $inst] net least pin
    set id [$net getId]
    if {$pin ne "all"} {
      set id $id/pins
    }
    if {[dict exists $points $id]} {
      lassign [dict get $points $id] known pins
      set least [expr {min($least, $known)}]
      if {$pin ne "all"} {
        set pin [concat $pins [list $pin]]
      }
    }
    dict set points $id [list $least $pin]
  }
  set means [lmap clock $::env(PORT_SKEW_CLOCKS) {
    format "%s %.3f ns" $clock [expr {$::port_mean($clock) * 1e9}]
  }]
  utl::info FLW 990 [format "round %d: %d port registers, latest %.3f ns ahead of the mean of its clock (%s), %d delay points" \
    $round [llength $registers] [expr {$worst * 1e9}] [join $means ", "] [dict size $points]]
  if {[dict size $points] == 0} break

  # enough buffers in series to bring the least early sink to half the target
  dict for {id point} $points {
    lassign $point least loads
    set net [odb::dbNet_getNet $block [lindex [split $id /] 0]]
    set need [expr {($least - $target / 2) * 1e9}]
    set cells [expr {max(0, int(($need - $::env(PORT_DELAY_STEP)) / $::env(PORT_DELAY_CELL_STEP)))}]
    set need [expr {$need - $cells * $::env(PORT_DELAY_CELL_STEP)}]
    set count [expr {$cells + max(1, int($need / $::env(PORT_DELAY_STEP)))}]
    if {$loads eq "all"} {
      set loads [lmap iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { set iterm } else { continue }
      }]
    }
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    # the last buffer takes over the branch's loads, so it is at least the
    # size of the buffer that drove them: on r17b a chain's sg13g2_buf_2 was
    # left driving a 500 um leaf net at 278 ps at typical, and a master
    # swapped after an estimate stops every later repair (EST-0104)
    set last_master $master
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set driver_master [[$driver getInst] getMaster]
      set sizes $::env(PORT_DELAY_LAST_SIZES)
      if {[lsearch $sizes [$driver_master getName]] > [lsearch $sizes [$master getName]]} {
        set last_master $driver_master
      }
    }
    set driver_net $net
    for {set stage 0} {$stage < $count} {incr stage} {
      incr added
      while {[$block findInst port_delay_$::port_delay_index] ne "NULL"
             || [$block findNet port_delay_${::port_delay_index}_net] ne "NULL"} {
        incr ::port_delay_index
      }
      set name port_delay_$::port_delay_index
      set stage_master [expr {$stage < $cells ? $delay_master : $master}]
      if {$stage == $count - 1} {
        set stage_master $last_master
      }
      set buffer [odb::dbInst_create $block $stage_master $name]
      set delayed [odb::dbNet_create $block ${name}_net]
      $delayed setSigType CLOCK
      [$buffer findITerm A] connect $driver_net
      [$buffer findITerm X] connect $delayed
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set driver_net $delayed
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $driver_net
    }
  }
  global_connect
}
if {$::port_legalize} {
  detailed_placement
}
utl::info FLW 991 "added $added buffers in the clock pins of port registers"
