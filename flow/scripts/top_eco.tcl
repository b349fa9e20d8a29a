source flow/scripts/top_corners.tcl
load_top_db $build/6_1_route.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set reports $build/reports
# The global router takes M8 with no capacity, so that M7 stays open over the instances, as in
# the global route stage. Detailed routing keeps M2 to M7.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0

source flow/scripts/top_eco_procs.tcl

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

# CLOCK LEAVES
# Any net of either clock that drives more than 32 register clock pins gets leaf buffers
# (top_corners.tcl; clone_1_axi_clk_root drove 149 at 168 ps of slew at TT in top-signoff-13).
split_clock_leaves

# EDGE INPUT CHAINS
# An edge input's wire crosses the instance row from its pin in the border to the spine. The
# global route stage's hold repair put its buffers at the pins, so that in top-route-13 a BUFx2
# hold buffer in the border drove that wire on about 350 of the edge inputs (top-signoff-13: 477
# pins over the slew limit, hold23152/A at 728 ps), and both ECOs of that pass, which moved only
# their own new buffers, left chains that crossed the row two or three times (top-eco-13b:
# pin, hold buffer in the border, hold buffer in the spine, repeater in the border, spine). Each
# chain is therefore moved as a whole: from the first cell in the border that is a hold buffer or
# a buffer weaker than BUFx12f, every later cell of the chain that stands in the border goes to
# the spine's edge above its pin, in chain order, so that the wire crosses the row once, driven by
# the port or by a strong repeater of slew repair that stays at the pin.
lassign [edge_geometry] south_top north_bottom middle
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spine_low [expr {$south_top + [ord::microns_to_dbu 2]}]
set spine_high [expr {$north_bottom - [ord::microns_to_dbu 2] - $row_height}]
set chains_moved 0
set cells_moved 0
set moved_cells [dict create]
foreach bterm [edge_inputs] {
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {[$pin yMin] < $middle ? $spine_low : $spine_high}]
  set moving 0
  set offset 0
  foreach link [edge_chain $bterm] {
    lassign $link net cell in_border
    set master [[$cell getMaster] getName]
    if {!$in_border} continue
    if {!$moving && ([string match hold* [$cell getName]] || ![regexp {^BUFx(12f|16f)_} $master])} {
      set moving 1
      incr chains_moved
    }
    if {!$moving} continue
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2 + $offset}] $y
    dict set moved_cells [$cell getName] 1
    set offset [expr {$offset + [[$cell getMaster] getWidth]}]
    incr cells_moved
  }
}
puts "eco: $cells_moved cells of $chains_moved edge input chains moved from the border to the spine"

# PIN BUFFERS
# With the chains in the spine, the port itself drove the wire across the instance row, and the
# limits' port driver, a BUFx2, is too weak for it: in run top-eco-13c the routed
# port nets carried up to 68.6 fF on 125 um of M7 among their neighbours (ch_data[367]: 561.6 ps
# of slew at the port, 1,021.7 ps at the hold buffer in the spine, -251.3 ps at SS, 526 slew
# pins), where the placement estimate that repair read had seen about a third of it. Each edge
# input whose port net reaches no cell in the border gets a BUFx8 of its own at the pin, in the
# border's outer row, which takes the wire across the row.
set core_area [$block getCoreArea]
set pin_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set pin_buffers 0
foreach bterm [edge_inputs] {
  set chain [edge_chain $bterm]
  if {[llength $chain] && [lindex $chain 0 2]} continue
  set net [$bterm getNet]
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$pin_master getWidth] / 2}]
  set y [expr {[$pin yMin] < $middle ? [$core_area yMin] : [$core_area yMax] - $row_height}]
  set name port_pin_buffer_[incr pin_buffers]
  set buffer [odb::dbInst_create $block $pin_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set wire [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $wire
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $wire
}
global_connect
puts "eco: $pin_buffers edge inputs given a BUFx8 at the pin"

# PARASITICS
# The routed wires come from the extraction session (top_extract.tcl). Placement estimates are
# set first, so that repair estimates the nets that it changes; with the extracted parasitics
# alone it falls back to wire load models. The nets that the changes above touched keep no
# extracted parasitics, since their wires no longer stand where they were extracted: a copy of
# the SPEF without them is read, and they are estimated from their placement. Changes to nets
# after read_spef stop repair_design (EST-0104, inconsistent parasitics state), so all of them
# come first.
set changed_file [open $build/6_2_eco_changed_nets.txt w]
set changed_count 0
dict for {name places} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] ne $places} {
    puts $changed_file $name
    incr changed_count
  }
}
close $changed_file
puts "eco: $changed_count routed nets changed before repair"
puts [exec python3 flow/scripts/spef_drop_nets.py $build/6_1_route.spef $build/6_2_eco_changed_nets.txt \
  $build/6_2_eco_input.spef]
