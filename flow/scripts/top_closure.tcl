source flow/scripts/top_corners.tcl
source flow/scripts/top_eco_procs.tcl
load_top_db $build/6_1_route.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set reports $build/reports

# CLOSURE ON THE EXTRACTED ROUTE
# Global-route parasitics read the top's paths unevenly. The eighteenth pass's route, extracted,
# read the decoder ready inputs into the port heads at -22.9 ps where its global route had read
# -44.2 ps, but the collection buffers' pop into the port registers at -136.2 ps where it had
# read -16.3 ps: that path's long nets, a BUFx10 driving 86 loads and a NAND2x1 driving 23 fF
# across the spine, are longer routed than estimated (runs/top_pass18.rst). This stage repairs on
# the route's own extraction and routes only the nets that the repair changes. Nothing is moved
# in the borders: the edge inputs' nets there stay kept from repair, as at global route.

# EXTRACTION
# Placement estimates are set first, so that repair estimates the nets that it changes; with the
# extracted parasitics alone it falls back to wire load models.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_2_closure_input.spef
remove_fillers
# The router's state is rebuilt from the database's guides, so that the repair's changes can be
# routed alone. It starts ahead of the parasitics, as in the earlier ECO: started after them, in
# the first trial of this stage, repair_timing stopped on GRT-0703 (no segment connects to a pin).
set_top_routing_layers
global_route -start_incremental
set before [net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
read_extraction $build/6_2_closure_input.spef
report_corner_slacks "closure, extracted route"
report_tns
report_top_timing 6_2_closure_before

# REPAIR
# Setup is repaired by threshold swaps and larger drives on the cells of the failing paths, each
# move timed on the extraction (eco_setup_swaps, top_eco_procs.tcl), then slew, then hold with
# 10 ps to spare: with the SDC read after the extraction, the flow read the thirteenth pass's route
# within 2 ps of sign-off (runs/top_pass15.rst). The eighteenth pass's route, extracted, read the
# collection buffers' pop at -136.2 ps where its global route had read -16.3 ps, and slew repair
# took it to -93.8 ps; repair_timing on the extraction then read -164.3 ps after 1,800
# iterations, estimating again from the placement each net that a move touched, and with buffer
# removal its first move stopped the stage on GRT-0703 (no segment connects to a pin position) in
# the incremental router. The swaps keep each touched net's extracted parasitics instead.
# The swaps come first, while every net's parasitics are the extraction's: a cell replaced on a
# net that slew repair has buffered, whose parasitics are estimated, would leave the net with
# none (eco_unannotated).
protect_clock_network
set kept [keep_edge_border_nets 1]
eco_setup_swaps 1 5.0 10.0 3 1200
report_corner_slacks "closure, setup swaps"
report_tns
buffer_scan_enable {repair_design -slew_margin 10}
report_corner_slacks "closure, slew repaired"
report_tns
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 2 -skip_pin_swap -skip_gate_cloning
keep_edge_border_nets 0 $kept
report_corner_slacks "closure, repaired"
report_tns
report_top_timing 6_2_closure_repaired

# Cells that the repair neither added nor resized are locked while the others are legalized, and
# the wires of nets whose pins changed or moved are destroyed, to be routed again with layers
# assigned by resistance for the tenth of the nets with the worst slack, as in the global route
# stage. The detailed router then takes every other net from its guide as well: with their wires
# kept, its first iteration had over 2.2 million violations half way, against 28,845 at the end
# of the route stage's first iteration, and the run was stopped.
legalize_changed $masters
set touched [destroy_changed_wires $before]
puts "closure: $touched nets to route again"
global_route -end_incremental -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file $reports/6_2_closure_congestion.rpt

# DETAILED ROUTE AND FILL
# The other nets' wires go only now, after the incremental route, so that it keeps their guides.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "closure: the wires of $destroyed other nets destroyed, their guides kept"
eco_detailed_route 6_2_closure
report_router_markers $reports/6_2_closure_drc.rpt 6_2_closure
check_antennas
if {![design_is_routed]} {
  error "closure: unrouted nets are left"
}
fill_top
report_design_area
# The routed database is written ahead of the extraction, which drops the router's patches; its
# name is taken only once the swaps below are written.
write_db $build/6_2_closure.odb.new

# THRESHOLD SWAPS ON THE NEW ROUTE
# The detailed route routes every net again from its guide, and the eighteenth pass's gave back
# 20.7 ps of what slew repair had gained (-93.8 to -114.5 ps at SS). The new route is extracted
# and the cells of the paths that still miss setup go to faster threshold voltages, which keep
# their layout and pins, so no wire changes. The swaps are written beside the database, and the
# final stage makes them before it writes its own database and extracts the same wires again.
extract_route $build/6_2_closure_route.spef
report_corner_slacks "closure, new route extracted"
report_tns
set swaps [eco_setup_swaps 0 5.0 10.0 3 800]
report_corner_slacks "closure, threshold swaps"
report_tns
report_top_timing 6_2_closure
write_swaps $build/6_2_closure_swaps.txt $swaps
file rename -force $build/6_2_closure.odb.new $build/6_2_closure.odb
