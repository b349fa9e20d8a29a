TOP_BUILD ?= build/rrm_top
TOP_CONFIG = flow/rrm_top/config.mk
TOP_THREADS = 4
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_LOGS = $(TOP_BUILD)/logs
TOP_REPORTS = $(TOP_BUILD)/reports
# The back end reads the partition's final views. CI, which stops at placement, passes the
# placed views instead (TOP_MERGER_VIEWS=build/rrm_merger/views).
TOP_MERGER_VIEWS ?= build/rrm_merger/final_views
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
# Detailed routing runs on 8 threads, so that another run of 4 to 6 threads fits beside it; the
# thread counts are fixed so that a stage repeats exactly.
TOP_ROUTE_THREADS = 8
TOP_ROUTE_OPENROAD = openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit
TOP_CORNERS = flow/scripts/top_corners.tcl $(TOP_SETUP)
TOP_SDC = constraints/rrm_top_func.sdc constraints/rrm_top_func_off.sdc constraints/rrm_top_scan_shift.sdc
TOP_SETUP = flow/scripts/top_setup.tcl
# Synthesis and the floorplan take the partition as a black box with its pins and outline, so
# only its abstract reruns them. The timing views enter at the clock tree.
TOP_VIEWS = $(TOP_MERGER_VIEWS)/rrm_merger.lef
TOP_LIBS = $(TOP_MERGER_VIEWS)/rrm_merger_ss.lib $(TOP_MERGER_VIEWS)/rrm_merger_ff.lib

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

$(TOP_STAMPS)/grepair: top-force
	$(call top_stamp,flow/scripts/top_grepair.tcl $(TOP_CORNERS))
$(TOP_STAMPS)/groute: top-force
	$(call top_stamp,flow/scripts/top_groute.tcl $(TOP_CORNERS))

$(TOP_STAMPS)/stitch: top-force
	$(call top_stamp,flow/scripts/top_stitch.tcl $(TOP_SETUP) constraints/rrm_top_func.sdc)

$(TOP_STAMPS)/cts: top-force $(TOP_MERGER_VIEWS)/rrm_merger_insertion_ss.txt $(TOP_MERGER_VIEWS)/rrm_merger_insertion_ff.txt
	$(call top_stamp,flow/scripts/top_cts.tcl flow/scripts/top_clock_groups.tcl flow/scripts/top_clock_report.tcl $(TOP_CORNERS) $(TOP_SDC) $(TOP_LIBS) $(TOP_MERGER_VIEWS)/rrm_merger_insertion_ss.txt $(TOP_MERGER_VIEWS)/rrm_merger_insertion_ff.txt)

$(TOP_STAMPS)/route: top-force
	$(call top_stamp,flow/scripts/top_route.tcl $(TOP_CORNERS))

$(TOP_STAMPS)/closure: top-force
	$(call top_stamp,flow/scripts/top_closure.tcl flow/scripts/top_eco_procs.tcl $(TOP_CORNERS) $(TOP_SDC))

$(TOP_STAMPS)/final: top-force
	$(call top_stamp,flow/scripts/top_final.tcl flow/scripts/top_eco_procs.tcl flow/scripts/top_clock_report.tcl $(TOP_CORNERS) $(TOP_SDC))

$(TOP_STAMPS)/gds: top-force
	$(call top_stamp,$(TOP_LAYOUT) $(TOP_MERGER_GDS))

$(TOP_STAMPS)/grid-early: top-force
	$(call top_stamp,scripts/grid_early.tcl $(TOP_SETUP))

# The global route stage runs in the GUI's offscreen mode, which draws its pictures.

# STAGES
.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-grepair top-groute top-grid top-early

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

top-stitch: $(TOP_BUILD)/5_1_stitch.odb
$(TOP_BUILD)/5_1_stitch.odb: $(TOP_BUILD)/5_place.odb $(TOP_STAMPS)/stitch
	$(TOP_OPENROAD) flow/scripts/top_stitch.tcl > $(TOP_LOGS)/5_1_stitch.log 2>&1 || { tail -30 $(TOP_LOGS)/5_1_stitch.log; exit 1; }

