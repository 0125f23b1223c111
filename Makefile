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

cases:
	$(PYTHON) model/make_cases.py

test:
	$(PYTHON) -m pytest -q tests
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage --out build/signoff-test -j $(SIGNOFF_CORES)

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff-mutants -j $(SIGNOFF_CORES)

model:
	$(MAKE) -C model/murphi

ci: test mutants place check-placed early

signoff: finish
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES)

clean:
	rm -rf build/flow build/signoff*
