SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCAN_SCRIPTS = $(SCAN_ROOT)/scripts/scan
SCAN_VARIANT ?= base
SCAN_RESULTS = $(SCAN_ROOT)/build/flow/results/ihp-sg13g2/trac/$(SCAN_VARIANT)
# an ECO variant (VARIANT/eco, VARIANT/eco/size, VARIANT/eco/size/eco) keeps
# the chains that the flow stitched for VARIANT
SCAN_REPORTS = $(SCAN_ROOT)/build/flow/reports/ihp-sg13g2/trac/$(firstword $(subst /, ,$(SCAN_VARIANT)))
SCAN_DATABASE ?= $(SCAN_RESULTS)/6_final.odb
SCAN_RUN ?= $(SCAN_ROOT)/build/scan/$(SCAN_VARIANT)
SCAN_PYTHON ?= python3
SCAN_TIMEOUT ?= 600

SCAN_ORDER = $(SCAN_REPORTS)/scan_chains_order.txt
SCAN_CHAINS = $(SCAN_REPORTS)/scan_chains.txt
SCAN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_LIB = $(SCAN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_GATE = $(SCAN_ROOT)/scripts/power/sg13g2_slgcp_1.v
SCAN_MODELS = $(SCAN_RUN)/cells.v $(SCAN_GATE) \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# planted faults for scan-shift-broken: two swapped links in chain 2, an open
# scan input in chain 5
SCAN_FAULTS = --swap 2:100:110 --open 5:500
SCAN_PLANTED = 2,5

.PHONY: scan-shift scan-shift-broken
.PRECIOUS: $(SCAN_RUN)/%/sim $(SCAN_RUN)/%/trace.txt

scan-shift: $(SCAN_RUN)/plan.json $(SCAN_RUN)/shift/trace.txt
	$(SCAN_PYTHON) $(SCAN_SCRIPTS)/scan_shift.py check --plan $< --trace $(SCAN_RUN)/shift/trace.txt \
	  > $(SCAN_RUN)/shift/report.txt; status=$$?; cat $(SCAN_RUN)/shift/report.txt; exit $$status

scan-shift-broken: $(SCAN_RUN)/plan.json $(SCAN_RUN)/broken/trace.txt
	$(SCAN_PYTHON) $(SCAN_SCRIPTS)/scan_shift.py check --plan $< --trace $(SCAN_RUN)/broken/trace.txt \
	  --planted $(SCAN_PLANTED) > $(SCAN_RUN)/broken/report.txt; status=$$?; \
	  cat $(SCAN_RUN)/broken/plant.txt $(SCAN_RUN)/broken/report.txt; exit $$status

$(SCAN_RUN)/shift/netlist.v: $(SCAN_DATABASE) $(SCAN_SCRIPTS)/netlist.tcl
	mkdir -p $(@D)
	SCAN_ODB=$< SCAN_NETLIST=$@.tmp openroad -no_init -exit -threads 1 \
	  $(SCAN_SCRIPTS)/netlist.tcl > $(@D)/netlist.log 2>&1
	mv $@.tmp $@

$(SCAN_RUN)/broken/netlist.v: $(SCAN_RUN)/shift/netlist.v $(SCAN_ORDER) $(SCAN_SCRIPTS)/scan_shift.py
	mkdir -p $(@D)
	$(SCAN_PYTHON) $(SCAN_SCRIPTS)/scan_shift.py plant --netlist $< --order $(SCAN_ORDER) \
	  $(SCAN_FAULTS) --out $@.tmp > $(@D)/plant.txt
	mv $@.tmp $@

# the cells come from Liberty: their flops update with non-blocking
# assignments, so a zero-delay clock tree cannot race them
$(SCAN_RUN)/cells.v: $(SCAN_LIB)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

$(SCAN_RUN)/plan.json: $(SCAN_RUN)/shift/netlist.v $(SCAN_RUN)/cells.v $(SCAN_ORDER) $(SCAN_CHAINS) \
    $(SCAN_SCRIPTS)/scan_shift.py
	$(SCAN_PYTHON) $(SCAN_SCRIPTS)/scan_shift.py plan --netlist $< --cells $(SCAN_RUN)/cells.v $(SCAN_GATE) \
	  --order $(SCAN_ORDER) --report $(SCAN_CHAINS) --out $@.tmp --plusargs $(SCAN_RUN)/plusargs \
	  > $(SCAN_RUN)/plan.txt; status=$$?; cat $(SCAN_RUN)/plan.txt; exit $$status
	mv $@.tmp $@

$(SCAN_RUN)/%/sim: $(SCAN_RUN)/%/netlist.v $(SCAN_MODELS) $(SCAN_SCRIPTS)/scan_tb.sv
	iverilog -g2012 -DFUNCTIONAL -s scan_tb -o $@ $(SCAN_MODELS) $< $(SCAN_SCRIPTS)/scan_tb.sv \
	  > $(@D)/build.log 2>&1 || { cat $(@D)/build.log; exit 1; }

$(SCAN_RUN)/%/trace.txt: $(SCAN_RUN)/%/sim $(SCAN_RUN)/plan.json
	timeout $(SCAN_TIMEOUT) vvp -n $< $$(cat $(SCAN_RUN)/plusargs) +trace=$@.tmp > $(@D)/sim.log 2>&1 \
	  || { tail -20 $(@D)/sim.log; exit 1; }
	mv $@.tmp $@
