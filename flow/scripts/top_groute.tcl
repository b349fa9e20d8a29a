source flow/scripts/top_corners.tcl
load_top_db $build/5_2_cts.odb
set ::clock_tree_built 1
read_top_sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set reports $build/reports

# EDGE PORT BUFFERS
# The placer spread the buffers of the packed south and north pins along the border, up to 130 um
# from their pins, and the border's few horizontal tracks overflowed. Each buffer now stands at
# its pin, and the legalizer resolves the overlaps within the border rows.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(ch_|slot_|dec_)} [$bterm getName]]} continue
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set south [expr {[$pin yMin] < ([$core yMin] + [$core yMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
    set y [expr {$south ? [$core yMin] : [$core yMax] - $row_height}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    incr moved
  }
}
puts "route: $moved edge port buffers moved to their pins"
legalize

# ROUTING LAYERS
# Signals route on M2 to M7, clocks from M4. M8 and M9 carry only power.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
# Congestion is allowed here so that its report and picture are written. The stage still fails
# on any overflow at the end.
tee -variable route_log [list global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $reports/6_groute_congestion.rpt -verbose]
estimate_parasitics -global_routing
report_corner_slacks "route, global"
report_top_timing 6_groute_before_repair

# REPAIR ON ROUTED PARASITICS
# A net that leaves the spine over an instance can only use M7 there, so routed nets come out
# longer and more resistive than the placement estimate. The design is repaired against the
# routed parasitics and the changed nets are routed again.
buffer_scan_enable repair_design
global_route -start_incremental
legalize
global_route -end_incremental
estimate_parasitics -global_routing

# Timing repair on routed parasitics is capped at 300 iterations. Without a cap it made no
# progress past its first pass in 20 minutes on an earlier placement.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 300 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 40
global_route -start_incremental
legalize
tee -variable repaired_log [list global_route -end_incremental -verbose \
  -congestion_report_file $reports/6_groute_congestion_repaired.rpt]
append route_log $repaired_log
check_placement -verbose

# REPORTS
# The overflow is the last total that global routing printed.
set overflow ""
foreach {line figure} [regexp -all -inline -line {^Total\s.*/\s*(\d+)\s*$} $route_log] {
  set overflow $figure
}
if {$overflow eq ""} {
  error "global route reported no overflow figure"
}
estimate_parasitics -global_routing
report_corner_slacks "route, global after repair"
report_top_timing 6_groute
set summary [open $reports/6_groute_wns.rpt a]
puts $summary "global route overflow $overflow"
close $summary

write_db $build/6_groute.odb

# PICTURES
# The placed top with its cells, and the routing congestion over it.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Detailed view" visible true
save_image -area $area -width 800 $reports/6_groute_placement.png
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 800 $reports/6_groute_congestion.png

if {$overflow > 0} {
  error "global route leaves $overflow overflows"
}
