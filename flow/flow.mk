PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PNR_WORK ?= $(PNR_ROOT)/build/flow
PNR_VARIANT ?= base
PNR_CORES ?= 8
PNR_ARGS ?=
PNR_PLATFORM = $(PNR_FLOW_HOME)/platforms/ihp-sg13g2
PNR_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
PNR_RESULTS = $(PNR_WORK)/results/ihp-sg13g2/trac/$(PNR_VARIANT)
PNR_REPORTS = $(PNR_WORK)/reports/ihp-sg13g2/trac/$(PNR_VARIANT)
PNR_LOGS = $(PNR_WORK)/logs/ihp-sg13g2/trac/$(PNR_VARIANT)
PNR_PLACED = $(PNR_RESULTS)/3_3_place_gp.odb
PNR_PYTHON ?= python3
PNR_ORFS = $(MAKE) --no-print-directory -C $(PNR_FLOW_HOME) \
  DESIGN_CONFIG=$(PNR_ROOT)/flow/config.mk WORK_HOME=$(PNR_WORK) \
  FLOW_VARIANT=$(PNR_VARIANT) NUM_CORES=$(PNR_CORES) $(PNR_ARGS)
PNR_BANK = RM_IHPSG13_1P_256x48_c2_bm_bist

.PHONY: synth floorplan place check-flow check-placed early

PNR_BANK_VIEWS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(PNR_WORK)/views/$(PNR_BANK)_$(corner).lib)

$(PNR_WORK)/views/%.lib: $(PNR_PLATFORM)/lib/%.lib
	mkdir -p $(dir $@)
	sed -E 's/max_capacitance( *): *"6\.4e-14"/max_capacitance\1: 0.064/' $< > $@
	test "$$(grep -c 'max_capacitance *: 0.064' $@)" -gt 0

