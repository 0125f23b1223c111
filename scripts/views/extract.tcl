read_db $::env(VIEWS_ODB)

# the platform's rules hold one process corner; the corners are scaled from it
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
puts "VIEWS extraction done"
