source flow/scripts/merger_corners.tcl
read_db $build/5_3_route.odb
design_settings
set ::clock_tree_built 1
read_merger_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6

# PARASITICS
# One set of extraction rules serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_route.spef
read_spef -corner ss $build/5_3_route.spef
read_spef -corner ff $build/5_3_route.spef
report_corner_slacks "eco, routed"

# Each net's pins and their places, to find the wires that repair invalidates.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

# REPAIR
remove_fillers
set before [net_pins]
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 0 -setup_margin 0 -max_buffer_percent 40
detailed_placement
check_placement -verbose

# Wires of nets whose pins changed or moved are destroyed and routed again.
set after [net_pins]
set touched 0
dict for {name places} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/5_4_congestion.rpt

# ROUTE AND FILL
# Only what is still failing is repaired. The router's later passes sweep the whole block,
# minutes each, so they are capped at 4.
if {$touched} {
  detailed_route -output_drc $build/reports/5_4_eco_drc.rpt -droute_end_iter 4 -verbose 1
}
if {![design_is_routed]} {
  error "eco: unrouted nets are left"
}

set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

report_design_area
write_db $build/5_4_eco.odb