# The partition's mean insertion delay, one corner a session, for the top's tree to balance to.
# The tree reads it through its stamp only, so a rewrite with the same figure rebuilds nothing.
$(TOP_MERGER_VIEWS)/rrm_merger_insertion_%.txt: build/rrm_merger/6_final.odb flow/scripts/merger_insertion.tcl
	MERGER_CORNER=$(shell echo $* | tr a-z A-Z) openroad -no_init -no_splash -exit flow/scripts/merger_insertion.tcl > build/rrm_merger/logs/insertion_$*.log 2>&1 || { tail -30 build/rrm_merger/logs/insertion_$*.log; exit 1; }

top-cts: $(TOP_BUILD)/5_2_cts.odb
$(TOP_BUILD)/5_2_cts.odb: $(TOP_BUILD)/5_1_stitch.odb $(TOP_STAMPS)/cts
	$(TOP_OPENROAD) flow/scripts/top_cts.tcl > $(TOP_LOGS)/5_2_cts.log 2>&1 || { tail -30 $(TOP_LOGS)/5_2_cts.log; exit 1; }

# The first route, its repair, and the second route are two stages, so that the second route can
# be run again alone.
top-grepair: $(TOP_BUILD)/6_0_grepair.odb
$(TOP_BUILD)/6_0_grepair.odb: $(TOP_BUILD)/5_2_cts.odb $(TOP_STAMPS)/grepair
	$(TOP_OPENROAD) flow/scripts/top_grepair.tcl > $(TOP_LOGS)/6_0_grepair.log 2>&1 || { tail -30 $(TOP_LOGS)/6_0_grepair.log; exit 1; }
top-groute: $(TOP_BUILD)/6_groute.odb
$(TOP_BUILD)/6_groute.odb: $(TOP_BUILD)/6_0_grepair.odb $(TOP_STAMPS)/groute
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(TOP_THREADS) -exit flow/scripts/top_groute.tcl > $(TOP_LOGS)/6_groute.log 2>&1 || { tail -30 $(TOP_LOGS)/6_groute.log; exit 1; }

top-route: $(TOP_BUILD)/6_1_route.odb
$(TOP_BUILD)/6_1_route.odb: $(TOP_BUILD)/6_groute.odb $(TOP_STAMPS)/route
	$(TOP_ROUTE_OPENROAD) flow/scripts/top_route.tcl > $(TOP_LOGS)/6_1_route.log 2>&1 || { tail -30 $(TOP_LOGS)/6_1_route.log; exit 1; }

# The closure stage repairs the routed database on its own extraction (slew, setup by threshold
# swaps and larger drives, hold), routes the nets that the repair changed, on the route's thread
# count, writes its database, and swaps thresholds once more on the extraction of that route; the
# final stage makes those swaps, listed in 6_2_closure_swaps.txt.
top-closure: $(TOP_BUILD)/6_2_closure.odb
$(TOP_BUILD)/6_2_closure.odb: $(TOP_BUILD)/6_1_route.odb $(TOP_STAMPS)/closure
	$(TOP_ROUTE_OPENROAD) flow/scripts/top_closure.tcl > $(TOP_LOGS)/6_2_closure.log 2>&1 || { tail -30 $(TOP_LOGS)/6_2_closure.log; exit 1; }

# The final stage takes the closed database, and writes the database, the DEF that the GDS is
# streamed from, the netlist and the SPEF. The top's earlier ECO on the extracted route
# (flow/scripts/top_extract.tcl, top_eco.tcl, spef_drop_nets.py) is outside the build: none of its
# runs could be kept (README, Status).
top-final: $(TOP_BUILD)/6_final.odb
$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_2_closure.odb $(TOP_STAMPS)/final
	$(TOP_OPENROAD) flow/scripts/top_final.tcl > $(TOP_LOGS)/6_final.log 2>&1 || { tail -30 $(TOP_LOGS)/6_final.log; exit 1; }

