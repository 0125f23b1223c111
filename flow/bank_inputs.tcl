# a buffer for each bank input at the inner mouth of the bank's channel. The
# banks take their inputs straight from shared registers, so one net reaches
# the same pin of the four banks of a wing. Left to the router, nets to pins
# at the outer end of the banks climbed the 30 um strip between the wing and
# the core edge, which overflowed (r09, first placement). Each pin now has a
# net of its own along its channel, and the shared nets meet at the mouths,
# on the side of the core's centre column.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(BANK_INPUT_BUFFER)]
set inset [expr {round($::env(BANK_INPUT_INSET) * $dbu)}]
set drop [expr {round(($::env(BANK_HALO) + 4 * 3.78) * $dbu)}]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set buffers {}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} continue
  set outline [$inst getBBox]
  if {[$outline xMax] < $middle} {
    set x [expr {[$outline xMax] - $inset}]
  } else {
    set x [expr {[$outline xMin] + $inset}]
  }
  set y [expr {[$outline yMin] - $drop}]

  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^A_(ADDR|DIN|BM|MEN|WEN|REN)} $pin_name]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue

    # constant pins keep their tie cells
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match *tie* [[[$driver getInst] getMaster] getName]]} continue

    set name [string map {\\ {} [ _ ] {} . _} "[$inst getName]_$pin_name"]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set pin_net [odb::dbNet_create $block ${name}_pin]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
}

global_connect
foreach buffer $buffers {
  $buffer setDoNotTouch 1
}
utl::info FLW 981 "placed [llength $buffers] buffers at the bank inputs"
