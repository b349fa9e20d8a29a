source flow/scripts/top_setup.tcl
load_top_db $build/2_floorplan.odb

# SUPPLY NETS
# The top's cells are on VDD. The merger instances are on the switched VDD_SW, which the package
# switch drives, and everything shares VSS. The first rule that matches a pin wins, so the
# instances' rules come first.
set instances {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend instances $inst }
}
# Instance names of a generate loop hold escaped brackets, and both commands below match names
# as regular expressions, so each name is quoted whole.
proc name_pattern {inst} {
  return "^[string map {\\ \\\\ [ \\[ ] \\] . \\.} [$inst getName]]\$"
}
foreach inst $instances {
  add_global_connection -net VDD_SW -inst_pattern [name_pattern $inst] -pin_pattern {^VDD$} -power
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# STRAP PITCHES
# Straps on M7 to M9 come in power and ground pairs on one 10 um pitch over the whole die, so a
# VSS strap keeps its track from region to region and its pieces can be joined.
set pitch 10.0
set die [[ord::get_db_block] getDieArea]
proc track_offset {origin first} {
  global pitch
  return [expr {fmod(fmod($first - $origin, $pitch) + $pitch, $pitch)}]
}

# ALWAYS-ON GRID
# Rails and straps of the spine, channels and border. The ring in the border carries VDD round
# the die and joins the spine's mesh at both ends.
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
define_pdn_grid -name always_on -voltage_domains CORE
add_pdn_stripe -grid always_on -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid always_on -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_ring -grid always_on -layers {M8 M9} -widths {1.2 1.2} -spacings {0.6 0.6} -core_offsets {0.4 0.4} -nets {VDD VSS}
add_pdn_stripe -grid always_on -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5 -nets {VDD VSS}
add_pdn_stripe -grid always_on -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.5 -nets {VDD VSS}
add_pdn_stripe -grid always_on -layer M7 -width 0.544 -spacing 4.456 -pitch $pitch -offset [track_offset $core_x 2.5] -nets {VDD VSS}
add_pdn_stripe -grid always_on -layer M8 -width 1.6 -spacing 3.4 -pitch $pitch -offset [track_offset $core_y 2.5] -extend_to_core_ring -nets {VDD VSS}
add_pdn_stripe -grid always_on -layer M9 -width 1.6 -spacing 3.4 -pitch $pitch -offset [track_offset $core_x 2.5] -extend_to_core_ring -nets {VDD VSS}
add_pdn_connect -grid always_on -layers {M1 M2}
add_pdn_connect -grid always_on -layers {M2 M5}
add_pdn_connect -grid always_on -layers {M5 M6}
add_pdn_connect -grid always_on -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid always_on -layers {M7 M8}
add_pdn_connect -grid always_on -layers {M8 M9} -cut_pitch 0.114

# SWITCHED GRID
# Each instance gets its own straps of VDD_SW and VSS on M7 to M9 over its outline. The M7 straps
# land on the instance's M6 supply pins. Offsets are set per instance so the straps stay on the
# die-wide tracks of the always-on grid.
foreach inst $instances {
  set box [$inst getBBox]
  set inst_x [ord::dbu_to_microns [$box xMin]]
  set inst_y [ord::dbu_to_microns [$box yMin]]
  set grid switched_[$inst getName]
  define_pdn_grid -macro -name $grid -instances [list [name_pattern $inst]] -voltage_domains CORE -halo {1 1 1 1}
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 4.456 -pitch $pitch -offset [track_offset $inst_x 2.5] -nets {VDD_SW VSS}
  add_pdn_stripe -grid $grid -layer M8 -width 1.6 -spacing 3.4 -pitch $pitch -offset [track_offset $inst_y 2.5] -nets {VDD_SW VSS}
  add_pdn_stripe -grid $grid -layer M9 -width 1.6 -spacing 3.4 -pitch $pitch -offset [track_offset $inst_x 2.5] -nets {VDD_SW VSS}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

pdngen

# VSS JOINS
# Each grid ends its straps at its own edge, which would leave VSS in pieces at every instance.
# Pieces of one VSS track on M7 to M9 are joined across the gap on their own layer, where no
# other net's shape lies in the way. VDD and VDD_SW stay cut at the region boundaries.
set block [ord::get_db_block]
set vss [$block findNet VSS]
set swire [lindex [$vss getSWires] 0]
set joins 0
foreach layer_name {M7 M8 M9} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks {}
  foreach wire [$vss getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {$vertical} {
        dict lappend tracks "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
      } else {
        dict lappend tracks "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
      }
    }
  }
  set others {}
  foreach net_name {VDD VDD_SW} {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set spacing [$layer getSpacing]
  dict for {track pieces} $tracks {
    lassign $track low high
    set reach -1
    foreach piece [lsort -integer -index 0 $pieces] {
      lassign $piece start end
      if {$reach >= 0 && $start > $reach && $start - $reach < [ord::microns_to_dbu 20]} {
        if {$vertical} {
          set join [list $low $reach $high $start]
        } else {
          set join [list $reach $low $start $high]
        }
        set blocked 0
        foreach other $others {
          lassign $other x1 y1 x2 y2
          if {$x1 < [lindex $join 2] + $spacing && $x2 > [lindex $join 0] - $spacing &&
              $y1 < [lindex $join 3] + $spacing && $y2 > [lindex $join 1] - $spacing} {
            set blocked 1
            break
          }
        }
        if {!$blocked} {
          odb::dbSBox_create $swire $layer {*}$join STRIPE
          incr joins
        }
      }
      set reach [expr {max($reach, $end)}]
    }
  }
}
puts "VSS joins: $joins"

# BUMP ARRAY
# Bumps stand on a 50 um array centred on the die, as many as fit in each direction.
set bump_pitch 50.0
set bump_size 16.0
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set bump_x {}
set columns [expr {int(floor($die_width / $bump_pitch))}]
for {set column 0} {$column < $columns} {incr column} {
  lappend bump_x [expr {$die_width / 2 + $bump_pitch * ($column - ($columns - 1) / 2.0)}]
}
set bump_y {}
set rows [expr {int(floor($die_height / $bump_pitch))}]
for {set row 0} {$row < $rows} {incr row} {
  lappend bump_y [expr {$die_height / 2 + $bump_pitch * ($row - ($rows - 1) / 2.0)}]
}

# SWITCHED BRIDGES
# VDD_SW must be one net in metal, so the instances' grids are joined by single tracks: on M8
# across each channel between neighbours in a row, and on M9 across the spine between the two
# instances of a column. On that track the always-on strap gives way to VDD_SW. The track taken
# is the one farthest from any bump centre, so every bump keeps straps of its own net.
proc track_pieces {net layer} {
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set pieces {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {$vertical} {
        dict lappend pieces [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax] $box]
      } else {
        dict lappend pieces [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax] $box]
      }
    }
  }
  return $pieces
}

