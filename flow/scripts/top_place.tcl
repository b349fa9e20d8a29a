source flow/scripts/top_setup.tcl
load_top_db $build/4_scan.odb
read_top_sdc
check_constrained

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
# The top's cells go only into the spine, channels and border: the rows under the instances were
# cut at the floorplan. Routability counts, since the spine is sized by its wires.
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 200
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $build/reports
report_top_timing 5_place
report_design_area > $reports/5_place_area.rpt

# Cell count and threshold voltage shares, taps and endcaps left out.
set block [ord::get_db_block]
set cells 0
set flavours {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr cells
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour
  dict incr flavours $flavour
}
set summary [open $reports/5_place_cells.rpt w]
puts $summary "placed standard cells: $cells"
dict for {flavour count} $flavours {
  puts $summary [format "%-3s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $summary
puts [exec cat $reports/5_place_cells.rpt]

write_db $build/5_place.odb
