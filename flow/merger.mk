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
merger-views: $(MERGER_BUILD)/views/rrm_merger.lef $(MERGER_BUILD)/views/rrm_merger_ss.lib $(MERGER_BUILD)/views/rrm_merger_tt.lib $(MERGER_BUILD)/views/rrm_merger_ff.lib
$(MERGER_BUILD)/views/rrm_merger.lef: $(MERGER_BUILD)/views/rrm_merger_ss.lib
$(MERGER_BUILD)/views/rrm_merger_ss.lib: $(MERGER_BUILD)/5_place.odb $(MERGER_STAMPS)/views
	$(call merger_run,flow/scripts/merger_views.tcl,MERGER_CORNER=SS,views_ss)
$(MERGER_BUILD)/views/rrm_merger_ff.lib: $(MERGER_BUILD)/5_place.odb $(MERGER_STAMPS)/views
	$(call merger_run,flow/scripts/merger_views.tcl,MERGER_CORNER=FF,views_ff)
$(MERGER_BUILD)/views/rrm_merger_tt.lib: $(MERGER_BUILD)/5_place.odb $(MERGER_STAMPS)/views
	$(call merger_run,flow/scripts/merger_views.tcl,MERGER_CORNER=TT,views_tt)

merger-early: $(MERGER_BUILD)/5_place.odb
	@test -f signoff/rrm_merger.toml || { echo "merger-early: signoff/rrm_merger.toml is missing"; exit 1; }
	signoff run signoff/rrm_merger.toml -j $(MERGER_THREADS) --early $(MERGER_BUILD)/5_place.odb --out build/signoff/rrm_merger.early

merger-check: $(MERGER_BUILD)/5_place.odb
	MERGER_BUILD=$(MERGER_BUILD) $(MERGER_OPENROAD) scripts/check_floorplan.tcl

# BACK END
# Stitching to GDS, the final views and the whole sign-off run, on 6 threads. These stages load
# SS and FF together through merger_corners.tcl.
MERGER_BACKEND_THREADS = 6
MERGER_BACKEND_OPENROAD = openroad -no_init -no_splash -threads $(MERGER_BACKEND_THREADS) -exit
MERGER_CORNERS = flow/scripts/merger_corners.tcl $(MERGER_SETUP)
MERGER_LAYOUT = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

define merger_backend_run
	@mkdir -p $(MERGER_LOGS)
	rm -f $@
	$(2) MERGER_BUILD=$(MERGER_BUILD) $(MERGER_BACKEND_OPENROAD) $(1) > $(MERGER_LOGS)/$(3).log 2>&1 || { tail -30 $(MERGER_LOGS)/$(3).log; exit 1; }
endef

$(MERGER_STAMPS)/stitch: merger-force
	$(call merger_stamp,flow/scripts/merger_stitch.tcl $(MERGER_SETUP) $(MERGER_SDC))

$(MERGER_STAMPS)/cts: merger-force
	$(call merger_stamp,flow/scripts/merger_cts.tcl $(MERGER_CORNERS) $(MERGER_SDC))

$(MERGER_STAMPS)/route: merger-force
	$(call merger_stamp,flow/scripts/merger_route.tcl $(MERGER_CORNERS) $(MERGER_SDC))

$(MERGER_STAMPS)/extract: merger-force
	$(call merger_stamp,flow/scripts/merger_extract.tcl $(MERGER_SETUP))

$(MERGER_STAMPS)/eco: merger-force
	$(call merger_stamp,flow/scripts/merger_eco.tcl $(MERGER_CORNERS) $(MERGER_SDC))

$(MERGER_STAMPS)/hold: merger-force
	$(call merger_stamp,flow/scripts/merger_hold.tcl flow/scripts/merger_hold_route.sh $(MERGER_CORNERS) $(MERGER_SDC))

$(MERGER_STAMPS)/final: merger-force
	$(call merger_stamp,flow/scripts/merger_final.tcl $(MERGER_CORNERS) $(MERGER_SDC))

$(MERGER_STAMPS)/gds: merger-force
	$(call merger_stamp,$(MERGER_LAYOUT),$(MERGER_DONT_USE))

$(MERGER_STAMPS)/final_views: merger-force
	$(call merger_stamp,flow/scripts/merger_final_views.tcl $(MERGER_SETUP) $(MERGER_SDC))

