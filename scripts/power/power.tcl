read_liberty $::env(POWER_LIB)
read_liberty $::env(POWER_SRAM_LIB)
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)

# placement parasitics
source $::env(POWER_RC)
estimate_parasitics -placement

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

report_power -digits 4
report_power -instances [get_cells *] -digits 6 > $::env(POWER_INSTANCES)
