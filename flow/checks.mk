CHECKS_BUILD = build/own_checks
CHECKS_DEV = $(CHECKS_BUILD)/dev
CHECKS_STA = sta -no_init -no_splash -threads 4 -exit
FLAT_MODES = func func_off scan_shift
FLAT_CORNERS = SS FF
FLAT_MODE ?= func
FLAT_CORNER ?= SS

.PHONY: flat-timing flat-timing-dev flat-timing-bad idle-power idle-power-dev idle-power-bad
.PHONY: slvt-share slvt-share-bad own-checks own-checks-bad

# DEVELOPMENT DATA
# Until the top is routed, the development runs take its netlist and placement-estimated
# parasitics from the last database it has. They give figures, never a verdict. The database is
# no prerequisite, so that these targets never start a stage of the top's flow.
CHECKS_DEV_DB ?= build/rrm_top/6_groute.odb

.PHONY: checks-dev-data
checks-dev-data:
	@mkdir -p $(CHECKS_DEV)
	@test -f $(CHECKS_DEV_DB) || { echo "FAIL missing $(CHECKS_DEV_DB)"; exit 1; }
	printf '%s\n' 'source flow/scripts/top_setup.tcl' 'load_top_db $(CHECKS_DEV_DB)' \
	  'estimate_parasitics -placement -spef_file $(CHECKS_DEV)/rrm_top.spef' \
	  'write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(CHECKS_DEV)/rrm_top.v' > $(CHECKS_DEV)/write_top.tcl
	openroad -no_init -no_splash -threads 2 -exit $(CHECKS_DEV)/write_top.tcl > $(CHECKS_DEV)/write_top.log 2>&1 || { tail -20 $(CHECKS_DEV)/write_top.log; exit 1; }

# FLAT TIMING
# One session for each mode and corner, all run before the verdict.
flat-timing:
	@mkdir -p $(CHECKS_BUILD)/flat
	@failed=""; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(CHECKS_BUILD)/flat/$${mode}_$${corner}.log; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner $(CHECKS_STA) scripts/flat_timing.tcl > $$log 2>&1 || failed="$$failed $${mode}_$${corner}"; \
	    grep -E '^(FAIL|setup:|hold:|flat_timing:)' $$log || true; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "flat-timing: failed$$failed"; exit 1; fi

flat-timing-dev: checks-dev-data
	@mkdir -p $(CHECKS_BUILD)/flat
	status=0; \
	FLAT_DEVELOPMENT=1 FLAT_TOP_NETLIST=$(CHECKS_DEV)/rrm_top.v FLAT_TOP_SPEF=$(CHECKS_DEV)/rrm_top.spef \
	FLAT_MODE=$(FLAT_MODE) FLAT_CORNER=$(FLAT_CORNER) \
	  $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat/dev_$(FLAT_MODE)_$(FLAT_CORNER).log 2>&1 || status=$$?; \
	grep -E '^(FAIL|setup:|hold:|parasitics:|flat_timing:)' $(CHECKS_BUILD)/flat/dev_$(FLAT_MODE)_$(FLAT_CORNER).log || true; \
	grep -q "^flat_timing: $(FLAT_MODE) $(FLAT_CORNER): " $(CHECKS_BUILD)/flat/dev_$(FLAT_MODE)_$(FLAT_CORNER).log; \
	test $$status -ne 0

