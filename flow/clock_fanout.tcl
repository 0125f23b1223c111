# clock nets over Liberty's fanout limit of 8. The tree builder gives some
# H-tree roots 16 branches. Each such net is split into groups of sinks that
# lie together, each group behind a buffer.
proc split_clock_net {net limit master} {
  set block [ord::get_db_block]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  set count [llength $sinks]
  if {$count <= $limit} {
    return 0
  }
  set groups [expr {($count + $limit - 1) / $limit}]
  set sinks [lmap entry [lsort -integer -index 0 $sinks] {lindex $entry 1}]
  set start 0
  for {set group 0} {$group < $groups} {incr group} {
    set size [expr {$count / $groups + ($group < $count % $groups)}]
    set members [lrange $sinks $start [expr {$start + $size - 1}]]
    incr start $size

    set name clock_split_[incr ::clock_split_count]
    set buffer [odb::dbInst_create $block $master $name]
    set split_net [odb::dbNet_create $block ${name}_net]
    $split_net setSigType CLOCK
    set x 0
    set y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] member_x member_y
      incr x $member_x
      incr y $member_y
      $iterm disconnect
      $iterm connect $split_net
    }
    $buffer setLocation [expr {$x / $size}] [expr {$y / $size}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
  }
  return 1
}

set ::clock_split_count 0
set limit $::env(CLOCK_FANOUT_LIMIT)
set master [[ord::get_db] findMaster $::env(CLOCK_SPLIT_BUFFER)]
set split 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  while {[split_clock_net $net $limit $master]} {
    incr split
  }
}
utl::info FLW 970 "split $split clock nets over a fanout of $limit with $::clock_split_count buffers"
