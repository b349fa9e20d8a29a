source flow/scripts/top_setup.tcl
load_top_db $build/5_place.odb
read_top_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set first_chain 16
set chain_count 4

# CLOCK DOMAINS
# A flop belongs to the clock port that its CLK pin reaches through clock gates and buffers.
proc clock_root {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "stitch: clock net [$net getName] is driven by $master"
    }
  }
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

set flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  dict set domain_of [$inst getName] $domain
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $domain]
}
set count [llength $flops]
set domains [dict create]
foreach flop $flops {
  dict lappend domains [lindex $flop 3] $flop
}
dict for {domain members} $domains {
  puts "stitch: $domain, [llength $members] scan flops"
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D pin sees an input port or a flop of the other clock through buffers and
# inverters alone takes a foreign signal, and so does the first stage of every synchronizer
# wrapper. None of them may end a chain, because the crossings check would then find a first
# stage driving a port in functional mode. They stay on the chains, but never last.
proc foreign_source {inst} {
  global domain_of
  set own [dict get $domain_of [$inst getName]]
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[is_flop $source]} {
      set root [clock_root [[$source findITerm CLK] getNet]]
      return [expr {$root ne $own}]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

proc may_end_chain {inst} {
  if {[string match {*_sync.stage_1*} [$inst getName]]} {
    return 0
  }
  return [expr {![foreign_source $inst]}]
}

set first_stages 0
foreach flop $flops {
  if {![may_end_chain [lindex $flop 0]]} {
    incr first_stages
  }
}
puts "stitch: $first_stages scan flops take a foreign signal and may not end a chain"

# CHAINS PER DOMAIN
# Each domain gets one chain, and every further chain goes to the domain with the most flops
# per chain.
set chains_of [dict create]
foreach domain [dict keys $domains] {
  dict set chains_of $domain 1
}
if {[dict size $domains] > $chain_count} {
  error "stitch: [dict size $domains] clock domains for $chain_count chains"
}
for {set spare [expr {$chain_count - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
  set busiest ""
  set load 0
  dict for {domain members} $domains {
    set share [expr {double([llength $members]) / [dict get $chains_of $domain]}]
    if {$share > $load} {
      set load $share
      set busiest $domain
    }
  }
  dict incr chains_of $busiest
}

# CLOCK SUBTREES
# The clock tree gives every gate's flops a subtree of their own, and the ungated flops one per
# instance column, on the tap nearest to them. Scan links inside a subtree see little clock skew,
# so they need few hold buffers, while links between subtrees see the whole derated skew of the
# paths below the tap.
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {(\d+)$} [$inst getName] -> number
  set box [$inst getBBox]
  dict set columns [expr {$number % 4}] [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc clock_subtree {inst} {
  global columns
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      return [$source getName]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  set x [lindex [$inst getLocation] 0]
  set best ""
  set best_distance 1e18
  dict for {column column_x} $columns {
    if {abs($x - $column_x) < $best_distance} {
      set best_distance [expr {abs($x - $column_x)}]
      set best $column
    }
  }
  return "ungated $best"
}

# CHAIN ORDER
# Flops follow a Hilbert curve over the core, stretched to its outline, which starts at the
# south end of the east edge and ends at its north end, where the scan ports are. A domain's
# flops are taken one subtree after another, the subtrees in the curve's order of their centres
# and each subtree's flops in the curve's order, and cut into equal chains.
proc hilbert_index {x y} {
  set side 1024
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set core [$block getCoreArea]
set along [expr {double([$core dy]) / 1023}]
set across [expr {double([$core dx]) / 1023}]
proc curve_index {x y} {
  global core along across
  set north [expr {min(1023, max(0, int(($y - [$core yMin]) / $along)))}]
  set west [expr {min(1023, max(0, int(([$core xMax] - $x) / $across)))}]
  return [hilbert_index $north $west]
}

set orders {}
set chain_domains {}
set subtree_count 0
set sizes [lmap domain [dict keys $domains] {list $domain [llength [dict get $domains $domain]]}]
foreach domain [lmap size [lsort -integer -index 1 $sizes] {lindex $size 0}] {
  set subtrees [dict create]
  foreach flop [dict get $domains $domain] {
    lassign $flop inst x y
    dict lappend subtrees [clock_subtree $inst] [list $inst $x $y [curve_index $x $y]]
  }
  set ranked {}
  dict for {subtree members} $subtrees {
    set x_sum 0
    set y_sum 0
    foreach member $members {
      incr x_sum [lindex $member 1]
      incr y_sum [lindex $member 2]
    }
    set size [llength $members]
    lappend ranked [list [curve_index [expr {$x_sum / $size}] [expr {$y_sum / $size}]] $subtree]
  }
  set curve {}
  foreach entry [lsort -integer -index 0 $ranked] {
    foreach member [lsort -integer -index 3 [dict get $subtrees [lindex $entry 1]]] {
      lappend curve [lindex $member 0]
    }
  }
  incr subtree_count [dict size $subtrees]
  set total [llength $curve]
  set pieces [dict get $chains_of $domain]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set order [lrange $curve [expr {$total * $piece / $pieces}] [expr {$total * ($piece + 1) / $pieces - 1}]]

    set last [llength $order]
    while {$last > 0 && ![may_end_chain [lindex $order [expr {$last - 1}]]]} {
      incr last -1
    }
    if {$last == 0} {
      error "stitch: every flop of a $domain chain takes a foreign signal"
    }
    if {$last < [llength $order]} {
      set tail [lrange $order $last end]
      set order [concat [lrange $order 0 [expr {$last - 2}]] $tail [lindex $order [expr {$last - 1}]]]
      puts "stitch: [llength $tail] first stages moved ahead of the last flop of a $domain chain"
    }
    lappend orders $order
    lappend chain_domains $domain
  }
}
puts "stitch: $subtree_count clock subtrees"

# PORT BUFFERS
# scan_in[16] to scan_in[19] have no reader until now, so each gets its own buffer at the pin.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set tie_cells {}
set wire_length [dict create]
set chain $first_chain
foreach order $orders domain $chain_domains {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set input_net [$input_port getNet]
  if {[llength [$input_net getITerms]]} {
    error "stitch: scan_in\[$chain\] already has a reader"
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set pin [$input_port getBBox]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$buffer_master getWidth]))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$buffer_master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $previous
  set last_point [list $x $y]
  dict set wire_length $chain 0

  # SI of each flop from QN of the one before
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set box [$inst getBBox]
    dict incr wire_length $chain [expr {abs([$box xMin] - [lindex $last_point 0]) + abs([$box yMin] - [lindex $last_point 1])}]
    set last_point [list [$box xMin] [$box yMin]]
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_qn_[$inst getId]]
    }
    set previous [$output getNet]
  }

  # The chain end takes the place of the tie on the scan_out port buffer.
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$output_port getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "stitch: scan_out\[$chain\] has no driver"
  }
  set output_buffer [$driver getInst]
  if {![string match BUF* [[$output_buffer getMaster] getName]]} {
    error "stitch: scan_out\[$chain\] is driven by [[$output_buffer getMaster] getName], not a buffer"
  }
  set buffer_input [$output_buffer findITerm A]
  set tie [[[$buffer_input getNet] getFirstOutput] getInst]
  if {![string match TIELO* [[$tie getMaster] getName]]} {
    error "stitch: scan_out\[$chain\] is not tied low through [$output_buffer getName]"
  }
  lappend tie_cells $tie
  $buffer_input disconnect
  $buffer_input connect $previous
  set box [$output_buffer getBBox]
  dict incr wire_length $chain [expr {abs([$box xMin] - [lindex $last_point 0]) + abs([$box yMin] - [lindex $last_point 1])}]
  incr chain
}
foreach tie [lsort -unique $tie_cells] {
  set net [[$tie findITerm L] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts [format "stitch: %.0f um of chain wire by Manhattan distance" [expr {[tcl::mathop::+ {*}[dict values $wire_length]] / double($dbu)}]]
global_connect

# REPAIR
# The chain ends of a domain far from the east edge carry a few hundred microns of wire, which
# an x1 flop cannot drive.
estimate_parasitics -placement
repair_design
global_connect
legalize
check_placement -verbose
check_supplies

# CHAIN TRACE
# Each chain is walked from scan_in through SI and QN, buffers and inverters to its scan_out
# port. Every flop on it must be a scan flop of the chain's clock on VDD, and the last one must be
# allowed to end a chain.
proc chain_successors {net inversions chain} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      set flip [string match INV* $master]
      lappend found {*}[chain_successors [[$inst findITerm Y] getNet] [expr {$inversions + $flip}] $chain]
    }
  }
  return $found
}