# The instances' cells come from the partition's own GDS. The kit's SRAM macro has an abstract
# and no layout, so its cell stays empty at both levels (GDS_ALLOW_EMPTY), as in the partition's
# merge; the partition GDS carries it as an empty cell. KLayout reads the LEF paths of the
# .lyt relative to the DEF's folder, so the layer file is written beside the DEF.
TOP_LAYOUT = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
TOP_MERGER_GDS = build/rrm_merger/6_final.gds
top-gds: $(TOP_BUILD)/6_final.gds
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_MERGER_GDS) $(TOP_STAMPS)/gds
	rm -f $@
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_LAYOUT) \
	  --output $(TOP_BUILD)/6_final.lyt --reference-dir $(TOP_BUILD) \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(abspath $(TOP_MERGER_VIEWS))/rrm_merger.lef
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=rrm_top -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(abspath $(TOP_MERGER_GDS))" \
	  -rd seal_file="" -rd out_file=$(TOP_BUILD)/6_final.new.gds \
	  -rd tech_file=$(TOP_BUILD)/6_final.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_LOGS)/6_gds.log 2>&1 || { tail -30 $(TOP_LOGS)/6_gds.log; exit 1; }
	! grep -i -E 'warn|error' $(TOP_LOGS)/6_gds.log | grep -v -E 'GDS_ALLOW_EMPTY|DEF UNITS does not match'
	mv $(TOP_BUILD)/6_final.new.gds $@

# Picture of the final top, cells and routing, for runs/top_layout.png.
top-picture: $(TOP_BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/scripts/top_picture.tcl > $(TOP_LOGS)/picture.log 2>&1 || { tail -20 $(TOP_LOGS)/picture.log; exit 1; }

# Shift simulation of the final top with every instance's final netlist, all twenty chains at once.
TOP_MERGER_NETLIST ?= build/rrm_merger/6_final.v

$(TOP_STAMPS)/scan_sim: top-force
	$(call top_stamp,tests/scan/top_scan_shift.sh tests/scan/top_scan_tb.sv tb/models/rrm_kit_cells.v tb/models/fakeram_256x64.v)

top-scan-sim: $(TOP_BUILD)/6_final.v $(TOP_MERGER_NETLIST) $(TOP_STAMPS)/scan_sim
	@mkdir -p $(TOP_LOGS)
	bash tests/scan/top_scan_shift.sh $(TOP_BUILD)/6_final.v $(TOP_MERGER_NETLIST)
	! bash tests/scan/top_scan_shift.sh $(TOP_BUILD)/6_final.v $(TOP_MERGER_NETLIST) --broken > $(TOP_LOGS)/scan_sim_broken.log 2>&1
	grep -q '^SCAN FAIL' $(TOP_LOGS)/scan_sim_broken.log

# Four-state simulation of the final top with every instance's final netlist, each instance off
# with its outputs unknown, then powered up to merge a codeword; three broken copies must fail.
.PHONY: fourstate-final
fourstate-final: $(TOP_BUILD)/6_final.v $(TOP_MERGER_NETLIST)
	TOP_BUILD=$(TOP_BUILD) bash tests/fourstate/run_final.sh $(TOP_BUILD)/6_final.v $(TOP_MERGER_NETLIST)

# The committed feed points must match the grid and bump map that the flow builds.
top-sources-check: $(TOP_BUILD)/3_pdn.odb
	SOURCES_TOML=$(TOP_BUILD)/rrm_top_sources.toml openroad -no_init -no_splash -exit scripts/bump_sources.tcl > $(TOP_LOGS)/sources.log 2>&1 || { tail -20 $(TOP_LOGS)/sources.log; exit 1; }
	cmp $(TOP_BUILD)/rrm_top_sources.toml signoff/rrm_top_sources.toml || { echo "signoff/rrm_top_sources.toml is stale: copy $(TOP_BUILD)/rrm_top_sources.toml"; exit 1; }

.PHONY: top-stitch top-cts top-route top-closure top-final top-gds top-signoff top-sources-check top-scan-sim top-picture
top-signoff: $(TOP_BUILD)/6_final.gds top-sources-check
	signoff run signoff/rrm_top.toml -j $(TOP_THREADS) --out build/signoff/rrm_top

# Static drop of the top's grid from its bumps, with the top's cells where placement put them.
top-grid: $(TOP_REPORTS)/grid_early.rpt
$(TOP_REPORTS)/grid_early.rpt: $(TOP_BUILD)/5_place.odb $(TOP_STAMPS)/grid-early
	$(TOP_OPENROAD) scripts/grid_early.tcl > $(TOP_LOGS)/grid_early.log 2>&1 || { tail -30 $(TOP_LOGS)/grid_early.log; exit 1; }

top-early: $(TOP_BUILD)/1_synth.v
	@test -f signoff/rrm_top.toml || { echo "top-early: signoff/rrm_top.toml is missing"; exit 1; }
	signoff run signoff/rrm_top.toml -j $(TOP_THREADS) --early $(TOP_BUILD)/1_synth.v --out build/signoff/rrm_top.early
