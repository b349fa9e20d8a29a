# PATHS
set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/rrm_top"}]
set views [expr {[info exists ::env(TOP_MERGER_VIEWS)] ? $::env(TOP_MERGER_VIEWS) : "build/rrm_merger/views"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(TOP_CORNER)] ? $::env(TOP_CORNER) : "SS"}]
file mkdir $build/reports

# LIBRARIES
# Synthesis maps to LVT and RVT only. SLVT is loaded so that timing repair can swap cells on the
# critical paths, within the 25% share of cells.
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]
  }
}
read_liberty $views/rrm_merger_[string tolower $corner].lib

# Plain flops are all swapped for scan flops, and DFFHQx4 has no scan twin. The list needs a
# linked design, so every stage calls this after loading.
proc set_top_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL*}
}

# Read the constraints and stop on any name that matches nothing.
proc read_top_sdc {{mode func}} {
  tee -quiet -variable sdc_log [list read_sdc constraints/rrm_top_$mode.sdc]
  puts $sdc_log
  if {[regexp -line {^.*(not found|matches nothing|no .* match).*$} $sdc_log line]} {
    error "constraint matches nothing: $line"
  }
}

# The test ports are freed only for buffering. Under their case analysis, buffer_ports and
# repair_design leave scan_en's 7,000 loads and scan_mode's clock gates and clamps on one net
# each (6 ns of slew), and timed free at the functional clock scan_en would fail by 170 ps, so
# timing repair always sees them held.
proc buffer_scan_enable {command} {
  set test_ports [get_ports {scan_en scan_mode}]
  unset_case_analysis $test_ports
  eval $command
  set_case_analysis 0 $test_ports
}

# Every endpoint must carry a timing check.
proc check_constrained {} {
  tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks}
  puts $setup_log
  if {[string trim $setup_log] ne ""} {
    error "timing setup is not clean"
  }
}

# Every supply pin must be on a supply net: VDD_SW on the merger instances, VDD elsewhere.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    set power [expr {[[$inst getMaster] isBlock] ? "VDD_SW" : "VDD"}]
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} {
        set expected $power
      } elseif {$type eq "GROUND"} {
        set expected VSS
      } else {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        puts "supply pin not on $expected: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not on their supply"
  }
}

# LEGALIZATION
# Repair puts buffers along nets that cross an instance row, where no row exists. The nearest
# free row is then the spine's edge, up to 115 um away, beyond the legalizer's default reach.
proc legalize {} {
  detailed_placement -max_displacement {250 150}
}

# DATABASE
# Each stage starts from the previous stage's database. Wire parasitics and the dont-use list
# need the technology and a linked design, so they follow the load.
proc load_top_db {file} {
  global platform
  read_db $file
  set_top_dont_use
  source $platform/setRC.tcl
}

# Timing reports of a stage: worst paths, the request, grant and pop loop of channel 15 (from its
# channel register through the arbiters and back to the same register), and decoder ready into
# the decoder port registers.
proc report_top_timing {stage} {
  global build
  set reports $build/reports
  report_worst_slack -max > $reports/${stage}_wns.rpt
  report_tns >> $reports/${stage}_wns.rpt
  report_worst_slack -min >> $reports/${stage}_wns.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/${stage}_setup.rpt
  set channel_15 {}
  foreach cell [all_registers -cells] {
    if {[string match {g_channel?15?.*} [get_full_name $cell]]} { lappend channel_15 $cell }
  }
  report_checks -path_delay max -from $channel_15 -to $channel_15 -group_path_count 3 -digits 1 > $reports/${stage}_channel_15.rpt
  report_checks -path_delay max -from [get_ports {dec_ready[*]}] -group_path_count 4 -endpoint_path_count 2 -digits 1 > $reports/${stage}_dec_ready.rpt
  report_worst_slack -max
  report_tns
}
