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
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# CLOCK SINKS ACROSS THE SRAMS
# A few clock nets of the tree still reach registers on both sides of the SRAMs between the logic
# columns, up to 180 ps of clock slew at TT. Registers more than 30 um from their clock driver get
# a BUFx4 of their own, one for each group within 20 um. Each buffer stands where the routed net
# reached the register nearest to it, so its input later takes over that register's node of the
# extracted parasitics.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set sink_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sink_buffers 0
set sink_nodes {}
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
    set nearest [lindex [lsort -real -index 0 [lmap iterm $sinks {
      lassign [$iterm getAvgXY] found sx sy
      list [expr {abs($sx - $gx) + abs($sy - $gy)}] [[$iterm getInst] getName]
    }]] 0 1]
    lappend sink_nodes $nearest [$buffer getName]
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
# 3,405 nets broken. Placement estimates come first, because repair then estimates the nets
# that it changes, and with the extracted parasitics alone it falls back to wire load models.
estimate_parasitics -placement

# The sink buffers' inputs take over their registers' nodes in a copy of the extracted
# parasitics. Without that the inputs had no wire at all, and hold repair saw the far registers'
# clock up to 73 ps early at FF.
set file [open $build/5_3_route.spef]
set spef [read $file]
close $file
set spef_names [dict create]
foreach line [split [string range $spef 0 [string first *PORTS $spef]] \n] {
  if {[scan $line {*%d %s} number name] == 2} {
    dict set spef_names [string map {\\ {}} $name] $number
  }
}
set nodes {}
foreach {register buffer} $sink_nodes {
  lappend nodes "*[dict get $spef_names [string map {\\ {}} $register]]:CLK " "$buffer:A "
}
set file [open $build/5_4_eco_input.spef w]
puts -nonewline $file [string map $nodes $spef]
close $file
unset spef spef_names
read_spef -corner ss $build/5_4_eco_input.spef
read_spef -corner ff $build/5_4_eco_input.spef
report_corner_slacks "eco, routed"

# LONG NETS ACROSS THE SRAMS
# Nets from one logic column to the other are routed round the middle SRAMs through the band
# above them, about 170 um for 60 um across, and some far loads reached 330 ps of slew at SS
# behind a BUFx10. Where a load breaks the limit, the loads beyond the SRAMs get a buffer in that
# band, halfway across, which halves the wire on either side and puts the route's real path into
# the estimate.
# The band buffer's input leg gets a BUFx4f beside the driver. Repair read that leg from placement
# estimates, and in merger-signoff-11 a NAND2x1 and a flop's QN output left on it reached 383 ps
# and 362 ps at SS on 21 to 23 fF of routed wire.
# Repair aims 10% under the library's 320 ps, so that no net is left within a few percent of the
# limit: merger-signoff-7 failed on one load at 323.3 ps (net _11550_), which this session had
# seen at 317.1 ps and left alone. The lower limit holds in this session only.
set_max_transition 288 [current_design]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
tee -quiet -variable slews {report_check_types -max_slew -scenes ss -violators -no_line_splits}
set long_nets {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $slews] {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
  if {[$net getSigType] eq "SIGNAL" && $net ni $long_nets} {
    lappend long_nets $net
  }
}
foreach net $long_nets {
  lassign [[$net getFirstOutput] getAvgXY] found x y
  set far [lmap iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found sx sy
    expr {[$iterm isInputSignal] && abs($sx - $x) + abs($sy - $y) > 30 * $dbu ? $iterm : [continue]}
  }]
  if {$far eq {}} continue
  set fx [expr {[tcl::mathop::+ {*}[lmap iterm $far {lindex [$iterm getAvgXY] 1}]] / [llength $far]}]
  set between [lmap box $macros {
    expr {[$box xMin] >= min($x, $fx) && [$box xMax] <= max($x, $fx) ? $box : [continue]}
  }]
  if {$between eq {}} continue
  set left [tcl::mathfunc::min {*}[lmap box $between {$box xMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $between {$box xMax}]]
  set top [tcl::mathfunc::max {*}[lmap box $between {$box yMax}]]
  set place [list [expr {min(max(($x + $fx) / 2.0, $left), $right) / double($dbu)}] [expr {$top / double($dbu) + 1.0}]]
  set pins [lmap iterm $far {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins -location $place \
    -buffer_name wirebuf_eco_ -net_name wirenet_eco_
  set band [[[[lindex $far 0] getNet] getFirstOutput] getInst]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins [$band getName]/A] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name legbuf_eco_ -net_name legnet_eco_
  puts "eco: [llength $far] loads of [$net getName] on a buffer at ($place)"
}
report_corner_slacks "eco, long nets buffered"

# Slew is then repaired on the extracted parasitics, where a weak driver is the cause.
repair_design -slew_margin 20
tee -quiet -variable slews {report_check_types -max_slew -scenes ss -violators -no_line_splits}
puts "eco: [regexp -all -line {\(VIOLATED\)$} $slews] pins left over 288 ps at SS after repair"

# REPAIR
# Setup is repaired with 10 ps to spare, which the hold buffers below may spend.
repair_timing -setup -setup_margin 10 -repair_tns 100

# Hold is repaired with 25 ps to spare, keeping 10 ps of setup. Flat timing at the top reads hold
# inside the block 4 to 6 ps worse than the block alone, and the clock nets that the sink buffers
# change are routed again, with up to 12 fF more or less wire from one route to the next: with a
# margin of 15 ps the partition signed off at +3.2 ps at FF (merger-signoff-9). A margin of 40 ps
# took 1,550 hold buffers, and the route of the 11,503 nets that they touched cost 26.8 ps of
# setup (merger-signoff-13: +13.4 ps before it, -13.4 ps after). The hold buffers load their
# drivers, so slew is repaired once more (merger-closure-8 left five pins up to 328.5 ps).
repair_timing -hold -hold_margin 25 -setup_margin 10 -max_buffer_percent 40
repair_design -slew_margin 20

# Cells that the ECO neither added nor resized are locked while the new ones are legalised, so
# that no other clock net moves and has to be routed again.
set locked [lmap inst [$block getInsts] {
  set name [$inst getName]
  expr {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName] ? $inst : [continue]}
}]
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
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
