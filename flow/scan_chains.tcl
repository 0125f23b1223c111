# scan chains: chains 0 to 6 on core_clk, chain 7 on hclk, stitched after
# global placement. Synthesis left every flop shifting its own Q (SCD tied to
# Q), so each SCD is moved to the Q of the flop before it. Flops behind the
# same clock gate are kept together along a chain. After the tree the gates'
# arrivals differ by up to 2.4 ns, and on chains stitched by location only
# hold repair put about 1,000 delay cells on the scan inputs (r18).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_chains 7
set band [expr {round($::env(SCAN_BAND) * $dbu)}]

# the banks count as registers too, and are left out
proc scan_flops {args} {
  set flops {}
  foreach cell [all_registers -edge_triggered -cells {*}$args] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst findITerm SCD] eq "NULL"} {
      utl::error FLW 941 "register [$inst getName] has no scan input"
    }
    lappend flops $inst
  }
  return $flops
}

# the gate that drives a flop's clock pin, through buffers and inverters, or
# the clock port for a flop behind no gate
proc clock_source {inst} {
  set pin [$inst findITerm CLK]
  set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set inputs {}
    foreach iterm [$source getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return [$source getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
  utl::error FLW 938 "clock pin of [$inst getName] cannot be traced to a driver"
}

# items given as {x y item}, in bands of fixed height from south to north,
# x alternating in each band
proc serpentine {points band} {
  set keyed {}
  foreach point $points {
    lassign $point x y item
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $keyed {lindex $entry 2}]
}

proc centroid {flops} {
  set x 0
  set y 0
  foreach inst $flops {
    lassign [$inst getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

proc by_x {flops} {
  set keyed [lmap inst $flops {list [lindex [$inst getLocation] 0] $inst}]
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

proc even_sizes {total count} {
  set sizes {}
  for {set index 0} {$index < $count} {incr index} {
    lappend sizes [expr {$total / $count + ($index < $total % $count)}]
  }
  return $sizes
}

# gate groups from west to east by centroid, cut into chains of the given
# sizes. A group is split only where a chain ends, its western flops going
# to the western chain. Each chain comes back as runs of one group each,
# the runs in a serpentine of their centroids.
proc cut_chains {flops sizes band} {
  upvar #0 scan_gate gate
  set groups {}
  foreach inst $flops {
    dict lappend groups $gate($inst) $inst
  }
  set keyed {}
  dict for {key members} $groups {
    lappend keyed [list [lindex [centroid $members] 0] $key $members]
  }
  set west_to_east {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend west_to_east {*}[by_x [lindex $entry 2]]
  }

  set chains {}
  set start 0
  foreach size $sizes {
    set runs {}
    set previous ""
    foreach inst [lrange $west_to_east $start [expr {$start + $size - 1}]] {
      if {$gate($inst) ne $previous} {
        lappend runs {}
        set previous $gate($inst)
      }
      lset runs end end+1 $inst
    }
    incr start $size
    set points [lmap run $runs {concat [centroid $run] [list $run]}]
    lappend chains [serpentine $points $band]
  }
  return $chains
}

# a run's flops from the one nearest to the point given, each followed by
# the nearest one left
proc nearest_first {flops x y} {
  set left {}
  foreach inst $flops {
    lappend left {*}[$inst getLocation] $inst
  }
  set ordered {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach {flop_x flop_y inst} $left {
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index 3
    }
    lassign [lrange $left $best [expr {$best + 2}]] x y inst
    lappend ordered $inst
    set left [lreplace $left $best [expr {$best + 2}]]
  }
  return $ordered
}

# segments of a run reversed while that shortens it (2-opt), the first flop
# kept in place
proc untangle {flops} {
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set count [llength $flops]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      set ax [lindex $xs $i]
      set ay [lindex $ys $i]
      set bx [lindex $xs $i+1]
      set by [lindex $ys $i+1]
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set gain [expr {$ab - abs($ax - $cx) - abs($ay - $cy)}]
        if {$j + 1 < $count} {
          set dx [lindex $xs $j+1]
          set dy [lindex $ys $j+1]
          set gain [expr {$gain + abs($cx - $dx) + abs($cy - $dy) - abs($bx - $dx) - abs($by - $dy)}]
        }
        if {$gain > 0} {
          set first [expr {$i + 1}]
          set xs [lreplace $xs $first $j {*}[lreverse [lrange $xs $first $j]]]
          set ys [lreplace $ys $first $j {*}[lreverse [lrange $ys $first $j]]]
          set flops [lreplace $flops $first $j {*}[lreverse [lrange $flops $first $j]]]
          set bx [lindex $xs $i+1]
          set by [lindex $ys $i+1]
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
          set improved 1
        }
      }
    }
  }
  return $flops
}

# no chain starts on a bank capture register, which sits by the banks far
# from the scan ports, and none ends on one or on a synchronizer's first stage
proc starts_fit {inst} {
  return [expr {![string match *capture_data* [$inst getName]]}]
}

proc ends_fit {first_stages inst} {
  return [expr {[starts_fit $inst] && $inst ni $first_stages}]
}

proc runs_with {runs test} {
  set found {}
  set index 0
  foreach run $runs {
    foreach inst $run {
      if {[{*}$test $inst]} {
        lappend found $index
        break
      }
    }
    incr index
  }
  return $found
}

# links between flops of different groups. Runs are cut from whole groups,
# so a chain that comes back to a group it has left was stitched wrongly;
# the one exception is the core reset register, which is taken out of its
# group to the end of its chain (below).
proc gate_crossings {chain index} {
  upvar #0 scan_gate gate
  set crossings 0
  set left {}
  set previous [lindex $chain 0]
  set last [lindex $chain end]
  foreach inst [lrange $chain 1 end] {
    if {$gate($inst) ne $gate($previous)} {
      dict set left $gate($previous) 1
      set reset_at_end [expr {$inst eq $last
        && [string match $::env(SCAN_LAST_REGISTER) [$inst getName]]}]
      if {!$reset_at_end && [dict exists $left $gate($inst)]} {
        utl::error FLW 939 "chain $index returns to the flops behind $gate($inst)"
      }
      incr crossings
    }
    set previous $inst
  }
  return $crossings
}

# domains: the AHB slave on hclk, the rest on core_clk. Every register of
# the present RTL is on the rising edge; falling-edge ones would be kept
# apart, as below
set hclk_flops [scan_flops -clock hclk]
set rising_flops [scan_flops -rise_clock core_clk]
set falling_flops [scan_flops -fall_clock core_clk]
set register_count [llength [scan_flops]]
set grouped [llength [lsort -unique [concat $hclk_flops $rising_flops $falling_flops]]]
if {$grouped != $register_count ||
    $grouped != [llength $hclk_flops] + [llength $rising_flops] + [llength $falling_flops]} {
  utl::error FLW 942 "$register_count registers, but $grouped in the hclk, rising and falling core_clk groups"
}
foreach inst $hclk_flops {
  if {![string match u_ahb.* [$inst getName]]} {
    utl::error FLW 943 "[$inst getName] is on hclk but outside u_ahb"
  }
}
foreach inst [concat $rising_flops $falling_flops] {
  if {[string match u_ahb.* [$inst getName]]} {
    utl::error FLW 944 "[$inst getName] in u_ahb is not on hclk"
  }
}

# gate groups. Falling-edge flops form groups of their own. The hook is
# sourced inside a proc, so the map is kept at global level for the procs.
array unset ::scan_gate
foreach inst [concat $hclk_flops $rising_flops] {
  set ::scan_gate($inst) [clock_source $inst]
}
foreach inst $falling_flops {
  set ::scan_gate($inst) "[clock_source $inst] falling"
}

# first stages of the two-flop synchronizers
set first_stages {}
foreach cell [get_cells *_sync.meta*] {
  lappend first_stages [sta::sta_to_db_inst $cell]
}
if {[llength $first_stages] == 0} {
  utl::error FLW 945 "no synchronizer first stages found"
}

# chain lengths balanced over chains 0 to 6. Falling-edge flops, if any,
# follow the first run of each chain, so that both ends of a chain are
# rising-edge registers.
set rising_count [llength $rising_flops]
set falling_count [llength $falling_flops]
set totals [even_sizes [expr {$rising_count + $falling_count}] $core_chains]
set falling_sizes [lreverse [even_sizes $falling_count $core_chains]]
set rising_sizes [lmap total $totals falling $falling_sizes {expr {$total - $falling}}]

# core chains take the groups from west to east, in step with their ports
# on the south edge
set chain_runs [cut_chains $rising_flops $rising_sizes $band]
lappend chain_runs [lindex [cut_chains $hclk_flops [list [llength $hclk_flops]] $band] 0]
set falling_runs [cut_chains $falling_flops $falling_sizes $band]

# end runs, each holding a register that may start or end the chain. Flops
# are then ordered run by run from the scan input port.
set chains {}
set index 0
foreach runs $chain_runs {
  set starts [runs_with $runs starts_fit]
  if {[llength $starts] == 0} {
    utl::error FLW 946 "chain $index holds only capture registers"
  }
  set head [lindex $starts 0]
  set runs [linsert [lreplace $runs $head $head] 0 [lindex $runs $head]]
  if {$index < $core_chains} {
    set runs [concat [lrange $runs 0 0] [lindex $falling_runs $index] [lrange $runs 1 end]]
  }
  set ends [runs_with $runs [list ends_fit $first_stages]]
  if {[llength $ends] == 0} {
    utl::error FLW 946 "chain $index holds only synchronizer first stages and capture registers"
  }
  set tail [lindex $ends end]
  if {$tail > 0} {
    set runs [concat [lreplace $runs $tail $tail] [list [lindex $runs $tail]]]
  }

  set in_port [$block findBTerm "scan_in\[$index\]"]
  if {$in_port eq "NULL"} {
    utl::error FLW 947 "scan ports of chain $index not found"
  }
  set x [[$in_port getBBox] xMin]
  set y [$core yMin]
  set chain {}
  foreach run $runs {
    set run [untangle [nearest_first $run $x $y]]
    lassign [[lindex $run end] getLocation] x y
    lappend chain {*}$run
  }

  # end registers, taken from within the end runs
  set head 0
  while {![starts_fit [lindex $chain $head]]} {
    incr head
  }
  set chain [linsert [lreplace $chain $head $head] 0 [lindex $chain $head]]
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && ![ends_fit $first_stages [lindex $chain $last]]} {
    incr last -1
  }
  if {$last == 0} {
    utl::error FLW 946 "chain $index has no register after its first that may end it"
  }
  lappend chains [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  incr index
}

# the core reset register drives the reset net of the whole core, whose
# slew left a scan link behind it 1.19 ns short of hold at slow with no
# repair possible (r20), so it ends its chain and drives only the port
set moved 0
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  foreach inst $chain {
    if {![string match $::env(SCAN_LAST_REGISTER) [$inst getName]]} continue
    set position [lsearch -exact $chain $inst]
    set chain [concat [lreplace $chain $position $position] [list $inst]]
    lset chains $index $chain
    incr moved
    break
  }
}
if {$moved != 1} {
  utl::error FLW 937 "$moved registers match $::env(SCAN_LAST_REGISTER), expected 1"
}

set stitched [concat {*}$chains]
if {[llength $stitched] != $register_count || [llength [lsort -unique $stitched]] != $register_count} {
  utl::error FLW 942 "$register_count registers, but [llength $stitched] places in the chains"
}

# port buffers, placed on the core edge above their pins
proc port_buffer {name master x} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x [[$block getCoreArea] yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

set buffer_master $::env(SCAN_PORT_BUFFER)
set index 0
foreach chain $chains {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 947 "scan ports of chain $index not found"
  }

  # scan_in: port, input buffer, first flop
  set in_net [$in_port getNet]
  if {[llength [$in_net getITerms]] != 0} {
    utl::error FLW 948 "scan_in\[$index\] is already connected"
  }
  set buffer [port_buffer scan_in_buffer_$index $buffer_master [[$in_port getBBox] xMin]]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm X] connect $previous

  # each flop shifts from the one before it
  foreach inst $chain {
    set scan_pin [$inst findITerm SCD]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # scan_out: the tie cell goes, the last flop drives the port through a
  # buffer
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        utl::error FLW 949 "scan_out\[$index\] is driven by [$inst getName], not a tie cell"
      }
    }
    odb::dbInst_destroy $inst
  }
  set buffer [port_buffer scan_out_buffer_$index $buffer_master [[$out_port getBBox] xMin]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  incr index
}
global_connect

# chain report
foreach inst $falling_flops {
  set falling_edge([$inst getName]) 1
}
set stream [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $stream [format "%-5s %-8s %6s %7s %9s %9s  %-50s %s" chain clock flops falling length_um crossings first last]
set total_crossings 0
set index 0
foreach chain $chains {
  set clock [expr {$index < $core_chains ? "core_clk" : "hclk"}]
  set falling 0
  set length 0
  set previous [lindex $chain 0]
  foreach inst $chain {
    incr falling [info exists falling_edge([$inst getName])]
    lassign [$previous getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set previous $inst
  }
  set crossings [gate_crossings $chain $index]
  incr total_crossings $crossings
  set first [string map {\\ {}} [[lindex $chain 0] getName]]
  set last [string map {\\ {}} [[lindex $chain end] getName]]
  puts $stream [format "%-5d %-8s %6d %7d %9.0f %9d  %-50s %s" $index $clock [llength $chain] $falling \
    [expr {double($length) / $dbu}] $crossings $first $last]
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
utl::info FLW 940 "stitched [llength $chains] scan chains, [llength $stitched] flops, $total_crossings gate crossings"
