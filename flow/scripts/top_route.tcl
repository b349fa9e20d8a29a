source flow/scripts/top_corners.tcl
load_top_db $build/6_groute.odb

# PINS ON TRACKS
# The floorplan puts every signal pin on a track of its layer. A pin off its track left the
# router with no path from seven south pins to their buffers (DRT-0255), so the stage stops on one.
set block [ord::get_db_block]
set off_track {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    if {$centre ni [[$block findTrackGrid $layer] [expr {$vertical ? "getGridX" : "getGridY"}]]} {
      lappend off_track [$bterm getName]
    }
  }
}
if {[llength $off_track]} {
  error "route: [llength $off_track] pins off their tracks: [lrange $off_track 0 9]"
}

set ::clock_tree_built 1
set reports $build/reports

# Detailed routing is only worth its time with setup nearly met: at SS the worst path within 100 ps
# and the total within 6 ns. A few port paths short by less than that are left to the ECO on the
# routed database, which repairs on extracted parasitics. Most of the total has each time come from
# the decoder ready inputs into their port's head registers, a class whose worst path the ECO either
# mends or not whatever the count: the thirteenth pass's global route ended at -36.2 ps and -2.57 ns
# (top-groute-13), the eighteenth's at -42.6 ps and -5.09 ns with 244 of its 328 failing endpoints
# in that class (top-groute-18b). Further repair at global route did not remove it: on
# top-groute-18b's routes, rerouting only the nets that it changed, it came to -43.5 ps and
# -4.25 ns, and with a full route after it the route was lost (runs/top_pass18.rst). The total was
# 1 ns until the thirteenth pass and 3 ns until the eighteenth.
estimate_parasitics -global_routing
# Read after the parasitics, so that the port budgets count from the register nearest the mean
# arrival that they give (see the ECO stage).
read_top_sdc
set_propagated_clock [all_clocks]
report_corner_slacks "route, global"
set setup [sta::worst_slack_scene [sta::find_scene ss] max]
set total [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]
puts "route: SS setup [sta::format_time $setup 1] ps, total [sta::format_time $total 1] ps"
if {$setup < [sta::time_ui_sta -100] || $total < [sta::time_ui_sta -6000]} {
  error "route: setup at SS is [sta::format_time $setup 1] ps, total [sta::format_time $total 1] ps, after global route"
}

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/6_1_route_drc.rpt -droute_end_iter 20 -verbose 1
report_router_markers $reports/6_1_route_drc.rpt 6_1_route
check_antennas
if {![design_is_routed]} {
  error "route: unrouted nets are left"
}

fill_top

report_design_area
write_db $build/6_1_route.odb