estimate_parasitics -placement
read_spef -corner ss $build/6_2_eco_input.spef
read_spef -corner ff $build/6_2_eco_input.spef

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks
# when it is read, from the latencies that the parasitics of that moment give. Read before the
# extracted parasitics (run top-eco-13b and earlier), it picked a register 19.2 ps before the
# extracted mean at SS and 14.3 ps before it at FF, so the stage read the route of top-route-13
# at -80.4 ps setup and -37.2 ps FF hold where the sign-off run, one corner a session, read
# -100.5 and -23.0 ps. Read after them, it reads -100.7 and -24.6 ps.
read_top_sdc
set_propagated_clock [all_clocks]
report_corner_slacks "eco, clock leaves and edge input chains"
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
# The edge inputs' nets in the border, from the pin to the first cell at the spine's edge, are
# kept from timing repair, so that no buffer goes in at the pin. Hold is repaired with 15 ps to
# spare: in run top-eco-13a, with 5, the ECO read +5.0 ps at FF after its repair and the final
# stage's extraction -27.4 ps (ch_valid[7] to its channel's write pointer, one BUFx2 added where
# 37 ps were missing), with the port budgets read before the parasitics (above).
set port_nets [keep_edge_border_nets 1]
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 300 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 15 -setup_margin 0 -max_buffer_percent 10 -skip_pin_swap -skip_gate_cloning
keep_edge_border_nets 0 $port_nets
report_corner_slacks "eco, after timing repair"

# NEW BUFFERS AT THE EDGE INPUTS
# The nets in the border are kept from timing repair, so no new hold buffer should stand there.
# Any that does is moved to the spine's edge above its pin, like the chains above (in run
# top-eco-13a a BUFx2 at ch_slot[19]'s pin drove the 116 um wire to the spine: 62.1 fF, 505 ps of
# slew and -273.5 ps at SS after the ECO's route). The repeaters that slew repair put on a port's
# wire stay where they are: they drive the wire on purpose (a first attempt of top-eco-13c moved
# 153 of them to the spine as well, and was stopped).
set edge_moved 0
foreach bterm [edge_inputs] {
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {[$pin yMin] < $middle ? $spine_low : $spine_high}]
  foreach link [edge_chain $bterm] {
    lassign $link net cell in_border
    if {$in_border && ![dict exists $masters [$cell getName]] && [string match hold* [$cell getName]]} {
      $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
      dict set moved_cells [$cell getName] 1
      incr edge_moved
    }
  }
}
puts "eco: $edge_moved new hold buffers of edge inputs moved from the border to the spine"
report_corner_slacks "eco, edge input buffers moved"

# Cells that the ECO neither added, resized nor moved are locked while the others are legalised.
legalize_changed $masters $moved_cells
report_corner_slacks "eco, after repair"

# Wires of nets whose pins changed or moved are destroyed and routed again.
set touched [destroy_changed_wires $before]
puts "eco: $touched nets to route again"
# The nets routed again are assigned to layers by their resistance, the worst 30% by slack, as
# in the global route stage. Without it the incremental route took the wires across the instance
# row down the 12 um channels on the lower layers: in run top-eco-13d, port_pin_buffer_173, a
# BUFx8 at ch_data[143]'s pin, drove 74.5 fF with 31 ps of slew at its output and 1,294 ps at
# the far end (630.6 ps of wire), and setup at SS was -301.9 ps.
global_route -end_incremental -resistance_aware -critical_nets_percentage 30 \
  -congestion_report_file $reports/6_2_congestion.rpt

# ROUTE AND FILL
if {$touched} {
  eco_detailed_route 6_2_eco
  report_router_markers $reports/6_2_eco_drc.rpt 6_2_eco
}
if {![design_is_routed]} {
  error "eco: unrouted nets are left"
}
# The routed database is kept before fill and its checks, so that a failure there costs no route.
write_db $build/6_2_eco_routed.odb
fill_top

report_design_area
write_db $build/6_2_eco.odb
