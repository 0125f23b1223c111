read_db $::env(LAYOUT_ODB)
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_spef $::env(LAYOUT_SPEF)

# the shift constraints with scan_en free, changing at the edge of each clock
# (at the block's mean register arrival) plus the test's planted delay
set clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set delay $::env(LAYOUT_SCAN_EN_DELAY)
set_input_delay {*}[at_mean_arrival core_clk] $delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival hclk] $delay -add_delay [get_ports scan_en]

# each register sees scan_en from the edge of its own clock, so the crossing
# limits between the clocks do not apply to it
set_false_path -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -from [get_clocks core_clk] -to [get_clocks hclk]
read_spef $::env(LAYOUT_SPEF)

set out $::env(LAYOUT_OUT)
report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $out/setup.txt
report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $out/hold.txt

# scan enables of the flops and test enables of the clock gates (pin SCE of
# both), the latest and earliest arrival of scan_en there, and the worst checks
set endpoints 0
set latest -1e9
set earliest 1e9
foreach pin [get_pins -hierarchical */SCE] {
  incr endpoints
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $latest} { set latest $value }
  }
  foreach property {arrival_min_rise arrival_min_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value < $earliest} { set earliest $value }
  }
}

proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set setup [worst_slack [find_timing_paths -from [get_ports scan_en] -path_delay max]]
set hold [worst_slack [find_timing_paths -from [get_ports scan_en] -path_delay min]]
if {$endpoints == 0 || $setup eq "" || $hold eq ""} {
  puts "LAYOUT scan_en: no timed path from scan_en"
  exit 1
}

# times in ns, as the SDC gives them
set table [open $out/scan_en.tsv w]
puts $table "endpoints\t$endpoints"
puts $table "latest_ns\t[format %.4f $latest]"
puts $table "earliest_ns\t[format %.4f $earliest]"
puts $table "setup_slack_ns\t[format %.4f $setup]"
puts $table "hold_slack_ns\t[format %.4f $hold]"
puts $table "period_ns\t[get_property [get_clocks core_clk] period]"
close $table
puts "LAYOUT scan_en done"
