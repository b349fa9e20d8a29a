SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

THREADS ?= 4
SIGNOFF := signoff
FUNCTION_CHECKS ?= lock,design,bench,mutants

.PHONY: all ci model bench function signoff clean-ci

all: ci

-include flow/merger.mk
-include flow/top.mk

# FUNCTION CHECKS
bench:
	$(SIGNOFF) run signoff/rrm_merger.toml -j $(THREADS) --only lock,design,bench --out build/ci/rrm_merger_bench
	$(SIGNOFF) run signoff/rrm_top.toml -j $(THREADS) --only lock,design,bench --out build/ci/rrm_top_bench

function:
	$(SIGNOFF) run signoff/rrm_merger.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/ci/rrm_merger_function
	$(SIGNOFF) run signoff/rrm_top.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/ci/rrm_top_function

# MODEL CHECKING (outside CI)
model:
	bash model/murphi/run.sh

# CONTINUOUS INTEGRATION
ci: function merger-place merger-check merger-early merger-views top-early

# SIGN-OFF
signoff:
	@echo "make signoff: the flow ends at placement, so no routed database or GDS exists yet."
	@echo "It runs the function checks and the early checks of both levels, and no whole signoff run."
	$(MAKE) ci
