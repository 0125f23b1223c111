read_db $::env(POWER_ODB)

# fill cells have no pins, so they are left out of the simulation
set spacers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend spacers [$master getName]
    }
  }
}
write_verilog -remove_cells $spacers $::env(POWER_NETLIST)