proc trace_chain {chain domain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set inversions 0
  set seen [dict create]
  while 1 {
    set next [chain_successors $net 0 $chain]
    if {[llength $next] != 1} {
      error "chain $chain: [llength $next] scan successors after net [$net getName]"
    }
    lassign [lindex $next 0] kind inst flips
    incr inversions $flips
    if {$kind eq "port"} break
    if {[dict exists $seen [$inst getName]]} {
      error "chain $chain: loop at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ne $domain} {
      error "chain $chain: [$inst getName] is clocked by $root, the chain by $domain"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "VDD")} {
        error "chain $chain: [$inst getName] is not on VDD"
      }
    }
    lappend flops $inst
    incr inversions
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $chain: [$inst getName] has no QN net"
    }
  }
  if {[llength $flops] == 0} {
    error "chain $chain: no flop between scan_in\[$chain\] and scan_out\[$chain\]"
  }
  if {![may_end_chain [lindex $flops end]]} {
    error "chain $chain: ends on [[lindex $flops end] getName], which takes a foreign signal"
  }
  return [list $flops $inversions]
}

set traced 0
set chain $first_chain
puts "stitch: chain  clock     flops  scan_out  wire (um)  first flop / last flop"
foreach domain $chain_domains {
  lassign [trace_chain $chain $domain] flops inversions
  set length [llength $flops]
  set sense [expr {$inversions % 2 ? "inverted" : "true"}]
  set wire [expr {[dict get $wire_length $chain] / $dbu}]
  puts [format "stitch: %-5d  %-8s  %5d  %-8s  %9d  %s" $chain $domain $length $sense $wire [[lindex $flops 0] getName]]
  puts [format "stitch: %-5s  %-8s  %5s  %-8s  %9s  %s" "" "" "" "" "" [[lindex $flops end] getName]]
  incr traced $length
  incr chain
}
if {$traced != $count} {
  error "stitch: $traced flops on chains, $count scan flops"
}

# SCAN ENABLE
# Every SE pin must reach scan_en through buffers only.
set enabled [dict create]
set stack [list [[$block findBTerm scan_en] getNet]]
while {[llength $stack]} {
  set stack [lassign $stack net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SE"} {
      dict set enabled [$inst getName] 1
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend stack [[$inst findITerm Y] getNet]
    }
  }
}
if {[dict size $enabled] != $count} {
  error "stitch: scan_en reaches [dict size $enabled] SE pins of $count"
}

# TIMING
check_constrained
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $build/5_1_stitch.odb
write_verilog $build/5_1_stitch.v
