read_db $::env(SCAN_ODB)

# fill and decap cells carry no signal and only slow the simulators down
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals == 0} { lappend physical [$master getName] }
}
set physical [lsort -unique $physical]
puts "removed masters: $physical"

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
