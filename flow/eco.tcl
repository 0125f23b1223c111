# the router reads the wires of a block once per session, and a later call
# does not see wires removed in between, so diodes are inserted in sessions
# of their own (ECO_STEP=antenna, round ECO_ROUND of ECO_ROUNDS) on 7_eco.odb
set antenna_step [expr {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "antenna"}]

# the repair session loads the typical corner beside the slow and fast ones,
# since the sign-off judges clock-pin slew at typical (see
# clock_drivers_over_slew). The typical Liberty files are the platform's
# TYP_LIB_FILES with the bank's typical view.
if {!$antenna_step} {
  if {![info exists ::env(TYP_LIB_FILES)] || $::env(TYP_LIB_FILES) eq ""} {
    puts "\[ERROR FLW-0982\] TYP_LIB_FILES is not set, the typical corner can't be loaded"
    exit 1
  }
  set ::env(CORNERS) "$::env(CORNERS) typ"
}

source $::env(SCRIPTS_DIR)/load.tcl

if {$antenna_step} {
  load_design 7_eco.odb 7_eco.sdc
} else {
  load_design 6_final.odb 6_final.sdc
}
source [file join [file dirname [info script]] timing_summary.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc electrical_count {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

proc timing_failing {} {
  foreach corner {slow fast} {
    foreach side {max min} {
      if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < 0} {
        return 1
      }
    }
  }
  return 0
}

proc report_state {id stage} {
  utl::info FLW $id "$stage: [sta::endpoint_violation_count max] setup and\
    [sta::endpoint_violation_count min] hold endpoints below zero,\
    [electrical_count] slew or capacitance violations"
}

# master, origin and orientation of every cell
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# instance pins of every signal net
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

# track assignment works on every net that has guides, over the wires that
# routed nets already have, so the guides of routed nets are set aside while
# the router runs and put back after it
proc park_guides {block} {
  array unset ::parked_guides
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [llength [$net getGuides]] == 0} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
    }
    set ::parked_guides([$net getName]) $guides
    $net clearGuides
  }
  return [array size ::parked_guides]
}

proc restore_guides {block} {
  foreach name [array names ::parked_guides] {
    set net [$block findNet $name]
    foreach guide $::parked_guides($name) {
      lassign $guide layer via_layer x0 y0 x1 y1 term
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
      $restored setIsConnectedToTerm $term
    }
  }
  array unset ::parked_guides
}

proc unrouted_count {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      incr count
    }
  }
  return $count
}

# routed nets with Metal1 or Metal2 wiring over a new, resized or moved cell,
# which the router does not move off the cell's pins once it has read it from
# the database (its markers stay through every iteration), so these nets are
# routed afresh too
proc nets_over_cells {block cells} {
  set margin 300
  set bucket 10000
  set layers {Metal1 Metal2}
  foreach inst $cells {
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set x [expr {[lindex $area 0] / $bucket}]} {$x <= [lindex $area 2] / $bucket} {incr x} {
      for {set y [expr {[lindex $area 1] / $bucket}]} {$y <= [lindex $area 3] / $bucket} {incr y} {
        lappend areas($x,$y) $area
      }
    }
  }

  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    $decoder begin $wire
    set last {}
    set hit 0
    while {!$hit && [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode <= $odb::dbWireDecoder_VWIRE} {
        set last {}
        continue
      }
      if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} continue
      set point [lrange [$decoder getPoint] 0 1]
      if {[[$decoder getLayer] getName] ni $layers} {
        set last $point
        continue
      }
      if {$last eq ""} {
        set last $point
      }
      lassign $last x0 y0
      lassign $point x1 y1
      if {$x0 > $x1} { lassign [list $x1 $x0] x0 x1 }
      if {$y0 > $y1} { lassign [list $y1 $y0] y0 y1 }
      for {set x [expr {$x0 / $bucket}]} {!$hit && $x <= $x1 / $bucket} {incr x} {
        for {set y [expr {$y0 / $bucket}]} {!$hit && $y <= $y1 / $bucket} {incr y} {
          if {![info exists areas($x,$y)]} continue
          foreach area $areas($x,$y) {
            lassign $area left bottom right top
            if {$x0 <= $right && $x1 >= $left && $y0 <= $top && $y1 >= $bottom} {
              set hit 1
              break
            }
          }
        }
      }
      set last $point
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

