# every supply pin on a supply net of its kind, and every bank on the grid
global_connect
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$open < 20} {
        utl::warn FLW 921 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr open
    }
  }
}
if {$open > 0} {
  utl::error FLW 922 "$open supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
