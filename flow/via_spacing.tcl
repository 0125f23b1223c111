# cuts of different nets are kept 0.23 um apart on Via1 to Via4, same-net
# cuts stay at the kit's 0.22. The kit's Magic GDS input grows each cut by
# 0.11 um to merge arrays, so two nets with cuts exactly 0.22 apart come out
# shorted in the sign-off's extraction although the layout is legal.
set tech [ord::get_db_tech]
foreach name {Via1 Via2 Via3 Via4} {
  set layer [$tech findLayer $name]
  set plain {}
  foreach rule [$layer getV54SpacingRules] {
    if {[$rule getSpacing] == 220 && ![$rule getCutSameNet]} {
      lappend plain $rule
    }
  }
  if {[llength $plain] != 1} {
    utl::error FLW 955 "$name has [llength $plain] plain cut spacing rules of 0.22 um, expected 1"
  }
  [lindex $plain 0] setSpacing 230
  set same [odb::dbTechLayerSpacingRule_create $layer]
  $same setSpacing 220
  $same setCutSameNet 1
}
utl::info FLW 956 "different-net cut spacing on Via1 to Via4 set to 0.23 um"