$(MERGER_STAMPS)/scan_sim: merger-force
	$(call merger_stamp,tests/scan/merger_scan_shift.sh tests/scan/merger_scan_tb.sv)

.PHONY: merger-stitch merger-cts merger-route merger-eco merger-hold merger-final merger-gds merger-final-views merger-signoff merger-scan-sim

merger-stitch: $(MERGER_BUILD)/5_1_stitch.odb
$(MERGER_BUILD)/5_1_stitch.odb: $(MERGER_BUILD)/5_place.odb $(MERGER_STAMPS)/stitch
	$(call merger_backend_run,flow/scripts/merger_stitch.tcl,,5_1_stitch)

merger-cts: $(MERGER_BUILD)/5_2_cts.odb
$(MERGER_BUILD)/5_2_cts.odb: $(MERGER_BUILD)/5_1_stitch.odb $(MERGER_STAMPS)/cts
	$(call merger_backend_run,flow/scripts/merger_cts.tcl,,5_2_cts)

merger-route: $(MERGER_BUILD)/5_3_route.odb
$(MERGER_BUILD)/5_3_route.odb: $(MERGER_BUILD)/5_2_cts.odb $(MERGER_STAMPS)/route
	$(call merger_backend_run,flow/scripts/merger_route.tcl,,5_3_route)

# The ECO reads the routed database afresh, with the parasitics that a session of their own
# extracted from it.
$(MERGER_BUILD)/5_3_route.spef: $(MERGER_BUILD)/5_3_route.odb $(MERGER_STAMPS)/extract
	$(call merger_backend_run,flow/scripts/merger_extract.tcl,,5_3_extract)

merger-eco: $(MERGER_BUILD)/5_4_eco.odb
$(MERGER_BUILD)/5_4_eco.odb: $(MERGER_BUILD)/5_3_route.odb $(MERGER_BUILD)/5_3_route.spef $(MERGER_STAMPS)/eco
	$(call merger_backend_run,flow/scripts/merger_eco.tcl,,5_4_eco)

# The hold stage repairs hold once more on the ECO's extracted route, in three sessions: the
# extraction, the repair, and the route, which merger_hold_route.sh runs again after a stop on
# DRT-1231.
merger-hold: $(MERGER_BUILD)/5_5_hold.odb
$(MERGER_BUILD)/5_4_eco.spef: $(MERGER_BUILD)/5_4_eco.odb $(MERGER_STAMPS)/hold
	$(call merger_backend_run,flow/scripts/merger_hold.tcl,MERGER_HOLD_STEP=extract,5_5_hold_extract)
$(MERGER_BUILD)/5_5_hold_repaired.odb: $(MERGER_BUILD)/5_4_eco.odb $(MERGER_BUILD)/5_4_eco.spef $(MERGER_STAMPS)/hold
	$(call merger_backend_run,flow/scripts/merger_hold.tcl,MERGER_HOLD_STEP=repair,5_5_hold_repair)
$(MERGER_BUILD)/5_5_hold.odb: $(MERGER_BUILD)/5_5_hold_repaired.odb $(MERGER_STAMPS)/hold
	@mkdir -p $(MERGER_LOGS)
	rm -f $@
	MERGER_BUILD=$(MERGER_BUILD) bash flow/scripts/merger_hold_route.sh $(MERGER_BACKEND_OPENROAD)

# The final stage writes the database, the DEF that the GDS is streamed from, the netlist and
# one SPEF a corner.
merger-final: $(MERGER_BUILD)/6_final.odb
$(MERGER_BUILD)/6_final.def $(MERGER_BUILD)/6_final.v: $(MERGER_BUILD)/6_final.odb
$(MERGER_BUILD)/6_final.odb: $(MERGER_BUILD)/5_5_hold.odb $(MERGER_STAMPS)/final
	$(call merger_backend_run,flow/scripts/merger_final.tcl,,6_final)

