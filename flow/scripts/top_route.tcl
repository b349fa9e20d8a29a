source flow/scripts/top_corners.tcl
load_top_db $build/6_groute.odb
set ::clock_tree_built 1
read_top_sdc
set_propagated_clock [all_clocks]
set reports $build/reports

# Detailed routing is only worth its time with setup nearly met.
estimate_parasitics -global_routing
report_corner_slacks "route, global"
set setup [sta::worst_slack_scene [sta::find_scene ss] max]
if {$setup < [sta::time_ui_sta -50]} {
  error "route: setup at SS is [sta::format_time $setup 1] ps after global route"
}

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/6_1_route_drc.rpt -droute_end_iter 20 -verbose 1
check_antennas
if {![design_is_routed]} {
  error "route: unrouted nets are left"
}

# FILL
# Plain filler only: decap cells carry M1 of their own, which could break spacing to the
# finished wires.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

report_design_area
write_db $build/6_1_route.odb
