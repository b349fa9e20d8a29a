source flow/scripts/merger_corners.tcl
read_db $build/5_3_route.odb
design_settings
set ::clock_tree_built 1
read_merger_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6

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

remove_fillers
set before [net_pins]
global_route -start_incremental

# CLOCK SINKS ACROSS THE SRAMS
# A few clock nets of the tree still reach registers on both sides of the SRAMs between the logic
# columns, up to 180 ps of clock slew at TT. Registers more than 30 um from their clock driver get
# a BUFx4 of their own, one for each group within 20 um.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set sink_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sink_buffers 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net isSpecial] || $driver eq "NULL"} continue
  lassign [$driver getAvgXY] found x y
  set groups {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found sx sy
    if {abs($sx - $x) + abs($sy - $y) <= 30 * $dbu} continue
    set index 0
    foreach group $groups {
      lassign [lindex $group 0] gx gy
      if {abs($sx - $gx) + abs($sy - $gy) <= 20 * $dbu} break
      incr index
    }
    if {$index == [llength $groups]} {
      lappend groups [list [list $sx $sy]]
    }
    lset groups $index end+1 $iterm
  }
  foreach group $groups {
    set sinks [lrange $group 1 end]
    set gx [expr {[tcl::mathop::+ {*}[lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]] / [llength $sinks]}]
    set gy [expr {[tcl::mathop::+ {*}[lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]] / [llength $sinks]}]
    set buffer [odb::dbInst_create $block $sink_buffer clkbuf_eco_$sink_buffers]
    $buffer setLocation $gx $gy
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block clknet_eco_$sink_buffers]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $output
    }
    puts "eco: [llength $sinks] sinks of [$net getName] on [$buffer getName]"
    incr sink_buffers
  }
}
global_connect

# PARASITICS
# The routed database is extracted in a session of its own (merger_extract.tcl). Extraction
# changes the wires that it has read, and a detailed route after it in the same session found
# 3,405 nets broken. Slew is repaired on placement parasitics first, because with only the
# extracted ones repair_design falls back to wire load models.
estimate_parasitics -placement
repair_design -slew_margin 20
read_spef -corner ss $build/5_3_route.spef
read_spef -corner ff $build/5_3_route.spef
report_corner_slacks "eco, routed"

# REPAIR
repair_timing -setup -setup_margin 0 -repair_tns 100

# Hold is repaired with 10 ps to spare, because flat timing at the top reads hold inside the
# block 4 to 6 ps worse than the block alone.
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 40
detailed_placement
check_placement -verbose
report_corner_slacks "eco, after repair"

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
if {$touched} {
  detailed_route -output_drc $build/reports/5_4_eco_drc.rpt -verbose 1
  check_router_markers $build/reports/5_4_eco_drc.rpt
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