# KLayout reads the LEF paths of the .lyt relative to the DEF's folder, so the layer file is
# written beside the DEF. Streamed from elsewhere, the GDS would lose its vias with a warning.
# The GDS also depends on the database: the DEF's rule has no recipe, and make did not see the
# DEF that a new final stage wrote, so the GDS stayed stale (merger-run-10a).
merger-gds: $(MERGER_BUILD)/6_final.gds
$(MERGER_BUILD)/6_final.gds: $(MERGER_BUILD)/6_final.odb $(MERGER_BUILD)/6_final.def $(MERGER_STAMPS)/gds
	@mkdir -p $(MERGER_LOGS)
	rm -f $@
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(MERGER_LAYOUT) \
	  --output $(MERGER_BUILD)/6_final.lyt --reference-dir $(MERGER_BUILD) \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=rrm_merger -rd in_def=$(MERGER_BUILD)/6_final.def \
	  -rd in_files="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$(MERGER_BUILD)/6_final.new.gds \
	  -rd tech_file=$(MERGER_BUILD)/6_final.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(MERGER_LOGS)/6_gds.log 2>&1 || { tail -30 $(MERGER_LOGS)/6_gds.log; exit 1; }
	! grep -i -E 'warn|error' $(MERGER_LOGS)/6_gds.log | grep -v -E 'GDS_ALLOW_EMPTY|DEF UNITS does not match'
	mv $(MERGER_BUILD)/6_final.new.gds $@

# One session a corner, as for the placed views. The SS session also writes the abstract and the
# netlist.
MERGER_FINAL_VIEWS = $(addprefix $(MERGER_BUILD)/final_views/,rrm_merger.lef rrm_merger.v rrm_merger_ss.lib rrm_merger_tt.lib rrm_merger_ff.lib)
merger-final-views: $(MERGER_BUILD)/views/rrm_merger.v
$(MERGER_BUILD)/final_views/rrm_merger.lef $(MERGER_BUILD)/final_views/rrm_merger.v: $(MERGER_BUILD)/final_views/rrm_merger_ss.lib
$(MERGER_BUILD)/final_views/rrm_merger_ss.lib: $(MERGER_BUILD)/6_final.odb $(MERGER_STAMPS)/final_views
	$(call merger_backend_run,flow/scripts/merger_final_views.tcl,MERGER_CORNER=SS,final_views_ss)
$(MERGER_BUILD)/final_views/rrm_merger_tt.lib: $(MERGER_BUILD)/6_final.odb $(MERGER_STAMPS)/final_views
	$(call merger_backend_run,flow/scripts/merger_final_views.tcl,MERGER_CORNER=TT,final_views_tt)
$(MERGER_BUILD)/final_views/rrm_merger_ff.lib: $(MERGER_BUILD)/6_final.odb $(MERGER_STAMPS)/final_views
	$(call merger_backend_run,flow/scripts/merger_final_views.tcl,MERGER_CORNER=FF,final_views_ff)

# The top reads views/. The placed views stand there until the final ones are written, which then
# replace them. They are newer than the placed database, so merger-views leaves them.
$(MERGER_BUILD)/views/rrm_merger.v: $(MERGER_FINAL_VIEWS)
	@mkdir -p $(@D)
	cp $(filter-out %.v,$^) $(@D)/
	cp $(MERGER_BUILD)/final_views/rrm_merger.v $@

# The known-bad case ties one SI pin low in a copy of the netlist and must fail.
merger-scan-sim: $(MERGER_BUILD)/6_final.v $(MERGER_STAMPS)/scan_sim
	@mkdir -p $(MERGER_LOGS)
	bash tests/scan/merger_scan_shift.sh $(MERGER_BUILD)/6_final.v
	! bash tests/scan/merger_scan_shift.sh $(MERGER_BUILD)/6_final.v --broken > $(MERGER_LOGS)/scan_sim_broken.log 2>&1
	grep -q '^SCAN FAIL' $(MERGER_LOGS)/scan_sim_broken.log

# Picture of the final partition, cells and routing, for runs/rrm_merger_layout.png.
.PHONY: merger-picture
merger-picture: $(MERGER_BUILD)/6_final.odb
	@mkdir -p $(MERGER_LOGS)
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/scripts/merger_picture.tcl > $(MERGER_LOGS)/picture.log 2>&1 || { tail -20 $(MERGER_LOGS)/picture.log; exit 1; }

merger-signoff: $(MERGER_BUILD)/6_final.odb $(MERGER_BUILD)/6_final.gds
	signoff run signoff/rrm_merger.toml -j $(MERGER_BACKEND_THREADS) --out build/signoff/rrm_merger
