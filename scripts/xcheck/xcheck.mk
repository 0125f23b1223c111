XCHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
XCHECK_SCRIPTS = $(XCHECK_ROOT)/scripts/xcheck
XCHECK_VARIANT ?= base
XCHECK_ODB ?= $(XCHECK_ROOT)/build/flow/results/ihp-sg13g2/trac/$(XCHECK_VARIANT)/6_final.odb
XCHECK_OUT ?= $(XCHECK_ROOT)/build/xcheck/$(XCHECK_VARIANT)
XCHECK_RESET ?= yes
XCHECK_TIMEOUT ?= 600
XCHECK_RUN = $(if $(filter no,$(XCHECK_RESET)),noreset,reset)

XCHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_CELLS = $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
XCHECK_PRIMITIVES = $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
XCHECK_SRAM_MODELS = $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The kit's flop and latch models switch in zero time, and behind a tree of
# zero-delay clock buffers a flop that the edge reaches late can take the new
# value of one reached early. The copy of the models gives every flop and latch
# primitive a 100 ps output delay, longer than the zero-time tree and far shorter
# than a clock phase.
XCHECK_Q_DELAY = 0.1

.PHONY: four-state

four-state: $(XCHECK_OUT)/sim.vvp
	cd $(XCHECK_OUT) && timeout $(XCHECK_TIMEOUT) vvp -n $< $(if $(filter no,$(XCHECK_RESET)),+skip_reset) \
	  > $(XCHECK_RUN).log 2>&1; status=$$?; \
	grep "XCHECK" $(XCHECK_RUN).log | tail -n 40; \
	test $$status -eq 0 && grep -q "^XCHECK PASS" $(XCHECK_RUN).log

$(XCHECK_OUT)/netlist.v: $(XCHECK_ODB)
	mkdir -p $(@D)
	XCHECK_ODB=$< XCHECK_NETLIST=$@.tmp openroad -no_init -exit -threads 1 \
	  $(XCHECK_SCRIPTS)/netlist.tcl > $(@D)/netlist.log 2>&1
	mv $@.tmp $@

$(XCHECK_OUT)/cells.v: $(XCHECK_CELLS)
	mkdir -p $(@D)
	sed -E 's/^(\s*)(ihp_(dff|latch)\w*)\s*\(/\1\2 #($(XCHECK_Q_DELAY)) (/' $< > $@.tmp
	test $$(grep -cE "ihp_(dff|latch)\w* #" $@.tmp) -eq $$(grep -cE "^\s*ihp_(dff|latch)" $<)
	mv $@.tmp $@

# the SRAM model is used in its functional form, without the specify block
$(XCHECK_OUT)/sim.vvp: $(XCHECK_SCRIPTS)/xcheck_tb.sv $(XCHECK_OUT)/netlist.v $(XCHECK_OUT)/cells.v \
  $(XCHECK_PRIMITIVES) $(XCHECK_SRAM_MODELS)
	iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o $@.tmp $(filter-out %.vvp,$^) \
	  > $(XCHECK_OUT)/compile.log 2>&1 || { grep -v "sorry: ifnone" $(XCHECK_OUT)/compile.log | head -n 20; exit 1; }
	mv $@.tmp $@
