read_db $::env(VIEWS_ODB)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEWS_SPEF)

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# set_load after read_spef is timed wrongly until the parasitics are read again
read_spef $::env(VIEWS_SPEF)

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name trac $::env(VIEWS_MODEL)
puts "VIEWS model done"
