VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
VIEWS_SCRIPTS = $(VIEWS_ROOT)/scripts/views
VIEWS_VARIANT ?= base
VIEWS_RESULTS = $(VIEWS_ROOT)/build/flow/results/ihp-sg13g2/trac/$(VIEWS_VARIANT)
VIEWS_OUT ?= $(VIEWS_ROOT)/build/views-$(subst /,-,$(VIEWS_VARIANT))
VIEWS_WORK = $(VIEWS_OUT)/work
VIEWS_SIGNOFF ?=
VIEWS_THREADS ?= 4
VIEWS_JOBS ?= 2
VIEWS_TIMEOUT ?= 1800
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
VIEWS_RULES = $(VIEWS_FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
VIEWS_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
VIEWS_SPEC = $(VIEWS_ROOT)/doc/interface.rst
VIEWS_CHECK = $(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/check_views.py
VIEWS_SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# worst difference in port slack between the Liberty models and the flat
# layout, in ns: half the flow's hold margin, so that a top that keeps that
# margin still holds with the models' error
VIEWS_TOLERANCE ?= 0.025

# Liberty by corner; the views are named after the standard cells' corner
VIEWS_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell
VIEWS_BANK = $(VIEWS_ROOT)/build/flow/views/RM_IHPSG13_1P_256x48_c2_bm_bist
VIEWS_LIBS_slow_1p08V_125C = $(VIEWS_CELLS)_slow_1p08V_125C.lib $(VIEWS_BANK)_slow_1p08V_125C.lib
VIEWS_LIBS_fast_1p32V_m40C = $(VIEWS_CELLS)_fast_1p32V_m40C.lib $(VIEWS_BANK)_fast_1p32V_m55C.lib
VIEWS_CORNERS = slow_1p08V_125C fast_1p32V_m40C
VIEWS_MODES = func shift

# capacitance scale of each corner on the platform's single rules set, as in
# the flow's corner parasitics and the sign-off's extraction
VIEWS_CAP_slow_1p08V_125C = 1.12
VIEWS_CAP_fast_1p32V_m40C = 0.88

VIEWS_OPENROAD = timeout $(VIEWS_TIMEOUT) openroad -no_init -exit
VIEWS_STA = timeout $(VIEWS_TIMEOUT) sta -no_init -no_splash -exit

VIEWS_FILES = trac.gds trac.lef trac.v \
  $(foreach corner,$(VIEWS_CORNERS),trac_$(corner).lib trac_$(corner)_early.lib trac_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),trac_$(mode).sdc)

# inputs of the checks, replaced by planted copies in views-check-broken
VIEWS_CHECK_OUT ?= $(VIEWS_OUT)/check
VIEWS_CHECK_LEF ?= $(VIEWS_OUT)/trac.lef
VIEWS_CHECK_NETLIST ?= $(VIEWS_OUT)/trac.v
VIEWS_CHECK_MODEL_DIR ?= $(VIEWS_OUT)
VIEWS_CHECK_CORNERS ?= $(VIEWS_CORNERS)

.PHONY: views views-files views-check views-check-run views-check-broken \
  views-check-abstract views-check-order views-check-timing views-check-netlist
.PRECIOUS: $(VIEWS_WORK)/%.spef $(VIEWS_WORK)/model_%.lib

# the database is copied first, because the flow may rewrite it
views:
	test -f $(VIEWS_RESULTS)/6_final.odb || { echo "no database $(VIEWS_RESULTS)/6_final.odb"; exit 1; }
	test -f $(VIEWS_RESULTS)/6_final.gds || { echo "no GDS $(VIEWS_RESULTS)/6_final.gds"; exit 1; }
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_WORK)
	cd $(VIEWS_RESULTS) && cp -p 6_final.odb 6_final.gds $(VIEWS_WORK)/
	cd $(VIEWS_RESULTS) && ls -l --time-style=+%F.%T 6_final.odb 6_final.gds \
	  | awk '{print $$7, $$5, "bytes,", $$6}' > $(VIEWS_WORK)/input.txt
	echo "variant $(VIEWS_VARIANT) at $(VIEWS_RESULTS)" >> $(VIEWS_WORK)/input.txt
	echo "commit $$(git -C $(VIEWS_ROOT) rev-parse --short HEAD)" >> $(VIEWS_WORK)/input.txt
	echo "parasitics $(or $(VIEWS_SIGNOFF),extracted here with $(VIEWS_RULES))" >> $(VIEWS_WORK)/input.txt
	$(VIEWS_SUBMAKE) -j $(VIEWS_JOBS) views-files VIEWS_VARIANT=$(VIEWS_VARIANT) VIEWS_OUT=$(VIEWS_OUT)
	$(VIEWS_CHECK) manifest --dir $(VIEWS_OUT) --files $(VIEWS_FILES) --input $(VIEWS_WORK)/input.txt \
	  --database $(VIEWS_WORK)/6_final.odb --out $(VIEWS_OUT)/manifest.txt
	cat $(VIEWS_OUT)/manifest.txt

