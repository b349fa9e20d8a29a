# Procedures of the ECOs on the top's routed database: the closure stage (top_closure.tcl) and
# the earlier ECO outside the build (top_eco.tcl).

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