proc bridge {layer_name from_box to_box centres} {
  global block switched
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set always_on [$block findNet VDD]
  if {$vertical} {
    lassign [list [$from_box yMin] [$from_box yMax] [$to_box yMin] [$to_box yMax]] from_low gap_low gap_high to_high
    lassign [list [$from_box xMin] [$from_box xMax]] across_low across_high
  } else {
    lassign [list [$from_box xMin] [$from_box xMax] [$to_box xMin] [$to_box xMax]] from_low gap_low gap_high to_high
    lassign [list [$from_box yMin] [$from_box yMax]] across_low across_high
  }
  set reach [ord::microns_to_dbu 3]

  # tracks on which both instances have a VDD_SW piece. pdngen trims each strap at its last via,
  # so the bridge runs from the end of the one piece to the start of the other.
  set best {}
  set best_distance -1
  dict for {track pieces} [track_pieces $switched $layer] {
    if {[lindex $track 0] < $across_low || [lindex $track 1] > $across_high} continue
    set ends {}
    set starts {}
    foreach piece $pieces {
      lassign $piece low high
      if {$high > $from_low && $high < $gap_low + $reach} { lappend ends $high }
      if {$low < $to_high && $low > $gap_high - $reach} { lappend starts $low }
    }
    if {![llength $ends] || ![llength $starts]} continue
    set middle [ord::dbu_to_microns [expr {([lindex $track 0] + [lindex $track 1]) / 2}]]
    set distance [tcl::mathfunc::min {*}[lmap centre $centres { expr {abs($centre - $middle)} }]]
    if {$distance > $best_distance} {
      set best_distance $distance
      set best [list $track [tcl::mathfunc::max {*}$ends] [tcl::mathfunc::min {*}$starts]]
    }
  }
  if {![llength $best]} {
    error "no VDD_SW track crosses the gap on $layer_name"
  }
  lassign $best track start end
  lassign $track low high
  if {$vertical} {
    set rect [list $low $start $high $end]
  } else {
    set rect [list $start $low $end $high]
  }

  # the always-on pieces and their vias on that stretch of track make room
  foreach wire [$always_on getSWires] {
    foreach box [$wire getWires] {
      if {[$box xMax] <= [lindex $rect 0] || [$box xMin] >= [lindex $rect 2] ||
          [$box yMax] <= [lindex $rect 1] || [$box yMin] >= [lindex $rect 3]} continue
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || ([$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer)} continue
      } elseif {[$box getTechLayer] ne $layer} {
        continue
      }
      odb::dbSBox_destroy $box
    }
  }
  odb::dbSBox_create [lindex [$switched getSWires] 0] $layer {*}$rect STRIPE
  return [ord::dbu_to_microns [expr {($low + $high) / 2}]]
}