views-files: $(addprefix $(VIEWS_OUT)/,$(VIEWS_FILES)) $(VIEWS_WORK)/database.txt

$(VIEWS_OUT)/trac.gds:
	cp $(VIEWS_WORK)/6_final.gds $@

$(VIEWS_OUT)/trac.lef:
	VIEWS_ODB=$(VIEWS_WORK)/6_final.odb VIEWS_LEF=$@.tmp \
	  $(VIEWS_OPENROAD) -threads 1 $(VIEWS_SCRIPTS)/abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1
	grep -q "^VIEWS abstract done" $(VIEWS_WORK)/abstract.log
	mv $@.tmp $@

$(VIEWS_OUT)/trac.v:
	VIEWS_ODB=$(VIEWS_WORK)/6_final.odb VIEWS_NETLIST=$@.tmp \
	  $(VIEWS_OPENROAD) -threads 1 $(VIEWS_SCRIPTS)/netlist.tcl > $(VIEWS_WORK)/netlist.log 2>&1
	grep -q "^VIEWS netlist done" $(VIEWS_WORK)/netlist.log
	mv $@.tmp $@

$(VIEWS_WORK)/database.txt:
	VIEWS_ODB=$(VIEWS_WORK)/6_final.odb VIEWS_DUMP=$@.tmp \
	  $(VIEWS_OPENROAD) -threads 1 $(VIEWS_SCRIPTS)/database.tcl > $(VIEWS_WORK)/database.log 2>&1
	grep -q "^VIEWS database done" $(VIEWS_WORK)/database.log
	mv $@.tmp $@

# parasitics: the sign-off's own when a run folder is given, after its
# record shows the same database, else one extraction scaled to each corner
ifneq ($(VIEWS_SIGNOFF),)
$(VIEWS_OUT)/trac_%.spef:
	$(VIEWS_CHECK) signoff-run --run $(VIEWS_SIGNOFF) --database $(VIEWS_WORK)/6_final.odb
	test -s $(VIEWS_SIGNOFF)/parasitics/$*.spef
	cp $(VIEWS_SIGNOFF)/parasitics/$*.spef $@
else
$(VIEWS_WORK)/nominal.spef:
	VIEWS_ODB=$(VIEWS_WORK)/6_final.odb VIEWS_RULES=$(VIEWS_RULES) VIEWS_SPEF=$@.tmp \
	  $(VIEWS_OPENROAD) -threads $(VIEWS_THREADS) $(VIEWS_SCRIPTS)/extract.tcl > $(VIEWS_WORK)/extract.log 2>&1
	grep -q "^VIEWS extraction done" $(VIEWS_WORK)/extract.log
	mv $@.tmp $@

$(VIEWS_OUT)/trac_%.spef: $(VIEWS_WORK)/nominal.spef
	$(VIEWS_CHECK) scale-spef --spef $< --capacitance $(VIEWS_CAP_$*) --out $@.tmp
	mv $@.tmp $@
endif

$(VIEWS_OUT)/trac_%.sdc:
	cp $(VIEWS_ROOT)/constraints/trac_$*.sdc $@

# write_timing_model counts a driving cell into every arc, so the models
# are written from a copy of the SDC without one. Its port delays are at 0
# from each clock's edge, as the models' own timing of the ports needs
$(VIEWS_WORK)/model.sdc: $(VIEWS_ROOT)/constraints/trac_func.sdc
	$(VIEWS_CHECK) port-sdc --sdc $< --out $@

# one session for each corner, with only that corner's Liberty loaded
$(VIEWS_WORK)/model_%.lib: $(VIEWS_OUT)/trac_%.spef $(VIEWS_WORK)/model.sdc
	VIEWS_ODB=$(VIEWS_WORK)/6_final.odb VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SPEF=$< \
	VIEWS_SDC=$(VIEWS_WORK)/model.sdc VIEWS_LIBRARY=trac_$* VIEWS_MODEL=$@.tmp \
	VIEWS_TIMING=$(VIEWS_WORK)/timing_$*.tsv \
	  $(VIEWS_OPENROAD) -threads 1 $(VIEWS_SCRIPTS)/model.tcl > $(VIEWS_WORK)/model_$*.log 2>&1
	grep -q "^VIEWS model done" $(VIEWS_WORK)/model_$*.log
	mv $@.tmp $@

