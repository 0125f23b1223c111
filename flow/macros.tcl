# bank wings: banks 0 to 3 stacked at the west edge (R0), 4 to 7 at the east
# edge (MY), bank 0 and bank 4 at the top; pins face south onto the channels
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set edge_gap [expr {round($::env(BANK_EDGE_GAP) * $dbu)}]
set channel [expr {round($::env(BANK_CHANNEL) * $dbu)}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} continue
  if {![regexp -nocase {bank[^0-9/]{0,3}([0-9]+)} [$inst getName] -> index]} {
    utl::error FLW 901 "bank index not found in [$inst getName]"
  }
  if {[dict exists $banks $index]} {
    utl::error FLW 902 "bank $index matches both [dict get $banks $index] and [$inst getName]"
  }
  dict set banks $index [$inst getName]
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 903 "expected banks 0 to 7 of $::env(BANK_MASTER), found: $banks"
}

foreach index {0 1 2 3 4 5 6 7} {
  set inst [$block findInst [dict get $banks $index]]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set slot [expr {$index % 4}]
  set rows_per_slot [expr {($height + $channel + $row_height - 1) / $row_height}]
  set top_y [expr {[$core yMax] - $edge_gap - $height}]
  set top_y [expr {[$core yMin] + (($top_y - [$core yMin]) / $row_height) * $row_height}]
  set y [expr {$top_y - $slot * $rows_per_slot * $row_height}]
  if {$index < 4} {
    set x [expr {[$core xMin] + $edge_gap}]
    set orient R0
  } else {
    set x [expr {[$core xMax] - $edge_gap - $width}]
    set orient MY
  }
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "bank $index [$inst getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient"
}

# soft blockages over the channels between stacked banks. The global placer
# filled the channels with logic, and global routing then overflowed at the
# channels' mouths on the core side (r09: 95 gcells, r12: 100, east wing).
# A soft blockage keeps the global placer out and still lets the scripts and
# repair place the bank-side buffers and clock gates there.
set soft 0
foreach {upper lower} {0 1 1 2 2 3 4 5 5 6 6 7} {
  set upper_box [[$block findInst [dict get $banks $upper]] getBBox]
  set lower_box [[$block findInst [dict get $banks $lower]] getBBox]
  if {[$lower_box yMax] >= [$upper_box yMin]} {
    utl::error FLW 904 "bank $lower does not sit below bank $upper"
  }
  set blockage [odb::dbBlockage_create $block \
    [$upper_box xMin] [$lower_box yMax] [$upper_box xMax] [$upper_box yMin]]
  $blockage setSoft
  incr soft
}
utl::info FLW 905 "$soft soft placement blockages over the bank channels"
