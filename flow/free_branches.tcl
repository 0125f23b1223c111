# Always-open branches without the builder's buffers. Below an always-open
# trunk gate the second-level gates, and the flops of an always-open one,
# sit in the trunk row, yet the builder gave each such net a root and two
# leaf buffers, which ran in every cycle: 0.2 mW of r25's idle power. A net
# whose sinks all lie within FREE_BRANCH_SPAN of its driver, and are no more
# than the fanout limit, is driven directly again.
set block [ord::get_db_block]
set span [ord::microns_to_dbu $::env(FREE_BRANCH_SPAN)]

proc tied_high_gate {inst} {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
    return 0
  }
  set net [[$inst findITerm GATE] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match *tiehi* [[[$driver getInst] getMaster] getName]]}]
}

# the sinks below a net through the builder's buffers, and those buffers
proc tree_below {net} {
  set sinks {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      lappend buffers $inst
      lassign [tree_below [[$inst findITerm X] getNet]] more_sinks more_buffers
      lappend sinks {*}$more_sinks
      lappend buffers {*}$more_buffers
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $buffers]
}

set collapsed 0
set removed 0
foreach gate [$block getInsts] {
  if {![tied_high_gate $gate]} continue
  set net [[$gate findITerm GCLK] getNet]
  lassign [tree_below $net] sinks buffers
  if {[llength $buffers] == 0 || [llength $sinks] > $::env(CLOCK_FANOUT_LIMIT)} continue
  lassign [$gate getLocation] gate_x gate_y
  set near 1
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $span} {
      set near 0
    }
  }
  if {!$near} continue
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  foreach buffer $buffers {
    set buffer_net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
  }
  incr collapsed
  incr removed [llength $buffers]
}
utl::info FLW 1030 "$collapsed always-open clock nets driven directly, $removed tree buffers removed"
