read_db $::env(VIEWS_ODB)

# physical-only cells: masters without a signal pin (fill here, taps and
# decaps if a later flow adds them)
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
puts "VIEWS left out: [lsort $physical]"

write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
puts "VIEWS netlist done"
