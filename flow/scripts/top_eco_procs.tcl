# Procedures of the ECOs on the top's routed database: the closure stage (top_closure.tcl) and
# the earlier ECO outside the build (top_eco.tcl).

# An extraction for both corners, then the constraints: read after the parasitics, so that the
# port budgets count from the register nearest the mean clock arrival that the extraction gives
# (top_groute.tcl). extract_route extracts the routed database first and writes the SPEF; the
# caller defines the process corner once.
proc read_extraction {spef} {
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  read_top_sdc
  set_propagated_clock [all_clocks]
}
proc extract_route {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_extraction $spef
}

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

# Cells whose master is unchanged since the ECO began (masters: name to master) and that are not
# in the dictionary moved are locked while the others are legalized, and placed again after it,
# so that only the changed cells' nets need new wires. In run top-eco-6 the legalizer moved the
# changed cells' neighbours as well, 1,957 nets had to be routed again and the detailed route did
# not converge.
proc legalize_changed {masters {moved {}}} {
  set locked [lmap inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    expr {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
          ![dict exists $moved $name] && [dict get $masters $name] eq [[$inst getMaster] getName] ?
          $inst : [continue]}
  }]
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The wires of every net whose pins changed or moved since 'before' (from net_pins) are destroyed,
# for the router to make again. Returns how many nets that is.
proc destroy_changed_wires {before} {
  set block [ord::get_db_block]
  set touched 0
  dict for {name places} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  return $touched
}

# DETAILED ROUTE
# An incremental detailed route can stop with DRT-1231 on a pin of a net that was not touched,
# whose access the new and moved cells have closed. The router names the pin only in the log, so
# the stage reads its own log for such pins, destroys their nets' wires as well and routes again,
# at most three times. Any other error, or a DRT-1231 whose pin the log does not name, stops it.
proc eco_detailed_route {stage} {
  global build reports
  set log $build/logs/$stage.log
  set seen {}
  for {set attempt 1} {1} {incr attempt} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    if {![catch {detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 20 -verbose 1} err]} {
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

# SETUP SWAPS ON THE EXTRACTED ROUTE
# Faster threshold voltages and, where the stage routes the changed nets again, larger drives
# for the cells of the paths that miss setup at SS, each move timed on the extracted parasitics.
# A cell replaced in the timer keeps the extracted parasitics of its nets, so every move is judged
# on the wires as they stand: on the partition's database, cells so swapped and resized read the
# same slacks as after the SPEF was read again, and threshold swaps on its extracted route the
# same as a new extraction (runs/top_pass19.rst). repair_timing re-estimates each net that a move
# touches from the placement, the parasitics source that the closure stage sets before it reads
# the extraction: on the eighteenth pass's extracted route it went from -93.8 ps to -164.3 ps in
# 1,800 iterations (runs/top_pass18.rst). A move stays only if the worst setup slack through the cell's outputs and
# through the drivers of its inputs improves by at least 0.5 ps, the hold slack through both
# stays at or above the floor (or where it was, if under it), and no input of the cell
# goes over the libraries' slew limit (default_max_transition, 320 ps). Cells in the clock
# network or kept from repair, registers, clock gates and the instances are left as they are.
# A threshold swap keeps the cell's layout and pins, so its wires stay valid; a new drive needs
# new wires to the cell. Returns a dictionary of the cells changed, each with its old master.
proc eco_cell_parts {master} {
  if {![regexp {^([A-Z][A-Za-z0-9]*?)x(\d+(?:p\d+)?)(f?)_ASAP7_75t_(L|R|SL)$} $master -> function drive fast vt]} {
    return {}
  }
  return [list $function [string map {p .} $drive] $drive$fast $vt]
}

proc eco_masters {} {
  if {[info exists ::eco_masters]} { return $::eco_masters }
  set masters [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      set parts [eco_cell_parts $name]
      if {$parts eq {}} continue
      set skip 0
      foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDF* DHL* DLL* TIE* FILLER* DECAP* TAPCELL*} {
        if {[string match $pattern $name]} { set skip 1 }
      }
      if {$skip || [get_lib_cells -quiet */$name] eq ""} continue
      lassign $parts function value drive vt
      dict lappend masters $function [list $value $drive $vt $name]
    }
  }
  set ::eco_masters $masters
  return $masters
}

# Candidates for a cell, at most two, in a fixed order: the same drive at SLVT, then, with sizing,
# the next larger drive at SLVT (the next two for a cell already at SLVT). On the top's clock tree
# database a trial took 1.3 to 1.7 s, most of it the timer's update, so each cell gets the fastest
# voltage and no step between.
proc eco_candidates {master sizing} {
  set parts [eco_cell_parts $master]
  if {$parts eq {}} { return {} }
  lassign $parts function value drive vt
  if {![dict exists [eco_masters] $function]} { return {} }
  set family [lsort -real -index 0 [dict get [eco_masters] $function]]
  set candidates {}
  foreach entry $family {
    lassign $entry v d t name
    if {$vt ne "SL" && $v == $value && $d eq $drive && $t eq "SL"} { lappend candidates $name }
  }
  if {$sizing} {
    set sizes {}
    foreach entry $family {
      lassign $entry v d t name
      if {$v <= $value || $t ne "SL" || [dict exists $sizes $v]} continue
      if {[dict size $sizes] >= ($vt eq "SL" ? 2 : 1)} break
      dict set sizes $v $name
      lappend candidates $name
    }
  }
  return $candidates
}

