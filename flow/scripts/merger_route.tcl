source flow/scripts/merger_corners.tcl
read_db $build/5_2_cts.odb
design_settings
set ::clock_tree_built 1
read_merger_sdc
set_propagated_clock [all_clocks]

# LAYERS
# Signals and clocks stay on M2 to M6, under the top's M7. Clocks start on M4.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# The SRAM pins are 24 nm squares on M4, 12 nm off the platform's M4 tracks. With those tracks
# the router found no way out of the pins of the two SRAMs on the west edge (DRT-0255), so the
# M4 tracks are moved onto the pins' centres.
set block [ord::get_db_block]
odb::dbTrackGrid_destroy [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.024 -y_pitch 0.048

# GLOBAL ROUTE
# global_route stops on any overflow that its iterations leave.
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/5_3_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slacks "route, global"

# REPAIR ON GLOBAL ROUTES
# Extracted wires came out up to 9% slower than the global-route estimate, which left 27 pins
# over the 320 ps slew limit at SS. Slew is repaired here with a 15% margin.
repair_design -slew_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_3_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -setup_margin 0 -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_3_congestion_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_corner_slacks "route, global after repair"
report_checks -path_delay max -scenes ss -fields {fanout cap slew} -digits 1 > $build/reports/5_3_groute_paths.txt
report_checks -path_delay min -scenes ff -fields {fanout cap slew} -digits 1 >> $build/reports/5_3_groute_paths.txt

# Detailed routing is only worth its time with setup nearly met.
set setup [sta::worst_slack_scene [sta::find_scene ss] max]
if {$setup < [sta::time_ui_sta -50]} {
  error "route: setup at SS is [sta::format_time $setup 1] ps after global route"
}

write_db $build/5_3_grt.odb

# DETAILED ROUTE
detailed_route -output_drc $build/reports/5_3_route_drc.rpt -verbose 1
check_antennas
if {![design_is_routed]} {
  error "route: unrouted nets are left"
}
check_router_markers $build/reports/5_3_route_drc.rpt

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
write_db $build/5_3_route.odb
