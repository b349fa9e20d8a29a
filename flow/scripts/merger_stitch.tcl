source flow/scripts/merger_setup.tcl
read_db $build/5_place.odb
design_settings

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# SCAN FLOPS
# Every SDFH is stitched. The clock gate latches are ICG cells and never match.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
puts "stitch: $count scan flops"

# Flops in bands of ten rows, north to south or back, snaking east and west.
proc serpentine {flops southward} {
  set band [expr {10 * 270}]
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set direction [expr {$southward ? "-decreasing" : "-increasing"}]
  set order {}
  set index 0
  foreach row [lsort -integer $direction [dict keys $rows]] {
    set sense [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $sense -index 1 [dict get $rows $row]]
    incr index
  }
  return $order
}

# CHAIN ORDER
# Chain 0 takes the west half of the flops and chain 1 the east half, equal in count. Each
# chain runs south through the eastern part of its half and back north through the western
# part, so both of its ends lie near the north edge, where the scan pins are.
set by_x [lsort -integer -index 1 $flops]
set half [expr {($count + 1) / 2}]
set chains [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]]
set orders {}
foreach members $chains {
  set quarter [expr {[llength $members] / 2}]
  set west [lrange $members 0 [expr {$quarter - 1}]]
  set east [lrange $members $quarter end]
  set east_order [serpentine $east 1]
  set west_order [serpentine $west 0]
  lappend orders [lmap flop [concat $east_order $west_order] {lindex $flop 0}]
}

# PORT BUFFERS
# scan_in has no reader until now, so it gets its own buffer at the pin.
proc port_point {port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  return [list [$box xMin] [$box yMin]]
}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set tie_cells {}
set wire_length 0.0
foreach chain {0 1} order $orders {
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  lassign [port_point "scan_in\[$chain\]"] x y
  set core [$block getCoreArea]
  $buffer setLocation [expr {min($x, [$core xMax] - [$buffer_master getWidth])}] [expr {[$core yMax] - [$buffer_master getHeight]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $previous
  set last_point [list [[$buffer getBBox] xMin] [[$buffer getBBox] yMin]]

  # SI of each flop from QN of the one before
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set box [$inst getBBox]
    set wire_length [expr {$wire_length + abs([$box xMin] - [lindex $last_point 0]) + abs([$box yMin] - [lindex $last_point 1])}]
    set last_point [list [$box xMin] [$box yMin]]
    set previous [[$inst findITerm QN] getNet]
  }

  # The chain end replaces the tie on the scan_out port buffer.
  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$output_net getFirstOutput]
  set output_buffer [$driver getInst]
  set buffer_input [$output_buffer findITerm A]
  set tie_net [$buffer_input getNet]
  set tie [[$tie_net getFirstOutput] getInst]
  if {![string match TIELO* [[$tie getMaster] getName]]} {
    error "stitch: scan_out\[$chain\] is not tied low through [$output_buffer getName]"
  }
  lappend tie_cells $tie
  $buffer_input disconnect
  $buffer_input connect $previous
  puts "stitch: chain $chain, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
foreach tie [lsort -unique $tie_cells] {
  set net [[$tie findITerm L] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts [format "stitch: %.0f um of chain wire by Manhattan distance" [expr {$wire_length / $dbu}]]
global_connect

# CHAIN TRACE
# Walk each chain from its input buffer to the scan_out port buffer.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [$block findNet scan_in_buffered_$chain]
  set length 0
  set seen [dict create]
  while 1 {
    set next [lmap iterm [$net getITerms] {
      expr {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
    }]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      error "chain $chain: [llength $next] SI pins on net [$net getName]"
    }
    set inst [[lindex $next 0] getInst]
    if {[dict exists $seen [$inst getName]]} {
      error "chain $chain: loop at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A" || ![string match BUF* [[$inst getMaster] getName]]} continue
    foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        return $length
      }
    }
  }
  error "chain $chain: ends after $length flops on net [$net getName], away from scan_out\[$chain\]"
}
set traced 0
foreach chain {0 1} {
  set length [trace_chain $chain]
  set inversion [expr {$length % 2 ? "inverted" : "not inverted"}]
  puts "stitch: chain $chain traced, $length flops, scan_out is scan_in $length cycles later, $inversion"
  incr traced $length
}
if {$traced != $count} {
  error "stitch: $traced flops on chains, $count scan flops"
}

# SCAN ENABLE
# Every SE pin must reach scan_en through buffers only.
set enable_loads 0
set stack [list [[$block findBTerm scan_en] getNet]]
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
      incr enable_loads
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend stack [[$inst findITerm Y] getNet]
    }
  }
}
if {$enable_loads != $count} {
  error "stitch: scan_en reaches $enable_loads SE pins of $count"
}

# LEGALIZATION
detailed_placement
check_placement -verbose
check_supplies

# TIMING
# Shift paths from QN to SI are timed here with scan_en free, from the functional constraints.
read_merger_sdc
check_constrained
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $build/5_1_stitch.odb
write_verilog $build/5_1_stitch.v
