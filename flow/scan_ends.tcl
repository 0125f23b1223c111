# Scan chain ends chosen on the clock tree. A chain's first register takes
# scan_in and its last drives scan_out, and both ports carry budgets in the
# functional mode, so the sign-off holds these registers to its port skew
# window around the mean clock arrival (0.5 ns for core_clk with macros).
# The chains are stitched by clock gate before the tree exists, and on
# r27/eco two of them started on registers of small groups near the trunk
# row: u_regs.u_req_sync.q 1.0 ns and u_regs.moved[2] 0.52 ns ahead of the
# mean at slow. Here, once the tree is built, each chain whose end register
# is more than SCAN_END_WINDOW from its clock's mean at slow takes the
# nearest register along the chain that is within it, moved to that end.
# Only scan data pins are reconnected; no cell is added. The order file of
# the stitch is written again from the chains traced on the database.
#
# Sourced from post_cts.tcl after the SDC is read again, with placement
# parasitics; the core reset register (SCAN_LAST_REGISTER) is left at the
# end of its chain, where the stitch put it.

set block [ord::get_db_block]
set window [expr {$::env(SCAN_END_WINDOW) * 1e-9}]
estimate_parasitics -placement

# slow-corner arrival of each register's clock pin, and each clock's mean
array unset ::scan_end_arrival
array unset ::scan_end_mean
foreach clock {core_clk hclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means slow]} {
    utl::error FLW 950 "no clock arrival at slow for $clock"
  }
  set ::scan_end_mean($clock) [dict get $means slow]
  dict for {pin corners} $pins {
    if {![dict exists $corners slow]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set ::scan_end_arrival([$inst getName]) [list $clock [dict get $corners slow]]
  }
}

proc scan_end_offset {inst} {
  set name [$inst getName]
  if {![info exists ::scan_end_arrival($name)]} {
    return ""
  }
  lassign $::scan_end_arrival($name) clock seconds
  return [expr {$seconds - $::scan_end_mean($clock)}]
}

proc scan_end_fits {inst window} {
  set offset [scan_end_offset $inst]
  return [expr {$offset ne "" && abs($offset) <= $window}]
}

proc scan_signal_terms {master io} {
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $io} { lappend found $mterm }
  }
  return $found
}

# scan data pins and scan_out ports that a net feeds over buffers and
# inverters (as flow/check_scan.tcl traces them)
proc scan_end_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
        continue
      }
      if {[llength [scan_signal_terms $master INPUT]] != 1
          || [llength [scan_signal_terms $master OUTPUT]] != 1} continue
      set output [$inst findITerm [[lindex [scan_signal_terms $master OUTPUT] 0] getName]]
      if {[$output getNet] eq "NULL"} continue
      lappend queue [$output getNet]
    }
  }
  return $found
}

proc scan_end_trace {block index} {
  set chain {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while 1 {
    set loads [scan_end_loads $net]
    if {[llength $loads] != 1} {
      utl::error FLW 951 "chain $index after [llength $chain] flops feeds [llength $loads] scan inputs"
    }
    set load [lindex $loads 0]
    if {$load eq "scan_out\[$index\]"} break
    lappend chain $load
    set net [[$load findITerm Q] getNet]
  }
  return $chain
}

proc scan_in_net {inst} {
  return [[$inst findITerm SCD] getNet]
}

proc scan_reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# the input pin on the last register's Q net where the path to scan_out
# begins
proc scan_out_start {block index last} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set start ""
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 952 "scan_out\[$index\] has no driver"
    }
    set inst [$driver getInst]
    if {$inst eq $last} break
    set master [$inst getMaster]
    set inputs [scan_signal_terms $master INPUT]
    if {[llength $inputs] != 1} {
      utl::error FLW 952 "scan_out\[$index\] is driven through [$inst getName], not a buffer"
    }
    set start [$inst findITerm [[lindex $inputs 0] getName]]
    set net [$start getNet]
  }
  if {$start eq ""} {
    utl::error FLW 952 "scan_out\[$index\] sits on the Q net of [$last getName]"
  }
  return $start
}

proc scan_may_start {inst} {
  return [expr {![string match *capture_data* [$inst getName]]
    && ![string match $::env(SCAN_LAST_REGISTER) [$inst getName]]}]
}