proc route_open_nets {block} {
  # read back from the database, the clock nets' wider spacing is applied to
  # their own pin shapes at the tree buffers (thousands of Metal1 spacing
  # markers), so the rule is lifted from routed nets while the router runs
  set spaced {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      lappend spaced $net $rule
      $net setNonDefaultRule NULL
    }
  }

  set report $::env(REPORTS_DIR)/7_eco_drc.rpt
  set args [list -output_drc $report -verbose 1]
  append_env_var args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  append_env_var args OR_SEED -or_seed 1
  append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route {*}$args

  foreach {net rule} $spaced {
    $net setNonDefaultRule $rule
  }
  set violations [drt::detailed_route_num_drvs]
  utl::info FLW 966 "$violations routing violations left"
  if {$violations > 0} {
    utl::error FLW 967 "routing violations left, see $report"
  }
}

# clock buffers whose loads see more than ECO_CLOCK_SLEW at the typical
# corner, where the sign-off judges the clock-pin slew (150 ps), on the
# sign-off's own typical extraction. Repair leaves clock nets alone, so
# these drivers are swapped or split here. No bound at the slow corner can
# stand in for it: a wire's share of a slew changes less from corner to
# corner than a cell's, so the ratio of the two corners' slews differs from
# leaf to leaf.
set clock_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# the larger of the rising and falling slews at a pin at the typical corner,
# in ns
proc typical_slew {pin} {
  set scene [list [sta::find_scene typ]]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set slew [sta::Vertex_slew_scenes_string $vertex $rf $scene max 0 6]
      if {![string is double -strict $slew]} {
        utl::error FLW 983 "slew at typical of [get_full_name $pin] read as '$slew'"
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# the worst typical slew at the loads of a clock net, as {slew pin}
proc clock_net_slew {net} {
  set worst {0.0 {}}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set pin [get_pins -quiet [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slew [typical_slew $pin]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  return $worst
}

proc clock_drivers_over_slew {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::clock_buffer_sizes} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[lindex [clock_net_slew $net] 0] > $::env(ECO_CLOCK_SLEW)} {
      lappend found $inst
    }
  }
  return $found
}

# the worst typical slew at a register clock pin, and how many such pins
# are over ECO_CLOCK_SLEW, to the log
proc report_clock_slew {id stage} {
  set worst {0.0 {}}
  set over 0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set slew [typical_slew $pin]
    incr count
    if {$slew > $::env(ECO_CLOCK_SLEW)} {
      incr over
    }
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  if {$count == 0} {
    utl::error FLW 984 "no register clock pins found"
  }
  utl::info FLW $id "$stage: clock-pin slew at typical [format %.4f [lindex $worst 0]] ns at\
    [lindex $worst 1], $over of $count register clock pins over $::env(ECO_CLOCK_SLEW) ns"
}

# one size up a round, until every slew is under ECO_CLOCK_SLEW or the
# largest size is reached: one step left a port delay buffer of r17 at 0.254
# ns at slow and 152.8 ps at typical
proc upsize_clock_drivers {block} {
  set db [ord::get_db]
  set swapped 0
  for {set round 0} {$round < [llength $::clock_buffer_sizes]} {incr round} {
    set grown 0
    foreach inst [clock_drivers_over_slew $block] {
      set size [lsearch $::clock_buffer_sizes [[$inst getMaster] getName]]
      if {$size + 1 >= [llength $::clock_buffer_sizes]} continue
      $inst swapMaster [$db findMaster [lindex $::clock_buffer_sizes [expr {$size + 1}]]]
      incr grown
    }
    if {$grown == 0} break
    incr swapped $grown
  }
  utl::info FLW 974 "$swapped clock buffer size steps for slew"
}

# centre of an instance, in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the loads of a clock net in two groups by position: two-means from the
# pair of loads farthest apart, at most ten rounds. Returns the group
# nearer the driver first.
proc clock_leaf_groups {net driver} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lappend loads [list $iterm {*}[inst_centre [$iterm getInst]]]
  }
  if {[llength $loads] < 2} {
    return {}
  }
  set far -1
  foreach a $loads {
    foreach b $loads {
      set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
      if {$d > $far} {
        set far $d
        set centres [list [lrange $a 1 2] [lrange $b 1 2]]
      }
    }
  }
  for {set round 0} {$round < 10} {incr round} {
    set side0 {}
    set side1 {}
    foreach load $loads {
      lassign $load iterm x y
      set best 0
      set near -1
      foreach centre $centres side {0 1} {
        set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$near < 0 || $d < $near} {
          set near $d
          set best $side
        }
      }
      lappend side$best $load
    }
    set groups [list $side0 $side1]
    set moved {}
    foreach group $groups {
      if {$group eq ""} {
        return {}
      }
      set sx 0
      set sy 0
      foreach load $group {
        incr sx [lindex $load 1]
        incr sy [lindex $load 2]
      }
      lappend moved [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    if {$moved eq $centres} break
    set centres $moved
  }
  lassign [inst_centre $driver] dx dy
  set near {}
  foreach centre $centres {
    lappend near [expr {abs($dx - [lindex $centre 0]) + abs($dy - [lindex $centre 1])}]
  }
  if {[lindex $near 1] < [lindex $near 0]} {
    set groups [lreverse $groups]
    set centres [lreverse $centres]
  }
  list [lindex $groups 0] [lindex $groups 1] [lindex $centres 1]
}

