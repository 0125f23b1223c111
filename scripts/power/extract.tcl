read_db $::env(POWER_ODB)

# the rules file holds one corner, the typical one
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(POWER_RCX_RULES)
write_spef $::env(POWER_SPEF)