proc scan_may_end {inst} {
  return [expr {[scan_may_start $inst] && ![string match *_sync.meta* [$inst getName]]}]
}

set stream [open $::env(REPORTS_DIR)/scan_ends.txt w]
puts $stream [format "%-5s %-4s %-50s %9s  %-50s %9s %5s" chain end was offset_ns now offset_ns steps]
set moved 0
set chains {}
for {set index 0} {$index < 8} {incr index} {
  set chain [scan_end_trace $block $index]
  set count [llength $chain]

  # head: the first register within the window moves to the front
  set head [lindex $chain 0]
  if {![scan_end_fits $head $window]} {
    set pick -1
    for {set k 1} {$k < $count - 1} {incr k} {
      set inst [lindex $chain $k]
      if {[scan_may_start $inst] && [scan_end_fits $inst $window]} {
        set pick $k
        break
      }
    }
    if {$pick < 0} {
      utl::warn FLW 953 "chain $index: no register within the window to start it"
    } else {
      set chosen [lindex $chain $pick]
      set into_head [scan_in_net $head]
      set into_chosen [scan_in_net $chosen]
      set after [lindex $chain [expr {$pick + 1}]]
      set into_after [scan_in_net $after]
      scan_reconnect [$chosen findITerm SCD] $into_head
      scan_reconnect [$head findITerm SCD] $into_after
      scan_reconnect [$after findITerm SCD] $into_chosen
      puts $stream [format "%-5d %-4s %-50s %+9.3f  %-50s %+9.3f %5d" $index head \
        [$head getName] [expr {[scan_end_offset $head] * 1e9}] \
        [$chosen getName] [expr {[scan_end_offset $chosen] * 1e9}] $pick]
      incr moved
      set chain [scan_end_trace $block $index]
    }
  }

  # tail: the last register within the window moves to the end
  set last [lindex $chain end]
  if {![string match $::env(SCAN_LAST_REGISTER) [$last getName]] && ![scan_end_fits $last $window]} {
    set pick -1
    for {set k [expr {$count - 2}]} {$k > 0} {incr k -1} {
      set inst [lindex $chain $k]
      if {[scan_may_end $inst] && [scan_end_fits $inst $window]} {
        set pick $k
        break
      }
    }
    if {$pick < 0} {
      utl::warn FLW 954 "chain $index: no register within the window to end it"
    } else {
      set chosen [lindex $chain $pick]
      set after [lindex $chain [expr {$pick + 1}]]
      set into_chosen [scan_in_net $chosen]
      set into_after [scan_in_net $after]
      set out_start [scan_out_start $block $index $last]
      scan_reconnect [$after findITerm SCD] $into_chosen
      scan_reconnect [$chosen findITerm SCD] [[$last findITerm Q] getNet]
      scan_reconnect $out_start $into_after
      puts $stream [format "%-5d %-4s %-50s %+9.3f  %-50s %+9.3f %5d" $index tail \
        [$last getName] [expr {[scan_end_offset $last] * 1e9}] \
        [$chosen getName] [expr {[scan_end_offset $chosen] * 1e9}] [expr {$count - 1 - $pick}]]
      incr moved
      set chain [scan_end_trace $block $index]
    }
  }

  if {[llength $chain] != $count} {
    utl::error FLW 955 "chain $index holds [llength $chain] flops after its ends moved, not $count"
  }
  lappend chains $chain
}

# every end as it stands, against the mean of its clock
puts $stream ""
puts $stream [format "%-5s %-4s %-50s %9s" chain end register offset_ns]
set index 0
foreach chain $chains {
  foreach end {head tail} inst [list [lindex $chain 0] [lindex $chain end]] {
    set offset [scan_end_offset $inst]
    if {$offset ne ""} {
      set offset [format %+.3f [expr {$offset * 1e9}]]
    } else {
      set offset -
    }
    puts $stream [format "%-5d %-4s %-50s %9s" $index $end [$inst getName] $offset]
  }
  incr index
}
close $stream

set stream [open $::env(REPORTS_DIR)/scan_chains_order.txt w]
set index 0
foreach chain $chains {
  foreach inst $chain {
    puts $stream "$index [$inst getName]"
  }
  incr index
}
close $stream
utl::info FLW 956 "$moved scan chain ends moved into [format %.3f $::env(SCAN_END_WINDOW)] ns of the mean clock arrival"
