# scan chains: chains 0 to 6 on core_clk, chain 7 on hclk, stitched by
# location after global placement. Synthesis left every flop shifting its
# own Q (SCD tied to Q), so each SCD is moved to the Q of the flop before it.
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

# bands of fixed height from south to north, x alternating in each band
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $keyed {lindex $entry 2}]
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

# first stages of the two-flop synchronizers
set first_stages {}
foreach cell [get_cells *_sync.meta*] {
  lappend first_stages [sta::sta_to_db_inst $cell]
}
if {[llength $first_stages] == 0} {
  utl::error FLW 945 "no synchronizer first stages found"
}

# chain lengths balanced over chains 0 to 6. Falling-edge flops, if any,
# follow the first flop of each chain, so that both ends of a chain are
# rising-edge port registers.
set rising_count [llength $rising_flops]
set falling_count [llength $falling_flops]
set totals [even_sizes [expr {$rising_count + $falling_count}] $core_chains]
set falling_sizes [lreverse [even_sizes $falling_count $core_chains]]

# core chains take strips of the core from west to east, in step with their
# ports on the south edge. Falling-edge flops are ordered in each half of
# the core and then shared out.
set rising_west_to_east [by_x $rising_flops]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_half {}
set east_half {}
foreach inst $falling_flops {
  if {[lindex [$inst getLocation] 0] < $middle} {
    lappend west_half $inst
  } else {
    lappend east_half $inst
  }
}
set falling_west_to_east [concat [serpentine $west_half $band] [serpentine $east_half $band]]
set chains {}
set rising_start 0
set falling_start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set falling_size [lindex $falling_sizes $chain]
  set rising_size [expr {[lindex $totals $chain] - $falling_size}]
  set rising_part [lrange $rising_west_to_east $rising_start [expr {$rising_start + $rising_size - 1}]]
  set falling_part [lrange $falling_west_to_east $falling_start [expr {$falling_start + $falling_size - 1}]]
  incr rising_start $rising_size
  incr falling_start $falling_size
  set rising_part [serpentine $rising_part $band]
  set head 0
  while {[string match *capture_data* [[lindex $rising_part $head] getName]]} {
    incr head
  }
  set rising_part [concat [lrange $rising_part $head $head] [lreplace $rising_part $head $head]]
  lappend chains [concat [lrange $rising_part 0 0] $falling_part [lrange $rising_part 1 end]]
}
lappend chains [serpentine $hclk_flops $band]

# no chain ends on a synchronizer's first stage, nor on a bank capture
# register, which sits by the banks far from the scan ports: the flop
# before it moves to the end instead
proc unfit_end {inst first_stages} {
  return [expr {$inst in $first_stages || [string match *capture_data* [$inst getName]]}]
}

set index 0
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  while {$last >= 0 && [unfit_end [lindex $chain $last] $first_stages]} {
    incr last -1
  }
  if {$last < 0} {
    utl::error FLW 946 "chain $index holds only synchronizer first stages and capture registers"
  }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  lset chains $index $chain
  incr index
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
puts $stream [format "%-5s %-8s %6s %7s %9s  %-50s %s" chain clock flops falling length_um first last]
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
  set first [string map {\\ {}} [[lindex $chain 0] getName]]
  set last [string map {\\ {}} [[lindex $chain end] getName]]
  puts $stream [format "%-5d %-8s %6d %7d %9.0f  %-50s %s" $index $clock [llength $chain] $falling \
    [expr {double($length) / $dbu}] $first $last]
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
utl::info FLW 940 "stitched [llength $chains] scan chains, [llength [concat {*}$chains]] flops"
