SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CONFIG  := signoff/trac.toml
PYTHON  ?= python3

.PHONY: all test cases bench mutants model ci signoff clean

all: place

include flow/flow.mk
include scripts/power/power.mk
include scripts/xcheck/xcheck.mk
include scripts/scan/scan.mk
include scripts/layout/layout.mk
include scripts/views/views.mk
include scripts/monitor/monitor.mk
include formal/formal.mk
include scripts/figures/figures.mk

cases:
	$(PYTHON) model/make_cases.py

test:
	$(PYTHON) -m pytest -q tests
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage --out build/signoff-test -j $(SIGNOFF_CORES)

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff-mutants -j $(SIGNOFF_CORES)

model:
	$(MAKE) -C model/murphi

ci: test proofs monitor monitor-faults mutants place check-placed early

# the two ECO rounds on the routed database (repair, then sizing on the
# sign-off's extraction of the repaired layout), the sign-off of the result
# with a record, and then the project's own checks on the same layout. Every
# check runs, and the target fails if any fails.
SIGNOFF_VARIANT = $(PNR_VARIANT)/eco/size/eco
SIGNOFF_FLAGS ?= --record

signoff: finish
	$(MAKE) --no-print-directory eco eco-gds
	$(MAKE) --no-print-directory eco-size
	$(MAKE) --no-print-directory eco-last
	status=0; \
	$(SIGNOFF) run $(CONFIG) -D variant=$(SIGNOFF_VARIANT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k scan-shift four-state layout-report scan-en power-final \
	  SCAN_VARIANT=$(SIGNOFF_VARIANT) XCHECK_VARIANT=$(SIGNOFF_VARIANT) \
	  LAYOUT_VARIANT=$(SIGNOFF_VARIANT) POWER_VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff*