set switched [$block findNet VDD_SW]
set bridges 0
set south {}
set north {}
foreach inst $instances {
  if {[[$inst getBBox] yMin] < [$die yMax] / 2} { lappend south $inst } else { lappend north $inst }
}
foreach row [list $south $north] {
  set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    set left [[lindex $ordered [expr {$index - 1}]] getBBox]
    set right [[lindex $ordered $index] getBBox]
    puts "VDD_SW bridge on M8 at y [bridge M8 $left $right $bump_y]"
    incr bridges
  }
}
foreach lower $south {
  foreach upper $north {
    if {abs([[$lower getBBox] xMin] - [[$upper getBBox] xMin]) > [ord::microns_to_dbu 1]} continue
    puts "VDD_SW bridge on M9 at x [bridge M9 [$lower getBBox] [$upper getBBox] $bump_x]"
    incr bridges
  }
}
puts "VDD_SW bridges: $bridges"

# BUMP MAP
# Over an instance the bumps alternate VDD_SW and VSS, elsewhere VDD and VSS. Each bump feeds the
# M9 straps of its net under its whole pad, and those pieces of strap are the net's pins.
set top [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VDD_SW VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
}

set map [open $build/3_bumps.csv w]
puts $map "net,x,y,size"
for {set row 0} {$row < [llength $bump_y]} {incr row} {
  for {set column 0} {$column < [llength $bump_x]} {incr column} {
    set x [lindex $bump_x $column]
    set y [lindex $bump_y $row]
    set pad [list [ord::microns_to_dbu [expr {$x - $bump_size / 2}]] [ord::microns_to_dbu [expr {$y - $bump_size / 2}]] \
      [ord::microns_to_dbu [expr {$x + $bump_size / 2}]] [ord::microns_to_dbu [expr {$y + $bump_size / 2}]]]
    set power VDD
    foreach inst $instances {
      set box [$inst getBBox]
      if {[ord::microns_to_dbu $x] > [$box xMin] && [ord::microns_to_dbu $x] < [$box xMax] &&
          [ord::microns_to_dbu $y] > [$box yMin] && [ord::microns_to_dbu $y] < [$box yMax]} {
        set power VDD_SW
      }
    }
    set net [$block findNet [expr {($row + $column) % 2 ? "VSS" : $power}]]
    set landed 0
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $top} continue
        set x1 [expr {max([$box xMin], [lindex $pad 0])}]
        set y1 [expr {max([$box yMin], [lindex $pad 1])}]
        set x2 [expr {min([$box xMax], [lindex $pad 2])}]
        set y2 [expr {min([$box yMax], [lindex $pad 3])}]
        if {$x2 - $x1 < [$box getDX] || $y2 <= $y1} continue
        set bpin [odb::dbBPin_create [$block findBTerm [$net getName]]]
        odb::dbBox_create $bpin $top $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
        incr landed
      }
    }
    if {!$landed} {
      error "bump at ($x, $y) lands on no [$net getName] strap"
    }
    puts $map "[$net getName],$x,$y,$bump_size"
  }
}
close $map

# CHECKS
# The platform gives M8 and M9 no resistance, and the grid checker drops shapes without one.
# They get the 0.4 ohm a square that the drop analysis of sign-off takes.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
foreach net_name {VDD VDD_SW VSS} {
  check_power_grid -net $net_name
}
check_supplies

write_db $build/3_pdn.odb
