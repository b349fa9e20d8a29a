# HOLD STAGE ON THE ROUTED ECO
# The ECO repairs hold on the route before its own, and its route reads some paths up to 27 ps
# worse than its repair did (merger-signoff-12: -2.3 ps at FF at two endpoints whose clock leaves
# hang on wires across the SRAMs). This stage repairs hold once more on the ECO's extracted route.
# It runs as three sessions, named by MERGER_HOLD_STEP:
#   extract  the ECO database's parasitics, in a session of their own (extraction drops the
#            router's patches, so the database it reads is not written back);
#   repair   hold repair on those parasitics, the new cells legalised with every other cell
#            locked, and the wires of the nets that they touch destroyed;
#   route    the detailed route and the fill (flow/scripts/merger_hold_route.sh runs it again
#            after a stop on DRT-1231).
source flow/scripts/merger_corners.tcl
set step $::env(MERGER_HOLD_STEP)

if {$step eq "extract"} {
  read_db $build/5_4_eco.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_4_eco.spef.new
  file rename -force $build/5_4_eco.spef.new $build/5_4_eco.spef
} elseif {$step eq "repair"} {
  read_db $build/5_4_eco.odb
  design_settings
  set ::clock_tree_built 1
  read_merger_sdc
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  set_routing_layers -signal M2-M6 -clock M4-M6
  remove_fillers
  global_route -start_incremental
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Placement estimates first, so that repair estimates the nets that it changes; a change to
  # the netlist after the SPEF is read stops repair (EST-0104).
  estimate_parasitics -placement
  read_spef -corner ss $build/5_4_eco.spef
  read_spef -corner ff $build/5_4_eco.spef
  report_corner_slacks "hold, routed"

  # 10 ps to spare, for the 4 to 6 ps that flat timing reads worse inside an instance.
  repair_timing -hold -hold_margin 10 -setup_margin 10
  report_corner_slacks "hold, after repair"

  # Only the cells that repair adds or resizes move.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
      }
    } else {
        lappend changed $inst
      }
    }
    puts "hold: [llength $changed] cells added or resized: [lmap inst $changed {$inst getName}]"
    foreach inst $locked {
      $inst setPlacementStatus LOCKED
    }
    if {[llength $changed]} {
      set_placement_padding -instances [lmap inst $changed {get_cells [$inst getName]}] -left 1 -right 1
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set touched {}
    foreach inst $changed {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || $net in $touched} continue
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        lappend touched $net
      }
    }
    puts "hold: [llength $touched] nets to route again: [lmap net $touched {$net getName}]"
    global_route -end_incremental -congestion_report_file $build/reports/5_5_congestion.rpt
    write_db $build/5_5_hold_repaired.odb
  } elseif {$step ne "route"} {
    error "hold: MERGER_HOLD_STEP is '$step', not extract, repair or route"
  } else {
  # ROUTE AND FILL
  # A detailed route of a routed database can stop on DRT-1231 (a pin without an access point) at
  # a net that nothing touched; the same database stops there with no change at all. The driver
  # then lists that pin, and this session destroys the wires of the listed pins' nets too before
  # it routes. A second route in the session that stopped left 29 spacing markers on clock nets,
  # and a fresh session with the net destroyed routed clean (runs/merger_rebuild.rst).
  read_db $build/5_5_hold_repaired.odb
  design_settings
  set block [ord::get_db_block]
  set_routing_layers -signal M2-M6 -clock M4-M6
  set pins_file $build/5_5_hold_access_pins.txt
  set pins {}
  if {[file exists $pins_file]} {
    set pins [split [string trim [read [open $pins_file]]] "\n"]
  }
  global_route -start_incremental
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "hold: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "hold: no net on pin $pin"
    }
    set net [$iterm getNet]
    puts "hold: net [$net getName] of $pin is routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $build/reports/5_5_congestion_route.rpt
  detailed_route -output_drc $build/reports/5_5_hold_drc.rpt -verbose 1
  check_router_markers $build/reports/5_5_hold_drc.rpt
  if {![design_is_routed]} {
    error "hold: unrouted nets are left"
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
  write_db $build/5_5_hold.odb
}
