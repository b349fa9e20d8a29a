set build [expr {[info exists ::env(MERGER_BUILD)] ? $::env(MERGER_BUILD) : "build/rrm_merger"}]
set database [expr {[info exists ::env(MERGER_CHECK_DB)] ? $::env(MERGER_CHECK_DB) : "$build/5_place.odb"}]
read_db $database

# A known-bad case under tests/cases/ may alter the database before the checks.
if {[info exists ::env(MERGER_CHECK_CASE)]} {
  source $::env(MERGER_CHECK_CASE)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# TARGETS
set target_utilization 54.0
set utilization_tolerance 1.0
set sram_band 84.0
set row_gap 0.048
set halo 2.0
set top_layer 6
set pin_layers {M4 M5 M6}

# UTILIZATION
# Cells, taps and SRAMs over the core, as OpenROAD reports it.
set area 0.0
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend srams $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%% (target %.1f%%)" $utilization $target_utilization]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization %.1f%% is more than %.1f points from %.1f%%" $utilization $utilization_tolerance $target_utilization]
}

# OUTLINE
puts "die [um [$die dx]] x [um [$die dy]] um"
if {abs(double([$die dx] - [$die dy]) / $dbu - 30.0) > 2.0} {
  fail "die width less height is [um [expr {[$die dx] - [$die dy]}]] um, not about 30 um"
}

# SRAM ROWS AND ORIENTATION
# Eight SRAMs in two rows of four, all within the outer 84 um from the south edge and the gap
# between the rows. The gap is at least one M4 pitch, so that the lowest pins of the upper row
# clear the obstruction of the row below. The SRAMs of a pair stand in one row, the MY one west of
# the R0 one, with the logic column between them.
if {[llength $srams] != 8} {
  fail "[llength $srams] SRAMs, not 8"
}
set rows [dict create]
set pairs [dict create]
foreach inst $srams {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] $inst
  dict lappend pairs [regsub {_?(lo|hi)(?=\.|_|$)} [$inst getName] {}] $inst
  if {[$box yMax] - [$core yMin] > round(($sram_band + $row_gap) * $dbu)} {
    fail "[$inst getName] reaches [um [expr {[$box yMax] - [$core yMin]}]] um from the south edge"
  }
}
dict for {y members} $rows {
  if {[llength $members] != 4} {
    fail "SRAM row at y [um $y] holds [llength $members] SRAMs"
  }
}
if {[dict size $rows] != 2} {
  fail "SRAMs stand in [dict size $rows] rows, not 2"
} else {
  lassign [lsort -integer [dict keys $rows]] lower upper
  set lower_top [tcl::mathfunc::max {*}[lmap inst [dict get $rows $lower] {[$inst getBBox] yMax}]]
  if {$upper - $lower_top < round($row_gap * $dbu)} {
    fail "SRAM rows stand [um [expr {$upper - $lower_top}]] um apart, less than $row_gap um"
  }
}
dict for {key members} $pairs {
  if {[llength $members] != 2} {
    fail "pair $key has [llength $members] SRAMs"
    continue
  }
  set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
  lassign $members west east
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fail "pair $key is [$west getOrient] and [$east getOrient], so its pin edges do not face each other"
  }
  if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} {
    fail "pair $key spans two rows"
  }
  set column [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  if {$column < round(2 * $halo * $dbu)} {
    fail "pair $key has a logic column of [um $column] um"
  }
}

# KEEP-OUTS
# No cell within the halo of an SRAM, which keeps its pin edge clear.
set keepout [expr {round($halo * $dbu)}]
foreach inst $cells {
  set box [$inst getBBox]
  foreach sram $srams {
    set zone [$sram getBBox]
    if {[$box xMax] > [$zone xMin] - $keepout && [$box xMin] < [$zone xMax] + $keepout &&
        [$box yMax] > [$zone yMin] - $keepout && [$box yMin] < [$zone yMax] + $keepout} {
      fail "[$inst getName] lies within $halo um of [$sram getName]"
    }
  }
}

# PINS
# Every signal pin on the north (spine) edge, on M4 to M6. Supply pins are M6 straps.
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne "M6"} {
          fail "supply pin [$bterm getName] on $layer"
        }
        continue
      }
      if {$layer ni $pin_layers} {
        fail "pin [$bterm getName] on $layer"
      }
      if {[$box yMax] != [$die yMax]} {
        fail "pin [$bterm getName] at y [um [$box yMax]] is off the north edge"
      }
    }
  }
}

# ROUTING LAYERS
# Signals route on M2 to M6 and the grid stops at M6, so nothing of the block is above M6.
if {[$block getMaxRoutingLayer] > $top_layer} {
  fail "routing reaches layer [$block getMaxRoutingLayer]"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_layer} {
        fail "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# SCAN
# Every flop is a scan flop. Clock gate latches are the only other storage.
set scan 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC|SDFL)} $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  }
}
puts "scan flops $scan"
if {$scan == 0} {
  fail "no scan flops"
}

if {$failures} {
  error "check_floorplan: $failures failures"
}
puts "check_floorplan: pass"
