LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LAYOUT_SCRIPTS = $(LAYOUT_ROOT)/scripts/layout
LAYOUT_VARIANT ?= base
LAYOUT_RESULTS = $(LAYOUT_ROOT)/build/flow/results/ihp-sg13g2/trac/$(LAYOUT_VARIANT)
LAYOUT_TEST ?=
LAYOUT_OUT ?= $(LAYOUT_ROOT)/build/layout/$(LAYOUT_VARIANT)$(if $(LAYOUT_TEST),_test_$(LAYOUT_TEST))
LAYOUT_THREADS ?= 2
LAYOUT_JOBS ?= 3
LAYOUT_TIMEOUT ?= 3600
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
LAYOUT_RULES = $(LAYOUT_FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
LAYOUT_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
LAYOUT_OPENROAD = timeout $(LAYOUT_TIMEOUT) openroad -no_init -exit -threads $(LAYOUT_THREADS)

# Liberty by corner, the banks' from the flow's corrected views
LAYOUT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell
LAYOUT_BANK = $(LAYOUT_ROOT)/build/flow/views/RM_IHPSG13_1P_256x48_c2_bm_bist
LAYOUT_LIBS_slow = $(LAYOUT_CELLS)_slow_1p08V_125C.lib $(LAYOUT_BANK)_slow_1p08V_125C.lib
LAYOUT_LIBS_typ = $(LAYOUT_CELLS)_typ_1p20V_25C.lib $(LAYOUT_BANK)_typ_1p20V_25C.lib
LAYOUT_LIBS_fast = $(LAYOUT_CELLS)_fast_1p32V_m40C.lib $(LAYOUT_BANK)_fast_1p32V_m55C.lib
LAYOUT_CORNERS = slow typ fast
LAYOUT_MODES = func shift
LAYOUT_SESSIONS = $(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(LAYOUT_CORNERS),$(mode)_$(corner)))

# test options: topmetal2 plants two squares in a copy of the GDS, slew sets a
# clock-pin limit that every tree exceeds
LAYOUT_TEST_SLEW_LIMIT = 0.005
LAYOUT_EXTRA_SDC = $(if $(filter slew,$(LAYOUT_TEST)),$(LAYOUT_OUT)/test_slew.sdc)
LAYOUT_PLANT = $(if $(filter topmetal2,$(LAYOUT_TEST)),--plant $(LAYOUT_OUT)/planted.gds)

.PHONY: layout-report layout-measure layout-report-test

# the inputs are copied first, because the flow may rewrite them; the report
# is written even when a session fails, and the target then fails
layout-report:
	test -z "$(filter-out topmetal2 slew,$(LAYOUT_TEST))" || { echo "LAYOUT_TEST is topmetal2 or slew"; exit 2; }
	rm -rf $(LAYOUT_OUT)
	mkdir -p $(LAYOUT_OUT)/input
	cd $(LAYOUT_RESULTS) && cp -p 6_final.odb 6_final.gds 6_final.sdc $(LAYOUT_OUT)/input/
	cd $(LAYOUT_RESULTS) && ls -l --time-style=+%F.%T 6_final.odb 6_final.gds 6_final.sdc \
	  | awk '{print $$7, $$5, "bytes,", $$6}' > $(LAYOUT_OUT)/input/files.txt
	echo "variant $(LAYOUT_VARIANT) at $(LAYOUT_RESULTS)" >> $(LAYOUT_OUT)/input/files.txt
	echo "commit $$(git -C $(LAYOUT_ROOT) rev-parse --short HEAD)" >> $(LAYOUT_OUT)/input/files.txt
	$(if $(LAYOUT_EXTRA_SDC),echo "set_max_transition $(LAYOUT_TEST_SLEW_LIMIT) -clock_path [all_clocks]" > $(LAYOUT_EXTRA_SDC))
	status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(LAYOUT_JOBS) layout-measure \
	  LAYOUT_VARIANT=$(LAYOUT_VARIANT) LAYOUT_TEST=$(LAYOUT_TEST) LAYOUT_OUT=$(LAYOUT_OUT) || status=1; \
	$(LAYOUT_PYTHON) $(LAYOUT_SCRIPTS)/report.py --dir $(LAYOUT_OUT) --variant $(LAYOUT_VARIANT) \
	  --corners $(LAYOUT_CORNERS) --modes $(LAYOUT_MODES) --rules $(LAYOUT_RULES) || status=$$?; \
	exit $$status

