FIGURES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PYTHON ?= python3
FIGURES_OUT ?= $(FIGURES_ROOT)/build/figures
FIGURES_JOBS ?= 2
FIGURES_SEEDS ?= 2040
FIGURES_REVISION ?= HEAD

.PHONY: figures

# lane, frame start, predictor and row error figures at LANES = 3 and 4
figures:
	$(PYTHON) $(FIGURES_ROOT)/scripts/figures/figures.py --out $(FIGURES_OUT) \
	  --jobs $(FIGURES_JOBS) --seeds $(FIGURES_SEEDS) --revision $(FIGURES_REVISION)