define pnr_synth
$(PNR_ORFS) clean_synth
$(PNR_ORFS) synth
$(PNR_PYTHON) $(PNR_ROOT)/flow/unit_cells.py $(PNR_REPORTS)/synth_stat_units.json \
  --lib $(PNR_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib > $(PNR_REPORTS)/synth_units.txt
cat $(PNR_REPORTS)/synth_units.txt
endef

define pnr_floorplan
cp $(PNR_ROOT)/constraints/trac_flow.sdc $(PNR_RESULTS)/1_synth.sdc
$(PNR_PYTHON) $(PNR_ROOT)/flow/size_floorplan.py --stat $(PNR_REPORTS)/synth_stat.json \
  --lib $(PNR_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --lef $(PNR_PLATFORM)/lef/$(PNR_BANK).lef --config $(PNR_ROOT)/flow/config.mk \
  --out $(PNR_RESULTS)/floorplan_size.sh > $(PNR_REPORTS)/floorplan_size.txt
cat $(PNR_REPORTS)/floorplan_size.txt
. $(PNR_RESULTS)/floorplan_size.sh && \
  $(PNR_ORFS) do-floorplan DIE_AREA="$$DIE_AREA" CORE_AREA="$$CORE_AREA"
endef

# the flow's own checks on the placed database, one session per mode
define pnr_check_flow
for sdc in trac_flow trac_func trac_shift; do \
  PLACED_ODB=$(PNR_PLACED) CHECK_SDC=$(PNR_ROOT)/constraints/$$sdc.sdc \
    $(PNR_ORFS) run RUN_SCRIPT=$(PNR_ROOT)/flow/check_stage.tcl RUN_LOG_NAME_STEM=3_check_$$sdc \
    > /dev/null 2>&1; status=$$?; \
  grep -E "^(check|FAIL|\[ERROR|Error)" $(PNR_LOGS)/3_check_$$sdc.log; \
  test $$status -eq 0 || { echo "check_stage failed with $$sdc.sdc, see $(PNR_LOGS)/3_check_$$sdc.log"; exit 1; }; \
done
endef

synth: $(PNR_BANK_VIEWS)
	$(pnr_synth)

$(PNR_RESULTS)/1_synth.odb: | $(PNR_BANK_VIEWS)
	$(pnr_synth)

floorplan: | $(PNR_RESULTS)/1_synth.odb $(PNR_BANK_VIEWS)
	$(pnr_floorplan)

$(PNR_RESULTS)/2_floorplan.odb: | $(PNR_RESULTS)/1_synth.odb $(PNR_BANK_VIEWS)
	$(pnr_floorplan)

define pnr_place
$(PNR_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
$(pnr_check_flow)
endef

place: | $(PNR_RESULTS)/2_floorplan.odb $(PNR_BANK_VIEWS)
	$(pnr_place)

$(PNR_PLACED): | $(PNR_RESULTS)/2_floorplan.odb $(PNR_BANK_VIEWS)
	$(pnr_place)

check-flow:
	$(pnr_check_flow)

check-placed:
	cd $(PNR_ROOT) && $(PNR_PYTHON) scripts/check_placed.py --odb $(PNR_PLACED) --config flow/config.mk

early:
	cd $(PNR_ROOT) && $(or $(SIGNOFF),signoff) run signoff/trac.toml --early $(PNR_PLACED) \
	  --out build/signoff-early -j $(PNR_CORES)

# stages after placement, each restarting from the database of the one before
.PHONY: cts check-scan global-route detailed-route route finish eco

define pnr_cts
$(PNR_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
cat $(PNR_REPORTS)/scan_chains.txt $(PNR_REPORTS)/4_cts_timing.txt
$(pnr_check_scan)
endef

# chains traced on the clock-tree database against the stitch's own order
define pnr_check_scan
SCAN_ODB=$(PNR_RESULTS)/4_cts.odb SCAN_ORDER=$(PNR_REPORTS)/scan_chains_order.txt \
  $(PNR_ORFS) run RUN_SCRIPT=$(PNR_ROOT)/flow/check_scan.tcl RUN_LOG_NAME_STEM=4_check_scan > /dev/null 2>&1; status=$$?; \
grep -E "^(check|FAIL|\[ERROR|Error)" $(PNR_LOGS)/4_check_scan.log; \
test $$status -eq 0 || { echo "check_scan failed, see $(PNR_LOGS)/4_check_scan.log"; exit 1; }
endef

define pnr_global_route
$(PNR_ORFS) do-5_1_grt
sed -n '/Final congestion report/,/^Total/p' $(PNR_LOGS)/5_1_grt.log
cat $(PNR_REPORTS)/5_1_grt_timing.txt
endef

define pnr_detailed_route
$(PNR_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
endef

cts: | $(PNR_PLACED) $(PNR_BANK_VIEWS)
	$(pnr_cts)

$(PNR_RESULTS)/4_cts.odb: | $(PNR_PLACED) $(PNR_BANK_VIEWS)
	$(pnr_cts)

check-scan:
	$(pnr_check_scan)

global-route: | $(PNR_RESULTS)/4_cts.odb
	$(pnr_global_route)

$(PNR_RESULTS)/5_1_grt.odb: | $(PNR_RESULTS)/4_cts.odb
	$(pnr_global_route)

detailed-route: | $(PNR_RESULTS)/5_1_grt.odb
	$(pnr_detailed_route)

route: | $(PNR_RESULTS)/4_cts.odb
	$(pnr_global_route)
	$(pnr_detailed_route)

$(PNR_RESULTS)/5_route.odb: | $(PNR_RESULTS)/4_cts.odb
	$(pnr_global_route)
	$(pnr_detailed_route)

define pnr_finish
$(PNR_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
PLACED_ODB=$(PNR_RESULTS)/6_final.odb IMAGE=$(PNR_WORK)/trac_$(PNR_VARIANT)_routed.png QT_QPA_PLATFORM=offscreen \
  $(PNR_ORFS) run RUN_SCRIPT=$(PNR_ROOT)/flow/image.tcl RUN_LOG_NAME_STEM=6_image
endef

finish: | $(PNR_RESULTS)/5_route.odb
	$(pnr_finish)

$(PNR_RESULTS)/6_final.odb: | $(PNR_RESULTS)/5_route.odb
	$(pnr_finish)

# incremental repair on the routed database, written as 7_eco.odb, then
# rounds of antenna repair, each in a session of its own. ECO_MODE=repair
# (the first round) repairs slew, capacitance, setup and hold and buffers
# bank pins; ECO_MODE=size, run on the first round's result
# (PNR_VARIANT=VARIANT/eco), only sizes cells and swaps pins on setup paths.
.PHONY: eco-gds eco-size eco-last
PNR_ECO_ROUNDS = 3
ECO_MODE ?= repair

# the repair reads the sign-off's own parasitics of the routed database, in a
# folder of each variant's own, since a run empties its folder
PNR_ECO_PARASITICS = $(PNR_ROOT)/build/signoff-parasitics-$(subst /,-,$(PNR_VARIANT))

eco:
	test -f $(PNR_RESULTS)/6_final.odb || { echo "eco: $(PNR_RESULTS)/6_final.odb not found"; exit 1; }
	rm -f $(PNR_RESULTS)/7_eco.odb $(PNR_RESULTS)/7_eco.sdc
	cd $(PNR_ROOT) && $(or $(SIGNOFF),signoff) run signoff/trac.toml --only parasitics \
	  -D variant=$(PNR_VARIANT) --out $(PNR_ECO_PARASITICS) -j $(PNR_CORES)
	ECO_MODE=$(ECO_MODE) ECO_PARASITICS=$(PNR_ECO_PARASITICS)/parasitics \
	  $(PNR_ORFS) run RUN_SCRIPT=$(PNR_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco
	for round in $$(seq $(PNR_ECO_ROUNDS)); do \
	  ECO_STEP=antenna ECO_ROUND=$$round ECO_ROUNDS=$(PNR_ECO_ROUNDS) $(PNR_ORFS) run \
	    RUN_SCRIPT=$(PNR_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco_antenna_$$round || exit 1; \
	done
	@echo "before:"; cat $(PNR_REPORTS)/7_eco_before_timing.txt
	@echo "after:"; cat $(PNR_REPORTS)/7_eco_timing.txt

# the repaired database becomes the filled database of a variant nested in
# this one, $(PNR_VARIANT)/eco, so that the flow's final report and stream run
# on it unchanged and the 6_final files of this variant stay as they were. The
# synthesis netlist goes along for the sign-off (-D variant=$(PNR_VARIANT)/eco).
PNR_ECO_VARIANT = $(PNR_VARIANT)/$(if $(filter size,$(ECO_MODE)),size,eco)
PNR_ECO_RESULTS = $(PNR_WORK)/results/ihp-sg13g2/trac/$(PNR_ECO_VARIANT)
PNR_ECO_ORFS = $(MAKE) --no-print-directory -C $(PNR_FLOW_HOME) \
  DESIGN_CONFIG=$(PNR_ROOT)/flow/config.mk WORK_HOME=$(PNR_WORK) \
  FLOW_VARIANT=$(PNR_ECO_VARIANT) NUM_CORES=$(PNR_CORES) $(PNR_ARGS)

eco-gds:
	test -f $(PNR_RESULTS)/7_eco.odb || { echo "eco-gds: $(PNR_RESULTS)/7_eco.odb not found, run make eco first"; exit 1; }
	mkdir -p $(PNR_ECO_RESULTS)
	rm -f $(PNR_ECO_RESULTS)/6_*
	cp $(PNR_RESULTS)/7_eco.odb $(PNR_ECO_RESULTS)/6_1_fill.odb
	cp $(PNR_RESULTS)/7_eco.sdc $(PNR_ECO_RESULTS)/6_1_fill.sdc
	cp $(PNR_RESULTS)/7_eco.sdc $(PNR_ECO_RESULTS)/6_final.sdc
	cp $(PNR_RESULTS)/1_2_yosys.v $(PNR_ECO_RESULTS)/1_2_yosys.v
	$(PNR_ECO_ORFS) do-6_report do-gds
	test -s $(PNR_ECO_RESULTS)/6_final.gds

# the sizing round on the first round's result, written as VARIANT/eco/size
eco-size:
	$(MAKE) --no-print-directory eco eco-gds PNR_VARIANT=$(PNR_VARIANT)/eco ECO_MODE=size

# a last repair round on the sign-off's extraction of the sized result,
# written as VARIANT/eco/size/eco. The first round repairs hold on the global
# router's estimate of the nets that it changes, and on r32 two bank data
# pins came out 10 ps short at the sign-off, which the sizing round, adding
# no buffer, left. With nothing to repair the round makes no edit.
eco-last:
	$(MAKE) --no-print-directory eco eco-gds PNR_VARIANT=$(PNR_VARIANT)/eco/size ECO_MODE=repair
