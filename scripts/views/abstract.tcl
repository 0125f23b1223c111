read_db $::env(VIEWS_ODB)

# every layer that holds wiring is blocked whole, so the abstract carries no
# routing resource that the layout does not have
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
puts "VIEWS abstract done"
