source flow/scripts/merger_corners.tcl
read_db $build/5_1_stitch.odb
design_settings
read_merger_sdc

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# flops. Their clock pins come off the net here and go onto the register tree afterwards.
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach sram $srams {
  [$sram findITerm clk] disconnect
}

# CLOCK TREE
# Clock wires are estimated on M5 (19 ohm/um) instead of the platform's 51 ohm/um. Sink clusters
# are held to 20 um across: left to itself the tree builder chose 50 um, and some clusters then
# spanned the 33 um of SRAMs between the logic columns (110 ps of clock slew at TT).
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 \
  -repair_clock_nets

# LEAF BUFFERS
# Where a branch point of a gated tree falls on the SRAMs between the two logic columns, the tree
# builder moves its leaf buffer off them to the nearest row end, up to 90 um from its registers
# (240 ps of clock slew at TT, and a pile of BUFx12 on the rail ends). Each leaf buffer more than
# 10 um from the middle of its registers is put back there, with the dummy loads on its net.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set leaves_moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  set dummies {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match SDFH* [[$load getMaster] getName]]} {
      lappend sinks [$load getBBox]
    } elseif {[string match clkload* [$load getName]]} {
      lappend dummies $load
    } else {
      incr others
    }
  }
  if {[llength $sinks] == 0 || $others} continue
  set x [expr {[tcl::mathop::+ {*}[lmap box $sinks {expr {[$box xMin] + [$box xMax]}}]] / 2 / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap box $sinks {expr {[$box yMin] + [$box yMax]}}]] / 2 / [llength $sinks]}]
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  if {$distance <= 10 * $dbu} continue
  foreach cell [concat $inst $dummies] {
    set master [$cell getMaster]
    $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  }
  incr leaves_moved
}
puts "cts: $leaves_moved leaf buffers moved to their registers"

# Each SRAM gets a buffer of its own at its clock pin. It is fed from the register tree's delay
# chain, two buffers below the clock port on the way to the nearest ungated leaf buffer, which
# clocks it about 60 ps ahead of the flops. The SRAMs' 50 ps hold time is then met without
# buffers on their 600 inputs, and their address keeps about 100 ps of setup at SS.
set leaf_buffers {}
set stack [list [[$block findBTerm clk] getNet]]
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend stack $output
      }
    } elseif {[string match SDFH* $master] && [$net getFirstOutput] ne "NULL"} {
      lappend leaf_buffers [[$net getFirstOutput] getInst]
    }
  }
}
set leaf_buffers [lsort -unique $leaf_buffers]
set tap_depth 2
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach sram $srams {
  lassign [[$sram findITerm clk] getAvgXY] found x y
  set best_distance 1e12
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set path {}
  set net [[$best findITerm A] getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set path [linsert $path 0 $net]
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  set feed [lindex $path [expr {$tap_depth - 1}]]
  set buffer [odb::dbInst_create $block $clock_buffer clkbuf_sram_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  puts "cts: [$sram getName] clocked by [$buffer getName] from [$feed getName]"
  incr index
}

# REGISTER TREE BALANCE
# The tree builder delays the ungated registers by a chain of buffers to meet the gated
# branches, and overshoots by about 50 ps at SS. The port registers must stay within 30 ps of
# the mean arrival, so the chain is shortened from its end, one buffer at a time, while the
# ungated registers' mean stays later than the mean of all registers by more than half a
# buffer's delay. The SRAM taps sit above the buffers that are removed.
set_propagated_clock [all_clocks]
proc register_means {ungated} {
  estimate_parasitics -placement
  set all {}
  set free {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set time [dict get $corners ss]
    lappend all $time
    if {[get_full_name [$pin instance]] in $ungated} {
      lappend free $time
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]]
}
set ungated {}
foreach buffer $leaf_buffers {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend ungated [[$iterm getInst] getName]
    }
  }
}
set chain {}
foreach net $path {
  set driver [[$net getFirstOutput] getInst]
  if {[string match delaybuf* [$driver getName]] && [lsearch -exact $chain $driver] < 0} {
    lappend chain $driver
  }
}
set chain [lrange $chain $tap_depth end]
while {[llength $chain]} {
  lassign [register_means $ungated] mean_all mean_free
  set buffer [lindex $chain end]
  set delay [expr {[sta::time_ui_sta 25]}]
  puts [format "cts: ungated registers %.1f ps after the mean" [expr {($mean_free - $mean_all) * 1e12}]]
  if {$mean_free - $mean_all < $delay / 2} break
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  puts "cts: removed [$buffer getName]"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  set chain [lrange $chain 0 end-1]
}

# LEGALIZATION
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
global_connect

# TREE REPORT
estimate_parasitics -placement
report_clock_latency -clocks clk -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_corner_slacks "cts, before repair"

# PORT BUDGETS
# The budgets now count from the mean arrival at the registers, so the constraints are read
# again with the tree built.
set ::clock_tree_built 1
read_merger_sdc
estimate_parasitics -placement
report_corner_slacks "cts, budgets at the mean arrival"

# TIMING REPAIR
# Hold is repaired with 10 ps to spare at both corners, because flat timing at the top reads a
# few ps worse than the block alone.
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
report_corner_slacks "cts, after repair"
report_clock_latency -clocks clk -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -scenes ss -fields {fanout cap slew} -digits 1 > $build/reports/5_2_cts_paths.txt
report_checks -path_delay min -scenes ff -fields {fanout cap slew} -digits 1 >> $build/reports/5_2_cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_2_cts_electrical.txt
report_design_area

write_db $build/5_2_cts.odb