layout-measure: $(LAYOUT_OUT)/area.txt $(LAYOUT_OUT)/topmetal2.json \
  $(foreach session,$(LAYOUT_SESSIONS),$(LAYOUT_OUT)/$(session)/done)

$(LAYOUT_OUT)/parasitics.spef:
	cd $(LAYOUT_ROOT) && LAYOUT_ODB=$(LAYOUT_OUT)/input/6_final.odb LAYOUT_RULES=$(LAYOUT_RULES) LAYOUT_SPEF=$@.tmp \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/extract.tcl > $(LAYOUT_OUT)/extract.log 2>&1
	grep -q "^LAYOUT extraction done" $(LAYOUT_OUT)/extract.log
	mv $@.tmp $@

$(LAYOUT_OUT)/area.txt:
	cd $(LAYOUT_ROOT) && LAYOUT_ODB=$(LAYOUT_OUT)/input/6_final.odb LAYOUT_OUT=$@.tmp \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/area.tcl > $(LAYOUT_OUT)/area.log 2>&1
	grep -q "^LAYOUT area done" $(LAYOUT_OUT)/area.log
	mv $@.tmp $@

$(LAYOUT_OUT)/topmetal2.json:
	timeout $(LAYOUT_TIMEOUT) $(LAYOUT_PYTHON) $(LAYOUT_SCRIPTS)/topmetal2.py --gds $(LAYOUT_OUT)/input/6_final.gds \
	  --layer-map $(LAYOUT_LAYER_MAP) --json $@.tmp $(LAYOUT_PLANT) > $(LAYOUT_OUT)/topmetal2.log 2>&1
	mv $@.tmp $@

# one session for each mode and corner, with only that corner's Liberty
$(LAYOUT_OUT)/%/done: $(LAYOUT_OUT)/parasitics.spef $(LAYOUT_LIBS_slow) $(LAYOUT_LIBS_typ) $(LAYOUT_LIBS_fast)
	rm -rf $(@D)
	mkdir -p $(@D)
	cd $(LAYOUT_ROOT) && LAYOUT_ODB=$(LAYOUT_OUT)/input/6_final.odb LAYOUT_SPEF=$< LAYOUT_OUT=$(@D) \
	  LAYOUT_LIBS="$(LAYOUT_LIBS_$(lastword $(subst _, ,$*)))" \
	  LAYOUT_SDC=$(LAYOUT_ROOT)/constraints/trac_$(firstword $(subst _, ,$*)).sdc LAYOUT_EXTRA_SDC=$(LAYOUT_EXTRA_SDC) \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/clocks.tcl > $(@D)/session.log 2>&1
	grep -q "^LAYOUT clocks done" $(@D)/session.log
	touch $@

# each test option must fail its own check and no other
layout-report-test:
	for pair in topmetal2:topmetal2 slew:clock_pin_slew; do \
	  test=$${pair%%:*}; check=$${pair#*:}; \
	  report=$(LAYOUT_ROOT)/build/layout/$(LAYOUT_VARIANT)_test_$$test/layout.txt; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) layout-report \
	    LAYOUT_VARIANT=$(LAYOUT_VARIANT) LAYOUT_TEST=$$test > /dev/null 2>&1; then \
	    echo "LAYOUT_TEST=$$test: the report passed"; exit 1; \
	  fi; \
	  grep -E "^  (topmetal2|clock_pin_slew) |^LAYOUT " $$report || exit 1; \
	  grep -Eq "^  $$check +FAIL" $$report && grep -q "^LAYOUT FAIL" $$report \
	    && test "$$(grep -Ec '^  (topmetal2|clock_pin_slew) +FAIL' $$report)" -eq 1 \
	    || { echo "LAYOUT_TEST=$$test: expected $$check alone to fail"; exit 1; }; \
	done
	@echo "layout-report-test: each planted fault fails its own check"

