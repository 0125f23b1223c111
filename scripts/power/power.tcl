read_liberty $::env(POWER_LIB)
read_liberty $::env(POWER_SRAM_LIB)
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)

# extracted parasitics on a routed database, placement estimates otherwise
if {$::env(POWER_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(POWER_SPEF)
} else {
  source $::env(POWER_RC)
  estimate_parasitics -placement
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

report_power -digits 4
report_power -instances [get_cells *] -digits 6 > $::env(POWER_INSTANCES)

# clock gate outputs, transitions per second
set gates [open $::env(POWER_GATES) w]
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
  set activity [get_property [get_pins -of_objects $gate -filter "direction == output"] activity]
  puts $gates "[get_full_name $gate] [lindex $activity 0]"
}
close $gates