proc eco_slack {pins property} {
  set worst INF
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF" || [string is double -strict $slack] == 0} continue
    if {$worst eq "INF" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc eco_cell_state {inst} {
  set outputs {}
  set inputs {}
  set drivers {}
  foreach pin [get_pins -of_objects $inst] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      lappend outputs $pin
    } elseif {$direction eq "input"} {
      lappend inputs $pin
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers $driver
      }
    }
  }
  set slews [lmap pin $inputs {get_property $pin slew_max}]
  return [list [eco_slack [concat $outputs $drivers] slack_max] [eco_slack [concat $outputs $drivers] slack_min] \
    [tcl::mathfunc::max 0 {*}$slews] $slews]
}

# Drivers whose nets carry no parasitics. A cell replaced in the timer keeps its nets' parasitics
# only where they were read from a SPEF; where they were estimated, the nets are left without
# any (on the partition's routed database, 98 unannotated drivers stayed 98 after swaps on its
# extraction and became 253 after swaps on placement estimates), and would read with no wire.
proc eco_unannotated {} {
  tee -quiet -variable log {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $log -> count]} {
    error "setup swaps: no count of unannotated drivers in: $log"
  }
  return $count
}

proc eco_setup_swaps {sizing target hold_floor max_passes max_trials} {
  set block [ord::get_db_block]
  set unannotated [eco_unannotated]
  set slew_limit 320.0
  set changed [dict create]
  set trials 0
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    # The timer's running worst slack does not follow a threshold swap (on a partition's database
    # it read -703.1 ps where every endpoint read -377.3 ps, as after a full update); endpoint and
    # pin slacks do. Each pass starts from a full update, and so does the caller.
    sta::delays_invalid
    set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $target]
    # The paths are read out before any change, which invalidates them in the timer.
    set names {}
    set seen [dict create]
    foreach end $ends {
      foreach pin [lreverse [[$end path] pins]] {
        if {![$pin is_driver] || [$pin is_top_level_port]} continue
        set cell [$pin instance]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        lappend names $name $cell
      }
    }
    set failing [llength $ends]
    unset ends
    set kept 0
    foreach {name cell} $names {
      if {$trials >= $max_trials} break
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
      set master [[$inst getMaster] getName]
      # A new drive moves the cell's pins, and every net on them is routed again: with sizing, a
      # cell on any net that is kept from repair (the edge inputs' border nets) is left alone.
      set skip 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {([$iterm isOutputSignal] || $sizing) && ([$net isDoNotTouch] || [$net getSigType] eq "CLOCK")} {
          set skip 1
        }
      }
      if {$skip} continue
      set candidates [eco_candidates $master $sizing]
      if {![llength $candidates]} continue
      lassign [eco_cell_state $cell] setup hold slew
      if {$setup eq "INF" || $setup >= $target} continue
      set best $master
      set best_setup $setup
      foreach candidate $candidates {
        if {$trials >= $max_trials} break
        incr trials
        replace_cell $cell $candidate
        lassign [eco_cell_state $cell] new_setup new_hold new_slew
        set hold_ok [expr {$new_hold eq "INF" || ($hold ne "INF" && $new_hold >= min($hold, $hold_floor)) ||
                           ($hold eq "INF" && $new_hold >= $hold_floor)}]
        set slew_ok [expr {$new_slew <= max($slew, $slew_limit)}]
        if {$hold_ok && $slew_ok && $new_setup > $best_setup + 0.5} {
          set best $candidate
          set best_setup $new_setup
        }
      }
      if {$best ne [[$inst getMaster] getName]} {
        replace_cell $cell $best
      }
      if {$best ne $master} {
        if {![dict exists $changed $name]} { dict set changed $name $master }
        incr kept
      }
    }
    puts [format "setup swaps, pass %d: %d failing endpoints, %d cells changed, %d trials so far" \
      $pass $failing $kept $trials]
    if {!$kept || $trials >= $max_trials} break
  }
  set resized 0
  dict for {name master} $changed {
    set now [[[$block findInst $name] getMaster] getName]
    if {[lrange [eco_cell_parts $now] 0 2] ne [lrange [eco_cell_parts $master] 0 2]} { incr resized }
  }
  sta::delays_invalid
  if {[eco_unannotated] > $unannotated} {
    error "setup swaps: [eco_unannotated] drivers without parasitics after the swaps, $unannotated before"
  }
  puts "setup swaps: [dict size $changed] cells changed, $resized of them to a new drive, $trials trials"
  return $changed
}

# Threshold swaps made after a stage wrote its database, for the next stage to apply: one line
# a cell, its name and its new master. Applying them checks that each keeps the cell's function
# and drive, so that no wire has to change.
proc write_swaps {file changed} {
  set block [ord::get_db_block]
  set out [open $file.new w]
  dict for {name master} $changed {
    set now [[[$block findInst $name] getMaster] getName]
    if {[lrange [eco_cell_parts $now] 0 2] ne [lrange [eco_cell_parts $master] 0 2]} {
      error "swaps: $name went from $master to $now, a new drive"
    }
    puts $out [list $name $now]
  }
  close $out
  file rename -force $file.new $file
}
proc apply_swaps {file} {
  set block [ord::get_db_block]
  set in [open $file]
  set count 0
  foreach line [split [read $in] "\n"] {
    if {[string trim $line] eq ""} continue
    lassign $line name master
    set inst [$block findInst $name]
    set new [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL"} {
      error "swaps: $file names $name or $master, which the database does not hold"
    }
    set old [[$inst getMaster] getName]
    if {[lrange [eco_cell_parts $old] 0 2] ne [lrange [eco_cell_parts $master] 0 2]} {
      error "swaps: $name is $old, and $master is not the same cell at another threshold"
    }
    $inst swapMaster $new
    incr count
  }
  close $in
  puts "swaps: $count threshold swaps applied from $file"
  return $count
}
