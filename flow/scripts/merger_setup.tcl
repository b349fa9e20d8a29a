# PATHS
set build [expr {[info exists ::env(MERGER_BUILD)] ? $::env(MERGER_BUILD) : "build/rrm_merger"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(MERGER_CORNER)] ? $::env(MERGER_CORNER) : "SS"}]
file mkdir $build/reports

# LIBRARIES
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach file {AO_%s_nldm_211120.lib.gz INVBUF_%s_nldm_220122.lib.gz OA_%s_nldm_211120.lib.gz
                SEQ_%s_nldm_220123.lib SIMPLE_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $file ${vt}_$corner]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Cell choice and wire parasitics, once the design is loaded. Plain flops are all swapped for
# scan flops, and DFFHQx4 has no scan twin.
proc design_settings {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL*}
  source $::platform/setRC.tcl
}

# Read the constraints and stop on any name that matches nothing. scan_en is left free in the
# flow so that shift paths are timed and repaired with the functional ones.
proc read_merger_sdc {{file constraints/rrm_merger_func.sdc}} {
  tee -quiet -variable sdc_log [list read_sdc $file]
  puts $sdc_log
  if {[regexp -line {^.*(not found|matches nothing|no .* match).*$} $sdc_log line]} {
    error "constraint matches nothing: $line"
  }
  unset_case_analysis [get_ports scan_en]
}

# Every endpoint must carry a timing check.
proc check_constrained {} {
  tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock \
    -no_input_delay -no_output_delay -loops -generated_clocks}
  puts $setup_log
  if {[string trim $setup_log] ne ""} {
    error "timing setup is not clean"
  }
}

# Every supply pin of every instance must be on VDD or VSS.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not on VDD or VSS"
  }
}

# Every macro lies inside the core, on the manufacturing grid, fixed, and clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set bad 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "illegal macro: $name lies outside the core"
      incr bad
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "illegal macro: $name is off the manufacturing grid"
      incr bad
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "illegal macro: $name is [$inst getPlacementStatus]"
      incr bad
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} continue
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        puts "illegal macro: $name overlaps [$other getName]"
        incr bad
      }
    }
  }
  if {$bad} {
    error "$bad macro placement faults"
  }
}
