proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc capture {command} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $command} result]
  set text [sta::redirect_string_end]
  if {$code} {
    error "$command: $result"
  }
  return $text
}

set failures 0
set limit_pct 15.0
set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(POWER_DESIGN)
set netlist $::env(POWER_NETLIST)
set spef $::env(POWER_SPEF)
set development [expr {$::env(POWER_DEVELOPMENT) ne "0"}]

if {[catch {

  # DESIGN
  # Power is taken at the typical corner. A partition below the top is linked from its Liberty
  # view, and its power is left to its own run.
  suppress_msg 1212
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_nldm_211120.lib.gz INVBUF_%s_nldm_220122.lib.gz OA_%s_nldm_211120.lib.gz
                   SEQ_%s_nldm_220123.lib SIMPLE_%s_nldm_211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}_TT]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  foreach view [split [string trim $::env(POWER_VIEWS)]] {
    read_liberty $view
  }
  read_verilog $netlist
  link_design $design
  if {$spef eq ""} {
    puts "not read: SPEF (development run, wires carry no parasitics)"
  } else {
    read_spef $spef
  }
  read_sdc $::env(POWER_SDC)
  set_propagated_clock [all_clocks]
  puts "read: $netlist, [expr {$spef eq "" ? "no SPEF" : $spef}], $::env(POWER_SDC), kit Liberty TT[expr {$::env(POWER_VIEWS) ne "" ? ", $::env(POWER_VIEWS)" : ""}]"

  # Standard cells are the kit's. SRAMs and partitions are counted apart.
  set cells {}
  set others 0
  foreach instance [sta::network_leaf_instances] {
    if {[string match *_ASAP7_75t_* [get_property $instance ref_name]]} {
      lappend cells $instance
    } else {
      incr others
    }
  }
  puts "standard cells: [llength $cells], other leaf instances: $others"
  if {![llength $cells]} {
    error "no standard cells in $netlist"
  }

  # ACTIVITY AND POWER
  foreach load {full idle} {
    set vcd $::env(POWER_VCD_[string toupper $load])
    read_vcd -scope $::env(POWER_SCOPE) $vcd
    set annotation [capture {report_activity_annotation}]
    if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] ||
        ![regexp -line {^unannotated\s+(\d+)} $annotation -> left]} {
      error "activity annotation report not parsed:\n$annotation"
    }
    set coverage [expr {100.0 * $annotated / max(1, $annotated + $left)}]
    puts [format "%s: read %s, activity on %d pins, %d pins without (%.1f%%)" $load $vcd $annotated $left $coverage]
    if {$coverage < 95.0} {
      fail [format "%s: only %.1f%% of the pins have activity from the simulation" $load $coverage]
    }
    lassign {0.0 0.0 0.0} internal switching leakage
    foreach instance $cells {
      lassign [sta::instance_power $instance [sta::cmd_scene]] cell_internal cell_switching cell_leakage
      set internal [expr {$internal + $cell_internal}]
      set switching [expr {$switching + $cell_switching}]
      set leakage [expr {$leakage + $cell_leakage}]
    }
    set power($load) [expr {$internal + $switching + $leakage}]
    set static($load) $leakage
    puts [format "%s: standard cells %.4f mW (internal %.4f, switching %.4f, leakage %.4f)" $load \
      [expr {$power($load) * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
  }

  # RATIO
  if {$power(full) <= 0} {
    fail "full-load power is $power(full) W"
  } else {
    set ratio [expr {100.0 * $power(idle) / $power(full)}]
    puts [format "POWER %s idle %.4f mW full %.4f mW ratio %.2f%% idle leakage %.4f mW%s" $design \
      [expr {$power(idle) * 1e3}] [expr {$power(full) * 1e3}] $ratio [expr {$static(idle) * 1e3}] \
      [expr {$development ? " development" : ""}]]
    if {$ratio > $limit_pct} {
      fail [format "idle power is %.2f%% of full load, above %.0f%%" $ratio $limit_pct]
    }
  }

} message]} {
  fail "stopped: $message"
}

if {$failures} {
  puts "idle_power: $design: $failures failures"
  exit 1
}
if {$development} {
  puts "idle_power: $design: development run, no verdict"
  exit 2
}
puts "idle_power: $design: PASS"
exit 0
