# LIBRARIES
# The back end loads SS and FF in one session, so repair sees setup and hold at both. The
# setup's paths and procs are taken over, and its single-corner library read is skipped.
define_corners ss ff
rename read_liberty read_liberty_corner
proc read_liberty {args} {}
source flow/scripts/merger_setup.tcl
rename read_liberty {}
rename read_liberty_corner read_liberty

# The FF views lack a few XOR and XNOR arcs of the SS views, and the SRAM has one view for
# both corners. Both only warn.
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
  read_liberty -corner $scene $platform/lib/NLDM/fakeram_256x64.lib
}

# Slack at each corner on one line, for the stage logs.
proc report_corner_slacks {stage} {
  foreach scene {ss ff} {
    set setup [sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] max] 1]
    set hold [sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] min] 1]
    puts "$stage: $scene setup $setup ps, hold $hold ps"
  }
}

# The router's report must hold no marker once its passes end.
proc check_router_markers {report} {
  set markers [regexp -all -line {^\s*violation type:} [read [open $report]]]
  if {$markers} {
    error "$markers router markers are left in $report"
  }
  puts "route: no router markers"
}
