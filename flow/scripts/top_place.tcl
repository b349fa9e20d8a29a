source flow/scripts/top_setup.tcl
load_top_db $build/4_scan.odb
read_top_sdc
check_constrained

# PORT BUFFERS
buffer_scan_enable buffer_ports

# EDGE PORT BUFFERS
# The south and north borders are fenced for the buffers of the ports on those edges alone, so
# that the channel registers stand in the spine, next to the arbiters.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_bottoms {}
set row_tops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend row_bottoms [[$inst getBBox] yMin]
  lappend row_tops [[$inst getBBox] yMax]
}
set south_top [tcl::mathfunc::min {*}$row_bottoms]
set north_bottom [tcl::mathfunc::max {*}$row_tops]
set fence [odb::dbRegion_create $block edge_ports]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence [$core xMin] [$core yMin] [$core xMax] $south_top
odb::dbBox_create $fence [$core xMin] $north_bottom [$core xMax] [$core yMax]
set edge_buffers [odb::dbGroup_create $fence edge_port_buffers]
set fenced 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(ch_|slot_|dec_)} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
    $edge_buffers addInst $inst
    incr fenced
  }
}
puts "placement: $fenced port buffers fenced into the south and north borders"

# GLOBAL PLACEMENT
# The top's cells have rows only in the spine and the borders. Routability counts, since the
# spine is sized by its wires.
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

# REPAIR
estimate_parasitics -placement
buffer_scan_enable repair_design
legalize
estimate_parasitics -placement
# Buffer removal is off: it took out the port buffers at the south and north pins, and the
# spine-side drivers then drove 145 um of wire to the pin at 333 ps of slew.
repair_timing -setup -repair_tns 100 -max_passes 200 -skip_buffer_removal
legalize
optimize_mirroring

# The fence has done its work once the cells are legal. check_placement stops on a group
# (a range check in the tool), and later stages legalize only by small moves.
odb::dbGroup_destroy $edge_buffers
odb::dbRegion_destroy $fence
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
