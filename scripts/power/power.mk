POWER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
POWER_SCRIPTS = $(POWER_ROOT)/scripts/power
POWER_VARIANT ?= base
POWER_RESULTS = $(POWER_ROOT)/build/flow/results/ihp-sg13g2/trac/$(POWER_VARIANT)
POWER_PLACED ?= $(POWER_RESULTS)/3_3_place_gp.odb
POWER_FINAL ?= $(POWER_RESULTS)/6_final.odb
POWER_RUN ?= $(POWER_ROOT)/build/power/run
POWER_FINAL_RUN ?= $(POWER_ROOT)/build/power/final_$(POWER_VARIANT)
POWER_STAGE ?= placed
POWER_THREADS ?= 4
POWER_LOADS = workload halfrate idle
POWER_PERIOD = 7.52
POWER_PYTHON ?= python3
POWER_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
POWER_SCOPE ?= TOP/power_tb/bench/dut

# targets of the specification, as fractions
POWER_IDLE_LIMIT ?= 0.15
POWER_HALFRATE_LIMIT ?= 0.65
POWER_GATED_FLOOR ?= 0.90

POWER_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_LIB = $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_LIB = $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
POWER_SRAM_MODELS = $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
POWER_RCX_RULES = $(POWER_FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
POWER_RTL = $(POWER_ROOT)/rtl/trac_pkg.sv \
  $(filter-out %/trac_pkg.sv,$(sort $(wildcard $(POWER_ROOT)/rtl/*.sv)))
POWER_VERILATOR = verilator --timing -j $(POWER_THREADS) -Wno-fatal +define+FUNCTIONAL \
  --timescale 1ns/1ps $(POWER_SRAM_MODELS)

# the final netlist is read with extracted parasitics, the placed one with estimates
POWER_SPEF = $(if $(filter final,$(POWER_STAGE)),$(POWER_RUN)/final.spef)
POWER_SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: power-estimate power-final power-build power-report power-pulses
.PRECIOUS: $(POWER_RUN)/%/rtl.log $(POWER_RUN)/%/activity.vcd

# each database is copied first, because the flow may rewrite it
power-estimate:
	rm -rf $(POWER_RUN)
	mkdir -p $(POWER_RUN)
	cp -p $(POWER_PLACED) $(POWER_RUN)/placed.odb
	ls -l --time-style=+%F.%T $(POWER_PLACED) | tee $(POWER_RUN)/placed.txt
	$(POWER_SUBMAKE) power-build
	$(POWER_SUBMAKE) -j 3 power-report

power-final:
	rm -rf $(POWER_FINAL_RUN)
	mkdir -p $(POWER_FINAL_RUN)
	cp -p $(POWER_FINAL) $(POWER_FINAL_RUN)/final.odb
	ls -l --time-style=+%F.%T $(POWER_FINAL) | tee $(POWER_FINAL_RUN)/final.txt
	$(POWER_SUBMAKE) POWER_RUN=$(POWER_FINAL_RUN) POWER_STAGE=final power-build
	$(POWER_SUBMAKE) POWER_RUN=$(POWER_FINAL_RUN) POWER_STAGE=final -j 3 power-report

power-build: $(POWER_RUN)/rtl/sim $(POWER_RUN)/gate/sim $(POWER_SPEF)

$(POWER_RUN)/netlist.v: $(POWER_RUN)/$(POWER_STAGE).odb
	POWER_ODB=$< POWER_NETLIST=$@ openroad -no_init -exit -threads 1 \
	  $(POWER_SCRIPTS)/netlist.tcl > $(POWER_RUN)/netlist.log 2>&1

$(POWER_RUN)/final.spef: $(POWER_RUN)/final.odb
	POWER_ODB=$< POWER_SPEF=$@.tmp POWER_RCX_RULES=$(POWER_RCX_RULES) \
	  openroad -no_init -exit -threads $(POWER_THREADS) $(POWER_SCRIPTS)/extract.tcl \
	  > $(POWER_RUN)/extract.log 2>&1
	mv $@.tmp $@

$(POWER_RUN)/cells.v: $(POWER_LIB)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# the bench's own run against the RTL, for the windows
$(POWER_RUN)/rtl/sim: $(POWER_RTL)
	$(POWER_VERILATOR) --binary --top-module trac_tb -Mdir $(@D) -o sim \
	  $(POWER_SCRIPTS)/sg13g2_slgcp_1.v $(POWER_RTL) $(POWER_ROOT)/tb/trac_tb.sv \
	  > $(POWER_RUN)/rtl.build.log 2>&1

$(POWER_RUN)/gate/sim: $(POWER_RUN)/netlist.v $(POWER_RUN)/cells.v
	$(POWER_VERILATOR) --cc --exe --build --trace-vcd --top-module power_tb -Mdir $(@D) -o sim \
	  $(POWER_RUN)/cells.v $(POWER_SCRIPTS)/sg13g2_slgcp_1.v $(POWER_RUN)/netlist.v \
	  $(POWER_ROOT)/tb/trac_tb.sv $(POWER_SCRIPTS)/power_tb.sv $(POWER_SCRIPTS)/power_main.cpp \
	  > $(POWER_RUN)/gate.build.log 2>&1

$(POWER_RUN)/%/rtl.log: $(POWER_RUN)/rtl/sim
	mkdir -p $(@D)
	cd $(POWER_ROOT) && $< +test=$* +period_ns=$(POWER_PERIOD) > $@
	grep -q "^BENCH PASS" $@

# gate-level verdict, kept for the record
$(POWER_RUN)/%/gate.log: $(POWER_RUN)/gate/sim
	mkdir -p $(@D)
	cd $(POWER_ROOT) && $< +test=$* +period_ns=$(POWER_PERIOD) > $@
	grep -E "^BENCH (PASS|FAIL)" $@

$(POWER_RUN)/%/activity.vcd: $(POWER_RUN)/%/rtl.log $(POWER_RUN)/gate/sim
	start=$$(awk '/^FIGURE (load|idle)_start_ns/ {print $$3}' $<); \
	end=$$(awk '/^FIGURE (load|idle)_end_ns/ {print $$3}' $<); \
	test -n "$$start" -a -n "$$end" || { echo "$<: no window stamps"; exit 1; }; \
	cd $(POWER_ROOT) && $(POWER_RUN)/gate/sim +test=$* +period_ns=$(POWER_PERIOD) +keep_going \
	  +dump=$@ +start_ns=$$start +end_ns=$$end > $(@D)/dump.log
	grep -q "^POWER dump" $(@D)/dump.log

# The window markers are real variables, and read_vcd stops (stoll) on a
# real whose identifier begins with '#', as on r17's netlist, so they are
# taken out of the copy that the timer reads.
$(POWER_RUN)/%/power.log: $(POWER_RUN)/%/activity.vcd $(POWER_SPEF)
	awk '/^ *\$$var real /{real[$$4] = 1; next} /^r/{split($$0, field, " "); if (field[2] in real) next} {print}' \
	  $< > $(@D)/activity_sta.vcd
	POWER_LIB=$(POWER_LIB) POWER_SRAM_LIB=$(POWER_SRAM_LIB) POWER_ODB=$(POWER_RUN)/$(POWER_STAGE).odb \
	POWER_SDC=$(POWER_ROOT)/constraints/trac_func.sdc \
	POWER_RC=$(POWER_FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl POWER_SPEF=$(POWER_SPEF) \
	POWER_SCOPE=$(POWER_SCOPE) POWER_VCD=$(@D)/activity_sta.vcd POWER_INSTANCES=$(@D)/instances.txt \
	POWER_GATES=$(@D)/gates.txt \
	  openroad -no_init -exit -threads 1 $(POWER_SCRIPTS)/power.tcl > $@.tmp 2>&1
	rm -f $(@D)/activity_sta.vcd
	mv $@.tmp $@

power-report: $(foreach load,$(POWER_LOADS),$(POWER_RUN)/$(load)/power.log $(POWER_RUN)/$(load)/gate.log)
	$(POWER_PYTHON) $(POWER_SCRIPTS)/power_report.py --netlist $(POWER_RUN)/netlist.v \
	  --liberty $(POWER_LIB) $(POWER_SRAM_LIB) --dir $(POWER_RUN) --loads $(POWER_LOADS) \
	  --period $(POWER_PERIOD) --database $(POWER_RUN)/$(POWER_STAGE).txt \
	  --idle-limit $(POWER_IDLE_LIMIT) --halfrate-limit $(POWER_HALFRATE_LIMIT) \
	  --gated-floor $(POWER_GATED_FLOOR) --detail $(POWER_RUN)/detail.txt \
	  > $(POWER_RUN)/report.txt; status=$$?; cat $(POWER_RUN)/report.txt; exit $$status

# clock pulses against flop changes, from the VCDs of a final run
power-pulses:
	for load in workload halfrate; do \
	  $(POWER_PYTHON) $(POWER_SCRIPTS)/clock_pulses.py --netlist $(POWER_FINAL_RUN)/netlist.v \
	    --liberty $(POWER_LIB) $(POWER_SRAM_LIB) --vcd $(POWER_FINAL_RUN)/$$load/activity.vcd \
	    --scope $(POWER_SCOPE) > $(POWER_FINAL_RUN)/$$load/pulses.txt; status=$$?; \
	  head -12 $(POWER_FINAL_RUN)/$$load/pulses.txt; test $$status -eq 0 || exit $$status; \
	done
