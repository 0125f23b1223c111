source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)

# SDC names: each pattern must match on its own
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::strict_$command
  proc $command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects -hsc}} {
        lappend flags $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {[catch {::strict_COMMAND -quiet {*}$flags $pattern} found] || [llength $found] == 0} {
        error "COMMAND $pattern matches nothing"
      }
    }
    return [::strict_COMMAND {*}$args]
  }]
}
set sdc $::env(CHECK_SDC)
if {[catch {read_sdc $sdc} message]} {
  puts "FAIL sdc $sdc: $message"
  exit 1
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::strict_$command $command
}
puts "check sdc: every name in $sdc matches"

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set failures 0

# unconstrained endpoints, unclocked registers, missing delays, loops
set report $::env(REPORTS_DIR)/3_check_setup_[file rootname [file tail $sdc]].rpt
set clean [check_setup -verbose > $report]
if {$clean} {
  puts "check constrained: check_setup is clean"
} else {
  set stream [open $report]
  set summary [regexp -all -inline {Warning: [^\n]*} [read $stream]]
  close $stream
  puts "FAIL constrained: [join $summary {; }] (see $report)"
  incr failures
}

# banks: inside the core, on the placement grid, fixed, apart by their halo
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(BANK_HALO) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macros: $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macros: $name lies outside the core"
    incr failures
  }
  if {([$box xMin] - [$core xMin]) % round(0.48 * $dbu) || ([$box yMin] - [$core yMin]) % round(3.78 * $dbu)} {
    puts "FAIL macros: $name is off the placement grid"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MY}} {
    puts "FAIL macros: $name is [$inst getOrient], its pins would not face south"
    incr failures
  }
  foreach other $macros {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 + $halo && $x0 < [$box xMax] + $halo &&
        [$box yMin] < $y1 + $halo && $y0 < [$box yMax] + $halo} {
      puts "FAIL macros: $name overlaps $other_name or its halo"
      incr failures
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "check macros: [llength $macros] banks"

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open
      if {$open <= 10} { puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
    }
  }
}
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL" || [llength [$db_net getSWires]] == 0} {
    puts "FAIL supply: $net has no grid"
    incr open
  }
}
if {$open} {
  incr failures
} else {
  puts "check supply: every supply pin connected"
}

if {$failures} {
  puts "FAIL $failures checks with $sdc"
  exit 1
}
