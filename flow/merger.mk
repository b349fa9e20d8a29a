MERGER_BUILD ?= build/rrm_merger
MERGER_CONFIG = flow/rrm_merger/config.mk
MERGER_THREADS = 4
MERGER_STAMPS = $(MERGER_BUILD)/stamps
MERGER_REPORTS = $(MERGER_BUILD)/reports
MERGER_LOGS = $(MERGER_BUILD)/logs

# SYNTHESIS SETTINGS
# The platform sets DONT_USE_CELLS with '=', so the addition must come from the command line.
# DFFHQx4 is the one flop without a scan twin.
MERGER_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
MERGER_VARIANT ?= base

# BUF_DEPTH=N sets the parameter by chparam, for a cell count in a build folder of its own
# (MERGER_BUILD=...). The RTL default is left as written.
MERGER_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(MERGER_CONFIG)) \
  WORK_HOME=$(abspath $(MERGER_BUILD))/orfs \
  FLOW_VARIANT=$(MERGER_VARIANT) \
  NUM_CORES=$(MERGER_THREADS) \
  DONT_USE_CELLS='$(MERGER_DONT_USE)' \
  $(if $(BUF_DEPTH),VERILOG_TOP_PARAMS='BUF_DEPTH $(BUF_DEPTH)') \
  $(if $(MERGER_RTL_DIR),MERGER_RTL_DIR=$(abspath $(MERGER_RTL_DIR)))
MERGER_ORFS_RESULTS = $(MERGER_BUILD)/orfs/results/asap7/rrm_merger/$(MERGER_VARIANT)
MERGER_ORFS_REPORTS = $(MERGER_BUILD)/orfs/reports/asap7/rrm_merger/$(MERGER_VARIANT)
MERGER_RTL = $(shell $(MERGER_ORFS) -s print-VERILOG_FILES | sed 's/^VERILOG_FILES: //')

MERGER_OPENROAD = openroad -no_init -no_splash -threads $(MERGER_THREADS) -exit
MERGER_SDC = constraints/rrm_merger_func.sdc constraints/rrm_merger_scan_shift.sdc
MERGER_SETUP = flow/scripts/merger_setup.tcl

# A stage writes its log under logs/ and shows the end of it when it fails. The old database
# goes first, so a failed stage leaves nothing that a later make would take as built.
define merger_run
	@mkdir -p $(MERGER_LOGS)
	rm -f $@
	$(2) MERGER_BUILD=$(MERGER_BUILD) $(MERGER_OPENROAD) $(1) > $(MERGER_LOGS)/$(3).log 2>&1 || { tail -30 $(MERGER_LOGS)/$(3).log; exit 1; }
endef

# CONTENT STAMPS
# A stamp file changes only when the text of its inputs changes, so a fresh checkout with new
# dates reruns nothing that is already built.
define merger_stamp
	@mkdir -p $(@D)
	$(if $(strip $(1)),,$(error $(@F): no input files))
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: merger-force
merger-force:

$(MERGER_STAMPS)/synth: merger-force
	$(call merger_stamp,$(MERGER_RTL) $(MERGER_CONFIG) constraints/rrm_merger_func.sdc,$(MERGER_DONT_USE) $(BUF_DEPTH))

$(MERGER_STAMPS)/floorplan: merger-force
	$(call merger_stamp,flow/scripts/merger_floorplan.tcl $(MERGER_SETUP) $(MERGER_SDC))

$(MERGER_STAMPS)/pdn: merger-force
	$(call merger_stamp,flow/scripts/merger_pdn.tcl $(MERGER_SETUP))

$(MERGER_STAMPS)/scan: merger-force
	$(call merger_stamp,flow/scripts/merger_scan.tcl $(MERGER_SETUP))

$(MERGER_STAMPS)/place: merger-force
	$(call merger_stamp,flow/scripts/merger_place.tcl $(MERGER_SETUP) $(MERGER_SDC))

$(MERGER_STAMPS)/views: merger-force
	$(call merger_stamp,flow/scripts/merger_views.tcl $(MERGER_SETUP) $(MERGER_SDC))

# STAGES
.PHONY: merger-synth merger-floorplan merger-pdn merger-scan merger-place merger-views merger-early merger-check

merger-synth: $(MERGER_BUILD)/1_synth.v
$(MERGER_BUILD)/1_synth.v: $(MERGER_STAMPS)/synth
	@mkdir -p $(MERGER_REPORTS)
	rm -rf $(MERGER_ORFS_RESULTS) $(MERGER_ORFS_REPORTS)
	$(MERGER_ORFS) $(abspath $(MERGER_ORFS_RESULTS))/1_2_yosys.v
	cp $(MERGER_ORFS_REPORTS)/synth_stat.txt $(MERGER_REPORTS)/synth_stat$(if $(BUF_DEPTH),_depth$(BUF_DEPTH)).txt
	cp $(MERGER_ORFS_RESULTS)/1_2_yosys.v $@

merger-floorplan: $(MERGER_BUILD)/2_floorplan.odb
$(MERGER_BUILD)/2_floorplan.odb: $(MERGER_BUILD)/1_synth.v $(MERGER_STAMPS)/floorplan
	$(call merger_run,flow/scripts/merger_floorplan.tcl,,2_floorplan)

merger-pdn: $(MERGER_BUILD)/3_pdn.odb
$(MERGER_BUILD)/3_pdn.odb: $(MERGER_BUILD)/2_floorplan.odb $(MERGER_STAMPS)/pdn
	$(call merger_run,flow/scripts/merger_pdn.tcl,,3_pdn)

merger-scan: $(MERGER_BUILD)/4_scan.odb
$(MERGER_BUILD)/4_scan.odb: $(MERGER_BUILD)/3_pdn.odb $(MERGER_STAMPS)/scan
	$(call merger_run,flow/scripts/merger_scan.tcl,,4_scan)

merger-place: $(MERGER_BUILD)/5_place.odb
$(MERGER_BUILD)/5_place.odb: $(MERGER_BUILD)/4_scan.odb $(MERGER_STAMPS)/place
	$(call merger_run,flow/scripts/merger_place.tcl,,5_place)

# One session a corner: with both loaded, the fast view gets the slow clock-to-output.
merger-views: $(MERGER_BUILD)/views/rrm_merger.lef $(MERGER_BUILD)/views/rrm_merger_ss.lib $(MERGER_BUILD)/views/rrm_merger_ff.lib
$(MERGER_BUILD)/views/rrm_merger.lef: $(MERGER_BUILD)/views/rrm_merger_ss.lib
$(MERGER_BUILD)/views/rrm_merger_ss.lib: $(MERGER_BUILD)/5_place.odb $(MERGER_STAMPS)/views
	$(call merger_run,flow/scripts/merger_views.tcl,MERGER_CORNER=SS,views_ss)
$(MERGER_BUILD)/views/rrm_merger_ff.lib: $(MERGER_BUILD)/5_place.odb $(MERGER_STAMPS)/views
	$(call merger_run,flow/scripts/merger_views.tcl,MERGER_CORNER=FF,views_ff)

merger-early: $(MERGER_BUILD)/5_place.odb
	@test -f signoff/rrm_merger.toml || { echo "merger-early: signoff/rrm_merger.toml is missing"; exit 1; }
	signoff run signoff/rrm_merger.toml -j $(MERGER_THREADS) --early $(MERGER_BUILD)/5_place.odb --out build/signoff/rrm_merger.early

merger-check: $(MERGER_BUILD)/5_place.odb
	MERGER_BUILD=$(MERGER_BUILD) $(MERGER_OPENROAD) scripts/check_floorplan.tcl
