SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

THREADS ?= 4
SIGNOFF := signoff
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: all ci model bench function signoff clean-ci

all: ci

-include flow/merger.mk
-include flow/top.mk
-include flow/checks.mk
-include flow/handoff.mk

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

# MUTANT PROOF (outside CI)
# Mutant 31 of the partition survives the bench. The induction shows that it cannot change the
# ingress buffer's outputs, and the same mutation on bit 1 must give a counterexample.
.PHONY: mutant-proof
mutant-proof:
	bash tests/formal/mutant_31.sh 0
	mkdir -p build/mutant31
	! bash tests/formal/mutant_31.sh 1 > build/mutant31/bit1.txt
	cat build/mutant31/bit1.txt
	grep -q "bit 1 counterexample, in_ready differs in cycle [0-9]" build/mutant31/bit1.txt

# TOP FLOORPLAN CHECK
.PHONY: top-check check-cases

top-check: build/rrm_top/2_floorplan.odb
	openroad -no_init -no_splash -exit scripts/check_top_floorplan.tcl

# Each own check must fail on its known-bad case.
check-cases: build/rrm_merger/5_place.odb build/rrm_top/2_floorplan.odb
	mkdir -p build/ci
	! MERGER_CHECK_CASE=tests/cases/merger_bad_floorplan.tcl openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > build/ci/merger_bad_floorplan.log 2>&1
	grep -q "check_floorplan: 3 failures" build/ci/merger_bad_floorplan.log
	! TOP_CHECK_CASE=tests/cases/top_bad_floorplan.tcl openroad -no_init -no_splash -exit scripts/check_top_floorplan.tcl > build/ci/top_bad_floorplan.log 2>&1
	grep -q "check_top_floorplan: 3 failures" build/ci/top_bad_floorplan.log
	bash tests/check_clamps_test.sh build/rrm_top/1_synth.v

# CONTINUOUS INTEGRATION
CI_STAGES = function merger-place merger-check merger-early merger-views top-early top-floorplan top-check check-cases

.PHONY: print-ci-stages
print-ci-stages:
	@echo $(CI_STAGES)

ci: $(CI_STAGES)

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each, and the own scripts.
# The build steps stop at the first failure. The checks all run, and the target fails at the end
# if any of them failed.
SIGNOFF_CHECKS = merger-scan-sim merger-signoff fourstate equivalence top-scan-sim fourstate-final top-signoff own-checks own-checks-bad

.PHONY: fourstate
fourstate:
	bash tests/fourstate/run.sh

# BUFFER EQUIVALENCE (outside CI)
# The top's two-entry buffers and release arbiter against their earlier copies, and planted
# errors that each comparison must catch.
.PHONY: equivalence
equivalence:
	bash tests/equivalence/run.sh

signoff:
	$(MAKE) function
	$(MAKE) merger-gds merger-final-views
	$(MAKE) top-gds
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"
