TRAC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = trac
export DESIGN_NICKNAME = trac
export PLATFORM = ihp-sg13g2

# synthesis
export VERILOG_FILES ?= $(TRAC_ROOT)/rtl/trac_pkg.sv \
  $(filter-out %/trac_pkg.sv,$(sort $(wildcard $(TRAC_ROOT)/rtl/*.sv)))
export SDC_FILE = $(TRAC_ROOT)/constraints/trac_flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(TRAC_ROOT)/flow/synth.tcl
export SCAN_MAP_FILE = $(TRAC_ROOT)/flow/scan_map.v
export SYNTH_UNITS = trac_ahb trac_regs trac_predict trac_linebuf trac_sched trac_lane trac_final
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7520

# banks: the kit's Liberty gives A_DOUT a max_capacitance of 6.4e-14, a value
# in farads in a file whose unit is pF, which stops repair_design (RSZ-0169),
# so the flow reads run-time copies with 0.064 made by flow.mk
export BANK_MASTER = RM_IHPSG13_1P_256x48_c2_bm_bist
export BANK_VIEWS = $(WORK_HOME)/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(BANK_MASTER).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(BANK_MASTER).gds
export ADDITIONAL_LIBS = $(BANK_VIEWS)/$(BANK_MASTER)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(BANK_VIEWS)/$(BANK_MASTER)_typ_1p20V_25C.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(BANK_VIEWS)/$(BANK_MASTER)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(BANK_VIEWS)/$(BANK_MASTER)_fast_1p32V_m55C.lib

# floorplan (DIE_AREA and CORE_AREA come from flow/size_floorplan.py). The
# core was fixed at RTL freeze to the size that 53% gave for the netlist of
# r08: die 2213.76 x 1478.40 um.
export CORE_UTILIZATION_TARGET = 53
export DIE_ASPECT = 1.5
export CORE_MARGIN_X = 9.6
export CORE_MARGIN_Y = 9.66
export FROZEN_CORE_SIZE = 2194.56 1459.08
export BANK_EDGE_GAP = 30
export BANK_CHANNEL = 60
export BANK_HALO = 10
export MACRO_PLACE_HALO = $(BANK_HALO) $(BANK_HALO)
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(TRAC_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(TRAC_ROOT)/flow/fastroute.tcl
export PIN_LAYER = Metal2
export POST_FLOORPLAN_TCL = $(TRAC_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(TRAC_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(TRAC_ROOT)/flow/rows.tcl
export PDN_TCL = $(TRAC_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(TRAC_ROOT)/flow/supply.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TRAC_ROOT)/flow/post_place.tcl

# trunk gates: the first gate level sits in a row beside each clock port
export TRUNK_CLOCK_PORTS = clk hclk
export TRUNK_GATE_OFFSET = 15
export TRUNK_GATE_PITCH = 12
export TRUNK_GATE_BUFFER = sg13g2_buf_16
export TRUNK_ROW_GATES = u_linebuf.u_data_gate* u_linebuf.u_event_gate*

# scan: chains stitched by clock gate on the globally placed cells, ahead of
# repair_design, with a buffer at each scan port
export PRE_RESIZE_TCL = $(TRAC_ROOT)/flow/pre_resize.tcl
export SCAN_BAND = 40
export SCAN_LAST_REGISTER = rst$$_*
export SCAN_PORT_BUFFER = sg13g2_buf_1

# bank outputs: a buffer 12 um outside each A_DOUT pin
export BANK_OUTPUT_BUFFER = sg13g2_buf_4
export BANK_OUTPUT_GAP = 12

# repair keeps a margin on Liberty's capacitance and slew limits, since
# routed nets came out above the estimates of global routing (r07)
export CAP_MARGIN = 25
export SLEW_MARGIN = 20

# bank clocks: the bank clock gates are taken off the tree before it is
# built and driven from the bank trunk gate after it, through buffers at
# most BANK_CLOCK_SPACING apart, so that the banks run early
export PRE_CTS_TCL = $(TRAC_ROOT)/flow/pre_cts.tcl
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export BANK_TRUNK_GATE = u_linebuf.u_bank_gate*
export BANK_CLOCK_BUFFER = sg13g2_buf_8
export BANK_CLOCK_SPACING = 500
export BANK_CLOCK_GATE_GAP = 8

# clock tree: Liberty's fanout limit of 8 binds clock nets too. The tree is
# built without the builder's latency balancing (-no_insertion_delay), which
# put 304 delay buffers into the tree and 728 hold buffers after it (r13).
# Without it, r14 had no delay buffers, 110 hold buffers after the tree and
# +0.095 ns of setup at global routing, against -0.357 ns. r08, built
# without it before rebuffer chains were removed (flow/unchain.tcl), had
# needed 1,218 hold buffers and missed setup by 0.15 ns.
# CTS_ARGS replaces the flow's flags, so each is repeated here.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export CTS_BUF_DISTANCE = 100
export CLOCK_FANOUT_LIMIT = 8
export CLOCK_SPLIT_BUFFER = sg13g2_buf_8
export FREE_BRANCH_SPAN = 60
CTS_INSERTION_DELAY ?= 0
CTS_BALANCE_LEVELS ?= 0
ifeq ($(CTS_INSERTION_DELAY),0)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -buf_list {$(CTS_BUF_LIST)} -no_insertion_delay $(if $(filter 1,$(CTS_BALANCE_LEVELS)),-balance_levels)
endif

# repair margins. The sign-off read 0.4 ns less setup slack than the flow on
# the same routed path (r07), about half of it from the 12% more capacitance
# that it extracts at the slow corner, which flow/corner_rc.tcl now applies
# from the tree on.
export HOLD_SLACK_MARGIN = 0.05
# repair_timing's buffering move strung 31 rebuffer cells on one scheduler
# path (r12): chains of REBUFFER_CHAIN_LIMIT or more are removed after the
# tree's repair, which is then repeated without that move. Later repairs
# keep it, since without it global routing left -0.114 ns on the scheduler's
# drop count (r17), and count the chains.
export REBUFFER_CHAIN_LIMIT = 4
export SETUP_MOVE_SEQUENCE_NO_BUFFER = unbuffer,sizeup,swap,clone,split
export SETUP_SLACK_MARGIN = 0.15

# port delays count from the built tree, so the SDC is read again after CTS
# (SDC_FILE is unset by then) and timing is repaired in the hook
export SKIP_CTS_REPAIR_TIMING = 1
export TRAC_SDC_FILE = $(TRAC_ROOT)/constraints/trac_flow.sdc
export POST_CTS_TCL = $(TRAC_ROOT)/flow/post_cts.tcl

# scan chain ends moved after the tree to registers within this much of
# their clock's mean arrival at slow (flow/scan_ends.tcl), half the
# sign-off's port skew window of 0.5 ns for core_clk
export SCAN_END_WINDOW = 0.25

# global route: Metal2 and Metal3 kept sparse, which shortens detailed
# routing; set here and not in FASTROUTE_TCL, which the placer reads too.
# With 0.65 and 0.5 the mouths of the east wing's channels overflowed in 59
# gcells on Metal2 and Metal3 (r11).
export PRE_GLOBAL_ROUTE_TCL = $(TRAC_ROOT)/flow/pre_global_route.tcl
export GRT_LAYER_ADJUSTMENTS = Metal2 0.5 Metal3 0.4 Metal4-Metal5 0.15
export POST_GLOBAL_ROUTE_TCL = $(TRAC_ROOT)/flow/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route, entered only with global-route setup slack above
# -ROUTE_SETUP_LIMIT and hold slack above -ROUTE_HOLD_LIMIT (ns). A few
# tens of picoseconds of hold are left to the ECO stage on the routed
# database (r08 came out of global route at -0.041 ns on two endpoints).
# The two ECO rounds after routing took r27 from -0.206 ns at global route
# to +0.151 ns at the sign-off, so a run within 0.25 ns goes on.
export PRE_DETAIL_ROUTE_TCL = $(TRAC_ROOT)/flow/route_gate.tcl
export ROUTE_SETUP_LIMIT = 0.25
export ROUTE_HOLD_LIMIT = 0.05
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ECO on the routed database: clock buffers whose loads see more than this
# slew at the typical corner, on the sign-off's typical extraction, are
# upsized, and a leaf still over it at the largest size is split in two by
# position (flow/eco.tcl). The sign-off's bound is 150 ps at typical; the
# 10 ps below it are for the nets that the round itself makes, which it
# times on the global router's estimate.
export ECO_CLOCK_SLEW = 0.14
# and bank input pins over this slew at the slow corner get a buffer beside
# them (the macro's limit is 0.595 ns)
export ECO_BANK_PIN_SLEW = 0.45
export ECO_BANK_CLOCK_BUFFER = sg13g2_buf_8
export ECO_BANK_PIN_BUFFER = sg13g2_buf_4
# the sizing round (ECO_MODE=size) on the first round's routed result sizes
# cells on setup paths to this margin at slow on the sign-off's extraction
export ECO_SIZE_SETUP_MARGIN = 0.1

# decap cells break M1.b, so the rows are filled with plain fill cells only
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
