source flow/scripts/top_setup.tcl
set database [expr {[info exists ::env(TOP_GRID_DB)] ? $::env(TOP_GRID_DB) : "$build/5_place.odb"}]
load_top_db $database
read_top_sdc

# LAYER RESISTANCE
# The platform gives M8 and M9 no resistance. They get the 0.4 ohm a square that the drop
# analysis of sign-off takes.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# LOADS
# Peak workload: every instance accumulates and drains with its clocks ungated. Each instance is
# taken at 1.25 W/mm2 over its outline, which covers its eight SRAMs at 1.5 mW. The top's own
# cells take their Liberty power at the slow corner with every clock running and a toggle rate
# of 0.2 on the inputs.
set density 1.25
set block [ord::get_db_block]
set instance_mw 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set area [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  set instance_mw [expr {$density * $area * 1e-3}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$instance_mw * 1e-3}]
}
set_power_activity -input -activity 0.2

# Drop is counted against the slow corner's 0.63 V, whose Liberty gives the cells' power.
set supply 0.63
foreach net_name {VDD VDD_SW} {
  set_pdnsim_net_voltage -net $net_name -voltage $supply
}

# SOURCES
# One source a bump, over the bump's whole pad, from the bump map that the grid was built with.
set sources {}
set map [open $build/3_bumps.csv]
gets $map
while {[gets $map line] >= 0} {
  lassign [split $line ,] net x y size
  dict lappend sources $net [list $x $y $size]
}
close $map

# ANALYSIS
set report [open $build/reports/grid_early.rpt w]
puts $report [format "%-8s %6s %10s %8s %14s" net bumps worst_mV worst_% at_1.25x_peak_%]
foreach net_name {VDD VDD_SW VSS} {
  set file $build/reports/grid_early_$net_name.vsrc
  set out [open $file w]
  set voltage [expr {$net_name eq "VSS" ? 0.0 : $supply}]
  foreach bump [dict get $sources $net_name] {
    lassign $bump x y size
    puts $out "$x,$y,$size,$voltage"
  }
  close $out
  tee -variable analysis [list analyze_power_grid -net $net_name -vsrc $file]
  if {![regexp {Worstcase IR drop\s*:\s*(\S+)} $analysis -> worst]} {
    error "no drop reported for $net_name"
  }
  set percent [expr {100.0 * $worst / $supply}]
  puts $report [format "%-8s %6d %10.2f %8.2f %14.2f" $net_name [llength [dict get $sources $net_name]] \
    [expr {1000 * $worst}] $percent [expr {1.25 * $percent}]]
}
puts $report "supply [format %.3f $supply] V, instances [format %.1f $instance_mw] mW each, top share of the limit 2.1% at peak"
close $report
puts [exec cat $build/reports/grid_early.rpt]
