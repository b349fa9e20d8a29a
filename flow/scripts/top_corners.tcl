# LIBRARIES
# The back end loads SS and FF in one session, so repair sees setup and hold at both. The
# setup's paths and procs are taken over, and its single-corner library read is skipped.
define_corners ss ff
rename read_liberty read_liberty_corner
proc read_liberty {args} {}
source flow/scripts/top_setup.tcl
rename read_liberty {}
rename read_liberty_corner read_liberty

suppress_message STA 1111
suppress_message STA 1140

foreach corner {SS FF} {
  set scene [string tolower $corner]
  foreach vt {LVT RVT SLVT} {
    foreach file {AO_%s_nldm_211120.lib.gz INVBUF_%s_nldm_220122.lib.gz OA_%s_nldm_211120.lib.gz
                  SEQ_%s_nldm_220123.lib SIMPLE_%s_nldm_211120.lib.gz} {
      read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_[format $file ${vt}_$corner]
    }
  }
  read_liberty -corner $scene $views/rrm_merger_$scene.lib
}

# CLOCK NETWORK
# Timing repair swaps and sizes any cell on a critical path's clock as well. On the tree of
# top-cts-11 it swapped 1,291 cells to a faster threshold voltage, the trunk's buffers among them,
# so the registers no longer arrived where the tree's balance had put them: the decoder port
# registers clocked 140 ps before the mean arrival that the port budgets count from, and setup
# ended at -161.9 ps, worse than before repair's last phase. Every buffer and inverter that either
# clock passes is therefore kept from repair once the tree is built. The clock gates are not:
# marked so, they stopped repair_design from buffering their enables (RSZ-3006 on top-cts-12).
proc protect_clock_network {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port {clk axi_aclk} { lappend nets [[$block findBTerm $port] getNet] }
  set seen [dict create]
  set kept 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB|ICG)} $master]} continue
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      # A gate stays open to repair: repair buffers its enable net, in front of the gate.
      if {![string match ICG* $master]} {
        $inst setDoNotTouch 1
        incr kept
      } else {
        $inst setDoNotTouch 0
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  puts "clock network: $kept buffers and inverters kept from repair, [expr {[dict size $seen] - $kept}] clock gates left to it"
  if {$kept < 100} {
    error "clock network: only $kept buffers and inverters found behind the clock ports"
  }
}

# Slack at each corner on one line, for the stage logs.
proc report_corner_slacks {stage} {
  foreach scene {ss ff} {
    set setup [sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] max] 1]
    set hold [sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] min] 1]
    puts "$stage: $scene setup $setup ps, hold $hold ps"
  }
}

# ROUTER MARKERS
# The count of markers that the router leaves is written beside its report. The stage goes on,
# since the sign-off run's DRC judges the layout; the count is in the stage's log and report.
proc report_router_markers {report stage} {
  global build
  if {![file exists $report]} {
    error "route: the router wrote no report $report"
  }
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  set summary [open $build/reports/${stage}_markers.rpt w]
  puts $summary "router markers left: $markers"
  close $summary
  puts "$stage: $markers router markers left"
}

# FILL
# Plain filler only: decap cells carry M1 of their own, which could break spacing to the finished
# wires.
proc fill_top {} {
  set fill_cells {}
  foreach vt {L R SL} {
    lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  check_supplies
}
