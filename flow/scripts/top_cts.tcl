source flow/scripts/top_corners.tcl
load_top_db $build/5_1_stitch.odb
read_top_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]

# SPINE
# The spine is the gap between the two instance rows.
set row_bottoms {}
set row_tops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend row_bottoms [[$inst getBBox] yMin]
  lappend row_tops [[$inst getBBox] yMax]
}
set spine_low [tcl::mathfunc::min {*}$row_tops]
set spine_high [tcl::mathfunc::max {*}$row_bottoms]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set width [$die xMax]

proc place_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Every sink of a clock port: register, gate and instance pins that the port net reaches.
proc port_sinks {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# CORE CLOCK TRUNK
# The trunk runs from the west pin along the spine to a root buffer at its centre, which drives
# two half-trunk buffers and four taps at the centres of the instance columns. Each tap feeds the two root clock gates of its
# column directly, so the instances are clocked early, and the top's registers in its quarter
# through a balance buffer, whose subtree the tree builder makes.
set root_master BUFx16f_ASAP7_75t_L
set clock_port_net [[$block findBTerm clk] getNet]
set sinks [port_sinks clk]
# Repeaters split every trunk segment to about 100 um.
proc repeat {input positions master prefix} {
  set index 0
  foreach {x y} $positions {
    set buffer [place_buffer ${prefix}_$index $master $x $y]
    [$buffer findITerm A] connect $input
    set input [new_clock_net ${prefix}_$index]
    [$buffer findITerm Y] connect $input
    incr index
  }
  return $input
}

# The first repeater stands at the pin, so the port's driver sees one short wire.
proc port_location {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {[$box xMax] + 1080}] [$box yMin]]
}
set west_trunk [repeat $clock_port_net [concat [port_location clk] [list [expr {$width / 6}] $spine_middle \
  [expr {$width / 3}] $spine_middle]] $root_master clk_trunk_west]
set root [place_buffer clk_root $root_master [expr {$width / 2}] $spine_middle]
[$root findITerm A] connect $west_trunk
set trunk [new_clock_net clk_trunk]
[$root findITerm Y] connect $trunk

set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {(\d+)$} [$inst getName] -> number
  dict lappend columns [expr {$number % 4}] $inst
}
set column_x {}
foreach column [lsort -integer [dict keys $columns]] {
  set box [[lindex [dict get $columns $column] 0] getBBox]
  lappend column_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set halves {}
foreach side {0 1} {
  set x [expr {([lindex $column_x [expr {2 * $side}]] + [lindex $column_x [expr {2 * $side + 1}]]) / 2}]
  lappend halves [repeat $trunk [list $x $spine_middle] $root_master clk_trunk_half_$side]
}

set taps {}
set balance_nets {}
foreach column [lsort -integer [dict keys $columns]] {
  set x [lindex $column_x $column]
  set tap [place_buffer clk_tap_$column $root_master $x $spine_middle]
  [$tap findITerm A] connect [lindex $halves [expr {$column / 2}]]
  set tap_net [new_clock_net clk_tap_$column]
  [$tap findITerm Y] connect $tap_net
  set balance [place_buffer clk_balance_$column BUFx12f_ASAP7_75t_L $x [expr {$spine_middle + 1080}]]
  [$balance findITerm A] connect $tap_net
  set balance_net [new_clock_net clk_registers_$column]
  [$balance findITerm Y] connect $balance_net
  lappend taps $x $tap_net $balance_net
  lappend balance_nets $balance_net
}

# Root gates go to the tap of their instance's column, every other sink to the register net of
# the nearest tap.
set gated_nets {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach {tap_x tap_net balance_net} $taps {
    set distance [expr {abs($x - $tap_x)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $tap_net $balance_net]
    }
  }
  $iterm disconnect
  if {[string match *u_root_gate* [$inst getName]]} {
    # An ICGx1 gave 220 ps of slew into the instance's clock pin (14 fF).
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
    [$inst findITerm CLK] connect [lindex $best 0]
  } else {
    $iterm connect [lindex $best 1]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gated_nets [[$inst findITerm GCLK] getNet]
    }
  }
}
puts "cts: [llength $sinks] core clock sinks on 4 taps, [llength $gated_nets] gated nets"

