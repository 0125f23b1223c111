RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300
BUILD ?= ../../build/murphi

# runs that must pass
PASS := messages messages_short pipeline pipeline_live

# runs on a documented or bad rule that must fail with the given check
FAIL := messages_row_rule messages_fill_rule pipeline_drop_timing \
        pipeline_half_share pipeline_slot_rate pipeline_lane_abort

no_liveness := /^liveness/,/;$$/d

messages.sed := s/^  SHORT_ROWS: true;/  SHORT_ROWS: false;/;$(no_liveness)
messages_short.sed := s/^  STARS: 2;/  STARS: 1;/;$(no_liveness)
messages_row_rule.sed := s/^  STARS: 2;/  STARS: 1;/;s/^  DROP_ANY_LATER_ROW: true;/  DROP_ANY_LATER_ROW: false;/;$(no_liveness)
messages_fill_rule.sed := s/^  STARS: 2;/  STARS: 1;/;s/^  FILL_FRAME_CHECK: true;/  FILL_FRAME_CHECK: false;/;$(no_liveness)
pipeline.sed := $(no_liveness)
pipeline_live.sed := s/^  STARS: 2;/  STARS: 1;/
pipeline_drop_timing.sed := s/^  DROP_BYPASS: true;/  DROP_BYPASS: false;/;$(no_liveness)
pipeline_half_share.sed := s/^  SHARE_HALF_LANDED: false;/  SHARE_HALF_LANDED: true;/;$(no_liveness)
pipeline_slot_rate.sed := s/^  SLOT_EVERY_SECOND: false;/  SLOT_EVERY_SECOND: true;/;$(no_liveness)
pipeline_lane_abort.sed := s/^  STARS: 2;/  STARS: 1;/;s/^  ABORT_FREES_LANE: true;/  ABORT_FREES_LANE: false;/

data_check := slab data not from the rows of the window
messages_row_rule.expect := $(data_check)
messages_fill_rule.expect := $(data_check)
pipeline_drop_timing.expect := $(data_check)
pipeline_half_share.expect := $(data_check)
pipeline_slot_rate.expect := no read slot for two cycles
pipeline_lane_abort.expect := liveness property "every window ends" violated

.PHONY: all $(PASS) $(FAIL) clean

all: $(PASS) $(FAIL)

$(BUILD):
	mkdir -p $@

# the verifier exits 0 only when it found no error; 124 is the time limit
$(PASS) $(FAIL): | $(BUILD)
	sed -e '$($@.sed)' $(firstword $(subst _, ,$@)).m > $(BUILD)/$@.m
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off --set-capacity 2000000000 \
	  --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@rc=0; /usr/bin/time -f 'time %e s, memory %M KB' timeout $(LIMIT) $(BUILD)/$@ \
	  > $(BUILD)/$@.log 2>&1 || rc=$$?; \
	grep -v '^[[:space:]]*thread' $(BUILD)/$@.log | grep -E 'states,|time .* s,' | sed 's/^[[:space:]]*/$@: /'; \
	if [ $$rc -eq 124 ]; then echo "$@: FAIL, past $(LIMIT) s"; exit 1; fi; \
	if [ -n '$($@.expect)' ]; then \
	  if [ $$rc -ne 0 ] && grep -qF '$($@.expect)' $(BUILD)/$@.log; then \
	    echo '$@: fails as expected ($($@.expect))'; \
	  else grep -A2 'error trace for' $(BUILD)/$@.log; echo '$@: FAIL, expected $($@.expect)'; exit 1; fi; \
	elif [ $$rc -eq 0 ] && grep -q 'No error found' $(BUILD)/$@.log; then echo "$@: pass"; \
	else grep -A2 'error trace for' $(BUILD)/$@.log; echo "$@: FAIL"; exit 1; fi

clean:
	rm -rf $(BUILD)
