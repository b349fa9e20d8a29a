TOP_BUILD ?= build/rrm_top
TOP_CONFIG = flow/rrm_top/config.mk
TOP_THREADS = 4
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_LOGS = $(TOP_BUILD)/logs
TOP_REPORTS = $(TOP_BUILD)/reports
TOP_MERGER_VIEWS ?= build/rrm_merger/views
TOP_RTL_DIR ?= rtl
export TOP_BUILD TOP_MERGER_VIEWS

# SYNTHESIS SETTINGS
# The platform sets DONT_USE_CELLS with '=', so the addition must come from the command line.
# DFFHQx4 is the one flop without a scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
  WORK_HOME=$(abspath $(TOP_BUILD))/orfs \
  NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' \
  TOP_RTL_DIR=$(abspath $(TOP_RTL_DIR)) \
  TOP_MERGER_VIEWS=$(abspath $(TOP_MERGER_VIEWS))
TOP_ORFS_RESULTS = $(TOP_BUILD)/orfs/results/asap7/rrm_top/base
TOP_ORFS_REPORTS = $(TOP_BUILD)/orfs/reports/asap7/rrm_top/base

TOP_OPENROAD = openroad -no_init -no_splash -threads $(TOP_THREADS) -exit
TOP_SDC = constraints/rrm_top_func.sdc constraints/rrm_top_func_off.sdc constraints/rrm_top_scan_shift.sdc
TOP_SETUP = flow/scripts/top_setup.tcl
TOP_VIEWS = $(TOP_MERGER_VIEWS)/rrm_merger.lef $(TOP_MERGER_VIEWS)/rrm_merger_ss.lib $(TOP_MERGER_VIEWS)/rrm_merger_ff.lib

# CONTENT STAMPS
# A stamp changes only when the text of its inputs changes, so a fresh checkout with new dates
# reruns nothing that is already built.
define top_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "$(@F): missing input $$file"; exit 1; }; done
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: top-force
top-force:

$(TOP_STAMPS)/synth: top-force
	$(call top_stamp,$(wildcard $(TOP_RTL_DIR)/*.v) $(TOP_CONFIG) constraints/rrm_top_func.sdc $(TOP_VIEWS),$(TOP_DONT_USE))

$(TOP_STAMPS)/floorplan: top-force
	$(call top_stamp,flow/scripts/top_floorplan.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS))

$(TOP_STAMPS)/pdn: top-force
	$(call top_stamp,flow/scripts/top_pdn.tcl $(TOP_SETUP))

$(TOP_STAMPS)/scan: top-force
	$(call top_stamp,flow/scripts/top_scan.tcl $(TOP_SETUP))

$(TOP_STAMPS)/place: top-force
	$(call top_stamp,flow/scripts/top_place.tcl $(TOP_SETUP) $(TOP_SDC))

$(TOP_STAMPS)/groute: top-force
	$(call top_stamp,flow/scripts/top_groute.tcl $(TOP_SETUP))

$(TOP_STAMPS)/grid-early: top-force
	$(call top_stamp,scripts/grid_early.tcl $(TOP_SETUP))

# The global route stage runs in the GUI's offscreen mode, which draws its pictures.

# STAGES
.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-groute top-grid top-early

top-synth: $(TOP_BUILD)/1_synth.v
$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/synth
	@mkdir -p $(TOP_REPORTS)
	rm -rf $(TOP_ORFS_RESULTS) $(TOP_ORFS_REPORTS)
	$(TOP_ORFS) $(abspath $(TOP_ORFS_RESULTS))/1_2_yosys.v
	cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP_REPORTS)/synth_stat.txt
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

top-floorplan: $(TOP_BUILD)/2_floorplan.odb
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_STAMPS)/floorplan
	@mkdir -p $(TOP_LOGS)
	$(TOP_OPENROAD) flow/scripts/top_floorplan.tcl > $(TOP_LOGS)/2_floorplan.log 2>&1 || { tail -30 $(TOP_LOGS)/2_floorplan.log; exit 1; }

top-pdn: $(TOP_BUILD)/3_pdn.odb
$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_STAMPS)/pdn
	$(TOP_OPENROAD) flow/scripts/top_pdn.tcl > $(TOP_LOGS)/3_pdn.log 2>&1 || { tail -30 $(TOP_LOGS)/3_pdn.log; exit 1; }

top-scan: $(TOP_BUILD)/4_scan.odb
$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_STAMPS)/scan
	$(TOP_OPENROAD) flow/scripts/top_scan.tcl > $(TOP_LOGS)/4_scan.log 2>&1 || { tail -30 $(TOP_LOGS)/4_scan.log; exit 1; }

top-place: $(TOP_BUILD)/5_place.odb
$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/4_scan.odb $(TOP_STAMPS)/place
	$(TOP_OPENROAD) flow/scripts/top_place.tcl > $(TOP_LOGS)/5_place.log 2>&1 || { tail -30 $(TOP_LOGS)/5_place.log; exit 1; }

top-groute: $(TOP_BUILD)/6_groute.odb
$(TOP_BUILD)/6_groute.odb: $(TOP_BUILD)/5_place.odb $(TOP_STAMPS)/groute
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(TOP_THREADS) -exit flow/scripts/top_groute.tcl > $(TOP_LOGS)/6_groute.log 2>&1 || { tail -30 $(TOP_LOGS)/6_groute.log; exit 1; }

# Static drop of the top's grid from its bumps, with the top's cells where placement put them.
top-grid: $(TOP_REPORTS)/grid_early.rpt
$(TOP_REPORTS)/grid_early.rpt: $(TOP_BUILD)/5_place.odb $(TOP_STAMPS)/grid-early
	$(TOP_OPENROAD) scripts/grid_early.tcl > $(TOP_LOGS)/grid_early.log 2>&1 || { tail -30 $(TOP_LOGS)/grid_early.log; exit 1; }

top-early: $(TOP_BUILD)/1_synth.v
	@test -f signoff/rrm_top.toml || { echo "top-early: signoff/rrm_top.toml is missing"; exit 1; }
	signoff run signoff/rrm_top.toml -j $(TOP_THREADS) --early $(TOP_BUILD)/1_synth.v --out build/signoff/rrm_top.early