# write_timing_model leaves out the derates and writes the late
# clock-to-output only: the late and early models take their tables from
# the ports' own timing in the same session
VIEWS_MODELS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/trac_$(corner).lib)
$(VIEWS_MODELS): $(VIEWS_OUT)/trac_%.lib: $(VIEWS_WORK)/model_%.lib
	$(VIEWS_CHECK) derate-model --lib $< --timing $(VIEWS_WORK)/timing_$*.tsv \
	  --late $@.tmp --early $(VIEWS_OUT)/trac_$*_early.lib.tmp > $(VIEWS_WORK)/derate_$*.log
	cat $(VIEWS_WORK)/derate_$*.log
	mv $(VIEWS_OUT)/trac_$*_early.lib.tmp $(VIEWS_OUT)/trac_$*_early.lib
	mv $@.tmp $@

$(VIEWS_OUT)/trac_%_early.lib: $(VIEWS_OUT)/trac_%.lib
	test -f $@

# checks. Every check writes its own report and runs even when another
# fails; the target fails on any FAIL line or on any check that did not run
views-check:
	rm -rf $(VIEWS_CHECK_OUT)
	mkdir -p $(VIEWS_CHECK_OUT)
	status=0; \
	$(VIEWS_SUBMAKE) -k -j $(VIEWS_JOBS) views-check-run || status=1; \
	for check in abstract order timing netlist; do \
	  if test -f $(VIEWS_CHECK_OUT)/$$check.txt; then cat $(VIEWS_CHECK_OUT)/$$check.txt; \
	  else echo "FAIL $$check: no report, see $(VIEWS_CHECK_OUT)"; status=1; fi; \
	done; \
	grep -q "^FAIL" $(VIEWS_CHECK_OUT)/*.txt && status=1; \
	test $$status -eq 0 && echo "VIEWS PASS $(VIEWS_VARIANT)" || echo "VIEWS FAIL $(VIEWS_VARIANT)"; \
	exit $$status

views-check-run: views-check-abstract views-check-order views-check-timing views-check-netlist

views-check-abstract:
	$(VIEWS_CHECK) abstract --lef $(VIEWS_CHECK_LEF) --database $(VIEWS_WORK)/database.txt \
	  --gds $(VIEWS_OUT)/trac.gds --layer-map $(VIEWS_LAYER_MAP) > $(VIEWS_CHECK_OUT)/abstract.txt.tmp; \
	  status=$$?; mv $(VIEWS_CHECK_OUT)/abstract.txt.tmp $(VIEWS_CHECK_OUT)/abstract.txt; exit $$status

views-check-order:
	$(VIEWS_CHECK) order --lef $(VIEWS_CHECK_LEF) --spec $(VIEWS_SPEC) \
	  > $(VIEWS_CHECK_OUT)/order.txt.tmp; status=$$?; mv $(VIEWS_CHECK_OUT)/order.txt.tmp $(VIEWS_CHECK_OUT)/order.txt; \
	  exit $$status

views-check-netlist:
	$(VIEWS_CHECK) netlist --netlist $(VIEWS_CHECK_NETLIST) --database $(VIEWS_WORK)/database.txt \
	  $(if $(VIEWS_SIGNOFF),--signoff $(VIEWS_SIGNOFF) --odb $(VIEWS_WORK)/6_final.odb) \
	  > $(VIEWS_CHECK_OUT)/netlist.txt.tmp; status=$$?; mv $(VIEWS_CHECK_OUT)/netlist.txt.tmp $(VIEWS_CHECK_OUT)/netlist.txt; \
	  exit $$status

# port slack of the flat layout against a wrapper around the models, both
# with the same port delays: zero against each port's clock edge. The
# wrapper keeps the SDC's derates but sets them to 1 on the block, whose
# models carry them, as the chip must. The flat layout is timed once more
# without the SDC's derates, to show how much of a difference they make
views-check-timing: $(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_WORK)/flat_$(corner).tsv \
  $(VIEWS_WORK)/plain_$(corner).tsv $(VIEWS_CHECK_OUT)/model_$(corner).tsv)
	$(VIEWS_CHECK) timing --corners $(VIEWS_CHECK_CORNERS) --flat-dir $(VIEWS_WORK) --model-dir $(VIEWS_CHECK_OUT) \
	  --plain-dir $(VIEWS_WORK) --tolerance $(VIEWS_TOLERANCE) > $(VIEWS_CHECK_OUT)/timing.txt.tmp; \
	  status=$$?; mv $(VIEWS_CHECK_OUT)/timing.txt.tmp $(VIEWS_CHECK_OUT)/timing.txt; exit $$status

$(VIEWS_WORK)/flat.sdc: $(VIEWS_ROOT)/constraints/trac_func.sdc
	$(VIEWS_CHECK) port-sdc --sdc $< --out $@

$(VIEWS_WORK)/plain.sdc: $(VIEWS_ROOT)/constraints/trac_func.sdc
	$(VIEWS_CHECK) port-sdc --sdc $< --no-derates --out $@

$(VIEWS_WORK)/wrapper.sdc: $(VIEWS_ROOT)/constraints/trac_func.sdc
	$(VIEWS_CHECK) port-sdc --sdc $< --model-instance u_trac --out $@

$(VIEWS_WORK)/wrapper.v: $(VIEWS_OUT)/trac.v
	$(VIEWS_CHECK) wrapper --netlist $< --out $@

$(VIEWS_WORK)/flat_%.tsv: $(VIEWS_OUT)/trac.v $(VIEWS_OUT)/trac_%.spef $(VIEWS_WORK)/flat.sdc
	VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_NETLIST=$< VIEWS_TOP=trac VIEWS_SPEF=$(VIEWS_OUT)/trac_$*.spef \
	VIEWS_SDC=$(VIEWS_WORK)/flat.sdc VIEWS_PORTS=$@.tmp \
	  $(VIEWS_STA) $(VIEWS_SCRIPTS)/ports.tcl > $(VIEWS_WORK)/flat_$*.log 2>&1
	grep -q "^VIEWS ports done" $(VIEWS_WORK)/flat_$*.log
	mv $@.tmp $@

$(VIEWS_WORK)/plain_%.tsv: $(VIEWS_OUT)/trac.v $(VIEWS_OUT)/trac_%.spef $(VIEWS_WORK)/plain.sdc
	VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_NETLIST=$< VIEWS_TOP=trac VIEWS_SPEF=$(VIEWS_OUT)/trac_$*.spef \
	VIEWS_SDC=$(VIEWS_WORK)/plain.sdc VIEWS_PORTS=$@.tmp \
	  $(VIEWS_STA) $(VIEWS_SCRIPTS)/ports.tcl > $(VIEWS_WORK)/plain_$*.log 2>&1
	grep -q "^VIEWS ports done" $(VIEWS_WORK)/plain_$*.log
	mv $@.tmp $@

$(VIEWS_CHECK_OUT)/model_%.tsv: $(VIEWS_CHECK_MODEL_DIR)/trac_%.lib $(VIEWS_CHECK_MODEL_DIR)/trac_%_early.lib \
  $(VIEWS_WORK)/wrapper.v $(VIEWS_WORK)/wrapper.sdc
	VIEWS_LIBS=$< VIEWS_EARLY_LIBS=$(VIEWS_CHECK_MODEL_DIR)/trac_$*_early.lib \
	VIEWS_NETLIST=$(VIEWS_WORK)/wrapper.v VIEWS_TOP=trac_wrapper VIEWS_SPEF= \
	VIEWS_SDC=$(VIEWS_WORK)/wrapper.sdc VIEWS_PORTS=$@.tmp \
	  $(VIEWS_STA) $(VIEWS_SCRIPTS)/ports.tcl > $(VIEWS_CHECK_OUT)/model_$*.log 2>&1
	grep -q "^VIEWS ports done" $(VIEWS_CHECK_OUT)/model_$*.log
	mv $@.tmp $@

# each planted input must fail its own check. The planted model is held
# against the written one, which alone passes, so that the test does not
# hang on how near the written model comes to the flat layout
VIEWS_BROKEN = $(VIEWS_OUT)/broken
VIEWS_BROKEN_CORNER = slow_1p08V_125C

views-check-broken: $(VIEWS_CHECK_OUT)/model_$(VIEWS_BROKEN_CORNER).tsv
	rm -rf $(VIEWS_BROKEN)
	mkdir -p $(VIEWS_BROKEN)/size $(VIEWS_BROKEN)/order $(VIEWS_BROKEN)/timing $(VIEWS_BROKEN)/netlist $(VIEWS_BROKEN)/same
	$(VIEWS_CHECK) plant-lef --lef $(VIEWS_OUT)/trac.lef --grow 0.48 --move clk --out $(VIEWS_BROKEN)/size/trac.lef
	$(VIEWS_CHECK) plant-lef --lef $(VIEWS_OUT)/trac.lef --swap pix_sof rst_n --out $(VIEWS_BROKEN)/order/trac.lef
	$(VIEWS_CHECK) plant-lib --lib $(VIEWS_OUT)/trac_$(VIEWS_BROKEN_CORNER).lib --pin rec_ready --add 0.2 \
	  --out $(VIEWS_BROKEN)/timing/trac_$(VIEWS_BROKEN_CORNER).lib
	$(VIEWS_CHECK) plant-lib --lib $(VIEWS_OUT)/trac_$(VIEWS_BROKEN_CORNER)_early.lib --pin rec_ready --add 0.2 \
	  --out $(VIEWS_BROKEN)/timing/trac_$(VIEWS_BROKEN_CORNER)_early.lib
	$(VIEWS_CHECK) plant-netlist --netlist $(VIEWS_OUT)/trac.v --out $(VIEWS_BROKEN)/netlist/trac.v
	$(VIEWS_SUBMAKE) $(VIEWS_BROKEN)/timing/model_$(VIEWS_BROKEN_CORNER).tsv VIEWS_VARIANT=$(VIEWS_VARIANT) \
	  VIEWS_OUT=$(VIEWS_OUT) VIEWS_CHECK_OUT=$(VIEWS_BROKEN)/timing VIEWS_CHECK_MODEL_DIR=$(VIEWS_BROKEN)/timing
	cp $(VIEWS_CHECK_OUT)/model_$(VIEWS_BROKEN_CORNER).tsv $(VIEWS_BROKEN)/timing/flat_$(VIEWS_BROKEN_CORNER).tsv
	cp $(VIEWS_CHECK_OUT)/model_$(VIEWS_BROKEN_CORNER).tsv $(VIEWS_BROKEN)/same/flat_$(VIEWS_BROKEN_CORNER).tsv
	cp $(VIEWS_CHECK_OUT)/model_$(VIEWS_BROKEN_CORNER).tsv $(VIEWS_BROKEN)/same/model_$(VIEWS_BROKEN_CORNER).tsv
	status=0; \
	for check in abstract:size order:order netlist:netlist; do \
	  name=$${check%%:*}; plant=$(VIEWS_BROKEN)/$${check#*:}; \
	  if $(VIEWS_SUBMAKE) views-check-$$name VIEWS_VARIANT=$(VIEWS_VARIANT) VIEWS_OUT=$(VIEWS_OUT) \
	    VIEWS_CHECK_OUT=$$plant VIEWS_CHECK_LEF=$$plant/trac.lef VIEWS_CHECK_NETLIST=$$plant/trac.v > $$plant/make.log 2>&1; then \
	    echo "planted $$name: the check passed"; status=1; \
	  fi; \
	  grep -h "^FAIL" $$plant/$$name.txt 2>/dev/null | head -5; \
	  grep -q "^FAIL" $$plant/$$name.txt 2>/dev/null || { echo "planted $$name: no FAIL line"; status=1; }; \
	done; \
	for case in same timing; do \
	  $(VIEWS_CHECK) timing --corners $(VIEWS_BROKEN_CORNER) --flat-dir $(VIEWS_BROKEN)/$$case \
	    --model-dir $(VIEWS_BROKEN)/$$case --tolerance $(VIEWS_TOLERANCE) > $(VIEWS_BROKEN)/$$case/timing.txt; \
	  echo "$$case: $$?" >> $(VIEWS_BROKEN)/timing.status; \
	done; \
	grep -h "^FAIL" $(VIEWS_BROKEN)/timing/timing.txt | head -5; \
	grep -q "^same: 0" $(VIEWS_BROKEN)/timing.status || { echo "the written model against itself did not pass"; status=1; }; \
	grep -q "^FAIL timing: .*rec_ready" $(VIEWS_BROKEN)/timing/timing.txt \
	  && grep -q "^timing: 1" $(VIEWS_BROKEN)/timing.status || { echo "planted timing: no FAIL at rec_ready"; status=1; }; \
	test $$status -eq 0 && echo "views-check-broken: each planted input fails its own check"; \
	exit $$status
