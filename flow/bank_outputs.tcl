# a buffer beside each bank output. A_DOUT may carry at most 64 fF, and the
# capture registers are placed towards the lanes, which left up to 106 fF on
# a routed output. The buffers are kept out of later repair, which would take
# them out again where a path has slack.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(BANK_OUTPUT_BUFFER)]
set gap [expr {round($::env(BANK_OUTPUT_GAP) * $dbu)}]
set buffers {}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} continue
  set outline [$inst getBBox]
  set middle [expr {([$outline yMin] + [$outline yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue

    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$y < $middle} {
      set y [expr {[$outline yMin] - $gap}]
    } else {
      set y [expr {[$outline yMax] + $gap}]
    }
    set name [string map {\\ {} [ _ ] {} . _} "[$inst getName]_[[$iterm getMTerm] getName]"]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set pin_net [odb::dbNet_create $block ${name}_pin]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
}

# supplies first, since global_connect skips cells marked do-not-touch
global_connect
foreach buffer $buffers {
  $buffer setDoNotTouch 1
}
utl::info FLW 980 "placed [llength $buffers] buffers at the bank outputs"