# The tightened clock must fail on setup slack, a clock gate cut in scan shift on unconstrained
# endpoints, and a missing SPEF before anything is read. A register without its clock in func_off
# must fail on the one scan input it leaves without an arrival, while the endpoints that case
# analysis holds are still counted apart. With FLAT_DEVELOPMENT=1 the first three cases run on
# the development data.
flat-timing-bad: $(if $(FLAT_DEVELOPMENT),checks-dev-data)
	@mkdir -p $(CHECKS_BUILD)/flat
	! FLAT_CASE=tests/cases/flat_tight_clock.sdc FLAT_MODE=func FLAT_CORNER=SS \
	  $(if $(FLAT_DEVELOPMENT),FLAT_DEVELOPMENT=1 FLAT_TOP_NETLIST=$(CHECKS_DEV)/rrm_top.v FLAT_TOP_SPEF=$(CHECKS_DEV)/rrm_top.spef) \
	  $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat/bad_tight_clock.log 2>&1
	grep -q '^FAIL setup slack' $(CHECKS_BUILD)/flat/bad_tight_clock.log
	! FLAT_CASE=tests/cases/flat_cut_gate.sdc FLAT_MODE=scan_shift FLAT_CORNER=SS \
	  $(if $(FLAT_DEVELOPMENT),FLAT_DEVELOPMENT=1 FLAT_TOP_NETLIST=$(CHECKS_DEV)/rrm_top.v FLAT_TOP_SPEF=$(CHECKS_DEV)/rrm_top.spef) \
	  $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat/bad_cut_gate.log 2>&1
	grep -q '^FAIL .* unconstrained endpoints' $(CHECKS_BUILD)/flat/bad_cut_gate.log
	! FLAT_CASE=tests/cases/flat_clockless_register.sdc FLAT_MODE=func_off FLAT_CORNER=SS \
	  $(if $(FLAT_DEVELOPMENT),FLAT_DEVELOPMENT=1 FLAT_TOP_NETLIST=$(CHECKS_DEV)/rrm_top.v FLAT_TOP_SPEF=$(CHECKS_DEV)/rrm_top.spef) \
	  $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat/bad_clockless_register.log 2>&1
	grep -q '^held endpoints: [1-9]' $(CHECKS_BUILD)/flat/bad_clockless_register.log
	# The endpoint is the scan input after timer_q[0] in its chain, which the stitching of each
	# pass decides (timer_q[1] in the seventh pass, u_axi_regs.down_timeout_q[3] in the thirteenth).
	grep -qE '^[^ ]+/SI$$' $(CHECKS_BUILD)/flat/bad_clockless_register.log
	grep -q '^FAIL 1 unconstrained endpoints' $(CHECKS_BUILD)/flat/bad_clockless_register.log
	! FLAT_MERGER_SPEF=$(CHECKS_BUILD)/flat/missing.spef $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat/bad_missing.log 2>&1
	grep -q '^FAIL missing input' $(CHECKS_BUILD)/flat/bad_missing.log

# IDLE POWER
# The partition, the top, then the total from both, each run even when an earlier one failed.
idle-power:
	status=0; \
	POWER_BUILD=$(CHECKS_BUILD)/power bash scripts/idle_power.sh merger || status=1; \
	POWER_BUILD=$(CHECKS_BUILD)/power bash scripts/idle_power.sh top || status=1; \
	POWER_BUILD=$(CHECKS_BUILD)/power bash scripts/idle_power.sh total || status=1; \
	exit $$status

idle-power-dev: checks-dev-data
	status=0; \
	POWER_BUILD=$(CHECKS_BUILD)/power_dev bash scripts/idle_power.sh merger || status=$$?; \
	POWER_BUILD=$(CHECKS_BUILD)/power_dev POWER_DEVELOPMENT=1 TOP_NETLIST=$(CHECKS_DEV)/rrm_top.v \
	  POWER_DEVELOPMENT_SPEF=$(CHECKS_DEV)/rrm_top.spef bash scripts/idle_power.sh top || status=$$?; \
	POWER_BUILD=$(CHECKS_BUILD)/power_dev bash scripts/idle_power.sh total || status=$$?; \
	test $$status -ne 0

# The idle run with every clock gate held open must fail.
idle-power-bad:
	@mkdir -p $(CHECKS_BUILD)
	! POWER_BUILD=$(CHECKS_BUILD)/power_bad bash scripts/idle_power.sh merger tests/cases/idle_cg_force.args > $(CHECKS_BUILD)/power_bad.log 2>&1
	grep -q '^FAIL idle power is' $(CHECKS_BUILD)/power_bad.log
	! POWER_BUILD=tests/cases/idle_total_incomplete bash scripts/idle_power.sh total > $(CHECKS_BUILD)/power_total_bad.log 2>&1
	grep -q '^FAIL total: .* holds no complete run' $(CHECKS_BUILD)/power_total_bad.log

# SLVT SHARE
slvt-share:
	python3 scripts/slvt_share.py build/rrm_merger/6_final.v build/rrm_top/6_final.v

slvt-share-bad:
	@mkdir -p $(CHECKS_BUILD)
	! python3 scripts/slvt_share.py tests/cases/slvt_heavy.v > $(CHECKS_BUILD)/slvt_heavy.log 2>&1
	grep -q '^FAIL rrm_merger SLVT share' $(CHECKS_BUILD)/slvt_heavy.log

# ISOLATION CLAMPS
# The final top with its placement, then spoilt copies that must each add exactly one failing pin.
.PHONY: clamps
clamps:
	CLAMPS_BUILD=$(CHECKS_BUILD)/clamps bash tests/check_clamps_test.sh build/rrm_top/6_final.v build/rrm_top/6_final.def

own-checks: flat-timing idle-power slvt-share clamps

own-checks-bad: flat-timing-bad idle-power-bad slvt-share-bad
