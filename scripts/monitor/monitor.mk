MONITOR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MONITOR_SCRIPTS = $(MONITOR_ROOT)/scripts/monitor
MONITOR_JOBS ?= 8
# runs too long for the sign-off's bench, repeated here only
MONITOR_EXTRA ?= +test=saturation
MONITOR_FAULTS = $(shell $(PYTHON) -c "import sys; sys.path.insert(0, '$(MONITOR_SCRIPTS)'); import faults; print(' '.join(sorted(faults.FAULTS)))")

.PHONY: monitor monitor-faults

# every bench run with the internal monitors bound into the core
monitor:
	$(PYTHON) $(MONITOR_SCRIPTS)/monitor.py --jobs $(MONITOR_JOBS) $(foreach run,$(MONITOR_EXTRA),--extra $(run))

# each planted fault must make a monitor fail
monitor-faults:
	test -n "$(MONITOR_FAULTS)"
	mkdir -p $(MONITOR_ROOT)/build/monitor
	status=0; for fault in $(MONITOR_FAULTS); do \
	  log=$(MONITOR_ROOT)/build/monitor/fault-$$fault.log; \
	  $(PYTHON) $(MONITOR_SCRIPTS)/monitor.py --jobs $(MONITOR_JOBS) --fault $$fault > $$log 2>&1 || status=1; \
	  tail -n 1 $$log; \
	done; exit $$status
