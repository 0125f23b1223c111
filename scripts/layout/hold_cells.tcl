# hold delay cells of a layout, and the pins that each chain of them ends on
read_db $::env(LAYOUT_ODB)
set cells 0
set ends 0
set scan_ends 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LAYOUT_HOLD_CELL) || [string match port_delay* [$inst getName]]} continue
  incr cells
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    error "hold cell [$inst getName] drives no net"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[[$iterm getInst] getMaster] getName] eq $::env(LAYOUT_HOLD_CELL)} continue
    incr ends
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      incr scan_ends
    }
  }
}
puts "LAYOUT hold cells $cells, driving $ends pins at chain ends, $scan_ends of them scan data pins"
