# bank clock gates off the tree. The builder would delay the banks' clock
# pins to the registers' latency (22 buffers and 2.2 ns a bank in r08),
# while the banks are meant to run early. The gates' clock pins are
# disconnected here and driven from the root after the tree is built
# (bank_clocks.tcl). Each gate is also moved beside its bank's clock pin,
# BANK_CLOCK_GATE_GAP below the bank: the global placer put the gates of
# banks 0 and 4 in the next bank's channel, and their A_CLK nets then missed
# the macro's slew limit (1.238 ns against 0.595 at slow, r11). The tree
# step's detailed placement legalizes them.
set block [ord::get_db_block]
set gap [ord::microns_to_dbu $::env(BANK_CLOCK_GATE_GAP)]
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
  set pin [[$inst findITerm A_CLK] getBBox]
  set outline [$inst getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {[$pin yMax] > ([$outline yMin] + [$outline yMax]) / 2} {
    utl::error FLW 1009 "[$inst getName]/A_CLK is not on the bank's south edge"
  }
  $gate setLocation $x [expr {[$outline yMin] - $gap}]
  $gate setPlacementStatus PLACED
  incr detached
}
if {$detached != 8} {
  utl::error FLW 1003 "detached $detached bank clock gates, expected 8"
}
utl::info FLW 1004 "detached the clock pins of $detached bank clock gates"
