FORMAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FORMAL_BUILD = $(FORMAL_ROOT)/build/formal
SBY ?= sby

.PHONY: proofs

# each proof runs on the design and once on a variant on which it must fail
proofs: $(FORMAL_BUILD)/trac_sched_landed.sv
	status=0; \
	for job in lane_slot7:slot7 lane_slot7:slot3 sched_readable:original sched_readable:landed; do \
	  proof=$${job%%:*}; task=$${job##*:}; \
	  start=$$(date +%s); \
	  (cd $(FORMAL_ROOT)/formal/$$proof && $(SBY) -f -d $(FORMAL_BUILD)/$$proof-$$task $$proof.sby $$task) \
	    > $(FORMAL_BUILD)/$$proof-$$task.log 2>&1 || status=1; \
	  echo "$$proof $$task: $$(tail -n 1 $(FORMAL_BUILD)/$$proof-$$task.log | sed 's/.*\] //') in $$(( $$(date +%s) - start )) s"; \
	done; exit $$status

# entry 2's readable flag taken without its landed flag, a read before landing
$(FORMAL_BUILD)/trac_sched_landed.sv: $(FORMAL_ROOT)/rtl/trac_sched.sv
	mkdir -p $(FORMAL_BUILD)
	sed "s/(entry_current\[entry\] & entry_landed\[entry\])/(entry_current[entry] \& (entry == 2 ? 1'b1 : entry_landed[entry]))/" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1
