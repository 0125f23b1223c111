# Chains of repair buffers. repair_timing can string dozens of single-fanout
# rebuffer* cells in series on one path and then fail on it: r12's tree left
# 31 sg13g2_buf_1 (3.1 ns) between the scheduler's row compare and an entry
# state gate, which missed setup by 0.62 ns with 2.5 ns of logic slack. This
# proc finds such chains (rebuffer* buffers, each driving exactly one other
# rebuffer* buffer) and removes every member of a chain of at least
# min_length cells. The caller repairs again afterwards.
proc trac_remove_rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set next [dict create]
  set has_prev [dict create]
  set members [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name]} continue
    if {![[$inst getMaster] isCore]} continue
    set out [$inst findITerm X]
    if {$out eq "NULL"} continue
    dict set members $name 1
  }
  dict for {name _} $members {
    set inst [$block findInst $name]
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName] }
    }
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0
        && [dict exists $members [lindex $loads 0]]} {
      dict set next $name [lindex $loads 0]
      dict set has_prev [lindex $loads 0] 1
    }
  }
  set removed {}
  set chains 0
  dict for {name _} $members {
    if {[dict exists $has_prev $name]} continue
    set chain [list $name]
    set cursor $name
    while {[dict exists $next $cursor]} {
      set cursor [dict get $next $cursor]
      lappend chain $cursor
    }
    if {[llength $chain] >= $min_length} {
      incr chains
      lappend removed {*}$chain
    }
  }
  if {[llength $removed] == 0} {
    utl::info FLW 1101 "no chains of $min_length or more rebuffer cells"
    return 0
  }
  # remove_buffers with an empty argument strips every buffer, clock tree
  # included, so it is only called with a list known to be non-empty
  remove_buffers {*}[lmap name $removed { get_cells $name }]
  utl::info FLW 1102 "removed [llength $removed] rebuffer cells in $chains chains of $min_length or more"
  return [llength $removed]
}

# the same search, reporting only (for stages whose wires would go stale)
proc trac_count_rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set count 0
  set longest 0
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input [[[$inst findITerm A] getNet] getFirstOutput]
    if {$input ne "NULL" && [string match rebuffer* [[$input getInst] getName]]} continue
    set length 1
    set cursor $inst
    while 1 {
      set loads [lmap iterm [[[$cursor findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} { $iterm getInst } else { continue }
      }]
      if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} break
      set cursor [lindex $loads 0]
      incr length
    }
    if {$length >= $min_length} { incr count }
    set longest [expr {max($longest, $length)}]
  }
  utl::info FLW 1103 "$count chains of $min_length or more rebuffer cells, longest $longest"
  return $count
}
