source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# units keep their own module until mapping, so cells can be counted by unit
# and keep the unit's instance name as a prefix after flattening
set units $::env(SYNTH_UNITS)
foreach module [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"] {
  set base [lindex [split $module {$}] 0]
  if {$base in $units} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}

set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
# Yosys's generic abc pass stalled for over half an hour on a 28 x 28 bit
# multiplier, so ABC runs only once, with the Liberty, below
synth -flatten -run :fine -noabc {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: -noabc {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

techmap -map $::env(LATCH_MAP_FILE)

# every register is mapped to the plain reset flop, whose scan twin is
# sg13g2_sdfrbpq_1; a falling-edge register gets an inverter on its clock
set flop_dont_use $lib_dont_use_args
foreach cell {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1
              sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2} {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap {*}$lib_args {*}$flop_dont_use
opt

abc {*}$abc_args
splitnets
opt_clean -purge

# ABC's cells get public names, so that flattening gives them their unit's
# prefix and the placed cells can be told apart by unit
foreach module [split [string trim [tee -q -s result.string select -list-mod A:keep_hierarchy]] "\n"] {
  yosys cd $module
  yosys rename -enumerate -pattern c% c:*
  yosys cd ..
}

# count by unit
tee -q -o $::env(REPORTS_DIR)/synth_stat_units.json stat -json -top $::env(DESIGN_NAME) {*}$lib_args
tee -o $::env(REPORTS_DIR)/synth_stat_units.txt stat -top $::env(DESIGN_NAME) {*}$lib_args

setattr -mod -unset keep_hierarchy A:keep_hierarchy
flatten
opt_clean -purge

# scan replacement
set flops [split [string trim [tee -q -s result.string select -list t:sg13g2_dfrbpq_1]] "\n"]
techmap -map $::env(SCAN_MAP_FILE) t:sg13g2_dfrbpq_1
yosys cd $::env(DESIGN_NAME)
foreach flop $flops {
  set cell [string range $flop [string length $::env(DESIGN_NAME)/] end]
  connect -port $cell SCE \\scan_en
}
yosys cd ..

# one tie cell for each constant pin, as the floorplan would make anyway, so
# that the synthesized area is the placed one
hilomap \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
opt_clean -purge

set unscanned [string trim [tee -q -s result.string select -list t:sg13g2_dfrbp* t:sg13g2_dlh* t:sg13g2_dll*]]
if {$unscanned ne ""} {
  error "registers without a scan twin: $unscanned"
}

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
tee -q -o $::env(REPORTS_DIR)/synth_stat.json stat -json {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
