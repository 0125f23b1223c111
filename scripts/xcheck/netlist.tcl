read_db $::env(XCHECK_ODB)
write_verilog $::env(XCHECK_NETLIST)
