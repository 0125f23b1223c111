# scan chains as stitched: each scan_in reaches its scan_out through the
# flops of scan_chains_order.txt, in that order, over buffers only
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

set expected {}
set stream [open $::env(SCAN_ORDER)]
while {[gets $stream line] >= 0} {
  if {![regexp {^([0-9]+) (\S+)$} $line -> chain name]} {
    puts "FAIL scan: unparsed line in $::env(SCAN_ORDER): $line"
    exit 1
  }
  dict lappend expected $chain $name
}
close $stream
if {[dict size $expected] != 8} {
  puts "FAIL scan: $::env(SCAN_ORDER) holds [dict size $expected] chains, not 8"
  exit 1
}

proc signal_terms {master io} {
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $io} { lappend found $mterm }
  }
  return $found
}

# what a net feeds over buffers and inverters: scan inputs and ports, each
# with the number of inversions on the way
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inversions
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list [$bterm getName] $inversions] }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list [$inst getName] $inversions]
        continue
      }
      if {[llength [signal_terms $master INPUT]] != 1 || [llength [signal_terms $master OUTPUT]] != 1} continue
      set output [$inst findITerm [[lindex [signal_terms $master OUTPUT] 0] getName]]
      if {[$output getNet] eq "NULL"} continue
      lappend queue [list [$output getNet] [expr {$inversions + [string match *_inv_* [$master getName]]}]]
    }
  }
  return $found
}

set failures 0
dict for {chain names} $expected {
  set traced {}
  set inversions 0
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      puts "FAIL scan: chain $chain after [llength $traced] flops feeds [llength $loads] scan inputs: [lrange $loads 0 3]"
      incr failures
      break
    }
    lassign [lindex $loads 0] name step
    incr inversions $step
    if {$name eq "scan_out\[$chain\]"} break
    lappend traced $name
    if {[llength $traced] > [llength $names]} {
      puts "FAIL scan: chain $chain runs past its [llength $names] flops"
      incr failures
      break
    }
    set net [[[$block findInst $name] findITerm Q] getNet]
  }
  if {$traced ne $names} {
    puts "FAIL scan: chain $chain traced [llength $traced] flops, the order file lists [llength $names]"
    incr failures
  } elseif {$inversions % 2} {
    puts "FAIL scan: chain $chain inverts"
    incr failures
  } else {
    puts "check scan: chain $chain, [llength $traced] flops, scan_in\[$chain\] to scan_out\[$chain\]"
  }
}
if {$failures} { exit 1 }