# hold delay cells of the final layout and the scan data pins they drive
LAYOUT_HOLD_CELL = sg13g2_dlygate4sd3_1

.PHONY: hold-cells
hold-cells:
	LAYOUT_ODB=$(LAYOUT_RESULTS)/6_final.odb LAYOUT_HOLD_CELL=$(LAYOUT_HOLD_CELL) \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/hold_cells.tcl | grep "^LAYOUT hold cells"

# scan_en in shift mode with its case analysis taken off, at the slow and
# fast corners, against the shift cycles that the integration notes state
LAYOUT_SCAN_EN_SETTLE = 1
LAYOUT_SCAN_EN_HOLD = 1
LAYOUT_SCAN_EN_DELAY ?= 0
LAYOUT_SCAN_EN_OUT = $(LAYOUT_OUT)/scan_en$(if $(filter-out 0,$(LAYOUT_SCAN_EN_DELAY)),_delay_$(LAYOUT_SCAN_EN_DELAY))

.PHONY: scan-en scan-en-test

scan-en: $(LAYOUT_SCAN_EN_OUT)/slow/scan_en.tsv $(LAYOUT_SCAN_EN_OUT)/fast/scan_en.tsv
	$(LAYOUT_PYTHON) $(LAYOUT_SCRIPTS)/scan_en.py --slow $(LAYOUT_SCAN_EN_OUT)/slow/scan_en.tsv \
	  --fast $(LAYOUT_SCAN_EN_OUT)/fast/scan_en.tsv --settle $(LAYOUT_SCAN_EN_SETTLE) \
	  --hold $(LAYOUT_SCAN_EN_HOLD) | tee $(LAYOUT_SCAN_EN_OUT)/report.txt; \
	  grep -q "^SCAN_EN PASS" $(LAYOUT_SCAN_EN_OUT)/report.txt

$(LAYOUT_SCAN_EN_OUT)/shift.sdc: $(LAYOUT_ROOT)/constraints/trac_shift.sdc
	mkdir -p $(@D)
	grep -v "scan_en" $< > $@.tmp
	test $$(grep -c "scan_en" $<) -gt $$(grep -c "scan_en" $@.tmp)
	mv $@.tmp $@

$(LAYOUT_SCAN_EN_OUT)/%/scan_en.tsv: $(LAYOUT_OUT)/parasitics.spef $(LAYOUT_SCAN_EN_OUT)/shift.sdc
	rm -rf $(@D)
	mkdir -p $(@D)
	cd $(LAYOUT_ROOT) && LAYOUT_ODB=$(LAYOUT_OUT)/input/6_final.odb LAYOUT_SPEF=$< LAYOUT_OUT=$(@D) \
	  LAYOUT_LIBS="$(LAYOUT_LIBS_$*)" LAYOUT_SDC=$(LAYOUT_SCAN_EN_OUT)/shift.sdc \
	  LAYOUT_SCAN_EN_DELAY=$(LAYOUT_SCAN_EN_DELAY) \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/scan_en.tcl > $(@D)/session.log 2>&1
	grep -q "^LAYOUT scan_en done" $(@D)/session.log

# a scan_en tree 45 ns slower must need a second settling cycle
scan-en-test:
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-en \
	  LAYOUT_VARIANT=$(LAYOUT_VARIANT) LAYOUT_SCAN_EN_DELAY=45; then \
	  echo "scan-en-test: a 45 ns slower tree passed"; exit 1; fi
	@echo "scan-en-test: a 45 ns slower tree fails"