# clock buffers of the largest size whose loads still see more than
# ECO_CLOCK_SLEW: the wire gives the slew, so no size step mends it. On
# r33/eco, leaves of the scheduler entries' content clocks reached flops
# up to 750 um apart, and two of them, sg13g2_buf_16 with eight loads, gave
# 198 ps at slow (176.87 ps at typical against the sign-off's 150). Each
# such leaf is split: the group of loads away from the driver gets a buffer
# of the driver's cell at its centre, fed from the driver's own input net,
# so that both groups keep the tree's depth. A split that would put more
# than CLOCK_FANOUT_LIMIT loads on that input net is not made, and said.
# The new nets exist only after the estimate, so the repair in the same
# round times them with no wire; the last round, on the sign-off's
# extraction, repairs what they change.
proc split_clock_leaves {block} {
  set largest [lindex $::clock_buffer_sizes end]
  set leaves {}
  foreach inst [clock_drivers_over_slew $block] {
    if {[[$inst getMaster] getName] eq $largest} {
      lappend leaves $inst
    }
  }
  set split 0
  foreach inst $leaves {
    set net [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if {[$input getITermCount] > $::env(CLOCK_FANOUT_LIMIT)} {
      utl::warn FLW 979 "[$net getName]: the split would put more than\
        $::env(CLOCK_FANOUT_LIMIT) loads on [$input getName], not split"
      continue
    }
    set groups [clock_leaf_groups $net $inst]
    if {$groups eq ""} {
      utl::warn FLW 980 "[$net getName]: loads not split into two groups, not split"
      continue
    }
    lassign $groups kept moved centre
    set name [string map {\\ {} [ _ ] {} . _} [$inst getName]]
    set buffer [odb::dbInst_create $block [$inst getMaster] ${name}_split]
    # the net is named apart from the buffer: the extraction names a net's
    # nodes NET:N, which the SPEF reader takes for pin N of an instance of
    # the same name (STA-1652)
    set leaf [odb::dbNet_create $block ${name}_split_net]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $leaf
    foreach load $moved {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    set master [$inst getMaster]
    $buffer setLocation [expr {[lindex $centre 0] - [$master getWidth] / 2}] \
      [expr {[lindex $centre 1] - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 981 "[$net getName]: [llength $moved] of\
      [expr {[llength $kept] + [llength $moved]}] loads moved to ${name}_split"
    incr split
  }
  global_connect
  utl::info FLW 978 "$split clock leaves split for slew"
}

# a buffer beside each bank input pin whose slew at the slow corner is over
# ECO_BANK_PIN_SLEW. Global placement can put a bank's clock gate in the
# channel of another bank, and the gate's net then runs round a bank to the
# pin (1.24 ns at A_CLK of banks 0 and 4 in r11's sign-off, against the
# macro's 0.595 ns). Data and address nets shared by a wing's four banks run
# along the wing's edge, and a weak driver left 1.73 ns at A_DIN on r15.
proc buffer_bank_inputs {block} {
  set slow {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} continue
      set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      if {[get_property $pin slew_max] > $::env(ECO_BANK_PIN_SLEW)} {
        lappend slow $iterm
      }
    }
  }

  # every slew is read before the first new net exists
  set gap [ord::microns_to_dbu $::env(BANK_OUTPUT_GAP)]
  set added 0
  foreach iterm $slow {
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set master [[ord::get_db] findMaster [expr {$clock ? $::env(ECO_BANK_CLOCK_BUFFER) : $::env(ECO_BANK_PIN_BUFFER)}]]
    set name [string map {\\ {} [ _ ] {} . _} "[$inst getName]_[[$iterm getMTerm] getName]"]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set pin_net [odb::dbNet_create $block ${name}_pin]
    if {$clock} {
      $pin_net setSigType CLOCK
    }
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[[$inst getBBox] yMin] - $gap}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  global_connect
  utl::info FLW 975 "$added buffers added at bank input pins"
}

# edits run between the incremental global routes, so that every net they
# change gets guides, and only new and resized cells are legalized. Wires are
# then removed from the nets whose pins changed or moved and from the nets
# over the changed cells, and only those nets are routed.
proc apply_edits {block edits} {
  remove_fillers
  set cells_before [cell_state $block]
  set pins_before [net_pins $block]

  global_route -start_incremental
  uplevel #0 $edits

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed {}
  set unrouted 0
  set cells_after [cell_state $block]
  foreach name [dict keys $cells_after] {
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [dict get $cells_after $name]} continue
    set inst [$block findInst $name]
    lappend changed $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        incr unrouted [destroy_wire $net]
      }
    }
  }
  dict for {name pins} [net_pins $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    incr unrouted [destroy_wire [$block findNet $name]]
  }
  set crossing 0
  foreach net [nets_over_cells $block $changed] {
    incr crossing [destroy_wire $net]
  }
  utl::info FLW 962 "[llength $changed] cells new, resized or moved, wires of $unrouted nets on\
    them and of $crossing nets over them removed"
  # overflow left by the incremental route is reported and left to the
  # detailed router (r15: GRT-0116 on 340 rerouted nets)
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/7_eco_congestion.rpt

  # with no net to route the router has no guide to read and stops
  # (DRT-0626 on r18, whose port registers needed no delay in the ECO)
  set open [unrouted_count $block]
  if {$open > 0} {
    set parked [park_guides $block]
    utl::info FLW 963 "$open nets to route, guides of $parked routed nets set aside"
    route_open_nets $block
    restore_guides $block
  } else {
    utl::info FLW 968 "no nets to route"
  }

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

