# every port on the south edge, west to east in the order of the port table
# of the interface document, bus bits from 0; ports before clk spread over
# the west half, clk mid-south, the rest over the east half
set port_order {
  pix_sof pix_sol pix_valid pix_data scan_en {scan_in 0 3} {scan_out 0 3}
  clk
  rst_n rec_ready rec_valid rec_data {scan_in 4 7} {scan_out 4 7}
  hclk hresetn ahb_hsel ahb_hready ahb_htrans ahb_hwrite ahb_hsize ahb_haddr
  ahb_hwdata ahb_hreadyout ahb_hresp ahb_hrdata
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set bits {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend bits $base [list $bit $name]
  } else {
    dict lappend bits $name [list -1 $name]
  }
}

set ordered {}
foreach entry $port_order {
  lassign $entry base first last
  if {![dict exists $bits $base]} {
    utl::error FLW 911 "port $base of the port table is not in the design"
  }
  foreach pair [lsort -integer -index 0 [dict get $bits $base]] {
    lassign $pair bit name
    if {$first ne "" && ($bit < $first || $bit > $last)} continue
    lappend ordered $name
  }
}
set placed [lsort $ordered]
set all {}
dict for {base pairs} $bits { foreach pair $pairs { lappend all [lindex $pair 1] } }
if {[llength $placed] != [llength [lsort -unique $placed]] || $placed ne [lsort $all]} {
  utl::error FLW 912 "port table and design differ: [llength $ordered] ordered, [llength $all] in the design"
}

set clock_index [lsearch -exact $ordered clk]
set west [lrange $ordered 0 [expr {$clock_index - 1}]]
set east [lrange $ordered [expr {$clock_index + 1}] end]

set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_left [expr {double([$die xMin]) / $dbu}]
set pitch 0.48
set ranges [list \
  $west [expr {$die_left + 0.10 * $die_width}] [expr {$die_left + 0.46 * $die_width}] \
  clk [expr {$die_left + 0.5 * $die_width}] [expr {$die_left + 0.5 * $die_width}] \
  $east [expr {$die_left + 0.54 * $die_width}] [expr {$die_left + 0.95 * $die_width}]]
set pin_x {}
foreach {names from to} $ranges {
  set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set x [expr {$from + $index * $step}]
    dict set pin_x $name [expr {(floor($x / $pitch) + 0.5) * $pitch}]
    incr index
  }
}

set y [expr {double([$die yMin]) / $dbu}]
foreach name $ordered {
  place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list [dict get $pin_x $name] $y] \
    -pin_size {0.2 1.0} -force_to_die_boundary
}
puts "placed [llength $ordered] pins on the south edge, clk at [dict get $pin_x clk]"
