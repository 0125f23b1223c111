read_db $::env(LAYOUT_ODB)

# one process corner, since the platform's rules file holds a single model
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(LAYOUT_RULES)
write_spef $::env(LAYOUT_SPEF)
puts "LAYOUT extraction done"