if {$antenna_step} {
  set antenna_nets [check_antennas]
  if {$antenna_nets == 0} {
    utl::info FLW 964 "no antenna violations, 7_eco.odb kept"
    exit
  }
  utl::info FLW 965 "$antenna_nets nets break antenna rules"
  apply_edits $block repair_antennas
} else {
  # the sign-off's own extraction of the routed database, one file a corner,
  # so that repair sees its scaled capacitance (1.12 at the slow corner) and
  # the clock-pin slews read at typical are the sign-off's
  source [file join [file dirname [info script]] corner_rc.tcl]
  set parasitics {}
  foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef typ typ_1p20V_25C.spef} {
    set path [file join $::env(ECO_PARASITICS) $file]
    if {![file exists $path]} {
      utl::error FLW 973 "sign-off parasitics $path not found"
    }
    lappend parasitics $corner $path
  }
  foreach {corner path} $parasitics {
    read_spef -corner $corner $path
  }
  write_timing_summary 7_eco_before
  report_state 960 before
  report_clock_slew 985 before

  if {[env_var_equals ECO_MODE size]} {
    # a second round on the repaired and routed database, on the sign-off's
    # extraction of it: cells on setup paths are sized up and pins swapped,
    # with no new net, so every net keeps its extracted parasitics. The first
    # round times the nets that it creates or reroutes on the global
    # router's estimate, and r27/eco came out of it at -0.318 ns at sign-off
    # against +0.104 ns at its own extraction; three resized cells and one
    # pin swap on that database read +0.147 ns here.
    if {[sta::worst_slack_scene [sta::find_scene slow] max] >= 0} {
      utl::info FLW 976 "no setup slack below zero at slow, no edits"
    } else {
      apply_edits $block {
        repair_timing -setup -setup_margin $::env(ECO_SIZE_SETUP_MARGIN) \
          -sequence sizeup,swap -verbose
        report_state 977 "after sizing"
      }
    }
  } elseif {![timing_failing] && [electrical_count] == 0 && [clock_drivers_over_slew $block] eq ""} {
    utl::info FLW 961 "no slack below zero and no electrical violation, no edits"
  } else {
    # nets that the repair creates or changes get the global router's
    # parasitics and the others keep the extracted ones, since without an
    # estimate a new net is timed with no wire at all. Estimates from
    # placement left long bank input nets over their slew limit (r11g). The
    # bank clock buffers come last, as no estimate can be taken once a net
    # exists that the incremental route has not yet routed (EST-0005), and
    # a master swapped after the estimate stops repair (EST-0104).
    apply_edits $block {
      upsize_clock_drivers $block
      estimate_parasitics -global_routing
      foreach {corner path} $parasitics {
        read_spef -corner $corner $path
      }
      repair_design_helper
      # with buffering, since r15's root gate enable needed a buffer on its
      # long wire (-0.726 ns at the sign-off's parasitics); any chain of
      # rebuffer cells that it strings is counted (flow/unchain.tcl)
      repair_timing_helper
      source [file join [file dirname [info script]] unchain.tcl]
      trac_count_rebuffer_chains $::env(REBUFFER_CHAIN_LIMIT)
      split_clock_leaves $block
      buffer_bank_inputs $block
    }
  }
}

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log]
if {$antenna_nets > 0} {
  if {$antenna_step && $::env(ECO_ROUND) >= $::env(ECO_ROUNDS)} {
    utl::error FLW 971 "$antenna_nets nets break antenna rules after $::env(ECO_ROUNDS) rounds,\
      see $::env(REPORTS_DIR)/7_eco_antennas.log"
  }
  utl::info FLW 970 "$antenna_nets nets break antenna rules, left to the next antenna round"
}
set open [unrouted_count $block]
if {$open > 0} {
  utl::error FLW 972 "$open nets without wires"
}

# written ahead of extraction, which reorders every wire of the block and
# drops the router's patches (the next router call reads them as hundreds of
# thousands of violations)
orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_eco.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco.spef
read_spef $::env(RESULTS_DIR)/7_eco.spef
write_timing_summary 7_eco
report_state 969 after
if {!$antenna_step} {
  report_clock_slew 986 after
}
