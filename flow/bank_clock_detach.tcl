# bank clock gates off the tree. The builder would delay the banks' clock
# pins to the registers' latency (22 buffers and 2.2 ns a bank in r08),
# while the banks are meant to run early. The gates' clock pins are
# disconnected here and driven from the root after the tree is built
# (bank_clocks.tcl).
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} continue
  set clock_net [[$inst findITerm A_CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 1001 "[$inst getName]/A_CLK is not connected"
  }
  set gate [[$clock_net getFirstOutput] getInst]
  if {![string match *u_macro_gate* [$gate getName]]} {
    utl::error FLW 1002 "[$inst getName]/A_CLK is driven by [$gate getName], not a bank clock gate"
  }
  [$gate findITerm CLK] disconnect
  incr detached
}
if {$detached != 8} {
  utl::error FLW 1003 "detached $detached bank clock gates, expected 8"
}
utl::info FLW 1004 "detached the clock pins of $detached bank clock gates"