# REGISTER CLOCK
# axi_aclk clocks only the register file and the power controller, in the spine's west half.
set axi_net [[$block findBTerm axi_aclk] getNet]
set axi_sinks [port_sinks axi_aclk]
set axi_root [place_buffer axi_clk_root BUFx12f_ASAP7_75t_L 0 $spine_middle]
set x_sum 0
foreach iterm $axi_sinks {
  set x_sum [expr {$x_sum + [lindex [[$iterm getInst] getLocation] 0]}]
}
$axi_root setLocation [expr {$x_sum / [llength $axi_sinks]}] $spine_middle
[$axi_root findITerm A] connect [repeat $axi_net [port_location axi_aclk] BUFx12f_ASAP7_75t_L axi_clk_port]
set axi_tree [new_clock_net axi_clk_registers]
[$axi_root findITerm Y] connect $axi_tree
foreach iterm $axi_sinks {
  $iterm disconnect
  $iterm connect $axi_tree
}

# CLOCK TREE
# Only the register nets and the gated nets get trees. The trunk and the taps stay as placed.
set_wire_rc -clock -layer M5
legalize
set tree_nets [concat $balance_nets $gated_nets [list $axi_tree]]
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
legalize
estimate_parasitics -placement

write_db $build/5_2_cts_tree.odb

# BALANCE
# The instances' registers sit the partition's insertion delay behind their clock pin, as its
# timing view reports. The top's registers are brought to the same arrival at SS by a chain of
# buffers behind each balance buffer, and the register clock to the core clock's registers.
set insertion [dict create]
foreach scene {ss ff} {
  set file [open $views/rrm_merger_insertion_$scene.txt]
  dict set insertion $scene [sta::time_ui_sta [lindex [read $file] 1]]
  close $file
}

proc mean_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "cts: no clock arrival at $name ($arrival)"
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "cts: no clock arrivals among [llength $iterms] pins"
  }
  return [sta::time_ui_sta [expr {$sum / $count}]]
}

proc register_clock_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[string match SDFH* $name] || [string match DFF* $name]} {
        lappend pins $iterm
      } elseif {[regexp {^(BUF|ICG)} $name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $pins
}

set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
proc lengthen {driver count prefix} {
  global delay_master
  set input [[$driver findITerm A] getNet]
  lassign [$driver getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create [ord::get_db_block] $delay_master ${prefix}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create [ord::get_db_block] ${prefix}_net_$index]
    $input setSigType CLOCK
    [$buffer findITerm Y] connect $input
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $input
}

set pin_iterms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend pin_iterms [$inst findITerm clk] }
}
set target [expr {[mean_arrival $pin_iterms] + [dict get $insertion ss]}]
# A BUFx4 behind another, lightly loaded, takes 26 ps at SS.
set step [sta::time_ui_sta 26]
foreach column [lsort -integer [dict keys $columns]] {
  set net [$block findNet clk_registers_$column]
  set pins [register_clock_pins $net]
  if {[llength $pins] == 0} {
    puts "cts: column $column has no registers of its own"
    continue
  }
  set arrival [mean_arrival $pins]
  set count [expr {max(0, int(round(($target - $arrival) / $step)))}]
  puts [format "cts: column %d registers at %.1f ps, target %.1f ps, %d delay buffers" $column \
    [expr {$arrival * 1e12}] [expr {$target * 1e12}] $count]
  lengthen [$block findInst clk_balance_$column] $count clk_delay_$column
}
estimate_parasitics -placement
set core_arrival [mean_arrival [register_clock_pins $trunk]]
set axi_arrival [mean_arrival [register_clock_pins $axi_tree]]
set count [expr {max(0, int(round(($core_arrival - $axi_arrival) / $step)))}]
puts [format "cts: register clock at %.1f ps, core clock at %.1f ps, %d delay buffers" \
  [expr {$axi_arrival * 1e12}] [expr {$core_arrival * 1e12}] $count]
lengthen $axi_root $count axi_clk_delay

legalize
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock_latency -clocks clk -digits 1
report_clock_latency -clocks axi_aclk -digits 1
report_corner_slacks "cts, before repair"

# PORT BUDGETS
set ::clock_tree_built 1
read_top_sdc
estimate_parasitics -placement
report_corner_slacks "cts, budgets at the mean arrival"
report_checks -path_delay max -scenes ss -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build/reports/5_2_cts_before_repair.txt
report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded -digits 1 >> $build/reports/5_2_cts_before_repair.txt
write_db $build/5_2_cts_unrepaired.odb

# TIMING REPAIR
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 200 -skip_buffer_removal
repair_timing -hold -hold_margin 12 -setup_margin 0 -max_buffer_percent 40
legalize
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
report_corner_slacks "cts, after repair"
source flow/scripts/top_clock_report.tcl
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/reports/5_2_cts_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $build/reports/5_2_cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_2_cts_electrical.txt
report_design_area

write_db $build/5_2_cts.odb
