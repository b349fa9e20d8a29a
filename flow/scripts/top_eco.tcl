source flow/scripts/top_corners.tcl
load_top_db $build/6_1_route.odb
set ::clock_tree_built 1
read_top_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
# The global router takes M8 with no capacity, so that M7 stays open over the instances, as in
# the global route stage. Detailed routing keeps M2 to M7.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0

# Each net's pins, their places and their cells' footprints, to find the wires that repair
# invalidates. A resized cell has other pin shapes; a threshold swap keeps the layout of its pins,
# so the cell's name is compared without its threshold suffix.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set footprint [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}]
      lappend places "[$inst getName]/[[$iterm getMTerm] getName] $footprint [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

remove_fillers
set before [net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# TIE CELLS
# The one tie cell drove the buffers of axi_bresp[0] and axi_rresp[0] at their pins, far apart,
# with 1.48 ns of slew. Each load gets its own tie cell beside it. This comes before any
# parasitics are set: after read_spef, repair_design stopped on EST-0104 (inconsistent parasitics
# state) once the tie nets had changed.
foreach master {TIELOx1_ASAP7_75t_L TIELOx1_ASAP7_75t_R TIELOx1_ASAP7_75t_SL} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      repair_tie_fanout -separation 1 $master/L
      break
    }
  }
}

# PARASITICS
# The routed wires come from the extraction session (top_extract.tcl). Placement estimates are
# set first, so that repair estimates the nets that it changes; with the extracted parasitics
# alone it falls back to wire load models.
estimate_parasitics -placement
read_spef -corner ss $build/6_1_route.spef
read_spef -corner ff $build/6_1_route.spef
report_corner_slacks "eco, routed"
report_top_timing 6_2_eco_before

# SLEW
# Slew and capacitance are repaired on the extracted parasitics, with the test ports freed as at
# placement. Repaired on placement estimates (run top-eco-6), the route-only final of top-route-6
# still had 1,283 pins over the slew limit at SS, up to 0.89 ns on channel data nets whose routed
# wire was longer than the estimate.
protect_clock_network
buffer_scan_enable {repair_design -slew_margin 10}
report_corner_slacks "eco, slew repaired"

# REPAIR
# The edge inputs' nets, from the pin in the border to the first buffer at the spine's edge, are
# kept from timing repair, so that no buffer goes in at the pin (below). Hold is repaired with
# 15 ps to spare: in run top-eco-13, with 5, the ECO read +5.0 ps at FF after its repair and the
# final stage's extraction -27.4 ps (ch_valid[7] to its channel's write pointer, one BUFx2 added
# where 37 ps were missing).
set port_nets {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(ch_|slot_|dec_)} [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend port_nets $net
}
puts "eco: [llength $port_nets] edge input nets kept from timing repair"
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 300 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 15 -setup_margin 0 -max_buffer_percent 10 -skip_pin_swap -skip_gate_cloning
foreach net $port_nets {
  $net setDoNotTouch 0
}
report_corner_slacks "eco, after timing repair"

# NEW BUFFERS AT THE EDGE INPUTS
# Hold repair puts its buffers at the driver, and at an edge input the driver is the pin in the
# border. In run top-eco-13 a BUFx2 at ch_slot[19]'s pin then drove the 116 um wire to the input's
# buffer at the spine's edge: 62.1 fF, 505 ps of slew and -273.5 ps at SS after the ECO's route,
# from -80.4 ps before it. As in the global route stage, each new hold buffer of an edge input's
# chain that stands in the border goes to the spine's edge above its pin, so that the driver
# before it takes the wire across the instance row. The repeaters that slew repair put on a port's
# wire stay where they are: they stand along the wire on purpose.
set instance_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend instance_edges [[$inst getBBox] yMin] [[$inst getBBox] yMax] }
}
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set south_top [tcl::mathfunc::min {*}[lmap {low high} $instance_edges {set high}]]
set north_bottom [tcl::mathfunc::max {*}[lmap {low high} $instance_edges {set low}]]
set spine_low [expr {$south_top + [ord::microns_to_dbu 2]}]
set spine_high [expr {$north_bottom - [ord::microns_to_dbu 2] - $row_height}]
set edge_moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(ch_|slot_|dec_)} [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set south [expr {[$pin yMin] < ([$core yMin] + [$core yMax]) / 2}]
  set y [expr {$south ? $spine_low : $spine_high}]
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set load [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$load getMaster] getName]]} break
    lassign [$load getLocation] bx by
    set in_border [expr {$south ? $by < $south_top : $by > $north_bottom}]
    if {![dict exists $masters [$load getName]] && [string match hold* [$load getName]] && $in_border} {
      $load setLocation [expr {$x - [[$load getMaster] getWidth] / 2}] $y
      incr edge_moved
    }
    set net [[$load findITerm Y] getNet]
  }
}
puts "eco: $edge_moved new hold buffers of edge inputs moved from the border to the spine"
report_corner_slacks "eco, edge input buffers moved"

# Cells that the ECO neither added nor resized are locked while the new ones are legalised. In
# run top-eco-6 the legaliser moved their neighbours as well, 1,957 nets had to be routed again
# and the detailed route did not converge; now only the changed cells' nets are.
set locked [lmap inst [$block getInsts] {
  set name [$inst getName]
  expr {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName] ? $inst : [continue]}
}]
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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
global_route -end_incremental -congestion_report_file $reports/6_2_congestion.rpt

# ROUTE AND FILL
# An incremental detailed route can stop with DRT-1231 on a pin of a net that was not touched,
# whose access the new and moved cells have closed. The router names the pin only in the log, so
# the stage reads its own log for such pins, destroys their nets' wires as well and routes again,
# at most three times. Any other error, or a DRT-1231 whose pin the log does not name, stops it.
proc eco_detailed_route {} {
  global build reports
  set log $build/logs/6_2_eco.log
  set seen {}
  for {set attempt 1} {1} {incr attempt} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    if {![catch {detailed_route -output_drc $reports/6_2_eco_drc.rpt -droute_end_iter 20 -verbose 1} err]} {
      return
    }
    if {$attempt > 3 || ![string match *DRT-1231* $err] || ![file exists $log]} {
      error "eco: detailed route stopped: $err"
    }
    set file [open $log]
    set pins {}
    foreach {match pin} [regexp -all -inline -line {Pin (\S+) does not have access point} [read $file]] {
      lappend pins $pin
    }
    close $file
    set nets {}
    foreach pin [lsort -unique $pins] {
      if {[lsearch -exact $seen $pin] >= 0} continue
      lappend seen $pin
      set iterm [[ord::get_db_block] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: DRT-1231 names pin $pin, which has no net in the database"
      }
      lappend nets [$iterm getNet]
    }
    if {![llength $nets]} {
      error "eco: DRT-1231 without a new pin in $log"
    }
    set_routing_layers -signal M2-M8 -clock M4-M7
    global_route -start_incremental
    foreach net $nets {
      puts "eco: attempt $attempt, wires of [$net getName] destroyed (a pin without access)"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
}
if {$touched} {
  eco_detailed_route
  report_router_markers $reports/6_2_eco_drc.rpt 6_2_eco
}
if {![design_is_routed]} {
  error "eco: unrouted nets are left"
}
fill_top

report_design_area
write_db $build/6_2_eco.odb
